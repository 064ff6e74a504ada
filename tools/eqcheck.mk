# Equivalence tool bindings

EQCHECK = eqcheck
EQCHECK_VIEWS_psb_slice :=
EQCHECK_VIEWS_psb_top := $(BUILD)/psb_slice/abstract/psb_slice_SS.lib

# Prove a level's last placed netlist equal to its RTL
# The check refuses paths through links, so it runs in the build folder's real path,
# with its inputs one folder below. scan_en is held low and scan_out comes off both sides.
# $(1) level
define eqcheck_level
equiv-$(1:psb_%=%): $(BUILD)/$(1)/place.odb
	@dir=$$$$(realpath $(BUILD)/$(1))/eqcheck; \
	rm -rf $$$$dir && mkdir -p $$$$dir/in $$$$dir/out && \
	echo "eqcheck $(1): reference and job in $$$$dir" && \
	$$(SYNTH) tools/eqcheck/reference.tcl $(1) $$$$dir $(1).placed.v $(EQCHECK_VIEWS_$(1)) > $$$$dir/out/reference.log 2>&1 && \
	python3 tools/eqcheck/drop_port.py $(BUILD)/$(1)/$(1).placed.v scan_out $$$$dir/in/$(1).placed.v && \
	cp -r $(BUILD)/$(1)/synth/stages $$$$dir/in/stages && \
	cd $$$$dir && start=$$$$(date +%s) && \
	if $(EQCHECK) --config job.yaml > out/run.log 2>&1; then \
	  tail -1 out/run.log; \
	  echo "eqcheck $(1): equivalent, $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  status=$$$$?; tail -5 out/run.log; \
	  echo "eqcheck $(1): exit $$$$status, not proved (log in $$$$dir/out)"; exit 1; \
	fi
endef

$(eval $(call eqcheck_level,psb_slice))
$(eval $(call eqcheck_level,psb_top))

.PHONY: equiv-slice equiv-top
