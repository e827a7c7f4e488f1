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

# Seed sweep, outside CI: every run with seeds 1 to 16 at both clock periods in both simulators, on at most
# BENCH_SEED_JOBS jobs at once. A name such as random.2 takes seeds 16 x (2 - 1) + 1 to 32, so that the two random
# runs never repeat each other. Each run writes one line to the summary, and the target fails if any run fails.
BENCH_SEED_LIST ?= $(shell seq 1 16)
BENCH_SEED_PERIODS ?= 1.000 1.111
BENCH_SEED_JOBS ?= $(BENCH_THREADS)
BENCH_SEED_TIMEOUT ?= 600
BENCH_SEED_DIR := $(BENCH_DIR)/seeds
BENCH_SEED_SUMMARY := $(BENCH_SEED_DIR)/summary.txt

# One run, from its job line: simulator, period, run name and seed
define bench_seed_job
simulator=$$1
period=$$2
run=$$3
seed=$$4
test=$${run%%.*}
case $$run in *.*) seed=$$((16 * ($${run##*.} - 1) + seed));; esac
log=$(BENCH_SEED_DIR)/logs/$${simulator}_$${run}_$${period}_$${seed}.log
start=$$(date +%s.%N)
if [ $$simulator = verilator ]; then
	timeout $(BENCH_SEED_TIMEOUT) $(BENCH_BINARY) +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1
else
	timeout $(BENCH_SEED_TIMEOUT) $(POPPY) sim --top $(BENCH_TOP) --threads 1 --build-threads 1 \
		-f $(BENCH_SEED_DIR)/sources.f +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1
fi
code=$$?
end=$$(date +%s.%N)
if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then
	verdict=pass
else
	verdict="FAIL (exit $$code, see $$log)"
fi
awk -v s=$$simulator -v p=$$period -v r=$$run -v n=$$seed -v v="$$verdict" -v t0=$$start -v t1=$$end \
	'BEGIN { printf "%-9s %s ns %-12s seed %2d: %s, %.1f s\n", s, p, r, n, v, t1 - t0 }' >> $(BENCH_SEED_SUMMARY)
endef

.PHONY: bench-seeds

bench-seeds: $(BENCH_BINARY)
	@rm -rf $(BENCH_SEED_DIR)
	@mkdir -p $(BENCH_SEED_DIR)/logs
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_SEED_DIR)/sources.f
	@for simulator in verilator poppy; do for period in $(BENCH_SEED_PERIODS); do for run in $(BENCH_RUNS); do \
		for seed in $(BENCH_SEED_LIST); do echo "$$simulator $$period $$run $$seed"; done; done; done; done \
		> $(BENCH_SEED_DIR)/jobs.txt
	@echo "bench-seeds: $$(wc -l < $(BENCH_SEED_DIR)/jobs.txt) runs on $(BENCH_SEED_JOBS) jobs"
	$(file >$(BENCH_DIR)/bench_seed_job.sh,$(bench_seed_job))
	@xargs -P $(BENCH_SEED_JOBS) -L 1 sh $(BENCH_DIR)/bench_seed_job.sh < $(BENCH_SEED_DIR)/jobs.txt
	@sort -o $(BENCH_SEED_SUMMARY) $(BENCH_SEED_SUMMARY)
	@total=$$(wc -l < $(BENCH_SEED_SUMMARY)); jobs=$$(wc -l < $(BENCH_SEED_DIR)/jobs.txt); \
	for simulator in verilator poppy; do for period in $(BENCH_SEED_PERIODS); do \
		awk -v s=$$simulator -v p=$$period '$$1 == s && $$2 == p { n++; if ($$7 == "pass,") ok++ } \
			END { printf "bench-seeds: %s at %s ns: %d of %d pass\n", s, p, ok, n }' $(BENCH_SEED_SUMMARY); \
	done; done; \
	grep 'FAIL' $(BENCH_SEED_SUMMARY) || true; \
	echo "bench-seeds: summary in $(BENCH_SEED_SUMMARY)"; \
	if [ $$total -ne $$jobs ]; then echo "bench-seeds: $$total summary lines for $$jobs runs"; exit 1; fi; \
	if grep -q 'FAIL' $(BENCH_SEED_SUMMARY); then exit 1; fi
