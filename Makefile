# Umangite-SAC build

BUILD := build
STAMPS := $(BUILD)/stamps
PNR_DIR ?= $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/sac.v
FUNC_SDC ?= constraints/sac_func.sdc
DONT_USE_LIST ?= $(BUILD)/cells/dont_use.txt
PICTURE_DIR ?= $(BUILD)/pictures
CHECK_STAGE ?= 7_repair
export PNR_DIR NETLIST FUNC_SDC DONT_USE_LIST PICTURE_DIR CHECK_STAGE

include tools/tools.mk

.PHONY: cells synth floorplan pdn swap place stitch dplace repair picture check_floorplan clean FORCE

cells: $(BUILD)/cells/dont_use.txt
synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
swap: $(PNR_DIR)/3_scan_swap.odb
place: $(PNR_DIR)/4_place.odb
stitch: $(PNR_DIR)/5_scan_stitch.odb
dplace: $(PNR_DIR)/6_detail_place.odb
repair: $(PNR_DIR)/7_repair.odb
picture: $(PICTURE_DIR)/placed.png

# Content stamps, rewritten only when a file's content changes, so that a stage reruns on new
# content and never on a new date alone
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))
hook = $(call stamp,$(wildcard tools/pnr_$(1).tcl))
FLOW := $(call stamp,flow/common.tcl flow/settings.tcl)
TIMING := $(call stamp,$(FUNC_SDC) $(DONT_USE_LIST)) $(call hook,setup)

# Approved cell list
$(BUILD)/cells/dont_use.txt $(BUILD)/cells/approved.txt &: $(call stamp,scripts/cell_list.tcl)
	tclsh scripts/cell_list.tcl -out $(@D)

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

$(PNR_DIR)/6_detail_place.odb: $(FLOW) $(TIMING) $(call stamp,flow/detail_place.tcl $(PNR_DIR)/5_scan_stitch.odb) $(call hook,detail_place)
	$(call pnr_stage,detail_place)

$(PNR_DIR)/7_repair.odb: $(FLOW) $(TIMING) $(call stamp,flow/repair.tcl $(PNR_DIR)/6_detail_place.odb) $(call hook,repair)
	$(call pnr_stage,repair)

# Floorplan and scan targets on the placed design
check_floorplan: $(PNR_DIR)/$(CHECK_STAGE).odb $(PNR_DIR)/1_floorplan.odb
	$(call pnr_script,scripts/check_floorplan.tcl)

# Picture of the placed design
$(PICTURE_DIR)/placed.png: $(call stamp,scripts/layout_picture.tcl $(PNR_DIR)/7_repair.def)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

clean:
	rm -rf $(BUILD)/cells $(BUILD)/synth $(BUILD)/pnr $(BUILD)/pictures $(STAMPS)
