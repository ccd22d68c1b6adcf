# ----------------------------------------------------------------------------
# sad_tile.backend.mk
# Hold repair, routing, fill, GDS and views of the tile
# ----------------------------------------------------------------------------

TILE_BACKEND   := flow/backend.tcl $(FLOW_COMMON)
TILE_FINAL_DIR := $(TILE_BUILD)/final
TILE_FINAL_DEF := $(TILE_FINAL_DIR)/$(TILE).def
TILE_FINAL_V   := $(TILE_FINAL_DIR)/$(TILE).v
TILE_GDS       := $(TILE_FINAL_DIR)/$(TILE).gds
TILE_LIBS      := $(foreach corner,SS TT FF,$(TILE_BUILD)/views/$(TILE)_$(corner).lib)

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LEFS       := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS   := $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: sad_tile.hold sad_tile.groute sad_tile.route sad_tile.finish sad_tile.gds sad_tile.backend

sad_tile.hold: $(TILE_BUILD)/6_hold.odb
sad_tile.groute: $(TILE_BUILD)/7_groute.odb
sad_tile.route: $(TILE_BUILD)/8_route.odb
sad_tile.finish: $(TILE_FINAL_DEF)
sad_tile.gds: $(TILE_GDS)
sad_tile.backend: $(TILE_GDS) $(TILE_LIBS)

# Hold repair at both corners
$(TILE_BUILD)/hash/hold.sha: FORCE $(TILE_BUILD)/5_cts.odb $(TILE_BACKEND) flow/hold.tcl $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Hold repair|Placement|Routing layers)

$(TILE_BUILD)/6_hold.odb: $(TILE_BUILD)/hash/hold.sha
	$(call layout,$(TILE_ENV),flow/hold.tcl,$(TILE_BUILD)/logs/6_hold.log)
	@grep -h "^6_hold " $(TILE_BUILD)/logs/6_hold.log

# Global route and its repair
$(TILE_BUILD)/hash/groute.sha: FORCE $(TILE_BUILD)/6_hold.odb $(TILE_BACKEND) flow/global_route.tcl \
                               $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Hold repair|Global route|Placement|Routing layers)

$(TILE_BUILD)/7_groute.odb: $(TILE_BUILD)/hash/groute.sha
	$(call layout,$(TILE_ENV),flow/global_route.tcl,$(TILE_BUILD)/logs/7_groute.log)
	@grep -h "^7_groute \|^global route:" $(TILE_BUILD)/logs/7_groute.log

# Detailed route and repair on extracted wires
$(TILE_BUILD)/hash/route.sha: FORCE $(TILE_BUILD)/7_groute.odb $(TILE_BACKEND) flow/detailed_route.tcl $(ROUTE_HOOK) \
                              $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Hold repair|Detailed route|Routing layers)

$(TILE_BUILD)/8_route.odb: $(TILE_BUILD)/hash/route.sha
	$(call layout,$(TILE_ENV),flow/detailed_route.tcl,$(TILE_BUILD)/logs/8_route.log)
	@grep -h "^8_route \|^route:" $(TILE_BUILD)/logs/8_route.log

# Fill, final database, DEF and netlist
$(TILE_BUILD)/hash/finish.sha: FORCE $(TILE_BUILD)/8_route.odb $(TILE_BACKEND) flow/finish.tcl $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Hold repair|Fill|Taps|Routing layers)

$(TILE_BUILD)/9_final.odb $(TILE_FINAL_DEF) $(TILE_FINAL_V) &: $(TILE_BUILD)/hash/finish.sha
	$(call layout,$(TILE_ENV),flow/finish.tcl,$(TILE_BUILD)/logs/9_final.log)
	@grep -h "^9_final \|^fill:\|check_drc:" $(TILE_BUILD)/logs/9_final.log

# GDS of the routed DEF with the kit's cells
$(TILE_BUILD)/hash/gds.sha: FORCE $(TILE_FINAL_DEF) flow/gds.py
	$(call content_hash)

$(TILE_GDS): $(TILE_BUILD)/hash/gds.sha
	@mkdir -p $(TILE_BUILD)/logs
	start=$$(date +%s) && $(PYTHON_EXE) flow/gds.py --def $(TILE_FINAL_DEF) --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_CELL_GDS)) --out $@ \
	    > $(TILE_BUILD)/logs/9_gds.log 2>&1 \
	    && echo "9_gds $$(($$(date +%s) - start)) s" > $(TILE_BUILD)/logs/9_gds.time \
	    || { tail -5 $(TILE_BUILD)/logs/9_gds.log; exit 1; }
	@grep -h "^gds:" $(TILE_BUILD)/logs/9_gds.log

# Abstract and timing models of the routed tile, one corner a session; these
# rules name each file and so take the place of the clock-tree views.
$(TILE_BUILD)/hash/views_final.sha: FORCE $(TILE_BUILD)/9_final.odb $(FLOW_COMMON) flow/views.tcl $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Routing layers)

$(TILE_LIBS): $(TILE_BUILD)/views/$(TILE)_%.lib: $(TILE_BUILD)/hash/views_final.sha
	$(call layout,$(TILE_ENV) CORNER=$* VIEW_STAGE=9_final,flow/views.tcl,$(TILE_BUILD)/logs/10_views_$*.log)

$(TILE_BUILD)/views/$(TILE).lef: $(TILE_BUILD)/views/$(TILE)_SS.lib

# ---------------------------------------------------------------------------
# Checks of the final tile beyond sign-off
# ---------------------------------------------------------------------------

include tools/simulate.mk

.PHONY: sad_tile.scan_sim sad_tile.reset_sim sad_tile.clock_report sad_tile.final_checks

# Scan shift through all four chains of the routed netlist
sad_tile.scan_sim: $(TILE_FINAL_V) $(TILE_BUILD)/scan_chains.tsv
	python3 scripts/sim_netlist.py --netlist $(TILE_FINAL_V) --out $(TILE_BUILD)/scan_sim --source rtl/skip_pkg.sv
	python3 scripts/scan_shift.py --files $(TILE_BUILD)/scan_sim/files.f --chains $(TILE_BUILD)/scan_chains.tsv \
	    --bench tb/sad_tile_scan_tb.sv --work $(TILE_BUILD)/scan_sim --threads $(THREADS)

# Four-state reset of the routed netlist
sad_tile.reset_sim: $(TILE_FINAL_V)
	python3 scripts/sim_netlist.py --netlist $(TILE_FINAL_V) --out $(TILE_BUILD)/reset_sim \
	    --source rtl/skip_pkg.sv --source tb/sad_tile_reset_tb.sv
	$(call four_state_netlist,$(TILE_BUILD)/reset_sim/files.f,sad_tile_reset_tb,$(TILE_BUILD)/reset_sim/run.log)

# Insertion delay and skew, one corner a session
sad_tile.clock_report: $(TILE_BUILD)/9_final.odb
	@for corner in SS TT FF; do \
	    $(call layout,$(TILE_ENV) CORNER=$$corner,flow/clock_report.tcl,$(TILE_BUILD)/reports/clock_$$corner.log) \
	    && grep -h "^clock \|^  earliest\|skew$$" $(TILE_BUILD)/reports/clock_$$corner.log || exit 1; \
	done

# Cells by kind, with hold repair held to half of release 1.3's 1,617 cells
# (Skip Predictor Specification, section 15)
CELL_COUNT_LEFS := $(foreach vt,R L SL,--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_HOLD_BOUND := 808

.PHONY: sad_tile.cell_count
sad_tile.cell_count: $(TILE_FINAL_DEF)
	@python3 scripts/cell_count.py $(TILE_FINAL_DEF) $(CELL_COUNT_LEFS) --label "$(TILE) final" \
	    --max "hold repair=$(TILE_HOLD_BOUND)" > $(TILE_BUILD)/reports/cell_count.txt 2>&1 \
	    && cat $(TILE_BUILD)/reports/cell_count.txt || { cat $(TILE_BUILD)/reports/cell_count.txt; exit 1; }

# Threshold flavours, utilization and cells of the final design
sad_tile.final_checks: sad_tile.scan_sim sad_tile.reset_sim sad_tile.clock_report sad_tile.cell_count
	python3 scripts/check_slvt_share.py --netlist $(TILE_FINAL_V) --def $(TILE_FINAL_DEF)
	python3 scripts/check_utilization.py --settings $(TILE_SETTINGS) --def $(TILE_FINAL_DEF)

# Sign-off of the whole tile, then its own checks
.PHONY: sad_tile.signoff

sad_tile.signoff: sad_tile.backend
	signoff run $(TILE_CONFIG) --out build/signoff/$(notdir $(basename $(TILE_CONFIG))) -j $(THREADS) --record
	$(MAKE) sad_tile.final_checks
