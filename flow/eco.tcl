# bert_rx ECO on the routed database: hold and slew repair on extracted wires, routed again where touched

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set final $::env(FLOW_FINAL)
set reports $::env(FLOW_REPORTS)
file mkdir $final $reports

# extracted parasitics, a corner each
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/bert_rx_$corner.spef
}

# misses and worst slacks
proc leftovers {} {
  set found {}
  foreach corner {slow fast} {
    set misses [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    lappend found hold_$corner $misses
  }
  lappend found slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
  return $found
}

proc figures {} {
  set line {}
  foreach corner {slow fast} {
    lappend line [format "%s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  join $line "; "
}

# pins of a net
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set before [leftovers]
set before_figures [figures]
puts "eco: before, $before_figures; misses $before"
set summary [open $reports/10_eco.txt w]
puts $summary "before: $before_figures"
puts $summary "before: misses $before"

set repair [expr {[tcl::mathop::+ {*}[dict values $before]] > 0}]
if {!$repair} {
  puts "eco: nothing is left to repair, so the routed design is written unchanged"
  puts $summary "changed nothing: no hold miss at either corner and no slew or capacitance violation"
} else {
  # cells and nets as routed
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set routed_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      dict set routed_pins [$net getName] [net_pins $net]
    }
  }

  # fill out
  # The fill and decap cells take every free site, so they come out for the new cells and go back at the end.
  set fill 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  puts "eco: $fill fill and decap cells taken out"

  # repair
  # No cell moves in the repair itself, so only the new and resized cells need places.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin 8 -skip_cell_moves -skip_placing_again

  # place only what is new or resized
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $added cells added and $resized resized"

  # wires of the touched nets
  # A net whose pins changed, or that reaches an added or resized cell, loses its wires and is routed again.
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt

  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1

  # fill back
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  check_wiring
}

# final database, netlist and parasitics
# The database and DEF are written before extraction, which drops the router's patches. Unchanged, the
# design keeps the parasitics that were extracted from it.
write_db $final/bert_rx.odb
write_def $final/bert_rx.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final/bert_rx.v
if {$repair} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $final/bert_rx_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $final/bert_rx_$corner.spef
  }
  set after [leftovers]
  set after_figures [figures]
  puts "eco: after, $after_figures; misses $after"
  puts $summary "changed: $added cells added, $resized resized, $touched nets routed again"
  puts $summary "after: $after_figures"
  puts $summary "after: misses $after"
} else {
  foreach corner {slow fast} {
    file copy -force $::env(FLOW_SPEF_DIR)/bert_rx_$corner.spef $final/bert_rx_$corner.spef
  }
}
close $summary
report_stage 10_eco
report_clock_trees 10_eco
