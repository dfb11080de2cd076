# bert_rx

bert_rx is the receive-side error detector of one slice of a four-lane PCIe 6.0
bit-error-rate tester. It takes four forwarded-clock PHY lanes (64 GT/s in 1b/1b flit
mode, or 32 GT/s with 128b/130b), crosses them into a 1,125 MHz core clock, finds the
block and flit boundaries, compares every bit of every flit with golden reference flits,
checks CRC and FEC, counts bit, symbol and per-lane burst errors, logs errored flits,
captures raw words around a trigger and is programmed over AXI4-Lite. It is one flat
ASAP7 block with 15 SRAM macros and about 50,000 cells.

![bert_rx routed](doc/bert_rx_2_0_2_layout.png)

The picture is the routed layout of release 2.0.2, drawn by flow/picture.tcl at 0.5 um a
pixel without the supply straps (`make r202-layout-picture`). Releases 1.0 and 1.1 have
the larger outline of doc/bert_rx_layout.png.

**Release 2.0.2 is commit `5156677`, and it is signed off.** From a clean checkout of
that commit, `make signoff` printed SIGNOFF PASS with all 16 planted faults caught,
every own check passed and the layout came out byte for byte that of the first
sign-off (run 038), `signoff run signoff/bert_rx_2_0_2.toml --release` passed with
nothing open (run 041), and CI passed (run 039). Release 2.0.2 replaces release 2.0.1
for new integrations.

Release 2.0.2 is release 2.0.1 with two mends for core_clk pauses, laid out again on the
2.0 outline from the patched sources (eco/pause_fixes). A SNAPSHOT or CLEAR_COUNTERS
write is answered only after the core edge that takes the snapshot or clears the
counters, also when LOG_CLEAR is written with it, and every CTRL write waits until the
core domain has seen the new value, so that a CAPTURE_ARM written 0 and then 1 always
starts a capture and CHECK_EN written 0 and then 1 always restarts the reference search,
whether or not core_clk pauses. The bench has tests for both that fail on release 2.0.1,
and the sign-off plants each mend's removal as a fault. doc/release.rst says what each
release holds and what is estimated or unchecked.

`make signoff` builds and signs off the current release alone. The earlier releases keep
their sign-off configurations, patches and make steps, except the layout steps of
release 1.1's ECO on release 1.0's routed database (the scripts in eco/errored_lanes):
no current layout uses them, so they stay in the tree outside the build and CI. They run
at commit `14f3997`, where `make signoff` rebuilt and signed off releases 1.0, 1.1, 2.0
and 2.0.1 (run 032).

## Release 2.0.2: targets and results

Figures from runs 034 to 041 on the layout that commit `5156677` builds (runs/016 has
the records).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Trigger latency (bench, worst run) | at most 17 core cycles | 15.49 (nrz), 13.02 in the workload | sign-off `bench`, goal |
| Cycles per flit (bench) | at most 8.0 | 8.00 | sign-off `bench`, goal |
| Each mend's test fails on release 2.0.1 | fail on 2.0.1, pass on 2.0.2 | resets and clock_stop fail on 2.0.1, in the phases of both cases of the change and of both review findings; all twelve pass on 2.0.2 | bench, run 034 |
| Planted faults (both mends, the review findings, the 2.0.1 mends, errored lanes) | each fails the bench | all 16 | sign-off `faults` |
| Starting utilization, outline | 60% within 0.5 points, 1.6:1, long edge west; die at most 32,000 um2 | 60.21%, die 140.832 x 225.18 um (31,713 um2) | floorplan check (`--release 2.0`), sign-off `goals` |
| Setup and hold, sign-off, both modes, SS, TT, FF | no negative slack | setup +53.5 ps (func SS), hold +7.8 ps (FF) | sign-off `slack` |
| Global routing | no overflow before detailed routing | no edge short of tracks; 6 edges one track over the derated capacity in the last overflow report, with free tracks; detailed routing 0 violations | flow log |
| Equivalence, RTL and gate simulation | pass | pass; synthesized and placed netlists equal to the patched RTL | sign-off `equiv`, `rtl`, `gatesim`; `make pause-equivalence-synth`, `make r202-equivalence-place` |
| core_clk and cfg_clk insertion, skew (routed, SS) | 350 ps, 80 ps | 276.1 ps, 42.6 ps | scripts/check_clocks.py |
| rx_clk insertion, capture skew; PHY lane table | 350 ps, 80 ps; within budget | at most 107.3 ps, at most 3.0 ps; all four lanes (doc/phy_lanes_2_0_2.rst) | scripts/check_clocks.py, scripts/phy_table.py |
| SLVT share of cells | at most 35% | 5.68% of 58,779 | scripts/check_slvt.py |
| Static IR drop per rail (SS) | at most 2% | 1.14% (VDD), 1.03% (VSS) | sign-off `ir` |
| Spare cells | about 1% of the cells, one group per 400 um2, scan flops on the chains | 500 cells in 50 groups; 50 spare flops in the core_clk chains of 636 or 637 | floorplan check, scan flush, doc/spare_cells_2_0_2.csv |
| Scan chains | core_clk chains at most 700 flops, every chain flushed | 21 chains of 10,900 flops, all flushed | floorplan check, scripts/check_scan.py |
| Coverage of lines and branches | at least 90% | 98.1%, 97.7% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| DRC | no violation in any window | none; all 345 windows checked, each at least once (default draw and 47 seeds, run 040) | sign-off `drc`, scripts/drc_windows.py |

All timing, power and IR figures through the SRAM macros rest on their typical-only
views and are estimates.

## Earlier releases

| Release | Commit | Change | Sign-off | Setup, hold (sign-off) | IR drop VDD, VSS | DRC windows checked |
|---|---|---|---|---|---|---|
| 2.0.1 | `14f3997` | four mends at the ports | SIGNOFF PASS (runs 030, 032) | +58.2 ps, +6.2 ps | 1.15%, 1.03% | 325 of 345 (run 031) |
| 2.0 | `5038907` | release 1.1 on an outline a fifth smaller, with spare cells | SIGNOFF PASS, release bars passed (runs 023, 024) | +54.2 ps, +3.1 ps | 1.14%, 1.03% | all 345 (runs 025, 027) |
| 1.1 | `fc93014` | ERRORED_LANES in the error-log record, an ECO on release 1.0 | SIGNOFF PASS, release bars passed (runs 014, 015) | +53.9 ps, +6.9 ps | 1.16%, 1.11% | all 416 (runs 017 to 019) |
| 1.0 | `8cfa969` | the block, RTL frozen at `3cf4e25` | SIGNOFF PASS, release bars passed (runs 009, 010) | +53.9 ps, +6.9 ps | 1.16%, 1.11% | 84 of 416, its default draw |

Each release's figures come from the runs named, on the layout that its commit builds;
runs/ has the records and doc/release.rst the release notes.

## What is closed and what is open

Closed: the specification and review table, the full RTL, its reference model and bench
(12 runs), the constraints by mode, synthesis at the planned size, the floorplans of
both outlines, grids, scan, clock trees, routing and GDS, the ECO stage, the hand-off
views with the integration notes, the PHY lane tables and the spare-cell lists, releases
1.0, 1.1, 2.0, 2.0.1 and 2.0.2 with their sign-off configurations and runs, the planted
faults of the errored-lanes logic and of each mend, which the sign-off plants and the
bench catches, and DRC of every window of the release 1.1, 2.0 and 2.0.2 layouts
(runs/011, runs/014 and runs/016).

Open: DRC of the release 2.0.1 layout has checked 325 of its 345 windows (run 031), with
no violation. The release bars of 2.0.1 (`signoff run ... --release`) have not been run;
its whole sign-off has. Release 1.0's layout was checked by DRC on the 84 windows of its
default draw alone. The drc check does not judge the markers of the 13 to 16 rules that
stock blocks of the kit break too, and takes the SRAM macros as black boxes. Known
weaknesses: the SRAM views are typical only; the equivalence proofs hold with scan_en at
0; mutant 9 shortens a lane's recovery in a way no check from the ports can see; the
locked limits give the lane budgets against the pin only in mode `func`; the tiling of
four slices is the block's proposal to chip integration; the spare cells have not yet
been used in a metal-only change. The bench's exact-sum test of SNAPSHOT with
CLEAR_COUNTERS runs in 1b/1b only and leaves JOIN_CYCLES, the per-lane counters and the
histograms out of its sums. The 2.0.2 pause tests stop core_clk for 40 cycles each, see
a CHECK_EN restart through LOG_COUNT alone, read one histogram bin inside the pause, and
catch each planted fault at one point of their sweeps. The sweep of a core reset across
a CTRL write requires SLVERR only where the ports show that the core cannot yet have
seen the value (before 6.5 cfg cycles for the first write after a reset, before 0.5 for
a later one), takes the second pass of a first write to be as long as a later write, and
its check that a write answered before the reset is OKAY has been seen to fail only on a
bench copy that takes the write latency as 6 cycles shorter, not on a bad design. The
review findings 22 to 26 of the planned software trigger (a metal-only change on the
spare cells of release 2.0) wait for that change.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It first runs the model's self-test, rebuilds the cases, runs the unit benches and the
unknown-output check, builds the release 1.1, 2.0.1 and 2.0.2 sources and runs the unit
benches on the 2.0.2 copy. Three lanes then run side by side (scripts/ci.py). One runs
the sign-off command's lock, design and bench checks on release 1.0, the unknown-output
check of release 2.0.2, and release 2.0.2's lock, design, bench, mutants and coverage
checks. The second runs release 1.0's flow through placement with its own checks, the
equivalence of the placed netlist with the RTL, the early sign-off on the placed layout
and the floorplan check. The third does the same for release 2.0.2. The mutants and
coverage of the earlier releases cannot change, since their RTL and benches are frozen,
so CI runs them on release 2.0.2, whose bench holds all of theirs. `make bench` runs the
top-level bench alone, and `make r202-views` builds the layout and hand-off views of
release 2.0.2. `make signoff` rebuilds release 2.0.2 from a clean checkout, runs its
whole sign-off (signoff/bert_rx_2_0_2.toml) and then the project's own checks on its
layout, the equivalence proofs of its synthesized and placed netlists and the unit
benches of its patched copy. `make views`, `make r2-views` and `make r201-views` still
build releases 1.0, 2.0 and 2.0.1, with their own sign-off configurations in signoff/.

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
| tests/ | case generator, generated cases, unit benches, faults that the 2.0, 2.0.1 and 2.0.2 sign-offs plant |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own |
| flow/ | layout scripts by stage |
| tools/ | tool-specific command lines and scripts |
| scripts/ | checks and build scripts |
| signoff/ | sign-off configurations of the five releases and the locked limits; a pending list only while an item is open |
| doc/ | plan (the specification), interface, integration notes, clock insertion and PHY lane tables of both outlines, spare-cell list, design review, release note |
| eco/ | changes to a released design: RTL and bench patches, and the layout steps of the ECO on release 1.0, outside the build since release 2.0.2 |
| runs/ | run table and run records |
