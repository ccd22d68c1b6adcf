# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views and the whole sign-off of both levels
# ----------------------------------------------------------------------------

HANDOFF_DIR := build/handoff

.PHONY: handoff signoff

# Views for chip integration
handoff: sad_tile.backend skip_predictor.backend $(TOP_SPEF) $(TILE_SPEF)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP)
	cp $(TILE_GDS) $(TILE_FINAL_V) $(TILE_BUILD)/views/$(TILE).lef $(TILE_LIBS) $(TILE_SPEF) \
	   $(wildcard constraints/$(TILE).*.sdc) $(HANDOFF_DIR)/$(TILE)/
	cp $(TOP_GDS) $(TOP_FINAL_V) $(TOP_FINAL_DEF) $(TOP_SPEF) $(TOP_BUILD)/views/$(TOP).lef $(TOP_LIBS) \
	   $(wildcard constraints/$(TOP).*.sdc) $(HANDOFF_DIR)/$(TOP)/
	@ls -l $(HANDOFF_DIR)/*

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
