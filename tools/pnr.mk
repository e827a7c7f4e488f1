# Layout tool command line

# Pin the thread count, so that runs repeat
PNR_THREADS := 4
PNR_TOOL := laypnr -threads $(PNR_THREADS) -no_splash -exit

# Run one stage script of flow/, with its log beside the databases
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_TOOL) -log $(PNR_DIR)/logs/$(1).log flow/$(1).tcl
endef

# Run a check script on the layout databases
define pnr_script
	$(PNR_TOOL) $(1)
endef

# Run any layout script with a log of its own name, and extra environment settings if given
define pnr_logged
	@mkdir -p $(PNR_DIR)/logs
	$(3) $(PNR_TOOL) -log $(PNR_DIR)/logs/$(2).log $(1)
endef

# Run a check script on one thread, so that several can run side by side, with its log at a given
# path and extra environment settings if given
PNR_CHECK_TOOL := laypnr -threads 1 -no_splash -exit
define pnr_check
	@mkdir -p $(dir $(2))
	$(3) $(PNR_CHECK_TOOL) -log $(2) $(1)
endef
