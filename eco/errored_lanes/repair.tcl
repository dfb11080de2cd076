# Errored lanes, step 2: slew, capacitance and hold repair on the new and touched nets alone

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set block [ord::get_db_block]
set out $::env(FLOW_OUTPUT)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# new gates and the nets they touch
set new_cells {}
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match errored_lanes_gate* [$inst getName]]} {
    lappend new_cells $inst
  } else {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
  }
}
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "repair: [llength $new_cells] new gates on [dict size $touched] nets"

# Every cell and net of release 1.0 is held, so that repair can only add cells on the touched nets
# and size the new gates. The flags come off again before the database is written.
foreach inst [dict keys $start_cells] {
  [$block findInst $inst] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The touched nets have no wires yet, so the whole design is estimated from placement here, and the
# last step judges it on extracted wires.
estimate_parasitics -placement

proc touched_misses {touched} {
  set found {}
  foreach corner {slow fast} {
    set misses 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 8] {
      set end_net [[sta::sta_to_db_pin [get_property $path endpoint]] getNet]
      if {$end_net ne "NULL" && [dict exists $touched [$end_net getName]]} {
        incr misses
      }
    }
    lappend found hold_under_margin_$corner $misses
  }
  return $found
}

proc worst_touched {touched delay} {
  set worst ""
  foreach name [dict keys $touched] {
    foreach iterm [[dict get $touched $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
      if {$slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

set summary [open $reports/11_2_repair.txt w]
foreach stage {before after} {
  if {$stage eq "after"} {
    # repair
    repair_design
    repair_timing -hold -hold_margin 8 -skip_cell_moves -skip_placing_again
  }
  set line [format "%s: slew %d, capacitance %d, touched endpoints under the 8 ps hold margin %s" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [touched_misses $touched]]
  append line [format ", worst setup %.1f ps and hold %.1f ps at touched pins over both corners" \
    [worst_touched $touched max] [worst_touched $touched min]]
  puts "repair: $line"
  puts $summary $line
}

# place what is new or resized
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set added 0
set resized 0
set locked {}
set changed [open $::env(FLOW_NEW_CELLS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts $changed $name
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
    puts $changed $name
    puts "repair: release 1.0 cell $name was resized"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
close $changed
puts "repair: $added cells new in all (the gates and their repair), $resized cells of release 1.0 resized"
puts $summary "cells new: $added (gates [llength $new_cells], repair [expr {$added - [llength $new_cells]}]); release 1.0 cells resized: $resized"
close $summary

write_db $out.odb
