# Tool command lines of the release 2.0 steps, included by the Makefile after tools.mk

# Equivalence of a placed netlist on the 2.0 outline with its patched RTL (release 1.1's for release 2.0),
# as for release 1.0's placed netlist. The spare flops hold their tied input with scan_en at 0 and drive
# only the next scan input, so nothing of theirs reaches an output.
R2_EQCHECK_PLACE_DIR = $(realpath $(R2))/eqcheck_place
define R2_EQUIVALENCE_PLACE
rm -rf $(R2_EQCHECK_PLACE_DIR)
mkdir -p $(R2_EQCHECK_PLACE_DIR)/in/lib
cp $(SLOW_LIBS) $(MACRO_LIBS) $(R2_EQCHECK_PLACE_DIR)/in/lib/
cp -r $(R2_SYNTH)/synth/stages $(R2_EQCHECK_PLACE_DIR)/in/
python3 tools/remove_ports.py --port scan_out $(R2_LAYOUT)/5_place.v $(R2_EQCHECK_PLACE_DIR)/in/5_place.v
$(GATESYN) ref --top bert_rx $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  --findings $(R2_EQCHECK_PLACE_DIR)/in/findings.txt -o $(R2_EQCHECK_PLACE_DIR)/in/ref.v $(R2_SOURCES)
cd $(R2_EQCHECK_PLACE_DIR) && $(EQCHECK) --config $(CURDIR)/tools/eqcheck_place.yaml
endef
