ACTIVITY_WORK ?= build/activity
ACTIVITY_TESTS = workload quarter idle
ACTIVITY_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# packages ahead of their users
ACTIVITY_BENCH = model/llc_ref.sv $(sort $(filter %_pkg.sv,$(wildcard tb/*.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard tb/*.sv))) scripts/trace_top.sv
ACTIVITY_MEMS = $(sort $(wildcard model/mem/*.sv))
ACTIVITY_RTL = $(sort $(wildcard rtl/*.sv))
PYTHON ?= python3
ACTIVITY_THREADS ?= 4

# the bench's own runs at 1 GHz; the c++ is built at -O0, since at -Os one generated file of the bench
# takes over a quarter of an hour to compile
ACTIVITY_OPT ?= -O0
ACTIVITY_VERILATOR = verilator --binary --timing -j $(ACTIVITY_THREADS) --trace --trace-underscore --top-module llc_trace_top \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS OPT_FAST=$(ACTIVITY_OPT) -MAKEFLAGS OPT_SLOW=$(ACTIVITY_OPT) -MAKEFLAGS OPT_GLOBAL=$(ACTIVITY_OPT)
ACTIVITY_PLUSARGS = +period_ns=1.0

# gate level: the synthesized netlist, or one written from the database in ACTIVITY_DB (placed, tree or final)
ACTIVITY_DB ?=
ACTIVITY_NETLIST ?= $(if $(ACTIVITY_DB),$(ACTIVITY_WORK)/$(basename $(notdir $(ACTIVITY_DB)))_db.v,$(FLOW_WORK)/synth.v)
ACTIVITY_NAME ?= $(basename $(notdir $(ACTIVITY_NETLIST)))
ACTIVITY_GATES = $(ACTIVITY_WORK)/$(ACTIVITY_NAME)
ACTIVITY_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ACTIVITY_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ACTIVITY_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
ACTIVITY_CELLS = $(ACTIVITY_WORK)/cells/liberty.v $(ACTIVITY_WORK)/cells/clock_gates.v
ACTIVITY_GATE_OPT ?= -O1
ACTIVITY_GATE_VERILATOR = verilator --binary --timing -j $(ACTIVITY_THREADS) --trace --trace-underscore --top-module llc_trace_top \
  --timescale 1ns/1ps --output-groups 4 --output-split-cfuncs 1000 --output-split-ctrace 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS OPT_FAST=$(ACTIVITY_GATE_OPT) -MAKEFLAGS OPT_SLOW=$(ACTIVITY_GATE_OPT) -MAKEFLAGS OPT_GLOBAL=$(ACTIVITY_GATE_OPT)

# power windows on the netlist: every run whole, from time zero to the bench's end, as sign-off counts
# its workload run, so that the three loads carry the same reset and warm-up
ACTIVITY_WINDOW = +trace_start=reset +trace_stop=end

.PHONY: activity activity-rtl activity-netlist macro-power
activity: activity-rtl activity-netlist
activity-rtl: $(foreach test,$(ACTIVITY_TESTS),$(ACTIVITY_WORK)/rtl_$(test).vcd)
activity-netlist: $(foreach test,$(ACTIVITY_TESTS) bist,$(ACTIVITY_GATES)/$(test).activity)

# rtl, whole runs
$(ACTIVITY_WORK)/rtl/trace: $(ACTIVITY_RTL) $(ACTIVITY_MEMS) $(ACTIVITY_BENCH) scripts/activity.mk
	@mkdir -p $(@D)
	$(ACTIVITY_VERILATOR) --Mdir $(@D) -o trace \
	  $(ACTIVITY_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ACTIVITY_MEMS) $(ACTIVITY_RTL) $(ACTIVITY_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(ACTIVITY_WORK)/rtl_%.vcd: $(ACTIVITY_WORK)/rtl/trace
	$< +test=$* $(ACTIVITY_PLUSARGS) +trace_file=$@ > $(ACTIVITY_WORK)/rtl_$*.log 2>&1 \
	  || { tail -20 $(ACTIVITY_WORK)/rtl_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no trace written for $*"; exit 1; }
	@grep -h "BENCH PASS\|BENCH FAIL\|TRACE" $(ACTIVITY_WORK)/rtl_$*.log | sort -u | head -5

# cell functions from the typical Liberty; the clock gates, which read_liberty leaves out, are modelled apart
$(ACTIVITY_WORK)/cells/liberty.v:
	@mkdir -p $(@D)
	@test -n "$(ACTIVITY_LIBERTY)" || { echo "no typical Liberty in $(ACTIVITY_LIB_DIR)"; exit 1; }
	yosys -q -l $(@D)/liberty.log -p '$(foreach lib,$(ACTIVITY_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $@.new' \
	  > /dev/null || { tail -20 $(@D)/liberty.log; exit 1; }
	mv $@.new $@

$(ACTIVITY_WORK)/cells/clock_gates.v: scripts/clock_gate_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_gate_models.py --output $@ $(filter %_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib %_SEQ_SLVT_TT_nldm_220123.lib,$(ACTIVITY_LIBERTY))

# netlist of a database, with the physical-only cells left out; the database is compared by date here rather
# than named as a prerequisite, so that asking for activity never starts the flow
.PHONY: activity-force
$(ACTIVITY_WORK)/%_db.v: activity-force
	@test -f $(FLOW_WORK)/$*.odb || { echo "no database $(FLOW_WORK)/$*.odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(FLOW_WORK)/$*.odb -nt $@ ]; then \
	  echo "writing $@ from $(FLOW_WORK)/$*.odb"; \
	  echo "read_db $(abspath $(FLOW_WORK)/$*.odb); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(abspath $@)" \
	    | openroad -no_init -no_splash -exit -threads $(ACTIVITY_THREADS) > $(@D)/$*_db.log 2>&1 || { tail -20 $(@D)/$*_db.log; exit 1; }; \
	fi

# Power reads activity from the pins in each cell's scope, and most cells are named with a leading underscore.
# A netlist with positive-level latches is refused, because a flop takes the old value of a latch that opens on
# its own edge and Verilator would give it the new one.
$(ACTIVITY_GATES)/trace: $(ACTIVITY_NETLIST) $(ACTIVITY_CELLS) $(ACTIVITY_MEMS) $(ACTIVITY_BENCH)
	@mkdir -p $(@D)
	@! grep -q -E '\bDHLx[0-9]+_ASAP7_75t_' $(ACTIVITY_NETLIST) || { echo "$(ACTIVITY_NETLIST) has DHL latches, which need a model of their own"; exit 1; }
	$(ACTIVITY_GATE_VERILATOR) --Mdir $(@D)/obj -o ../trace $(ACTIVITY_CELLS) \
	  $(ACTIVITY_MEMS) $(ACTIVITY_NETLIST) $(ACTIVITY_BENCH) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# scan_en and test_mode stay at 0, as the bench drives them
$(ACTIVITY_GATES)/%.vcd: $(ACTIVITY_GATES)/trace
	$< +test=$* $(ACTIVITY_PLUSARGS) $(ACTIVITY_WINDOW) +trace_file=$@ > $(ACTIVITY_GATES)/$*.log 2>&1 \
	  || { tail -20 $(ACTIVITY_GATES)/$*.log; rm -f $@; exit 1; }
	@if grep -q "BENCH FAIL\|%Error" $(ACTIVITY_GATES)/$*.log || ! grep -q "BENCH PASS" $(ACTIVITY_GATES)/$*.log; then \
	  grep -m 3 "BENCH FAIL\|%Error" $(ACTIVITY_GATES)/$*.log; echo "$* did not pass on $(ACTIVITY_NETLIST)"; rm -f $@; exit 1; fi
	@grep -h "TRACE\|BENCH PASS" $(ACTIVITY_GATES)/$*.log

# toggle density and duty of every pin, as sign-off's power check annotates them; the bist run is counted
# over its first march alone, which the drop analysis of the bist groups takes
ACTIVITY_COUNT_WINDOW_bist = --during 'u_mbist.bist_active$$_SDFFE_PP0P_.QN=0'
$(ACTIVITY_GATES)/%.activity: $(ACTIVITY_GATES)/%.vcd scripts/pin_activity.py
	$(PYTHON) scripts/pin_activity.py --vcd $< $(ACTIVITY_COUNT_WINDOW_$*) --output $@

# macro access rates and the idle check
macro-power: $(ACTIVITY_WORK)/rtl_workload.vcd $(ACTIVITY_WORK)/rtl_idle.vcd scripts/macro_rates.py
	$(PYTHON) scripts/macro_rates.py --workload $(ACTIVITY_WORK)/rtl_workload.vcd --idle $(ACTIVITY_WORK)/rtl_idle.vcd \
	  --json $(ACTIVITY_WORK)/macro_power.json --table doc/generated/macro_power.rst \
	  --liberty $(SIGNOFF_OUT)/llc_bank/power/instances.tsv

# sign-off's own outputs: the workload's activity, the typical extraction and the power report by instance
POWER_WORK ?= build/power
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/llc_bank
POWER_ACTIVITY_workload ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_ACTIVITY_quarter ?= $(ACTIVITY_GATES)/quarter.activity
POWER_ACTIVITY_idle ?= $(ACTIVITY_GATES)/idle.activity
POWER_ACTIVITY_bist ?= $(ACTIVITY_GATES)/bist.activity
# the run that the tables name, such as "run full_2"; required
POWER_RUN ?=

# grid-only static drop on the floorplan; standard-cell and macro power at all three loads on the netlist;
# static drop at the three loads and per bist group on the routed database. The databases are tested, not
# named as prerequisites, since a flow folder's stage hashes would otherwise start the flow in it.
.PHONY: ir-grid power-ratio power-tables ir-loads root-network
ir-grid: scripts/ir_grid.tcl
	@test -f $(FLOW_WORK)/floorplan.odb || { echo "no database $(FLOW_WORK)/floorplan.odb"; exit 1; }
	@mkdir -p $(POWER_WORK)
	IR_DB=$(FLOW_WORK)/floorplan.odb IR_WORK=$(POWER_WORK)/ir_floorplan IR_CASES="signoff bist0 bist1 bist2 bist3" \
	  IR_SIGNOFF_POWER=$(POWER_SIGNOFF)/power/instances.tsv IR_CONFIG=$(SIGNOFF_CONFIG) \
	  openroad -no_init -no_splash -exit -threads $(ACTIVITY_THREADS) scripts/ir_grid.tcl \
	  > $(POWER_WORK)/ir_grid.log 2>&1; status=$$?; grep -v "^\[WARNING PSM" $(POWER_WORK)/ir_grid.log | tail -15; exit $$status

# a placed netlist is judged on its database, for the wire load
ACTIVITY_POWER_DB ?= $(or $(ACTIVITY_DB),$(wildcard $(basename $(ACTIVITY_NETLIST)).odb))
power-ratio: $(POWER_ACTIVITY_workload) $(POWER_ACTIVITY_quarter) $(POWER_ACTIVITY_idle) $(POWER_ACTIVITY_bist) \
  scripts/power_ratio.tcl
	@test -n "$(ACTIVITY_POWER_DB)" || { echo "power-ratio needs a placed database: set ACTIVITY_DB"; exit 1; }
	@mkdir -p $(POWER_WORK)/$(ACTIVITY_NAME)
	POWER_WORK=$(POWER_WORK)/$(ACTIVITY_NAME) POWER_DB=$(ACTIVITY_POWER_DB) POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
	  POWER_ACTIVITY_workload=$(POWER_ACTIVITY_workload) POWER_ACTIVITY_quarter=$(POWER_ACTIVITY_quarter) \
	  POWER_ACTIVITY_idle=$(POWER_ACTIVITY_idle) POWER_ACTIVITY_bist=$(POWER_ACTIVITY_bist) \
	  openroad -no_init -no_splash -exit -threads $(ACTIVITY_THREADS) scripts/power_ratio.tcl > $(POWER_WORK)/$(ACTIVITY_NAME)/power_ratio.log 2>&1; \
	  status=$$?; grep -v "^\[WARNING" $(POWER_WORK)/$(ACTIVITY_NAME)/power_ratio.log | tail -60; exit $$status

# the clock network between the root gate and the group gates, by kind of cell, from the power-ratio step's tables
root-network: scripts/root_network.py
	@test -f $(POWER_WORK)/$(ACTIVITY_NAME)/instances_quarter.tsv || { echo "run make power-ratio first"; exit 1; }
	DB=$(or $(ACTIVITY_DB),$(FLOW_WORK)/final.odb) POWER=$(POWER_WORK)/$(ACTIVITY_NAME) \
	  openroad -python -exit scripts/root_network.py 2>&1 | grep -v "^\[WARNING ORD-0039\]\|memory leak\|^OpenROAD\|^Features\|^This program\|^Components" \
	  > $(POWER_WORK)/$(ACTIVITY_NAME)/root_network.txt; cat $(POWER_WORK)/$(ACTIVITY_NAME)/root_network.txt; \
	  grep -q "^total" $(POWER_WORK)/$(ACTIVITY_NAME)/root_network.txt

power-tables: scripts/power_tables.py
	@test -n "$(POWER_RUN)" || { echo "power-tables needs POWER_RUN, the run that the tables name"; exit 1; }
	$(PYTHON) scripts/power_tables.py --run "$(POWER_RUN)" --output doc/generated \
	  $(if $(wildcard $(POWER_WORK)/$(ACTIVITY_NAME)/power_ratio.json),--power $(POWER_WORK)/$(ACTIVITY_NAME)/power_ratio.json) \
	  $(if $(wildcard $(POWER_WORK)/ir_routed/ir_grid.tsv),--ir $(POWER_WORK)/ir_routed/ir_grid.tsv)

# one session for each group of cases, three at a time
IR_LOAD_GROUPS = signoff,workload quarter,idle bist0,bist1 bist2,bist3
ir-loads: scripts/ir_grid.tcl
	@test -f $(POWER_WORK)/$(ACTIVITY_NAME)/power_ratio.json || { echo "run make power-ratio first"; exit 1; }
	@mkdir -p $(POWER_WORK)/ir_routed
	@rm -f $(POWER_WORK)/ir_routed/*.status
	@printf '%s\n' $(IR_LOAD_GROUPS) | xargs -P 3 -I {} sh -c ' \
	  mkdir -p $(POWER_WORK)/ir_routed/{}; \
	  IR_DB=$(or $(ACTIVITY_DB),$(FLOW_WORK)/final.odb) IR_WORK=$(POWER_WORK)/ir_routed/{} IR_CASES="$$(echo {} | tr , " ")" \
	  IR_POWER=$(POWER_WORK)/$(ACTIVITY_NAME)/power_ratio.json IR_SIGNOFF_POWER=$(POWER_SIGNOFF)/power/instances.tsv \
	  IR_CONFIG=$(SIGNOFF_CONFIG) openroad -no_init -no_splash -exit -threads 1 scripts/ir_grid.tcl \
	  > $(POWER_WORK)/ir_routed/{}.log 2>&1; echo $$? > $(POWER_WORK)/ir_routed/{}.status'
	@head -1 $$(ls $(POWER_WORK)/ir_routed/*/ir_grid.tsv | head -1) > $(POWER_WORK)/ir_routed/ir_grid.tsv
	@for group in $(IR_LOAD_GROUPS); do tail -n +2 $(POWER_WORK)/ir_routed/$$group/ir_grid.tsv 2>/dev/null; done >> $(POWER_WORK)/ir_routed/ir_grid.tsv
	@grep -h "^[a-z0-9]* *V[DS][DS] \|^FAIL\|^PASS" $(POWER_WORK)/ir_routed/*.log
	@! grep -v -x 0 $(POWER_WORK)/ir_routed/*.status
