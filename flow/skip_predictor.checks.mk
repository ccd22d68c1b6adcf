# ----------------------------------------------------------------------------
# skip_predictor.checks.mk
# Latency, scan shift and reset checks of the top
# ----------------------------------------------------------------------------

TOP_CHECKS        := $(TOP_SIGNED)_checks
TOP_CHECK_THREADS := 4
TOP_SRAM_MODELS   := $(foreach sram,$(TOP_SRAMS),tb/models/$(sram).sv)

# The routed netlist where the back end gives a rule for it, the placed one
# otherwise, and the chains stitched in it
TOP_CHECK_NETLIST ?= $(if $(TOP_SIGNED_V),$(TOP_SIGNED_V),$(TOP_BUILD)/$(TOP).placed.v)
TOP_CHECK_CHAINS  ?= $(TOP_BUILD)/scan_chains.tsv

# Placement writes the stitching reports beside its DEF
$(TOP_BUILD)/scan_chains.tsv: $(TOP_DEF)
$(TILE_BUILD)/scan_chains.tsv: $(TILE_DEF)

.PHONY: skip_predictor.latency_check skip_predictor.scan_sim skip_predictor.reset_sim \
        skip_predictor.bump_sites skip_predictor.bump_sites_cases

# ---------------------------------------------------------------------------
# Latency on the RTL
# ---------------------------------------------------------------------------

# Last reference-row read to decision write, for every CTU of the workload
LATENCY_CASE  := tests/cases/top/workload
LATENCY_BOUND := 16

TOP_CHECK_RTL ?= $(TOP_RTL)

skip_predictor.latency_check: $(TOP_CHECK_RTL) $(TOP_SRAM_MODELS) tb/models/icg_cell.sv tb/skip_predictor_latency_tb.sv
	python3 scripts/latency_check.py --bench tb/skip_predictor_latency_tb.sv --case $(LATENCY_CASE) \
	    --work $(TOP_CHECKS)/latency --bound $(LATENCY_BOUND) --threads $(TOP_CHECK_THREADS) \
	    $(TOP_CHECK_RTL) $(TOP_SRAM_MODELS) tb/models/icg_cell.sv

# ---------------------------------------------------------------------------
# Netlist runs
# ---------------------------------------------------------------------------

# Each tile instance runs the routed tile netlist. Both netlists are copied
# at run time, the tile's first, so that the top's file list names the copy.
define top_netlist_copies
	python3 scripts/sim_netlist.py --netlist $(TILE_FINAL_V) --out $(1)/tile
	python3 scripts/sim_netlist.py --netlist $(TOP_CHECK_NETLIST) --out $(1) \
	    $(addprefix --source ,$(TOP_SRAM_MODELS) $(1)/tile/netlist.v $(2))
endef

# Scan shift through all 17 chains, in four states
skip_predictor.scan_sim: $(TOP_CHECK_NETLIST) $(TOP_CHECK_CHAINS) $(TILE_FINAL_V) $(TILE_BUILD)/scan_chains.tsv
	$(call top_netlist_copies,$(TOP_CHECKS)/scan_sim,tb/skip_predictor_scan_tb.sv)
	python3 scripts/top_scan_chains.py --netlist $(TOP_CHECK_NETLIST) --chains $(TOP_CHECK_CHAINS) \
	    --block $(TILE)=$(TILE_BUILD)/scan_chains.tsv --out $(TOP_CHECKS)/scan_sim/chains.f
	$(call four_state_netlist_threads,$(TOP_CHECK_THREADS),$(TOP_CHECKS)/scan_sim/files.f,skip_predictor_scan_tb,\
	    $(TOP_CHECKS)/scan_sim/run.log,-f $(TOP_CHECKS)/scan_sim/chains.f)
	@grep -q "^SCAN PASS" $(TOP_CHECKS)/scan_sim/run.log \
	    || { echo "scan_sim: no pass line in $(TOP_CHECKS)/scan_sim/run.log"; exit 1; }

# Four-state reset, both resets and then each alone; RESET_PLUSARGS takes
# +reset_cycles=N (0 applies no reset)
RESET_PLUSARGS :=

skip_predictor.reset_sim: $(TOP_CHECK_NETLIST) $(TILE_FINAL_V)
	$(call top_netlist_copies,$(TOP_CHECKS)/reset_sim,tb/skip_predictor_reset_tb.sv)
	$(call four_state_netlist_threads,$(TOP_CHECK_THREADS),$(TOP_CHECKS)/reset_sim/files.f,skip_predictor_reset_tb,\
	    $(TOP_CHECKS)/reset_sim/run.log,$(RESET_PLUSARGS))
	@grep -q "^RESET PASS" $(TOP_CHECKS)/reset_sim/run.log \
	    || { echo "reset_sim: no pass line in $(TOP_CHECKS)/reset_sim/run.log"; exit 1; }

# ---------------------------------------------------------------------------
# Bump sites
# ---------------------------------------------------------------------------

# Sign-off's supply sources, derived from the mesh in BUMP_SITES_DEF and
# compared with the committed table, the outline's generated fragment. The
# fragment is written to BUMP_SITES_OUT, so that naming the committed
# fragment there regenerates it.
BUMP_SITES_DEF   ?= $(TOP_DEF)
BUMP_SITES_OUT   ?= $(TOP_CHECKS)/bump_sites/$(notdir $(basename $(TOP_CONFIG))).power.toml
BUMP_SITES_TABLE ?= signoff/skip_predictor_compact.power.toml

skip_predictor.bump_sites: $(BUMP_SITES_DEF) scripts/bump_sites.py
	@mkdir -p $(dir $(BUMP_SITES_OUT))
	python3 scripts/bump_sites.py --def $(BUMP_SITES_DEF) --out $(BUMP_SITES_OUT) --compare $(BUMP_SITES_TABLE)

# The good case must give its committed table, and each bad case must fail
# with every line of its .expect file.
BUMP_SITES_CASES := tests/cases/bump_sites
BUMP_SITES_BAD   := $(basename $(notdir $(wildcard $(BUMP_SITES_CASES)/*.expect)))

skip_predictor.bump_sites_cases: scripts/bump_sites.py
	python3 scripts/bump_sites.py --def $(BUMP_SITES_CASES)/l_outline.def --compare $(BUMP_SITES_CASES)/l_outline.power.toml
	@[ -n "$(BUMP_SITES_BAD)" ] || { echo "bump_sites cases: no bad case in $(BUMP_SITES_CASES)"; exit 1; }
	@status=0; \
	for case in $(BUMP_SITES_BAD); do \
	    log=$$(python3 scripts/bump_sites.py --def $(BUMP_SITES_CASES)/$$case.def) \
	        && { echo "bump_sites case $$case: passed, but must fail"; status=1; continue; }; \
	    missing=0; \
	    while read -r line; do echo "$$log" | grep -qxF "$$line" || missing=1; done < $(BUMP_SITES_CASES)/$$case.expect; \
	    if [ $$missing -eq 0 ]; then \
	        echo "bump_sites case $$case: failed as expected"; \
	    else \
	        echo "bump_sites case $$case: failed without its listed failures"; echo "$$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Congestion map of the global route that detailed routing starts from
# ---------------------------------------------------------------------------

# A text map of the congested gcells that the global route stage reports,
# over the placed outline and its macros, for the run records
CONGESTION_MAP := $(TOP_CHECKS)/congestion_map.txt

.PHONY: skip_predictor.congestion_map skip_predictor.congestion_map_cases

skip_predictor.congestion_map: $(TOP_BUILD)/7_groute.odb $(TOP_DEF) $(TOP_MACRO_LEFS) scripts/congestion_map.py
	@mkdir -p $(dir $(CONGESTION_MAP))
	python3 scripts/congestion_map.py --def $(TOP_DEF) --report $(TOP_BUILD)/reports/7_groute_congestion.rpt \
	    --lef $(TOP_MACRO_LEFS) --bin 9 > $(CONGESTION_MAP) || { cat $(CONGESTION_MAP); exit 1; }
	@cat $(CONGESTION_MAP)

# The good case must give its map: a 100 um L with its notch at x 60 to 100
# and y 50 to 100, two gcells in the south-west square of 20 um and one at
# (40, 40). Each bad case must fail with the line of its .expect file.
CONGESTION_CASES := tests/cases/congestion_map
CONGESTION_BAD   := $(basename $(notdir $(wildcard $(CONGESTION_CASES)/*.expect)))

skip_predictor.congestion_map_cases: scripts/congestion_map.py
	python3 scripts/congestion_map.py --def tests/cases/bump_sites/l_outline.def \
	    --report $(CONGESTION_CASES)/three_gcells.rpt --bin 20 | diff - $(CONGESTION_CASES)/three_gcells.map
	@[ -n "$(CONGESTION_BAD)" ] || { echo "congestion map cases: no bad case in $(CONGESTION_CASES)"; exit 1; }
	@status=0; \
	for case in $(CONGESTION_BAD); do \
	    log=$$(python3 scripts/congestion_map.py --def tests/cases/bump_sites/l_outline.def \
	               --report $(CONGESTION_CASES)/$$case.rpt) \
	        && { echo "congestion map case $$case: passed, but must fail"; status=1; continue; }; \
	    if echo "$$log" | grep -qxF -f $(CONGESTION_CASES)/$$case.expect; then \
	        echo "congestion map case $$case: failed as expected"; \
	    else \
	        echo "congestion map case $$case: failed without its listed failure"; echo "$$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Layer ranges of the routed top
# ---------------------------------------------------------------------------

# The nets on the tiles' pins are routed on M4 to M7. The report counts the
# nets whose wires leave that range, for the run record.
.PHONY: skip_predictor.net_layers
skip_predictor.net_layers: $(TOP_SIGNED)/9_final.odb tools/net_layers.tcl
	$(call layout,DB_FILE=$< REPORT_FILE=$(TOP_SIGNED)/reports/net_layers.txt,tools/net_layers.tcl,$(TOP_SIGNED)/logs/net_layers.log)
	@grep -h "^net layers:" $(TOP_SIGNED)/logs/net_layers.log
