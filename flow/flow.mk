# Layout flow to global placement, both levels

SLICE_BUILD := $(BUILD)/psb_slice
TOP_BUILD := $(BUILD)/psb_top
RTL_DIR ?= rtl
RTL_COMMON := $(RTL_DIR)/psb_pkg.sv $(sort $(wildcard $(RTL_DIR)/lib/*.sv))
RTL_psb_slice := $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
RTL_psb_top := rtl/psb_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
LAYOUT_COMMON := flow/open.tcl flow/asap7.cfg.tcl $(PNR_INPUTS)
SLICE_VIEWS := $(SLICE_BUILD)/abstract/psb_slice.lef $(foreach corner,SS TT FF,$(SLICE_BUILD)/abstract/psb_slice_$(corner).lib)

# The top is laid out and closed against release 1.2's slice, built from the RTL with
# flow/psb_slice_base.patch in a folder of its own. Both slices have one abstract. The
# block repair stage, the final stage and the views read the slice as built.
SLICE_BASE_BUILD := $(BUILD)/base/psb_slice
SLICE_BASE_VIEWS := $(SLICE_BASE_BUILD)/abstract/psb_slice.lef $(foreach corner,SS TT FF,$(SLICE_BASE_BUILD)/abstract/psb_slice_$(corner).lib)
PLAN_VIEWS_psb_slice :=
PLAN_VIEWS_psb_top := $(SLICE_BASE_VIEWS)
BLOCK_VIEWS_psb_slice :=
BLOCK_VIEWS_psb_top := $(SLICE_VIEWS)
SYNTH_ARGS_psb_slice := $(RTL_DIR)
SYNTH_ARGS_psb_top := $(SLICE_BASE_BUILD)/abstract/psb_slice_SS.lib
PIN_PLACES_psb_slice := flow/psb_slice_pins.txt
PIN_PLACES_psb_top :=
BLOCK_SPARE_MAPS_psb_slice :=
BLOCK_SPARE_MAPS_psb_top := $(SLICE_BUILD)/final/psb_slice_spares.txt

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

$(BUILD)/$(1)/synth.inputs: $(RTL_$(1)) $(SYNTH_SCRIPT_$(1)) constraints/$(1).sdc flow/asap7.cfg.tcl $(PLAN_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.inputs
	$$(call run_step,$(1),synth,$(SYNTH) $(SYNTH_SCRIPT_$(1)) $(BUILD)/$(1)/synth $(SYNTH_THREADS) $(SYNTH_ARGS_$(1)))

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth/$(1).v flow/floorplan.tcl flow/scan_swap.tcl flow/$(1).cfg.tcl $(PIN_PLACES_$(1)) constraints/$(1).sdc $(LAYOUT_COMMON) $(PLAN_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call run_step,$(1),floorplan,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/floorplan.tcl)

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$$(call run_step,$(1),pdn,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/pdn.tcl)

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$$(call run_step,$(1),place,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/place.tcl)

$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.odb flow/cts.tcl flow/scan_reorder.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) $(PNR_STEP_INPUTS) $(PLAN_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	$$(call run_step,$(1),cts,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/cts.tcl)

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.odb flow/route.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) $(PLAN_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs
	$$(call run_step,$(1),route,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/route.tcl)

$(BUILD)/$(1)/eco.inputs: $(ECO_START_$(1)) flow/eco.tcl flow/eco_common.tcl flow/eco_fix.tcl flow/eco_clock.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) $(PNR_STEP_INPUTS) $(PLAN_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

# Further routing where violations remain, and timing repair on the extracted wires
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.inputs
	$$(call run_step,$(1),eco,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) flow/eco.tcl)

$(BUILD)/$(1)/final.inputs: $(FINAL_START_$(1)) flow/final.tcl flow/spare_map.tcl $(BLOCK_SPARE_MAPS_$(1)) flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) $(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

# The layout, netlist and parasitics of a level, and its clock and timing reports
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1)_spares.txt &: $(BUILD)/$(1)/final.inputs
	$$(call run_step,$(1),final,DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) START_DB=$(FINAL_START_$(1)) $(PNR) flow/final.tcl)

$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/final/$(1).def scripts/merge_gds.py $(GDS_BLOCKS_$(1)) FORCE
	$$(stamp_inputs)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/gds.inputs
	$$(call run_step,$(1),gds,$(call GDS_MERGE,$(1)))

$(BUILD)/$(1)/views.inputs: $(FINAL_START_$(1)) flow/abstract.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(LAYOUT_COMMON) $(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp_inputs)

# Abstract and timing views of a routed level, each corner in a session of its own
$(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views.inputs
	$$(call run_step,$(1),abstract_SS,CORNER=SS DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) START_DB=$(FINAL_START_$(1)) $(PNR) flow/abstract.tcl)
	$$(call run_step,$(1),abstract_TT,CORNER=TT DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) START_DB=$(FINAL_START_$(1)) $(PNR) flow/abstract.tcl)
	$$(call run_step,$(1),abstract_FF,CORNER=FF DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) START_DB=$(FINAL_START_$(1)) $(PNR) flow/abstract.tcl)

endef

# Clock windows on the routed top, ahead of its closing stage
ECO_START_psb_slice := $(SLICE_BUILD)/route.odb
ECO_START_psb_top := $(TOP_BUILD)/window.odb

# The database that the final stage and the views read: the slice's clock is repaired
# after its closing stage, and the top is repaired against the slice as built after its
# closing stage against release 1.2's slice. Release 1.2's slice, built for the top's
# stages through the closing one, has no clock repair.
SLICE_CLOCK_ECO ?= 1
ifeq ($(SLICE_CLOCK_ECO),1)
FINAL_START_psb_slice := $(SLICE_BUILD)/clock_eco.odb
else
FINAL_START_psb_slice := $(SLICE_BUILD)/eco.odb
endif
FINAL_START_psb_top := $(TOP_BUILD)/block_eco.odb

$(SLICE_BUILD)/clock_eco.inputs: $(SLICE_BUILD)/eco.odb flow/clock_eco.tcl flow/eco_common.tcl flow/psb_slice.cfg.tcl constraints/psb_slice.sdc $(LAYOUT_COMMON) $(PNR_STEP_INPUTS) FORCE
	$(stamp_inputs)

$(SLICE_BUILD)/clock_eco.odb: $(SLICE_BUILD)/clock_eco.inputs
	$(call run_step,psb_slice,clock_eco,DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) $(PNR) flow/clock_eco.tcl)

$(TOP_BUILD)/block_eco.inputs: $(TOP_BUILD)/eco.odb flow/block_eco.tcl flow/psb_top.cfg.tcl constraints/psb_top.sdc $(LAYOUT_COMMON) $(PNR_STEP_INPUTS) $(SLICE_VIEWS) FORCE
	$(stamp_inputs)

$(TOP_BUILD)/block_eco.odb: $(TOP_BUILD)/block_eco.inputs
	$(call run_step,psb_top,block_eco,DESIGN=psb_top BUILD_DIR=$(TOP_BUILD) $(PNR) flow/block_eco.tcl)

$(TOP_BUILD)/window.inputs: $(TOP_BUILD)/route.odb flow/clock_window.tcl flow/eco_common.tcl flow/psb_top.cfg.tcl constraints/psb_top.sdc $(LAYOUT_COMMON) $(PNR_STEP_INPUTS) $(SLICE_BASE_VIEWS) FORCE
	$(stamp_inputs)

$(TOP_BUILD)/window.odb: $(TOP_BUILD)/window.inputs
	$(call run_step,psb_top,window,DESIGN=psb_top BUILD_DIR=$(TOP_BUILD) $(PNR) flow/clock_window.tcl)

# Release 1.2's slice, from a copy of the RTL with the base patch, in its own build folder
$(BUILD)/base/rtl.inputs: $(RTL_psb_slice) flow/psb_slice_base.patch FORCE
	$(stamp_inputs)

$(BUILD)/base/rtl/psb_pkg.sv: $(BUILD)/base/rtl.inputs
	rm -rf $(BUILD)/base/rtl
	cp -r rtl $(BUILD)/base/rtl
	patch -s -d $(BUILD)/base -p1 < flow/psb_slice_base.patch

$(SLICE_BASE_VIEWS) &: $(BUILD)/base/rtl/psb_pkg.sv FORCE
	$(MAKE) --no-print-directory BUILD=$(BUILD)/base RTL_DIR=$(BUILD)/base/rtl SLICE_CLOCK_ECO=0 views-slice

views-slice-base: $(SLICE_BASE_VIEWS)

# GDS merge in KLayout, with the kit's layer map and cell layouts
# The top takes the slice's GDS for each of its four copies.
GDS_MERGE = klayout -b -r scripts/merge_gds.py -rd design=$(1) -rd build_dir=$(BUILD)/$(1)
GDS_BLOCKS_psb_slice :=
GDS_BLOCKS_psb_top := $(SLICE_BUILD)/final/psb_slice.gds

$(eval $(call level_stages,psb_slice))
$(eval $(call level_stages,psb_top))

# Trials of the slice's clock tree on its closing-stage database, each in a session of
# its own, for the record of runs/018 (scripts/clock_trials.tcl); no build step or
# check reads them
CLOCK_TRIALS := none pin_buffer:BUFx12f_ASAP7_75t_L pin_buffer:BUFx16f_ASAP7_75t_L root_at_pin \
  root:BUFx16f_ASAP7_75t_L root:BUFx24_ASAP7_75t_L root:BUFx10_ASAP7_75t_SL root:BUFx16f_ASAP7_75t_SL \
  flavor:1 root:BUFx12f_ASAP7_75t_SL flavor:0,1 flavor:0,1,2
clock-trials: $(SLICE_BUILD)/eco.odb
	@rm -f $(SLICE_BUILD)/reports/clock_trials.txt
	@for trial in $(CLOCK_TRIALS); do \
	  DESIGN=psb_slice BUILD_DIR=$(SLICE_BUILD) TRIAL=$$trial REPORT=$(SLICE_BUILD)/reports/clock_trials.txt \
	    $(PNR) scripts/clock_trials.tcl > $(SLICE_BUILD)/logs/clock_trials.log 2>&1 || { tail -5 $(SLICE_BUILD)/logs/clock_trials.log; exit 1; }; \
	  tail -1 $(SLICE_BUILD)/reports/clock_trials.txt; \
	done

# Cells of the top by stage and purpose, counted from each stage's database
census-top: $(TOP_BUILD)/block_eco.odb
	@rm -f $(TOP_BUILD)/reports/cell_census.txt
	@for stage in place cts route window eco block_eco; do \
	  echo "census-top: counting $$stage"; \
	  BUILD_DIR=$(TOP_BUILD) STAGE=$$stage REPORT=$(TOP_BUILD)/reports/cell_census.txt \
	    $(PNR) scripts/cell_census.tcl > $(TOP_BUILD)/logs/census_$$stage.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/census_$$stage.log; exit 1; }; \
	done
	@cat $(TOP_BUILD)/reports/cell_census.txt

# Bump feed points of the top for the sign-off's drop analysis
# The configuration file in signoff/ is written again only when the points change.
bump-sources: $(TOP_BUILD)/pdn.odb
	DESIGN=psb_top BUILD_DIR=$(TOP_BUILD) OUTPUT=$(TOP_BUILD)/psb_top.sources.toml $(PNR) scripts/bump_sources.tcl
	@if cmp -s $(TOP_BUILD)/psb_top.sources.toml signoff/psb_top.sources.toml; then \
	  echo "bump-sources: signoff/psb_top.sources.toml is up to date"; \
	else \
	  cp $(TOP_BUILD)/psb_top.sources.toml signoff/psb_top.sources.toml; \
	  echo "bump-sources: wrote signoff/psb_top.sources.toml"; \
	fi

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

# Hand-off views of a level: layout, abstract, timing view at each corner, netlist,
# parasitics, constraints and spare map, copied together with a list of their checksums
# $(1) level
define handoff_views
handoff-$(1): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/abstract/$(1).lef scripts/handoff_manifest.py
	@rm -rf $(BUILD)/handoff/$(1)
	@mkdir -p $(BUILD)/handoff/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef \
	  $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) \
	  constraints/$(1).sdc $(BUILD)/$(1)/final/$(1)_spares.txt $(BUILD)/handoff/$(1)/
	python3 scripts/handoff_manifest.py --level $(1) --output $(BUILD)/handoff/$(1)/MANIFEST.txt \
	  $$(addprefix $(BUILD)/handoff/$(1)/,$(1).gds $(1).lef $$(foreach corner,SS TT FF,$(1)_$$(corner).lib) $(1).v $(1).spef $(1).sdc $(1)_spares.txt)
	@echo "handoff-$(1): views in $(BUILD)/handoff/$(1)"
endef
$(eval $(call handoff_views,psb_slice))
$(eval $(call handoff_views,psb_top))
handoff: handoff-psb_slice handoff-psb_top
.PHONY: handoff handoff-psb_slice handoff-psb_top

# Pictures of the placed and the routed top, drawn in OpenROAD's viewer without a display,
# whole and over slices 1 and 2 with the north strip and the channels beside them (in um)
CHANNEL_AREA := 140 50 465 251.1
image-top: $(TOP_BUILD)/final/psb_top.def $(TOP_BUILD)/place.odb
	DESIGN=psb_top DEF_FILE=$(TOP_BUILD)/psb_top.placed.def IMAGE_FILE=$(TOP_BUILD)/psb_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
	DESIGN=psb_top DEF_FILE=$(TOP_BUILD)/final/psb_top.def IMAGE_FILE=$(TOP_BUILD)/psb_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
	DESIGN=psb_top DEF_FILE=$(TOP_BUILD)/psb_top.placed.def IMAGE_FILE=$(TOP_BUILD)/psb_top_placed_channels.png \
	  IMAGE_AREA="$(CHANNEL_AREA)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
	DESIGN=psb_top DEF_FILE=$(TOP_BUILD)/final/psb_top.def IMAGE_FILE=$(TOP_BUILD)/psb_top_routed_channels.png \
	  IMAGE_AREA="$(CHANNEL_AREA)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
.PHONY: image-top

# Pictures of the placed levels with their spare clusters framed in red: the slice's,
# and the top's with its credit table in blue and the slices' spares, from the top's
# spare map, in yellow frames (scripts/spare_picture.py)
KIT_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
SPARE_PICTURE_LEFS := $(foreach tag,L SL,--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
image-spares: $(SLICE_BUILD)/place.odb $(TOP_BUILD)/place.odb $(TOP_BUILD)/final/psb_top_spares.txt
	python3 scripts/spare_picture.py --def $(SLICE_BUILD)/psb_slice.placed.def $(SPARE_PICTURE_LEFS) \
	  --lef $(KIT_LEF_DIR)/fakeram_256x128.lef --lef $(KIT_LEF_DIR)/fakeram7_64x28.lef \
	  --mark 'spare_*=red' --scale 6 --out $(SLICE_BUILD)/psb_slice_placed_spares.png
	python3 scripts/spare_picture.py --def $(TOP_BUILD)/psb_top.placed.def $(SPARE_PICTURE_LEFS) \
	  --lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef --lef $(SLICE_BUILD)/abstract/psb_slice.lef \
	  --mark 'spare_*=red' --mark 'u_ingress.u_table.*=blue' --map $(TOP_BUILD)/final/psb_top_spares.txt \
	  --scale 4 --out $(TOP_BUILD)/psb_top_placed_spares.png
.PHONY: image-spares views-slice-base clock-trials

# Targets by level
synth-slice: $(SLICE_BUILD)/synth/psb_slice.v
place-slice: $(SLICE_BUILD)/place.odb
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/route.odb
eco-slice: $(SLICE_BUILD)/eco.odb
final-slice: $(SLICE_BUILD)/final/psb_slice.def
views-slice: $(SLICE_VIEWS)
synth-top: $(TOP_BUILD)/synth/psb_top.v
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final/psb_top.def
views-top: $(TOP_BUILD)/abstract/psb_top.lef
place: place-slice place-top
gds: $(SLICE_BUILD)/final/psb_slice.gds $(TOP_BUILD)/final/psb_top.gds

FORCE:

.PHONY: bump-sources census-top
.PHONY: FORCE synth-slice place-slice cts-slice route-slice eco-slice final-slice views-slice synth-top place-top cts-top route-top eco-top final-top views-top place gds
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-bad
