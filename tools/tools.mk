# Tool commands for simulation, synthesis and layout

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

include $(TOOLS_DIR)sim.mk
include $(TOOLS_DIR)synth.mk
include $(TOOLS_DIR)pnr.mk
include $(TOOLS_DIR)checks.mk
include $(TOOLS_DIR)equiv.mk
