VIEWS_ODB ?= $(FLOW_WORK)/final.odb
VIEWS_GDS ?= $(FLOW_WORK)/final.gds
VIEWS_WORK ?= build/views
VIEWS_SIGNOFF ?= build/signoff/llc_bank
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 4

# kit liberty of one corner in the three flavours that the flow uses, and the srams' own views
VIEWS_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAMS = fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$1_nldm_211120.lib.gz INVBUF_$(vt)_$1_nldm_220122.lib.gz OA_$(vt)_$1_nldm_211120.lib.gz \
  SEQ_$(vt)_$1_nldm_220123.lib SIMPLE_$(vt)_$1_nldm_211120.lib.gz)) \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_KIT_LIBS)/$(sram).lib)
VIEWS_LIBS_ss = $(call views_libs,SS)
VIEWS_LIBS_ff = $(call views_libs,FF)
VIEWS_SPEF_ss = $(VIEWS_SIGNOFF)/parasitics/SS.spef
VIEWS_SPEF_ff = $(VIEWS_SIGNOFF)/parasitics/FF.spef

# what each view reads; a missing file fails the hash, so the view is never written from nothing
VIEWS_INPUTS_physical = $(VIEWS_ODB) flow/views.tcl
VIEWS_INPUTS_ss = $(VIEWS_ODB) flow/views.tcl $(VIEWS_WORK)/llc_bank.sdc $(VIEWS_LIBS_ss) $(wildcard $(VIEWS_SPEF_ss))
VIEWS_INPUTS_ff = $(VIEWS_ODB) flow/views.tcl $(VIEWS_WORK)/llc_bank.sdc $(VIEWS_LIBS_ff) $(wildcard $(VIEWS_SPEF_ff))
VIEWS_INPUTS_gds = $(VIEWS_GDS)

VIEWS_FILES = $(addprefix $(VIEWS_WORK)/llc_bank,.lef .v _ss.lib _ff.lib .sdc .gds)

.PHONY: views views-force
views: $(VIEWS_FILES)
	@for corner in ss ff; do \
	  spef=$(VIEWS_SIGNOFF)/parasitics/$${corner^^}.spef; \
	  if [ -f $$spef ]; then \
	    cmp -s $$spef $(VIEWS_WORK)/llc_bank_$$corner.spef || cp $$spef $(VIEWS_WORK)/llc_bank_$$corner.spef; \
	    echo "views: llc_bank_$$corner.spef from $$spef"; \
	  else \
	    rm -f $(VIEWS_WORK)/llc_bank_$$corner.spef; \
	    echo "views: no llc_bank_$$corner.spef, since sign-off has not extracted $$spef"; \
	  fi; \
	done
	@grep -h "^parasitics:" $(VIEWS_WORK)/llc_bank_ss.log $(VIEWS_WORK)/llc_bank_ff.log

# a view is written again when the hash of its inputs changes, whatever the files' dates
.SECONDARY: $(VIEWS_WORK)/ss.sha $(VIEWS_WORK)/ff.sha
$(VIEWS_WORK)/ss.sha $(VIEWS_WORK)/ff.sha: $(VIEWS_WORK)/llc_bank.sdc
$(VIEWS_WORK)/%.sha: views-force
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS_$*) > $@.new || { rm -f $@.new; echo "views: an input of $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_WORK)/llc_bank.lef $(VIEWS_WORK)/llc_bank.v &: $(VIEWS_WORK)/physical.sha
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/llc_bank_physical.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/llc_bank_physical.log; rm -f $(VIEWS_WORK)/llc_bank.lef $(VIEWS_WORK)/llc_bank.v; exit 1; }

# one session a corner
$(VIEWS_WORK)/llc_bank_%.lib: $(VIEWS_WORK)/%.sha
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SDC=$(VIEWS_WORK)/llc_bank.sdc VIEWS_SPEF=$(VIEWS_SPEF_$*) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/llc_bank_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/llc_bank_$*.log; rm -f $@; exit 1; }
	@grep -h "^parasitics:\|^clock tree:" $(VIEWS_WORK)/llc_bank_$*.log

# the functional constraints in one file; write_timing_model counts a clock port's driving cell into
# every arc, so the clock ports are left undriven
$(VIEWS_WORK)/llc_bank.sdc: constraints/llc_bank_func.sdc constraints/llc_bank_common.sdc scripts/views.mk
	@mkdir -p $(@D)
	awk '/^source constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' $< \
	  | sed 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' > $@.new
	@grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]" $@.new && ! grep -q "^source constraints/" $@.new \
	  || { rm -f $@.new; echo "views: the driving cell of the clock ports was not taken out of $<"; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/llc_bank.gds: $(VIEWS_WORK)/gds.sha
	cp $(VIEWS_GDS) $@

# full sign-off: every step runs, each failure is recorded, and the target fails at the end if any step did
SIGNOFF_SUMMARY = build/signoff_summary.txt
# extra options of the signoff command, such as --record to renew runs/signoff.csv after a change that moves its figures
SIGNOFF_RUN_ARGS ?=
define signoff_step
	@echo "signoff step: $1"; if $2; then status=pass; else status=fail; fi; printf '%-16s %s\n' $1 $$status >> $(SIGNOFF_SUMMARY)
endef

signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)); printf '%-16s %s\n' step status > $(SIGNOFF_SUMMARY)
	$(call signoff_step,flow,$(MAKE) synth floorplan place cts grt route final gds)
	$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/llc_bank -j 8 $(SIGNOFF_RUN_ARGS))
	$(call signoff_step,reset-sim,$(MAKE) reset-sim)
	$(call signoff_step,scan-shift,$(MAKE) scan-shift)
	$(call signoff_step,macro-power,$(MAKE) macro-power)
	$(call signoff_step,ir-grid,$(MAKE) ir-grid)
	$(call signoff_step,power-ratio,$(MAKE) power-ratio ACTIVITY_DB=$(FLOW_WORK)/final.odb)
	$(call signoff_step,clock-report,$(MAKE) clock-report)
	$(call signoff_step,design-figures,DB=$(FLOW_WORK)/final.odb OUT=build/design_figures.txt $(VIEWS_OPENROAD) scripts/design_figures.tcl)
	$(call signoff_step,views,$(MAKE) views)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q " fail$$" $(SIGNOFF_SUMMARY)
