CLOCK_DB ?= $(FLOW_WORK)/final.odb
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/llc_bank/parasitics

# insertion delay, register skew, port registers and macro clock pins against the mean, one corner a session;
# with sign-off's extracted parasitics where it has written them, else with wires estimated from placement
.PHONY: clock-report
clock-report: $(CLOCK_DB) scripts/clock_report.tcl
	@for corner in SS FF; do \
	  spef=$(CLOCK_SPEF_DIR)/$$corner.spef; [ -f $$spef ] || spef=; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_OUT=build/clock_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl > build/clock_$$corner.log 2>&1 \
	    || { grep "^clock report" build/clock_$$corner.log; exit 1; }; \
	  cat build/clock_$$corner.txt; \
	done
