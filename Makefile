# bert_rx build: synthesis, the layout to GDS and the hand-off views

FLOW := build/flow
SOURCES := rtl/bert_rx_pkg.sv $(filter-out rtl/bert_rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAMP := python3 scripts/stamp.py

include tools/tools.mk

.PHONY: synth equivalence-synth floorplan pdn scan place equivalence-place cts global-route route final eco gds views \
  abstract-selftest check-floorplan check-floorplan-selftest

# Each stage runs again only when the content of its inputs changed; a stage's stamp stands for all
# that came before it.
synth:
	@mkdir -p $(FLOW)/synth
	$(STAMP) $(FLOW)/synth.stamp --inputs $(SOURCES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	  --outputs $(FLOW)/synth/bert_rx.v --log $(FLOW)/synth/synth.log -- $(SYNTH)
	$(STAMP) $(FLOW)/units.stamp --inputs $(FLOW)/synth.stamp scripts/unit_cells.py \
	  --outputs $(FLOW)/synth/units.rst --log $(FLOW)/synth/units.log -- $(SYNTH_UNITS) \
	  "&&" python3 scripts/unit_cells.py $(FLOW)/synth/unit_usage.txt $(FLOW)/synth/cell_usage.txt \
	  ">" $(FLOW)/synth/units.rst
	@cat $(FLOW)/synth/results.txt $(FLOW)/synth/units.rst

equivalence-synth: synth
	$(EQUIVALENCE_SYNTH)

floorplan: synth
	@mkdir -p $(FLOW)/layout
	$(STAMP) $(FLOW)/floorplan.stamp --inputs $(FLOW)/synth.stamp $(CONSTRAINTS) flow/setup.tcl flow/floorplan.tcl \
	  --outputs $(FLOW)/layout/2_floorplan.odb $(FLOW)/layout/2_floorplan.def --log $(FLOW)/layout/2_floorplan.log \
	  -- FLOW_INPUT=$(FLOW)/synth/bert_rx.v FLOW_OUTPUT=$(FLOW)/layout/2_floorplan $(LAYOUT) flow/floorplan.tcl

pdn: floorplan
	$(STAMP) $(FLOW)/pdn.stamp --inputs $(FLOW)/floorplan.stamp flow/pdn.tcl \
	  --outputs $(FLOW)/layout/3_pdn.odb $(FLOW)/layout/3_pdn.def --log $(FLOW)/layout/3_pdn.log \
	  -- FLOW_INPUT=$(FLOW)/layout/2_floorplan.odb FLOW_OUTPUT=$(FLOW)/layout/3_pdn $(LAYOUT) flow/pdn.tcl

scan: pdn
	$(STAMP) $(FLOW)/scan.stamp --inputs $(FLOW)/pdn.stamp flow/scan.tcl \
	  --outputs $(FLOW)/layout/4_scan.odb $(FLOW)/layout/4_scan.def --log $(FLOW)/layout/4_scan.log \
	  -- FLOW_INPUT=$(FLOW)/layout/3_pdn.odb FLOW_OUTPUT=$(FLOW)/layout/4_scan $(LAYOUT) flow/scan.tcl

# Scan chains are stitched by location after global placement. The clock-tree stage then regroups each chain
# by clock leaf and writes the final order to scan_chains_cts.txt for the flush simulation.
place: scan
	$(STAMP) $(FLOW)/global_place.stamp --inputs $(FLOW)/scan.stamp flow/global_place.tcl \
	  --outputs $(FLOW)/layout/5_1_global_place.odb $(FLOW)/layout/5_1_global_place.def \
	  --log $(FLOW)/layout/5_1_global_place.log \
	  -- FLOW_INPUT=$(FLOW)/layout/4_scan.odb FLOW_OUTPUT=$(FLOW)/layout/5_1_global_place \
	  $(LAYOUT_PLACE) flow/global_place.tcl
	$(STAMP) $(FLOW)/stitch.stamp --inputs $(FLOW)/global_place.stamp flow/stitch.tcl \
	  --outputs $(FLOW)/layout/5_2_stitch.odb $(FLOW)/layout/5_2_stitch.def $(FLOW)/layout/scan_chains.txt \
	  --log $(FLOW)/layout/5_2_stitch.log \
	  -- FLOW_INPUT=$(FLOW)/layout/5_1_global_place.odb FLOW_OUTPUT=$(FLOW)/layout/5_2_stitch \
	  FLOW_CHAINS=$(FLOW)/layout/scan_chains.txt $(LAYOUT) flow/stitch.tcl
	$(STAMP) $(FLOW)/place.stamp --inputs $(FLOW)/stitch.stamp flow/place.tcl flow/report.tcl \
	  --outputs $(FLOW)/layout/5_place.odb $(FLOW)/layout/5_place.def $(FLOW)/layout/5_place.v \
	  --log $(FLOW)/layout/5_place.log \
	  -- FLOW_INPUT=$(FLOW)/layout/5_2_stitch.odb FLOW_OUTPUT=$(FLOW)/layout/5_place FLOW_REPORTS=$(FLOW)/layout/reports \
	  $(LAYOUT_PLACE) flow/place.tcl
	$(STAMP) $(FLOW)/picture.stamp --inputs $(FLOW)/place.stamp flow/picture.tcl \
	  --outputs $(FLOW)/layout/5_place.png --log $(FLOW)/layout/5_place_picture.log \
	  -- FLOW_INPUT=$(FLOW)/layout/5_place.def FLOW_PICTURE=$(FLOW)/layout/5_place.png $(PICTURE) flow/picture.tcl
	@cat $(FLOW)/layout/reports/5_place_clocks.txt

equivalence-place: place
	$(EQUIVALENCE_PLACE)

cts: place
	$(STAMP) $(FLOW)/cts.stamp --inputs $(FLOW)/place.stamp flow/cts.tcl flow/report.tcl \
	  --outputs $(FLOW)/layout/6_cts.odb $(FLOW)/layout/6_cts.def $(FLOW)/layout/scan_chains_cts.txt \
	  --log $(FLOW)/layout/6_cts.log \
	  -- FLOW_INPUT=$(FLOW)/layout/5_place.odb FLOW_OUTPUT=$(FLOW)/layout/6_cts FLOW_REPORTS=$(FLOW)/layout/reports \
	  FLOW_CHAINS=$(FLOW)/layout/scan_chains.txt FLOW_CHAINS_OUT=$(FLOW)/layout/scan_chains_cts.txt \
	  $(LAYOUT) flow/cts.tcl
	@cat $(FLOW)/layout/reports/6_cts_clocks.txt $(FLOW)/layout/reports/6_cts_clock_trees.txt

# Global routing stops the run on any overflow, and on timing too far from met for detailed routing.
global-route: cts
	$(STAMP) $(FLOW)/global_route.stamp --inputs $(FLOW)/cts.stamp flow/global_route.tcl flow/report.tcl \
	  --outputs $(FLOW)/layout/7_global_route.odb $(FLOW)/layout/7_global_route.def \
	  $(FLOW)/layout/7_global_route.guide --log $(FLOW)/layout/7_global_route.log \
	  -- FLOW_INPUT=$(FLOW)/layout/6_cts.odb FLOW_OUTPUT=$(FLOW)/layout/7_global_route \
	  FLOW_REPORTS=$(FLOW)/layout/reports FLOW_CLOCK_TREE=1 $(LAYOUT_PLACE) flow/global_route.tcl
	@cat $(FLOW)/layout/reports/7_global_route_clocks.txt

route: global-route
	$(STAMP) $(FLOW)/route.stamp --inputs $(FLOW)/global_route.stamp flow/route.tcl \
	  --outputs $(FLOW)/layout/8_route.odb $(FLOW)/layout/8_route.def --log $(FLOW)/layout/8_route.log \
	  -- FLOW_INPUT=$(FLOW)/layout/7_global_route.odb \
	  FLOW_OUTPUT=$(FLOW)/layout/8_route FLOW_REPORTS=$(FLOW)/layout/reports FLOW_CLOCK_TREE=1 \
	  $(LAYOUT_PLACE) flow/route.tcl

final: route
	@mkdir -p $(FLOW)/routed
	$(STAMP) $(FLOW)/final.stamp --inputs $(FLOW)/route.stamp flow/final.tcl flow/report.tcl \
	  --outputs $(FLOW)/routed/bert_rx.odb $(FLOW)/routed/bert_rx.def $(FLOW)/routed/bert_rx.v \
	  $(FLOW)/routed/bert_rx_slow.spef $(FLOW)/routed/bert_rx_fast.spef --log $(FLOW)/routed/final.log \
	  -- FLOW_INPUT=$(FLOW)/layout/8_route.odb FLOW_FINAL=$(FLOW)/routed FLOW_REPORTS=$(FLOW)/layout/reports \
	  FLOW_CLOCK_TREE=1 $(LAYOUT) flow/final.tcl
	@cat $(FLOW)/layout/reports/9_final_clocks.txt $(FLOW)/layout/reports/9_final_clock_trees.txt

# The ECO repairs the hold and slew misses that the extracted routed design still has, and routes only the
# touched nets again. With nothing to repair it writes the design unchanged. Its result in final/ is what the
# GDS, the views and sign-off take.
eco: final
	@mkdir -p $(FLOW)/final
	$(STAMP) $(FLOW)/eco.stamp --inputs $(FLOW)/final.stamp flow/eco.tcl flow/report.tcl \
	  --outputs $(FLOW)/final/bert_rx.odb $(FLOW)/final/bert_rx.def $(FLOW)/final/bert_rx.v \
	  $(FLOW)/final/bert_rx_slow.spef $(FLOW)/final/bert_rx_fast.spef --log $(FLOW)/final/eco.log \
	  -- FLOW_INPUT=$(FLOW)/routed/bert_rx.odb FLOW_SPEF_DIR=$(FLOW)/routed FLOW_FINAL=$(FLOW)/final \
	  FLOW_REPORTS=$(FLOW)/layout/reports FLOW_CLOCK_TREE=1 $(LAYOUT_PLACE) flow/eco.tcl
	$(STAMP) $(FLOW)/final_picture.stamp --inputs $(FLOW)/eco.stamp flow/picture.tcl \
	  --outputs $(FLOW)/final/bert_rx.png --log $(FLOW)/final/picture.log \
	  -- FLOW_INPUT=$(FLOW)/final/bert_rx.def FLOW_PICTURE=$(FLOW)/final/bert_rx.png $(PICTURE) flow/picture.tcl
	@cat $(FLOW)/layout/reports/10_eco.txt $(FLOW)/layout/reports/10_eco_clocks.txt

# The SRAM macros have no layout, so the GDS keeps them as empty cells of their own name.
gds: eco
	$(STAMP) $(FLOW)/gds.stamp --inputs $(FLOW)/eco.stamp flow/gds.py \
	  --outputs $(FLOW)/final/bert_rx.gds --log $(FLOW)/final/gds.log \
	  -- klayout -zz -r flow/gds.py -rd def=$(FLOW)/final/bert_rx.def -rd gds=$(FLOW)/final/bert_rx.gds

# Hand-off views. Each timing model is written in a session that loads its own corner alone, because with
# several loaded the fast model takes the slow clock-to-output. The models come from the functional
# constraints with every set_driving_cell removed, not only those of the clock ports, because the chip
# times its own driver into every input pin of the model. The present writer gives the same model with
# them, but one that counts a driving cell puts the clock port's into every arc and the data ports' into
# their setup and hold. The SDC of each mode keeps its driving cells, as the block was signed off with them.
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
views: gds
	@mkdir -p $(VIEWS)/sdc
	for file in $(CONSTRAINTS); do sed '/set_driving_cell/d' $$file > $(VIEWS)/sdc/$$(basename $$file); done
	cp $(FLOW)/final/bert_rx.gds $(FLOW)/final/bert_rx.v $(FLOW)/final/bert_rx_slow.spef \
	  $(FLOW)/final/bert_rx_fast.spef $(VIEWS)/
	cp $(FLOW)/final/bert_rx_slow.spef $(VIEWS)/bert_rx_typical.spef
	$(foreach corner,$(VIEW_CORNERS),$(STAMP) $(FLOW)/views_$(corner).stamp \
	  --inputs $(FLOW)/eco.stamp flow/views.tcl $(CONSTRAINTS) \
	  --outputs $(VIEWS)/bert_rx_$(corner).lib --log $(VIEWS)/bert_rx_$(corner).log \
	  -- FLOW_INPUT=$(FLOW)/final/bert_rx.odb FLOW_CORNERS=$(corner) FLOW_CLOCK_TREE=1 \
	  FLOW_SDC=$(VIEWS)/sdc/bert_rx_func.sdc FLOW_SPEF_DIR=$(VIEWS) \
	  FLOW_LIBERTY=$(VIEWS)/bert_rx_$(corner).lib $(LAYOUT) flow/views.tcl &&) true
	$(foreach mode,$(VIEW_MODES),$(STAMP) $(FLOW)/views_$(mode).stamp \
	  --inputs $(FLOW)/eco.stamp flow/views.tcl $(CONSTRAINTS) \
	  --outputs $(VIEWS)/bert_rx_$(mode).sdc --log $(VIEWS)/bert_rx_$(mode).log \
	  -- FLOW_INPUT=$(FLOW)/final/bert_rx.odb FLOW_CLOCK_TREE=1 FLOW_SDC=constraints/bert_rx_$(mode).sdc \
	  FLOW_SPEF_DIR=$(VIEWS) FLOW_SDC_OUT=$(VIEWS)/bert_rx_$(mode).sdc $(LAYOUT) flow/views.tcl &&) true
	$(STAMP) $(FLOW)/views_abstract.stamp --inputs $(FLOW)/eco.stamp flow/views.tcl \
	  --outputs $(VIEWS)/bert_rx.lef --log $(VIEWS)/bert_rx_abstract.log \
	  -- FLOW_INPUT=$(FLOW)/final/bert_rx.odb FLOW_LEF=$(VIEWS)/bert_rx.lef $(LAYOUT) flow/views.tcl
	python3 scripts/check_abstract.py $(VIEWS)/bert_rx.lef
	@ls -l $(VIEWS)

# The abstract check must fail on a copy of the LEF without its M5 obstructions.
abstract-selftest: views
	sed -e '/^  OBS/,/^  END/{/LAYER M5 /d}' $(VIEWS)/bert_rx.lef > $(VIEWS)/abstract_mutant.lef
	! cmp -s $(VIEWS)/bert_rx.lef $(VIEWS)/abstract_mutant.lef
	! python3 scripts/check_abstract.py $(VIEWS)/abstract_mutant.lef
	@echo "abstract-selftest: the check failed on the LEF without M5 obstructions as it should"

check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/layout/4_scan.def $(FLOORPLAN_PLACED)

# The check must fail on a copy of the placed design with the capture SRAMs turned to face east and
# rx_clk0 moved to the south edge, on one with a flop cut out of its scan chain, on a floorplan without the
# histograms of two lanes (about 1% less utilization) and on a die one site wider.
check-floorplan-selftest: place
	sed -e '/u_capture.u_ram fakeram_256x64/s/) N ;/) FN ;/' \
	  -e '/- rx_clk0 /,/;/s/+ FIXED ( [0-9]* [0-9]* ) N/+ FIXED ( 80000 0 ) N/' \
	  $(FLOW)/layout/5_place.def > $(FLOW)/layout/mutant.def
	! cmp -s $(FLOW)/layout/5_place.def $(FLOW)/layout/mutant.def
	! python3 scripts/check_floorplan.py --floorplan $(FLOW)/layout/4_scan.def $(FLOW)/layout/mutant.def
	sed -e '0,/( [^ ]* SI )/s/( [^ ]* SI )//' $(FLOW)/layout/5_place.def > $(FLOW)/layout/chain_mutant.def
	! cmp -s $(FLOW)/layout/5_place.def $(FLOW)/layout/chain_mutant.def
	! python3 scripts/check_floorplan.py --floorplan $(FLOW)/layout/4_scan.def $(FLOW)/layout/chain_mutant.def
	sed -e '/g_histogram\\\[[23]\\\]/d' $(FLOW)/layout/4_scan.def > $(FLOW)/layout/utilization_mutant.def
	! cmp -s $(FLOW)/layout/4_scan.def $(FLOW)/layout/utilization_mutant.def
	! python3 scripts/check_floorplan.py --floorplan $(FLOW)/layout/utilization_mutant.def $(FLOW)/layout/5_place.def
	sed -e 's/^DIEAREA ( 0 0 ) ( 156978 /DIEAREA ( 0 0 ) ( 157032 /' $(FLOW)/layout/5_place.def > $(FLOW)/layout/outline_mutant.def
	! cmp -s $(FLOW)/layout/5_place.def $(FLOW)/layout/outline_mutant.def
	! python3 scripts/check_floorplan.py --floorplan $(FLOW)/layout/4_scan.def $(FLOW)/layout/outline_mutant.def
	@echo "check-floorplan-selftest: the check failed on all four mutants as it should"

# Verification and integration

.PHONY: ci bench cases cases-check signoff-ci signoff-ci-1-1 eco-check-x signoff-early

ci:
	python3 scripts/ci.py

bench:
	python3 tb/run_bench.py -j 4

cases:
	python3 tests/gen_cases.py

# The committed cases must be what the generator makes from the committed model.
cases-check:
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r --exclude README.rst tests/cases build/cases

# Release 1.0's mutants and coverage cannot change, since its RTL and bench are frozen, so CI runs those
# two checks on the current release, whose bench holds all of 1.0's.
signoff-ci:
	signoff run signoff/bert_rx.toml --only lock,design,bench -j 4 --out build/signoff/ci

signoff-ci-1-1: eco-source
	signoff run signoff/bert_rx_1_1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_1_1

eco-check-x: eco-source
	$(MAKE) check-x CHECKS=build/checks_1_1 CHECK_RTL=$(ECO_SOURCE)/rtl

signoff-early: place
	signoff run signoff/bert_rx.toml --early $(FLOW)/layout/5_place.def -j 4 --out build/signoff/early

# Placed-design checks for CI: every endpoint constrained, no constraint that matches nothing, macros
# legal and fixed, every supply pin connected.
check-place: place
	FLOW_INPUT=$(FLOW)/layout/5_place.odb $(LAYOUT) flow/check_place.tcl > $(FLOW)/layout/check_place.log 2>&1 || true
	python3 scripts/check_place_log.py $(FLOW)/layout/check_place.log

# Own checks of the targets that the sign-off command does not measure. They judge release 1.0's layout
# unless the variables below name another. Release 1.1 keeps 1.0's clock tree and scan chains; release 2.0
# names its own.

CHECKS := build/checks
LAYOUT_DIR := $(FLOW)
CHECK_RTL := rtl
FLOORPLAN_PLACED := $(FLOW)/layout/5_place.def
PHY_TABLE := doc/phy_lanes.rst
CLOCK_TABLE := doc/clock_insertion.rst
CTS_ODB := $(FLOW)/layout/6_cts.odb
SCAN_CHAINS := $(FLOW)/layout/scan_chains_cts.txt
LAYOUT_SOURCES := rtl constraints tools/synth.tcl $(addprefix flow/,setup.tcl floorplan.tcl pdn.tcl scan.tcl \
  global_place.tcl stitch.tcl place.tcl cts.tcl global_route.tcl route.tcl final.tcl eco.tcl report.tcl)
ROUTED_CORNERS := slow typical fast
CLOCK_DUMPS := $(foreach corner,slow fast,$(CHECKS)/clocks/cts_$(corner).txt) \
  $(foreach corner,$(ROUTED_CORNERS),$(CHECKS)/clocks/final_$(corner).txt)

.PHONY: check-slvt check-slvt-selftest clock-dumps check-clocks check-clocks-selftest phy-table phy-table-selftest \
  clock-table clock-table-selftest check-scan check-scan-selftest floorplan-picture layout-picture own-checks \
  signoff

check-slvt: eco
	python3 scripts/check_slvt.py $(LAYOUT_DIR)/final/bert_rx.def

check-slvt-selftest: eco
	python3 scripts/check_slvt.py $(LAYOUT_DIR)/final/bert_rx.def --selftest $(CHECKS)/slvt

# One corner a session: the clock-tree database with placement estimates, the routed one with its own parasitics.
# TT takes the SS parasitics, because the kit has one set of extraction rules.
clock-dumps: eco
	@mkdir -p $(CHECKS)/clocks
	$(foreach corner,slow fast,FLOW_INPUT=$(CTS_ODB) FLOW_CORNERS=$(corner) \
	  FLOW_SDC=constraints/bert_rx_func.sdc FLOW_DUMP=$(CHECKS)/clocks/cts_$(corner).txt \
	  $(LAYOUT) flow/clock_dump.tcl > $(CHECKS)/clocks/cts_$(corner).log &&) true
	$(foreach corner,$(ROUTED_CORNERS),FLOW_INPUT=$(LAYOUT_DIR)/final/bert_rx.odb FLOW_CORNERS=$(corner) \
	  FLOW_SDC=constraints/bert_rx_func.sdc FLOW_SPEF=$(LAYOUT_DIR)/final/bert_rx_$(subst typical,slow,$(corner)).spef \
	  FLOW_DUMP=$(CHECKS)/clocks/final_$(corner).txt $(LAYOUT) flow/clock_dump.tcl > $(CHECKS)/clocks/final_$(corner).log &&) true

check-clocks: clock-dumps
	python3 scripts/check_clocks.py $(CLOCK_DUMPS) --table $(CHECKS)/clocks/clocks.txt

check-clocks-selftest: clock-dumps
	python3 scripts/check_clocks.py $(CHECKS)/clocks/final_slow.txt --selftest $(CHECKS)/clocks/selftest

phy-table: clock-dumps
	python3 scripts/phy_table.py $(CHECKS)/clocks/final_slow.txt $(CHECKS)/clocks/final_fast.txt --out $(PHY_TABLE) \
	  --sources $(LAYOUT_SOURCES)

phy-table-selftest: clock-dumps
	python3 scripts/phy_table.py $(CHECKS)/clocks/final_slow.txt $(CHECKS)/clocks/final_fast.txt --selftest $(CHECKS)/phy

clock-table: clock-dumps
	python3 scripts/clock_table.py $(foreach corner,$(ROUTED_CORNERS),$(CHECKS)/clocks/final_$(corner).txt) \
	  --out $(CLOCK_TABLE) --sources $(LAYOUT_SOURCES)

clock-table-selftest: clock-dumps
	python3 scripts/clock_table.py $(foreach corner,$(ROUTED_CORNERS),$(CHECKS)/clocks/final_$(corner).txt) \
	  --selftest $(CHECKS)/clock_table

check-scan: eco
	python3 scripts/check_scan.py $(LAYOUT_DIR)/final/bert_rx.v $(SCAN_CHAINS) --build $(CHECKS)/scan

check-scan-selftest: eco
	python3 scripts/check_scan.py $(LAYOUT_DIR)/final/bert_rx.v $(SCAN_CHAINS) --build $(CHECKS)/scan \
	  --selftest

# The README's small picture of the routed layout, at 0.5 um a pixel
layout-picture: eco
	FLOW_INPUT=$(FLOW)/final/bert_rx.def FLOW_PICTURE=doc/bert_rx_layout.png FLOW_PICTURE_RESOLUTION=0.5 \
	  $(PICTURE) flow/picture.tcl

# Each unit's cells in a colour of their own on the final placement, with the macros named
floorplan-picture: eco
	klayout -zz -r flow/floorplan_picture.py -rd def=$(FLOW)/final/bert_rx.def -rd png=doc/bert_rx_floorplan.png

own-checks: check-floorplan check-slvt check-clocks phy-table clock-table check-x check-scan

# Everything from a clean checkout for the current release, 2.0.2: its layout and views, its whole sign-off,
# the own checks on the layout, the equivalence of the synthesized and placed netlists with the patched RTL,
# which closes the proof from the final netlist to the RTL that the sign-off's rtl check leaves partly to
# random runs, and the unit benches of the patched copy. Every part runs even when one fails, and the
# target fails if any did. The earlier releases keep their own sign-off configurations and steps.
signoff: r202-views
	status=0; \
	signoff run signoff/bert_rx_2_0_2.toml -j 8 --record --out build/signoff/bert_rx_2_0_2 || status=1; \
	$(MAKE) -k r202-own-checks r202-equivalence-place r202-spare-list pause-equivalence-synth pause-unit || status=1; \
	exit $$status

# Release 1.1: errored lanes in the error-log record, an ECO on release 1.0's routed database. The frozen
# sources stay as they are; the change patches a copy of them, which later releases start from, and
# synthesizes it. Its layout steps on the routed database (the scripts in eco/errored_lanes) are not part
# of this build, since no current layout uses them.

ECO_CHANGE := eco/errored_lanes
ECO_SOURCE := build/eco/src
ECO_FLOW := build/eco/flow
ECO_SOURCES := $(patsubst %,$(ECO_SOURCE)/%,$(SOURCES))

.PHONY: eco-source eco-synth eco-equivalence-synth

# The patched copy of the RTL, the testbench, the model and the case generator, with the cases the
# patched generator writes.
eco-source:
	@mkdir -p build/eco
	$(STAMP) build/eco/source.stamp --inputs $(SOURCES) $(sort $(wildcard tb/*.sv tb/*.py tb/*.f tb/models/*)) \
	  model/bert_model.py tests/gen_cases.py $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/bench.patch \
	  --outputs $(ECO_SOURCES) $(ECO_SOURCE)/tests/cases/workload/script.txt --log build/eco/source.log \
	  -- rm -rf $(ECO_SOURCE) "&&" mkdir -p $(ECO_SOURCE)/tests "&&" cp -r rtl tb model $(ECO_SOURCE)/ \
	  "&&" cp tests/gen_cases.py $(ECO_SOURCE)/tests/ "&&" cd $(ECO_SOURCE) \
	  "&&" patch -p1 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_CHANGE)/rtl.patch \
	  "&&" patch -p1 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_CHANGE)/bench.patch \
	  "&&" python3 tests/gen_cases.py

eco-synth: eco-source
	@mkdir -p $(ECO_FLOW)/synth
	$(STAMP) $(ECO_FLOW)/synth.stamp --inputs build/eco/source.stamp $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	  --outputs $(ECO_FLOW)/synth/bert_rx.v --log $(ECO_FLOW)/synth/synth.log -- $(ECO_SYNTH)
	@cat $(ECO_FLOW)/synth/results.txt

eco-equivalence-synth: eco-synth
	$(ECO_EQUIVALENCE_SYNTH)

# Release 2.0: the function of release 1.1 (its patched, synthesized netlist) on a new outline sized at 60%
# starting utilization, with spare cells. The stage scripts are release 1.0's but for the floorplan, the
# grid and the spare cells, which have 2.0 scripts of their own.

R2_RELEASE := 2.0
R2_NAME := $(subst .,_,$(R2_RELEASE))
R2 := build/flow_$(R2_NAME)
R2_LAYOUT := $(R2)/layout
R2_SOURCE_GOAL := eco-source
R2_SOURCE := $(ECO_SOURCE)
R2_SOURCES := $(patsubst %,$(R2_SOURCE)/%,$(SOURCES))
R2_PATCHES := $(ECO_CHANGE)/rtl.patch
R2_SYNTH_GOAL := eco-synth
R2_SYNTH := $(ECO_FLOW)

.PHONY: r2-floorplan r2-pdn r2-scan r2-place r2-cts r2-global-route r2-route r2-final r2-eco

r2-floorplan: $(R2_SYNTH_GOAL)
	@mkdir -p $(R2_LAYOUT)
	$(STAMP) $(R2)/floorplan.stamp --inputs $(R2_SYNTH)/synth.stamp $(CONSTRAINTS) flow/setup.tcl flow/floorplan_2_0.tcl \
	  --outputs $(R2_LAYOUT)/2_floorplan.odb $(R2_LAYOUT)/2_floorplan.def --log $(R2_LAYOUT)/2_floorplan.log \
	  -- FLOW_INPUT=$(R2_SYNTH)/synth/bert_rx.v FLOW_OUTPUT=$(R2_LAYOUT)/2_floorplan $(LAYOUT) flow/floorplan_2_0.tcl

r2-pdn: r2-floorplan
	$(STAMP) $(R2)/pdn.stamp --inputs $(R2)/floorplan.stamp flow/pdn_2_0.tcl \
	  --outputs $(R2_LAYOUT)/3_pdn.odb $(R2_LAYOUT)/3_pdn.def --log $(R2_LAYOUT)/3_pdn.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/2_floorplan.odb FLOW_OUTPUT=$(R2_LAYOUT)/3_pdn $(LAYOUT) flow/pdn_2_0.tcl

r2-scan: r2-pdn
	$(STAMP) $(R2)/scan.stamp --inputs $(R2)/pdn.stamp flow/scan.tcl \
	  --outputs $(R2_LAYOUT)/4_scan.odb $(R2_LAYOUT)/4_scan.def --log $(R2_LAYOUT)/4_scan.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/3_pdn.odb FLOW_OUTPUT=$(R2_LAYOUT)/4_scan $(LAYOUT) flow/scan.tcl

# Spare cells go in after global placement and before the chain stitching, which takes the spare flops
# into the core_clk chains like any other.
r2-place: r2-scan
	$(STAMP) $(R2)/global_place.stamp --inputs $(R2)/scan.stamp flow/global_place.tcl \
	  --outputs $(R2_LAYOUT)/5_1_global_place.odb $(R2_LAYOUT)/5_1_global_place.def \
	  --log $(R2_LAYOUT)/5_1_global_place.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/4_scan.odb FLOW_OUTPUT=$(R2_LAYOUT)/5_1_global_place \
	  $(LAYOUT_PLACE) flow/global_place.tcl
	$(STAMP) $(R2)/spares.stamp --inputs $(R2)/global_place.stamp flow/spares.tcl \
	  --outputs $(R2_LAYOUT)/5_1_spares.odb $(R2_LAYOUT)/5_1_spares.def $(R2_LAYOUT)/spare_cells.txt \
	  --log $(R2_LAYOUT)/5_1_spares.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/5_1_global_place.odb FLOW_OUTPUT=$(R2_LAYOUT)/5_1_spares \
	  FLOW_SPARES=$(R2_LAYOUT)/spare_cells.txt $(LAYOUT) flow/spares.tcl
	$(STAMP) $(R2)/stitch.stamp --inputs $(R2)/spares.stamp flow/stitch.tcl \
	  --outputs $(R2_LAYOUT)/5_2_stitch.odb $(R2_LAYOUT)/5_2_stitch.def $(R2_LAYOUT)/scan_chains.txt \
	  --log $(R2_LAYOUT)/5_2_stitch.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/5_1_spares.odb FLOW_OUTPUT=$(R2_LAYOUT)/5_2_stitch \
	  FLOW_CHAINS=$(R2_LAYOUT)/scan_chains.txt $(LAYOUT) flow/stitch.tcl
	$(STAMP) $(R2)/place.stamp --inputs $(R2)/stitch.stamp flow/place.tcl flow/report.tcl \
	  --outputs $(R2_LAYOUT)/5_place.odb $(R2_LAYOUT)/5_place.def $(R2_LAYOUT)/5_place.v \
	  --log $(R2_LAYOUT)/5_place.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/5_2_stitch.odb FLOW_OUTPUT=$(R2_LAYOUT)/5_place FLOW_REPORTS=$(R2_LAYOUT)/reports \
	  $(LAYOUT_PLACE) flow/place.tcl
	$(STAMP) $(R2)/picture.stamp --inputs $(R2)/place.stamp flow/picture.tcl \
	  --outputs $(R2_LAYOUT)/5_place.png --log $(R2_LAYOUT)/5_place_picture.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/5_place.def FLOW_PICTURE=$(R2_LAYOUT)/5_place.png $(PICTURE) flow/picture.tcl
	@cat $(R2_LAYOUT)/reports/5_place_clocks.txt

r2-cts: r2-place
	$(STAMP) $(R2)/cts.stamp --inputs $(R2)/place.stamp flow/cts.tcl flow/report.tcl \
	  --outputs $(R2_LAYOUT)/6_cts.odb $(R2_LAYOUT)/6_cts.def $(R2_LAYOUT)/scan_chains_cts.txt \
	  --log $(R2_LAYOUT)/6_cts.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/5_place.odb FLOW_OUTPUT=$(R2_LAYOUT)/6_cts FLOW_REPORTS=$(R2_LAYOUT)/reports \
	  FLOW_CHAINS=$(R2_LAYOUT)/scan_chains.txt FLOW_CHAINS_OUT=$(R2_LAYOUT)/scan_chains_cts.txt \
	  $(LAYOUT) flow/cts.tcl
	@cat $(R2_LAYOUT)/reports/6_cts_clocks.txt $(R2_LAYOUT)/reports/6_cts_clock_trees.txt

r2-global-route: r2-cts
	$(STAMP) $(R2)/global_route.stamp --inputs $(R2)/cts.stamp flow/global_route.tcl flow/report.tcl \
	  --outputs $(R2_LAYOUT)/7_global_route.odb $(R2_LAYOUT)/7_global_route.def \
	  $(R2_LAYOUT)/7_global_route.guide --log $(R2_LAYOUT)/7_global_route.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/6_cts.odb FLOW_OUTPUT=$(R2_LAYOUT)/7_global_route \
	  FLOW_REPORTS=$(R2_LAYOUT)/reports FLOW_CLOCK_TREE=1 $(LAYOUT_PLACE) flow/global_route.tcl
	@cat $(R2_LAYOUT)/reports/7_global_route_clocks.txt

r2-route: r2-global-route
	$(STAMP) $(R2)/route.stamp --inputs $(R2)/global_route.stamp flow/route.tcl \
	  --outputs $(R2_LAYOUT)/8_route.odb $(R2_LAYOUT)/8_route.def --log $(R2_LAYOUT)/8_route.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/7_global_route.odb \
	  FLOW_OUTPUT=$(R2_LAYOUT)/8_route FLOW_REPORTS=$(R2_LAYOUT)/reports FLOW_CLOCK_TREE=1 \
	  $(LAYOUT_PLACE) flow/route.tcl

r2-final: r2-route
	@mkdir -p $(R2)/routed
	$(STAMP) $(R2)/final.stamp --inputs $(R2)/route.stamp flow/final.tcl flow/report.tcl \
	  --outputs $(R2)/routed/bert_rx.odb $(R2)/routed/bert_rx.def $(R2)/routed/bert_rx.v \
	  $(R2)/routed/bert_rx_slow.spef $(R2)/routed/bert_rx_fast.spef --log $(R2)/routed/final.log \
	  -- FLOW_INPUT=$(R2_LAYOUT)/8_route.odb FLOW_FINAL=$(R2)/routed FLOW_REPORTS=$(R2_LAYOUT)/reports \
	  FLOW_CLOCK_TREE=1 $(LAYOUT) flow/final.tcl
	@cat $(R2_LAYOUT)/reports/9_final_clocks.txt $(R2_LAYOUT)/reports/9_final_clock_trees.txt

r2-eco: r2-final
	@mkdir -p $(R2)/final
	$(STAMP) $(R2)/eco.stamp --inputs $(R2)/final.stamp flow/eco.tcl flow/report.tcl \
	  --outputs $(R2)/final/bert_rx.odb $(R2)/final/bert_rx.def $(R2)/final/bert_rx.v \
	  $(R2)/final/bert_rx_slow.spef $(R2)/final/bert_rx_fast.spef --log $(R2)/final/eco.log \
	  -- FLOW_INPUT=$(R2)/routed/bert_rx.odb FLOW_SPEF_DIR=$(R2)/routed FLOW_FINAL=$(R2)/final \
	  FLOW_REPORTS=$(R2_LAYOUT)/reports FLOW_CLOCK_TREE=1 $(LAYOUT_PLACE) flow/eco.tcl
	$(STAMP) $(R2)/final_picture.stamp --inputs $(R2)/eco.stamp flow/picture.tcl \
	  --outputs $(R2)/final/bert_rx.png --log $(R2)/final/picture.log \
	  -- FLOW_INPUT=$(R2)/final/bert_rx.def FLOW_PICTURE=$(R2)/final/bert_rx.png $(PICTURE) flow/picture.tcl
	@cat $(R2_LAYOUT)/reports/10_eco.txt $(R2_LAYOUT)/reports/10_eco_clocks.txt

include tools/release_2_0.mk

# Congestion maps of the globally routed layouts of releases 1.0 and 2.0, for the run records. The
# router keeps no per-gcell usage to read back, so OpenROAD routes the same placement again for the map.
CONGESTION := build/congestion
define CONGESTION_MAP
@mkdir -p $(CONGESTION)
QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(1) FLOW_CONGESTION=$(CONGESTION)/$(2) \
  $(OPENROAD) -gui -threads 4 -exit -no_splash flow/congestion.tcl > $(CONGESTION)/$(2).log 2>&1
python3 scripts/congestion_map.py $(CONGESTION)/$(2).csv $(1) --png $(CONGESTION)/$(2).png | tee $(CONGESTION)/$(2).txt
endef

.PHONY: congestion-map r2-congestion-map
congestion-map: global-route
	$(call CONGESTION_MAP,$(FLOW)/layout/7_global_route.def,release_1_0)

r2-congestion-map: r2-global-route
	$(call CONGESTION_MAP,$(R2_LAYOUT)/7_global_route.def,release_$(R2_NAME))

.PHONY: r2-layout-picture r2-floorplan-picture
r2-layout-picture: r2-eco
	FLOW_INPUT=$(R2)/final/bert_rx.def FLOW_PICTURE=doc/bert_rx_$(R2_NAME)_layout.png FLOW_PICTURE_RESOLUTION=0.5 \
	  $(PICTURE) flow/picture.tcl

r2-floorplan-picture: r2-eco
	klayout -zz -r flow/floorplan_picture.py -rd def=$(R2)/final/bert_rx.def -rd png=doc/bert_rx_$(R2_NAME)_floorplan.png

.PHONY: r2-gds r2-views r2-spare-list r2-own-checks

# The SRAM macros have no layout, so the GDS keeps them as empty cells of their own name.
r2-gds: r2-eco
	$(STAMP) $(R2)/gds.stamp --inputs $(R2)/eco.stamp flow/gds.py \
	  --outputs $(R2)/final/bert_rx.gds --log $(R2)/final/gds.log \
	  -- klayout -zz -r flow/gds.py -rd def=$(R2)/final/bert_rx.def -rd gds=$(R2)/final/bert_rx.gds

# The hand-off views of release 2.0, made as those of release 1.0 are.
R2_VIEWS := $(R2)/views
r2-views: r2-gds
	@mkdir -p $(R2_VIEWS)/sdc
	for file in $(CONSTRAINTS); do sed '/set_driving_cell/d' $$file > $(R2_VIEWS)/sdc/$$(basename $$file); done
	cp $(R2)/final/bert_rx.gds $(R2)/final/bert_rx.v $(R2)/final/bert_rx_slow.spef \
	  $(R2)/final/bert_rx_fast.spef $(R2_VIEWS)/
	cp $(R2)/final/bert_rx_slow.spef $(R2_VIEWS)/bert_rx_typical.spef
	$(foreach corner,$(VIEW_CORNERS),$(STAMP) $(R2)/views_$(corner).stamp \
	  --inputs $(R2)/eco.stamp flow/views.tcl $(CONSTRAINTS) \
	  --outputs $(R2_VIEWS)/bert_rx_$(corner).lib --log $(R2_VIEWS)/bert_rx_$(corner).log \
	  -- FLOW_INPUT=$(R2)/final/bert_rx.odb FLOW_CORNERS=$(corner) FLOW_CLOCK_TREE=1 \
	  FLOW_SDC=$(R2_VIEWS)/sdc/bert_rx_func.sdc FLOW_SPEF_DIR=$(R2_VIEWS) \
	  FLOW_LIBERTY=$(R2_VIEWS)/bert_rx_$(corner).lib $(LAYOUT) flow/views.tcl &&) true
	$(foreach mode,$(VIEW_MODES),$(STAMP) $(R2)/views_$(mode).stamp \
	  --inputs $(R2)/eco.stamp flow/views.tcl $(CONSTRAINTS) \
	  --outputs $(R2_VIEWS)/bert_rx_$(mode).sdc --log $(R2_VIEWS)/bert_rx_$(mode).log \
	  -- FLOW_INPUT=$(R2)/final/bert_rx.odb FLOW_CLOCK_TREE=1 FLOW_SDC=constraints/bert_rx_$(mode).sdc \
	  FLOW_SPEF_DIR=$(R2_VIEWS) FLOW_SDC_OUT=$(R2_VIEWS)/bert_rx_$(mode).sdc $(LAYOUT) flow/views.tcl &&) true
	$(STAMP) $(R2)/views_abstract.stamp --inputs $(R2)/eco.stamp flow/views.tcl \
	  --outputs $(R2_VIEWS)/bert_rx.lef --log $(R2_VIEWS)/bert_rx_abstract.log \
	  -- FLOW_INPUT=$(R2)/final/bert_rx.odb FLOW_LEF=$(R2_VIEWS)/bert_rx.lef $(LAYOUT) flow/views.tcl
	python3 scripts/check_abstract.py $(R2_VIEWS)/bert_rx.lef
	@ls -l $(R2_VIEWS)

# The committed list of spare cells, from the final layout
r2-spare-list: r2-eco
	python3 scripts/spare_cells.py $(R2)/final/bert_rx.def --out doc/spare_cells_$(R2_NAME).csv \
	  --source "the release $(R2_RELEASE) layout"

# The own checks on the layout of release 2.0, with the patched RTL of release 1.1 for the unknown-output
# check. The PHY lane and clock insertion tables of the new pins are written to doc/.
R2_CHECKS := build/checks_$(R2_NAME)
R2_CHECK_SETTINGS := LAYOUT_DIR=$(R2) CHECKS=$(R2_CHECKS) CHECK_RTL=$(R2_SOURCE)/rtl \
  CTS_ODB=$(R2_LAYOUT)/6_cts.odb SCAN_CHAINS=$(R2_LAYOUT)/scan_chains_cts.txt \
  PHY_TABLE=doc/phy_lanes_$(R2_NAME).rst CLOCK_TABLE=doc/clock_insertion_$(R2_NAME).rst \
  LAYOUT_SOURCES="$(subst flow/pdn.tcl,flow/pdn_2_0.tcl,$(subst flow/floorplan.tcl,flow/floorplan_2_0.tcl,$(LAYOUT_SOURCES))) \
  flow/spares.tcl $(R2_PATCHES)"

r2-own-checks: r2-eco $(R2_SOURCE_GOAL)
	status=0; \
	python3 scripts/check_floorplan.py --release 2.0 --floorplan $(R2_LAYOUT)/4_scan.def $(R2)/final/bert_rx.def \
	  || status=1; \
	$(MAKE) -k -o eco -o place check-slvt check-clocks phy-table clock-table check-x check-scan \
	  $(R2_CHECK_SETTINGS) || status=1; \
	exit $$status

.PHONY: r2-check-place r2-equivalence-place r2-signoff-early

r2-check-place: r2-place
	FLOW_INPUT=$(R2_LAYOUT)/5_place.odb $(LAYOUT) flow/check_place.tcl > $(R2_LAYOUT)/check_place.log 2>&1 || true
	python3 scripts/check_place_log.py $(R2_LAYOUT)/check_place.log

r2-equivalence-place: r2-place
	$(R2_EQUIVALENCE_PLACE)

r2-signoff-early: r2-place
	signoff run signoff/bert_rx_$(R2_NAME).toml --early $(R2_LAYOUT)/5_place.def -j 4 --out build/signoff/early_$(R2_NAME)

# Release 2.0 floorplan check

.PHONY: r2-check-floorplan r2-check-floorplan-selftest

R2_CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --release 2.0
R2_MUTANTS := $(R2_LAYOUT)/mutants

r2-check-floorplan: r2-place
	$(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_LAYOUT)/5_place.def

# The check must fail on a floorplan without the histograms of two lanes (about 1.2 points less utilization)
# and on copies of the placed design with: a die one site wider, a reference SRAM turned to face west, the
# second reference SRAM lifted off the first, the reference column 2.5 um east (a shared channel of 7.5 um),
# the 64-bit log SRAM swapped with the south 256x128 one, the 64-bit log SRAM 1.08 um west of its column,
# irq on M4, core_rst_n south of the middle, the lane 0 FIFO at 8.64 um from the edge with no M9 pair over it,
# six spare groups renamed to ordinary cells, a spare gate PLACED and a spare flop cut out of its chain.
r2-check-floorplan-selftest: r2-place
	@mkdir -p $(R2_MUTANTS)
	sed -e '/g_histogram\\\[[23]\\\]/d' $(R2_LAYOUT)/4_scan.def > $(R2_MUTANTS)/utilization.def
	! cmp -s $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/utilization.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_MUTANTS)/utilization.def $(R2_LAYOUT)/5_place.def
	sed -e 's/^DIEAREA ( 0 0 ) ( 140832 /DIEAREA ( 0 0 ) ( 140886 /' $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/outline.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/outline.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/outline.def
	sed -e '/g_reference\\\[0\\\].u_reference.u_ram fakeram_256x64/s/) FN ;/) N ;/' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/reference_west.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/reference_west.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/reference_west.def
	sed -e '/g_reference\\\[1\\\].u_reference.u_ram fakeram_256x64/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 60000 )/' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/reference_lifted.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/reference_lifted.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/reference_lifted.def
	sed -e '/g_reference\\\[[0-3]\\\].u_reference.u_ram fakeram_256x64/s/FIXED ( 95202 /FIXED ( 97702 /' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/shared_channel.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/shared_channel.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/shared_channel.def
	sed -e '/u_log_high.u_ram fakeram_256x64/s/FIXED ( 121932 91536 )/FIXED ( 121932 2160 )/' \
	  -e '/u_log_low.u_ram fakeram_256x128/s/FIXED ( 121932 2160 )/FIXED ( 121932 91536 )/' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/log_swapped.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/log_swapped.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/log_swapped.def
	sed -e '/u_log_high.u_ram fakeram_256x64/s/FIXED ( 121932 /FIXED ( 120852 /' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/log_off_column.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/log_off_column.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/log_off_column.def
	sed -e '/- irq + NET/,/;/s/LAYER M6/LAYER M4/' $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/east_layer.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/east_layer.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/east_layer.def
	sed -e '/- core_rst_n + NET/,/;/s/+ FIXED ( \([0-9]*\) [0-9]* ) N/+ FIXED ( \1 50000 ) N/' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/east_south.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/east_south.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/east_south.def
	sed -e '/g_lane\\\[0\\\].u_fifo.u_ram.u_ram fakeregfile_64x64/s/FIXED ( [0-9]* /FIXED ( 8640 /' \
	  $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/fifo_supply.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/fifo_supply.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/fifo_supply.def
	sed -e 's/spare_0\([0-5]\)_/extra_0\1_/g' $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/spare_count.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/spare_count.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/spare_count.def
	sed -e '/^ *- spare_07_nand2_0 /s/+ FIXED/+ PLACED/' $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/spare_placed.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/spare_placed.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/spare_placed.def
	sed -e 's/( spare_07_flop_0 SI )//' $(R2_LAYOUT)/5_place.def > $(R2_MUTANTS)/spare_chain.def
	! cmp -s $(R2_LAYOUT)/5_place.def $(R2_MUTANTS)/spare_chain.def
	! $(R2_CHECK_FLOORPLAN) --floorplan $(R2_LAYOUT)/4_scan.def $(R2_MUTANTS)/spare_chain.def
	@echo "r2-check-floorplan-selftest: the check failed on all thirteen mutants as it should"

# Release 2.0.1: release 2.0 with four mends at its ports, laid out again on the 2.0 outline. The patches
# apply to a copy of release 1.1's patched sources, and the 2.0 steps above run on the result with the
# settings below, into a flow folder of its own.

FIX_CHANGE := eco/port_fixes
FIX_SOURCE := build/fix/src
FIX_FLOW := build/fix/flow
FIX_SOURCES := $(patsubst %,$(FIX_SOURCE)/%,$(SOURCES))
R201_SETTINGS := R2_RELEASE=2.0.1 R2_SOURCE_GOAL=fix-source R2_SOURCE=$(FIX_SOURCE) R2_SYNTH_GOAL=fix-synth \
  R2_SYNTH=$(FIX_FLOW) R2_PATCHES="$(ECO_CHANGE)/rtl.patch $(FIX_CHANGE)/rtl.patch"

.PHONY: fix-source fix-synth fix-equivalence-synth fix-check-x fix-unit signoff-ci-2-0-1

fix-source: eco-source
	@mkdir -p build/fix
	$(STAMP) build/fix/source.stamp --inputs build/eco/source.stamp $(sort $(wildcard tests/unit/*)) \
	  $(FIX_CHANGE)/rtl.patch $(FIX_CHANGE)/bench.patch \
	  --outputs $(FIX_SOURCES) $(FIX_SOURCE)/tests/cases/workload/script.txt --log build/fix/source.log \
	  -- rm -rf $(FIX_SOURCE) "&&" mkdir -p $(FIX_SOURCE)/tests "&&" cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb \
	  $(ECO_SOURCE)/model $(FIX_SOURCE)/ "&&" cp $(ECO_SOURCE)/tests/gen_cases.py $(FIX_SOURCE)/tests/ \
	  "&&" cp -r tests/unit $(FIX_SOURCE)/tests/ "&&" cd $(FIX_SOURCE) \
	  "&&" patch -p1 --no-backup-if-mismatch -i $(CURDIR)/$(FIX_CHANGE)/rtl.patch \
	  "&&" patch -p1 --no-backup-if-mismatch -i $(CURDIR)/$(FIX_CHANGE)/bench.patch \
	  "&&" python3 tests/gen_cases.py

# Synthesis reads only the RTL of the copy, so a change to the bench patch alone leaves the layout as it is.
fix-synth: fix-source
	@mkdir -p $(FIX_FLOW)/synth
	$(STAMP) $(FIX_FLOW)/synth.stamp --inputs $(FIX_SOURCES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	  --outputs $(FIX_FLOW)/synth/bert_rx.v --log $(FIX_FLOW)/synth/synth.log -- $(FIX_SYNTH)
	@cat $(FIX_FLOW)/synth/results.txt

fix-equivalence-synth: fix-synth
	$(FIX_EQUIVALENCE_SYNTH)

# The unit benches on the patched copy, whose lane decoder and registers change
fix-unit: fix-source
	$(MAKE) -C $(FIX_SOURCE) -f $(CURDIR)/tools/tools.mk unit

fix-check-x: fix-source
	$(MAKE) check-x CHECKS=build/checks_2_0_1 CHECK_RTL=$(FIX_SOURCE)/rtl

signoff-ci-2-0-1: fix-source
	signoff run signoff/bert_rx_2_0_1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_2_0_1

# Every release 2.0 step for release 2.0.1, for example r201-gds, r201-own-checks or r201-signoff-early
r201-%:
	$(MAKE) r2-$* $(R201_SETTINGS)

# Release 2.0.2: release 2.0.1 with two mends for core_clk pauses, laid out again on the 2.0 outline. The
# patches apply to a copy of release 2.0.1's patched sources, and the 2.0 steps run on the result with the
# settings below, into a flow folder of its own.

PAUSE_CHANGE := eco/pause_fixes
PAUSE_SOURCE := build/pause/src
PAUSE_FLOW := build/pause/flow
PAUSE_SOURCES := $(patsubst %,$(PAUSE_SOURCE)/%,$(SOURCES))
R202_SETTINGS := R2_RELEASE=2.0.2 R2_SOURCE_GOAL=pause-source R2_SOURCE=$(PAUSE_SOURCE) R2_SYNTH_GOAL=pause-synth \
  R2_SYNTH=$(PAUSE_FLOW) R2_PATCHES="$(ECO_CHANGE)/rtl.patch $(FIX_CHANGE)/rtl.patch $(PAUSE_CHANGE)/rtl.patch"

.PHONY: pause-source pause-synth pause-equivalence-synth pause-check-x pause-unit signoff-ci-2-0-2

pause-source: fix-source
	@mkdir -p build/pause
	$(STAMP) build/pause/source.stamp --inputs build/fix/source.stamp \
	  $(PAUSE_CHANGE)/rtl.patch $(PAUSE_CHANGE)/bench.patch \
	  --outputs $(PAUSE_SOURCES) $(PAUSE_SOURCE)/tests/cases/workload/script.txt --log build/pause/source.log \
	  -- rm -rf $(PAUSE_SOURCE) "&&" mkdir -p $(PAUSE_SOURCE)/tests "&&" cp -r $(FIX_SOURCE)/rtl $(FIX_SOURCE)/tb \
	  $(FIX_SOURCE)/model $(PAUSE_SOURCE)/ "&&" cp -r $(FIX_SOURCE)/tests/gen_cases.py $(FIX_SOURCE)/tests/unit \
	  $(PAUSE_SOURCE)/tests/ "&&" cd $(PAUSE_SOURCE) \
	  "&&" patch -p1 --no-backup-if-mismatch -i $(CURDIR)/$(PAUSE_CHANGE)/rtl.patch \
	  "&&" patch -p1 --no-backup-if-mismatch -i $(CURDIR)/$(PAUSE_CHANGE)/bench.patch \
	  "&&" python3 tests/gen_cases.py

# Synthesis reads only the RTL of the copy, so a change to the bench patch alone leaves the layout as it is.
pause-synth: pause-source
	@mkdir -p $(PAUSE_FLOW)/synth
	$(STAMP) $(PAUSE_FLOW)/synth.stamp --inputs $(PAUSE_SOURCES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	  --outputs $(PAUSE_FLOW)/synth/bert_rx.v --log $(PAUSE_FLOW)/synth/synth.log -- $(PAUSE_SYNTH)
	@cat $(PAUSE_FLOW)/synth/results.txt

pause-equivalence-synth: pause-synth
	$(PAUSE_EQUIVALENCE_SYNTH)

pause-unit: pause-source
	$(MAKE) -C $(PAUSE_SOURCE) -f $(CURDIR)/tools/tools.mk unit

pause-check-x: pause-source
	$(MAKE) check-x CHECKS=build/checks_2_0_2 CHECK_RTL=$(PAUSE_SOURCE)/rtl

signoff-ci-2-0-2: pause-source
	signoff run signoff/bert_rx_2_0_2.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_2_0_2

# Every release 2.0 step for release 2.0.2, for example r202-gds, r202-own-checks or r202-signoff-early
r202-%:
	$(MAKE) r2-$* $(R202_SETTINGS)
