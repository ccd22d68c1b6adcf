# ----------------------------------------------------------------------------
# simulate.mk
# Four-state netlist runs by the simulator
# ----------------------------------------------------------------------------

# $(call four_state_netlist,FILE_LIST,TOP,LOG,PLUSARGS)
# Every cell starts unknown. The kit's models carry no delays, so their
# specify blocks stay off.
four_state_netlist = $(SIM_TOOL) -f $(1) --top $(2) -nospecify $(4) > $(3) 2>&1; \
	status=$$?; tail -3 $(3); exit $$status

# $(call four_state_netlist_threads,THREADS,FILE_LIST,TOP,LOG,PLUSARGS)
# The same run on a thread count of its own, for the top's checks, which run
# beside the top's layout stages.
four_state_netlist_threads = poppy sim --threads $(1) --build-threads $(1) -f $(2) --top $(3) -nospecify $(5) \
	> $(4) 2>&1; status=$$?; tail -3 $(4); exit $$status
