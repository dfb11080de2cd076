# bert_rx hand-off views of the routed block: abstract, timing model or constraints of one mode

source [file join [file dirname [info script]] setup.tcl]

# abstract
# The chip's grid lands on the block's M9 straps, which the grid stage made the supply pins.
if {[info exists ::env(FLOW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}

# parasitics of every corner loaded
# The kit has one set of extraction rules, so the typical corner reads a copy of the slow corner's file.
if {[info exists ::env(FLOW_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF_DIR)/bert_rx_$corner.spef
  }
}

# timing model, one corner a session
if {[info exists ::env(FLOW_LIBERTY)]} {
  if {[llength $corners] != 1} {
    error "views: a timing model needs one corner loaded, not $corners"
  }
  write_timing_model -corner $corners -library_name bert_rx_$corners $::env(FLOW_LIBERTY)
}

if {[info exists ::env(FLOW_SDC_OUT)]} {
  write_sdc $::env(FLOW_SDC_OUT)
}
