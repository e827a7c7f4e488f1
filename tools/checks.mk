# Four-state reset check and scan shift simulation

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 900
CHECKS_SIM := timeout $(CHECKS_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(CHECKS_THREADS)
CHECKS_LAYOUT := laypnr -threads 1 -no_splash -exit

# Kit cell models
# The kit has Verilog models for its RVT cells only, so LVT and SLVT models are renamed copies, without the
# primitives that the RVT files already define. Every flop and latch output gets a 10 ps delay in the copies,
# so that a clock reaching flops through different numbers of buffers cannot race their data in a zero-delay run.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_COMBINATIONAL := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
KIT_SEQUENTIAL := SEQ_RVT_TT_220101
MODEL_DIR := $(CHECKS_DIR)/cells
CELL_MODELS := $(foreach name,$(KIT_COMBINATIONAL),$(KIT_MODEL_DIR)/asap7sc7p5t_$(name).v) \
	$(KIT_MODEL_DIR)/empty.v $(MODEL_DIR)/$(KIT_SEQUENTIAL)_R.v \
	$(foreach vt,L SL,$(foreach name,$(KIT_COMBINATIONAL) $(KIT_SEQUENTIAL),$(MODEL_DIR)/$(name)_$(vt).v)) \
	tb/cells/$(SRAM_MASTER).sv
FLOP_DELAY := -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf \#(0.01) (\1, \2);/'

$(MODEL_DIR)/$(KIT_SEQUENTIAL)_R.v: $(KIT_MODEL_DIR)/asap7sc7p5t_$(KIT_SEQUENTIAL).v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' $(FLOP_DELAY) $< > $@

$(MODEL_DIR)/%_L.v: $(KIT_MODEL_DIR)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOP_DELAY) $< > $@

$(MODEL_DIR)/%_SL.v: $(KIT_MODEL_DIR)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(FLOP_DELAY) $< > $@

# A run passes when the simulator exits 0 and the log holds the bench's pass line and no fail line
# (a crash, a time-out or a missing line fails)
check_verdict = if [ $$status -eq 0 ] && grep -qx '$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1); then \
	echo "$(3): pass"; else echo "$(3): FAIL (exit $$status, see $(1))"; exit 1; fi

# Four-state reset check
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_SEEDS ?= 1 2 3
RESET_X_CYCLES ?= 1200
RESET_X_NETLIST ?= $(BUILD)/synth/sac.v
RESET_X_PATCH ?=
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_PACKAGE ?= rtl/sac_pkg.sv
RESET_X_RTL = $(shell sed -e 's@//.*@@' -e '/^ *$$/d' $(RTL_FILES))
RESET_X_RTL_DIR := $(if $(RESET_X_PATCH),$(RESET_X_DIR)/patched/,)

# Run every seed of one level, $(1) the level name, $(2) the design files, $(3) extra simulator options
define reset_x_runs
	@status_all=0; for seed in $(RESET_X_SEEDS); do \
		log=$(RESET_X_DIR)/$(1)_$$seed.log; \
		$(CHECKS_SIM) $(3) --top reset_x_tb --cache $(RESET_X_DIR)/cache_$(1) $(2) $(RESET_X_BENCH) \
			+seed=$$seed +cycles=$(RESET_X_CYCLES) > $$log 2>&1; status=$$?; \
		grep -E '^reset x: (ERROR|answers|stashes)' $$log | head -n 12; \
		( $(call check_verdict,$$log,RESET X,reset x $(1) seed $$seed) ) || status_all=1; \
	done; exit $$status_all
endef

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-final scan-shift

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)
ifneq ($(RESET_X_PATCH),)
	@rm -rf $(RESET_X_DIR)/patched
	@mkdir -p $(RESET_X_DIR)/patched
	@cp -r rtl $(RESET_X_DIR)/patched/
	patch -s -d $(RESET_X_DIR)/patched -p1 < $(RESET_X_PATCH)
endif
	$(call reset_x_runs,rtl,$(addprefix $(RESET_X_RTL_DIR),$(RESET_X_RTL)) \
		tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/$(SRAM_MASTER).sv,)

reset-x-netlist: $(RESET_X_NETLIST) $(CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@echo "reset x: netlist $(RESET_X_NETLIST)"
	$(call reset_x_runs,netlist,$(CELL_MODELS) $(RESET_X_PACKAGE) $(RESET_X_NETLIST),-nospecify)

# Routed netlist, with its scan flops, taps, tie cells and tree buffers
RESET_X_FINAL ?= $(PNR_DIR)/final.v

reset-x-final: $(RESET_X_FINAL) $(CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@echo "reset x: final netlist $(RESET_X_FINAL)"
	$(call reset_x_runs,final,$(CELL_MODELS) $(RESET_X_PACKAGE) $(RESET_X_FINAL),-nospecify)

# Scan shift simulation on the netlist of the last layout database, or of SCAN_DB
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_DB ?= $(lastword $(shell ls -v $(PNR_DIR)/*.odb 2>/dev/null))
SCAN_EDIT ?=
SCAN_SEED ?= 1

scan-shift: $(CELL_MODELS)
	@test -n "$(SCAN_DB)" && test -f "$(SCAN_DB)" || { echo "scan shift: FAIL, no layout database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/sac.v $(SCAN_DIR)/chains.txt
	@echo "scan shift: netlist of $(SCAN_DB)"
	@LAYOUT_DB=$(SCAN_DB) LAYOUT_NETLIST=$(SCAN_DIR)/sac.v $(CHECKS_LAYOUT) -log $(SCAN_DIR)/netlist.log \
		scripts/write_netlist.tcl > /dev/null || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
ifneq ($(SCAN_EDIT),)
	@sed -f $(SCAN_EDIT) $(SCAN_DIR)/sac.v > $(SCAN_DIR)/sac_edited.v
	@! cmp -s $(SCAN_DIR)/sac.v $(SCAN_DIR)/sac_edited.v || { echo "scan shift: $(SCAN_EDIT) changed nothing"; exit 1; }
	@mv $(SCAN_DIR)/sac_edited.v $(SCAN_DIR)/sac.v
	@echo "scan shift: netlist edited by $(SCAN_EDIT)"
endif
	@tclsh tests/scan_shift/scan_chains.tcl $(SCAN_DIR)/sac.v $(SCAN_DIR)/chains.txt
	@$(CHECKS_SIM) -nospecify --top scan_shift_tb --cache $(SCAN_DIR)/cache $(CELL_MODELS) $(SCAN_DIR)/sac.v \
		tests/scan_shift/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED) \
		> $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E '^scan shift: chain ' $(SCAN_DIR)/shift.log; \
	$(call check_verdict,$(SCAN_DIR)/shift.log,SCAN SHIFT,scan shift)
