FLOW_WORK ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/llc_bank/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/llc_bank/base
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) VERILOG_FILES="$(abspath $(FLOW_RTL))"
# detailed routing runs alone on the machine and takes most of the flow's time, so it gets its own thread count;
# fixed, so that a rerun repeats
ROUTE_CORES = 14
FLOW_SDC = flow/flow.sdc $(wildcard constraints/llc_bank_*.sdc)
# the ECO and the stages after it run in a flow variant of their own, so that the route stage's results stay as
# they were; its detailed routing runs alone like the router's, and at 4 threads it passed 16 GB in its first pass
# on full_2 (run eco_2)
FLOW_ECO = $(FLOW_ORFS) FLOW_VARIANT=eco
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/llc_bank/eco
FLOW_ECO_REPORTS = $(FLOW_WORK)/reports/asap7/llc_bank/eco
ECO_CORES = $(ROUTE_CORES)
# The patch stage also holds the typical corner, at which sign-off judges register clock-pin slew. Its Liberty list
# is named here, for the flow's make to expand: a line added to config.mk, even a comment, counts as a synthesis
# setting and would rebuild every stage.
PATCH_ORFS = $(FLOW_ECO) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typical" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# what each stage reads besides the stage before it
FLOW_INPUTS_synth = $(FLOW_RTL) $(FLOW_SDC)
FLOW_INPUTS_floorplan = $(FLOW_WORK)/synth.v flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOW_INPUTS_place = $(FLOW_WORK)/floorplan.sha $(FLOW_SDC) flow/scan_stitch.tcl
FLOW_INPUTS_cts = $(FLOW_WORK)/place.sha $(FLOW_SDC) flow/clock_tree.tcl flow/clock_balance.tcl flow/scan_restitch.tcl \
  flow/post_cts.tcl flow/clock_leaves.tcl
FLOW_INPUTS_grt = $(FLOW_WORK)/cts.sha flow/grt.tcl
FLOW_INPUTS_route = $(FLOW_WORK)/grt.sha
FLOW_INPUTS_eco = $(FLOW_WORK)/route.sha $(FLOW_SDC) flow/setup.tcl flow/grt.tcl flow/eco.tcl flow/eco_route.tcl \
  flow/eco_timing.tcl flow/eco_clock.tcl flow/eco_swap.tcl flow/eco_apply.tcl
FLOW_INPUTS_patch = $(FLOW_WORK)/eco.sha $(FLOW_SDC) flow/setup.tcl flow/grt.tcl flow/eco_timing.tcl flow/patch.tcl \
  flow/patch_timing.tcl flow/patch_route.tcl
FLOW_INPUTS_drc_fix = $(FLOW_WORK)/patch.sha flow/drc_fix.tcl flow/drc_markers.txt flow/eco_timing.tcl \
  flow/patch_timing.tcl
FLOW_INPUTS_final = $(FLOW_WORK)/drc_fix.sha flow/final.tcl
FLOW_INPUTS_gds = $(FLOW_WORK)/final.sha

# settings that no stage before the clock tree reads; every other line of config.mk belongs to synthesis
FLOW_SETTINGS_cts = PRE_CTS_TCL POST_CTS_TCL CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING TREE_SDC_FILE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
FLOW_SETTINGS_grt = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL ROUTE_BLOCKAGE_LAYERS SKIP_INCREMENTAL_REPAIR
FLOW_SETTINGS_route = DETAILED_ROUTE_END_ITERATION
FLOW_SETTINGS_final = PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY SKIP_REPORT_METRICS
# DONT_USE_CELLS belongs to synthesis too, so the ECO's settings stay out of FLOW_LATE
FLOW_SETTINGS_eco = DONT_USE_CELLS TREE_SDC_FILE HOLD_SLACK_MARGIN PRE_GLOBAL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION
FLOW_SETTINGS_patch = DONT_USE_CELLS TREE_SDC_FILE PRE_GLOBAL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION
FLOW_SETTINGS_drc_fix = TREE_SDC_FILE DETAILED_ROUTE_END_ITERATION
FLOW_LATE = $(FLOW_SETTINGS_cts) $(FLOW_SETTINGS_grt) $(FLOW_SETTINGS_route) $(FLOW_SETTINGS_final)
flow_space := $(subst ,, )
flow_pattern = '^\s*(override\s+)?(export\s+)?($(subst $(flow_space),|,$(strip $1)))\s*[:?+]?='
flow_settings = $(if $(filter synth floorplan place,$1),grep -v -E $(call flow_pattern,$(FLOW_LATE)),grep -E $(call flow_pattern,$(FLOW_SETTINGS_$1))) flow/config.mk

.PHONY: synth floorplan place cts grt route eco patch drc-fix final gds flow-force
synth: $(FLOW_WORK)/synth.odb
floorplan: $(FLOW_WORK)/floorplan.odb
place: $(FLOW_WORK)/place.odb
cts: $(FLOW_WORK)/cts.odb
grt: $(FLOW_WORK)/grt.odb
route: $(FLOW_WORK)/route.odb
eco: $(FLOW_WORK)/eco.odb
patch: $(FLOW_WORK)/patch.odb
drc-fix: $(FLOW_WORK)/drc_fix.odb
final: $(FLOW_WORK)/final.odb
gds: $(FLOW_WORK)/final.gds

# a stage reruns when the hash of its inputs or its lines of config.mk change, whatever the files' dates
$(FLOW_WORK)/%.sha: flow-force
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_INPUTS_$*); $(call flow_settings,$*) || true; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(FLOW_WORK)/floorplan.sha: $(FLOW_WORK)/synth.odb
$(FLOW_WORK)/place.sha: $(FLOW_WORK)/floorplan.odb
$(FLOW_WORK)/cts.sha: $(FLOW_WORK)/place.odb
$(FLOW_WORK)/grt.sha: $(FLOW_WORK)/cts.odb
$(FLOW_WORK)/route.sha: $(FLOW_WORK)/grt.odb
$(FLOW_WORK)/eco.sha: $(FLOW_WORK)/route.odb
$(FLOW_WORK)/patch.sha: $(FLOW_WORK)/eco.odb
$(FLOW_WORK)/drc_fix.sha: $(FLOW_WORK)/patch.odb
$(FLOW_WORK)/final.sha: $(FLOW_WORK)/drc_fix.odb
$(FLOW_WORK)/gds.sha: $(FLOW_WORK)/final.odb

$(FLOW_WORK)/synth.odb: $(FLOW_WORK)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v
	cp $(FLOW_RESULTS)/1_synth.sdc $(FLOW_WORK)/synth.sdc
	cp $(FLOW_RESULTS)/1_synth.odb $@

$(FLOW_WORK)/floorplan.odb: $(FLOW_WORK)/floorplan.sha
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_WORK)/place.odb: $(FLOW_WORK)/place.sha
	$(FLOW_ORFS) do-place
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_WORK)/scan_chains.json
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

$(FLOW_WORK)/cts.odb: $(FLOW_WORK)/cts.sha
	$(FLOW_ORFS) do-cts
	cp $(FLOW_RESULTS)/scan_chains_cts.json $(FLOW_WORK)/scan_chains.json
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_WORK)/cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@

$(FLOW_WORK)/grt.odb: $(FLOW_WORK)/grt.sha
	# the router writes a congestion report only when overflow remains, so an earlier run's report goes first
	rm -f $(FLOW_REPORTS)/congestion.rpt $(FLOW_WORK)/congestion.rpt
	$(FLOW_ORFS) do-5_1_grt
	if [ -f $(FLOW_REPORTS)/congestion.rpt ]; then cp $(FLOW_REPORTS)/congestion.rpt $(FLOW_WORK)/congestion.rpt; fi
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_WORK)/grt.sdc
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_WORK)/route.odb: $(FLOW_WORK)/route.sha
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_WORK)/route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# repair in one session, routing in a second, which holds no timing graph and no global router
$(FLOW_WORK)/eco.odb: $(FLOW_WORK)/eco.sha
	rm -f $(FLOW_ECO_RESULTS)/5_4_eco_placed.odb $(FLOW_ECO_RESULTS)/5_5_eco.odb $(FLOW_ECO_RESULTS)/5_5_eco.sdc
	$(FLOW_ECO) NUM_CORES=$(ECO_CORES) ECO_DATABASE=$(abspath $(FLOW_WORK)/route.odb) \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run
	$(FLOW_ECO) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_5_eco_route run
	cp $(FLOW_ECO_REPORTS)/5_eco.rpt $(FLOW_WORK)/eco.rpt
	cp $(FLOW_ECO_RESULTS)/5_5_eco.sdc $(FLOW_WORK)/eco.sdc
	cp $(FLOW_ECO_RESULTS)/5_5_eco.odb $@

# a few cells added or bypassed on the ECO stage's routed database, judged with the parasitics that the ECO stage
# extracted after its routing, and only the changed nets routed again (flow/patch.tcl says why); its detailed routing
# runs alone, as the router's does
$(FLOW_WORK)/patch.odb: $(FLOW_WORK)/patch.sha
	rm -f $(FLOW_ECO_RESULTS)/5_6_patch_placed.odb $(FLOW_ECO_RESULTS)/5_6_patch.odb $(FLOW_ECO_RESULTS)/5_6_patch.sdc
	test -f $(FLOW_ECO_RESULTS)/5_5_eco.spef || { echo "patch: no extraction of the ECO stage"; exit 1; }
	$(PATCH_ORFS) PATCH_DATABASE=$(abspath $(FLOW_WORK)/eco.odb) \
	  PATCH_SPEF=$(abspath $(FLOW_ECO_RESULTS)/5_5_eco.spef) RUN_SCRIPT=$(abspath flow/patch.tcl) \
	  RUN_LOG_NAME_STEM=5_6_patch run
	# a routing that stops on pins without an access point (DRT-1231) is run again with their nets stripped
	# (flow/patch_route.tcl says why), at most four times, and only while each attempt names a pin not named before
	rm -f $(PATCH_STRIP_PINS)
	for attempt in 1 2 3 4; do \
	  if $(PATCH_ORFS) PATCH_STRIP_PINS=$(abspath $(PATCH_STRIP_PINS)) RUN_SCRIPT=$(abspath flow/patch_route.tcl) \
	    RUN_LOG_NAME_STEM=5_6_patch_route run; then exit 0; fi; \
	  cp $(PATCH_ROUTE_LOG) $(PATCH_ROUTE_LOG).$$attempt; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(PATCH_ROUTE_LOG)); \
	  if [ -z "$$pins" ]; then echo "patch: routing failed without DRT-1231"; exit 1; fi; \
	  for pin in $$pins; do \
	    if grep -qxF -- "$$pin" $(PATCH_STRIP_PINS) 2>/dev/null; then echo "patch: $$pin named again"; exit 1; fi; \
	    echo "$$pin" >> $(PATCH_STRIP_PINS); \
	  done; \
	  echo "patch: routing attempt $$attempt stopped on DRT-1231 at: $$pins"; \
	done; echo "patch: four routing attempts failed"; exit 1
	cp $(FLOW_ECO_REPORTS)/5_6_patch.rpt $(FLOW_WORK)/patch.rpt
	cp $(FLOW_ECO_RESULTS)/5_6_patch.sdc $(FLOW_WORK)/patch.sdc
	cp $(FLOW_ECO_RESULTS)/5_6_patch.odb $@

PATCH_STRIP_PINS = $(FLOW_ECO_RESULTS)/5_6_patch_strip_pins.txt
PATCH_ROUTE_LOG = $(FLOW_WORK)/logs/asap7/llc_bank/eco/5_6_patch_route.log

# sign-off DRC markers that detailed routing does not see, listed in flow/drc_markers.txt, cleared on the patch
# stage's routed database by routing the nets at them again (flow/drc_fix.tcl says how); its detailed routing runs
# alone, as the router's does
$(FLOW_WORK)/drc_fix.odb: $(FLOW_WORK)/drc_fix.sha
	rm -f $(FLOW_ECO_RESULTS)/5_7_drc_fix.odb $(FLOW_ECO_RESULTS)/5_7_drc_fix.sdc
	$(PATCH_ORFS) DRC_FIX_DATABASE=$(abspath $(FLOW_WORK)/patch.odb) DRC_FIX_MARKERS=$(abspath flow/drc_markers.txt) \
	  RUN_SCRIPT=$(abspath flow/drc_fix.tcl) RUN_LOG_NAME_STEM=5_7_drc_fix run
	cp $(FLOW_ECO_REPORTS)/5_7_drc_fix.rpt $(FLOW_WORK)/drc_fix.rpt
	cp $(FLOW_ECO_RESULTS)/5_7_drc_fix.sdc $(FLOW_WORK)/drc_fix.sdc
	cp $(FLOW_ECO_RESULTS)/5_7_drc_fix.odb $@

# the flow's finishing steps start from 5_route.odb and .sdc, so the DRC repair stage's result takes those names in
# its variant
$(FLOW_WORK)/final.odb: $(FLOW_WORK)/final.sha
	cp $(FLOW_WORK)/drc_fix.odb $(FLOW_ECO_RESULTS)/5_route.odb
	cp $(FLOW_WORK)/drc_fix.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	$(FLOW_ECO) do-finish
	cp $(FLOW_ECO_RESULTS)/6_final.v $(FLOW_WORK)/final.v
	cp $(FLOW_ECO_RESULTS)/6_final.sdc $(FLOW_WORK)/final.sdc
	cp $(FLOW_ECO_RESULTS)/6_final.odb $@

$(FLOW_WORK)/final.gds: $(FLOW_WORK)/gds.sha
	$(FLOW_ECO) do-gds
	cp $(FLOW_ECO_RESULTS)/6_final.gds $@
