# Equivalence of the last netlist with the RTL

# A later netlist of the layout flow is proved with EQUIV_SCAN=1, which holds scan_en at 0 and
# leaves the scan outputs out of both designs.
EQUIV_NETLIST ?= build/synth/sac.v
EQUIV_STAGES ?= build/synth/stages
EQUIV_FILES ?= rtl/files.f
EQUIV_SCAN ?= 0
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 600
EQUIV_TRACKER_DEPTH ?= $(SYNTH_TRACKER_DEPTH)
EQUIV_FAULT ?= tests/cases/equiv_verdict_valid.patch

EQUIV_OPTIONS = -files $(EQUIV_FILES) -stages $(EQUIV_STAGES) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
	$(if $(EQUIV_TRACKER_DEPTH),-depth $(EQUIV_TRACKER_DEPTH))

.PHONY: equiv equiv-fault

equiv: $(EQUIV_NETLIST)
	tclsh $(TOOLS_DIR)equiv/prove.tcl -netlist $(EQUIV_NETLIST) -scan $(EQUIV_SCAN) -out $(EQUIV_DIR) \
		$(EQUIV_OPTIONS)

# Prove that the check finds one gate changed in the RTL
equiv-fault: $(EQUIV_NETLIST)
	tclsh $(TOOLS_DIR)equiv/prove.tcl -netlist $(EQUIV_NETLIST) -scan $(EQUIV_SCAN) -out $(EQUIV_DIR)_fault \
		-patch $(EQUIV_FAULT) -expect different $(EQUIV_OPTIONS)
