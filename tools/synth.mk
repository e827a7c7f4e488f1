# Synthesis

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_FILES ?= $(RTL_FILES)
SYNTH_NETLIST := $(SYNTH_DIR)/sac.v
SYNTH_THREADS ?= 6
CELLS_DIR ?= $(BUILD)/cells

# Leave empty to keep the RTL's own TRACKER_DEPTH
SYNTH_TRACKER_DEPTH ?=

SYNTH_RTL := $(shell sed -e 's@//.*@@' -e '/^ *$$/d' $(SYNTH_FILES))

$(SYNTH_NETLIST): $(TOOLS_DIR)synth.tcl $(SYNTH_FILES) $(SYNTH_RTL) constraints/sac_func.sdc $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn, log in $(SYNTH_DIR)/synth.log"
	@gatesyn --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)synth.tcl -out $(SYNTH_DIR) -files $(SYNTH_FILES) \
	    -cells $(CELLS_DIR) -macro $(SRAM_MASTER) \
	    -threads $(SYNTH_THREADS) $(if $(SYNTH_TRACKER_DEPTH),-depth $(SYNTH_TRACKER_DEPTH)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-6]|^worst slack' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.rpt: $(SYNTH_NETLIST) $(CELLS_DIR)/dont_use.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt $(SYNTH_NETLIST) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

synth: $(SYNTH_DIR)/cells.rpt

.PHONY: synth
