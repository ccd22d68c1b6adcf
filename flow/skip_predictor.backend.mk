# ----------------------------------------------------------------------------
# skip_predictor.backend.mk
# Clock tree, hold repair, routing, fill and GDS of the top
# ----------------------------------------------------------------------------

TOP_BACKEND   := flow/backend.tcl flow/skip_predictor.stage.tcl $(TOP_COMMON)
TOP_FINAL_DIR := $(TOP_BUILD)/final
TOP_FINAL_DEF := $(TOP_FINAL_DIR)/$(TOP).def
TOP_FINAL_V   := $(TOP_FINAL_DIR)/$(TOP).v
TOP_GDS       := $(TOP_FINAL_DIR)/$(TOP).gds

# The final files of the layout that is judged
TOP_SIGNED_DEF := $(TOP_SIGNED)/final/$(TOP).def
TOP_SIGNED_V   := $(TOP_SIGNED)/final/$(TOP).v
TOP_SIGNED_GDS := $(TOP_SIGNED)/final/$(TOP).gds

# The router's own settings for the top, which the clock tree stage stores in
# the database
TOP_LAYOUT_HOOK := tools/layout_top.tcl

.PHONY: skip_predictor.cts skip_predictor.hold skip_predictor.groute skip_predictor.route \
        skip_predictor.eco skip_predictor.finish skip_predictor.gds skip_predictor.backend

skip_predictor.cts: $(TOP_BUILD)/5_cts.odb
skip_predictor.hold: $(TOP_BUILD)/6_hold.odb
skip_predictor.groute: $(TOP_BUILD)/7_groute.odb
skip_predictor.route: $(TOP_BUILD)/8_route.odb
skip_predictor.eco: $(TOP_BUILD)/8_eco.odb
skip_predictor.finish: $(TOP_FINAL_DEF)
skip_predictor.gds: $(TOP_GDS)
skip_predictor.backend: $(TOP_GDS)

# Clock trees, SRAMs on the register tree, setup repair
$(TOP_BUILD)/hash/cts.sha: FORCE $(TOP_DEF) $(TOP_COMMON) flow/skip_predictor.clock_tree.tcl $(TOP_LAYOUT_HOOK) \
                           $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Clock tree|Placement|Routing layers)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/hash/cts.sha
	$(call layout,$(TOP_ENV) LAYOUT_HOOK=$(TOP_LAYOUT_HOOK),flow/skip_predictor.clock_tree.tcl,$(TOP_BUILD)/logs/5_cts.log)
	@grep -h "^clock tree:\|^clock arrival:\|^worst slack" $(TOP_BUILD)/logs/5_cts.log

# The tile's stage scripts run through the top's stage driver, which adds the
# macros' views at each corner.

# Port buffers and hold repair at both corners
$(TOP_BUILD)/hash/hold.sha: FORCE $(TOP_BUILD)/5_cts.odb $(TOP_BACKEND) flow/hold.tcl $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Hold repair|Placement|Routing layers)

$(TOP_BUILD)/6_hold.odb: $(TOP_BUILD)/hash/hold.sha
	$(call layout,$(TOP_ENV) STAGE_SCRIPT=flow/hold.tcl,flow/skip_predictor.stage.tcl,$(TOP_BUILD)/logs/6_hold.log)
	@grep -h "^6_hold " $(TOP_BUILD)/logs/6_hold.log

# Global route and its repair, whose routes are updated incrementally
$(TOP_BUILD)/hash/groute.sha: FORCE $(TOP_BUILD)/6_hold.odb $(TOP_BACKEND) flow/skip_predictor.global_route.tcl \
                              $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Hold repair|Global route|Placement|Routing layers)

$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/hash/groute.sha
	$(call layout,$(TOP_ENV) STAGE_SCRIPT=flow/skip_predictor.global_route.tcl,flow/skip_predictor.stage.tcl,$(TOP_BUILD)/logs/7_groute.log)
	@grep -h "^7_groute \|^global route:\|GRT-9011" $(TOP_BUILD)/logs/7_groute.log

# Detailed route and repair on extracted wires
$(TOP_BUILD)/hash/route.sha: FORCE $(TOP_BUILD)/7_groute.odb $(TOP_BACKEND) flow/detailed_route.tcl $(ROUTE_HOOK) \
                             $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Hold repair|Detailed route|Routing layers)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/hash/route.sha
	$(call layout,$(TOP_ENV) STAGE_SCRIPT=flow/detailed_route.tcl,flow/skip_predictor.stage.tcl,$(TOP_BUILD)/logs/8_route.log)
	@grep -h "^8_route \|^route:" $(TOP_BUILD)/logs/8_route.log

# ECO on the routed design: limits of the scan enable's nets
$(TOP_BUILD)/hash/eco.sha: FORCE $(TOP_BUILD)/8_route.odb $(TOP_BACKEND) flow/skip_predictor.eco.tcl $(ECO_HOOK) \
                           $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Hold repair|Detailed route|ECO|Routing layers)

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/hash/eco.sha
	$(call layout,$(TOP_ENV) STAGE_SCRIPT=flow/skip_predictor.eco.tcl,flow/skip_predictor.stage.tcl,$(TOP_BUILD)/logs/8_eco.log)
	@grep -h "^8_eco \|^eco:" $(TOP_BUILD)/logs/8_eco.log

# Fill, final database, DEF and netlist, from the ECO's database
$(TOP_BUILD)/hash/finish.sha: FORCE $(TOP_BUILD)/8_eco.odb $(TOP_BACKEND) flow/finish.tcl $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Hold repair|Fill|Taps|Routing layers)

$(TOP_BUILD)/9_final.odb $(TOP_FINAL_DEF) $(TOP_FINAL_V) &: $(TOP_BUILD)/hash/finish.sha
	$(call layout,$(TOP_ENV) STAGE_SCRIPT=flow/finish.tcl STAGE_INPUT=8_eco,flow/skip_predictor.stage.tcl,$(TOP_BUILD)/logs/9_final.log)
	@grep -h "^9_final \|^fill:\|check_drc:" $(TOP_BUILD)/logs/9_final.log

# GDS of the routed DEF with the kit's cells and the tile's GDS; the SRAMs
# have no layout in the kit and stay black boxes.
$(TOP_BUILD)/hash/gds.sha: FORCE $(TOP_FINAL_DEF) $(TILE_GDS) $(TILE_BUILD)/views/$(TILE).lef flow/gds.py flow/gds_merge.py
	$(call content_hash)

$(TOP_GDS): $(TOP_BUILD)/hash/gds.sha
	@mkdir -p $(TOP_BUILD)/logs
	start=$$(date +%s) && $(PYTHON_EXE) flow/gds_merge.py --def $(TOP_FINAL_DEF) --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS) $(TOP_MACRO_LEFS)) $(addprefix --cells ,$(KIT_CELL_GDS) $(TILE_GDS)) \
	    $(addprefix --black-box ,$(TOP_SRAMS)) --out $@ \
	    > $(TOP_BUILD)/logs/9_gds.log 2>&1 \
	    && echo "9_gds $$(($$(date +%s) - start)) s" > $(TOP_BUILD)/logs/9_gds.time \
	    || { tail -5 $(TOP_BUILD)/logs/9_gds.log; exit 1; }
	@grep -h "^gds:" $(TOP_BUILD)/logs/9_gds.log

# Sign-off of the whole top, alone on the machine. Its rtl check reads the
# design at about 19 GB and proves it at about 22 GB; with 10 jobs both runs
# of the fourth layout lost that reader to the memory limit (47 GB), and a
# run with 6 jobs passed it on the third.
TOP_SIGNOFF_JOBS := 6
.PHONY: skip_predictor.signoff

skip_predictor.signoff: skip_predictor.backend $(TOP_SIGNED_GDS)
	signoff run $(TOP_SIGNED_CONFIG) --out build/signoff/$(notdir $(basename $(TOP_SIGNED_CONFIG)))_full \
	    -j $(TOP_SIGNOFF_JOBS) --record

# Threshold flavours, utilization and floorplan targets of the final top
.PHONY: skip_predictor.final_checks

skip_predictor.final_checks: $(TOP_SIGNED_V) $(TOP_SIGNED_DEF) skip_predictor.cell_count
	$(call top_checks,$(TOP_SIGNED_V),$(TOP_SIGNED_DEF))

# Cells by kind, with hold repair held to half of release 1.3's 4,659 cells
# (Skip Predictor Specification, section 15)
TOP_HOLD_BOUND := 2329

.PHONY: skip_predictor.cell_count
skip_predictor.cell_count: $(TOP_SIGNED_DEF)
	@python3 scripts/cell_count.py $(TOP_SIGNED_DEF) $(CELL_COUNT_LEFS) $(addprefix --lef ,$(TOP_MACRO_LEFS)) \
	    --label "$(TOP) final" --max "hold repair=$(TOP_HOLD_BOUND)" > $(TOP_SIGNED)/reports/cell_count.txt 2>&1 \
	    && cat $(TOP_SIGNED)/reports/cell_count.txt || { cat $(TOP_SIGNED)/reports/cell_count.txt; exit 1; }

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------------------

# Each level's routed netlist and its own extracted parasitics, the tile's
# read once for each instance; setup and hold of the whole design and the
# tiles' loops at SS and FF.
TOP_FLAT_DIR  := $(TOP_SIGNED)/flat
TOP_SPEF      := $(TOP_FLAT_DIR)/$(TOP).spef
TILE_SPEF     := $(TOP_FLAT_DIR)/$(TILE).spef
SRAM_LIBS     := $(foreach sram,$(TOP_SRAMS),$(KIT_LIB_DIR)/$(sram).lib)

.PHONY: skip_predictor.flat_timing

$(TOP_SPEF): $(TOP_SIGNED)/9_final.odb flow/spef.tcl
	@mkdir -p $(@D)
	$(call layout,$(TOP_SIGNED_ENV) SPEF_FILE=$@,flow/spef.tcl,$(TOP_SIGNED)/logs/10_spef.log)

$(TILE_SPEF): $(TILE_BUILD)/9_final.odb flow/spef.tcl
	@mkdir -p $(@D)
	$(call layout,$(TILE_ENV) SPEF_FILE=$@,flow/spef.tcl,$(TOP_SIGNED)/logs/10_tile_spef.log)

skip_predictor.flat_timing: $(TOP_SIGNED_V) $(TILE_FINAL_V) $(TOP_SPEF) $(TILE_SPEF) scripts/flat_timing.tcl
	@for corner in SS FF; do \
	    $(call layout,CORNER=$$corner TOP_NETLIST=$(TOP_SIGNED_V) TILE_NETLIST=$(TILE_FINAL_V) TOP_SPEF=$(TOP_SPEF) \
	        TILE_SPEF=$(TILE_SPEF) SDC_FILE=$(TOP_SDC) SRAM_LIBS='$(SRAM_LIBS)' \
	        REPORT_FILE=$(TOP_FLAT_DIR)/flat_$$corner.txt,scripts/flat_timing.tcl,$(TOP_FLAT_DIR)/flat_$$corner.log) \
	    && cat $(TOP_FLAT_DIR)/flat_$$corner.txt || exit 1; \
	done

# Earliest functional input at each tile, flat at FF, against the tile's
# minimum input delay (Skip Predictor Specification, section 15.4)
TILE_INPUT_MINIMUM := 10

.PHONY: skip_predictor.tile_input_arrival
skip_predictor.tile_input_arrival: $(TOP_SIGNED_V) $(TILE_FINAL_V) $(TOP_SPEF) $(TILE_SPEF) scripts/tile_input_arrival.tcl
	@$(call layout,CORNER=FF TILE_INPUT_MINIMUM=$(TILE_INPUT_MINIMUM) TOP_NETLIST=$(TOP_SIGNED_V) \
	    TILE_NETLIST=$(TILE_FINAL_V) TOP_SPEF=$(TOP_SPEF) TILE_SPEF=$(TILE_SPEF) SDC_FILE=$(TOP_SDC) \
	    SRAM_LIBS='$(SRAM_LIBS)' REPORT_FILE=$(TOP_FLAT_DIR)/tile_inputs_FF.txt,scripts/tile_input_arrival.tcl,$(TOP_FLAT_DIR)/tile_inputs_FF.log) \
	    && cat $(TOP_FLAT_DIR)/tile_inputs_FF.txt

# Insertion delay and skew of the routed top, one corner a session; the mean
# insertion delay of clk at SS is held to 430 ps, about 20% under release
# 1.3's (Skip Predictor Specification, section 15)
TOP_INSERTION_BOUND := 430

.PHONY: skip_predictor.clock_report
skip_predictor.clock_report: $(TOP_SIGNED)/9_final.odb
	@for corner in SS TT FF; do \
	    $(call layout,$(TOP_SIGNED_ENV) CORNER=$$corner,flow/clock_report.tcl,$(TOP_SIGNED)/reports/clock_$$corner.log) \
	    && grep -h "^clock \|^  earliest\|skew$$" $(TOP_SIGNED)/reports/clock_$$corner.log || exit 1; \
	done
	@mean=$$(sed -n 's/^clock clk at SS: .* mean \([0-9.]*\) ps.*/\1/p' $(TOP_SIGNED)/reports/clock_SS.log); \
	test -n "$$mean" || { echo "clock report: no mean insertion delay of clk at SS"; exit 1; }; \
	awk -v mean=$$mean -v bound=$(TOP_INSERTION_BOUND) 'BEGIN { \
	    verdict = mean > bound ? "over" : "within"; \
	    printf "clock report: clk mean insertion delay %.1f ps at SS, %s the bound of %.1f ps\n", mean, verdict, bound; \
	    exit mean > bound }'
