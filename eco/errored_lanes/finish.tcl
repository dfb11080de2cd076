# Errored lanes, step 4: fill back, extraction and the final database, netlist and parasitics of release 1.1

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set final $::env(FLOW_FINAL)
set reports $::env(FLOW_REPORTS)
file mkdir $final $reports

# new cells by row
set handle [open $::env(FLOW_NEW_CELLS)]
set new_names [split [string trim [read $handle]] "\n"]
close $handle
set rows {}
foreach name $new_names {
  set box [[$block findInst $name] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# fill back
# Each fill cell of release 1.0 that no new cell covers goes back under its name, master and place, so
# only those under new cells count as removed. The fill step then closes the gaps.
set restored 0
set removed {}
set handle [open $::env(FLOW_FILL)]
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
close $handle
puts "finish: $restored fill cells back in place, [llength $removed] under new cells"

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_wiring

set handle [open $::env(FLOW_REMOVED_TIES)]
set ties [split [string trim [read $handle]] "\n"]
close $handle
set record [open $::env(FLOW_REMOVED) w]
foreach name [concat $ties $removed] {
  puts $record $name
}
close $record

# final database, netlist and parasitics
write_db $final/bert_rx.odb
write_def $final/bert_rx.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final/bert_rx.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $final/bert_rx_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final/bert_rx_$corner.spef
}

# figures
set summary [open $reports/11_4_finish.txt w]
foreach corner {slow fast} {
  set hold_misses [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set line [format "%s: setup %.1f ps, hold %.1f ps, hold misses %d" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] $hold_misses]
  puts "finish: $line"
  puts $summary $line
}
set line "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
puts "finish: $line"
puts $summary $line

# worst paths through the new gates and into the data pins they drive
set ram u_error_log.u_log_high.u_ram
foreach {corner delay} {slow max fast min slow min fast max} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_pins errored_lanes_gate*/Y] \
    -group_path_count 1]
  if {![llength $paths]} {
    error "finish: no timed path through the new gates at $corner"
  }
  set path [lindex $paths 0]
  set line [format "through the new gates, %s %s: slack %.1f ps from %s to %s" $corner $delay \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts "finish: $line"
  puts $summary $line
}
close $summary
report_checks -path_delay max -corner slow -through [get_pins errored_lanes_gate*/Y] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/11_4_new_gates_setup_slow.txt
report_checks -path_delay min -corner fast -to [get_pins $ram/wd_in*] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/11_4_log_data_hold_fast.txt
set new_data_pins {}
foreach bit {53 54 55 56} {
  lappend new_data_pins [get_pins "$ram/wd_in\[$bit\]"]
}
report_checks -path_delay min -corner fast -to $new_data_pins -group_path_count 4 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $reports/11_4_new_data_hold_fast.txt

report_stage 11_eco
report_clock_trees 11_eco
