# bert_rx release 2.0 power grid: rails, straps, the top mesh with the block pins, and the macros
#
# Release 1.0's grid (pdn.tcl) stays as it is. This one differs only in the offset of the M9 pairs and of
# the M7 straps under them, which follow the 2.0 macro columns.

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails follow the rows on M1 and M2, and straps on M5 and M6 every 5.4 um feed them. The M8 and M9 mesh
# carries the block pins. M6 and M8 both run east to west, so M7 straps under the M9 ones join them.
# The via stacks keep the cut pitches that the kit's spacing rules need.
# The M9 pairs sit 17 um into the core and every 21.6 um after, which puts one VDD and one VSS strap over
# every macro column of the 2.0 floorplan (lane FIFOs at core x 14.5, capture SRAMs at 36, the reference
# column at about 93 and the log column at about 119.8), so the macros' current comes straight down.
# Release 1.0's offset of 7.2 um leaves the log column without a pair.
# M8 carries no signals, so it runs every 5.4 um, and every M7 strap reaches the mesh within 2.7 um.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 17.528
add_pdn_stripe -layer M8 -width 1.0 -spacing 1.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 17.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# macros
# Each SRAM draws 5 to 15 mA at SS over its M4 pins. With only the core's M5 straps over them, a lane FIFO
# (8.36 um wide) hung on a single M5 strap and its M6 crossings, and dropped 4.6%. Each macro gets its own
# M5 straps every 1.08 um across all its M4 pins, and M7 straps every 4.32 um that join the core's M6
# straps to the M8 mesh above. The halo stays at 1 um, so the rails of the first row beside a macro keep
# their core straps.
define_pdn_grid -name macros -macro -default -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M9 over every macro
# The mesh offset was chosen for the macro columns of the floorplan, so a moved macro must stop the run here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set covered 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {$center > [$box xMin] && $center < [$box xMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      error "pdn: no $net_name strap on M9 lies over macro [$inst getName]"
    }
  }
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
