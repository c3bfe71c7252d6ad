SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/llc_bank.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci bench mutants coverage global-place early check-floorplan clock-gating model clean

all: place

include flow/flow.mk
-include scripts/*.mk

# function checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 8

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 8

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j 8

# the flow through global placement, with scan stitched; CI stops here
global-place: floorplan
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_WORK)/global_place_chains.json
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/global_place.odb

# constraints and taps on the globally placed database
early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/global_place.odb --out $(SIGNOFF_OUT)/early -j 8

# floorplan and scan targets held on the placed database and the flow settings
check-floorplan: global-place
	CHECK_ODB=$(FLOW_WORK)/global_place.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

# flops on an ungated clock against scripts/always_clocked.txt, with the other design figures, on the placed database
clock-gating: global-place
	DB=$(FLOW_WORK)/global_place.odb OUT=build/design_figures_place.txt openroad -exit -no_init -no_splash -threads 4 scripts/design_figures.tcl

# murphi models of the messages and of the pipeline; outside CI
model:
	$(MAKE) -C model

ci: bench mutants coverage reset-sim macro-probe global-place early check-floorplan clock-gating

clean:
	rm -rf build/*
