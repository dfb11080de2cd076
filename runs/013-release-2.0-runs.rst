022 to 025: release 2.0 signed off, against release 1.0
=======================================================

Run 022 was the first whole sign-off of the 2.0 layout, ``signoff run
signoff/bert_rx_2_0.toml -j 8 --record`` on the build of commit bbc48aa's
configuration and commit 9a659b4's flow. It printed SIGNOFF PASS with 29 checks, the
four planted faults of the errored-lanes logic among them, and wrote release 2.0's
figures to runs/signoff.csv. ``make r2-own-checks`` then passed on the same layout:
the floorplan check (60 items), SLVT share 5.21% of 57,758 cells, clocks in 35 groups,
the 2.0 PHY lane table with every lane within budget at SS and FF, unknown outputs
after reset on the patched RTL, and the scan flush of all 21 chains of 10,884 flops.

.. code-block:: text

   run 022, signoff run signoff/bert_rx_2_0.toml -j 8 --record
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  mutants      2 of 2 items passed, 1724 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 179 s
   SIGNOFF PASS bert_rx_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run 023 ran ``make signoff`` at commit 5038907 in a fresh clone beside the project, so
that the lock check applies, with build/ an empty folder. It rebuilt releases 1.0 and
1.1 and built release 2.0, with the DRC runs of run 025 beside it for its whole length,
and took 2 hours 57 minutes. Release 1.0's routed DEF came out byte for byte that of the
earlier releases (SHA-256 93308acd...), release 1.1's that of runs 014 and 015
(39a0c48f...), and release 2.0's DEF and GDS those that run 022 and every DRC run of
run 025 read (d455b372... and 555e03fa...). All three sign-offs printed SIGNOFF PASS,
every own check passed on the three layouts, the three equivalence proofs passed, and
the clone was left without a changed file, so the PHY lane and clock insertion tables,
the spare list and runs/signoff.csv came out equal to the committed ones.

.. code-block:: text

   run 023, make signoff at commit 5038907
   SIGNOFF PASS bert_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   54 passed, 0 failed
   PASS slvt: 5.79% of 57396 cells are SLVT, limit 35%
   PASS scan: 21 chains of 10834 flops are wired as listed and shift their pattern through
   SIGNOFF PASS bert_rx_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS slvt: 5.79% of 57480 cells are SLVT, limit 35%
   phy_lanes: every figure of the 1.1 layout equals doc/phy_lanes.rst
   SIGNOFF PASS bert_rx_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   60 passed, 0 failed
   PASS slvt: 5.21% of 57758 cells are SLVT, limit 35%
   PASS clocks: 35 groups in 5 dumps within the limits
   PASS phy: all 4 lanes within budget at SS and FF
   XCHECK PASS: 609 checks over 433 core and 217 cfg cycles, no control output unknown
   PASS scan: 21 chains of 10884 flops are wired as listed and shift their pattern through
   spare_cells: 50 groups, 500 cells written to doc/spare_cells_2_0.csv

The three equivalence proofs (the synthesized netlists of releases 1.0 and 1.1 with
their RTL, and the placed 2.0 netlist with the patched RTL) each ended equivalent with
exit 0, with scan_en held at 0.

Run 024 then ran ``signoff run signoff/bert_rx_2_0.toml --release -j 6`` on run 023's
build, once run 023's sign-offs were done and while its own checks went on. It took 44
minutes and printed SIGNOFF PASS with 30 checks, the record check among them (17 of 17
figures within 2% of runs/signoff.csv), and nothing open.

.. code-block:: text

   run 024, signoff run signoff/bert_rx_2_0.toml --release
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2159 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 251 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bert_rx_2_0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.0 against release 1.0
-------------------------------

Release 1.0's figures are those of runs 009, 010 and 023 (runs/008); release 2.0's are run
022's and 023's on the layout that commit 5038907 builds, which gave the same figures.
Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - die
     - 156.978 x 251.10 um, 39,417 um2
     - 140.832 x 225.18 um, 31,713 um2
   * - starting utilization, and final by the sign-off's count
     - 48.00%, 50.15%
     - 60.06%, 62.67%
   * - cells after synthesis
     - 50,685
     - 50,951 (release 1.1's netlist)
   * - placed cells, without taps and fill
     - 57,396
     - 57,758
   * - of which hold buffers
     - 2,070
     - 1,704
   * - of which clock tree
     - 365
     - 666
   * - of which spare cells
     - none
     - 500 (50 groups)
   * - wire length
     - 444,027 um
     - 446,173 um
   * - global routing overflow, resources used
     - 0, 16.90%
     - 0, 22.42%
   * - tightest 5.13 um square of the congestion map
     - 87.9%
     - 87.5%
   * - setup, func SS and FF
     - 53.9, 301.2
     - 54.2, 334.8
   * - hold, func SS and FF
     - 28.6, 6.9
     - 26.8, 3.1
   * - setup, shift SS and FF
     - not listed in runs/008
     - 624.4, 752.4
   * - core_clk and cfg_clk insertion and skew, SS
     - 267.7, 41.3
     - 274.6, 37.7
   * - rx_clk capture insertion and skew, SS, worst lane
     - 100.2, 1.5
     - 103.4, 1.6
   * - static drop, VDD and VSS
     - 1.16%, 1.11%
     - 1.14%, 1.03%
   * - power at the workload, SS
     - 139.1 mW
     - 139.3 mW
   * - SLVT share
     - 5.79%
     - 5.21%
   * - DRC windows checked, violations
     - 84 of 416, none
     - 287 of 345, none (see "DRC windows" below)

The cell counts by kind come from scripts/cell_growth.py on each release's synthesized
and final netlists. Release 2.0 has fewer hold buffers, 1,704 against 2,070, of which
1,107 serve SRAM inputs against 1,356, 111 flop data pins against 294 and 337 scan
inputs against 236. Its clock trees hold 666 cells against 365, with the SRAM clock
buffers and the spare flops on them, and the skew across core_clk and cfg_clk came out
3.6 ps smaller. Why the tree builder used more buffers on the smaller core was not
looked into.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From, to
   * - func, SS, setup
     - 54.2
     - ``g_lane[2].u_decoder.hit_offset[1]`` to ``g_lane[2].u_decoder.end_before``
   * - func, SS, hold
     - 26.8
     - ``u_deskew.g_lane[1].slot_data[6][0]`` to ``slot_data[7][3]``
   * - func, FF, setup
     - 334.8
     - ``u_trigger.trig_out`` to the port ``trig_out``
   * - func, FF, hold
     - 3.1
     - the port ``s_axi_wdata[22]`` to ``u_regs.wdata_q[22]``
   * - shift, SS and FF, setup
     - 624.4, 752.4
     - the port ``core_rst_n`` to lane 3's core reset synchronizer
   * - shift, SS and FF, hold
     - 26.8, 3.1
     - as in func

The setup path is release 1.0's, in the same lane decoder. The FF hold path runs from
an AXI data pin, which now stands on M6 over the 64-bit log SRAM, to its register in
the register file; the flow repairs hold with an 8 ps margin on its own estimate, and
3.1 ps remain at sign-off.

DRC windows
-----------

The sign-off's drc check cuts the 2.0 die into 15 x 23 windows of about 9.4 x 9.8 um and
runs the kit's deck on 69 of the 345 a run. Run 025 ran it on the 2.0 layout with 16
seeds beside runs 023 and 024, each as

.. code-block:: text

   signoff run signoff/bert_rx_2_0.toml --only drc --seed N -j 3 --out build/signoff/drc_2_0_seedN

two at a time and one at a time during run 024. The seeds were chosen as for release
1.1 (runs/011): the check was started for seeds 1 to 46 and 50 to 137, one thread each,
and stopped as soon as its window clips were written, and each next seed to run in full
was the probed one that added the most windows not yet checked or running. That gave
seeds 19, 4, 56, 2, 32, 6, 98, 88, 15, 118, 10, 25, 107, 109, 110 and 31, in that order.
These probe runs checked nothing and count for nothing below. Run 022's default draw
was counted too, from a copy of its folder, since its DEF and GDS are those of the
seeds' runs.

Every one of the 17 runs passed its three items with ``drc_violations`` 0, and their
stock markers, in the 16 rules that stock blocks break too and that the check does not
judge, ranged from 37,916 to 43,006. A run took 1,265 to 1,673 s. scripts/drc_windows.py
over the 17 folders counted 287 of the 345 windows checked:

.. code-block:: text

   FAIL drc_windows: 287 of 345 windows checked, 58 never

The 58 windows never checked hold no logic cell. Each lies under an SRAM macro by 58 to
100%, but for window (12, 0), which is 1% under a macro and holds only fill and taps.
They are the capture column (columns 4 and 5), the reference column (10 and 11) and
the log column (13 and 14), which the check's weighted draw seldom picks. DRC of every
window of the 2.0 die is therefore not finished; the further seeds that the probes
found (91, 76, 87, 100, 81 and about thirty more, most adding one or two windows) were
not run, and 19 of the 58 windows were drawn by none of the 132 probes.

Run 027 (runs/014) later ran 35 further seeds on the same layout, and the 58 windows
were then checked too, with no violation.

CI
--

Run 026 ran ``.ci/run`` in a fresh clone of commit 5038907 with a HOME that does not
exist, after run 024, with one DRC run of run 025 still going for its first minutes. All
22 steps passed in 645 s (10 min 45 s), within the 20-minute aim. The three lanes took
about the same time: release 1.1's sign-off checks 471 s after the prelude, release
1.0's layout lane 543 s and release 2.0's 581 s, of which its early sign-off took 379 s.
