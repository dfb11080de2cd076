# Errored lanes, step 1: the new gates go into release 1.0's routed database beside what they read

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source $::env(FLOW_CONE)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(FLOW_OUTPUT)
file mkdir [file dirname $out]

proc um {dbu} { ord::dbu_to_microns [expr {int($dbu)}] }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# tie cells on the four data pins
# Release 1.0 ties log SRAM data pins 53 to 56 low, one tie cell a pin. Each goes, with its net.
set ram [$block findInst u_error_log.u_log_high.u_ram]
set removed {}
foreach bit {53 54 55 56} {
  set iterm [$ram findITerm "wd_in\[$bit\]"]
  set net [$iterm getNet]
  set drivers {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend drivers [$other getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
    error "insert: wd_in\[$bit\] is not driven by a tie cell alone"
  }
  set tie [lindex $drivers 0]
  lappend removed [$tie getName]
  set pin_box [$iterm getBBox]
  dict set pin_place $bit [list [$ram getBBox] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
  $iterm disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "insert: tie cells taken out: $removed"

# nets
# A net of the cone keeps its synthesis name behind a prefix. A map register's output is its
# net in the routed design, found by the register's name.
set prefix errored_lanes
set nets {}
foreach {synth_net leaf} $cone_leaves {
  lassign $leaf register pin
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "insert: register $register is not in the routed design"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "insert: $register/$pin drives no net"
  }
  dict set nets $synth_net $net
  dict set place $synth_net [center $inst]
}
foreach {name gate} $cone_gates {
  foreach {pin synth_net} [lindex $gate 1] {
    if {![dict exists $nets $synth_net] && ![dict exists $cone_ends $synth_net]} {
      dict set nets $synth_net [odb::dbNet_create $block "${prefix}_net$synth_net"]
    }
  }
}

# gates
set added {}
foreach {name gate} $cone_gates {
  lassign $gate master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master "${prefix}_gate$name"]
  lappend added $inst
  dict set gate_inst $name $inst
  foreach {pin synth_net} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $cone_ends $synth_net]} {
      set bit [dict get $cone_ends $synth_net]
      set net [odb::dbNet_create $block "${prefix}_net_wd_in_$bit"]
      [$ram findITerm "wd_in\[$bit\]"] connect $net
      $iterm connect $net
      dict set final_gate $name $bit
    } else {
      $iterm connect [dict get $nets $synth_net]
    }
  }
}
global_connect
puts "insert: [llength $added] gates added"

# places
# A gate that reads map registers sits at the middle of what it reads, and so on up each half's
# tree. The final OR of each lane sits west of its data pin, because the SRAM's pins face west.
set pending [dict keys $cone_gates]
while {[llength $pending]} {
  set left {}
  foreach name $pending {
    lassign [dict get $cone_gates $name] master_name pins
    if {[dict exists $final_gate $name]} {
      lassign [dict get $pin_place [dict get $final_gate $name]] ram_box pin_y
      dict set gate_place $name [list [expr {[$ram_box xMin] - [ord::microns_to_dbu 2.0]}] $pin_y]
      continue
    }
    set points {}
    set ready 1
    foreach {pin synth_net} $pins {
      set iterm [[dict get $gate_inst $name] findITerm $pin]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $place $synth_net]} {
        lappend points [dict get $place $synth_net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend left $name
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set spot [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    dict set gate_place $name $spot
    foreach {pin synth_net} $pins {
      if {[[[dict get $gate_inst $name] findITerm $pin] isOutputSignal]} {
        dict set place $synth_net $spot
      }
    }
  }
  if {[llength $left] == [llength $pending]} {
    error "insert: no place found for [llength $left] gates"
  }
  set pending $left
}
foreach {name spot} $gate_place {
  set inst [dict get $gate_inst $name]
  $inst setLocation [expr {int([lindex $spot 0])}] [expr {int([lindex $spot 1])}]
  $inst setPlacementStatus PLACED
}

# fill out, legalize the new gates alone
# Fill takes every free site, so all of it comes out here and the last step puts back each fill cell
# that no new cell covers, under its own name and place.
set fill_file [open $::env(FLOW_FILL) w]
set fill 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    puts $fill_file [list [$inst getName] $master_name {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill
  }
}
close $fill_file
puts "insert: $fill fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved_most 0.0
foreach {name spot} $gate_place {
  lassign [center [dict get $gate_inst $name]] x y
  set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
  set moved_most [expr {max($moved_most, $distance)}]
}
puts [format "insert: the new gates lie at most %.1f um from their aimed places" [um $moved_most]]

set record [open $::env(FLOW_REMOVED) w]
foreach name $removed {
  puts $record $name
}
close $record
write_db $out.odb
