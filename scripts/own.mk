# The project's own checks of the routed levels

# Inputs: the final layouts, netlists and parasitics of both levels
# Nothing here rebuilds them, and a check whose input is missing fails.
BUILD ?= build
OWN_BUILD := $(BUILD)/own
OWN_SLICE_DEF ?= $(BUILD)/psb_slice/final/psb_slice.def
OWN_SLICE_NETLIST ?= $(BUILD)/psb_slice/final/psb_slice.v
OWN_SLICE_SPEF ?= $(BUILD)/psb_slice/final/psb_slice.spef
OWN_SLICE_LEF ?= $(BUILD)/psb_slice/abstract/psb_slice.lef
OWN_TOP_DEF ?= $(BUILD)/psb_top/final/psb_top.def
OWN_TOP_NETLIST ?= $(BUILD)/psb_top/final/psb_top.v
OWN_TOP_SPEF ?= $(BUILD)/psb_top/final/psb_top.spef
OWN_SLICE_MAP ?= $(BUILD)/psb_slice/final/psb_slice_spares.txt
OWN_TOP_MAP ?= $(BUILD)/psb_top/final/psb_top_spares.txt
OWN_INPUTS = SLICE_DEF=$(OWN_SLICE_DEF) SLICE_NETLIST=$(OWN_SLICE_NETLIST) SLICE_SPEF=$(OWN_SLICE_SPEF) \
  SLICE_LEF=$(OWN_SLICE_LEF) TOP_DEF=$(OWN_TOP_DEF) TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF)

# Cell and macro models of the netlist simulations
YOSYS ?= yosys
OWN_CELL_MODELS := $(OWN_BUILD)/cells/kit_cells.v
OWN_MODELS = $(OWN_CELL_MODELS) tests/cells/clock_gates.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv tb/models/fakeregfile_128x64.sv

# Shell functions of the recipes
# own_run NAME VERDICT COMMAND... runs a check with its log and run time, prints the
# check's own lines, and passes only on a zero exit with the verdict line in the log.
# own_fails NAME FAULT COMMAND... runs a check on a bad input, and passes only when the
# check fails and names the expected fault.
OWN_SHELL = \
  own_log() { echo $(OWN_BUILD)/logs/$$1.log; }; \
  own_quiet() { grep -v -E '^(\[(WARNING|INFO) |read |wrote |generated-by)' "$$1"; }; \
  own_run() { \
    name=$$1; verdict=$$2; shift 2; log=$$(own_log $$name); start=$$(date +%s); \
    echo "$$name: started, log in $$log"; \
    "$$@" > $$log 2>&1; status=$$?; \
    own_quiet $$log; \
    seconds=$$(( $$(date +%s) - start )); \
    if [ $$status -eq 0 ] && grep -q -E "$$verdict" $$log; then echo "$$name: passed in $$seconds s"; return 0; fi; \
    echo "$$name: FAILED in $$seconds s (exit $$status)"; return 1; \
  }; \
  own_fails() { \
    name=selftest_$$1; fault=$$2; shift 2; log=$$(own_log $$name); start=$$(date +%s); \
    "$$@" > $$log 2>&1; status=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    if [ $$status -eq 0 ]; then echo "$$name: the check passed on a bad input, and must fail ($$log)"; return 1; fi; \
    if ! grep -q -E "$$fault" $$log; then \
      echo "$$name: the check failed without naming the fault /$$fault/ ($$log)"; tail -5 $$log; return 1; \
    fi; \
    echo "$$name: failed as it must in $$seconds s: $$(grep -m 1 -E "$$fault" $$log)"; return 0; \
  };

# Clock report: the slice alone, then the flat top
own-clock:
	@mkdir -p $(OWN_BUILD)/logs
	@$(OWN_SHELL) failed=0; \
	own_run clock_slice '^clock_report: PASS$$' env $(OWN_INPUTS) LEVEL=psb_slice \
	  REPORT=$(OWN_BUILD)/clock_report.txt $(PNR) scripts/clock_report.tcl || failed=1; \
	own_run clock_top '^clock_report: PASS$$' env $(OWN_INPUTS) LEVEL=psb_top \
	  REPORT=$(OWN_BUILD)/clock_report.txt $(PNR) scripts/clock_report.tcl || failed=1; \
	echo "own-clock: report in $(OWN_BUILD)/clock_report.txt"; \
	exit $$failed

# Flat timing, one session for each mode and corner
# SS comes first in func, because FF scales the cluster's insertion by the block's own.
OWN_FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
own-flat:
	@mkdir -p $(OWN_BUILD)/logs $(OWN_BUILD)/flat
	@$(OWN_SHELL) failed=0; \
	rm -f $(OWN_BUILD)/flat/insertion_SS.txt; \
	for session in $(OWN_FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  own_run flat_$$session '^flat_timing: PASS$$' env $(OWN_INPUTS) MODE=$$mode CORNER=$$corner \
	    OUT_DIR=$(OWN_BUILD)/flat $(PNR) scripts/flat_timing.tcl || failed=1; \
	done; \
	for session in $(OWN_FLAT_SESSIONS); do \
	  cat $(OWN_BUILD)/flat/$$session.txt 2>/dev/null || echo "flat_timing $$session: no report"; \
	done > $(OWN_BUILD)/flat_timing.txt; \
	echo "own-flat: report in $(OWN_BUILD)/flat_timing.txt, worst paths in $(OWN_BUILD)/flat/"; \
	exit $$failed

# Hold buffer and SLVT shares of each level
own-shares:
	@mkdir -p $(OWN_BUILD)/logs
	@$(OWN_SHELL) failed=0; \
	for level in psb_slice psb_top; do \
	  own_run shares_$$level '^cell_shares: PASS$$' env $(OWN_INPUTS) LEVEL=$$level \
	    REPORT=$(OWN_BUILD)/cell_shares.txt $(PNR) scripts/cell_shares.tcl || failed=1; \
	done; \
	echo "own-shares: report in $(OWN_BUILD)/cell_shares.txt"; \
	exit $$failed

# Partition utilization and channel widths
own-floorplan:
	@mkdir -p $(OWN_BUILD)/logs
	@$(OWN_SHELL) failed=0; \
	for level in psb_slice psb_top; do \
	  own_run floorplan_$$level '^floorplan_figures: PASS$$' env $(OWN_INPUTS) LEVEL=$$level \
	    REPORT=$(OWN_BUILD)/floorplan_figures.txt $(PNR) scripts/floorplan_figures.tcl || failed=1; \
	done; \
	echo "own-floorplan: report in $(OWN_BUILD)/floorplan_figures.txt"; \
	exit $$failed

# Spare cells of each level: the spares of each stage's database listed, then the final
# layout and the spare map judged against them
OWN_SPARE_STAGES_psb_slice := place cts route eco
OWN_SPARE_STAGES_psb_top := place cts route window eco
own-spares:
	@mkdir -p $(OWN_BUILD)/logs
	@$(OWN_SHELL) failed=0; \
	for level in psb_slice psb_top; do \
	  case $$level in psb_slice) stages="$(OWN_SPARE_STAGES_psb_slice)"; map=$(OWN_SLICE_MAP) ;; \
	    *) stages="$(OWN_SPARE_STAGES_psb_top)"; map=$(OWN_TOP_MAP) ;; esac; \
	  listed=1; \
	  for stage in $$stages; do \
	    BUILD_DIR=$(BUILD)/$$level STAGE=$$stage OUTPUT=$(OWN_BUILD)/spares/$$level/$$stage.txt \
	      $(PNR) scripts/spare_stage.tcl > $(OWN_BUILD)/logs/spares_$${level}_$$stage.log 2>&1 || \
	      { grep -h '^FAIL' $(OWN_BUILD)/logs/spares_$${level}_$$stage.log; echo "spares_$$level: FAILED at $$stage"; listed=0; }; \
	  done; \
	  [ $$listed -eq 1 ] || { failed=1; continue; }; \
	  own_run spares_$$level '^spare_report: PASS$$' env $(OWN_INPUTS) LEVEL=$$level MAP=$$map SLICE_MAP=$(OWN_SLICE_MAP) \
	    STAGE_DIR=$(OWN_BUILD)/spares/$$level STAGES="$$stages" REPORT=$(OWN_BUILD)/spare_report.txt \
	    $(PNR) scripts/spare_report.tcl || failed=1; \
	done; \
	echo "own-spares: report in $(OWN_BUILD)/spare_report.txt"; \
	exit $$failed

# Cell models made from the kit's Liberty
$(OWN_CELL_MODELS): scripts/cell_models.tcl flow/asap7.cfg.tcl
	@mkdir -p $(@D)
	OUTPUT=$@ $(YOSYS) -q -c scripts/cell_models.tcl

# Scan shift through every chain: the slice's eight, then the top's 36 with the slices'
# Each chain must return its pattern, and the chains together must hold every flop of the
# netlist, scan flop or not, but the spare flops, which stay off the chains (the spare
# report checks their tied scan pins).
OWN_SCAN_FLOPS = awk '/^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / && $$2 !~ /^spare_/ { n++ } END { print n + 0 }'
own-scan: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BUILD)/logs
	@$(OWN_SHELL) failed=0; \
	for file in $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST); do \
	  [ -f $$file ] || { echo "own-scan: FAIL, $$file is missing"; exit 1; }; \
	done; \
	slice_flops=$$($(OWN_SCAN_FLOPS) $(OWN_SLICE_NETLIST)); \
	top_flops=$$(( $$($(OWN_SCAN_FLOPS) $(OWN_TOP_NETLIST)) + 4 * slice_flops )); \
	own_run scan_slice '^SCAN PASS' $(NETLIST_SIM) $(NETLIST_SIM_TOP) psb_slice_scan_tb $(OWN_MODELS) \
	  $(OWN_SLICE_NETLIST) tests/scan/psb_scan_checker.sv tests/scan/psb_slice_scan_tb.sv +flops=$$slice_flops || failed=1; \
	own_run scan_top '^SCAN PASS' $(NETLIST_SIM) $(NETLIST_SIM_TOP) psb_top_scan_tb $(OWN_MODELS) \
	  $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) tests/scan/psb_scan_checker.sv tests/scan/psb_top_scan_tb.sv \
	  +flops=$$top_flops || failed=1; \
	exit $$failed

# Control outputs known after reset, and after leaving shift mode under both resets
own-xprop: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BUILD)/logs
	@$(OWN_SHELL) failed=0; \
	for file in $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST); do \
	  [ -f $$file ] || { echo "own-xprop: FAIL, $$file is missing"; exit 1; }; \
	done; \
	for test in reset shift_exit; do \
	  own_run xprop_$$test '^XPROP PASS' $(NETLIST_SIM) $(NETLIST_SIM_TOP) psb_xprop_tb $(OWN_MODELS) \
	    $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) tests/xprop/psb_xprop_tb.sv +test=$$test || failed=1; \
	done; \
	exit $$failed

# Every check, each run whatever the others gave. The spare report runs where both
# levels build their spares (spares_built in flow/LEVEL.cfg.tcl); without them it has
# nothing to judge and stays out, with its self-test.
OWN_SPARES_BUILT := $(shell cat flow/psb_slice.cfg.tcl flow/psb_top.cfg.tcl | grep -c '^set spares_built 1$$')
OWN_CHECKS := own-clock own-flat own-shares own-floorplan $(if $(filter 2,$(OWN_SPARES_BUILT)),own-spares) own-scan own-xprop
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Each check on a bad input, which it must fail
# The bad settings, targets, constraints and netlist are edited copies of the real ones.
OWN_BAD := $(OWN_BUILD)/bad
# The top's spare cluster that the spare report's self-test takes out of the map: the
# one nearest this point in um, the second up the channel between slices 0 and 1,
# whose cells then lie over 30 um from any other cluster
OWN_BAD_SPARE_POINT := 153.5 126.3
OWN_BAD_SPARE_CLUSTER = $$(awk -v px=$(word 1,$(OWN_BAD_SPARE_POINT)) -v py=$(word 2,$(OWN_BAD_SPARE_POINT)) \
  '/^spare_/ { d = ($$3 - px) ^ 2 + ($$4 - py) ^ 2; if (best == "" || d < best) { best = d; name = $$1 } } \
  END { split(name, part, "_"); print part[2] }' $(OWN_TOP_MAP))
own-selftest: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BUILD)/logs $(OWN_BAD)
	@$(OWN_SHELL) failed=0; \
	sed -e 's/^set clock_insertion_stated .*/set clock_insertion_stated 150/' flow/psb_slice.cfg.tcl > $(OWN_BAD)/stated.cfg.tcl; \
	sed -e 's/-period 1111 /-period 700 /' constraints/psb_top.sdc > $(OWN_BAD)/period.sdc; \
	sed -e 's/^set hold_buffer_area_max_pct .*/set hold_buffer_area_max_pct 1.0/' \
	    -e 's/^set slvt_cells_max_pct .*/set slvt_cells_max_pct 0.5/' \
	    -e 's/^set channel_width_max_um .*/set channel_width_max_um 5.0/' \
	    -e 's/^set partition_utilization_pct .*/set partition_utilization_pct 40.0/' scripts/targets.tcl > $(OWN_BAD)/targets.tcl; \
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(OWN_SLICE_NETLIST) > $(OWN_BAD)/broken_chain.v; \
	{ cat scripts/targets.tcl; echo 'set port_register_window_ps {600.0 550.0}'; echo 'set flat_insertion_max_ps 500.0'; } > $(OWN_BAD)/window_targets.tcl; \
	spare_pair=""; \
	if [ "$(OWN_SPARES_BUILT)" = 2 ]; then \
	  cluster=$(OWN_BAD_SPARE_CLUSTER); \
	  grep -v "^spare_$${cluster}_" $(OWN_TOP_MAP) > $(OWN_BAD)/one_cluster_out_spares.txt; \
	  echo "own-selftest: spare cluster $$cluster taken out of $(OWN_BAD)/one_cluster_out_spares.txt"; \
	  spare_pair="$(OWN_BAD)/one_cluster_out_spares.txt $(OWN_TOP_MAP)"; \
	else echo "own-selftest: the levels build no spare cells, so the spare report's self-test is not run"; fi; \
	for pair in $${spare_pair:+"$$spare_pair"} "$(OWN_BAD)/stated.cfg.tcl flow/psb_slice.cfg.tcl" "$(OWN_BAD)/period.sdc constraints/psb_top.sdc" \
	            "$(OWN_BAD)/targets.tcl scripts/targets.tcl" "$(OWN_BAD)/broken_chain.v $(OWN_SLICE_NETLIST)"; do \
	  if cmp -s $$pair; then echo "own-selftest: the edit of $${pair#* } changed nothing"; exit 1; fi; \
	done; \
	own_fails clock_stated '^FAIL slice:stated' env $(OWN_INPUTS) LEVEL=psb_slice SETTINGS=$(OWN_BAD)/stated.cfg.tcl \
	  REPORT=$(OWN_BAD)/clock_report.txt $(PNR) scripts/clock_report.tcl || failed=1; \
	own_fails clock_missing '^FAIL clock_report: cannot run' env $(OWN_INPUTS) LEVEL=psb_slice SLICE_SPEF=$(OWN_BAD)/none.spef \
	  REPORT=$(OWN_BAD)/clock_report.txt $(PNR) scripts/clock_report.tcl || failed=1; \
	own_fails clock_window '^FAIL window:port_registers' env $(OWN_INPUTS) LEVEL=psb_top CORNERS=SS TARGETS=$(OWN_BAD)/window_targets.tcl \
	  REPORT=$(OWN_BAD)/clock_report.txt $(PNR) scripts/clock_report.tcl || failed=1; \
	if ! grep -q '^FAIL flat:insertion/SS' $(OWN_BAD)/clock_report.txt; then \
	  echo "selftest_clock_insertion: the cap on flat insertion passed at 500 ps, and must fail"; failed=1; \
	else echo "selftest_clock_insertion: failed as it must: $$(grep -m 1 '^FAIL flat:insertion/SS' $(OWN_BAD)/clock_report.txt)"; fi; \
	own_fails flat_period '^FAIL setup/func/SS' env $(OWN_INPUTS) MODE=func CORNER=SS SDC=$(OWN_BAD)/period.sdc \
	  OUT_DIR=$(OWN_BAD)/flat $(PNR) scripts/flat_timing.tcl || failed=1; \
	own_fails flat_missing '^FAIL flat_timing: cannot run' env $(OWN_INPUTS) MODE=func CORNER=FF \
	  OUT_DIR=$(OWN_BAD)/flat_empty $(PNR) scripts/flat_timing.tcl || failed=1; \
	own_fails shares_hold '^FAIL hold_buffers:psb_slice' env $(OWN_INPUTS) LEVEL=psb_slice TARGETS=$(OWN_BAD)/targets.tcl \
	  REPORT=$(OWN_BAD)/cell_shares.txt $(PNR) scripts/cell_shares.tcl || failed=1; \
	own_fails shares_slvt '^FAIL slvt:psb_slice' env $(OWN_INPUTS) LEVEL=psb_slice TARGETS=$(OWN_BAD)/targets.tcl \
	  REPORT=$(OWN_BAD)/cell_shares.txt $(PNR) scripts/cell_shares.tcl || failed=1; \
	own_fails floorplan_utilization '^FAIL utilization:psb_slice' env $(OWN_INPUTS) LEVEL=psb_slice TARGETS=$(OWN_BAD)/targets.tcl \
	  REPORT=$(OWN_BAD)/floorplan_figures.txt $(PNR) scripts/floorplan_figures.tcl || failed=1; \
	own_fails floorplan_channels '^FAIL channel:' env $(OWN_INPUTS) LEVEL=psb_top TARGETS=$(OWN_BAD)/targets.tcl \
	  REPORT=$(OWN_BAD)/floorplan_figures.txt $(PNR) scripts/floorplan_figures.tcl || failed=1; \
	own_fails scan_broken '^scan: chain [0-9]+ FAIL' $(NETLIST_SIM) $(NETLIST_SIM_TOP) psb_slice_scan_tb $(OWN_MODELS) \
	  $(OWN_BAD)/broken_chain.v tests/scan/psb_scan_checker.sv tests/scan/psb_slice_scan_tb.sv \
	  +flops=$$($(OWN_SCAN_FLOPS) $(OWN_SLICE_NETLIST)) || failed=1; \
	if [ "$(OWN_SPARES_BUILT)" = 2 ]; then \
	  own_fails spares_cluster_out '^FAIL distance:psb_top' env $(OWN_INPUTS) LEVEL=psb_top MAP=$(OWN_BAD)/one_cluster_out_spares.txt \
	    SLICE_MAP=$(OWN_SLICE_MAP) STAGE_DIR=$(OWN_BUILD)/spares/psb_top STAGES="$(OWN_SPARE_STAGES_psb_top)" \
	    REPORT=$(OWN_BAD)/spare_report.txt $(PNR) scripts/spare_report.tcl || failed=1; \
	fi; \
	own_fails xprop_no_reset '^XPROP FAIL' $(NETLIST_SIM) $(NETLIST_SIM_TOP) psb_xprop_tb $(OWN_MODELS) \
	  $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) tests/xprop/psb_xprop_tb.sv +test=no_reset || failed=1; \
	if [ $$failed -ne 0 ]; then echo "own-selftest: FAIL"; exit 1; fi; \
	echo "own-selftest: every check failed on its bad input"

.PHONY: own-clock own-flat own-shares own-floorplan own-spares own-scan own-xprop own-checks own-selftest
