# Formal proofs of the bench's surviving mutants
#
# Each proof runs from a folder of its own under build/formal/, which holds the .sby
# file and its inputs in src/, written fresh at each run. Each .sby file has a task
# prove, which must pass, and a task bad, which states a wrong claim or drops an
# assumption and must end in a counterexample; the run fails unless both end as
# they must, and on any error, time-out or undecided engine.

FORMAL_DIR := $(BUILD)/formal
SBY ?= sby

# $(1) proof name, $(2) inputs to copy into src/
define formal_setup
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)/src
	@cp tests/formal/$(1).sby $(FORMAL_DIR)/$(1)/
	@cp $(2) $(FORMAL_DIR)/$(1)/src/
endef

define formal_run
	@cd $(FORMAL_DIR)/$(1) && if timeout 600 $(SBY) -f $(1).sby > sby.log 2>&1; then \
	  grep -E "DONE" sby.log; echo "formal $(1): proved, and the bad claim failed"; \
	else \
	  tail -20 sby.log; echo "formal $(1): not proved (log in $(FORMAL_DIR)/$(1)/sby.log)"; exit 1; \
	fi
endef

# the load pipe's killed-ways term, zero whenever it is read
formal-killed-ways:
	$(call formal_setup,killed_ways,rtl/psb_pkg.sv rtl/slice/psb_sram_arbiter.sv rtl/slice/psb_load_pipe.sv tests/formal/psb_killed_ways_check.sv)
	$(call formal_run,killed_ways)

# the load pipe's killed-ways shift (top survivor 7)
formal-load-pipe-m7:
	$(call formal_setup,load_pipe_m7,rtl/psb_pkg.sv rtl/slice/psb_sram_arbiter.sv rtl/slice/psb_load_pipe.sv tests/formal/psb_load_pipe_m7_check.sv)
	@python3 tests/formal/make_load_pipe_mutant.py m7 rtl/slice/psb_load_pipe.sv $(FORMAL_DIR)/load_pipe_m7/src/psb_load_pipe_m7.sv
	@python3 tests/formal/make_load_pipe_mutant.py bad rtl/slice/psb_load_pipe.sv $(FORMAL_DIR)/load_pipe_m7/src/psb_load_pipe_m7bad.sv
	$(call formal_run,load_pipe_m7)

# the arbiter's reset of return_lookup (slice survivor 22)
formal-arbiter-m22:
	$(call formal_setup,arbiter_m22,rtl/slice/psb_sram_arbiter.sv tests/formal/psb_arbiter_m22_check.sv)
	@python3 tests/formal/make_arbiter_mutant.py rtl/slice/psb_sram_arbiter.sv $(FORMAL_DIR)/arbiter_m22/src/psb_sram_arbiter_m22.sv
	$(call formal_run,arbiter_m22)

# the lookup control's examine (slice survivor 1)
formal-lookup-control-m1:
	@grep -qxF '  assign examine = !decision_active && head_valid && context_ready[head_context] && !context_stale[head_context];' rtl/slice/psb_lookup_control.sv \
	  || { echo "formal lookup_control_m1: examine in rtl/slice/psb_lookup_control.sv is not the line the harness mutates"; exit 1; }
	$(call formal_setup,lookup_control_m1,rtl/psb_pkg.sv rtl/slice/psb_slice_ingress.sv rtl/slice/psb_sram_arbiter.sv rtl/slice/psb_lookup_control.sv tests/formal/psb_lookup_context_check.sv)
	$(call formal_run,lookup_control_m1)

# Bounded check of the victim match branch (slice survivor 108), not a proof, so it
# stays out of formal. Its tasks are claim, invariants and bad, and together they take
# about twenty minutes.
formal-bounded-lookup-m108:
	$(call formal_setup,lookup_m108_bounded,rtl/psb_pkg.sv rtl/lib/psb_clock_gate.sv rtl/lib/psb_sram_64x28.sv rtl/lib/psb_sram_256x128.sv rtl/slice/psb_line_buffer.sv rtl/slice/psb_data_array.sv rtl/slice/psb_load_pipe.sv rtl/slice/psb_lookup_control.sv rtl/slice/psb_pending_table.sv rtl/slice/psb_slice.sv rtl/slice/psb_slice_egress.sv rtl/slice/psb_slice_ingress.sv rtl/slice/psb_sram_arbiter.sv rtl/slice/psb_tag_array.sv rtl/slice/psb_write_queue.sv tests/formal/psb_tag_sram_watched.sv tests/formal/psb_data_sram_open.sv tests/formal/psb_clock_gate_open.sv tests/formal/psb_lookup_m108_check.sv)
	@cd $(FORMAL_DIR)/lookup_m108_bounded && if timeout 3600 $(SBY) -f lookup_m108_bounded.sby > sby.log 2>&1; then \
	  grep -E "DONE" sby.log; echo "formal lookup_m108_bounded: no failing trace within the depths (not a proof), and the bad claim failed"; \
	else \
	  tail -20 sby.log; echo "formal lookup_m108_bounded: failed (log in $(FORMAL_DIR)/lookup_m108_bounded/sby.log)"; exit 1; \
	fi

formal: formal-killed-ways formal-load-pipe-m7 formal-arbiter-m22 formal-lookup-control-m1
	@echo "formal: every proof passed"

.PHONY: formal formal-killed-ways formal-load-pipe-m7 formal-arbiter-m22 formal-lookup-control-m1 formal-bounded-lookup-m108
