# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views and the whole sign-off of both levels
# ----------------------------------------------------------------------------

HANDOFF_DIR  := build/handoff
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TILE_BUILD)/handoff_sdc/$(TILE).$(mode).$(corner).sdc \
                                                              $(TOP_SIGNED)/handoff_sdc/$(TOP).$(mode).$(corner).sdc))
LOOP_REPORT  := $(TOP_FLAT_DIR)/loop_report.rst

.PHONY: handoff signoff

# Views for chip integration
handoff: sad_tile.backend skip_predictor.backend $(TOP_SIGNED_GDS) $(TOP_SPEF) $(TILE_SPEF) $(HANDOFF_SDCS) $(LOOP_REPORT)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP)
	cp $(TILE_GDS) $(TILE_FINAL_V) $(TILE_BUILD)/views/$(TILE).lef $(TILE_LIBS) $(TILE_SPEF) \
	   $(filter $(TILE_BUILD)/%,$(HANDOFF_SDCS)) $(HANDOFF_DIR)/$(TILE)/
	cp $(TOP_SIGNED_GDS) $(TOP_SIGNED_V) $(TOP_SIGNED_DEF) $(TOP_SPEF) $(TOP_SIGNED)/views/$(TOP).lef $(TOP_LIBS) \
	   $(filter $(TOP_SIGNED)/%,$(HANDOFF_SDCS)) $(LOOP_REPORT) $(HANDOFF_DIR)/$(TOP)/
	@ls -l $(HANDOFF_DIR)/*

# ---------------------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------------------

# Each mode's constraints as the timer holds them on the routed level, one
# file a corner, each written and read back at its own corner, where it must
# give the slack and the endpoint counts of the project's own files.
# $(call handoff_sdc,LEVEL,BUILD,ENV,MODE,SDC_PARTS)
HANDOFF_CORNERS := SS TT FF

define handoff_sdc
$(foreach corner,$(HANDOFF_CORNERS),$(2)/handoff_sdc/$(1).$(4).$(corner).sdc) &: $(2)/9_final.odb \
        flow/handoff_sdc.tcl flow/common.tcl $(LAYOUT_PROCS) constraints/$(1).$(4).sdc $(5)
	rm -f $(2)/handoff_sdc/$(1).$(4).* && mkdir -p $(2)/handoff_sdc
	for corner in $(HANDOFF_CORNERS); do \
	    file=$(2)/handoff_sdc/$(1).$(4).$$$$corner; \
	    $$(call layout,$(3) SDC_FILE=constraints/$(1).$(4).sdc CORNER=$$$$corner HANDOFF_SDC=$$$$file.sdc.new FIGURES_FILE=$$$$file.figures,flow/handoff_sdc.tcl,$(2)/logs/12_sdc_$(4)_$$$${corner}.log) || exit 1; \
	    $$(call layout,$(3) SDC_FILE=$$$$file.sdc.new CORNER=$$$$corner HANDOFF_SDC=$$$$file.sdc.new FIGURES_FILE=$$$$file.figures,flow/handoff_sdc.tcl,$(2)/logs/12_sdc_$(4)_$$$${corner}_read.log) || exit 1; \
	    mv $$$$file.sdc.new $$$$file.sdc; \
	done
	@grep -h "^$(1)\|read back" $(2)/logs/12_sdc_$(4)_*.log
endef

$(foreach mode,func shift,$(eval $(call handoff_sdc,$(TILE),$(TILE_BUILD),$(TILE_ENV),$(mode),$(SDC_PARTS))))
$(foreach mode,func shift,$(eval $(call handoff_sdc,$(TOP),$(TOP_SIGNED),$(TOP_SIGNED_ENV),$(mode),$(TOP_SDC_PARTS))))

.PHONY: handoff_sdc
handoff_sdc: $(HANDOFF_SDCS)

# The tile's func file at SS less its first output delay for setup, read back
# against the figures of the project's constraints. The read-back must fail
# on the endpoint counts, which a dropped port budget changes even where the
# slack stays the same.
HANDOFF_SDC_CASE_DIR := $(TILE_BUILD)/handoff_sdc_cases
HANDOFF_SDC_SOURCE   := $(TILE_BUILD)/handoff_sdc/$(TILE).func.SS
HANDOFF_SDC_CASE     := $(HANDOFF_SDC_CASE_DIR)/$(TILE).func.SS.sdc

.PHONY: handoff_sdc_cases
handoff_sdc_cases: $(HANDOFF_SDC_SOURCE).sdc
	@rm -rf $(HANDOFF_SDC_CASE_DIR) && mkdir -p $(HANDOFF_SDC_CASE_DIR)
	@line=$$(grep -n -m 1 '^set_output_delay .* -max ' $< | cut -d: -f1); \
	test -n "$$line" || { echo "handoff sdc cases: $< has no set_output_delay for setup"; exit 1; }; \
	sed "$${line}d" $< > $(HANDOFF_SDC_CASE); \
	test $$(grep -c '^set_output_delay ' $(HANDOFF_SDC_CASE)) -eq $$(($$(grep -c '^set_output_delay ' $<) - 1)) || \
	    { echo "handoff sdc cases: $(HANDOFF_SDC_CASE) is not $< less one output delay"; exit 1; }; \
	if ( $(call layout,$(TILE_ENV) SDC_FILE=$(HANDOFF_SDC_CASE) CORNER=SS HANDOFF_SDC=$(HANDOFF_SDC_CASE) \
	         FIGURES_FILE=$(HANDOFF_SDC_SOURCE).figures,flow/handoff_sdc.tcl,$(HANDOFF_SDC_CASE_DIR)/read.log) ) > /dev/null; then \
	    echo "handoff sdc cases: $(HANDOFF_SDC_CASE) was accepted"; exit 1; \
	fi; \
	if ! grep -q "read back with other endpoint counts: " $(HANDOFF_SDC_CASE_DIR)/read.log; then \
	    echo "handoff sdc cases: $(HANDOFF_SDC_CASE) did not fail on the endpoint counts"; \
	    tail -20 $(HANDOFF_SDC_CASE_DIR)/read.log; exit 1; \
	fi; \
	echo "removed line $$line of $<: $$(sed -n "$${line}p" $<)"; \
	echo "rejected $(HANDOFF_SDC_CASE): $$(grep -h "read back with other" $(HANDOFF_SDC_CASE_DIR)/read.log)"

# ---------------------------------------------------------------------------
# Loop report
# ---------------------------------------------------------------------------

# The tiles' loops and interfaces at SS, from the flat timing of the outline
.PHONY: skip_predictor.loop_report
skip_predictor.loop_report: $(LOOP_REPORT)

$(LOOP_REPORT): skip_predictor.flat_timing scripts/loop_report.py
	python3 scripts/loop_report.py $(TOP_FLAT_DIR)/flat_SS.txt --run "$$(git rev-parse --short HEAD)" \
	    --outline compact --output $@

# Every case under tests/cases/loop_report is a bad report, which the
# generator must reject by its own message and without writing a table.
LOOP_REPORT_CASES := $(sort $(wildcard tests/cases/loop_report/*.txt))

.PHONY: skip_predictor.loop_report_cases
skip_predictor.loop_report_cases: scripts/loop_report.py $(LOOP_REPORT_CASES)
	@test -n "$(LOOP_REPORT_CASES)" || { echo "loop report cases: none in tests/cases/loop_report"; exit 1; }
	@scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	for case in $(LOOP_REPORT_CASES); do \
	    if python3 scripts/loop_report.py $$case --run case --outline released --output $$scratch/report.rst \
	           2> $$scratch/error.txt; then \
	        echo "loop report cases: $$case was accepted"; exit 1; \
	    fi; \
	    if ! grep -q "^loop report: FAIL, " $$scratch/error.txt || [ -e $$scratch/report.rst ]; then \
	        echo "loop report cases: $$case did not fail by the generator's own check"; cat $$scratch/error.txt; exit 1; \
	    fi; \
	    echo "rejected $$case: $$(grep "^loop report: FAIL, " $$scratch/error.txt)"; \
	done

# The cell count on its cases: the good one gives its table, each other one
# and a bound under the good case's count stop the script with its message.
CELL_COUNT_CASES := $(filter-out tests/cases/cell_count/good.def,$(wildcard tests/cases/cell_count/*.def))

.PHONY: cell_count_cases
cell_count_cases: scripts/cell_count.py tests/cases/cell_count/good.def tests/cases/cell_count/good.expected $(CELL_COUNT_CASES)
	@test -n "$(CELL_COUNT_CASES)" || { echo "cell count cases: none in tests/cases/cell_count"; exit 1; }
	@scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	lef=tests/cases/cell_count/cells.lef && \
	python3 scripts/cell_count.py tests/cases/cell_count/good.def --lef $$lef --max "hold repair=1" > $$scratch/good.txt && \
	diff tests/cases/cell_count/good.expected $$scratch/good.txt && echo "cell count cases: good.def as expected" && \
	for case in $(CELL_COUNT_CASES) bound; do \
	    if [ $$case = bound ]; then \
	        set -- tests/cases/cell_count/good.def --lef $$lef --max "hold repair=0"; \
	    else \
	        set -- $$case --lef $$lef; \
	    fi; \
	    if python3 scripts/cell_count.py "$$@" > /dev/null 2> $$scratch/error.txt; then \
	        echo "cell count cases: $$case was accepted"; exit 1; \
	    fi; \
	    grep -q "^cell_count: " $$scratch/error.txt || { echo "cell count cases: $$case failed without the script's message"; \
	        cat $$scratch/error.txt; exit 1; }; \
	    echo "rejected $$case: $$(cat $$scratch/error.txt)"; \
	done

# Every level from its RTL to GDS, the sign-off command on each with its
# figures recorded, and the project's own checks. The top's sign-off comes
# last, alone on the machine.
signoff: sad_tile.signoff skip_predictor.backend skip_predictor.flat_timing skip_predictor.tile_input_arrival \
         skip_predictor.latency_check \
         skip_predictor.scan_sim skip_predictor.reset_sim skip_predictor.clock_report skip_predictor.final_checks \
         skip_predictor.signoff

# ---------------------------------------------------------------------------
# Views of the top for the chip
# ---------------------------------------------------------------------------

TOP_LIBS := $(foreach corner,SS TT FF,$(TOP_SIGNED)/views/$(TOP)_$(corner).lib)

# One session a corner, so that no corner's model takes another's delays
$(TOP_LIBS): $(TOP_SIGNED)/views/$(TOP)_%.lib: $(TOP_SIGNED)/9_final.odb flow/views.tcl $(TOP_SDC) $(TOP_SDC_PARTS)
	$(call layout,$(TOP_SIGNED_ENV) CORNER=$* VIEW_STAGE=9_final,flow/views.tcl,$(TOP_SIGNED)/logs/11_views_$*.log)

$(TOP_SIGNED)/views/$(TOP).lef: $(TOP_SIGNED)/views/$(TOP)_SS.lib

handoff: $(TOP_LIBS) $(TOP_SIGNED)/views/$(TOP).lef
