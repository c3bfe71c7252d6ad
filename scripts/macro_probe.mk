PROBE_WORK ?= build/macro_probe
PROBE_TESTS = idle bist
# a patched copy of the RTL may be given here, to see the check fail
PROBE_RTL ?= $(sort $(wildcard rtl/*.sv))
PROBE_MEMS = $(sort $(wildcard model/mem/*.sv))
PROBE_BENCH = model/llc_ref.sv $(sort $(filter %_pkg.sv,$(wildcard tb/*.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard tb/*.sv)))
PROBE_VERILATOR = verilator --binary --timing -j 4 --top-module llc_bank_tb --timescale 1ns/1ps \
  --output-groups 4 --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

# macro pins of the bench's idle and BIST runs, counted by the probes of tb/llc_macro_probe.sv
.PHONY: macro-probe
macro-probe: $(PROBE_WORK)/obj/bench
	@status=0; \
	for test in $(PROBE_TESTS); do \
	  $< +test=$$test +period_ns=1.0 > $(PROBE_WORK)/$$test.log 2>&1; \
	  if [ $$? -ne 0 ] || grep -q "BENCH FAIL\|%Error" $(PROBE_WORK)/$$test.log || ! grep -q "^BENCH PASS" $(PROBE_WORK)/$$test.log; then \
	    echo "macro-probe $$test: FAIL"; grep -m 5 "BENCH FAIL\|%Error" $(PROBE_WORK)/$$test.log; status=1; \
	  else \
	    echo "macro-probe $$test: pass"; \
	  fi; \
	done; \
	exit $$status

$(PROBE_WORK)/obj/bench: $(PROBE_RTL) $(PROBE_MEMS) $(PROBE_BENCH) scripts/macro_probe.mk
	@mkdir -p $(@D)
	$(PROBE_VERILATOR) --Mdir $(@D) -o bench \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PROBE_MEMS) $(PROBE_RTL) \
	  $(PROBE_BENCH) > $(PROBE_WORK)/build.log 2>&1 || { tail -30 $(PROBE_WORK)/build.log; exit 1; }
