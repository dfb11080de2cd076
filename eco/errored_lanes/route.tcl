# Errored lanes, step 3: the touched nets are routed again, every other wire stays

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set block [ord::get_db_block]
set out $::env(FLOW_OUTPUT)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set new_cells {}
set handle [open $::env(FLOW_NEW_CELLS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set new_cells $name 1
}
close $handle

# A net that reaches a new or resized cell loses its wires, if it had any.
set touched {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route: $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set unwired 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  } else {
    incr unwired
  }
}
puts "route: [dict size $touched] nets routed again, $unwired of them new"
global_route -end_incremental -congestion_report_file $reports/11_3_congestion.rpt

detailed_route -output_drc $reports/11_3_route_drc.rpt -verbose 1

set record [open $::env(FLOW_REROUTED) w]
foreach name [lsort [dict keys $touched]] {
  puts $record $name
}
close $record
write_db $out.odb
