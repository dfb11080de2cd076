007: where the routed cells came from, and the hold buffers that had no cause
=============================================================================

Run 006's layout held 65,725 standard cells after routing against 50,685 after
synthesis. We broke the growth down with ``scripts/cell_growth.py``, which compares the
synthesized and the routed netlists by instance name and follows each hold buffer
through further hold buffers and up to six cells of logic to the register, clock-gate or
SRAM pins it feeds.

.. code-block:: text

   python3 scripts/cell_growth.py build/flow/synth/bert_rx.v build/flow/final/bert_rx.v \
     --def build/flow/final/bert_rx.def

Hold buffers were 10,569 of the 15,040 cells added, almost all on two kinds of path.

Scan links. A bare QN-to-SI link between two flops on the same clock leaf has 13 to
15 ps of hold slack at FF (clock-to-QN about 30 ps, against 5 to 7 ps of hold time and
10 ps of uncertainty). Hold repair kept 15 ps in hand, so nearly every such link got a
buffer, and links between flops on different leaves, which see up to 25 ps of skew, got
two or three. The chains are stitched by location after global placement, before the
leaves exist, so about half of the links crossed leaves. For example, at FF on the
routed database of run 006:

.. code-block:: text

   u_deskew.g_lane[2].slot_marker[4] -> slot_marker[6]/SI, same leaf clknet_leaf_57
     arrival 159.3 ps without the buffer, required 144.6 ps: 14.7 ps, under the 15 ps margin
   g_lane[1].u_decoder.older_word[8] (leaf_90, 133.3 ps) -> u_trigger...last_word[47]/SI
     (behind a clock gate, 161.8 ps): 28.5 ps of skew against the link

SRAM inputs. Every macro input needs 50 ps of hold. Since run 006 each SRAM clock pin
had a BUFx4 of its own on the nearest leaf, so the macro clock came about 55 ps after
the clock of the flops that feed it (188.4 ps against 132.3 ps at FF for
``u_trigger.g_ram[2]``), and each data bit needed four to six buffers.

The scan-enable constraint of shift mode, which the review of the layout named as a
possible cause, accounted for 66 buffers at SE pins, all in the cfg_clk and lane
domains where the constraint launches scan_en at each clock's mean arrival. That
constraint stands.

Fixes
-----

The clock-tree stage now does three things differently. We judged each at global
routing, from the same placed database, before the full run:

.. list-table::
   :header-rows: 1

   * - Change, at global routing
     - Hold buffers
     - Setup SS (ps)
     - Hold FF (ps)
     - Cell area (um2)
   * - run 006 as it was
     - 10,569
     - 22.8
     - 15.0
     - 19,575
   * - hold margin 8 ps instead of 15
     - 7,076
     - 31.5
     - 8.0
     - 19,305
   * - and SRAM clock buffer one level above the leaf
     - 4,766
     - 29.0
     - 8.1
     - 19,111
   * - and chains regrouped by clock leaf
     - 3,696
     - 34.0
     - 8.5
     - 19,022
   * - and SRAM clock buffer two levels above the leaf (taken)
     - 2,070
     - 27.7
     - 8.5
     - 18,895

- Each chain keeps its flops but takes them leaf by leaf, the leaves in the order of
  their first flop in the placed chain and the flops of each leaf in placed order. 619
  links between leaves remain in the 21 chains. The new order goes to
  ``scan_chains_cts.txt``, which the scan flush simulation reads.
- Each SRAM clock buffer hangs two levels above the nearest leaf, or on the clock port
  for the lane FIFOs, whose trees have only a root buffer above the leaves. On the routed
  layout the SRAM clock pins arrive at 137.5 ps mean at FF against 143.8 ps for the
  core_clk flops (176.8 against 140.7 ps in run 006). A variant
  that put the FIFO write clock straight on the lane's root net saved another 330
  buffers but spread the lane capture clocks by up to 10.5 ps, so we kept the buffer.
- Hold repair keeps 8 ps in hand. In run 006 the clock-tree stage's estimates stood 2 to
  3 ps above the flow's extracted hold slack, and sign-off read another 1 ps less; the
  rest covers the 4 to 6 ps by which flat timing at the chip top reads hold inside a
  block worse.

Result
------

.. list-table::
   :header-rows: 1

   * - Cells after routing
     - Run 006
     - Run 007
   * - standard cells
     - 65,725
     - 57,396
   * - synthesized cells kept (renamed or removed by repair)
     - 50,236 (449)
     - 49,341 (1,344)
   * - hold buffers, scan data (SI), shift
     - 4,371
     - 236
   * - hold buffers, scan enable (SE), shift
     - 66
     - 29
   * - hold buffers, SRAM inputs
     - 4,373
     - 1,356
   * - hold buffers, flop data
     - 251
     - 294
   * - hold buffers, lane capture flops
     - 0
     - 0
   * - hold buffers feeding several groups
     - 1,508
     - 155
   * - setup repair (rebuffer, split, remap)
     - 3,791
     - 4,856
   * - slew and load repair
     - 37
     - 43
   * - port buffers
     - 430
     - 430
   * - clock tree, SRAM clock buffers and cfg_clk delay
     - 365
     - 365
   * - tie cells
     - 278
     - 278
   * - taps and end caps (not counted above)
     - 1,364 and 5,722
     - 1,364 and 5,722

Setup repair replaced more of synthesis's buffers this time (873 removed, 829 added in
the clock-tree stage), so its count rose while the cells kept from synthesis fell by
about as many. Six scan output buffers went in that repair too, leaving the flop at the
end of those chains to drive its scan output directly. The tie cells all have a load
that needs a constant: 256 hold the lane FIFOs' write-mask pins high, one cell per pin
as the flow's tie repair places them, 18 serve the reset synchronizers' set and data
pins, and 11 hold the unused data bits of the 64-bit error-log SRAM low. One cell per
FIFO could serve the mask pins, which would save 252 cells; we left that as it is.

The flow's own figures on the extracted layout were setup 44.2 ps at SS (39.6 in run
006) and hold 7.3 ps at FF (12.7); the ECO stage found nothing to repair. The whole
flow ran twice from commit 7da5e5f, once in a fresh clone, and gave the same DEF,
netlist and SPEF byte for byte (444,026 um of wire, 57,396 cells, setup 44.2 ps, hold
7.3 ps). The GDS files differed only in their structure dates, which the GDS step no
longer writes.

Whole sign-off of this layout
-----------------------------

``signoff run signoff/bert_rx.toml -j 10 --record`` on the layout of commit 99d0573 took
40 minutes and printed SIGNOFF PASS, the first whole run to do so:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 659 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  clocks       40 of 40 items passed, 2407 s
   SIGNOFF PASS bert_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench cases for the surviving mutants (run 008) were being written while this run
went on, so its bench and coverage checks read the earlier cases and its mutants check
the new ones. The layout checks are not affected. The own checks passed on the same
layout: floorplan, SLVT share (5.79%), clocks in 35 groups at SS, TT and FF, the PHY
lane table, unknown outputs after reset and the scan flush of all 21 chains in their
new order.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 006
     - Run 007
   * - setup slack, func SS (ps)
     - 54.1
     - 53.9
   * - hold slack, worst mode and corner (ps)
     - 11.6
     - 6.9
   * - static drop, worst rail
     - 1.19%
     - 1.16%
   * - clock latency, skew (ps)
     - 229.0, 27.3
     - 234.3, 27.6
   * - worst clock-pin slew (ps)
     - 33.6
     - 34.5
   * - power at the workload (mW)
     - 139.8
     - 139.1
   * - wire length (um)
     - 445,294
     - 444,027
   * - placed cells
     - 65,725
     - 57,396

Hold at FF fell from 11.6 to 6.9 ps, as the smaller repair margin lets it. The worst
hold path is a scan link between two leaves, ``u_aligner.fbeat_data[151]`` on
clknet_leaf_138 to ``u_deskew.beat_data[191]/SI`` on clknet_leaf_140, 24 ps apart.
