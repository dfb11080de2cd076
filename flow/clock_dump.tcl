# Clock arrival at every sink and the lane capture slacks, for one corner, written to a file

# Arrivals mean something only on built trees, so the clocks are always propagated here.
set ::env(FLOW_CLOCK_TREE) 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "clock_dump: one corner a session, not $corners"
}

# parasitics
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef -corner $corner $::env(FLOW_SPEF)
  set parasitics "spef $::env(FLOW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set dump [open $::env(FLOW_DUMP) w]
puts $dump "# database $::env(FLOW_INPUT)"
puts $dump "# corner $corner"
puts $dump "# parasitics $parasitics"
puts $dump "# constraints [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : {constraints/bert_rx_flow.sdc}}]"

# lane capture flops
# The capture flops are the registers that the lane's data ports reach. Hold repair may have put delay cells
# in front of them, which the fanout search passes through.
set capture {}
foreach lane {0 1 2 3} {
  foreach pin [get_fanout -from [get_ports "rx_data$lane\[*\]"] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    dict set capture [get_full_name $cell] $lane
  }
}

# SRAM clock pins by clock
# The timer lists no lane FIFO write clock among the register clock pins, so every macro clock pin is
# found from the macros and the clock that reaches it.
set sram_pins {}
foreach master $macros {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        dict lappend sram_pins [get_full_name $clock] $pin
      }
    }
  }
}

# sinks
# Clock gates are no sinks, because the tree reaches them early on purpose.
puts $dump "# sink CLOCK GROUP PIN MIDDLE_PS LATE_PS"
foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set sinks {}
  set groups {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master in $macros} {
      continue
    }
    if {[dict exists $capture [get_full_name $cell]]} {
      set group capture
    } else {
      set group register
    }
    lappend sinks $clock $pin
    lappend groups $group
  }
  if {[dict exists $sram_pins $clock]} {
    foreach pin [dict get $sram_pins $clock] {
      lappend sinks $clock $pin
      lappend groups sram
    }
  }
  foreach group $groups {clock pin} $sinks pair [clock_arrivals $sinks $corner] {
    puts $dump [format "sink %s %s %s %.2f %.2f" $clock $group [get_full_name $pin] {*}$pair]
  }
}

# lane capture paths
# Worst setup and hold slack from each lane's data ports, and the number of capture flops those paths end on.
puts $dump "# lane LANE CHECK SLACK_PS ENDPOINTS"
foreach lane {0 1 2 3} {
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -from [get_ports "rx_data$lane\[*\]"] -path_delay $delay -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "clock_dump: no timed path from rx_data$lane at $corner"
    }
    set endpoints {}
    foreach path $paths {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    puts $dump [format "lane %d %s %.2f %d" $lane $check [get_property [lindex $paths 0] slack] \
      [llength [lsort -unique $endpoints]]]
  }
}

puts $dump "# end"
close $dump
puts "clock_dump: $::env(FLOW_DUMP) written"
