# ----------------------------------------------------------------------------
# tools.mk
# The tools of each step, with pinned thread counts
# ----------------------------------------------------------------------------

THREADS      := 8
VT_FLAVOURS  := L R SL

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr -threads $(THREADS) -no_splash -exit
EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy sim --threads $(THREADS) --build-threads $(THREADS)

KIT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
KIT_SS_LIBS  := $(foreach vt,$(VT_FLAVOURS),$(wildcard \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACKBOXES,MACRO_LIBS)
synthesize = mkdir -p $(4) && start=$$(date +%s) && \
	SYNTH_TOP=$(1) SYNTH_RTL=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_VT='$(VT_FLAVOURS)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 \
	&& echo "synthesis $$(($$(date +%s) - start)) s" > $(4)/synth.time \
	|| { tail -20 $(4)/synth.log; exit 1; }

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Files that hold laypnr's own commands, which the layout scripts under flow/
# source by the names below: procedures for every stage, the repair on
# extracted wires of the route stage at both levels, and the top's ECO.
LAYOUT_PROCS := tools/layout_procs.tcl
ROUTE_HOOK   := tools/route_repair.tcl
ECO_HOOK     := tools/eco_repair.tcl
LAYOUT_HOOKS := LAYOUT_PROCS_TCL=$(LAYOUT_PROCS) POST_DETAIL_ROUTE_TCL=$(ROUTE_HOOK) ECO_REPAIR_TCL=$(ECO_HOOK)

# $(call layout,SETTINGS,SCRIPT,LOG), the stage's settings as NAME=VALUE words
layout = mkdir -p $(dir $(3)) && start=$$(date +%s) && env $(LAYOUT_HOOKS) $(1) $(LAYOUT_TOOL) $(2) > $(3) 2>&1 \
	&& echo "$(notdir $(basename $(3))) $$(($$(date +%s) - start)) s" > $(basename $(3)).time \
	|| { tail -20 $(3); exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The job file of a level's equivalence proof
equivalence_job = tools/eqcheck.$(1).yaml

# $(call equivalence,TOP,RTL_FILES,NETLIST,STAGES,WORK_DIR,REMOVED_OUTPUTS)
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
equivalence = rm -rf $(5) && mkdir -p $(5)/in/lib && \
	for lib in $(KIT_SS_LIBS); do \
	    case $$lib in *.gz) gzip -dc $$lib > $(5)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(5)/in/lib/ ;; esac; \
	done && \
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(KIT_SS_LIBS)) --ignore-assertions \
	    $(addprefix --remove-port ,$(6)) --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) \
	    > $(5)/ref.log 2>&1 && \
	python3 tools/x_findings.py $(5)/in/findings.txt tools/eqcheck.$(1).yaml && \
	python3 tools/strip_ports.py $(3) $(5)/in/netlist.v $(6) && \
	cp -r $(4) $(5)/in/stages && \
	cp tools/eqcheck.$(1).yaml $(5)/job.yaml && \
	( cd $$(realpath $(5)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 ); \
	status=$$?; [ ! -f $(5)/eqcheck.log ] || tail -3 $(5)/eqcheck.log; exit $$status

EQUIV_INPUTS := tools/tools.mk tools/strip_ports.py tools/x_findings.py
