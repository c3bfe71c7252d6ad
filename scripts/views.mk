VIEWS_ODB ?= $(FLOW_WORK)/final.odb
VIEWS_GDS ?= $(FLOW_WORK)/final.gds
VIEWS_WORK ?= build/views
VIEWS_SIGNOFF ?= build/signoff/llc_bank
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# sign-off times every mode at these three corners, so each gets a timing model and a spef
VIEWS_CORNERS = ss ff tt
VIEWS_MODES = func shift bist

# kit liberty of one corner in the three flavours that the flow uses, and the srams' own views
VIEWS_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAMS = fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$1_nldm_211120.lib.gz INVBUF_$(vt)_$1_nldm_220122.lib.gz OA_$(vt)_$1_nldm_211120.lib.gz \
  SEQ_$(vt)_$1_nldm_220123.lib SIMPLE_$(vt)_$1_nldm_211120.lib.gz)) \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_KIT_LIBS)/$(sram).lib)
VIEWS_LIBS_ss = $(call views_libs,SS)
VIEWS_LIBS_ff = $(call views_libs,FF)
VIEWS_LIBS_tt = $(call views_libs,TT)
views_spef = $(VIEWS_SIGNOFF)/parasitics/$(shell echo $1 | tr a-z A-Z).spef

# what each view reads; a missing file fails the hash, so no view is written from nothing
VIEWS_INPUTS_physical = $(VIEWS_ODB) flow/views.tcl
VIEWS_INPUTS_ss = $(VIEWS_ODB) flow/views.tcl $(VIEWS_WORK)/llc_bank_model.sdc $(VIEWS_LIBS_ss) $(call views_spef,ss)
VIEWS_INPUTS_ff = $(VIEWS_ODB) flow/views.tcl $(VIEWS_WORK)/llc_bank_model.sdc $(VIEWS_LIBS_ff) $(call views_spef,ff)
VIEWS_INPUTS_tt = $(VIEWS_ODB) flow/views.tcl $(VIEWS_WORK)/llc_bank_model.sdc $(VIEWS_LIBS_tt) $(call views_spef,tt)
VIEWS_INPUTS_gds = $(VIEWS_GDS)

VIEWS_FILES = $(addprefix $(VIEWS_WORK)/llc_bank,.lef .v .gds _model.sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/llc_bank_$(corner).lib $(VIEWS_WORK)/llc_bank_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/llc_bank_$(mode).sdc)

.PHONY: views views-force
views: $(VIEWS_FILES)
	@grep -h "^parasitics:\|^clock tree:" $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/llc_bank_$(corner).log)
	@ls -l $(VIEWS_FILES)

# a view is written again when the hash of its inputs changes, whatever the files' dates
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(corner).sha)
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(corner).sha): $(VIEWS_WORK)/llc_bank_model.sdc
$(VIEWS_WORK)/%.sha: views-force
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS_$*) > $@.new || { rm -f $@.new; echo "views: an input of $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_WORK)/llc_bank.lef $(VIEWS_WORK)/llc_bank.v &: $(VIEWS_WORK)/physical.sha
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/llc_bank_physical.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/llc_bank_physical.log; rm -f $(VIEWS_WORK)/llc_bank.lef $(VIEWS_WORK)/llc_bank.v; exit 1; }

# one session a corner, each with that corner's liberty alone
$(VIEWS_WORK)/llc_bank_%.lib: $(VIEWS_WORK)/%.sha
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SDC=$(VIEWS_WORK)/llc_bank_model.sdc VIEWS_SPEF=$(call views_spef,$*) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/llc_bank_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/llc_bank_$*.log; rm -f $@; exit 1; }
	@grep -h "^parasitics:\|^clock tree:" $(VIEWS_WORK)/llc_bank_$*.log

# every corner's spef is sign-off's own extraction of the final layout
$(VIEWS_WORK)/llc_bank_%.spef: $(VIEWS_WORK)/%.sha
	cp $(call views_spef,$*) $@

# each mode's constraints in one file, as sign-off reads them
$(VIEWS_WORK)/llc_bank_%.sdc: constraints/llc_bank_%.sdc constraints/llc_bank_common.sdc
	@mkdir -p $(@D)
	awk '/^source constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' $< > $@.new
	@! grep -q "^source constraints/" $@.new || { rm -f $@.new; echo "views: $@ still sources a constraints file"; exit 1; }
	mv $@.new $@

# the timing models' constraints: the functional mode with the clock ports left undriven, since
# write_timing_model counts a clock port's driving cell into every arc
$(VIEWS_WORK)/llc_bank_model.sdc: $(VIEWS_WORK)/llc_bank_func.sdc scripts/views.mk
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' $< > $@.new
	@grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]" $@.new \
	  || { rm -f $@.new; echo "views: the driving cell of the clock ports was not taken out of $<"; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/llc_bank.gds: $(VIEWS_WORK)/gds.sha
	cp $(VIEWS_GDS) $@

# load test: the views read back as a chip reads them, and their port timing against the block's own
VIEWS_CHECK_WORK ?= $(VIEWS_WORK)/check
VIEWS_TOLERANCE_PS ?= 5
VIEWS_CHECK_FILES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_WORK)/compare_$(corner).txt) $(VIEWS_CHECK_WORK)/gds.txt

.PHONY: views-check views-check-force
views-check: $(VIEWS_CHECK_FILES)
	@grep -h "^load test:\|^compare:\|^gds check:" $(VIEWS_CHECK_WORK)/top_*.log $(VIEWS_CHECK_FILES)

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_WORK)/block_$(corner).tsv $(VIEWS_CHECK_WORK)/top_$(corner).tsv)

# the views are checked as they stand in $(VIEWS_WORK), so every check runs again on each call
$(VIEWS_CHECK_WORK)/block.sdc: views-check-force
	@mkdir -p $(@D)
	grep -v "^set_\(input\|output\)_delay " $(VIEWS_WORK)/llc_bank_model.sdc > $@.new
	@! grep -q "set_\(input\|output\)_delay" $@.new || { rm -f $@.new; echo "views-check: a port budget is left in $@"; exit 1; }
	mv $@.new $@

# the block from its own netlist, spef and model constraints in the timer alone
$(VIEWS_CHECK_WORK)/block_%.tsv: $(VIEWS_CHECK_WORK)/block.sdc
	rm -f $@
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_NETLIST=$(VIEWS_WORK)/llc_bank.v \
	  VIEWS_SPEF=$(VIEWS_WORK)/llc_bank_$*.spef VIEWS_CHECK_SDC=$< VIEWS_CHECK_OUT=$@ \
	  sta -no_init -no_splash -exit -threads 1 scripts/views_block.tcl > $(VIEWS_CHECK_WORK)/block_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_WORK)/block_$*.log; rm -f $@; exit 1; }

# a scratch top around the abstract and the model of one corner
$(VIEWS_CHECK_WORK)/top_%.tsv: views-check-force
	@mkdir -p $(@D)
	rm -f $@
	VIEWS_CORNER=$* VIEWS_WORK=$(VIEWS_WORK) VIEWS_CHECK_WORK=$(VIEWS_CHECK_WORK) \
	  $(VIEWS_OPENROAD) scripts/views_top.tcl > $(VIEWS_CHECK_WORK)/top_$*.log 2>&1 \
	  || { grep "^load fault\|^load test\|Error" $(VIEWS_CHECK_WORK)/top_$*.log; tail -5 $(VIEWS_CHECK_WORK)/top_$*.log; rm -f $@; exit 1; }

$(VIEWS_CHECK_WORK)/compare_%.txt: $(VIEWS_CHECK_WORK)/block_%.tsv $(VIEWS_CHECK_WORK)/top_%.tsv
	rm -f $@ $@.failed
	tclsh scripts/views_compare.tcl $* $^ $(VIEWS_SIGNOFF)/timing/func/$(shell echo $* | tr a-z A-Z)/sta.tsv \
	  $(VIEWS_WORK)/llc_bank_model.sdc $(VIEWS_TOLERANCE_PS) > $@.new || { cat $@.new; mv $@.new $@.failed; exit 1; }
	mv $@.new $@

$(VIEWS_CHECK_WORK)/gds.txt: views-check-force
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_gds.py --gds $(VIEWS_WORK)/llc_bank.gds --lef $(VIEWS_WORK)/llc_bank.lef \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ > /dev/null || { cat $@; exit 1; }

# full sign-off: every step runs, each failure is recorded, and the target fails at the end if any step did
SIGNOFF_SUMMARY = build/signoff_summary.txt
# extra options of the signoff command, such as --record to renew runs/signoff.csv after a change that moves its figures
SIGNOFF_RUN_ARGS ?=
# the name that the generated power and drop tables give their run: the commit that make signoff ran on
SIGNOFF_RUN_NAME ?= make signoff of commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
define signoff_step
	@echo "signoff step: $1"; if $2; then status=pass; else status=fail; fi; printf '%-16s %s\n' $1 $$status >> $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)); printf '%-16s %s\n' step status > $(SIGNOFF_SUMMARY)
	$(call signoff_step,flow,$(MAKE) synth floorplan place cts grt route eco patch drc-fix final gds)
	$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/llc_bank -j 8 $(SIGNOFF_RUN_ARGS))
	$(call signoff_step,reset-sim,$(MAKE) reset-sim)
	$(call signoff_step,reset-sim-netlist,$(MAKE) reset-sim RESET_SIM_NETLIST=$(FLOW_WORK)/final.v)
	$(call signoff_step,macro-probe,$(MAKE) macro-probe)
	$(call signoff_step,bist-netlist,$(MAKE) bist-netlist)
	$(call signoff_step,scan-shift,$(MAKE) scan-shift)
	$(call signoff_step,macro-power,$(MAKE) macro-power)
	$(call signoff_step,ir-grid,$(MAKE) ir-grid)
	$(call signoff_step,power-ratio,$(MAKE) power-ratio ACTIVITY_DB=$(FLOW_WORK)/final.odb)
	$(call signoff_step,root-network,$(MAKE) root-network ACTIVITY_DB=$(FLOW_WORK)/final.odb)
	$(call signoff_step,ir-loads,$(MAKE) ir-loads ACTIVITY_DB=$(FLOW_WORK)/final.odb)
	$(call signoff_step,power-tables,$(MAKE) power-tables ACTIVITY_DB=$(FLOW_WORK)/final.odb POWER_RUN="$(SIGNOFF_RUN_NAME)")
	$(call signoff_step,clock-report,$(MAKE) clock-report)
	$(call signoff_step,design-figures,DB=$(FLOW_WORK)/final.odb OUT=build/design_figures.txt $(VIEWS_OPENROAD) scripts/design_figures.tcl)
	$(call signoff_step,views,$(MAKE) views)
	$(call signoff_step,views-check,$(MAKE) views-check)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q " fail$$" $(SIGNOFF_SUMMARY)
