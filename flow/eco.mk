# ----------------------------------------------------------------------------
# eco.mk
# An ECO on the routed compact top
# ----------------------------------------------------------------------------

# The ECO's RTL, model, testbench and vector generator are copies of the
# frozen ones with eco/$(ECO).patch applied, in the ECO's build folder. The
# ECO's sign-off configuration and design file name those copies.
ECO_PATCH   := eco/$(ECO).patch
ECO_SCRIPT  := flow/eco_$(ECO).tcl
ECO_SOURCE  := $(TOP_SIGNED)/source
ECO_COPIED  := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py)) tests/gen_cases.py
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_NETLIST := $(TOP_SIGNED)/synth/$(TOP).v
ECO_CASES   := $(ECO_SOURCE)/tests/cases/top

.PHONY: eco.source eco.cases eco.synth eco.layout

eco.source: $(ECO_SOURCE)/patched
eco.cases: $(ECO_CASES)/generated
eco.synth: $(ECO_NETLIST)
eco.layout: $(TOP_SIGNED_GDS)

# Patched copies
$(TOP_SIGNED)/hash/source.sha: FORCE $(ECO_PATCH) $(ECO_COPIED)
	$(call content_hash)

$(ECO_SOURCE)/patched: $(TOP_SIGNED)/hash/source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) > $(TOP_SIGNED)/patch.log \
	    || { cat $(TOP_SIGNED)/patch.log; exit 1; }
	@cat $(TOP_SIGNED)/patch.log
	@touch $@

$(ECO_RTL) $(ECO_SOURCE)/tb/skip_predictor_tb.sv: $(ECO_SOURCE)/patched

# Vectors of the patched model, for the patched testbench
$(ECO_CASES)/generated: $(ECO_SOURCE)/patched
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py --output tests/cases/top > $(CURDIR)/$(TOP_SIGNED)/cases.log 2>&1 \
	    || { tail -20 $(CURDIR)/$(TOP_SIGNED)/cases.log; exit 1; }
	@touch $@

# Synthesis of the patched RTL, which equivalence compares the ECO's layout with
$(TOP_SIGNED)/rtl.f: $(ECO_SOURCE)/patched
	@printf '%s\n' $(ECO_RTL) > $@

$(TOP_SIGNED)/hash/synth.sha: FORCE $(TOP_SIGNED)/rtl.f $(ECO_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) \
                              $(TOP_MACRO_LIBS) $(SYNTH_INPUTS)
	$(call content_hash)

$(ECO_NETLIST): $(TOP_SIGNED)/hash/synth.sha
	$(call synthesize,$(TOP),$(TOP_SIGNED)/rtl.f,$(TOP_SDC),$(TOP_SIGNED)/synth,$(TILE),$(TOP_MACRO_LIBS))

# The ECO's stage on the release's routed and filled database: new cells in
# free sites, the touched nets routed, the rows filled again
# The router's own steps of the detailed route, which the stage sources
ECO_ROUTE_HOOK := tools/eco_route.tcl

$(TOP_SIGNED)/hash/eco.sha: FORCE $(TOP_BUILD)/9_final.odb $(TOP_BACKEND) $(ECO_SCRIPT) $(ECO_ROUTE_HOOK) \
                            $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Hold repair|Detailed route|Fill|Taps|Routing layers)

$(TOP_SIGNED)/9_final.odb $(TOP_SIGNED_DEF) $(TOP_SIGNED_V) &: $(TOP_SIGNED)/hash/eco.sha
	$(call layout,$(TOP_SIGNED_ENV) ECO_ROUTE_TCL=$(ECO_ROUTE_HOOK) ECO_START=$(TOP_BUILD)/9_final.odb STAGE_SCRIPT=$(ECO_SCRIPT),flow/skip_predictor.stage.tcl,$(TOP_SIGNED)/logs/10_eco.log)
	@grep -h "^10_eco\|^eco:\|^wiring:" $(TOP_SIGNED)/logs/10_eco.log

# GDS of the ECO's DEF, as for the release
$(TOP_SIGNED)/hash/gds.sha: FORCE $(TOP_SIGNED_DEF) $(TILE_GDS) $(TILE_BUILD)/views/$(TILE).lef flow/gds.py flow/gds_merge.py
	$(call content_hash)

$(TOP_SIGNED_GDS): $(TOP_SIGNED)/hash/gds.sha
	@mkdir -p $(TOP_SIGNED)/logs
	start=$$(date +%s) && $(PYTHON_EXE) flow/gds_merge.py --def $(TOP_SIGNED_DEF) --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS) $(TOP_MACRO_LEFS)) $(addprefix --cells ,$(KIT_CELL_GDS) $(TILE_GDS)) \
	    $(addprefix --black-box ,$(TOP_SRAMS)) --out $@ \
	    > $(TOP_SIGNED)/logs/10_gds.log 2>&1 \
	    && echo "10_gds $$(($$(date +%s) - start)) s" > $(TOP_SIGNED)/logs/10_gds.time \
	    || { tail -5 $(TOP_SIGNED)/logs/10_gds.log; exit 1; }
	@grep -h "^gds:" $(TOP_SIGNED)/logs/10_gds.log

# The project's own checks run the patched RTL
TOP_CHECK_RTL := $(ECO_RTL)

# Sign-off reads the patched sources, their vectors and their synthesis
skip_predictor.signoff: $(ECO_NETLIST) $(ECO_CASES)/generated

# Slack of the decision port's bits around the new fields, on the release's
# database and on the ECO's, one corner a session
ECO_PORTS := dec_data[14] dec_data[15] dec_data[22] dec_data[23]

.PHONY: eco.port_slack
eco.port_slack: $(TOP_BUILD)/9_final.odb $(TOP_SIGNED)/9_final.odb scripts/port_slack.tcl
	@for database in $(TOP_BUILD)/9_final.odb $(TOP_SIGNED)/9_final.odb; do \
	    for corner in SS FF; do \
	        $(call layout,$(TOP_ENV) PORT_DB=$$database CORNER=$$corner PORTS='$(ECO_PORTS)',scripts/port_slack.tcl,$(TOP_SIGNED)/logs/port_slack.log) \
	        && grep -h "^port " $(TOP_SIGNED)/logs/port_slack.log | sed "s|^|$$database |" || exit 1; \
	    done; \
	done
