#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts passes
# ----------------------------------------------------------------------------

set -uo pipefail
out=build/ci
mkdir -p "$out"
results=$out/results
: > "$results"

# Six cores in all: two for each function lane and two for the layout steps
lane_cores=2
layout_cores=2

step() {
    local name=$1
    shift
    local start=$(date +%s)
    local verdict=PASS
    "$@" > "$out/$name.log" 2>&1 || verdict=FAIL
    echo "$verdict  $name ($(($(date +%s) - start)) s)" | tee -a "$results"
    if [ "$verdict" = FAIL ]; then
        echo "      last lines of $out/$name.log:"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

build() {
    make THREADS=$layout_cores "$@"
}

function_level() {
    signoff run "signoff/$1.toml" --only "$2" -j $lane_cores --out "$out/$1.$3"
}

early_level() {
    signoff run "signoff/$1.toml" --early "$2" -j $layout_cores --out "$out/$1.early"
}

# Function and coverage of both levels of the 1.2 GHz grade, one lane a
# level. The top's mutants are not run here: they take longer than all of
# CI may (listed in tb/pending as ci_top_mutants).
lanes=(sad_tile_fast skip_predictor_fast)
lane_jobs=()
(
    step sad_tile_fast.function function_level sad_tile_fast lock,design,bench,mutants function
    step sad_tile_fast.coverage function_level sad_tile_fast coverage coverage
) > "$out/sad_tile_fast.lane" 2>&1 &
lane_jobs+=($!)
(
    step skip_predictor_fast.function function_level skip_predictor_fast lock,design,bench function
    step skip_predictor_fast.coverage function_level skip_predictor_fast coverage coverage
) > "$out/skip_predictor_fast.lane" 2>&1 &
lane_jobs+=($!)

# Tile flow through placement, its equivalence and its targets
step sad_tile.place       build sad_tile.place
step sad_tile.equivalence build sad_tile.equivalence
step sad_tile.checks      build sad_tile.checks
step sad_tile_fast.early  early_level sad_tile_fast build/tile/sad_tile.placed.def

# Top synthesis on the tile's views, and its constraints
step sad_tile.views       build sad_tile.views
step skip_predictor.synth build skip_predictor.synth
step skip_predictor_fast.early early_level skip_predictor_fast build/top/synth/skip_predictor.v

# Generators of the loop report, the bump sites and the congestion map, and the cell count, on their cases
step skip_predictor.loop_report_cases build skip_predictor.loop_report_cases
step bump_sites.cases      build skip_predictor.bump_sites_cases
step congestion_map.cases  build skip_predictor.congestion_map_cases
step cell_count.cases      build cell_count_cases

# The top's floorplan, macros and pins on the same netlist, held to its
# floorplan targets, and the check on its bad cases
step skip_predictor.floorplan        build skip_predictor.floorplan
step skip_predictor.floorplan_checks build skip_predictor.floorplan_checks
step skip_predictor.floorplan_cases  build skip_predictor.floorplan_cases

# Collect the lanes. A lane that ends without printing all its steps has
# crashed, which fails CI.
for index in "${!lanes[@]}"; do
    lane=${lanes[$index]}
    wait "${lane_jobs[$index]}" || echo "FAIL  $lane.lane (ended with status $?)" | tee -a "$results"
    cat "$out/$lane.lane"
    for name in function coverage; do
        grep -q "^[A-Z]*  $lane.$name " "$results" || echo "FAIL  $lane.$name (no result)" | tee -a "$results"
    done
done

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
[ "$failed" -eq 0 ] || echo "failed: $(grep "^FAIL " "$results" | awk '{print $2}' | paste -sd ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
