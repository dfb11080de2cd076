Runs
====

Every run is of the full design with all units and the 15 SRAM macros, at the slow corner (SS)
with the 5% derates, 10% on the SRAMs and the setup uncertainty. Slacks are in ps and rest on the
SRAMs' typical-only views, so they are estimates. A placed run is timed with ideal clocks, its hold
is the worst core_clk hold slack at SS before any hold repair, and its overflow is the global
placer's final density overflow. A routed run is timed on the extracted final layout after hold
repair, its hold gives the worst slack at SS and at FF, its overflow is that of global routing in
tracks, and DRC counts the detailed router's markers. Area counts cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS
     - core_clk TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells (synthesis / placed)
   * - :doc:`001 <001-first-placement>`, first RTL
     - detailed placement
     - -49.9
     - -49.9
     - 24.9
     - 0.099
     - not routed
     - 19,063
     - 55,093 / not counted
   * - :doc:`001 <001-first-placement>`, decoder update
     - detailed placement
     - -32.0
     - -32.0
     - 25.4
     - 0.099
     - not routed
     - 19,056
     - 54,820 / 58,016
   * - :doc:`001 <001-first-placement>`, port drivers on every input
     - detailed placement
     - -29.8
     - -29.8
     - 23.1
     - 0.099
     - not routed
     - 18,999
     - 54,226 / 57,191
   * - :doc:`002 <002-first-route>`, chains, trees and routing
     - routed, GDS and views
     - 51.8
     - 0.0
     - 31.6 (SS), 9.8 (FF)
     - 0
     - 0
     - 19,702
     - 52,610 / 65,811
   * - :doc:`003 <003-frozen-rtl-signoff>`, frozen RTL, whole sign-off
     - routed, GDS, views, whole sign-off
     - 30.2 (flow), 52.4 (sign-off)
     - 0.0
     - 8.2 (FF, func); -44.5 (SS, shift, sign-off)
     - 0
     - 0
     - 19,385
     - 50,883 / 63,351
   * - :doc:`004 <004-grid-scan-enable-eco>`, macro supply grid, scan_en hold, slew margin, ECO
     - routed, ECO (no change), GDS, views, sign-off groups ir and slack
     - 25.6 (flow), 36.5 (sign-off)
     - 0.0
     - 13.1 (FF, flow); 12.8 (FF, both modes, sign-off)
     - 0
     - 0
     - 19,350
     - 50,700 / 63,292
   * - :doc:`005 <005-second-signoff>`, whole sign-off of run 004's layout
     - routed, GDS, views, whole sign-off
     - 36.5 (sign-off)
     - 0.0
     - 12.8 (FF), 34.4 (SS), both modes
     - 0
     - 0
     - 19,143
     - 50,685 / 63,277
   * - :doc:`006 <006-sram-clock-buffers>`, SRAM clock buffers, whole sign-off
     - routed, GDS, views, whole sign-off
     - 54.1 (sign-off)
     - 0.0
     - 11.6 (FF), both modes
     - 0
     - 0
     - 19,368
     - 50,685 / 65,725
   * - :doc:`007 <007-hold-buffer-causes>`, chains by clock leaf, SRAM clocks earlier, hold margin 8 ps, whole sign-off
     - routed, GDS, views, whole sign-off (SIGNOFF PASS)
     - 53.9 (sign-off)
     - 0.0
     - 6.9 (FF), both modes
     - 0
     - 0
     - 18,688
     - 50,685 / 57,396
   * - :doc:`008 <008-release-runs>`, make signoff from a clean clone outside the project's folder
     - synthesis to views, whole sign-off (SIGNOFF PASS, lock not applicable), own checks
     - 53.9 (sign-off)
     - 0.0
     - 6.9 (FF), both modes
     - 0
     - 0
     - 18,688
     - 50,685 / 57,396
   * - :doc:`009 <008-release-runs>`, make signoff from a clean clone of release 1.0
     - synthesis to views, whole sign-off (SIGNOFF PASS), own checks
     - 53.9 (sign-off)
     - 0.0
     - 6.9 (FF), both modes
     - 0
     - 0
     - 18,688
     - 50,685 / 57,396
   * - :doc:`010 <008-release-runs>`, release bars on run 009's build
     - whole sign-off with ``--release`` (SIGNOFF PASS, nothing open)
     - 53.9 (sign-off)
     - 0.0
     - 6.9 (FF), both modes
     - 0
     - 0
     - 18,688
     - 50,685 / 57,396
   * - :doc:`011 <009-errored-lanes-eco>`, release 1.1: the errored-lanes ECO on release 1.0's database, whole sign-off of signoff/bert_rx_1_1.toml
     - ECO steps, GDS, views, whole sign-off (SIGNOFF PASS), own checks
     - 53.9 (sign-off)
     - 0.0
     - 6.9 (FF), both modes
     - 0
     - 0
     - 18,697
     - 50,951 / 57,480
   * - :doc:`012 <009-errored-lanes-eco>`, CI in a fresh clone, mutants and coverage on release 1.1
     - through placement, 16 steps passed in 22 min 53 s on a loaded machine
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 50,685 / not counted
   * - :doc:`013 <009-errored-lanes-eco>`, drc check on the 1.1 layout with seeds 1 to 8
     - eight drc runs, all passed; 255 of 416 windows checked with run 011's
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in the windows checked
     - 18,697
     - 50,951 / 57,480
   * - :doc:`014 <010-release-1.1-runs>`, make signoff from a clean clone of release 1.1
     - synthesis to views of both releases, whole sign-off of each (SIGNOFF PASS), own checks on both layouts
     - 53.9 (sign-off, both)
     - 0.0
     - 6.9 (FF), both modes, both
     - 0
     - 0
     - 18,688 (1.0), 18,697 (1.1)
     - 50,685 / 57,396 (1.0), 50,951 / 57,480 (1.1)
   * - :doc:`015 <010-release-1.1-runs>`, release bars of release 1.1 on run 014's build
     - whole sign-off with ``--release`` (SIGNOFF PASS, nothing open)
     - 53.9 (sign-off)
     - 0.0
     - 6.9 (FF), both modes
     - 0
     - 0
     - 18,697
     - 50,951 / 57,480
   * - :doc:`016 <009-errored-lanes-eco>`, CI in a fresh clone of commit b989411 on a quiet machine
     - through placement, 16 steps passed in 17 min 7 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 50,685 / not counted
   * - :doc:`017 <011-drc-window-coverage>`, drc check on the 1.1 layout with the default draw and 38 seeds
     - 39 drc runs, all passed; 386 of 416 windows checked
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in the windows checked
     - 18,697
     - 50,951 / 57,480
   * - :doc:`018 <011-drc-window-coverage>`, drc check on the 1.1 layout with four seeds chosen by probe draws
     - four drc runs, all passed; 394 of 416 windows checked with run 017's
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in the windows checked
     - 18,697
     - 50,951 / 57,480
   * - :doc:`019 <011-drc-window-coverage>`, drc check on the 1.1 layout with 17 seeds chosen by probe draws
     - 17 drc runs, all passed; all 416 windows checked with runs 017 and 018
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in all 416 windows
     - 18,697
     - 50,951 / 57,480
   * - :doc:`020 <009-errored-lanes-eco>`, CI in a fresh clone of commit 9403107 on a quiet replacement machine, two lanes side by side
     - through placement, 16 steps passed in 9 min 59 s (20 min 45 s one after another, commit f035437)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 50,685 / not counted
   * - :doc:`021 <012-release-2.0-floorplan>`, release 2.0, first floorplan at 60%, trial placement to routing
     - routed, ECO stage with nothing to repair
     - 47.5 (flow, SS)
     - 0.0
     - 27.7 (SS), 7.0 (FF)
     - 0
     - 0
     - 18,896
     - 50,951 / 57,758
   * - :doc:`022 <013-release-2.0-runs>`, whole sign-off of the release 2.0 layout, with ``--record``
     - whole sign-off (SIGNOFF PASS, 29 checks, four planted faults caught), own checks on the 2.0 layout
     - 54.2 (sign-off)
     - 0.0
     - 3.1 (FF), both modes
     - 0
     - 0
     - 18,721
     - 50,951 / 57,758
   * - :doc:`023 <013-release-2.0-runs>`, make signoff from a clean clone of commit 5038907
     - synthesis to views of the three releases, whole sign-off of each (SIGNOFF PASS), own checks on the three layouts
     - 54.2 (2.0), 53.9 (1.0, 1.1)
     - 0.0
     - 3.1 (2.0, FF), 6.9 (1.0, 1.1)
     - 0
     - 0
     - 18,721 (2.0)
     - 50,951 / 57,758 (2.0)
   * - :doc:`024 <013-release-2.0-runs>`, release bars of release 2.0 on run 023's build
     - whole sign-off with ``--release`` (SIGNOFF PASS, 30 checks, nothing open)
     - 54.2 (sign-off)
     - 0.0
     - 3.1 (FF), both modes
     - 0
     - 0
     - 18,721
     - 50,951 / 57,758
   * - :doc:`025 <013-release-2.0-runs>`, drc check on the 2.0 layout with 16 seeds chosen by probe draws
     - 16 drc runs, all passed; 287 of 345 windows checked with run 022's default draw
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in the windows checked
     - 18,721
     - 50,951 / 57,758
   * - :doc:`026 <013-release-2.0-runs>`, CI in a fresh clone of commit 5038907, three lanes side by side
     - through placement of releases 1.0 and 2.0, 22 steps passed in 10 min 45 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 50,951 / not counted
   * - :doc:`027 <014-release-2.0-drc-coverage>`, drc check on the rebuilt 2.0 layout with the default draw, run 025's 16 seeds and 35 seeds chosen by probe draws
     - 52 drc runs, all passed; all 345 windows checked
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in all 345 windows
     - 18,721
     - 50,951 / 57,758
   * - :doc:`028 <015-release-2.0.1>`, bench with a test for each 2.0.1 mend, on release 2.0's sources and on the mended ones
     - bench: 4 of 12 runs fail on 2.0 (latency 17.74), 12 of 12 pass on 2.0.1
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - not counted
   * - :doc:`029 <015-release-2.0.1>`, first 2.0.1 sources on the 2.0 outline, layout and whole sign-off
     - routed and signed off; SIGNOFF FAIL on one planted fault with no test yet
     - 59.0
     - 0.0
     - 28.2 / 7.4
     - no edge short of tracks
     - 0
     - 18,776
     - 51,078 / not counted
   * - :doc:`030 <015-release-2.0.1>`, final 2.0.1 sources, layout and whole sign-off with ``--record``
     - SIGNOFF PASS, own checks pass
     - 58.2 (sign-off)
     - 0.0
     - 26.7 / 6.2 (sign-off)
     - no edge short of tracks; 5 edges one track over the derated capacity
     - 0
     - 18,749
     - 51,163 / 57,752
   * - :doc:`031 <015-release-2.0.1>`, drc check on the 2.0.1 layout with seeds from a greedy cover of probe draws
     - 30 drc runs, all passed; 325 of 345 windows checked with the default draw
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in 325 windows
     - 18,749
     - 51,163 / 57,752
   * - :doc:`032 <015-release-2.0.1>`, make signoff from a clean clone of commit 14f3997
     - SIGNOFF PASS for releases 1.0, 1.1, 2.0 and 2.0.1, own checks pass
     - 58.2 (2.0.1, sign-off)
     - 0.0
     - 26.7 / 6.2 (2.0.1, sign-off)
     - as runs 030 and 022
     - 0
     - 18,749 (2.0.1)
     - 51,163 / 57,752 (2.0.1)
   * - :doc:`033 <015-release-2.0.1>`, CI in a fresh clone of commit 14f3997, three lanes side by side
     - 25 of 25 steps passed in 5 min 52 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
     - not counted
   * - :doc:`034 <016-release-2.0.2>`, bench with the 2.0.2 pause and reset phases, on release 2.0.1's sources and on the mended ones
     - bench: resets and clock_stop fail on 2.0.1, 12 of 12 pass on 2.0.2
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - not counted
   * - :doc:`035 <016-release-2.0.2>`, first 2.0.2 sources on the 2.0 outline, layout and sign-off of logic, layout, decks and timing
     - routed; 21 of 21 checks passed; set aside after the review
     - 59.6 (flow), 67.5 (sign-off)
     - 0.0
     - 7.7 (FF, flow), 7.1 (FF, sign-off)
     - no edge short of tracks
     - 0
     - not recorded
     - 50,819 / not counted
   * - :doc:`036 <016-release-2.0.2>`, reviewed 2.0.2 sources, layout
     - routed, GDS and views
     - 44.9
     - 0.0
     - 29.8 / 8.2
     - no edge short of tracks; 6 edges one track over the derated capacity
     - 0
     - 18,788
     - 51,613 / 58,779
   * - :doc:`037 <016-release-2.0.2>`, whole sign-off of run 036's layout with ``--record``
     - SIGNOFF PASS, own checks pass
     - 53.5 (sign-off)
     - 0.0
     - 29.3 / 7.8 (sign-off)
     - as run 036
     - 0
     - 18,788
     - 51,598 / 58,779
   * - :doc:`038 <016-release-2.0.2>`, make signoff from a clean clone of commit 5156677
     - SIGNOFF PASS, own checks pass, layout byte for byte that of run 037
     - 53.5 (sign-off)
     - 0.0
     - 29.3 / 7.8 (sign-off)
     - as run 036
     - 0
     - 18,788
     - 51,598 / 58,779
   * - :doc:`039 <016-release-2.0.2>`, CI in a fresh clone of commit 5156677, three lanes side by side
     - 25 of 25 steps passed in 6 min 1 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
     - not counted
   * - :doc:`041 <016-release-2.0.2>`, release bars on run 038's build
     - SIGNOFF PASS, 30 checks, record 17 of 17, nothing open
     - 53.5 (sign-off)
     - 0.0
     - 29.3 / 7.8 (sign-off)
     - as run 036
     - 0
     - 18,788
     - 51,598 / 58,779
   * - :doc:`040 <016-release-2.0.2>`, drc check on the 2.0.2 layout with release 2.0.1's seeds and a probed one
     - 47 drc runs, all passed; all 345 windows checked with the default draw
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in all 345 windows
     - 18,788
     - 51,598 / 58,779
