# bert_rx global routing, repair on the routes, and the gate to detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# M1 carries only the cells' own pins and rails, and M8 and M9 only the supply mesh.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 7_global_route_first

# repair on the routes
# Only the touched nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 7_global_route
report_clock_trees 7_global_route
write_guides $::env(FLOW_OUTPUT).guide
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# gate to detailed routing
# Detailed routing takes most of an hour, so it starts only when setup at SS is within 20 ps and hold at
# both corners is met. The routes above already stopped the run on any overflow.
foreach {delay corner limit} {max slow -20.0 min slow 0.0 min fast 0.0} {
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
  if {$worst < $limit} {
    error "global_route: worst [expr {$delay eq "max" ? "setup" : "hold"}] slack $worst ps at $corner is under\
      $limit ps, so the design does not go on to detailed routing"
  }
}
