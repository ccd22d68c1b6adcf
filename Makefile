# ----------------------------------------------------------------------------
# Makefile
# Synthesis, layout, views and checks of each level
# ----------------------------------------------------------------------------

include tools/tools.mk

.DEFAULT_GOAL := sad_tile
.DELETE_ON_ERROR:
FORCE:

# ---------------------------------------------------------------------------
# Content hashes
# ---------------------------------------------------------------------------

# A stage depends on the hash of its inputs, which is rewritten only when
# their content changes, so a stage reruns only then, whatever the files'
# dates. The second argument names the sections of the level's settings file
# that the stage reads; only those count.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE $(1),$^); \
	   $(if $(2),awk -v wanted='^($(2))$$' 'rule && /^# / { keep = (substr($$0, 3) ~ wanted) } \
	       { rule = /^# -+$$/ } keep' $(1) | sha256sum;) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed inputs: $@"; fi
endef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

SDC_PARTS := constraints/ocv.sdc constraints/port_drivers.sdc

# ---------------------------------------------------------------------------
# SAD tile
# ---------------------------------------------------------------------------

TILE          := sad_tile
TILE_BUILD    := build/tile
TILE_RTL      := rtl/skip_pkg.sv rtl/clock_gate.sv rtl/sad_lane.sv rtl/quadrant_accumulators.sv \
                 rtl/candidate_minimum.sv rtl/best_select.sv rtl/predictor_capture.sv rtl/sad_tile.sv
TILE_SDC      := constraints/sad_tile.func.sdc
TILE_SETTINGS := flow/sad_tile.tcl
TILE_CONFIG   := signoff/sad_tile_fast.toml
TILE_NETLIST  := $(TILE_BUILD)/synth/$(TILE).v
TILE_DEF      := $(TILE_BUILD)/$(TILE).placed.def
TILE_VIEWS    := $(TILE_BUILD)/views/$(TILE).lef $(foreach corner,SS TT FF,$(TILE_BUILD)/views/$(TILE)_$(corner).lib)
FLOW_COMMON   := flow/common.tcl $(LAYOUT_PROCS) $(TILE_SETTINGS)
TILE_ENV      := LEVEL=$(TILE) BUILD_DIR=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) NETLIST=$(TILE_NETLIST)

.PHONY: sad_tile sad_tile.synth sad_tile.floorplan sad_tile.scan sad_tile.grid sad_tile.place \
        sad_tile.cts sad_tile.views sad_tile.equivalence sad_tile.checks sad_tile.early

sad_tile: sad_tile.views sad_tile.checks
sad_tile.synth: $(TILE_NETLIST)
sad_tile.floorplan: $(TILE_BUILD)/1_floorplan.odb
sad_tile.scan: $(TILE_BUILD)/2_scan.odb
sad_tile.grid: $(TILE_BUILD)/3_grid.odb
sad_tile.place: $(TILE_DEF)
sad_tile.cts: $(TILE_BUILD)/5_cts.odb
sad_tile.views: $(TILE_VIEWS)

# Synthesis
$(TILE_BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TILE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TILE_BUILD)/hash/synth.sha: FORCE $(TILE_BUILD)/rtl.f $(TILE_RTL) $(TILE_SDC) $(SDC_PARTS) $(SYNTH_INPUTS)
	$(call content_hash)

$(TILE_NETLIST): $(TILE_BUILD)/hash/synth.sha
	$(call synthesize,$(TILE),$(TILE_BUILD)/rtl.f,$(TILE_SDC),$(TILE_BUILD)/synth)
	@grep -h "FLOW-040" $(TILE_BUILD)/synth/synth.log

# Floorplan
$(TILE_BUILD)/hash/floorplan.sha: FORCE $(TILE_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/sad_tile.pins.tcl \
                                  $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Floorplan|Routing layers|Taps)

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/hash/floorplan.sha
	$(call layout,$(TILE_ENV),flow/floorplan.tcl,$(TILE_BUILD)/logs/1_floorplan.log)
	@grep -h "^floorplan:" $(TILE_BUILD)/logs/1_floorplan.log

# Scan flop swap
$(TILE_BUILD)/hash/scan.sha: FORCE $(TILE_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
	$(call content_hash,$(TILE_SETTINGS),Scan)

$(TILE_BUILD)/2_scan.odb: $(TILE_BUILD)/hash/scan.sha
	$(call layout,$(TILE_ENV),flow/scan_swap.tcl,$(TILE_BUILD)/logs/2_scan.log)
	@grep -h "^scan swap:" $(TILE_BUILD)/logs/2_scan.log

# Power grid
$(TILE_BUILD)/hash/grid.sha: FORCE $(TILE_BUILD)/2_scan.odb $(FLOW_COMMON) flow/power_grid.tcl
	$(call content_hash,$(TILE_SETTINGS),Power grid)

$(TILE_BUILD)/3_grid.odb: $(TILE_BUILD)/hash/grid.sha
	$(call layout,$(TILE_ENV),flow/power_grid.tcl,$(TILE_BUILD)/logs/3_grid.log)

# Placement, scan stitching and the placed timing
$(TILE_BUILD)/hash/place.sha: FORCE $(TILE_BUILD)/3_grid.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl \
                              $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Placement|Scan|Routing layers)

$(TILE_DEF): $(TILE_BUILD)/hash/place.sha
	$(call layout,$(TILE_ENV),flow/place.tcl,$(TILE_BUILD)/logs/4_place.log)
	@grep -h "^scan chain\|^worst slack\|^tns\|^Design area" $(TILE_BUILD)/logs/4_place.log

# Clock tree and setup repair, for the views
$(TILE_BUILD)/hash/cts.sha: FORCE $(TILE_DEF) $(FLOW_COMMON) flow/clock_tree.tcl $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Clock tree|Placement|Routing layers)

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/hash/cts.sha
	$(call layout,$(TILE_ENV),flow/clock_tree.tcl,$(TILE_BUILD)/logs/5_cts.log)
	@grep -h "CTS-0901\|^worst slack" $(TILE_BUILD)/logs/5_cts.log

# Abstract and timing models, one corner a session
$(TILE_BUILD)/hash/views.sha: FORCE $(TILE_BUILD)/5_cts.odb $(FLOW_COMMON) flow/views.tcl $(TILE_SDC) $(SDC_PARTS)
	$(call content_hash,$(TILE_SETTINGS),Routing layers)

$(TILE_BUILD)/views/$(TILE)_%.lib: $(TILE_BUILD)/hash/views.sha
	$(call layout,$(TILE_ENV) CORNER=$* VIEW_STAGE=5_cts,flow/views.tcl,$(TILE_BUILD)/logs/6_views_$*.log)

$(TILE_BUILD)/views/$(TILE).lef: $(TILE_BUILD)/views/$(TILE)_SS.lib

# Equivalence of the placed netlist with the RTL
$(TILE_BUILD)/$(TILE).placed.v: $(TILE_DEF)

$(TILE_BUILD)/hash/equivalence.sha: FORCE $(TILE_BUILD)/$(TILE).placed.v $(TILE_RTL) $(call equivalence_job,$(TILE)) $(EQUIV_INPUTS)
	$(call content_hash)

$(TILE_BUILD)/equivalence/passed: $(TILE_BUILD)/hash/equivalence.sha
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_BUILD)/$(TILE).placed.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equivalence,scan_out)
	@touch $@

sad_tile.equivalence: $(TILE_BUILD)/equivalence/passed

# Constraints and taps of the placed tile, by the sign-off command
sad_tile.early: $(TILE_DEF)
	signoff run $(TILE_CONFIG) --early $(TILE_DEF) -j $(THREADS)

# Project checks
sad_tile.checks: $(TILE_NETLIST) $(TILE_DEF)
	python3 scripts/check_slvt_share.py --netlist $(TILE_NETLIST) --def $(TILE_DEF)
	python3 scripts/check_utilization.py --settings $(TILE_SETTINGS) --def $(TILE_DEF)
	python3 scripts/check_floorplan.py --settings $(TILE_SETTINGS) --def $(TILE_DEF) --scan-chains $(TILE_BUILD)/scan_chains.tsv

# Hold repair to GDS, the views from the routed tile and its final checks
include flow/sad_tile.backend.mk

# ---------------------------------------------------------------------------
# Skip predictor top
# ---------------------------------------------------------------------------

# The tile stands in the top as a macro, by its slow-corner timing model, and
# the SRAMs by their views.
TOP            := skip_predictor

# The top is built in the compact outline (Skip Predictor Specification,
# section 8.5), the only one that this revision builds. Earlier releases and
# outlines rebuild from their own commits (Releases).
TOP_BUILD      := build/top_compact
TOP_SETTINGS   := flow/skip_predictor_compact.tcl
TOP_FLOORPLAN  := flow/skip_predictor_compact.floorplan.tcl
TOP_PINS       := flow/skip_predictor.pins.tcl
TOP_CONFIG     := signoff/skip_predictor_fast.toml
TOP_EXTRA_ENV  := SETTINGS=$(TOP_SETTINGS)
TOP_RTL        := rtl/skip_pkg.sv $(filter-out rtl/skip_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC        := constraints/skip_predictor.func.sdc
TOP_SDC_PARTS  := $(SDC_PARTS) constraints/skip_predictor.crossings.sdc
# Synthesis has a build folder of its own.
TOP_SYNTH      := build/top
TOP_NETLIST    := $(TOP_SYNTH)/synth/$(TOP).v
TOP_DEF        := $(TOP_BUILD)/$(TOP).placed.def
TOP_SRAMS      := fakeram_256x128 fakeram7_64x256 fakeram_256x64
TOP_MACRO_LIBS := $(TILE_BUILD)/views/$(TILE)_SS.lib $(foreach sram,$(TOP_SRAMS),$(KIT_LIB_DIR)/$(sram).lib)
TOP_MACRO_LEFS := $(TILE_BUILD)/views/$(TILE).lef $(foreach sram,$(TOP_SRAMS),$(KIT_LEF_DIR)/$(sram).lef)
TOP_VIEWS      := $(TILE_VIEWS) $(foreach sram,$(TOP_SRAMS),$(KIT_LIB_DIR)/$(sram).lib $(KIT_LEF_DIR)/$(sram).lef)
TOP_COMMON     := flow/common.tcl $(LAYOUT_PROCS) $(TOP_SETTINGS)
TOP_ENV        := LEVEL=$(TOP) $(TOP_EXTRA_ENV) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
                  MACRO_LEFS='$(TOP_MACRO_LEFS)' \
                  MACRO_LIBS='$(TILE_BUILD)/views/$(TILE)_{CORNER}.lib $(foreach sram,$(TOP_SRAMS),$(KIT_LIB_DIR)/$(sram).lib)'

# The layout that the checks, views and sign-off judge
TOP_SIGNED        := $(TOP_BUILD)
TOP_SIGNED_CONFIG := $(TOP_CONFIG)
TOP_SIGNED_ENV := $(subst BUILD_DIR=$(TOP_BUILD) ,BUILD_DIR=$(TOP_SIGNED) ,$(TOP_ENV))

.PHONY: skip_predictor.synth skip_predictor.floorplan skip_predictor.scan skip_predictor.grid skip_predictor.place \
        skip_predictor.checks skip_predictor.early

skip_predictor.synth: $(TOP_NETLIST)
skip_predictor.floorplan: $(TOP_BUILD)/1_floorplan.odb
skip_predictor.scan: $(TOP_BUILD)/2_scan.odb
skip_predictor.grid: $(TOP_BUILD)/3_grid.odb
skip_predictor.place: $(TOP_DEF)

# Synthesis
$(TOP_SYNTH)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TOP_SYNTH)/hash/synth.sha: FORCE $(TOP_SYNTH)/rtl.f $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_MACRO_LIBS) $(SYNTH_INPUTS)
	$(call content_hash)

$(TOP_NETLIST): $(TOP_SYNTH)/hash/synth.sha
	$(call synthesize,$(TOP),$(TOP_SYNTH)/rtl.f,$(TOP_SDC),$(TOP_SYNTH)/synth,$(TILE),$(TOP_MACRO_LIBS))
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth/synth.log

# Floorplan: outline, legs, SRAM block, rows, taps and pins
$(TOP_BUILD)/hash/floorplan.sha: FORCE $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_COMMON) $(TOP_FLOORPLAN) \
                                 $(TOP_PINS) $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Floorplan|Pins|Routing layers|Taps)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/hash/floorplan.sha
	$(call layout,$(TOP_ENV),$(TOP_FLOORPLAN),$(TOP_BUILD)/logs/1_floorplan.log)
	@grep -h "^floorplan:" $(TOP_BUILD)/logs/1_floorplan.log

# Scan flop swap
$(TOP_BUILD)/hash/scan.sha: FORCE $(TOP_BUILD)/1_floorplan.odb $(TOP_COMMON) flow/scan_swap.tcl
	$(call content_hash,$(TOP_SETTINGS),Scan)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/hash/scan.sha
	$(call layout,$(TOP_ENV),flow/scan_swap.tcl,$(TOP_BUILD)/logs/2_scan.log)
	@grep -h "^scan swap:" $(TOP_BUILD)/logs/2_scan.log

# Power grid
$(TOP_BUILD)/hash/grid.sha: FORCE $(TOP_BUILD)/2_scan.odb $(TOP_COMMON) flow/skip_predictor.grid.tcl
	$(call content_hash,$(TOP_SETTINGS),Floorplan|Power grid)

$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/hash/grid.sha
	$(call layout,$(TOP_ENV),flow/skip_predictor.grid.tcl,$(TOP_BUILD)/logs/3_grid.log)
	@grep -h "^grid:" $(TOP_BUILD)/logs/3_grid.log

# Placement, scan stitching and the placed timing
$(TOP_BUILD)/hash/place.sha: FORCE $(TOP_BUILD)/3_grid.odb $(TOP_COMMON) flow/place.tcl flow/scan_stitch.tcl \
                             $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call content_hash,$(TOP_SETTINGS),Placement|Scan|Routing layers)

$(TOP_DEF): $(TOP_BUILD)/hash/place.sha
	$(call layout,$(TOP_ENV),flow/place.tcl,$(TOP_BUILD)/logs/4_place.log)
	@grep -h "^scan chain\|^worst slack\|^tns\|^Design area" $(TOP_BUILD)/logs/4_place.log

# Clock tree to GDS
include flow/skip_predictor.backend.mk

# Latency, scan shift and reset checks beyond sign-off
include flow/skip_predictor.checks.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# Constraints and taps of the placed top, by the sign-off command
skip_predictor.early: $(TOP_DEF)
	signoff run $(TOP_CONFIG) --early $(TOP_DEF) -j $(THREADS)

# Project checks
TOP_LEF_OPTIONS := $(addprefix --lef ,$(TOP_MACRO_LEFS))

# Each check runs, and the target fails after the last if any failed. A miss
# listed in tb/pending under a key without a colon shows as OPEN.
define top_checks
	@status=0; \
	python3 scripts/check_slvt_share.py --netlist $(1) --def $(2) || status=1; \
	python3 scripts/check_utilization.py --settings $(TOP_SETTINGS) --def $(2) $(TOP_LEF_OPTIONS) \
	    --pending tb/pending || status=1; \
	python3 scripts/check_floorplan.py --settings $(TOP_SETTINGS) --def $(2) --scan-chains $(TOP_BUILD)/scan_chains.tsv \
	    $(TOP_LEF_OPTIONS) --pending tb/pending || status=1; \
	exit $$status
endef

skip_predictor.checks: $(TOP_NETLIST) $(TOP_DEF)
	$(call top_checks,$(TOP_NETLIST),$(TOP_DEF))

# Floorplan targets on the floorplan itself, ahead of the scan swap and
# placement
TOP_FLOORPLAN_DEF := $(TOP_BUILD)/1_floorplan.def

$(TOP_FLOORPLAN_DEF): $(TOP_BUILD)/1_floorplan.odb flow/stage_def.tcl
	$(call layout,$(TOP_ENV) STAGE=1_floorplan,flow/stage_def.tcl,$(TOP_BUILD)/logs/1_floorplan_def.log)

.PHONY: skip_predictor.floorplan_checks
skip_predictor.floorplan_checks: $(TOP_FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --stage floorplan --settings $(TOP_SETTINGS) --def $< $(TOP_LEF_OPTIONS) \
	    --pending tb/pending

# Each case under tests/cases/floorplan is a sed edit of the floorplan's DEF,
# whose first line names the item that must then fail.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.sed))

.PHONY: skip_predictor.floorplan_cases
skip_predictor.floorplan_cases: $(TOP_FLOORPLAN_DEF) scripts/check_floorplan.py $(FLOORPLAN_CASES)
	@test -n "$(FLOORPLAN_CASES)" || { echo "floorplan cases: none in tests/cases/floorplan"; exit 1; }
	@scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	for case in $(FLOORPLAN_CASES); do \
	    item=$$(sed -n '1s/^# fails: //p' $$case); \
	    test -n "$$item" || { echo "floorplan cases: $$case names no item on its first line"; exit 1; }; \
	    sed -f $$case $< > $$scratch/case.def; \
	    if cmp -s $< $$scratch/case.def; then echo "floorplan cases: $$case changed nothing"; exit 1; fi; \
	    if python3 scripts/check_floorplan.py --stage floorplan --settings $(TOP_SETTINGS) --def $$scratch/case.def \
	           $(TOP_LEF_OPTIONS) --pending tb/pending > $$scratch/check.txt; then \
	        echo "floorplan cases: $$case was accepted"; exit 1; \
	    fi; \
	    grep -q "^$$item: FAIL, " $$scratch/check.txt || { echo "floorplan cases: $$case did not fail $$item"; \
	        cat $$scratch/check.txt; exit 1; }; \
	    echo "rejected $$case: $$(grep -m 1 "^$$item: FAIL, " $$scratch/check.txt)"; \
	done

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Drawn by scripts/layout_picture.tcl from the placed DEF of the tile and the
# final DEF of the top.
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: pictures

TOP_PICTURE := doc/images/$(notdir $(basename $(TOP_SIGNED_CONFIG))).png

pictures: $(TOP_PICTURE) doc/images/$(TILE).png

$(TOP_PICTURE): $(TOP_SIGNED_DEF) scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	    $(PICTURE_TOOL) scripts/layout_picture.tcl > $(TOP_SIGNED)/logs/picture.log 2>&1 || { tail -5 $(TOP_SIGNED)/logs/picture.log; exit 1; }

doc/images/$(TILE).png: $(TILE_DEF) scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=300 \
	    $(PICTURE_TOOL) scripts/layout_picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1 || { tail -5 $(TILE_BUILD)/logs/picture.log; exit 1; }
include flow/handoff.mk
