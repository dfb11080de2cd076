# bert_rx

bert_rx is the receive-side error detector of one slice of a four-lane PCIe 6.0
bit-error-rate tester. It takes four forwarded-clock PHY lanes (64 GT/s in 1b/1b flit
mode, or 32 GT/s with 128b/130b), crosses them into a 1,125 MHz core clock, finds the
block and flit boundaries, compares every bit of every flit with golden reference flits,
checks CRC and FEC, counts bit, symbol and per-lane burst errors, logs errored flits,
captures raw words around a trigger and is programmed over AXI4-Lite. It is one flat
ASAP7 block with 15 SRAM macros and about 50,000 cells.

![bert_rx routed](doc/bert_rx_2_0_1_layout.png)

The picture is the routed layout of release 2.0.1, drawn by flow/picture.tcl at 0.5 um a
pixel without the supply straps (`make r201-layout-picture`). Releases 1.0 and 1.1 have
the larger outline of doc/bert_rx_layout.png.

**Release 2.0.1 is current: commit `14f3997`, signed off.** It is release 2.0 with four
mends at its ports, laid out again on the 2.0 outline from the patched sources
(eco/port_fixes): the reference staging register is 0 after a cfg reset, every lane word
is handed on in the cycle after the raw word that completes it (a word at gearbox offset 0
waited one lane clock longer, which took the trigger latency to 17.74 cycles at 32 GT/s),
COMMAND actions and memory window accesses wait for the core domain to take them, so
that a core_clk pause loses none and hangs none, a SNAPSHOT written with CLEAR_COUNTERS
meets the clear at one edge, and the register side ignores core-domain state until that
domain has been reset. The bench has a test for each mend that fails on release 2.0, and
the sign-off plants each mend's removal as a fault. From a clean checkout of that commit, `make signoff` rebuilt releases 1.0, 1.1 and 2.0 byte for byte and built release 2.0.1, printed SIGNOFF PASS for all four and passed every own check on the four layouts (run 032), and CI passed its 25 steps in 5 minutes 52 seconds (run 033). The commits after it add only these records, this README and the documents' text. The layout scripts of release 1.1's ECO (eco/errored_lanes) are not used by the 2.0.1 layout, which takes only that folder's RTL and bench patches; they stay in the build, since `make signoff` rebuilds release 1.1 at every commit, 14f3997 included, and CI does not run them. doc/release.rst says what each
release holds and what is estimated or unchecked.

## Release 2.0.1: targets and results

Figures from runs 028 to 033 on the layout that commit `14f3997` builds (runs/015 has
the records).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Trigger latency (bench, worst run) | at most 17 core cycles | 15.49 (nrz, offset-0 latest lane at the slowest lane clock; release 2.0 gives 17.74 there), 13.02 in the workload | sign-off `bench`, goal |
| Cycles per flit (bench) | at most 8.0 | 8.00 | sign-off `bench`, goal |
| Each mend's test fails on release 2.0 | fail on 2.0, pass on 2.0.1 | nrz, axi, resets and clock_stop fail on 2.0; all twelve pass on 2.0.1 | bench, runs/015 |
| Planted faults (five mends, the snapshot edge, errored lanes) | each fails the bench | all ten | sign-off `faults` |
| Starting utilization, outline | 60% within 0.5 points, 1.6:1, long edge west; die at most 32,000 um2 | 60.12%, die 140.832 x 225.18 um (31,713 um2) | floorplan check (`--release 2.0`), sign-off `goals` |
| Setup and hold, sign-off, both modes, SS, TT, FF | no negative slack | setup +58.2 ps (func SS), hold +6.2 ps (FF) | sign-off `slack` |
| Global routing | no overflow before detailed routing | no edge short of tracks; 5 edges over the derated capacity by one track each, all with free tracks; detailed routing 0 violations | flow log |
| Equivalence, RTL and gate simulation | pass | pass; synthesized and placed netlists equal to the patched RTL | sign-off `equiv`, `rtl`, `gatesim`; `make fix-equivalence-synth`, `make r201-equivalence-place` |
| core_clk and cfg_clk insertion, skew (routed, SS) | 350 ps, 80 ps | 285.0 ps, 49.8 ps | scripts/check_clocks.py |
| rx_clk insertion, capture skew; PHY lane table | 350 ps, 80 ps; within budget | at most 104.4 ps, at most 1.4 ps; all four lanes (doc/phy_lanes_2_0_1.rst) | scripts/check_clocks.py, scripts/phy_table.py |
| SLVT share of cells | at most 35% | 6.88% of 57,752 | scripts/check_slvt.py |
| Static IR drop per rail (SS) | at most 2% | 1.15% (VDD), 1.03% (VSS) | sign-off `ir` |
| Spare cells | about 1% of the cells, one group per 400 um2, scan flops on the chains | 500 cells in 50 groups; 50 spare flops in the core_clk chains of 636 or 637 | floorplan check, scan flush, doc/spare_cells_2_0_1.csv |
| Scan chains | core_clk chains at most 700 flops, every chain flushed | 21 chains of 10,890 flops, all flushed | floorplan check, scripts/check_scan.py |
| Coverage of lines and branches | at least 90% | 97.8%, 97.1% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (run 032; run 030's bench left a decoder mutant that its last phase catches) | sign-off `mutants` |
| DRC | no violation in any window | none; 325 of the 345 windows checked so far (default draw and 30 seeds, run 031) | sign-off `drc` |

## Release 2.0: targets and results

**Release 2.0 is commit `5038907`, and it is signed off.** It is release 1.1's function
on an outline sized at 60% starting utilization, 140.832 x 225.18 um (31,713 um2, a
fifth less than release 1.0's 39,417 um2), with 50 groups of spare cells for metal-only
changes (plan section "Release 2.0: the same block on a smaller outline"). From a clean
checkout of that commit, `make signoff` printed SIGNOFF PASS for releases 1.0, 1.1 and
2.0 and passed every own check on the three layouts (run 023), `signoff run
signoff/bert_rx_2_0.toml --release` passed with nothing open (run 024), and CI passed
(run 026). Release 2.0.1 replaces it for new integrations; the flow still rebuilds it
byte for byte.

Figures from runs 021 to 025 and 027 on the layout that commit `5038907` builds, against release
1.0's where they differ (runs/013 has the full comparison).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Starting utilization, outline | 60% within 0.5 points, 1.6:1, long edge west; die at most 32,000 um2 | 60.06%, die 140.832 x 225.18 um (31,713 um2, 1.599:1) | floorplan check (`--release 2.0`), sign-off `goals` |
| Setup and hold, sign-off, both modes, SS, TT, FF | no negative slack | setup +54.2 ps (func SS), hold +3.1 ps (FF) | sign-off `slack` |
| Global routing | no overflow before detailed routing | 0, 22.42% of the resources used (1.0: 16.90%) | flow log, runs/012 |
| Cycles per flit, trigger latency (bench, worst run) | at most 8.0, at most 17 | 8.00, 15.23 | sign-off `bench`, goals |
| Planted faults of the errored-lanes logic | each fails the bench | all four | sign-off `faults` |
| Equivalence, RTL and gate simulation | pass | pass; placed netlist equal to the patched RTL | sign-off `equiv`, `rtl`, `gatesim`; `make r2-equivalence-place` |
| core_clk and cfg_clk insertion, skew (routed, SS) | 350 ps, 80 ps | 274.6 ps, 37.7 ps | scripts/check_clocks.py |
| rx_clk insertion, capture skew; PHY lane table | 350 ps, 80 ps; within budget | at most 103.4 ps, at most 1.6 ps; all four lanes (doc/phy_lanes_2_0.rst) | scripts/check_clocks.py, scripts/phy_table.py |
| SLVT share of cells | at most 35% | 5.21% of 57,758 | scripts/check_slvt.py |
| Static IR drop per rail (SS) | at most 2% | 1.14% (VDD), 1.03% (VSS) | sign-off `ir` |
| Spare cells | about 1% of the cells, one group per 400 um2, scan flops on the chains | 500 cells in 50 groups, one per 402 um2; 50 spare flops in the core_clk chains of 636 or 637 | floorplan check, scan flush, doc/spare_cells_2_0.csv |
| Scan chains | core_clk chains at most 700 flops, every chain flushed | 21 chains of 10,884 flops, all flushed | floorplan check, scripts/check_scan.py |
| Coverage of lines and branches | at least 90% | 98.2%, 97.9% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| DRC | no violation in any window | none; all 345 windows checked, each at least once | sign-off `drc`, default draw and 51 seeds (runs 025 and 027), scripts/drc_windows.py |

## Release 1.1: targets and results

**Release 1.1 is commit `fc93014`, and it is signed off.** It adds ERRORED_LANES to
error-log record bits 312:309, made as an ECO on release 1.0's routed database
(eco/errored_lanes, plan section "Release 1.1: errored lanes"). From a clean checkout
of that commit, `make signoff` rebuilt release 1.0 byte for byte and release 1.1 from
it and printed SIGNOFF PASS for both (run 014), and `signoff run
signoff/bert_rx_1_1.toml --release` passed with nothing open (run 015).

Figures from runs 011, 014, 015 and 017 to 019 on the layout that commit `fc93014` builds
(the same files in each run). The outline, utilization and the synthesis of release 1.0
are as in the release 1.0 table below; the frozen check holds the outline.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup and hold, sign-off, both modes, SS, TT, FF | no negative slack | setup +53.9 ps (func SS), hold +6.9 ps (FF) | sign-off `slack` |
| Cells of release 1.0 moved | 0 | 0 | sign-off `frozen`, goal |
| Cells added | at most 196 (twice the change's 84 gates, plus repair) | 88 (84 gates, 4 buffers) | sign-off `frozen`, goal |
| Ports, pins, pin order, outline, clock trees, placement of 1.0 | unchanged but the 4 tie cells | unchanged | sign-off `frozen` |
| Cycles per flit, trigger latency (bench, worst run) | at most 8.0, at most 17 | 8.00, 15.23 | sign-off `bench`, goals |
| Equivalence, RTL and gate simulation | pass | pass; synthesized netlist equal to the patched RTL | sign-off `equiv`, `rtl`, `gatesim`; `make eco-equivalence-synth` |
| core_clk and cfg_clk insertion, skew (routed, SS) | 350 ps, 80 ps | 267.7 ps, 41.3 ps | scripts/check_clocks.py |
| rx_clk insertion, capture skew; PHY lane table | 350 ps, 80 ps; within budget | at most 100.2 ps, at most 1.5 ps; all four lanes, figures equal to 1.0's | scripts/check_clocks.py, scripts/phy_table.py |
| SLVT share of cells | at most 35% | 5.79% of 57,480 | scripts/check_slvt.py |
| Static IR drop per rail (SS) | at most 2% | 1.16% (VDD), 1.11% (VSS) | sign-off `ir` |
| Coverage of lines and branches | at least 90% | 98.2%, 97.9% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| DRC | no violation in any window | none; all 416 windows checked, each at least once | sign-off `drc`, default draw and 59 seeds (runs 017 to 019), scripts/drc_windows.py |

## Release 1.0: targets and results

**Release 1.0 is commit `8cfa969`, and it is signed off.** From a clean checkout of that
commit, `make signoff` printed SIGNOFF PASS and every own check passed (run 009), and
`signoff run signoff/bert_rx.toml --release` passed with nothing open (run 010). The RTL
is frozen at commit `3cf4e25`. Every figure below comes from runs 009 and 010 on the
layout of commit `8cfa969`, which the flow still rebuilds byte for byte.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells after synthesis (HISTOGRAM_BINS 13) | planned 50,000, at most 100,000 | 50,685 | sign-off `size` |
| Setup and hold, routed, flow's own timing | no negative slack | setup +44.2 ps (SS), hold +7.3 ps (FF) | flow report, ECO stage |
| Setup and hold, sign-off, both modes, SS, TT, FF | no negative slack | setup +53.9 ps (func SS), hold +6.9 ps (FF) | sign-off `slack` |
| Starting utilization, outline | 48%, 1.6:1, long edge west; die at most 39,418 um2 | 48.00%, die 156.978 x 251.10 um (39,417 um2) | floorplan check, sign-off `goals` |
| Cycles per flit (bench) | at most 8.0 | 8.00 | sign-off `bench`, goal |
| Trigger latency (bench, worst run) | at most 17 core cycles | 15.23 worst (nrz), 13.02 in the workload | sign-off `bench`, goal |
| core_clk and cfg_clk insertion, skew (routed, SS, SRAM clock pins included) | 350 ps, 80 ps | 267.7 ps, 41.3 ps | scripts/check_clocks.py |
| rx_clk insertion, capture skew (routed, SS) | 350 ps, 80 ps | at most 100.2 ps, at most 1.5 ps | scripts/check_clocks.py |
| Per-lane capture slack, skew and insertion, SS and FF | within budget | all four lanes | doc/phy_lanes.rst |
| SLVT share of cells | at most 35% | 5.79% | scripts/check_slvt.py |
| Static IR drop per rail (SS) | at most 2% | 1.16% (VDD), 1.11% (VSS) | sign-off `ir` |
| Coverage of lines and branches | at least 90% | 98.2%, 97.9% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Placed cells after routing | | 57,396 | sign-off `placement` |

All timing, power and IR figures through the SRAM macros rest on their typical-only
views and are estimates.

## What is closed and what is open

Closed: the specification and review table (with the findings 15 to 17 of release 1.1
and 18 to 21 of release 2.0), the full RTL, its reference model and bench (12 runs),
the constraints by mode, synthesis at the planned size, the floorplans of both outlines,
grids, scan, clock trees, routing and GDS, the ECO stage, the hand-off views with the
integration notes, the PHY lane tables and the spare-cell lists, releases 1.0, 1.1, 2.0
and 2.0.1 with their sign-off configurations and runs, the planted faults of the
errored-lanes logic and of each 2.0.1 mend, which the sign-off plants and the bench
catches, and DRC of every window of the release 1.1 and 2.0 layouts: the sign-off's drc
check runs the kit's deck on a fifth of the die's windows a run, drawn by its seed and
weighted so that windows of fill alone or under the SRAM macros are rarely drawn, and
runs 017 to 019 ran it with the default draw and 59 seeds until every one of the 416
windows of the 1.1 layout had been checked at least once, with no violation (runs/011),
and runs 025 and 027 the same for all 345 windows of the 2.0 layout (runs/013 and
runs/014).

Open: DRC of the release 2.0.1 layout has checked 325 of its 345 windows so far (run 031), with no violation; runs/015 lists the seeds that reach 18 of the other 20, and two windows have not yet been drawn by any probed seed. The release bars of 2.0.1 (`signoff run signoff/bert_rx_2_0_1.toml --release`) have not been run; its whole sign-off has (runs 030 and 032). Release 1.0's layout was checked by DRC on the 84 windows of its
default draw alone, as its release note says. The drc check does not judge the markers
of the 13 to 16 rules that stock blocks of the kit break too, and takes the SRAM macros
as black boxes. Known weaknesses: the SRAM views are typical only; the equivalence
proofs hold with scan_en at 0; mutant 9 shortens a lane's recovery in a way no check
from the ports can see; the locked limits give the lane budgets against the pin only in
mode `func`; the tiling of four slices is the block's proposal to chip integration; the
spare cells have not yet been used in a metal-only change. The core domain samples the
CTRL bits as levels, so a bit changed and changed back within one core_clk pause is not
seen (the specification says so). The bench's exact-sum test of SNAPSHOT with
CLEAR_COUNTERS runs in 1b/1b only and leaves JOIN_CYCLES, the per-lane counters and the
histograms out of its sums. The review findings 22 to 26 of the planned software
trigger (a metal-only change on the spare cells) wait for that change.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It first runs the model's self-test, rebuilds the cases, runs the unit benches and the
unknown-output check, builds the release 1.1 and 2.0.1 sources and runs the unit benches
on the 2.0.1 copy. Three lanes then run side by side (scripts/ci.py). One runs the
sign-off command's lock, design and bench checks on release 1.0, the unknown-output
check of releases 1.1 and 2.0.1, and release 2.0.1's lock, design, bench, mutants and
coverage checks. The second runs release 1.0's flow through placement with its own
checks, the equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout and the floorplan check. The third does the same for release 2.0.1. The
mutants and coverage of releases 1.0, 1.1 and 2.0 cannot change, since their RTL and
benches are frozen, so CI runs them on release 2.0.1, whose bench holds all of theirs.
`make bench` runs the top-level bench alone, `make views`, `make eco-views`, `make
r2-views` and `make r201-views` build the layouts and hand-off views of releases 1.0,
1.1, 2.0 and 2.0.1, and `make signoff` rebuilds all four from a clean checkout, runs the
whole sign-off of each (signoff/bert_rx.toml, signoff/bert_rx_1_1.toml,
signoff/bert_rx_2_0.toml, signoff/bert_rx_2_0_1.toml) and then the project's own checks
and the equivalence proofs of each.

The project needs the ASAP7 kit and the flow scripts' platform (through `$PDK_ROOT` and
`$FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout, the sign-off command `signoff`,
and the synthesis, layout, simulation and equivalence tools that tools/README.rst lists
with their versions and the steps they run. Every build result is made under `build/`.

## Where things are

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bert_rx` is the top |
| tb/ | top-level testbench, macro models, unknown-output bench, bench runner |
| model/ | Python reference model |
| tests/ | case generator, generated cases, unit benches, faults that the 2.0 and 2.0.1 sign-offs plant |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own |
| flow/ | layout scripts by stage |
| tools/ | tool-specific command lines and scripts |
| scripts/ | checks and build scripts |
| signoff/ | sign-off configurations of the four releases and the locked limits; a pending list only while an item is open |
| doc/ | plan (the specification), interface, integration notes, clock insertion and PHY lane tables of both outlines, spare-cell list, design review, release note |
| eco/ | changes to a released design: RTL and bench patches, and the layout steps of the ECO on release 1.0 |
| runs/ | run table and run records |
