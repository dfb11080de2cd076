bert_rx integration notes
=========================

A tester die carries four bert_rx slices, one for each x4 link of the x16 link under
test. Each slice is a hard block with its own clock trees, supply mesh and scan chains,
and the chip reaches it only at its pins. The interface specification gives what is seen
at the ports and in the registers, and the plan gives the reasons behind the figures
here.

Outline and tiling
------------------

The outline is fixed, so that the four slices tile the same way whatever the netlist.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 156.978
     - 251.10
     - 39,417
   * - core
     - 152.658
     - 246.78
     - 37,673

The die keeps a margin of 2.16 um around the core, and the pins stand on the die edge.
The four slices stand in one column along the PHY, slice 0 at the south, each with its
west edge towards the PHY. Slice k takes the PHY's lanes 4k to 4k + 3 as its lanes 0 to
3, so the x16 link's lanes run from south to north in the same order as within a slice,
and the column is 1,004.4 um tall without the gaps between slices.

No two slices abut. Every edge carries pins, so the chip leaves a routing channel
between neighbours, which takes the trigger outputs of the slice below on its north edge
and the scan ports of the slice above on its south edge. The east edges face the
register fabric and the clock sources.

Every slice is placed as drawn, neither mirrored nor rotated. Mirrored north to south,
a slice would put lane 3 at the south and turn each lane's pin order upside down, with
``rx_dataN[63]`` southmost, and it would swap the trigger and scan edges. The PHY's pin
map (section "PHY lanes" below) holds only for a slice as drawn. Mirrored east to west,
the lanes would face away from the PHY. A rotation would put the pins of each edge on
layers that run along the edge instead of across it.

The pins of each edge lie in the spans below, measured from the south-west corner of
the die. They are read from the abstract of the signed-off layout (run 009), and
the floorplan places them by rule, so they stay where they are while the outline and
the port list stay.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (um)
   * - west
     - 264, 66 for each lane
     - M4, M6 (``rx_clkN``)
     - lane 0 4.62 to 61.40, lane 1 66.30 to 123.13, lane 2 127.98 to 184.81,
       lane 3 189.66 to 246.49
   * - east
     - 119 (AXI4-Lite, ``irq``, clocks and resets)
     - M4, M6 (clocks)
     - 88.48 to 162.44, ``core_clk`` at 126.67 and ``cfg_clk`` at 127.31
   * - north
     - 17 (``trig_out``, ``trig_event``)
     - M5
     - 65.20 to 102.83
   * - south
     - 44 (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - M5, M7
     - 59.24 to 108.75

The chip must keep these keep-outs:

- Nothing of the chip crosses a slice on M1 to M9. The abstract obstructs these layers
  over the whole outline, because the block routes its signals on M1 to M7 and its
  supply mesh covers the core on M8 (east to west, every 5.4 um) and M9 (north to
  south, every 21.6 um).
- The chip's wires reach a pin from outside the outline, on the pin's own layer, within
  the spans above. West and east pins take M4 and M6, north and south pins M5 and M7.
- The chip's supply lands on the block's supply straps described under "Power" and on
  nothing else of the slice.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - What the chip must provide
   * - ``core_clk``
     - chip PLL
     - 1,125 MHz
     - its edge at the pin in the middle of the east edge
   * - ``cfg_clk``
     - chip clock generator
     - 562.5 MHz
     - rising edges aligned with every other ``core_clk`` edge at the block's pins,
       because paths between the two are timed as synchronous
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY lanes, forwarded
     - 1,000 MHz at 64 GT/s, 500 MHz at 32 GT/s
     - within 300 ppm and 0.5% down-spread, with no relation to any other clock

The block's own trees start at these pins. The budgets of the AXI4-Lite ports, the
trigger outputs and the scan ports count from the mean clock arrival at the block's
registers, so the chip must time the far side of those ports against a clock that
arrives the block's mean insertion delay after the edge at the pin. The Liberty views
carry that delay in their arcs. The lane data is the exception, because its window
counts from the edge of ``rx_clkN`` at the pin.

The specification limits the skew across core_clk and cfg_clk together to 80 ps, and
the block meets it with the two edges aligned at its pins. Any offset that the chip
leaves between the two edges adds to that skew, so the chip must keep the offset inside
the window that the last table below gives.

Clock insertion
~~~~~~~~~~~~~~~

.. include:: clock_insertion.rst

PHY lanes
---------

Each lane delivers 64 bits per rising edge of its forwarded clock, bit 0 first in time.
The data must change between 150 and 450 ps after the rising edge of ``rx_clkN`` at the
block's pin, which is what the capture flops and their local trees are closed against.
The table of PHY lane capture timing gives, for each lane at SS and FF, the capture
slack and skew that remain. The lanes enter on the west edge, lane 0 southmost, each in a strip of a
quarter of the edge. Within a strip the pins run from south to north as follows.

.. list-table::
   :header-rows: 1

   * - Order from the south
     - Pins
     - Layer
   * - 1 to 32
     - ``rx_dataN[0]`` to ``rx_dataN[31]``
     - M4
   * - 33
     - ``rx_clkN``
     - M6
   * - 34
     - ``rx_rst_nN``
     - M4
   * - 35 to 66
     - ``rx_dataN[32]`` to ``rx_dataN[63]``
     - M4

The clock pin sits in the middle of its data pins so that the lane's local tree is
short and the capture skew small.

Register bus and trigger outputs
--------------------------------

The AXI4-Lite slave and ``irq`` are on the east edge around the middle, with
``core_clk``, ``cfg_clk``, ``core_rst_n`` and ``cfg_rst_n``. The block assumes 980 ps
of input and output delay against ``cfg_clk`` for these ports, for a distant fabric.
``trig_out`` and ``trig_event`` leave from flip-flops on ``core_clk`` at the north edge
and may take 400 ps outside the block.

Power
-----

The block has one supply pair, VDD and VSS. Its mesh on M8 and M9 covers the core, and
its pins are the M9 straps of that mesh, seven of each net, 1.6 um wide and running the
full height of the core. The chip's grid must connect to every
one of them.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 strap centres, from the west edge of the die (um)
   * - VSS
     - 9.36, 30.96, 52.56, 74.16, 95.76, 117.36, 138.96
   * - VDD
     - 12.56, 34.16, 55.76, 77.36, 98.96, 120.56, 142.16

The specification limits the static drop to 2% per rail at SS, 12.6 mV at 0.63 V. The
drops of the chip's grid and of the block's add, so that limit is shared between the two
levels. The whole sign-off of the released layout (run 009) measured the block's own
drop from ideal supplies at its M9 straps, with the SRAM powers that the specification
assumes (4 mW for each 256x64, 6 mW for each 256x128 and 3 mW for each 64x64 macro), so
the block's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - limit for the whole drop per rail at SS
     - 12.6 mV (2%)
   * - block's drop, VDD, run 009
     - 7.32 mV (1.16%), at an SRAM clock buffer in the west band
   * - block's drop, VSS, run 009
     - 6.97 mV (1.11%), at an SRAM clock buffer in the west band
   * - left for the chip's grid up to the M9 straps, worst rail
     - 5.3 mV (0.84%)
   * - power of one slice at the workload, SS, run 009
     - 139.1 mW, about 221 mA at 0.63 V

So the chip's grid may drop at most 5.3 mV from the bumps to the straps of each slice
while the four slices together draw about 0.88 A. A layout change of the block moves
its share, and the figures here hold for the layout of run 009.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released
through a synchronizer inside the block. The interface specification, section
"Resets", states what each reset does at the ports and in the registers. The chip must
meet the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Shortest pulse
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles of ``core_clk`` and at least 8 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles of ``cfg_clk``
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - ``rx_clk0`` to ``rx_clk3``
     - 4 cycles of the lane clock

A reset may be asserted at any time, with no timing relation to any clock, because the
block resynchronizes its release. The domain's clock must run during the pulse. A core
reset lasts at least 8 ns, four cycles of a 500 MHz lane clock, so that every lane sees
it too. Any reset can be applied alone while the other domains run, and a lane clock
may start after every reset has ended. In shift mode ``test_mode`` bypasses the
synchronizers, so the tester must hold every reset steady while it shifts.

Scan
----

The block has 21 scan chains, and no chain mixes clock domains, so no lockup latch is
needed. The chain ports stand on the south edge, each chain's input beside its output.
The chain lengths are those of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops in each chain
   * - 0 to 3
     - ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - ``rx_clk0`` to ``rx_clk3``
     - 105
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - 280
   * - 5 to 20
     - ``scan_in[5]`` to ``scan_in[20]``, ``scan_out[5]`` to ``scan_out[20]``
     - ``core_clk``
     - 633 or 634

In shift mode ``test_mode`` is held at 1 for the whole scan session and every clock
runs at 100 MHz. ``scan_en`` is driven by the tester and may take 3 ns outside the block,
and each chain port leaves 30% of its clock's period, 3 ns, to the tester's side. Both
count from the mean clock arrival at the registers of the chain's domain. Because the
shift mode leaves ``scan_en`` free, it also times the capture cycle at 100 MHz, and a
faster capture is not timed. In functional operation ``scan_en`` and ``test_mode`` are
0.

The scan flops have only an inverted output, so the value in a chain alternates in
polarity from flop to flop. A chain of odd length ends on an inverter, so every chain
as a whole is non-inverting. The chain list written by the layout flow's clock-tree
stage gives each chain's flops in order, from which the tester derives the polarity at
every position.

Views
-----

``make views`` builds the hand-off views from a checkout: GDS, LEF, Liberty at SS, TT
and FF (each written with only its own corner loaded), the final netlist, SPEF and the
SDC of each mode. The SRAM macros are the kit's abstract ``fakeram`` and
``fakeregfile`` views with typical timing only, so every timing figure through a macro
is an estimate.

Release 1.1
-----------

Release 1.1 changes the block only inside its outline: 88 cells are added and four tie
cells removed, and every other cell, pin, clock tree and port stays where release 1.0
has it (the sign-off's frozen check). ``make eco-views`` builds its views into
build/eco/flow/views. Compared with release 1.0's, the figures in these notes moved as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - outline, pins, keep-outs, scan chains, resets
     - unchanged
   * - LEF abstract, SDC of both modes
     - the same files, byte for byte
   * - PHY lane table (doc/phy_lanes.rst)
     - every figure unchanged
   * - clock insertion table (doc/clock_insertion.rst)
     - six entries later by 0.1 ps, in a mean or a latest arrival
   * - timing models
     - arcs within 0.02 ps, cell area 8.7 um2 larger (18,492.4 um2)
   * - IR drop
     - unchanged, 7.32 mV (1.16%) on VDD

So a chip that has integrated release 1.0 takes release 1.1 by swapping the GDS,
netlist, SPEF and timing models, with no change to its floorplan, grid or clock tree.

Release 2.0
-----------

Release 2.0 is release 1.1's function on a smaller outline, with spare cells (plan,
section "Release 2.0: the same block on a smaller outline"). The ports, clocks, resets,
modes, register map and scan scheme are those above. The outline, the pin positions,
the supply straps and the figures of the layout change, and are given here. ``make
r2-views`` builds its views into build/flow_2_0/views, the same set as release 1.0's.
The figures come from the whole sign-off of the 2.0 layout and the own checks on it
(runs/013).

Outline and tiling
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 140.832
     - 225.18
     - 31,713
   * - core
     - 136.512
     - 220.86
     - 30,150

The four slices stand in one column along the PHY as for release 1.0, slice 0 at the
south and none mirrored or rotated. The column is 900.7 um tall without the gaps between
slices, and the four dies take 126,850 um2 against 157,668 um2 for release 1.0's. The
keep-outs are those of release 1.0: the abstract obstructs M1 to M9 over the whole
outline, and the chip reaches each pin from outside on the pin's own layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (um), from the south-west corner of the die
   * - west
     - 264, 66 for each lane, in the order of release 1.0
     - M4, M6 (``rx_clkN``)
     - lane 0 4.57 to 54.97, lane 1 59.77 to 110.22, lane 2 114.97 to 165.42,
       lane 3 170.17 to 220.62
   * - east
     - 119 (AXI4-Lite, ``irq``, clocks and resets), in the order of release 1.0
     - M6, every pin
     - 87.31 to 137.36, ``core_clk`` at 113.55 and ``cfg_clk`` at 113.87
   * - north
     - 17 (``trig_out``, ``trig_event``)
     - M5
     - 57.90 to 92.12
   * - south
     - 44 (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - M5, M7
     - 57.28 to 92.82

Every east pin is now on M6, because the pins stand over the 64-bit log SRAM and reach
the logic across it above its obstructions. The chip's wires to them must arrive on M6.

Power
~~~~~

The M9 pins are six straps of each net, 1.6 um wide, running the full height of the
core.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 strap centres, from the west edge of the die (um)
   * - VSS
     - 19.16, 40.76, 62.36, 83.96, 105.56, 127.16
   * - VDD
     - 22.36, 43.96, 65.56, 87.16, 108.76, 130.36

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - block's drop, VDD
     - 7.20 mV (1.14%), at the lane 2 FIFO
   * - block's drop, VSS
     - 6.47 mV (1.03%), at the lane 1 FIFO
   * - left for the chip's grid up to the M9 straps, worst rail
     - 5.4 mV (0.86%)
   * - power of one slice at the workload, SS
     - 139.3 mW, about 221 mA at 0.63 V

The power per slice is that of release 1.0, on 80% of its area, so the chip's grid over
a column of 2.0 slices carries about 25% more current per square micron.

PHY lanes and clocks
~~~~~~~~~~~~~~~~~~~~

Each lane's pins keep release 1.0's order within a strip of a quarter of the west edge,
and the data window that each lane needs is given in the 2.0 table of PHY lane capture
timing (doc/phy_lanes_2_0.rst). Every lane is within its budget at SS and FF. The clock
insertion of the 2.0 layout is in doc/clock_insertion_2_0.rst, whose tables have the
same form as release 1.0's.

Scan
~~~~

The 21 chains keep their ports and clocks. The core_clk chains 5 to 20 hold 636 or 637
flops each, the 50 spare flops among them, and the lane and cfg_clk chains are those of
release 1.0. The chain list of the 2.0 clock-tree stage gives each chain's flops in
order.

Spare cells for metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries 50 groups of spare cells spread over the standard-cell area, one
for every 402 um2 of it. Each group holds two NAND2x1, two NOR2x1, two INVx2, a BUFx2
and an AOI22x1 (all RVT), a scan flop SDFHx1 (LVT) and a TIELOx1 that holds every
spare input low. doc/spare_cells_2_0.csv gives each spare's instance name, cell and
place, written from the final layout by scripts/spare_cells.py.

- A spare gate is fixed and kept by every step of the flow. Its outputs are open, so a
  metal-only change cuts its inputs from the group's tie cell and wires them and its
  output.
- A spare flop is on a core_clk scan chain and on the core_clk tree, with SE on
  ``scan_en``, and only its D is tied. A change that uses it connects D to the new logic
  and may load its QN, which also drives the next flop's scan input. The chain order
  stays, and the scan flush is run again on the changed netlist.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with four mends at its ports (plan, section "Release 2.0.1:
four mends at the ports"), laid out again with the 2.0 scripts. The outline, every pin
and its layer, the M9 straps, the keep-outs and the scan ports are those of release 2.0,
and the LEF abstract is the same file as release 2.0's. ``make r201-views`` builds its
views into build/flow_2_0_1/views. A chip that has integrated release 2.0 takes release
2.0.1 by swapping the GDS, netlist, SPEF and timing models. The figures below come from
the whole sign-off of the 2.0.1 layout and the own checks on it (runs/015).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0.1
   * - PHY lane capture timing
     - doc/phy_lanes_2_0_1.rst, every lane within budget at SS and FF
   * - clock insertion
     - doc/clock_insertion_2_0_1.rst; core_clk and cfg_clk at SS 285.0 ps, skew 49.8 ps
   * - block's drop, VDD and VSS
     - 7.22 mV (1.15%) at the lane 2 FIFO, 6.48 mV (1.03%) at the lane 1 FIFO
   * - power of one slice at the workload, SS
     - 139.3 mW, as release 2.0
   * - scan
     - 21 chains of 10,890 flops; the core_clk chains hold 636 or 637 flops, the 50
       spare flops among them
   * - spare cells
     - 500 cells in 50 groups, listed in doc/spare_cells_2_0_1.csv; their places differ
       from release 2.0's, because placement ran again

Software sees three changes, all in the interface specification. A COMMAND write with an
action bit is answered only once the core domain has taken the action, so it waits
while core_clk is paused, and it is answered with SLVERR while the core domain is in
reset. A memory window access waits until the unit behind it has seen the previous one
end. While STATUS.CORE_READY is 0, the core-domain fields of STATUS, LOG_COUNT,
CAPTURE_STOP, the counters and the histograms read 0.

Release 2.0.2
-------------

Release 2.0.2 is release 2.0.1 with two mends for core_clk pauses (plan, section
"Release 2.0.2: register writes across a core_clk pause"), laid out again with the 2.0
scripts. The outline, every pin and its layer, the M9 straps, the keep-outs and the scan
ports are those of release 2.0, and the LEF abstract is the same file as release 2.0's.
``make r202-views`` builds its views into build/flow_2_0_2/views. A chip that has
integrated release 2.0 or 2.0.1 takes release 2.0.2 by swapping the GDS, netlist, SPEF
and timing models. The figures below come from the whole sign-off of the 2.0.2 layout
and the own checks on it (runs/016).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0.2
   * - PHY lane capture timing
     - doc/phy_lanes_2_0_2.rst, every lane within budget at SS and FF
   * - clock insertion
     - doc/clock_insertion_2_0_2.rst; core_clk and cfg_clk at SS 276.1 ps, skew 42.6 ps
   * - block's drop, VDD and VSS
     - 7.21 mV (1.14%) at the lane 2 FIFO, 6.49 mV (1.03%) at the lane 1 FIFO
   * - power of one slice at the workload, SS
     - 139.6 mW
   * - scan
     - 21 chains of 10,900 flops; the core_clk chains hold 636 or 637 flops, the 50
       spare flops among them
   * - spare cells
     - 500 cells in 50 groups, listed in doc/spare_cells_2_0_2.csv; their places differ
       from release 2.0.1's, because placement ran again

Software sees one change, in the interface specification. A CTRL write is answered
only once the core domain has seen the new value, so it takes a few more cfg_clk cycles,
it waits while core_clk is paused, and one that sets CAPTURE_ARM while the core domain
is in reset is answered with SLVERR and changes nothing.
