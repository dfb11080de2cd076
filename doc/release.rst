bert_rx releases
================

Release 2.0.2
-------------

Release 2.0.2 is commit 5156677. It mends two faults of release 2.0.1 that appear only
when core_clk pauses at an unlucky moment, and changes nothing else at the ports or in
the register map:

- a SNAPSHOT or CLEAR_COUNTERS write is answered only after the core edge that takes the
  snapshot or clears the counters and bins, also when LOG_CLEAR is written with it;
- every CTRL write waits until the core domain has seen the new value, so a CAPTURE_ARM
  written 0 and then 1 always starts a capture, and CHECK_EN written 0 and then 1 always
  restarts the reference search, whether or not core_clk pauses; a CTRL write that sets
  CAPTURE_ARM while the core domain is in reset is answered with SLVERR.

The mends are a patch to release 2.0.1's patched sources in eco/pause_fixes, with a bench
patch that adds tests to the copy of the bench. The block was laid out again with
release 2.0's scripts on the 2.0 outline, pins and grid. It has its own sign-off
configuration, signoff/bert_rx_2_0_2.toml, with the same locked limits, the 2.0 die-area
goal and a planted fault for each mend. From a clean checkout of commit 5156677, ``make
signoff`` printed SIGNOFF PASS with every own check passing (run 038), and the release
bars passed with nothing open (run 041, runs/016).

Hand-off views
~~~~~~~~~~~~~~

``make r202-views`` builds the same set of views as release 2.0's into
build/flow_2_0_2/views. The LEF abstract is the same file as release 2.0's. The
integration notes (section "Release 2.0.2") give what moved, and the 2.0.2 tables of
PHY lane capture timing and clock insertion give the figures of the new layout.
doc/spare_cells_2_0_2.csv lists the 500 spare cells, whose places differ from release
2.0.1's.

Estimated or unchecked
~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.0, 1.1, 2.0 and 2.0.1 below holds for release 2.0.2
too, except the DRC coverage of the earlier layouts. DRC was run on every one of the
die's 345 windows, each at least once, with the default draw and 47 seeds (run 040), and
found no violation. Further:

- The tests of the pause mends catch each planted fault at one point of their sweeps,
  and the reset sweep of CTRL writes holds the response to SLVERR only where the ports
  show that the core domain cannot yet have seen the value.

Release 2.0.1
-------------

Release 2.0.1 is commit 14f3997. It mends four faults of release 2.0 at its ports, and
changes nothing else at the ports or in the register map:

- the reference staging register is 0 after a cfg reset;
- a lane word at gearbox offset 0 no longer waits for the next raw word, so the trigger
  latency stays within 17 core cycles at every offset and lane clock phase (15.49 worst
  in the bench, where release 2.0 gave 17.74);
- COMMAND actions and memory window accesses wait for the core domain to take them, so
  a core_clk pause loses none and hangs none, a COMMAND write is answered with SLVERR
  while the core domain is in reset, and SNAPSHOT with CLEAR_COUNTERS counts every flit
  once;
- the register side ignores core-domain state until that domain has been reset, so
  EVENTS, irq and the core-domain fields hold no power-up values.

The mends are a patch to release 1.1's patched sources in eco/port_fixes, with a bench
patch that adds a test for each to a copy of the locked bench. The block was laid out
again with release 2.0's scripts on the 2.0 outline, pins and grid. It has its own
sign-off configuration, signoff/bert_rx_2_0_1.toml, with the same locked limits, the 2.0
die-area goal and a planted fault for each mend. From a clean checkout of commit
14f3997, ``make signoff`` printed SIGNOFF PASS for releases 1.0, 1.1, 2.0 and 2.0.1 with
every own check passing on the four layouts (run 032, runs/015).

Hand-off views
~~~~~~~~~~~~~~

``make r201-views`` builds the same set of views as release 2.0's into
build/flow_2_0_1/views. The LEF abstract is the same file as release 2.0's. The
integration notes (section "Release 2.0.1") give what moved, and the 2.0.1 tables of
PHY lane capture timing and clock insertion give the figures of the new layout.
doc/spare_cells_2_0_1.csv lists the 500 spare cells, whose places differ from release
2.0's.

Estimated or unchecked
~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.0, 1.1 and 2.0 below holds for release 2.0.1 too,
except the 2.0 DRC coverage, and further:

- DRC has checked 325 of the die's 345 windows so far, with the default draw and 30
  seeds (run 031), and found no violation. The other 20 windows are not yet checked.

Release 2.0
-----------

Release 2.0 is commit 5038907. It puts release 1.1's function on an outline sized at 60%
starting utilization, 140.832 x 225.18 um (31,713 um2, 20% less than release 1.0's
39,417 um2), and adds 50 groups of spare cells for metal-only changes. Its RTL is release
1.1's: the frozen sources with the errored-lanes patch, synthesized by the same script
into the same netlist. The ports, clocks, modes, constraints and register map are
unchanged, and so is every target; the pin positions and the supply straps move with the
outline. The layout was built anew from that netlist with its own floorplan (two macro
columns sharing one channel, the east pins on M6 over the 64-bit log SRAM), a supply grid
whose M9 pairs follow the new columns, and the spare cells placed after global placement.
The first floorplan met 60% with no overflow at global routing and with setup and hold
met, so no other was drawn (runs/012). The release has a sign-off configuration of its
own, signoff/bert_rx_2_0.toml, with the same locked limits, a goal of at most 32,000 um2
of die and the four faults of the errored-lanes logic as faults that the sign-off
plants; the bench fails on each of them. From a clean checkout of commit 5038907,
``make signoff`` printed SIGNOFF PASS for releases 1.0, 1.1 and 2.0 with every own
check passing on the three layouts (run 023), and ``signoff run
signoff/bert_rx_2_0.toml --release`` passed with nothing open (run 024).

Hand-off views
~~~~~~~~~~~~~~

``make r2-views`` builds the same set of views as release 1.0's into
build/flow_2_0/views: GDS, LEF abstract with the new outline and pins, timing models at
SS, TT and FF written one corner a session without port driving cells, the netlist,
SPEF and the SDC of both modes. The integration notes (section "Release 2.0") give the
outline, the pin spans, the supply straps, the drop and the spare cells, and the 2.0
tables of PHY lane capture timing and clock insertion give the figures of the new
layout. doc/spare_cells_2_0.csv lists the 500 spare cells.

Estimated or unchecked
~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.0 and 1.1 below holds for release 2.0 too, and further:

- DRC was run on every one of the 2.0 die's 345 windows, each at least once. The
  sign-off's drc check runs the deck on 69 windows a run, drawn by its seed; its default
  draw and 51 seeds, most chosen by probe draws, found no violation (runs 025 and 027,
  runs/014). Each window was checked as a clip, with the SRAM macros as black boxes,
  and the markers of the 13 to 16 rules that stock blocks break too were not judged.
- The spare cells were placed and routed with the design and pass every check of it,
  but no metal-only change has been made with them, so their use is untried.
- Hold at FF has 3.1 ps to spare in both modes, against 6.9 ps in release 1.0.

Release 1.1
-----------

Release 1.1 is commit fc93014. It adds ERRORED_LANES to error-log record bits 312:309,
the byte-error bitmap folded by lane (doc/interface.rst, section "Error log"), and
changes nothing else at the ports or in the registers. It was made as an ECO on
release 1.0's routed database: the RTL change and the bench change are patches in
eco/errored_lanes that the build applies to a copy of the frozen sources, 84 gates of
the patched synthesis and 4 repair buffers were placed into the 1.0 layout, and only
the touched nets were routed again. No cell of release 1.0 moved. From a clean checkout
of commit fc93014, ``make signoff`` rebuilt release 1.0 byte for byte and release 1.1,
and printed SIGNOFF PASS for both with every own check passing on both layouts (run
014), and ``signoff run signoff/bert_rx_1_1.toml --release`` passed with nothing open
(run 015). runs/009 has the ECO's figures.

Hand-off views
~~~~~~~~~~~~~~

``make eco-views`` builds the same set of views as release 1.0's into
build/eco/flow/views, at commit 14f3997 and before; later commits leave the ECO's layout
steps out of the build. The LEF abstract and the SDC of both modes are the same files as
release 1.0's. The integration notes (section "Release 1.1") list what moved: at most
0.1 ps of clock insertion and 0.02 ps in the timing models.

Estimated or unchecked
~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.0 below holds for release 1.1 too, and further:

- DRC was run on every one of the die's 416 windows, each at least once. The sign-off's
  drc check runs the deck on 84 windows a run, drawn by its seed; its default draw and
  59 seeds, the later ones chosen by probe draws, found no violation (runs 017 to 019,
  runs/011). Each window was checked as a clip, with the SRAM macros as black boxes,
  and the markers of the 15 rules that stock blocks break too were not judged.
- No mutant of the sign-off's draw lies in the new logic. The bench's errored-lanes
  cases test it instead, and the bench failed on each of four faults planted by hand
  in copies of the RTL (runs/009).
- The review's estimate of hold at the new SRAM data pins (-2 to +5 ps) did not arise:
  the layout has 36.4 ps there at FF by the flow's timing, and no hold buffer was added.

Release 1.0
-----------

Release 1.0 is the signed-off bert_rx block, the receive-side error detector of one
four-lane slice of the PCIe 6.0 bit-error-rate tester, in ASAP7 at 1,125 MHz. The RTL is
the one frozen at commit 3cf4e25, with HISTOGRAM_BINS at 13. The layout holds 57,396
standard cells and the 15 SRAM macros on a die of 156.978 x 251.10 um. Release 1.0 is
commit 8cfa969: from a clean checkout of it, ``make signoff`` printed SIGNOFF PASS with
every own check passing (run 009), and the sign-off with the release bars passed with
nothing open (run 010).

Contents
~~~~~~~~

- RTL of every unit and its wrappers (rtl/), with the specification (the plan), the
  interface specification and the review table in doc/.
- The Python reference model, the case generator with its generated cases, the
  top-level bench with twelve runs, the unit benches and the unknown-output bench.
- Constraints of the modes ``func`` and ``shift``, and the flow's own.
- Synthesis, floorplan, supply grid, scan, placement, clock tree, routing, ECO and GDS
  scripts, driven by make, and the sign-off configuration with the locked limits.
- The project's own checks of utilization and outline, SLVT share, clock insertion and
  skew, the PHY lane table, unknown outputs after reset and the scan flush.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds them from a checkout into build/flow/views.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - bert_rx.gds, with the SRAM macros as empty cells of their own name
   * - abstract
     - bert_rx.lef, VDD and VSS pins on the M9 straps, obstructions on M1 to M9
   * - timing models
     - bert_rx_slow.lib, bert_rx_typical.lib, bert_rx_fast.lib, each written with only
       its own corner loaded and without port driving cells
   * - netlist
     - bert_rx.v
   * - parasitics
     - bert_rx_slow.spef, bert_rx_typical.spef, bert_rx_fast.spef (one set of extraction
       rules, so the three hold the same wires)
   * - constraints
     - bert_rx_func.sdc, bert_rx_shift.sdc

The integration notes give the outline and tiling, pin spans, keep-outs, clock
insertion at SS, TT and FF, the share of the IR drop, resets and scan. The PHY lane
table gives each lane's capture slack, skew, insertion and data window.

Estimated or unchecked
~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical-only views, derated by 10% at every corner. Every timing,
  power and IR figure through a macro is an estimate.
- Power comes from the workload run without cell delays, so glitch power is left out.
- The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the cells'
  pins and took the SRAM macros as black boxes with their LEF pins.
- DRC covered a fifth of the die. The sign-off's drc check cuts the die into 416
  windows of about 10 um and runs the kit's deck on 84 of them, drawn by its seed, and
  runs 009 and 010 used the default seed alone. The other 332 windows of the release
  1.0 layout were never checked by the deck. The detailed router's own rule check found
  no violation on the whole die, and the drc check held the whole GDS to the database.
- The equivalence of the placed netlist with the RTL holds with scan_en at 0. The scan
  path itself is checked by the scan flush simulation.
- The sign-off's rtl check proves the final netlist equal to the RTL register by
  register except at 238 of 34,087 compare points (the checker's symbol sums), which it
  leaves to 64 random runs of 20,000 cycles. Those points are covered by two proofs
  together, both with scan_en at 0: the sign-off's equiv check proves the final netlist
  equal to the synthesized netlist at every point, and the equivalence of the
  synthesized netlist with the RTL (``make equivalence-synth``) proves it at every
  output and macro pin. The second proof was not part of runs 009 and 010; it was run
  after the release on the same netlist and passed, and ``make signoff`` runs it from
  release 1.1 on. The equivalence of the placed netlist with the RTL, which CI runs,
  proves the placed netlist, not the final one.
- Four mutants of the sign-off's draw survive. Mutants 90, 97 and 100 change no
  register; mutant 9 shortens a lane's recovery by up to six core cycles, which no check
  from the ports can see, since the specification bounds recovery only from above.
- The timing models carry the block's on-chip variation in their checks but not in
  their delay arcs, and the model writer leaves out path exceptions given with
  ``-through`` or ``-to``.
- The locked limits hold the lane port budgets against the pin only in mode ``func``. In
  mode ``shift`` the project's configuration holds them against the mean clock arrival.
- The tiling of four slices in one column along the PHY is the block's proposal to chip
  integration.
