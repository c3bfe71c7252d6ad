BIST_WORK ?= build/bist_netlist
BIST_NETLIST ?= $(FLOW_WORK)/final.v
BIST_THREADS ?= 3
BIST_OPT ?= -O1
# a stuck read bit in the macros whose instance name holds BIST_FAULT, for example g_data[2].u_low_mem
BIST_FAULT ?=
BIST_FAULT_BIT ?= 0

BIST_BENCH = model/llc_ref.sv $(sort $(filter %_pkg.sv,$(wildcard tb/*.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard tb/*.sv))) scripts/bist_netlist/llc_bist_top.sv
BIST_MODEL_SOURCES = $(sort $(wildcard model/mem/*.sv))
BIST_MODELS = $(addprefix $(BIST_WORK)/models/,$(notdir $(BIST_MODEL_SOURCES)))
BIST_RUN = $(if $(BIST_FAULT),fault,good)

# Verilator ignores specify blocks and reads no SDF, so the netlist runs with the cells' Liberty functions and no
# delay, as the activity runs do.
BIST_VERILATOR = verilator --binary --timing -j $(BIST_THREADS) --top-module llc_bist_top --timescale 1ns/1ps \
  --output-groups 4 --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS OPT_FAST=$(BIST_OPT) -MAKEFLAGS OPT_SLOW=$(BIST_OPT) -MAKEFLAGS OPT_GLOBAL=$(BIST_OPT)

.PHONY: bist-netlist

# macro models with a stuck bit that only a plusarg turns on
$(BIST_MODELS) &: $(BIST_MODEL_SOURCES) scripts/bist_netlist/fault_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/bist_netlist/fault_models.py --output $(@D) $(BIST_MODEL_SOURCES)

$(BIST_WORK)/bist: $(BIST_NETLIST) $(ACTIVITY_CELLS) $(BIST_MODELS) $(BIST_BENCH)
	@test -s $(BIST_NETLIST) || { echo "no netlist $(BIST_NETLIST)"; exit 1; }
	@! grep -q -E '\bDHLx[0-9]+_ASAP7_75t_' $(BIST_NETLIST) || { echo "$(BIST_NETLIST) has DHL latches, which need a model of their own"; exit 1; }
	@mkdir -p $(@D)
	$(BIST_VERILATOR) --Mdir $(@D)/obj -o ../bist $(ACTIVITY_CELLS) $(BIST_MODELS) $(BIST_NETLIST) $(BIST_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bist-netlist: $(BIST_WORK)/bist scripts/bist_netlist/bist_report.py
	$(BIST_WORK)/bist +test=bist +period_ns=1.0 \
	  $(if $(BIST_FAULT),+bist_fault=$(BIST_FAULT) +bist_fault_bit=$(BIST_FAULT_BIT)) \
	  > $(BIST_WORK)/$(BIST_RUN).log 2>&1; \
	  $(PYTHON) scripts/bist_netlist/bist_report.py --log $(BIST_WORK)/$(BIST_RUN).log --status $$? \
	    $(if $(BIST_FAULT),--fault '$(BIST_FAULT)') \
	  | tee $(BIST_WORK)/$(BIST_RUN).txt; exit $${PIPESTATUS[0]}
