# bert_rx

bert_rx is the receive-side error detector of one slice of a four-lane PCIe 6.0
bit-error-rate tester. It takes four forwarded-clock PHY lanes (64 GT/s in 1b/1b flit
mode, or 32 GT/s with 128b/130b), crosses them into a 1,125 MHz core clock, finds the
block and flit boundaries, compares every bit of every flit with golden reference flits,
checks CRC and FEC, counts bit, symbol and per-lane burst errors, logs errored flits,
captures raw words around a trigger and is programmed over AXI4-Lite. It is one flat
ASAP7 block with 15 SRAM macros and about 50,000 cells.

![bert_rx routed](doc/bert_rx_layout.png)

The picture is the routed layout of release 1.0, drawn by flow/picture.tcl at 0.5 um a
pixel without the supply straps (`make layout-picture`).

**Release 1.0 is commit `8cfa969`, and it is signed off.** From a clean checkout of that
commit, `make signoff` rebuilt the block from synthesis to GDS and the hand-off views,
the whole sign-off printed SIGNOFF PASS and every own check passed (run 009), and
`signoff run signoff/bert_rx.toml --release` passed with nothing open (run 010). The
commit after it adds only these records, this README, the tables' headers and the
documents' references to these runs. The RTL is frozen at commit `3cf4e25`. Every
figure below comes from runs 009 and 010 on the layout of commit `8cfa969`, which the
flow rebuilds byte for byte. doc/release.rst says what the release holds.

## Targets and results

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

Closed: the specification and review table, the full RTL, its reference model and
bench (12 runs), the constraints by mode, synthesis at the planned size, the floorplan
on the agreed outline, grid, scan, clock trees, routing and GDS, the ECO stage, the
hand-off views with the integration notes and the PHY lane table, and the release runs
above. The growth from synthesis to routing is broken down in runs/007; hold buffers
fell from 10,569 to 2,070.

Open: nothing fails a check, and signoff/ holds no pending list. Known weaknesses: the
SRAM views are typical only; the placed netlist's equivalence is proved with scan_en at
0; mutant 9 shortens a lane's recovery in a way no check from the ports can see, and
mutants 90, 97 and 100 change no register but stay survivors in the check's own count;
the locked limits give the lane budgets against the pin only in mode `func`; the tiling
of four slices is the block's proposal to chip integration. doc/release.rst lists what
is estimated or unchecked.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
unit benches, the unknown-output check, the flow through placement with its own
checks, the equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout and the floorplan check. `make bench` runs the top-level bench alone,
`make views` builds the layout and the hand-off views, and `make signoff` rebuilds
everything, runs the whole sign-off and then the project's own checks.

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
| tests/ | case generator, generated cases, unit benches |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own |
| flow/ | layout scripts by stage |
| tools/ | tool-specific command lines and scripts |
| scripts/ | checks and build scripts |
| signoff/ | sign-off configuration and locked limits; a pending list only while an item is open |
| doc/ | plan (the specification), interface, integration notes, clock insertion and PHY lane tables, design review, release note |
| runs/ | run table and run records |
