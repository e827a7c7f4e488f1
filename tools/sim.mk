# Bench runs in Verilator and in Poppy

BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 3
BENCH_TOP := sac_tb
BENCH_CELLS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/$(SRAM_MASTER).sv
BENCH_FILES := model/sac_ref_model.sv tb/sac_bench_pkg.sv tb/sac_hn_model.sv tb/sac_ms_model.sv \
	tb/sac_scoreboard.sv tb/sac_tb.sv
BENCH_SOURCES = $(shell cat $(RTL_FILES)) $(BENCH_CELLS) $(BENCH_FILES)
BENCH_RUNS := workload latency notice back_to_back drain reset_core reset_apb full random.1 random.2 \
	reset_skew registers
BENCH_PERIOD ?= 1.111
SEED ?= 1

VERILATOR ?= verilator
POPPY ?= poppy
VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint \
	-Wno-style --x-assign unique --x-initial unique
POPPY_FLAGS := --top $(BENCH_TOP) --threads 1 --build-threads $(BENCH_THREADS)

BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# A name such as random.2 runs +test=random +seed=2, taken from the shell's first argument
bench_args = +test=$${1%%.*} +seed=$$(case $$1 in *.*) echo $${1\#\#*.};; *) echo $(SEED);; esac) \
	+period_ns=$(BENCH_PERIOD)

# A run passes when its last line is BENCH PASS and nothing failed before it
# (lines that begin with "- " are the simulator's own closing report)
bench_verdict = if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then \
	echo "$(2): pass"; else echo "$(2): FAIL (see $(1))"; exit 1; fi

.PHONY: bench bench-one bench-build bench-lint bench-poppy

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_CELLS) $(wildcard rtl/*.sv rtl/*/*.sv) $(RTL_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

bench-lint:
	$(VERILATOR) --lint-only --timing --top-module $(BENCH_TOP) -Wno-fatal $(BENCH_SOURCES)

# Every run in Verilator, then every run in Poppy
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory bench-one TEST=$$run || status=1; \
	done; \
	$(MAKE) --no-print-directory bench-poppy || status=1; \
	exit $$status

bench-one: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@set -- $(TEST); start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(bench_args) > $(BENCH_DIR)/logs/$(TEST).log 2>&1; \
	end=$$(date +%s.%N); \
	awk -v name="$(TEST)" -v start=$$start -v end=$$end 'BEGIN { printf "%s: %.1f s\n", name, end - start }'; \
	$(call bench_verdict,$(BENCH_DIR)/logs/$(TEST).log,$(TEST))

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
		set -- $$run; \
		$(POPPY) sim $(POPPY_FLAGS) --cache $(BENCH_DIR)/poppy $(BENCH_SOURCES) $(bench_args) \
			> $(BENCH_DIR)/logs/poppy_$$run.log 2>&1; \
		exit_code=$$?; \
		( $(call bench_verdict,$(BENCH_DIR)/logs/poppy_$$run.log,poppy $$run) ) || status=1; \
		if [ $$exit_code -ne 0 ]; then echo "poppy $$run: FAIL (exit $$exit_code, an error or assertion)"; status=1; fi; \
	done; \
	exit $$status
