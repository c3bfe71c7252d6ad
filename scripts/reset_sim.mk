# RESET_SIM_NETLIST=build/flow/final.v runs the same cases on a netlist, with the cells' Liberty functions
RESET_SIM_NETLIST ?=
RESET_SIM_WORK ?= build/reset_sim$(if $(RESET_SIM_NETLIST),_$(basename $(notdir $(RESET_SIM_NETLIST))))
RESET_SIM_TIMEOUT ?= $(if $(RESET_SIM_NETLIST),3600,120)

.PHONY: reset-sim
reset-sim: $(if $(RESET_SIM_NETLIST),$(ACTIVITY_CELLS))
	scripts/reset_sim/run_reset_sim.sh --work $(RESET_SIM_WORK) --timeout $(RESET_SIM_TIMEOUT) \
	  $(if $(RESET_SIM_NETLIST),--netlist $(RESET_SIM_NETLIST) $(foreach cells,$(ACTIVITY_CELLS),--cells $(cells)))
