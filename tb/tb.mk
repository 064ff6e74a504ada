# Testbench runs

TB_TOP = psb_tb
TB_FILES = tb/files.f
TB_PERIOD_NS = 1.111
TB_BUILD = $(BUILD)/tb

# One entry per run, with commas between plusargs (the run names the sign-off uses).
TB_RUNS = test=workload test=evict test=resets test=collide_a test=collide_b test=regs \
          test=random,seed=1 test=random,seed=2 test=random,seed=3 test=writeback_loads test=flagged_pair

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

# The FIFO check against top survivor 15, on the RTL and on a copy with the mutant
FIFO_MUTANT_RUN = test=regs
FIFO_MUTANT_DIR = $(TB_BUILD)/fifo_mutant

sim-fifo-mutant:
	@mkdir -p $(FIFO_MUTANT_DIR)
	@python3 tests/mutants/make_fifo_sync_mutant.py rtl/top/psb_bisync_fifo.sv $(FIFO_MUTANT_DIR)/psb_bisync_fifo.sv
	@sed 's#^rtl/top/psb_bisync_fifo.sv$$#$(FIFO_MUTANT_DIR)/psb_bisync_fifo.sv#' $(TB_FILES) > $(FIFO_MUTANT_DIR)/files.f
	@grep -q '^$(FIFO_MUTANT_DIR)/psb_bisync_fifo.sv$$' $(FIFO_MUTANT_DIR)/files.f || \
	  { echo "sim-fifo-mutant: $(TB_FILES) does not list rtl/top/psb_bisync_fifo.sv"; exit 1; }
	@args="+$$(echo $(FIFO_MUTANT_RUN) | sed 's/,/ +/g')"; \
	log=$(FIFO_MUTANT_DIR)/clean.log; \
	$(SIM_RUN) $(SIM_FILES) $(TB_FILES) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	if $(TB_VERDICT) && grep -q 'u_request_fifo.u_fifo_check: .* 0 errors' $$log; then \
	  echo "sim-fifo-mutant: $(FIFO_MUTANT_RUN) on the RTL: pass"; \
	else echo "sim-fifo-mutant: $(FIFO_MUTANT_RUN) on the RTL: FAIL (log $$log)"; exit 1; fi; \
	log=$(FIFO_MUTANT_DIR)/mutant.log; \
	$(SIM_RUN) $(SIM_FILES) $(FIFO_MUTANT_DIR)/files.f $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	if $(TB_VERDICT); then echo "sim-fifo-mutant: $(FIFO_MUTANT_RUN) on the mutant: pass, so the check misses it (log $$log)"; exit 1; fi; \
	if ! grep -q 'u_request_fifo.u_fifo_check: writer refused' $$log; then \
	  echo "sim-fifo-mutant: $(FIFO_MUTANT_RUN) on the mutant failed, but not by the FIFO check (log $$log)"; exit 1; fi; \
	echo "sim-fifo-mutant: $(FIFO_MUTANT_RUN) on the mutant: FAIL, as it must"; \
	grep -m 1 'u_request_fifo.u_fifo_check: writer refused' $$log

# The ordering runs and the random runs at 32 push entries per slice, the most that
# the interface specification accepts. The package sets the count as a constant, so
# the runs use a copy of it with the count replaced, and a list of sources that names
# the copy.
ENTRIES_32_RUNS = test=writeback_loads test=flagged_pair test=random,seed=1 test=random,seed=2 test=random,seed=3
ENTRIES_32_DIR = $(TB_BUILD)/entries_32

sim-entries-32:
	@mkdir -p $(ENTRIES_32_DIR)
	@package=$$(grep -m 1 'psb_pkg\.sv$$' $(TB_FILES)); \
	test -n "$$package" || { echo "sim-entries-32: $(TB_FILES) lists no psb_pkg.sv"; exit 1; }; \
	sed 's/PENDING_ENTRIES_DEFAULT = [0-9]*;/PENDING_ENTRIES_DEFAULT = 32;/' $$package > $(ENTRIES_32_DIR)/psb_pkg.sv; \
	grep -q 'PENDING_ENTRIES_DEFAULT = 32;' $(ENTRIES_32_DIR)/psb_pkg.sv || \
	  { echo "sim-entries-32: $$package sets no PENDING_ENTRIES_DEFAULT"; exit 1; }; \
	sed "s#^$$package\$$#$(ENTRIES_32_DIR)/psb_pkg.sv#" $(TB_FILES) > $(ENTRIES_32_DIR)/files.f; \
	grep -q '^$(ENTRIES_32_DIR)/psb_pkg.sv$$' $(ENTRIES_32_DIR)/files.f || \
	  { echo "sim-entries-32: the list of sources does not name the copy of the package"; exit 1; }
	@failed=0; \
	for run in $(ENTRIES_32_RUNS); do \
	  log=$(ENTRIES_32_DIR)/$$run.log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) $(SIM_FILES) $(ENTRIES_32_DIR)/files.f $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if ! grep -q '^push entries per slice: 32$$' $$log; then \
	    echo "sim-entries-32 $$run: FAIL, the bench did not see 32 push entries (log $$log)"; failed=$$((failed + 1)); \
	  elif $(TB_VERDICT); then echo "sim-entries-32 $$run: pass, $$seconds s"; \
	  else echo "sim-entries-32 $$run: FAIL, $$seconds s (log $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "sim-entries-32: $$failed runs failed"; \
	test $$failed -eq 0

.PHONY: sim sim-verilator sim-seeds sim-fifo-mutant sim-entries-32
