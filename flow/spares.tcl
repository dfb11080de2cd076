# bert_rx release 2.0 spare cells, placed after global placement for later metal-only changes
#
# One group for about every 400 um2 of standard-cell area (the core without the macros), spread on an even
# grid over that area. A group is two NAND2, two NOR2, two inverters, a buffer, an AOI22 and a scan flop,
# abutted in one row, with a tie-low cell that holds every spare input. The spare gates have their outputs
# open and are fixed and kept (dont_touch) by every later step. The spare flop is an ordinary scan flop of
# core_clk: CLK on the clock port's net, so that the tree builder hangs it on its nearest leaf, SE on
# scan_en, D tied low and SI left to the chain stitching. It is fixed in place but not kept, since a kept
# flop stops the tree builder.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

set group_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R
  inv_1 INVx2_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_L
  tie_0 TIELOx1_ASAP7_75t_R
}
set area_per_group 400.0
set macro_keepout 2.0

# standard-cell area and the places a group may not touch
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set macro_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_keepout}] [expr {[um [$box yMin]] - $macro_keepout}] \
      [expr {[um [$box xMax]] + $macro_keepout}] [expr {[um [$box yMax]] + $macro_keepout}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set cell_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set wanted [expr {round($cell_area / $area_per_group)}]

set group_width 0.0
foreach {kind master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set group_width [expr {$group_width + [um [$master getWidth]]}]
}

proc clear_of {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# grid points clear of the macros, their keep-out and the channel blockages
proc grid_points {pitch} {
  set points {}
  for {set y [expr {$::core_y0 + $pitch / 2}]} {$y < $::core_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$::core_x0 + $pitch / 2}]} {$x < $::core_x1} {set x [expr {$x + $pitch}]} {
      set box [list [expr {$x - $::group_width / 2}] $y [expr {$x + $::group_width / 2}] [expr {$y + 0.27}]]
      if {[lindex $box 0] > $::core_x0 && [lindex $box 2] < $::core_x1 && [clear_of $box $::keepouts]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# The pitch near sqrt(400 um2) that gives the wanted number of groups, or the nearest count.
set best {}
set best_error inf
for {set tenth 150} {$tenth <= 260} {incr tenth} {
  set points [grid_points [expr {$tenth / 10.0}]]
  set error [expr {abs([llength $points] - $wanted)}]
  if {$error < $best_error} {
    set best $points
    set best_error $error
    set best_pitch [expr {$tenth / 10.0}]
  }
}
puts [format "spares: %.0f um2 of standard-cell area, %d groups wanted, %d at a pitch of %.1f um" \
  $cell_area $wanted [llength $best] $best_pitch]

# fixed cells that a group must not overlap: taps and macros
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[ord::microns_to_dbu $y] >= [$box yMin] && [ord::microns_to_dbu $y] < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm core_clk] getNet]
if {$scan_enable eq "NULL" || $clock eq "NULL"} {
  error "spares: scan_en or core_clk has no net"
}

set list_file [open $::env(FLOW_SPARES) w]
puts $list_file "# group cell master x_um y_um orientation, as placed by flow/spares.tcl"
set number 0
foreach point $best {
  lassign $point x y
  set row [row_at $y]
  if {$row eq "NULL"} {
    error "spares: no row at y $y"
  }
  set row_box [$row getBBox]
  set site [um [[$row getSite] getWidth]]
  set row_y [um [$row_box yMin]]
  # slide east a site at a time until the group clears the taps
  set start [expr {[um [$row_box xMin]] + round(($x - $group_width / 2 - [um [$row_box xMin]]) / $site) * $site}]
  set tries 0
  while {![clear_of [list $start $row_y [expr {$start + $group_width}] [expr {$row_y + 0.27}]] $fixed_boxes]} {
    set start [expr {$start + $site}]
    if {[incr tries] > 200} {
      error "spares: no free place for a group near $x $y"
    }
  }
  lappend fixed_boxes [list $start $row_y [expr {$start + $group_width}] [expr {$row_y + 0.27}]]
  set group [format "spare_%02d" $number]
  set tie_net [odb::dbNet_create $block "${group}_tie"]
  set at $start
  foreach {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${group}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $at] [$row_box yMin]
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie_0"} {
        [$inst findITerm L] connect $tie_net
        break
      }
      if {$kind eq "flop_0"} {
        switch $pin {
          D { $iterm connect $tie_net }
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
        }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop_0"} {
      $inst setDoNotTouch 1
    }
    puts $list_file [format "%s %s %s %.3f %.3f %s" $group [$inst getName] $master_name $at $row_y [$row getOrient]]
    set at [expr {$at + [um [$master getWidth]]}]
  }
  $tie_net setDoNotTouch 1
  incr number
}
close $list_file
puts "spares: $number groups placed, [expr {$number * [llength $group_cells] / 2}] cells"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
