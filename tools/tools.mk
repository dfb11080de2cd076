# Tool command lines for the bert_rx build

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
TOOL_THREADS ?= 4
PLACE_THREADS ?= 8

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

# Synthesis reads the sign-off port-budget procedures beside the signoff command; its SDC reader has no
# way to look for them itself.
SIGNOFF_SDC := $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

SYNTH = $(GATESYN) tools/synth.tcl flat $(FLOW)/synth $(SIGNOFF_SDC) $(SOURCES)
SYNTH_UNITS = $(GATESYN) tools/synth.tcl units $(FLOW)/synth $(SIGNOFF_SDC) $(SOURCES)
ECO_SYNTH = $(GATESYN) tools/synth.tcl flat $(ECO_FLOW)/synth $(SIGNOFF_SDC) $(ECO_SOURCES)
FIX_SYNTH = $(GATESYN) tools/synth.tcl flat $(FIX_FLOW)/synth $(SIGNOFF_SDC) $(FIX_SOURCES)
PAUSE_SYNTH = $(GATESYN) tools/synth.tcl flat $(PAUSE_FLOW)/synth $(SIGNOFF_SDC) $(PAUSE_SOURCES)
LAYOUT = $(LAYPNR) -threads $(TOOL_THREADS) -exit -no_splash
LAYOUT_PLACE = $(LAYPNR) -threads $(PLACE_THREADS) -exit -no_splash
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash

# Equivalence of a synthesized netlist with its RTL, for the flow folder $(1) and the sources $(2). The
# checker refuses inputs in its working folder and paths through links, so it runs in the real folder
# with copies of its inputs one level below.
define EQUIVALENCE_SYNTH_OF
rm -rf $(realpath $(1))/eqcheck_synth
mkdir -p $(realpath $(1))/eqcheck_synth/in/lib
cp $(SLOW_LIBS) $(MACRO_LIBS) $(realpath $(1))/eqcheck_synth/in/lib/
cp -r $(1)/synth/bert_rx.v $(1)/synth/stages $(realpath $(1))/eqcheck_synth/in/
$(GATESYN) ref --top bert_rx $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
  --findings $(realpath $(1))/eqcheck_synth/in/findings.txt -o $(realpath $(1))/eqcheck_synth/in/ref.v $(2)
cd $(realpath $(1))/eqcheck_synth && $(EQCHECK) --config $(CURDIR)/tools/eqcheck_synth.yaml
endef
EQUIVALENCE_SYNTH = $(call EQUIVALENCE_SYNTH_OF,$(FLOW),$(SOURCES))
ECO_EQUIVALENCE_SYNTH = $(call EQUIVALENCE_SYNTH_OF,$(ECO_FLOW),$(ECO_SOURCES))
FIX_EQUIVALENCE_SYNTH = $(call EQUIVALENCE_SYNTH_OF,$(FIX_FLOW),$(FIX_SOURCES))
PAUSE_EQUIVALENCE_SYNTH = $(call EQUIVALENCE_SYNTH_OF,$(PAUSE_FLOW),$(PAUSE_SOURCES))

# Equivalence of the placed netlist with the RTL. The stitched chains drive scan_out, which the RTL ties
# low, so that port comes off the reference and off a copy of the netlist. The job holds scan_en at 0.
EQCHECK_PLACE_DIR = $(realpath $(FLOW))/eqcheck_place
define EQUIVALENCE_PLACE
rm -rf $(EQCHECK_PLACE_DIR)
mkdir -p $(EQCHECK_PLACE_DIR)/in/lib
cp $(SLOW_LIBS) $(MACRO_LIBS) $(EQCHECK_PLACE_DIR)/in/lib/
cp -r $(FLOW)/synth/stages $(EQCHECK_PLACE_DIR)/in/
python3 tools/remove_ports.py --port scan_out $(FLOW)/layout/5_place.v $(EQCHECK_PLACE_DIR)/in/5_place.v
$(GATESYN) ref --top bert_rx $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  --findings $(EQCHECK_PLACE_DIR)/in/findings.txt -o $(EQCHECK_PLACE_DIR)/in/ref.v $(SOURCES)
cd $(EQCHECK_PLACE_DIR) && $(EQCHECK) --config $(CURDIR)/tools/eqcheck_place.yaml
endef

# Tools the build needs on the machine
REQUIRED_TOOLS := signoff verilator poppy gatesyn laypnr eqcheck openroad yosys klayout
tools-check:
	@for command in $(REQUIRED_TOOLS); do \
	  command -v $$command >/dev/null 2>&1 || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"

# Four-state simulator, for the top-level bench and the unit benches
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_SIM := poppy sim -f {files} {kit} --top {top} --timescale {timescale} --threads 1 --build-threads {threads} --cache {build}/sim_cache
export FOUR_STATE_SIM
# The kit's cell models set a timescale of their own, so they come after the sources.
UNIT_SIM = poppy sim --timescale 1ps/100fs --threads 1 -y rtl -y tb/models +libext+.sv+.v
UNIT_BUILD := build/unit

bench-four-state:
	python3 tb/run_bench.py --sim four-state --build build/bench_four_state -j 4

unit:
	@mkdir -p $(UNIT_BUILD)/decoder
	python3 tests/unit/lane_decoder_gen.py $(UNIT_BUILD)/decoder
	cd $(UNIT_BUILD)/decoder && $(UNIT_SIM:-y rtl=-y $(CURDIR)/rtl) $(CURDIR)/rtl/bert_rx_pkg.sv $(CURDIR)/rtl/lane_decoder.sv $(CURDIR)/tests/unit/lane_decoder_tb.sv $(KIT_CELL_MODELS) --top lane_decoder_tb
	$(UNIT_SIM) rtl/bert_rx_pkg.sv tests/unit/lane_fifo_tb.sv $(KIT_CELL_MODELS) --top lane_fifo_tb --seed 1
	$(UNIT_SIM) rtl/bert_rx_pkg.sv tests/unit/join_tb.sv $(KIT_CELL_MODELS) --top join_tb --seed 1
	$(UNIT_SIM) -f tests/unit/checker_tb.f $(KIT_CELL_MODELS) --top checker_tb --seed 1
	$(UNIT_SIM) rtl/bert_rx_pkg.sv tests/unit/regs_tb.sv $(KIT_CELL_MODELS) --top regs_tb --seed 1

# Four-state check that no control output is unknown after reset, on the RTL in folder $(1)
.PHONY: check-x check-x-selftest
XCHECK_BUILD = $(CHECKS)/xcheck
XCHECK_SIM = poppy sim $(1)/bert_rx_pkg.sv $(1)/bert_rx.sv -y $(1) -y tb/models +libext+.sv+.v tb/xcheck_tb.sv \
  $(KIT_CELL_MODELS) --top xcheck_tb --timescale 1ps/100fs --threads 1 --build-threads 4 --cache $(XCHECK_BUILD)/sim_cache

check-x:
	@mkdir -p $(XCHECK_BUILD)
	$(call XCHECK_SIM,$(CHECK_RTL)) > $(XCHECK_BUILD)/rtl.log 2>&1 || { cat $(XCHECK_BUILD)/rtl.log; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_BUILD)/rtl.log

# The check must fail on a copy of the RTL in which the write response valid flop has lost its reset.
check-x-selftest:
	rm -rf $(XCHECK_BUILD)/mutant
	mkdir -p $(XCHECK_BUILD)/mutant
	cp -r rtl $(XCHECK_BUILD)/mutant/
	sed -i '/if (!rst_n) begin/,/end else begin/{/bvalid_q <= 1.b0;/d}' $(XCHECK_BUILD)/mutant/rtl/axi_regs.sv
	test $$(diff rtl/axi_regs.sv $(XCHECK_BUILD)/mutant/rtl/axi_regs.sv | grep -c '^<') -eq 1
	! $(call XCHECK_SIM,$(XCHECK_BUILD)/mutant/rtl) > $(XCHECK_BUILD)/mutant.log 2>&1
	grep -m 3 '^UNKNOWN s_axi_bvalid' $(XCHECK_BUILD)/mutant.log
	@echo "check-x-selftest: the check failed on the copy without the reset, as it should"
