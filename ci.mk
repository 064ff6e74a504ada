# Checks run at every landing

SIGNOFF = signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Function checks by level
# Each run gets its own report folder, because a run empties the folder it writes.
test-function-%:
	@echo "function checks $*: $(FUNCTION_CHECKS)"
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# Constraints and taps before routing
test-early-psb_slice: place-slice
	$(SIGNOFF) run signoff/psb_slice.toml --early $(BUILD)/psb_slice/psb_slice.placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/psb_slice.early

# The top is placed too, because its scan exceptions name paths that exist only
# once the chains are stitched. The slice is built to its views, so that the top's
# paths through it are judged.
test-early-psb_top: place-top views-slice
	$(SIGNOFF) run signoff/psb_top.toml --early $(BUILD)/psb_top/psb_top.placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/psb_top.early

# Layout of the slice through global placement, held to the floorplan and proved equal
test-layout: place-slice
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory equiv-slice

test: test-function-psb_slice test-function-psb_top test-early-psb_slice test-early-psb_top test-layout formal sim-fifo-mutant \
      sim-entries-32
	@echo "test: every check passed"

.PHONY: test test-layout test-early-psb_slice test-early-psb_top

# Commands of the bound tools, for the CI's install check
print-tool-commands:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQCHECK)) $(firstword $(SIM_RUN))

.PHONY: print-tool-commands
