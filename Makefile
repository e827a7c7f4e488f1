# Umangite-SAC build

# Product: the base (two 256x64 SRAMs in each pending-queue bank, in build/) or the derivative w128
# (one 256x128 SRAM in each bank, in build/w128/). The flow's settings read the same variable.
VARIANT ?= base
ifeq ($(VARIANT),base)
BUILD ?= build
RTL_FILES := rtl/files.f
else ifeq ($(VARIANT),w128)
BUILD ?= build/w128
RTL_FILES := rtl/files_w128.f
else
$(error VARIANT is base or w128, not $(VARIANT))
endif
SAC_VARIANT := $(VARIANT)
export SAC_VARIANT

# Values that the flow's settings hold, read from them so that each is set in one place
setting = $(shell printf 'source flow/settings.tcl\nputs $$%s\n' $(1) | tclsh)
SRAM_MASTER := $(call setting,sram_master)
LAYOUT_CLK_PERIOD := $(call setting,layout_clock_period)
ifeq ($(SRAM_MASTER)$(LAYOUT_CLK_PERIOD),)
$(error cannot read flow/settings.tcl)
endif

STAMPS := $(BUILD)/stamps
PNR_DIR := $(BUILD)/pnr
NETLIST := $(BUILD)/synth/sac.v
FUNC_SDC ?= constraints/sac_func.sdc
DONT_USE_LIST := $(BUILD)/cells/dont_use.txt
PICTURE_DIR := $(BUILD)/pictures
CHECK_STAGE ?= 7_repair
GDS_DIR := $(BUILD)/gds
VIEW_DIR := $(BUILD)/views
# The constraints read the core clock period (ps) from SAC_CLK_PERIOD. Synthesis, the layout and the
# views are made for the 1 GHz grade (the layout's stages set it themselves from flow/settings.tcl);
# checks that time the 900 MHz grade take their own variable.
SAC_CLK_PERIOD := $(LAYOUT_CLK_PERIOD)
# The product's paths are set here rather than taken from the environment, because a make of one product exports them
# to the make of the other that it starts (make signoff, make ci); the command line still overrides them.
export PNR_DIR NETLIST FUNC_SDC DONT_USE_LIST PICTURE_DIR CHECK_STAGE VIEW_DIR SAC_CLK_PERIOD

include tools/tools.mk

.PHONY: cells synth floorplan pdn swap place stitch dplace repair cts groute droute eco finish gds views \
	picture check_floorplan clean FORCE ci signoff signoff-function signoff-early equiv-placed

cells: $(BUILD)/cells/dont_use.txt
synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
swap: $(PNR_DIR)/3_scan_swap.odb
place: $(PNR_DIR)/4_place.odb
stitch: $(PNR_DIR)/5_scan_stitch.odb
dplace: $(PNR_DIR)/6_detail_place.odb
repair: $(PNR_DIR)/7_repair.odb
cts: $(PNR_DIR)/9_cts_repair.odb
groute: $(PNR_DIR)/10_global_route.odb
droute: $(PNR_DIR)/11_detail_route.odb
eco: $(PNR_DIR)/12_eco.odb
finish: $(PNR_DIR)/final.def
gds: $(GDS_DIR)/sac.gds
views: $(VIEW_DIR)/sac_slow.lib $(VIEW_DIR)/sac_fast.lib $(VIEW_DIR)/sac.lef \
	$(if $(filter base,$(VARIANT)),$(VIEW_DIR)/sac_900mhz.sdc)
picture: $(PICTURE_DIR)/7_repair.png $(PICTURE_DIR)/final.png

# Content stamps, rewritten only when a file's content changes, so that a stage reruns on new
# content and never on a new date alone
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

# Keep the stamps that pattern rules name, which make would otherwise delete as intermediate files
.PRECIOUS: $(STAMPS)/%.sha256
hook = $(call stamp,$(wildcard tools/pnr_$(1).tcl))
FLOW := $(call stamp,flow/common.tcl flow/settings.tcl)
TIMING := $(call stamp,$(FUNC_SDC) $(DONT_USE_LIST)) $(call hook,setup)
CORNERS := $(call stamp,flow/corners.tcl)

# Approved cell list
$(BUILD)/cells/dont_use.txt $(BUILD)/cells/approved.txt &: $(call stamp,scripts/cell_list.tcl)
	tclsh scripts/cell_list.tcl -out $(@D) -macro $(SRAM_MASTER)

# Layout stages
$(PNR_DIR)/1_floorplan.odb: $(FLOW) $(call stamp,flow/floorplan.tcl $(NETLIST)) $(call hook,floorplan)
	$(call pnr_stage,floorplan)

$(PNR_DIR)/2_pdn.odb: $(FLOW) $(call stamp,flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb) $(call hook,pdn)
	$(call pnr_stage,pdn)

$(PNR_DIR)/3_scan_swap.odb: $(FLOW) $(call stamp,flow/scan_swap.tcl $(PNR_DIR)/2_pdn.odb) $(call hook,scan_swap)
	$(call pnr_stage,scan_swap)

$(PNR_DIR)/4_place.odb: $(FLOW) $(TIMING) $(call stamp,flow/place.tcl $(PNR_DIR)/3_scan_swap.odb) $(call hook,place)
	$(call pnr_stage,place)

$(PNR_DIR)/5_scan_stitch.odb: $(FLOW) $(call stamp,flow/scan_stitch.tcl $(PNR_DIR)/4_place.odb) $(call hook,scan_stitch)
	$(call pnr_stage,scan_stitch)

$(PNR_DIR)/6_detail_place.odb: $(FLOW) $(TIMING) $(call stamp,flow/detail_place.tcl flow/spare_cells.tcl $(PNR_DIR)/5_scan_stitch.odb) $(call hook,detail_place)
	$(call pnr_stage,detail_place)

$(PNR_DIR)/7_repair.odb: $(FLOW) $(TIMING) $(call stamp,flow/repair.tcl $(PNR_DIR)/6_detail_place.odb) $(call hook,repair)
	$(call pnr_stage,repair)

$(PNR_DIR)/8_cts.odb: $(FLOW) $(TIMING) $(CORNERS) $(call stamp,flow/cts.tcl $(PNR_DIR)/7_repair.odb) $(call hook,cts)
	$(call pnr_stage,cts)

$(PNR_DIR)/9_cts_repair.odb: $(FLOW) $(TIMING) $(CORNERS) $(call stamp,flow/cts_repair.tcl $(PNR_DIR)/8_cts.odb) \
		$(call hook,cts_repair)
	$(call pnr_stage,cts_repair)

$(PNR_DIR)/10_global_route.odb: $(FLOW) $(TIMING) $(CORNERS) \
		$(call stamp,flow/global_route.tcl $(PNR_DIR)/9_cts_repair.odb) $(call hook,global_route)
	$(call pnr_stage,global_route)

$(PNR_DIR)/11_detail_route.odb: $(FLOW) $(TIMING) $(CORNERS) \
		$(call stamp,flow/detail_route.tcl $(PNR_DIR)/10_global_route.odb) $(call hook,detail_route)
	$(call pnr_stage,detail_route)

$(PNR_DIR)/12_eco.odb: $(FLOW) $(TIMING) $(CORNERS) \
		$(call stamp,flow/eco.tcl $(PNR_DIR)/11_detail_route.odb) $(call hook,eco)
	$(call pnr_stage,eco)

$(PNR_DIR)/final.def $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final.spef &: $(FLOW) $(TIMING) $(CORNERS) \
		$(call stamp,flow/finish.tcl $(PNR_DIR)/12_eco.odb) $(call hook,finish)
	$(call pnr_stage,finish)

# GDS of the block, merged with the kit's cell layouts
$(GDS_DIR)/sac.gds: $(FLOW) $(call stamp,scripts/merge_gds.py $(PNR_DIR)/final.def)
	@mkdir -p $(@D)
	klayout -zz -r scripts/merge_gds.py -rd settings_file=flow/settings.tcl \
		-rd def_file=$(PNR_DIR)/final.def -rd out_file=$@

# Hand-off views, one session for each corner's timing model and one for the abstract. The models serve
# both grades; the slow session writes the 1 GHz grade's constraints, and one more session the 900 MHz
# grade's.
VIEW_INPUTS := $(FLOW) $(call stamp,$(FUNC_SDC) $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef)
$(VIEW_DIR)/sac_slow.lib $(VIEW_DIR)/sac_1ghz.sdc &: $(VIEW_INPUTS) $(call stamp,flow/views.tcl) $(call hook,views)
	$(call pnr_logged,flow/views.tcl,views_slow,VIEW_CORNER=slow SAC_CLK_PERIOD=$(LAYOUT_CLK_PERIOD))

$(VIEW_DIR)/sac_fast.lib: $(VIEW_INPUTS) $(call stamp,flow/views.tcl) $(call hook,views)
	$(call pnr_logged,flow/views.tcl,views_fast,VIEW_CORNER=fast SAC_CLK_PERIOD=$(LAYOUT_CLK_PERIOD))

$(VIEW_DIR)/sac_900mhz.sdc: $(VIEW_INPUTS) $(call stamp,flow/views.tcl) $(call hook,views)
	$(call pnr_logged,flow/views.tcl,views_900mhz,VIEW_CORNER=slow VIEW_SDC_ONLY=1 SAC_CLK_PERIOD=1111)

$(VIEW_DIR)/sac.lef: $(FLOW) $(call stamp,flow/abstract.tcl $(PNR_DIR)/final.odb) $(call hook,abstract)
	$(call pnr_logged,flow/abstract.tcl,abstract)

# Checks of the hand-off views against the routed block, and its clock figures, with logs and
# reports in VIEW_CHECK_DIR. MODEL_EDIT, ABSTRACT_EDIT or CLOCK_EDIT names a sed script that damages
# a copy of the models, the abstract or the constraints first (tests/cases/model_hold_scaled.sed,
# abstract_blocked_track.sed, clock_pclk_virtual.sed), so that the check is seen to fail.
VIEW_CHECK_DIR := $(BUILD)/views_check
MODEL_EDIT ?=
ABSTRACT_EDIT ?=
CLOCK_EDIT ?=
export VIEW_CHECK_DIR

.PHONY: check-views check-model-slow check-model-fast check-abstract clock-figures clock-figures-slow \
	clock-figures-fast

# The models are checked against the routed block at each grade's period
VIEW_CHECK_PERIOD ?= $(LAYOUT_CLK_PERIOD)

check-views: check-model-slow check-model-fast check-abstract $(if $(filter base,$(VARIANT)),check-models-900mhz)

.PHONY: check-models-900mhz
check-models-900mhz:
	$(MAKE) --no-print-directory check-model-slow check-model-fast VIEW_CHECK_PERIOD=1111 \
		VIEW_CHECK_DIR=$(BUILD)/views_check_900mhz

# Copy a view through a sed script, and stop if the script changed nothing
define edited_view
	@sed -f $(2) $(1) > $(3)
	@! cmp -s $(1) $(3) || { echo "$(2) changed nothing in $(1)"; exit 1; }
	@echo "$(1) edited by $(2) into $(3)"
endef

# The slow corner's view session also writes the constraints without drivers, which every session
# here reads
check-model-slow check-model-fast: check-model-%: $(VIEW_DIR)/sac_%.lib $(VIEW_DIR)/sac_slow.lib \
		$(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	@rm -f $(VIEW_CHECK_DIR)/model_$*_flat.txt
	$(call pnr_check,scripts/check_timing_model.tcl,$(VIEW_CHECK_DIR)/model_$*_flat.log,VIEW_CORNER=$* \
		MODEL_CHECK_SESSION=flat SAC_CLK_PERIOD=$(VIEW_CHECK_PERIOD))
ifneq ($(MODEL_EDIT),)
	$(call edited_view,$(VIEW_DIR)/sac_$*.lib,$(MODEL_EDIT),$(VIEW_CHECK_DIR)/sac_$*_edited.lib)
endif
	$(call pnr_check,scripts/check_timing_model.tcl,$(VIEW_CHECK_DIR)/model_$*.log,VIEW_CORNER=$* \
		MODEL_CHECK_SESSION=model SAC_CLK_PERIOD=$(VIEW_CHECK_PERIOD) TIMING_MODEL=$(if $(MODEL_EDIT),$(VIEW_CHECK_DIR)/sac_$*_edited.lib,$(VIEW_DIR)/sac_$*.lib))

check-abstract: $(VIEW_DIR)/sac.lef
	@mkdir -p $(VIEW_CHECK_DIR)
ifneq ($(ABSTRACT_EDIT),)
	$(call edited_view,$(VIEW_DIR)/sac.lef,$(ABSTRACT_EDIT),$(VIEW_CHECK_DIR)/sac_edited.lef)
endif
	$(call pnr_check,scripts/check_abstract.tcl,$(VIEW_CHECK_DIR)/abstract.log, \
		ABSTRACT_LEF=$(if $(ABSTRACT_EDIT),$(VIEW_CHECK_DIR)/sac_edited.lef,$(VIEW_DIR)/sac.lef))

# Pin-by-pin comparison of the derivative's abstract with the base's, which must be equal for the
# derivative to take the base's slot. ABSTRACT_EDIT names a sed script that damages a copy of the
# derivative's abstract first (tests/cases/abstract_pin_moved.sed).
BASE_LEF ?= build/views/sac.lef
ABSTRACT_LEF ?= $(VIEW_DIR)/sac.lef

.PHONY: check-abstract-pins
check-abstract-pins: $(ABSTRACT_LEF)
	@test "$(VARIANT)" = w128 || { echo "abstract pins: FAIL, the comparison runs for VARIANT=w128"; exit 1; }
	@mkdir -p $(VIEW_CHECK_DIR)
ifneq ($(ABSTRACT_EDIT),)
	$(call edited_view,$(ABSTRACT_LEF),$(ABSTRACT_EDIT),$(VIEW_CHECK_DIR)/sac_pins_edited.lef)
endif
	@tclsh scripts/check_abstract_pins.tcl $(BASE_LEF) \
		$(if $(ABSTRACT_EDIT),$(VIEW_CHECK_DIR)/sac_pins_edited.lef,$(ABSTRACT_LEF)) \
		> $(VIEW_CHECK_DIR)/abstract_pins.txt; status=$$?; cat $(VIEW_CHECK_DIR)/abstract_pins.txt; exit $$status

clock-figures: clock-figures-slow clock-figures-fast
	cat $(VIEW_CHECK_DIR)/clock_figures_slow.rpt $(VIEW_CHECK_DIR)/clock_figures_fast.rpt \
		> $(VIEW_CHECK_DIR)/clock_figures.rpt

clock-figures-slow clock-figures-fast: clock-figures-%: $(VIEW_DIR)/sac_slow.lib $(PNR_DIR)/final.odb \
		$(PNR_DIR)/final.spef
	@mkdir -p $(VIEW_CHECK_DIR)
ifneq ($(CLOCK_EDIT),)
	$(call edited_view,$(VIEW_DIR)/sac_func_no_drivers.sdc,$(CLOCK_EDIT),$(VIEW_CHECK_DIR)/constraints_$*_edited.sdc)
endif
	$(call pnr_check,scripts/clock_figures.tcl,$(VIEW_CHECK_DIR)/clock_figures_$*.log,VIEW_CORNER=$* \
		CLOCK_CONSTRAINTS=$(if $(CLOCK_EDIT),$(VIEW_CHECK_DIR)/constraints_$*_edited.sdc,$(VIEW_DIR)/sac_func_no_drivers.sdc))

# Functional ECOs on the final database (eco/), their views and checks
include eco/eco.mk

# Cell-list check of every checkpoint, with one table of both figures
PNR_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_detail_place 7_repair 8_cts 9_cts_repair \
	10_global_route 11_detail_route 12_eco final
CELL_STAGES ?= $(PNR_STAGES)
CELL_CHECKPOINTS ?= $(NETLIST) $(patsubst %,$(PNR_DIR)/%.def,$(CELL_STAGES)) \
	$(if $(ECO_LAYOUT),$(wildcard $(ECO_LAYOUT)/final.def))
CELL_TABLE ?= $(BUILD)/reports/cell_list.txt

.PHONY: check-cells
check-cells:
	sh scripts/check_checkpoints.sh $(BUILD)/cells/approved.txt $(CELL_TABLE) $(CELL_CHECKPOINTS)

# Floorplan and scan targets on the placed design
check_floorplan: $(PNR_DIR)/$(CHECK_STAGE).odb $(PNR_DIR)/1_floorplan.odb
	$(call pnr_script,scripts/check_floorplan.tcl)

# Damaged layout databases, for the own checks' faults. DB_EDIT names an edit script of tests/cases,
# which reads EDIT_DB and writes EDITED_DB (EDIT_DB itself by default). The script writes a new file
# that is then moved over the old one, so that a database that is a link is replaced, never written through.
DB_EDIT ?=
EDIT_DB ?=
EDITED_DB ?= $(EDIT_DB)

.PHONY: edit-db
edit-db:
	@test -f "$(DB_EDIT)" && test -f "$(EDIT_DB)" || { echo "edit-db: FAIL, DB_EDIT and EDIT_DB must name files"; exit 1; }
	$(call pnr_check,$(DB_EDIT),$(BUILD)/cases/$(notdir $(basename $(DB_EDIT))).log,EDIT_DB=$(EDIT_DB) \
		EDITED_DB=$(EDITED_DB).part)
	mv -f $(EDITED_DB).part $(EDITED_DB)

# Picture of the placed design
$(PICTURE_DIR)/7_repair.png: $(call stamp,scripts/layout_picture.tcl $(PNR_DIR)/7_repair.def)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# Picture of the final layout, small enough for the README
$(PICTURE_DIR)/final.png: $(call stamp,scripts/layout_picture.tcl $(PNR_DIR)/final.def)
	@mkdir -p $(@D)
	PICTURE_STAGE=final PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# Picture of the final placement by unit, drawn from the DEF without fill
.PHONY: unit-picture
unit-picture: $(PICTURE_DIR)/units.png
$(PICTURE_DIR)/units.png: $(call stamp,scripts/unit_picture.py $(PNR_DIR)/final.def)
	@mkdir -p $(@D)
	klayout -zz -r scripts/unit_picture.py -rd settings_file=flow/settings.tcl \
		-rd def_file=$(PNR_DIR)/final.def -rd picture=$@ -rd width_pixels=1200

# Growth of the cell count from synthesis to the final layout, by stage and cause
.PHONY: cell-growth
cell-growth:
	python3 scripts/cell_growth.py --pnr-dir $(PNR_DIR) --netlist $(NETLIST) --out $(BUILD)/reports/cell_growth.txt

# Threshold voltage mix of the logic and its leakage, from the power report of the 1 GHz sign-off (or of any
# builds named in VT_POWER)
VT_POWER ?= build/signoff/$(if $(filter base,$(VARIANT)),sac-1ghz,sac-w128)/power/instances.tsv

.PHONY: vt-mix
vt-mix:
	@mkdir -p $(BUILD)/reports
	@python3 scripts/vt_mix.py $(VT_POWER) > $(BUILD)/reports/vt_mix.txt; status=$$?; cat $(BUILD)/reports/vt_mix.txt; \
		exit $$status

# SRAM power at the workload of the 1 GHz sign-off, Liberty part and allowance apart. The base holds its
# busiest 256x64 to the 0.3 mW by which the derivative's limits estimate the second 256x64 of each bank.
SRAM_POWER ?= $(VT_POWER)
SRAM_ALLOWANCE := $(if $(filter base,$(VARIANT)),1.5,3.3)
SRAM_ESTIMATE := $(if $(filter base,$(VARIANT)),--estimate 0.3 --pending signoff/pending)

.PHONY: sram-power
sram-power:
	@mkdir -p $(BUILD)/reports
	@python3 scripts/sram_power.py $(SRAM_POWER) --allowance $(SRAM_ALLOWANCE) $(SRAM_ESTIMATE) \
		> $(BUILD)/reports/sram_power.txt; status=$$?; cat $(BUILD)/reports/sram_power.txt; exit $$status

# Hold from scan_en to each clock's registers in shift mode at the fast corner, which fails where a clock's
# registers have no timed hold path from scan_en or a negative slack. SHIFT_SDC may name a damaged copy.
SHIFT_SDC ?= constraints/sac_shift.sdc

.PHONY: scan-enable-hold
scan-enable-hold: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	$(call pnr_check,scripts/scan_enable_hold.tcl,$(BUILD)/reports/scan_enable_hold.log,SHIFT_SDC=$(SHIFT_SDC) \
		HOLD_OUT=$(BUILD)/reports/scan_enable_hold.txt)

# Setup endpoints under a slack bound (ps) at the slow corner, sorted into classes by unit and kind of end.
# PATHS_DB and PATHS_SPEF may name another build's layout, such as a release's.
PATHS_DB ?= $(PNR_DIR)/final.odb
PATHS_SPEF ?= $(PNR_DIR)/final.spef
PATHS_BOUND ?= 0
PATHS_PERIOD ?= $(LAYOUT_CLK_PERIOD)
PATHS_OUT ?= $(BUILD)/reports/path_classes.txt

.PHONY: path-classes
path-classes:
	$(call pnr_check,scripts/path_classes.tcl,$(basename $(PATHS_OUT)).log,PATHS_DB=$(PATHS_DB) \
		PATHS_SPEF=$(PATHS_SPEF) PATHS_BOUND=$(PATHS_BOUND) PATHS_OUT=$(PATHS_OUT) SAC_CLK_PERIOD=$(PATHS_PERIOD))

# Global-route usage of the vertical layers over each SRAM and along its pin edge
USAGE_DB ?= $(PNR_DIR)/10_global_route.odb
USAGE_OUT ?= $(BUILD)/reports/route_usage.txt

.PHONY: route-usage
route-usage: $(USAGE_DB)
	$(call pnr_check,scripts/route_usage.tcl,$(basename $(USAGE_OUT)).log,USAGE_DB=$(USAGE_DB) USAGE_OUT=$(USAGE_OUT))

# Netlist of the repaired placement, the last netlist that CI builds
$(PNR_DIR)/7_repair.v: $(call stamp,scripts/write_netlist.tcl $(PNR_DIR)/7_repair.odb)
	$(call pnr_logged,scripts/write_netlist.tcl,write_netlist,LAYOUT_DB=$(PNR_DIR)/7_repair.odb LAYOUT_NETLIST=$@)

equiv-placed: $(PNR_DIR)/7_repair.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/7_repair.v EQUIV_SCAN=1

# Protocol models, run outside CI
include model/murphi/model.mk

# Sign-off, by the machine's sign-off command: the base's two grades, or the derivative's one
ifeq ($(VARIANT),base)
SIGNOFF_CONFIG := signoff/sac.toml
SIGNOFF_1GHZ_CONFIG := signoff/sac_1ghz.toml
else
SIGNOFF_CONFIG := signoff/sac_w128.toml
SIGNOFF_1GHZ_CONFIG := signoff/sac_w128.toml
endif
SIGNOFF_JOBS ?= 8

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/function

# The base's 1 GHz grade runs the bench at its own period
signoff-function-1ghz:
	signoff run $(SIGNOFF_1GHZ_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_1ghz

signoff-early: $(PNR_DIR)/7_repair.def
	signoff run $(SIGNOFF_1GHZ_CONFIG) --early $(PNR_DIR)/7_repair.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# Continuous integration of each product: the bench, coverage and mutants, the flow to the repaired
# placement with its floorplan and scan check and the cell-list check of its checkpoints, equivalence of
# its netlist, the early sign-off of its constraints and the four-state reset check. The two products run side
# by side, and the sign-off command's bench, coverage and mutant runs, which take most of the time, get half the
# cores each, up to 8.
CI_JOBS ?= $(shell n=$$(( $$(nproc) / 2 )); [ $$n -gt 8 ] && n=8; [ $$n -lt 1 ] && n=1; echo $$n)
.PHONY: ci-product ci-base ci-w128 product-steps product-signoff-runs product-signoff signoff-function-1ghz
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-base ci-w128
	@echo "ci: passed"

ci-base ci-w128: ci-%:
	$(MAKE) --no-print-directory VARIANT=$* ci-product

ci-product:
	@echo "ci: $(VARIANT): sign-off of the RTL and bench"
	$(MAKE) --no-print-directory signoff-function SIGNOFF_JOBS=$(CI_JOBS)
	$(if $(filter base,$(VARIANT)),$(MAKE) --no-print-directory signoff-function-1ghz SIGNOFF_JOBS=$(CI_JOBS))
	@echo "ci: $(VARIANT): flow to the repaired placement"
	$(MAKE) --no-print-directory repair
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory check-cells CELL_STAGES="$(wordlist 1,7,$(PNR_STAGES))"
	@echo "ci: $(VARIANT): equivalence of the placed netlist"
	$(MAKE) --no-print-directory equiv-placed
	@echo "ci: $(VARIANT): early sign-off of the placed design"
	$(MAKE) --no-print-directory signoff-early SIGNOFF_JOBS=6
	@echo "ci: $(VARIANT): four-state reset check"
	$(MAKE) --no-print-directory reset-x-rtl

# Both products from a clean checkout to GDS, the post-route ECO stage included, then the own checks of
# each, and last the base's two grades and the derivative's sign-off. Release 3.1 changes the function, so no
# earlier release's RTL equals the current one, and the proof against release 2.0's RTL (make equiv-release),
# which release 3.0 ran here, is left out. A functional ECO in eco/ adds its own steps to the base. Each step
# runs even when an earlier one failed, and the target fails at the end if any did. product-signoff does the same for one product (make product-signoff, make w128-product-signoff).
PRODUCT_STEPS := layout check-cells check-floorplan-final check-views clock-figures reset-x reset-x-final \
	scan-shift-final scan-enable-hold equiv equiv-final picture unit-picture cell-growth
ifeq ($(VARIANT),base)
PRODUCT_STEPS += mutant-proofs mutant-proofs-fault $(if $(ECO_NAMES),ecos eco-gds eco-equiv-synth eco-equiv-final eco-reset-x-final \
	eco-scan-shift-final eco-check-views eco-picture)
SIGNOFF_RUNS := signoff-run-1ghz vt-mix sram-power signoff-run $(if $(ECO_NAMES),signoff-run-eco)
else
PRODUCT_STEPS += mutant-proofs mutant-proofs-fault check-abstract-pins
SIGNOFF_RUNS := signoff-run vt-mix sram-power
endif

# Run each step of a list, then fail if any did
define run_steps
	@failed=""; for step in $(1); do \
		echo "signoff: $(VARIANT): $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(VARIANT): FAIL in$$failed"; exit 1; fi; \
	echo "signoff: $(VARIANT): every step passed"
endef

.PHONY: layout
layout: gds views

product-steps:
	$(call run_steps,$(PRODUCT_STEPS))

product-signoff-runs:
	$(call run_steps,$(SIGNOFF_RUNS))

product-signoff:
	$(call run_steps,$(PRODUCT_STEPS) $(SIGNOFF_RUNS))

signoff:
	@failed=""; for part in "base product-steps" "w128 product-steps" "base product-signoff-runs" \
		"w128 product-signoff-runs"; do \
		set -- $$part; \
		$(MAKE) --no-print-directory VARIANT=$$1 $$2 || failed="$$failed $$1:$$2"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: both products, every step passed"

# Any target of the derivative, such as make w128-layout or make w128-check-views
w128-%:
	$(MAKE) --no-print-directory VARIANT=w128 $*

# The surviving mutant of the user field (design review row M2) changes no port: the SRAMs' read data of the user
# field (record bits 127 to 92) has no load in the synthesized netlist, and that netlist with the stored bit 110
# tied to 0 at each bank's SRAM equals the RTL with the mutant. USER_READ_INSTANCE and USER_READ_BITS name the SRAM
# outputs of the user field, and USER_STORED_BIT the SRAM input of record bit 110, in the product's bank memory.
ifeq ($(VARIANT),base)
USER_READ_INSTANCE := u_sram_high.u_ram
USER_READ_BITS := 28-63
USER_READ_FAULT_BITS := 27-63
USER_STORED_BIT := 46
else
USER_READ_INSTANCE := u_sram.u_ram
USER_READ_BITS := 92-127
USER_READ_FAULT_BITS := 91-127
USER_STORED_BIT := 110
endif
MUTANT_DIR := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-fault
mutant-proofs: $(NETLIST)
	@mkdir -p $(MUTANT_DIR)
	python3 scripts/macro_pins.py loads $(NETLIST) --macro $(SRAM_MASTER) --instance $(USER_READ_INSTANCE) \
		--pin rd_out --bits $(USER_READ_BITS) --count 4
	python3 scripts/macro_pins.py tie $(NETLIST) $(MUTANT_DIR)/sac_bit_110_tied.v --macro $(SRAM_MASTER) \
		--instance $(USER_READ_INSTANCE) --pin wd_in --bit $(USER_STORED_BIT) --count 4
	$(MAKE) --no-print-directory equiv-patched EQUIV_NETLIST=$(MUTANT_DIR)/sac_bit_110_tied.v \
		EQUIV_DIR=$(MUTANT_DIR)/head_request_bit_110 EQUIV_PATCH=tests/cases/mutant_head_request_bit_110.patch

# The load check fails once the range takes in record bit 91, the top bit of the attributes, which the stash snoop
# carries (USER_READ_FAULT_BITS)
mutant-proofs-fault: $(NETLIST)
	@if python3 scripts/macro_pins.py loads $(NETLIST) --macro $(SRAM_MASTER) --instance $(USER_READ_INSTANCE) \
		--pin rd_out --bits $(USER_READ_FAULT_BITS) --count 4; then \
		echo "mutant proofs: FAIL, the load of record bit 91 was not found"; exit 1; \
	else echo "mutant proofs: PASS, the load of record bit 91 was found"; fi

# The surviving clock-gate mutant (design review row M1) changes no port: bank 1's pending-queue bank and its copy with
# the mutant keep every output and flip-flop equal from reset (a proof by induction), given that a bank is popped
# only when it is selected for reading, which the drain arbiter is proved to keep. Each proof has a planted case
# that must be refuted. Outside make signoff and CI; the proofs take about two minutes.
FORMAL_DIR := $(BUILD)/formal

.PHONY: formal-proofs
formal-proofs:
	python3 scripts/formal_proof.py gate --patch tests/cases/mutant_group_gate_test_enable.patch \
		--out $(FORMAL_DIR)/gate_mutant --expect proved
	python3 scripts/formal_proof.py gate --patch tests/cases/mutant_proof_group_age_dropped.patch \
		--out $(FORMAL_DIR)/gate_mutant_fault --expect refuted
	python3 scripts/formal_proof.py arbiter --out $(FORMAL_DIR)/arbiter_pop --expect proved
	python3 scripts/formal_proof.py arbiter --fault --out $(FORMAL_DIR)/arbiter_pop_fault --expect refuted

.PHONY: check-floorplan-final scan-shift-final equiv-final signoff-run signoff-run-1ghz
check-floorplan-final:
	$(MAKE) --no-print-directory check_floorplan CHECK_STAGE=final

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(PNR_DIR)/final.odb

equiv-final: $(PNR_DIR)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/final.v EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/equiv_final

# The base's 900 MHz and 1 GHz grades of the same layout, or the derivative's sign-off (both targets run it).
# SIGNOFF_ARGS adds options, such as --record after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-run-1ghz:
	signoff run $(SIGNOFF_1GHZ_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/cells $(BUILD)/synth $(BUILD)/pnr $(BUILD)/pictures $(GDS_DIR) $(VIEW_DIR) $(ECO_DIR) $(STAMPS) \
		$(BUILD)/reports $(VIEW_CHECK_DIR) $(BUILD)/equiv $(BUILD)/equiv_fault $(BUILD)/equiv_final $(BUILD)/equiv_release \
		$(MUTANT_DIR) $(FORMAL_DIR)
