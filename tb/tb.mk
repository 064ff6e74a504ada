# Testbench runs

TB_TOP = psb_tb
TB_FILES = tb/files.f
TB_PERIOD_NS = 1.111
TB_BUILD = $(BUILD)/tb

# One entry per run, with commas between plusargs (the run names the sign-off uses).
TB_RUNS = test=workload test=evict test=resets test=collide_a test=collide_b test=regs \
          test=random,seed=1 test=random,seed=2 test=random,seed=3

# The run's verdict is its last BENCH line.
TB_VERDICT = grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -q 'BENCH PASS'

VERILATOR = verilator
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8

# Every run in the simulator, four-state
sim:
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) $(SIM_FILES) $(TB_FILES) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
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
	  elapsed=$$(( $$(date +%s%N) - start )); \
	  total=$$(( total + elapsed )); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$elapsed / 1e9 }"); \
	  if $(TB_VERDICT); then echo "verilator $$run: pass, $$seconds s"; \
	  else echo "verilator $$run: FAIL, $$seconds s (log $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "verilator: $$failed runs failed, $$(awk "BEGIN { printf \"%.1f\", $$total / 1e9 }") s of runs"; \
	test $$failed -eq 0

.PHONY: sim sim-verilator
