# bert_rx release 2.0 floorplan: outline, macros, pins, blockages and taps
#
# The same block as release 1.1 on a core sized at 60% starting utilization. Release 1.0's floorplan
# (floorplan.tcl) stays as it is; this script shares its way of working and differs in the outline, the
# macro places, the east pins and the channel rule.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

# area to place, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline is sized at 60% starting utilization for the release 1.1 netlist, with the die at 1.6:1 and
# the long edge west: 2528 sites by 818 rows. The floorplan check holds the netlist to that figure.
set margin 2.16
set site_width 0.054
set row_height 0.27
set core_width 136.512
set core_height 220.86
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
proc snap_x {x} { expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }

# macros by unit and lane
# Lane numbers come from the first index in the instance name, such as g_lane[2] or capture[2].
set fifo_rams {}
set capture_rams {}
set reference_rams {}
set log_narrow_rams {}
set log_wide_rams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set lane ""
  regexp {\[(\d+)\\?\]} $name -> lane
  if {$master eq "fakeregfile_64x64"} {
    dict set fifo_rams $lane $inst
  } elseif {$master eq "fakeram_256x64" && [string match u_trigger* $name]} {
    dict set capture_rams $lane $inst
  } elseif {$master eq "fakeram_256x64" && [string match u_checker* $name]} {
    lappend reference_rams $inst
  } elseif {$master eq "fakeram_256x64" && [string match u_error_log* $name]} {
    lappend log_narrow_rams $inst
  } elseif {$master eq "fakeram_256x128" && [string match u_error_log* $name]} {
    lappend log_wide_rams $inst
  } else {
    error "floorplan: macro $name ($master) belongs to no planned place"
  }
}
if {[lsort [dict keys $fifo_rams]] ne {0 1 2 3} || [lsort [dict keys $capture_rams]] ne {0 1 2 3}
    || [llength $reference_rams] != 4 || [llength $log_narrow_rams] != 1 || [llength $log_wide_rams] != 2} {
  error "floorplan: expected four lane FIFOs, four capture, four reference and three log SRAMs"
}

# lane strips, west
# Each FIFO stands 16.66 um in from the die edge (14.5 um into the core) with its pins facing east, to the
# lane logic, so that an M9 supply pair at core x 17 lies over it. The capture SRAMs face west, to the FIFO
# read side, with the next pair at core x 38.6 over them, and keep to the outer edge of the lane pair so
# that the middle of the block stays open for the four lanes' way east.
set strip_height [expr {$core_height / 4}]
set fifo_inset [expr {$margin + 14.5}]
set capture_inset [expr {$margin + 36.0}]
foreach lane {0 1 2 3} {
  set strip_bottom [expr {$core_bottom + $lane * $strip_height}]
  set fifo [dict get $fifo_rams $lane]
  set fifo_height [um [[$fifo getMaster] getHeight]]
  place_macro -macro_name [$fifo getName] -orientation MY \
    -location [list [snap_x $fifo_inset] [snap_y [expr {$strip_bottom + ($strip_height - $fifo_height) / 2}]]]

  set capture [dict get $capture_rams $lane]
  set capture_height [um [[$capture getMaster] getHeight]]
  if {$lane < 2} {
    set y $strip_bottom
  } else {
    set y [expr {$strip_bottom + $strip_height - $capture_height}]
  }
  place_macro -macro_name [$capture getName] -orientation R0 -location [list [snap_x $capture_inset] [snap_y $y]]
}

# error log, one column along the east edge, pins facing west
# The two 256x128 SRAMs take the corners and the 64-bit one the middle, behind the east pins, whose wires
# cross it on M6 (its obstructions stop at M4).
set wide_width [um [[[lindex $log_wide_rams 0] getMaster] getWidth]]
set wide_height [um [[[lindex $log_wide_rams 0] getMaster] getHeight]]
set narrow_height [um [[[lindex $log_narrow_rams 0] getMaster] getHeight]]
set log_x [snap_x [expr {$core_right - $wide_width}]]
place_macro -macro_name [[lindex $log_wide_rams 0] getName] -orientation R0 -location [list $log_x $core_bottom]
place_macro -macro_name [[lindex $log_wide_rams 1] getName] -orientation R0 \
  -location [list $log_x [snap_y [expr {$core_top - $wide_height}]]]
place_macro -macro_name [[lindex $log_narrow_rams 0] getName] -orientation R0 \
  -location [list $log_x [snap_y [expr {$core_bottom + ($core_height - $narrow_height) / 2}]]]

# reference column, west of the log column, pins facing east
# The reference SRAMs face the log column across one shared channel, so that the checker to their west
# keeps the width of a second channel. Two stand at the south edge and two at the north edge; the gap
# between them lets the checker reach the registers and the log, and the register file sits in the shared
# channel's widening beside it. Their read data crosses the column to the checker on M6.
set column_width [um [[[lindex $reference_rams 0] getMaster] getWidth]]
set column_height [um [[[lindex $reference_rams 0] getMaster] getHeight]]
set pin_channel 10.0
set column_x [snap_x [expr {$log_x - $pin_channel - $column_width}]]
set y $core_bottom
foreach inst [lrange $reference_rams 0 1] {
  place_macro -macro_name [$inst getName] -orientation MY -location [list $column_x $y]
  set y [expr {[snap_y [expr {$y + $column_height}]] + $row_height}]
}
set y [snap_y [expr {$core_top - $column_height}]]
foreach inst [lreverse [lrange $reference_rams 2 end]] {
  place_macro -macro_name [$inst getName] -orientation MY -location [list $column_x $y]
  set y [snap_y [expr {$y - $column_height - $row_height}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# soft blockages in narrow channels
# Two macros that face each other across less than 12 um leave a channel for buffers, not for logic: the
# shared channel between the reference and log columns. The 13 um between each lane FIFO and its capture
# SRAM is where the lane's decoder sits, so it stays open. Abutted macros leave no row between them and
# need none.
set narrow 12.0
set abutted 1.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach first $macro_boxes {
  foreach second $macro_boxes {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set low_y [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    set low_x [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    if {$bx0 - $ax1 > $abutted && $bx0 - $ax1 < $narrow && $high_y > $low_y} {
      create_blockage -region [list $ax1 $low_y $bx0 $high_y] -soft
    }
    if {$by0 - $ay1 > $abutted && $by0 - $ay1 < $narrow && $high_x > $low_x} {
      create_blockage -region [list $low_x $ay1 $high_x $by0] -soft
    }
  }
}

# pins
# Each edge takes a list of ports and a span. West and east pins are on the horizontal layers M4 and M6,
# north and south pins on the vertical layers M5 and M7.
proc place_edge_pins {edge ports low high} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set pitch [expr {($high - $low) / $count}]
  set position [expr {$low + $pitch / 2}]
  foreach {port layer} [concat {*}$ports] {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [um [$die xMax]] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [um [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width layer} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports [list "$name\[$bit\]" $layer]
  }
  return $ports
}

# Span of an edge that no macro touches, the longest one between macro ends.
proc free_span {edge boxes low high} {
  set taken {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch $edge {
      north { if {$y1 >= $::core_top - 1} { lappend taken [list $x0 $x1] } }
      south { if {$y0 <= $::core_bottom + 1} { lappend taken [list $x0 $x1] } }
      east { if {$x1 >= $::core_right - 1} { lappend taken [list $y0 $y1] } }
    }
  }
  set best [list $low $low]
  set start $low
  foreach range [lsort -real -index 0 $taken] {
    lassign $range from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

# lanes: data bits 0 to 31, the clock and its reset, then bits 32 to 63
foreach lane {0 1 2 3} {
  set strip_bottom [expr {$core_bottom + $lane * $strip_height}]
  set ports [concat [lrange [bus rx_data$lane 64 M4] 0 31] [list [list rx_clk$lane M6] [list rx_rst_n$lane M4]] \
    [lrange [bus rx_data$lane 64 M4] 32 63]]
  place_edge_pins west $ports [expr {$strip_bottom + 2}] [expr {$strip_bottom + $strip_height - 2}]
}

# east: AXI write side, clocks and resets in the middle, read side and interrupt
# All on M6, over the 64-bit log SRAM and the two gaps beside it, so that their wires cross the SRAM above
# its obstructions. Each stands on an M6 track clear of the core grid's M6 strap pairs, which repeat every
# 5.4 um from 0.513 um into the core and take 0.672 um with their spacing.
set east [concat [bus s_axi_awaddr 16 M4] {{s_axi_awvalid M4} {s_axi_awready M4}} [bus s_axi_wdata 32 M4] \
  [bus s_axi_wstrb 4 M4] {{s_axi_wvalid M4} {s_axi_wready M4}} [bus s_axi_bresp 2 M4] \
  {{s_axi_bvalid M4} {s_axi_bready M4} {core_rst_n M4} {core_clk M6} {cfg_clk M6} {cfg_rst_n M4}} \
  [bus s_axi_araddr 16 M4] {{s_axi_arvalid M4} {s_axi_arready M4}} [bus s_axi_rdata 32 M4] \
  [bus s_axi_rresp 2 M4] {{s_axi_rvalid M4} {s_axi_rready M4} {irq M4}}]
set low [expr {$core_bottom + $wide_height + 1}]
set high [expr {$core_top - $wide_height - 1}]
set tracks {}
for {set y [expr {0.016 + ceil(($low - 0.016) / 0.064) * 0.064}]} {$y < $high} {set y [expr {$y + 0.064}]} {
  set into_pitch [expr {fmod($y - $core_bottom - 0.513 + 5.4 * 100, 5.4)}]
  if {$into_pitch > 0.672 + 0.15 && $into_pitch < 5.4 - 0.15} {
    lappend tracks $y
  }
}
set count [llength $east]
if {[llength $tracks] < 3 * $count} {
  error "floorplan: [llength $tracks] free M6 tracks for $count east pins"
}
set die_right [um [[$block getDieArea] xMax]]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $east $index] port layer
  set y [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
  place_pin -pin_name $port -layer M6 -location [list $die_right $y] -force_to_die_boundary
}

# north: trigger outputs
set north [concat {{trig_out M5}} [bus trig_event 16 M5]]
lassign [free_span north $macro_boxes $core_left $core_right] low high
set middle [expr {($low + $high) / 2}]
place_edge_pins north $north [expr {max($low + 2, $middle - 20)}] [expr {min($high - 2, $middle + 20)}]

# south: test ports, each chain's input beside its output
set chains [llength [get_ports scan_in*]]
set south {{scan_en M5} {test_mode M7}}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend south [list "scan_in\[$chain\]" M5] [list "scan_out\[$chain\]" M7]
}
lassign [free_span south $macro_boxes $core_left $core_right] low high
place_edge_pins south $south [expr {$low + 2}] [expr {$high - 2}]

# taps
# Rows keep 2 um from the macros, and every row piece gets its taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
