034 to 041: release 2.0.2, register writes across a core_clk pause
===================================================================

Release 2.0.1 still answered two kinds of register write before the core domain had
acted on them, when core_clk stopped at the wrong edge. Both mends are in
eco/pause_fixes/rtl.patch, their tests in eco/pause_fixes/bench.patch, and the block was
laid out again from the patched sources on the 2.0 outline.

Causes and fixes
----------------

- The checker returned its COMMAND line as seen at the first core edge that sampled
  SNAPSHOT or CLEAR_COUNTERS, but takes the snapshot and clears the counters and bins
  from registered copies, one edge later. A pause between the two edges let BVALID rise
  with the old snapshot and the old counts. The seen flag is now registered once more,
  so it rises at the edge of the action.
- The core domain sampled the CTRL bits as levels at its own edges, and a CTRL write was
  answered at once. A bit changed and changed back within one pause was never seen, so
  CAPTURE_ARM written 0 and then 1 did not start a capture, and CHECK_EN written 0 and
  then 1 did not restart the reference search. Every CTRL write now raises a held line
  that the trigger unit returns as seen, at the edge where every core flop that follows
  CTRL has sampled the new value, and is answered then. The first CTRL write after a
  cfg or core reset first shows the core the value that CTRL holds, and while the core
  domain is in reset a write that raises CAPTURE_ARM is answered with SLVERR, since the
  reset hides that edge from the capture.
- The review of the first RTL (doc/design_review.rst, findings 27 to 29) found that the
  register side answered a COMMAND with LOG_CLEAR as soon as any returned line arrived,
  and the error log returns its line one edge before the checker. Each line now has its
  own synchronizer and the write waits for all that it raised. It also found that a
  CTRL write whose flush ended as the core domain went into reset was answered OKAY.

Run 034: the bench against release 2.0.1
----------------------------------------

The bench gained phases in its clock_stop and resets runs: SNAPSHOT and CLEAR_COUNTERS
with core_clk stopping 0 to 15 edges after the handshake, the same for COMMAND 0x5, 0x6
and 0x7, CAPTURE_ARM written 0 and then 1 in a pause and after a cfg reset, CHECK_EN
written 0 and then 1 in a pause, CTRL writes in and around a core reset with core_clk
running and stopped, and a core reset swept across the round trips of first and later
CTRL writes. Release 2.0.1's sources fail both runs and pass the other ten. The mended
sources pass all twelve, with the same figures (8.00 cycles per flit, trigger latency
13.02 in the workload and 15.49 worst). Lines from release 2.0.1, with the final bench:

.. code-block:: text

   FAIL resets         2.7 s  BENCH FAIL
   FAIL clock_stop     4.0 s  BENCH FAIL
   CHECK FAILED at 44273.8 ns (script line 493): counter at 0100 is 349, expected 402 to 428
   CHECK FAILED at 53297.7 ns (script line 643): read 0488: 00000002 under mask ffffffff, expected 00000000
   CHECK FAILED at 64367.3 ns (script line 864): COMMAND 00000005, core_clk stopped 5 edges after its handshake: FLITS_CHECKED snapshot 13 in the pause, expected 32 to 57
   CHECK FAILED at 101467.0 ns (script line 1520): write 0004 of 00000009 made while core_clk stands still answered before the clock runs again
   CHECK FAILED at 101665.9 ns (script line 1527): 0 trig_out pulses, expected 1
   CHECK FAILED at 36655.9 ns (script line 627): write 0004: BRESP 0, expected 2
   CHECK FAILED at 40571.5 ns (script line 694): the first CTRL write after a core reset takes 2 cfg cycles, a later one 2, so it cannot have shown the core domain what CTRL held

The first two clock_stop lines are the two cases of the change: a SNAPSHOT answered in a
pause five edges after its handshake returned the older snapshot, and a histogram bin
read 2 after a CLEAR_COUNTERS answered in the pause. The re-arm phase writes CAPTURE_ARM
0 and then 1 in a pause, and release 2.0.1 answers both writes in the pause, starts no
capture and sends no trigger. The clock_stop run now takes 3.3 s and the resets run 2.2
s of Verilator time, against 2.3 s and 1.2 s before. The resets sweep requires SLVERR
where the reset falls before the core domain can have seen the new value, which the
ports bound from the two measured round trips: 12 cfg cycles for the first CTRL write
after a core reset and 6 for a later one, so 6.5 and 0.5 cycles. Where the reset falls
after the response, the sweep requires OKAY. No bad design was found that breaks that
rule alone, and a copy of the bench that takes each latency as 6 cycles shorter fails it
(``answered before the core reset 7.12 cfg cycles after its handshake: BRESP 2, expected
OKAY``).

Run 035: the first 2.0.2 layout
-------------------------------

The first patched sources, before the review, synthesized to 50,819 cells and placed at
60.05%. The 2.0 scripts ran unchanged to GDS with setup +59.6 ps at SS and hold +7.7 ps
at FF in the flow's own timing and no detailed routing violation. A sign-off of the
logic, layout, decks and timing groups alone (``--only logic,layout,decks,timing``) passed
its 21 checks, with setup +67.5 ps and hold +7.1 ps. The review findings 27 to 29 then
changed the RTL, and this layout was set aside.

Run 036: the reviewed sources, laid out
---------------------------------------

With a synchronizer for each returned line and the retry answered with SLVERR, synthesis
gave 51,613 cells by its own count (51,598 by the sign-off's), 10 flops more than release
2.0.1, and the floorplan 60.21%. The flow's own timing after routing gave setup +44.9 ps
at SS and hold +8.2 ps at FF, the ECO stage had nothing to repair, and detailed routing
ended with no violation. Global routing ended with 6 tracks over the derated capacity on
6 gcell edges and no edge short of tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
   before: slow setup 44.9 ps, hold 29.8 ps; fast setup 280.0 ps, hold 8.2 ps
   changed nothing: no hold miss at either corner and no slew or capacitance violation

The layout was built a second time, from an empty build folder and the same sources,
and gave the same figures.

Run 037: the 2.0.2 layout signed off
------------------------------------

``signoff run signoff/bert_rx_2_0_2.toml -j 8 --record`` on run 036's layout, with the
final bench, printed SIGNOFF PASS in 15 minutes. Its faults check planted all 16 faults
and the bench caught each: the eight carried from release 2.0.1 and eight for this
change (``snapshot_early``, ``command_seen_early``, ``command_any_line``,
``command_unheld``, ``ctrl_unheld``, ``ctrl_no_flush``, ``ctrl_retry_ignored`` and
``arm_accepted_in_reset``). The mutants check caught 29 of 30 and 17 of 20, with the same
survivors as release 2.0.1 (mutant 9 and the control mutants 90, 97 and 100).

.. code-block:: text

   run 037, signoff run signoff/bert_rx_2_0_2.toml -j 8 --record
   PASS  slack        42 of 42 items passed, 202 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  bench        20 of 20 items passed, 648 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 162 s
   SIGNOFF PASS bert_rx_2_0_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed on the same layout (``make r202-own-checks``,
``r202-equivalence-place``, ``r202-spare-list``, ``pause-equivalence-synth``,
``pause-unit``): the floorplan check, SLVT 5.68% of 58,779 cells, clocks in 35 groups,
every PHY lane within budget at SS and FF, no control output unknown after reset, the
scan flush of 21 chains of 10,900 flops, both equivalence proofs (scan_en at 0) and the
unit benches.

.. list-table::
   :header-rows: 1

   * - Figure (ps, SS unless named)
     - Release 2.0.1 (run 030)
     - Release 2.0.2 (run 037)
   * - cells after synthesis, sign-off's count
     - 51,163
     - 51,598
   * - starting utilization
     - 60.12%
     - 60.21%
   * - setup, func SS and FF
     - 58.2, 374.2
     - 53.5, 316.8
   * - hold, func SS and FF
     - 26.7, 6.2
     - 29.3, 7.8
   * - setup, shift SS and FF
     - 612.9, 739.7
     - 538.4, 705.6
   * - core_clk and cfg_clk insertion and skew
     - 285.0, 49.8
     - 276.1, 42.6
   * - rx_clk capture insertion and skew, worst lane
     - 104.4, 1.4
     - 107.3, 3.0
   * - static drop, VDD and VSS
     - 1.15%, 1.03%
     - 1.14%, 1.03%
   * - power at the workload
     - 139.3 mW
     - 139.6 mW
   * - wire length
     - 445,190 um
     - 464,861 um
   * - SLVT share
     - 6.88% of 57,752
     - 5.68% of 58,779
   * - coverage, lines and branches
     - 97.8%, 97.1%
     - 98.1%, 97.7%
   * - trigger latency, worst run
     - 15.49
     - 15.49

Run 038: make signoff from a clean clone
----------------------------------------

``make signoff`` ran at commit 5156677 in a fresh clone beside the project, with build/
an empty folder, and took 27 minutes 48 seconds, with the DRC runs of run 040 and the
start of run 039 beside it. The routed DEF and GDS came out byte for byte those of runs
036 and 037 and of every DRC run of run 040 (SHA-256 3f401559... and 4bc744f4...). The
sign-off printed SIGNOFF PASS, every own check passed, both equivalence proofs passed,
the unit benches passed, and the clone was left without a changed file.

.. code-block:: text

   run 038, make signoff at commit 5156677
   PASS  bench        20 of 20 items passed, 498 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 871 s
   PASS  faults       16 of 16 items passed, 157 s
   SIGNOFF PASS bert_rx_2_0_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS slvt: 5.68% of 58779 cells are SLVT, limit 35%
   PASS clocks: 35 groups in 5 dumps within the limits
   PASS phy: all 4 lanes within budget at SS and FF
   XCHECK PASS: 609 checks over 433 core and 217 cfg cycles, no control output unknown
   PASS scan: 21 chains of 10900 flops are wired as listed and shift their pattern through
   spare_cells: 50 groups, 500 cells written to doc/spare_cells_2_0_2.csv

Run 039: CI
-----------

``.ci/run`` in a fresh clone of commit 5156677 with an empty HOME passed all 25 steps in
6 minutes 1 second, beside the layout steps of run 038. Its release 2.0.2 lane ran the
lock, design, bench, mutants and coverage checks (280 s), with 29 of 30 and 17 of 20
mutants caught.

Run 041: the release bars
-------------------------

``signoff run signoff/bert_rx_2_0_2.toml --release -j 8`` ran on run 038's build in the
clean clone once run 038 had ended. It took 18 minutes 48 seconds and printed SIGNOFF
PASS with 30 checks, the record check among them (17 of 17 figures within 2% of
runs/signoff.csv), and nothing open.

.. code-block:: text

   run 041, signoff run signoff/bert_rx_2_0_2.toml --release
   PASS  drc          3 of 3 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 935 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 184 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bert_rx_2_0_2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 040: DRC windows of the 2.0.2 layout
----------------------------------------

The 2.0.2 die is the 2.0 die, so the full runs use release 2.0.1's seeds in the order of
its greedy cover, and then the seeds that its probes gave for the windows it had left,
three threads each, one to three runs at a time:

.. code-block:: text

   signoff run signoff/bert_rx_2_0_2.toml --only drc --seed N -j 3 --out build/signoff/drc_2_0_2_seedN

After the first 46 runs, windows (2,13) and (11,3), counted in columns from the west
and rows from the south, were still unchecked: the first has 40 logic cells and 66% of
its area under an SRAM, the second no logic cell and 92% under an SRAM, and the draw
seldom picks windows under the macros. The check was started for seeds 709 to 796, one
thread each, and each run was stopped once its window clips were written, about a minute
in and before the deck had judged them. Seed 717 drew both windows (and seeds 713, 734,
751 and 771 the first, 776 the second), so seed 717 ran in full as the 47th run.

The 47 full runs, seeds 107, 109, 4, 619, 225, 254, 15, 272, 98, 547, 408, 100,
2, 32, 56, 246, 118, 368, 425, 297, 433, 636, 76, 693, 414, 6, 69, 31, 586, 352, 373,
625, 480, 192, 644, 356, 88, 358, 366, 110, 556, 448, 212, 360, 375, 120 and 717, each
passed its three items with drc_violations 0, in 558 to 705 s, and their stock markers,
in the 13 rules that stock blocks break too and that the check does not judge, ranged
from 37,725 to 46,216. With run 037's default draw they checked all 345 windows:

.. code-block:: text

   python3 scripts/drc_windows.py build/signoff/bert_rx_2_0_2/drc build/signoff/drc_2_0_2_seed*/drc --def build/flow_2_0_2/final/bert_rx.def
   PASS drc_windows: all 345 windows checked

Every window of the die was checked at least once, with no violation.
