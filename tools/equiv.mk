# Equivalence of the last netlist with the RTL

# A later netlist of the layout flow is proved with EQUIV_SCAN=1, which holds scan_en at 0 and
# leaves the scan outputs out of both designs.
EQUIV_NETLIST ?= $(BUILD)/synth/sac.v
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_FILES ?= $(RTL_FILES)
EQUIV_SCAN ?= 0
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 600
EQUIV_TRACKER_DEPTH ?= $(SYNTH_TRACKER_DEPTH)
EQUIV_FAULT ?= tests/cases/equiv_verdict_valid.patch

EQUIV_OPTIONS = -files $(EQUIV_FILES) -stages $(EQUIV_STAGES) -macro $(SRAM_MASTER) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
	$(if $(EQUIV_TRACKER_DEPTH),-depth $(EQUIV_TRACKER_DEPTH))

.PHONY: equiv equiv-fault equiv-patched

equiv: $(EQUIV_NETLIST)
	tclsh $(TOOLS_DIR)equiv/prove.tcl -netlist $(EQUIV_NETLIST) -scan $(EQUIV_SCAN) -out $(EQUIV_DIR) \
		$(EQUIV_OPTIONS)

# Prove that the check finds one gate changed in the RTL. EQUIV_FAULT can also name a case in a product's own
# RTL folder (tests/cases/equiv_bank_high_read_dropped.patch, or equiv_w128_read_dropped.patch with VARIANT=w128).
equiv-fault: $(EQUIV_NETLIST)
	tclsh $(TOOLS_DIR)equiv/prove.tcl -netlist $(EQUIV_NETLIST) -scan $(EQUIV_SCAN) -out $(EQUIV_DIR)_fault \
		-patch $(EQUIV_FAULT) -expect different $(EQUIV_OPTIONS)

# Prove the netlist equal to the RTL with EQUIV_PATCH applied, for a change that must leave the design's
# behaviour as the netlist has it (a surviving mutant of the mutation check)
EQUIV_PATCH ?=
equiv-patched: $(EQUIV_NETLIST)
	@test -n "$(EQUIV_PATCH)" || { echo "equiv: FAIL, EQUIV_PATCH names no patch"; exit 1; }
	tclsh $(TOOLS_DIR)equiv/prove.tcl -netlist $(EQUIV_NETLIST) -scan $(EQUIV_SCAN) -out $(EQUIV_DIR) \
		-patch $(EQUIV_PATCH) -expect equivalent $(EQUIV_OPTIONS)

# Equivalence of a release's RTL, taken out of git, with the base's current RTL (release 2.0 by default)
# The checker reads RTL on the golden side alone, so both RTLs are proved register by register against
# the current RTL cut into generic gates. The release's SRAM instances are renamed to their paths under
# the bank memory so that each pairs by name, because SRAMs that no name pairs are paired by file order.
EQUIV_RELEASE ?= b6c4935
EQUIV_RELEASE_FILES ?= rtl/files.f
EQUIV_RELEASE_MACRO ?= fakeram_256x64
EQUIV_RELEASE_RENAME ?= u_bank.u_sram_ u_bank.u_memory.u_sram_
EQUIV_RELEASE_DIR ?= $(BUILD)/equiv_release/$(EQUIV_RELEASE)
EQUIV_RELEASE_FAULT ?= tests/cases/equiv_release_halves_swapped.patch

EQUIV_RELEASE_OPTIONS = -release $(EQUIV_RELEASE) -files $(EQUIV_RELEASE_FILES) -macro $(EQUIV_RELEASE_MACRO) \
	-rename '$(EQUIV_RELEASE_RENAME)' -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S)

.PHONY: equiv-release equiv-release-fault

equiv-release:
	tclsh $(TOOLS_DIR)equiv/release.tcl -out $(EQUIV_RELEASE_DIR) $(EQUIV_RELEASE_OPTIONS)

# Prove that the check finds the two halves of the bank word swapped between the SRAMs
equiv-release-fault:
	tclsh $(TOOLS_DIR)equiv/release.tcl -out $(EQUIV_RELEASE_DIR)_fault -patch $(EQUIV_RELEASE_FAULT) \
		-expect different $(EQUIV_RELEASE_OPTIONS)
