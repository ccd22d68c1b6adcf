# ----------------------------------------------------------------------------
# simulate.mk
# Four-state netlist runs by the simulator
# ----------------------------------------------------------------------------

# $(call four_state_netlist,FILE_LIST,TOP,LOG,PLUSARGS)
# Every cell starts unknown. The kit's models carry no delays, so their
# specify blocks stay off.
four_state_netlist = $(SIM_TOOL) -f $(1) --top $(2) -nospecify $(4) > $(3) 2>&1; \
	status=$$?; tail -3 $(3); exit $$status
