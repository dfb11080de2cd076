009: release 1.1, the errored-lanes ECO on release 1.0's routed database
========================================================================

Release 1.1 adds ERRORED_LANES to error-log record bits 312:309 (plan, section "Release
1.1: errored lanes"). It was made as an ECO on release 1.0's routed database, which
``make`` rebuilt byte for byte (the routed DEF's SHA-256 equals the one in run 007's
report, whose layout runs 009 and 010 rebuilt byte for byte). This record covers the
ECO, its whole sign-off (run 011), CI (runs 012 and 016) and the further DRC draws on
the 1.1 layout (run 013), at commit 9afcf84 or later commits that changed no input of
the layout. Release 1.1 is commit fc93014,
which rebuilt the same files in runs 014 and 015 (runs/010).

The change
----------

The patched RTL folds the byte-error bitmap by lane in two 32-input halves a lane, kept
as nets, and ORs the halves beside the 64-bit log SRAM. Synthesis of the patched copy
gave 84 gates in the cone from log SRAM data pins 53 to 56 back to the 256 bitmap
registers: 40 in the ``map_saved`` halves, 40 in the ``map_live`` halves and four OR2.
Without the kept nets the same RTL gave 81 gates, but nine of them mixed both halves,
so the halves could not be placed apart; that was the reason for the ``keep``.

The ECO steps (eco/errored_lanes, ``make eco-layout``) did this:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - 1, insert
     - 84 gates copied in, four tie cells removed; all 102,540 fill cells taken out;
       the new gates legalized with every other cell locked, at most 10.2 um from their
       aimed places
   * - 2, repair
     - 8 pins over the slew limit on 4 nets before, 0 after: 4 buffers (BUFx3) on the four ``map_saved``
       half results, which run about 175 um north to the OR2 gates, and 4 new gates
       resized; no touched endpoint under the 8 ps hold margin; no release 1.0
       cell resized
   * - 3, route
     - 344 nets lost their wires and were routed again (88 new, 256 bitmap nets with a
       new branch); the detailed router ended with 0 violations
   * - 4, finish
     - 102,415 fill cells put back under their own names and places, 125 left out under
       new cells, the gaps filled; extraction and the final files

The sign-off's frozen check counts fill apart, and gave:

.. code-block:: text

   cells_added 88, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 351
   PASS  frozen       7 of 7 items passed
   goals: cells_moved 0 (at most 0), cells_added 88 (at most 196)

The goal on added cells is twice the 84 gates of the changed logic in the patched
synthesis (168) plus an allowance for repair taken from the plan rather than from the
result: one buffer on each of the eight half results that cross the block (8), and five
hold buffers at each of the four data pins the change drives (20), the room that every
fakeram input was planned with.
The goal on moved cells is 0, since every release 1.0 cell must stay where it is. The
sign-off counts 351 rerouted nets against the script's 344. A comparison of the two
DEFs net by net accounts for the seven: the four tie nets that went, and three nets of
release 1.0 (``_015772_``, ``_016405_`` and ``net3185``) whose wires the detailed router
changed while it routed the touched nets beside them.

Timing before and after
-----------------------

Sign-off ``slack``, worst register path of each mode and corner, release 1.0 (run 007,
the same layout as runs 009 and 010) against release 1.1 (run 011), in ps. The worst
paths stay those of release 1.0; none of them runs through the new gates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, SS
     - 53.9
     - 53.9
     - 28.6
     - 28.7
   * - func, FF
     - 367.4
     - 367.0
     - 6.9
     - 6.9
   * - shift, SS
     - 522.1
     - 522.1
     - 28.6
     - 28.7
   * - shift, FF
     - 693.4
     - 693.4
     - 6.9
     - 6.9

The flow's own timing of the 1.1 layout (the ECO's finish step, its own extraction)
gave the paths through the new gates:

.. code-block:: text

   through the new gates, SS setup: slack 214.1 ps
     from u_checker.map_saved[62]/QN to u_error_log.u_log_high.u_ram/wd_in[55]
     clock to QN 101.5, AND4 78.9, AND5 108.3, AND4 67.7, INV 27.0,
     repair buffer 71.9 and 25.9 of wire after it, OR2 76.5 (arrival 840.3)
   into the new data pins, FF hold: slack 36.4 ps
     from u_checker.map_live[200]/QN to u_error_log.u_log_high.u_ram/wd_in[53]
     flop clock 141.1, SRAM clock 160.2 (19 ps later), data 243.3 against
     160.2 + 50.0 hold + 10.0 uncertainty - 13.2 reconvergence
   into any data pin of that SRAM, FF hold: slack 20.0 ps
     from u_checker.record_fec[2]/QN to wd_in[47], a release 1.0 path

The review had estimated -2 to +5 ps of hold at pin 53 with three gate levels. Synthesis
built four levels behind the flop (AND5, AND4, INV, OR2), and the data arrives 102 ps
after its flop's clock, so no hold buffer was needed.

Sign-off of release 1.1 (run 011)
---------------------------------

``signoff run signoff/bert_rx_1_1.toml -j 8 --record`` on the working tree at commit
9afcf84, beside the locked limits, took 40 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 622 s
   PASS  slack        42 of 42 items passed, 627 s
   PASS  bench        20 of 20 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 2207 s
   PASS  mutants      2 of 2 items passed, 2402 s
   PASS  goals        5 of 5 items passed, 0 s
   mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control 85 % (at least 70), 17 of 20 caught
   coverage lines 98.183 %, 1243 of 1266; branches 97.901 %, 513 of 524
   drop/VDD 1.1622 % (at most 2), 7.32 mV; drop/VSS 1.1057 %
   SIGNOFF PASS bert_rx_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw is the same as release 1.0's and no mutant fell into the new logic. The
survivors are 1.0's (9, 90, 97 and 100, whose reasons in runs/008 were read again and
still hold). The new logic is tested instead by faults planted by hand in copies of
the patched RTL: the 1.0 RTL, two lanes swapped, the last 128 bytes left out of the
fold and bit 313 forced to 1. Each failed the patched bench (eight of its twelve runs
on the 1.0 RTL, seven on the swapped lanes), and the patched bench passes on the 1.1
RTL in Verilator and in the four-state simulator.

The rtl check again leaves 238 of 34,087 compare points (the symbol sums) to random
runs. The equivalence of the 1.1 synthesized netlist with the patched RTL
(``make eco-equivalence-synth``) passed, so with the equiv check those points are
proved as for release 1.0.

The own checks on the 1.1 layout passed: floorplan (54 items), SLVT share 5.79% of
57,480 cells, clocks in 35 groups, the PHY lane table (every figure equal to release
1.0's), unknown outputs after reset on the patched RTL, and the scan flush of all 21
chains. In the clock insertion table six entries moved by 0.1 ps.

CI (runs 012 and 016)
----------------------

``.ci/run`` in a fresh clone of commit 9afcf84 outside the project's folder, with an
empty HOME, passed all 16 steps in 22 minutes 53 seconds. The machine was loaded
(load average 18 on 15 cores) by run 011 at eight cores and two DRC runs at three cores
each. The steps that took time:

.. code-block:: text

   sign-off lock, design, bench (release 1.0)                      53 s
   release 1.1 sources and cases                                    36 s
   release 1.1 sign-off lock, design, bench, mutants, coverage     614 s
   flow through placement                                            92 s
   sign-off early on the placed layout                             460 s

The change added the 1.1 sources and cases and the 1.1 design and bench checks (about
1.5 minutes), and took 1.0's mutants and coverage out.

CI ran again (run 016) in a fresh clone of commit b989411, the commit after the release
runs, with an empty HOME and nothing else running on the machine. All 16 steps passed in
17 minutes 7 seconds, within the 20-minute aim:

.. code-block:: text

   sign-off lock, design, bench (release 1.0)                      46 s
   release 1.1 sources and cases                                    28 s
   release 1.1 sign-off lock, design, bench, mutants, coverage     423 s
   flow through placement                                            60 s
   sign-off early on the placed layout                             376 s
   16 passed, 0 failed
   real 17m7.159s

The machine was then replaced. On the new one, ``.ci/run`` in a fresh clone of commit
f035437 with an empty HOME and nothing else running passed all 16 steps in 1,245 s
(20 minutes 45 seconds), over the 20-minute aim. The slow steps had grown by 16 to 27%:

.. code-block:: text

   sign-off lock, design, bench (release 1.0)                      58 s
   release 1.1 sources and cases                                    37 s
   release 1.1 sign-off lock, design, bench, mutants, coverage     523 s
   flow through placement                                            76 s
   sign-off early on the placed layout                             437 s

Since commit 9403107, ``scripts/ci.py`` runs the first six steps in order and then two
lanes side by side: the release checks (both releases' lock, design and bench checks,
the 1.1 sources, its unknown-output check, mutants and coverage, four sign-off threads)
and the layout checks (placement with eight threads, then its checks, the placed
equivalence, the early sign-off with four threads and the floorplan checks). The lanes
read nothing of each other's results. Each step's output is printed whole when the step
ends. On a runner with steps ``true``, ``false`` and ``true`` in one lane and one in the
other, it passed 3, failed the second and counted the third as failed (exit 1), and a
failing first step counted every lane step as failed. In a fresh clone of commit
9403107 on the same machine, with an empty HOME and nothing else running, CI (run 020)
passed all 16 steps in 599 s (9 minutes 59 seconds): 34 s for the first steps, then
547 s for the release lane and 564 s for the layout lane, side by side:

.. code-block:: text

   sign-off lock, design, bench (release 1.0)                      44 s
   release 1.1 sources and cases                                    22 s
   release 1.1 sign-off lock, design, bench, mutants, coverage     481 s
   flow through placement                                            59 s
   sign-off early on the placed layout                             438 s
   16 passed, 0 failed

Further DRC draws (run 013)
---------------------------

The drc check runs the deck on 84 of the die's 416 windows a run. We ran it on the 1.1
layout with seeds 1 to 8 (``signoff run signoff/bert_rx_1_1.toml --only drc --seed N
-j 3``, each with its own --out, two at a time) besides run 011's default draw. Every
run passed with no violation. ``scripts/drc_windows.py`` counted the windows that the
nine runs checked:

.. code-block:: text

   bert_rx_1_1: 84 windows, 84 not in an earlier folder
   drc_1_1_seed1: 84 windows, 50 not in an earlier folder
   drc_1_1_seed2: 84 windows, 37 not in an earlier folder
   drc_1_1_seed3: 84 windows, 27 not in an earlier folder
   drc_1_1_seed4: 84 windows, 17 not in an earlier folder
   drc_1_1_seed5: 84 windows, 16 not in an earlier folder
   drc_1_1_seed6: 84 windows, 11 not in an earlier folder
   drc_1_1_seed7: 84 windows, 6 not in an earlier folder
   drc_1_1_seed8: 84 windows, 7 not in an earlier folder
   FAIL drc_windows: 255 of 416 windows checked, 161 never

   25 ..............#.
   24 .#.##......#.#..
   23 ####.......#.#..
   22 #.##..########..
   21 ####..######.##.
   20 .##...####.#.#..
   19 ..#########.....
   18 .###.######...#.
   17 .###..######..#.
   16 .###.#######.###
   15 ..#..########...
   14 ###########..##.
   13 ############.###
   12 ###############.
   11 ###.#.##########
   10 #.###.##########
    9 #.##..#########.
    8 #.###.######....
    7 .####.#####.###.
    6 #...#.#####..#..
    5 ####.#######....
    4 ####..#####.#...
    3 ..##########..#.
    2 #.##..####.#..#.
    1 ..###.........#.
    0 ...#.........##.
      0123456789012345

The map shows window columns 0 to 15 from west to east and rows 0 to 25 from south to
north, with ``#`` for a window that one of the runs checked. The 88 new cells lie in 16
windows, of which 11 (with 68 of the cells) were checked; the other five are windows
(10, 23), (10, 24), (11, 25) beside the 64-bit log SRAM, (11, 6) among the ``map_saved``
registers and (11, 14) with two of the four repair buffers.

The draw is weighted, not a partition: starting runs of seeds 1 to 15 and stopping
each once its windows were cut showed 281 different windows in 16 draws, with each of
the last seeds adding two to six. Windows over the SRAM columns and the east edge are
drawn rarely or not at all. Every window would take many more runs of the deck, each
about 2.5 core-hours, so full coverage was open here. Runs 017 to 019 (runs/011) ran the
check with further seeds on the same layout until every window had been checked.

What was not checked
--------------------

- DRC of the 161 windows left unchecked above; runs 017 to 019 (runs/011) checked
  them later, and all 416 windows in all, with no violation.
- No mutant of the sign-off's draw lies in the new logic; its test rests on the planted
  faults above.
