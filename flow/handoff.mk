# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views and the whole sign-off of both levels
# ----------------------------------------------------------------------------

HANDOFF_DIR  := build/handoff
HANDOFF_SDCS := $(foreach mode,func shift,$(TILE_BUILD)/handoff_sdc/$(TILE).$(mode).sdc \
                                          $(TOP_BUILD)/handoff_sdc/$(TOP).$(mode).sdc)
LOOP_REPORT  := $(TOP_FLAT_DIR)/loop_report.rst

.PHONY: handoff signoff

# Views for chip integration
handoff: sad_tile.backend skip_predictor.backend $(TOP_SPEF) $(TILE_SPEF) $(HANDOFF_SDCS) $(LOOP_REPORT)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP)
	cp $(TILE_GDS) $(TILE_FINAL_V) $(TILE_BUILD)/views/$(TILE).lef $(TILE_LIBS) $(TILE_SPEF) \
	   $(filter $(TILE_BUILD)/%,$(HANDOFF_SDCS)) $(HANDOFF_DIR)/$(TILE)/
	cp $(TOP_GDS) $(TOP_FINAL_V) $(TOP_FINAL_DEF) $(TOP_SPEF) $(TOP_BUILD)/views/$(TOP).lef $(TOP_LIBS) \
	   $(filter $(TOP_BUILD)/%,$(HANDOFF_SDCS)) $(LOOP_REPORT) $(HANDOFF_DIR)/$(TOP)/
	@ls -l $(HANDOFF_DIR)/*

# ---------------------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------------------

# Each mode's constraints as the timer holds them on the routed level, written
# at SS and read back at SS and FF, where they must give the slack of the
# project's own files. $(call handoff_sdc,LEVEL,BUILD,ENV,MODE,SDC_PARTS)
define handoff_sdc
$(2)/handoff_sdc/$(1).$(4).sdc: $(2)/9_final.odb flow/handoff_sdc.tcl flow/common.tcl $(LAYOUT_PROCS) \
                                constraints/$(1).$(4).sdc $(5)
	rm -f $$@ $$@.new && mkdir -p $$(@D)
	$$(call layout,$(3) SDC_FILE=constraints/$(1).$(4).sdc CORNER=SS HANDOFF_SDC=$$@.new FIGURES_FILE=$$@.SS,flow/handoff_sdc.tcl,$(2)/logs/12_sdc_$(4)_SS.log)
	$$(call layout,$(3) SDC_FILE=constraints/$(1).$(4).sdc CORNER=FF HANDOFF_SDC=$$@.new FIGURES_FILE=$$@.FF,flow/handoff_sdc.tcl,$(2)/logs/12_sdc_$(4)_FF.log)
	$$(call layout,$(3) SDC_FILE=$$@.new CORNER=SS HANDOFF_SDC=$$@.new FIGURES_FILE=$$@.SS,flow/handoff_sdc.tcl,$(2)/logs/12_sdc_$(4)_SS_read.log)
	$$(call layout,$(3) SDC_FILE=$$@.new CORNER=FF HANDOFF_SDC=$$@.new FIGURES_FILE=$$@.FF,flow/handoff_sdc.tcl,$(2)/logs/12_sdc_$(4)_FF_read.log)
	@grep -h "^$(1)\|read back" $(2)/logs/12_sdc_$(4)_*.log
	mv $$@.new $$@
endef

$(foreach mode,func shift,$(eval $(call handoff_sdc,$(TILE),$(TILE_BUILD),$(TILE_ENV),$(mode),$(SDC_PARTS))))
$(foreach mode,func shift,$(eval $(call handoff_sdc,$(TOP),$(TOP_BUILD),$(TOP_ENV),$(mode),$(TOP_SDC_PARTS))))

.PHONY: handoff_sdc
handoff_sdc: $(HANDOFF_SDCS)

# ---------------------------------------------------------------------------
# Loop report
# ---------------------------------------------------------------------------

# The tiles' loops at SS, one row a tile, from the flat timing
.PHONY: skip_predictor.loop_report
skip_predictor.loop_report: $(LOOP_REPORT)

$(LOOP_REPORT): skip_predictor.flat_timing scripts/loop_report.py
	python3 scripts/loop_report.py $(TOP_FLAT_DIR)/flat_SS.txt --run "$$(git rev-parse --short HEAD)" --output $@

# Every level from its RTL to GDS, the sign-off command on each with its
# figures recorded, and the project's own checks. The top's sign-off comes
# last, alone on the machine.
signoff: sad_tile.signoff skip_predictor.backend skip_predictor.flat_timing skip_predictor.latency_check \
         skip_predictor.scan_sim skip_predictor.reset_sim skip_predictor.clock_report skip_predictor.final_checks \
         skip_predictor.signoff

# ---------------------------------------------------------------------------
# Views of the top for the chip
# ---------------------------------------------------------------------------

TOP_LIBS := $(foreach corner,SS TT FF,$(TOP_BUILD)/views/$(TOP)_$(corner).lib)

# One session a corner, so that no corner's model takes another's delays
$(TOP_LIBS): $(TOP_BUILD)/views/$(TOP)_%.lib: $(TOP_BUILD)/9_final.odb flow/views.tcl $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call layout,$(TOP_ENV) CORNER=$* VIEW_STAGE=9_final,flow/views.tcl,$(TOP_BUILD)/logs/11_views_$*.log)

$(TOP_BUILD)/views/$(TOP).lef: $(TOP_BUILD)/views/$(TOP)_SS.lib

handoff: $(TOP_LIBS) $(TOP_BUILD)/views/$(TOP).lef
