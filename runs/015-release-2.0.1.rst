028 to 033: release 2.0.1, four mends at the ports
===================================================

Release 2.0 broke four rules of the specification at its ports. Each mend is in
eco/port_fixes/rtl.patch, each has a bench test in eco/port_fixes/bench.patch, and the
block was laid out again from the patched sources on the 2.0 outline.

Causes and fixes
----------------

- The reference staging register sat behind two clock gates that opened only on a load,
  with no reset, so a cfg reset left its old bytes for a later partial write to commit.
  Both gates now open during the cfg reset and the halves load 0.
- The lane decoder's align stage took a lane word from the two newest raw words with
  offsets counted from bit 0 of the older one. A word at offset 0 is all of the older
  word, so it was taken only when the next raw word arrived, one lane clock late. The
  join waits for the latest lane, so that delay reached every lane of the beat: 17.74
  core cycles at 32 GT/s in the new bench phase. Offsets now count from bit 1, so such a
  word lies in the window one raw word earlier. The plan's latency table lacked that
  step and also the 1b/1b straddle wait, and now has both (14.2 and 16.5 cycles).
- COMMAND turned into one-cfg-cycle pulses that the core sampled on its own edges and
  answered at once, so a write inside a core_clk pause was answered OKAY and lost. The
  register side now holds each COMMAND line until the core returns it as seen, and
  answers then. The same search found that a memory window access issued while a pause
  covered the low phase of the previous request hung until a core reset, so a new
  access now waits until the unit behind it is idle. A probe then showed that SNAPSHOT
  written with CLEAR_COUNTERS lost the flit whose counts landed on the snapshot edge,
  one cycle before the clear, so the snapshot now waits for the clear's edge.
- EVENTS took the trigger unit's pulse flops, which have a synchronous reset only, on
  every cfg cycle, so with core_clk stopped their power-up values went into EVENTS and
  irq. Every field that the register side takes from the core is now masked with
  CORE_READY.

Run 028: the bench against release 2.0
--------------------------------------

The bench gained phases in seven of its twelve runs. Release 2.0's sources fail four
runs (nrz, axi, resets, clock_stop) in Verilator, from random starts and in the
four-state simulator, and the mended sources pass all twelve. Lines from release 2.0:

.. code-block:: text

   FAIL nrz  BENCH FAIL  FIGURE trigger_latency_cycles 17.74
   CHECK FAILED at 30941.9 ns (script line 408): trigger latency 17.64 cycles for word 14446 of lane 1, above 17.0
   CHECK FAILED at 4310.7 ns (script line 294): read 5f00: 112233aa under mask ffffffff, expected 00000000
   core_clk paused for 26 cycles, write 0020 of 00000001 issued in its cycle 4, answered 0 in cycle 12, inside the pause
   CHECK FAILED at 10634.7 ns (script line 173): counter at 0100 is 39, expected 110 to 133
   CHECK FAILED at 33876.0 ns (script line 565): EVENTS bit 13 set with no event since its clear

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Release 2.0
     - Release 2.0.1
   * - offset-0 latest lane at 500 MHz and at the slowest lane clock, 32 errors (nrz)
     - 17.74 worst, 25 above 17
     - 15.49 worst
   * - the same in 1b/1b (offset)
     - 14.35
     - 13.11
   * - staging register after a cfg reset (axi)
     - old bytes read back
     - 0 and 0
   * - COMMAND writes in pauses of 26 to 39 core cycles (clock_stop)
     - answered inside the pause, no action
     - answered after the restart, each action once
   * - window accesses issued in a pause from 9 cycles before to 3 after the last response, 52 points (clock_stop)
     - hang at offsets -7 to -1
     - all answered with the right data
   * - COMMAND in and just after a core reset, with core_clk stopped, and a cfg reset while one waits (resets, clock_stop)
     - answered OKAY in reset
     - SLVERR in reset and within 2 cfg cycles, OKAY from 8 on, dropped by a cfg reset
   * - EVENTS after a core reset with core_clk stopped mid-event (resets)
     - bit 13 set again after its clear, irq high
     - 0
   * - SNAPSHOT with CLEAR_COUNTERS at nine phases, exact sums (os_damage)
     - one flit lost
     - every flit counted once

The twelve runs take about 10 s of Verilator run time together, against about 6 s
before. The case generator's other cases are byte for byte as before.

Run 029: the first 2.0.1 layout and its sign-off
------------------------------------------------

The first patched sources (without the snapshot edge) synthesized to 51,078 cells and
placed at 60.12%. The 2.0 scripts ran unchanged to GDS: setup +59.0 ps at SS and hold
+7.4 ps at FF in the flow's own timing, no hold miss for the ECO stage, and no detailed
routing violation. Its whole sign-off passed every check but one. The faults check
caught eight of nine planted faults and missed ``window_unwaited``, because the window
test was not yet in the bench, and the mutants check passed at 28 of 30 with a new
survivor in the decoder's SKP pair logic (lane 0, ``skp_byte[8]`` stuck at 1 at
position 0). Both got tests, and the probe of the SNAPSHOT edge gave the last RTL
change.

.. code-block:: text

   run 029, signoff run signoff/bert_rx_2_0_1.toml -j 8 --record
   PASS  mutants      2 of 2 items passed, 1172 s
   FAIL  faults       8 of 9 items passed, 229 s
   SIGNOFF FAIL bert_rx_2_0_1 (not signed off): 28 passed; failed: faults

Run 030: the 2.0.1 layout signed off
------------------------------------

With the snapshot edge in the RTL, synthesis gave 51,178 cells (51,163 by the
sign-off's count) and placement 60.12%. The flow's own timing after routing gave setup
+39.8 ps at SS and hold +6.7 ps at FF, the ECO stage had nothing to repair, and detailed
routing ended with no violation. Global routing left no edge short of tracks; five gcell
edges stayed one track over the derated capacity (the 25% layer adjustment), each with
free tracks, as the router's last report says. ``signoff run signoff/bert_rx_2_0_1.toml
-j 8 --record`` on this layout, with the bench of commit a045541, printed SIGNOFF PASS.

.. code-block:: text

   run 030, signoff run signoff/bert_rx_2_0_1.toml -j 8 --record
   PASS  slack        42 of 42 items passed, 305 s
   PASS  drc          3 of 3 items passed, 969 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1124 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 235 s
   SIGNOFF PASS bert_rx_2_0_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed on the same layout (``make r201-own-checks``,
``r201-equivalence-place``, ``fix-equivalence-synth``): the floorplan check 60 of 60,
SLVT 6.88% of 57,752 cells, clocks in 35 groups, every PHY lane within budget at SS and
FF, no control output unknown after reset, the scan flush of 21 chains of 10,890 flops,
and both equivalence proofs (scan_en at 0).

The mutants check passed at 28 of 30 and 17 of 20 and named a survivor in the decoder,
lane 0's ``skp_byte[8]`` stuck at 1 in the SKP pair AND. The bench phase added for it
had put the damaged byte as the second SKP of a pattern at search position 0, and a copy
of the RTL with the stuck input as the first SKP of a pattern at position 8 passed every
run. Lane 0 at bit offset 9 with the first SKP byte damaged now catches that copy
(``poll 000c: 00000000 under mask 00000200``), and the RTL passes.

.. list-table::
   :header-rows: 1

   * - Figure (ps, SS unless named)
     - Release 2.0 (run 022)
     - Release 2.0.1 (run 030)
   * - cells after synthesis, sign-off's count
     - 50,951
     - 51,163
   * - starting utilization
     - 60.06%
     - 60.12%
   * - setup, func SS and FF
     - 54.2, 334.8
     - 58.2, 374.2
   * - hold, func SS and FF
     - 26.8, 3.1
     - 26.7, 6.2
   * - setup, shift SS and FF
     - 624.4, 752.4
     - 612.9, 739.7
   * - core_clk and cfg_clk insertion and skew
     - 274.6, 37.7
     - 285.0, 49.8
   * - rx_clk capture insertion and skew, worst lane
     - 103.4, 1.6
     - 104.4, 1.4
   * - static drop, VDD and VSS
     - 1.14%, 1.03%
     - 1.15%, 1.03%
   * - power at the workload
     - 139.3 mW
     - 139.3 mW
   * - wire length
     - 446,173 um
     - 445,190 um
   * - SLVT share
     - 5.21% of 57,758
     - 6.88% of 57,752
   * - coverage, lines and branches
     - 98.2%, 97.9%
     - 97.8%, 97.1%
   * - trigger latency, worst run
     - 15.23 (old bench)
     - 15.49 (new nrz phase)

Run 031: DRC windows of the 2.0.1 layout
----------------------------------------

The drc check draws 69 of the 345 windows a run. Probe runs, stopped once their window
clips were written, showed that the 52 draws that covered the 2.0 die reach 339 windows
of the 2.0.1 die, and 92 draws reach 341. The full runs went in the order of a greedy
cover of the probes, three threads each, one or two at a time:

.. code-block:: text

   signoff run signoff/bert_rx_2_0_1.toml --only drc --seed N -j 3 --out build/signoff/drc_2_0_1_seedN

All 30 full runs passed their three items, with drc_violations 0, in 590 to 817 s each,
and their stock markers, in the 13 to 16 rules that stock blocks break too and that the
check does not judge, ranged from 39,531 to 44,254. The seeds were 107, 4, 225, 15, 98,
408, 2, 32, 56, 118, 109, 619, 254, 272, 547, 100, 246, 368, 297, 636, 693, 6, 31, 352,
425, 433, 76, 414, 69 and 586. With run 030's default draw they checked 325 of the 345
windows:

.. code-block:: text

   python3 scripts/drc_windows.py build/signoff/bert_rx_2_0_1/drc build/signoff/drc_2_0_1_seed*/drc --def build/flow_2_0_1/final/bert_rx.def
   FAIL drc_windows: 325 of 345 windows checked, 20 never

The 20 windows left are open. The probes reach 18 of them with the seeds 625, 644, 88,
110, 212, 375, 373, 192, 358, 556, 360, 120, 480, 356, 366 and 448. Windows (5,0) and (11,3), counted in columns from the west and rows
from the south, were drawn by none of the 158 seeds probed (the 52 of the 2.0 cover and
601 to 706).

Run 032: make signoff from a clean clone
----------------------------------------

``make signoff`` ran at commit 14f3997 in a fresh clone beside the project, with build/
an empty folder, and took 2 hours 0 minutes with the DRC runs of run 031 beside it. The
routed DEF and GDS of releases 1.0, 1.1 and 2.0 came out byte for byte those of the
earlier releases (93308acd..., 39a0c48f..., and d455b372... with 555e03fa...), and
release 2.0.1's (dfbf7b26... and 1d7c9147...) those that run 030 and every DRC run of
run 031 read. All four sign-offs printed SIGNOFF PASS, every own check passed on the
four layouts, the five equivalence proofs passed, and the clone was left without a
changed file. Release 2.0.1's mutants check, with the bench's last phase, caught 29 of
30 and 17 of 20, the survivors being mutant 9 and the control mutants 90, 97 and 100 of
the earlier releases.

.. code-block:: text

   run 032, make signoff at commit 14f3997
   SIGNOFF PASS bert_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bert_rx_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bert_rx_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bert_rx_2_0_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   60 passed, 0 failed
   PASS slvt: 6.88% of 57752 cells are SLVT, limit 35%
   PASS clocks: 35 groups in 5 dumps within the limits
   PASS phy: all 4 lanes within budget at SS and FF
   XCHECK PASS: 609 checks over 433 core and 217 cfg cycles, no control output unknown
   PASS scan: 21 chains of 10890 flops are wired as listed and shift their pattern through
   spare_cells: 50 groups, 500 cells written to doc/spare_cells_2_0_1.csv

Run 033: CI
-----------

``.ci/run`` in a fresh clone of commit 14f3997 with an empty HOME passed all 25 steps in
5 minutes 52 seconds, beside the start of run 032. Its release 2.0.1 lane ran the
mutants and coverage (285 s): 29 of 30 and 17 of 20, lines 97.8% and branches 97.1%.
