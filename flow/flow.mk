# Layout flow to global placement, both levels

SLICE_BUILD := $(BUILD)/psb_slice
TOP_BUILD := $(BUILD)/psb_top
RTL_COMMON := rtl/psb_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_psb_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_psb_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
LAYOUT_COMMON := flow/open.tcl flow/asap7.cfg.tcl
SLICE_VIEWS := $(SLICE_BUILD)/abstract/psb_slice.lef $(foreach corner,SS TT FF,$(SLICE_BUILD)/abstract/psb_slice_$(corner).lib)
BLOCK_VIEWS_psb_slice :=
BLOCK_VIEWS_psb_top := $(SLICE_VIEWS)
BLOCK_LIBS_psb_slice :=
BLOCK_LIBS_psb_top := $(SLICE_BUILD)/abstract/psb_slice_SS.lib

# Stamp of a stage's inputs, rewritten only when their content changes, so a stage
# runs again for new content and never for a new date alone
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one step, with its log and run time
# $(1) level, $(2) step, $(3) command
define run_step
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2): started, log in $(BUILD)/$(1)/logs/$(2).log"
	@start=$$(date +%s); \
	if $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $(2): done in $$seconds s"; \
	  echo "$(2) $$seconds s" >> $(BUILD)/$(1)/reports/runtimes.txt; \
	else \
	  tail -25 $(BUILD)/$(1)/logs/$(2).log; \
	  echo "$(1) $(2): failed, see $(BUILD)/$(1)/logs/$(2).log"; \
	  exit 1; \
	fi
endef

# Stages of one level
# $(1) level
define level_stages

$(BUILD)/$(1)/synth.inputs: $(RTL_$(1)) $(SYNTH_SCRIPT_$(1)) constraints/$(1).sdc flow/asap7.cfg.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.inputs
	$$(call run_step,$(1),synth,$(SYNTH) $(SYNTH_SCRIPT_$(1)) $(BUILD)/$(1)/synth $(SYNTH_THREADS) $(BLOCK_LIBS_$(1)))

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth/$(1).v flow/floorplan.tcl flow/scan_swap.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) $(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call run_step,$(1),floorplan,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/floorplan.tcl)

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$$(call run_step,$(1),pdn,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/pdn.tcl)

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$$(call run_step,$(1),place,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/place.tcl)

endef

$(eval $(call level_stages,psb_slice))
$(eval $(call level_stages,psb_top))

# Slice views for the top
$(SLICE_BUILD)/abstract.inputs: $(SLICE_BUILD)/place.odb flow/abstract.tcl flow/psb_slice.cfg.tcl constraints/psb_slice.sdc $(LAYOUT_COMMON) FORCE
	$(stamp_inputs)

# Each corner's view is written in a session of its own.
$(SLICE_VIEWS) &: $(SLICE_BUILD)/abstract.inputs
	$(call run_step,psb_slice,abstract_SS,CORNER=SS DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) $(PNR) flow/abstract.tcl)
	$(call run_step,psb_slice,abstract_TT,CORNER=TT DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) $(PNR) flow/abstract.tcl)
	$(call run_step,psb_slice,abstract_FF,CORNER=FF DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) $(PNR) flow/abstract.tcl)

# Floorplan and scan targets of the placed design
# The check must fail on each bad copy of the settings, which is made from the real one.
BAD_SETTINGS := utilization orientation pins layers chains
bad_edit_utilization := s/^set utilization_target .*/set utilization_target 60/
bad_edit_orientation := 0,/ top 0 MY\]/s// top 0 R0]/
bad_edit_pins := s/\[list {ld_\*} any top /[list {ld_*} any bottom /
bad_edit_layers := s/^set signal_layers M2-M6/set signal_layers M2-M7/
bad_edit_chains := s/^set scan_chains .*/set scan_chains 9/

check-floorplan-slice: $(SLICE_BUILD)/place.odb
	DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) $(PNR) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_BUILD)/place.odb
	DESIGN=psb_top BUILD_DIR=$(TOP_BUILD) $(PNR) scripts/check_floorplan.tcl

check-floorplan-bad: $(SLICE_BUILD)/place.odb
	@mkdir -p $(SLICE_BUILD)/bad
	@for fault in $(BAD_SETTINGS); do \
	  case $$fault in \
	    utilization) edit='$(bad_edit_utilization)' ;; \
	    orientation) edit='$(bad_edit_orientation)' ;; \
	    pins) edit='$(bad_edit_pins)' ;; \
	    layers) edit='$(bad_edit_layers)' ;; \
	    chains) edit='$(bad_edit_chains)' ;; \
	  esac; \
	  sed -e "$$edit" flow/psb_slice.cfg.tcl > $(SLICE_BUILD)/bad/$$fault.cfg.tcl; \
	  if cmp -s flow/psb_slice.cfg.tcl $(SLICE_BUILD)/bad/$$fault.cfg.tcl; then \
	    echo "bad settings $$fault: the edit changed nothing"; exit 1; \
	  fi; \
	  if DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) SETTINGS=$(SLICE_BUILD)/bad/$$fault.cfg.tcl \
	      $(PNR) scripts/check_floorplan.tcl > $(SLICE_BUILD)/bad/$$fault.log 2>&1; then \
	    echo "bad settings $$fault: the check passed, and must fail"; exit 1; \
	  fi; \
	  grep -h "^FAIL" $(SLICE_BUILD)/bad/$$fault.log | head -3; \
	  if ! grep -q "^FAIL" $(SLICE_BUILD)/bad/$$fault.log; then \
	    echo "bad settings $$fault: the check stopped without naming a fault"; \
	    tail -5 $(SLICE_BUILD)/bad/$$fault.log; exit 1; \
	  fi; \
	  echo "bad settings $$fault: the check failed, as it must"; \
	done

# Targets by level
synth-slice: $(SLICE_BUILD)/synth/psb_slice.v
place-slice: $(SLICE_BUILD)/place.odb
synth-top: $(TOP_BUILD)/synth/psb_top.v
place-top: $(TOP_BUILD)/place.odb
place: place-slice place-top

FORCE:

.PHONY: FORCE synth-slice place-slice synth-top place-top place check-floorplan-slice check-floorplan-top check-floorplan-bad
