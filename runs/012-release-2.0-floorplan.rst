021: the first release 2.0 floorplan, from trial placement to routing
======================================================================

Release 2.0 puts release 1.1's synthesized netlist (50,951 cells and the 15 macros) on a
core of 136.512 x 220.86 um, 2528 sites by 818 rows, which the floorplan stage reports at
60.06% starting utilization: 8,042 um2 of cells with scan flops and 10,065 um2 of
macros. The die, with the 2.16 um margin, is 140.832 x 225.18 um (31,713 um2, 1.599:1).
The floorplan is the plan's first one (flow/floorplan_2_0.tcl):

- the four lane FIFOs 14.5 um into the core and the capture SRAMs at 36 um, so that the
  M9 pairs at core x 17 and 38.6 lie over them;
- the four reference SRAMs in one column at core x 93.0, turned to face east, two at each
  end of the column with a gap of 52.2 um between them;
- the three error-log SRAMs along the east edge facing west, the 64-bit one in the middle,
  across a shared channel of 10.0 um from the reference column, which a soft blockage
  keeps for buffers;
- the 119 east pins on M6 over the 64-bit log SRAM and the gaps beside it (y 87.3 to
  137.4 um), each on a track clear of the core's M6 strap pairs.

The grid is release 1.0's with the M9 pairs and the M7 straps under them moved to core x
17 + 21.6k (flow/pdn_2_0.tcl), and its own check found both nets on M9 over every macro.
The 50 spare groups went in after global placement, one for 402 um2 of the 20,085 um2 of
standard-cell area, on a grid of 17.7 um. The chain stitching took the 50 spare flops
into the core_clk chains, which hold 636 or 637 flops each.

The commands were ``make r2-global-route``, ``make r2-congestion-map`` and
``make congestion-map`` for release 1.0's global route beside it, with eight threads for
placement and routing and four for the rest. The layout stages ran with the scripts of
commit 9a659b4, and the congestion maps with those of the commit that adds this record.

Trial placement and global routing
----------------------------------

The figures below are the flow's own reports at SS (slacks in ps) and its global
routing log. The congestion map routes the same placement again in OpenROAD, because the
router keeps no per-gcell usage, and reads its routing heatmap in cells of 0.57 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0, first floorplan
   * - core_clk setup after placement, ideal clocks
     - -0.5
     - -6.8
   * - core_clk setup and hold after the clock tree
     - not recorded here
     - 21.5 and 27.0 (SS), hold 7.3 (FF)
   * - core_clk setup after global routing and repair
     - 27.7
     - 39.7
   * - global routing overflow
     - 0
     - 0
   * - routing resources used, M2 to M7
     - 16.90%
     - 22.42%
   * - global route wire length
     - 566,733 um
     - 568,891 um
   * - heatmap cells at 90% or more, outside the macros
     - 0.28%
     - 0.56%
   * - tightest 5.13 um square outside the macros
     - 87.9% at x 66.7, y 138.5 um
     - 87.5% at x 66.7, y 61.6 um

Every worst path at placement runs through the deskew unit: from lane 0's read slot to
lane 3's pass count, 17 levels and -6.8 ps, because the deskew registers of four lanes
spread over the 165 um of the west band. The clock tree and the repair after it closed
that. After global routing the worst core_clk paths are in the checker's CRC terms (39.7
ps, 11 levels), the lane decoders' ``hit_offset`` to ``end_before`` (40.3 ps, 18 levels)
and ``scan_en`` to the SE pins of the checker's histograms (47.1 ps, 18 levels of its
buffer tree). cfg_clk's worst is ``scan_en`` into the register file (41.5 ps).

The congestion maps of both releases show the same kind of spot, in the checker a few
um east of the capture column, and the tightest square in 2.0 is no fuller than in 1.0.
The cells at 100% lie at the SRAM pin edges, where pin access fills single cells in
both. The checker's strip between the capture column and the reference column is 40.3
um wide, and the placement picture shows it full but without overlaps.

Routing and the ECO stage
-------------------------

With no overflow and setup 39.7 ps, the layout went on with ``make r2-eco``. Detailed
routing left no violation (``[INFO DRT-0199] Number of violations = 0``) and 446,172 um
of wire, against 444,026 um in release 1.0. The ECO stage found nothing to repair: SS
setup 47.5 ps and hold 27.7 ps, FF setup 278.2 ps and hold 7.0 ps on the extracted
layout.

.. code-block:: text

   before: slow setup 47.5 ps, hold 27.7 ps; fast setup 278.2 ps, hold 7.0 ps
   before: misses hold_slow 0 hold_fast 0 slew 0 capacitance 0
   changed nothing: no hold miss at either corner and no slew or capacitance violation

Since the first floorplan met 60% with no overflow and with setup and hold met, no
second floorplan was drawn.

What was not checked here
-------------------------

The heatmap's cells are smaller than the router's gcells, and its usage comes from a
second global route in another tool, so the two columns of congestion figures compare
the releases with each other and do not give the router's own usage. The trial was one
placement at one thread count; no other seed was tried.

Congestion maps
---------------

The maps are written by ``make r2-congestion-map`` and ``make congestion-map``
(scripts/congestion_map.py), blue under 50% of a cell's capacity used, through green and
yellow to red at 100%, with the macros outlined in white. Release 2.0 is on the left,
release 1.0 on the right, each at 0.57 um a pixel.

.. image:: 012-congestion-2.0.png

.. image:: 012-congestion-1.0.png
