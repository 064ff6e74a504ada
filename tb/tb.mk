# Testbench runs

TB_TOP = psb_tb
TB_FILES = tb/files.f
TB_PERIOD_NS = 1.111
TB_BUILD = $(BUILD)/tb

# One entry per run, with commas between plusargs (the run names the sign-off uses).
TB_RUNS = test=workload test=evict test=resets test=collide_a test=collide_b test=regs \
          test=random,seed=1 test=random,seed=2 test=random,seed=3

# A run passes when the simulator exits 0, no line says BENCH FAIL and the last BENCH line
# says BENCH PASS. The arbiter's wait check and the FIFO check in tb/ report by $error, which
# only the exit status shows.
TB_VERDICT = test $$status -eq 0 && ! grep -q '^BENCH FAIL' $$log && \
             grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -q 'BENCH PASS'

# Seeds of the wide random run, outside CI
TB_SEEDS_FILE = tests/cases/random_seeds.txt

VERILATOR = verilator
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

# Every run in the simulator, four-state
sim:
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) $(SIM_FILES) $(TB_FILES) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if $(TB_VERDICT); then echo "sim $$run: pass, $$seconds s"; \
	  else echo "sim $$run: FAIL, $$seconds s (log $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "sim: $$failed runs failed"; \
	test $$failed -eq 0

# Every run in Verilator, built once, as the sign-off runs it
sim-verilator:
	@mkdir -p $(TB_BUILD)/verilator
	@echo "building $(TB_TOP) with Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TB_TOP) -o $(TB_TOP) --Mdir $(TB_BUILD)/verilator/obj \
	  -f $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 || { tail -20 $(TB_BUILD)/verilator/build.log; exit 1; }
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/verilator/obj/$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  elapsed=$$(( $$(date +%s%N) - start )); \
	  total=$$(( total + elapsed )); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$elapsed / 1e9 }"); \
	  if $(TB_VERDICT); then echo "verilator $$run: pass, $$seconds s"; \
	  else echo "verilator $$run: FAIL, $$seconds s (log $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "verilator: $$failed runs failed, $$(awk "BEGIN { printf \"%.1f\", $$total / 1e9 }") s of runs"; \
	test $$failed -eq 0

# The random run at every seed of the list, in the simulator
sim-seeds:
	@mkdir -p $(TB_BUILD)/seeds
	@failed=""; total=0; \
	for seed in $$(grep -v '^#' $(TB_SEEDS_FILE)); do \
	  log=$(TB_BUILD)/seeds/random_$$seed.log; \
	  $(SIM_RUN) $(SIM_FILES) $(TB_FILES) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 +test=random +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  total=$$((total + 1)); \
	  if $(TB_VERDICT); then echo "seed $$seed: pass"; \
	  else echo "seed $$seed: FAIL (log $$log)"; failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-seeds: failed seeds:$$failed of $$total"; exit 1; fi; \
	echo "sim-seeds: all $$total seeds passed"

.PHONY: sim sim-verilator sim-seeds
