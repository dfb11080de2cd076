# bert_rx clock trees, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# SRAM clock pins off the trees
# The tree builder would give the macros a tree of their own, clocked well before the flops. We take their
# clock pins off before the build and hang each one on its register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off"

# trees
# LVT buffers only, so that no leaf is inverted and the insertion stays near the estimate of the plan.
# The skew bound leaves 20 ps of the 60 ps target for routing and for the macros hung on afterwards.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -no_inverters -max_skew 40
report_cts -out_file $::env(FLOW_REPORTS)/6_cts_tree.txt

# SRAM clock pins back on the register trees
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set has_flops 1
      }
    }
    if {$has_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sram_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best $root
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [center [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  # Each SRAM clock pin gets a buffer of its own at the pin, so the tree net it hangs on carries one more
  # buffer input and not the long wire to the macro, which slowed the clock edges of a leaf's flops.
  # Every macro input needs 50 ps of hold, so the macro clock should come no later than its flops' clock.
  # The buffer therefore hangs two levels above the nearest leaf, or on the clock port where the tree
  # (a lane's) is shallower.
  for {set level 0} {$level < 2 && $best ne $root} {incr level} {
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal]} {
        set best [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "sram_clock_buffer_$sram_buffers"]
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts [format "cts: %s/%s on %s through %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [$buffer getName] [um $best_distance]]
}
detailed_placement

# scan chains regrouped by clock leaf
# Two neighbours in a chain on different leaves see the skew between those leaves on a path with no logic,
# and most such links needed hold buffers. Each chain keeps its flops, but now takes them leaf by leaf, the
# leaves in the order of their first flop in the placed chain and the flops of a leaf in their placed order.
set chain_in [open $::env(FLOW_CHAINS)]
set chain_lines [split [string trim [read $chain_in]] "\n"]
close $chain_in
set chain_out [open $::env(FLOW_CHAINS_OUT) w]
set links 0
set chain_flops {}
foreach line [concat $chain_lines [list "chain end"]] {
  if {[string match "#*" $line]} {
    puts $chain_out $line
    continue
  }
  if {![string match "chain *" $line]} {
    lappend chain_flops $line
    continue
  }
  if {[info exists chain_head]} {
    set leaves {}
    foreach name $chain_flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "cts: scan flop $name is not in the design"
      }
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf insts} $leaves {
      lappend order {*}$insts
    }
    # a synchronizer's first stage may not end a chain
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match *sync_stage1* [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set port_in [lindex $chain_head 1]
    set port_out [lindex $chain_head 2]
    set previous [[$block findBTerm $port_in] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_cell [$block findInst "scan_out_cell_[string trim [lindex [split $port_in {[}] 1] {]}]"]
    [$out_cell findITerm A] disconnect
    [$out_cell findITerm A] connect $previous
    incr links [expr {[dict size $leaves] - 1}]
    puts $chain_out [join $chain_head]
    foreach inst $order {
      puts $chain_out [string map {\\ ""} [$inst getName]]
    }
  }
  set chain_head $line
  set chain_flops {}
}
close $chain_out
puts "cts: scan chains regrouped by clock leaf, $links links between leaves"

# cfg_clk root delayed to core_clk
# The cfg_clk tree is small and close to its port, so it comes out about 100 ps earlier than the core_clk
# tree. The two clocks are timed together, so we add clock buffers at the cfg_clk root until the mean
# arrivals at SS are within 15 ps. The buffers stay out of repair.
estimate_parasitics -placement
proc mean_arrival {sinks} {
  set total 0.0
  foreach pair [clock_arrivals $sinks slow] {
    set total [expr {$total + [lindex $pair 0]}]
  }
  expr {$total / ([llength $sinks] / 2)}
}

set core_sinks {}
set sampled 0
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] && [incr sampled] % 10 == 0} {
    lappend core_sinks core_clk $pin
  }
}
set cfg_sinks {}
foreach pin [get_pins [all_registers -clock cfg_clk -clock_pins]] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend cfg_sinks cfg_clk $pin
  }
}
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set location [list [expr {[um [[$block getCoreArea] xMax]] - 2.0}] [um [lindex [center $port_box] 1]]]
set delays 0
while {[set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $cfg_sinks]}]] > 15.0} {
  if {$delays == 8} {
    error "cts: cfg_clk still $gap ps ahead of core_clk after $delays buffers"
  }
  set delay [insert_buffer -net [get_nets cfg_clk] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set_dont_touch $delay
  incr delays
  estimate_parasitics -placement
}
puts [format "cts: %d buffers at the cfg_clk root, cfg_clk %.1f ps ahead of core_clk at SS" $delays $gap]

# timing with the built trees
# Port budgets count from the mean clock arrival at the registers, which the constraints read only once
# the trees are marked as built.
set ::clock_tree_built 1
read_sdc constraints/bert_rx_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts_built

# repair
# Hold repair may take the delay cells, which the other steps leave out, for the lane inputs above all:
# their data may change 150 ps after the clock edge at the pin, and the lane tree's insertion comes off that.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The margin of 8 ps covers the 3 to 4 ps by which the estimates here came out above sign-off's extracted
# hold slack, and the 4 to 6 ps by which flat timing at the chip top reads hold inside a block worse.
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clock_trees 6_cts

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
