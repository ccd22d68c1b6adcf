#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts passes
# ----------------------------------------------------------------------------

set -uo pipefail
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(($(date +%s) - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($(($(date +%s) - start)) s), last lines of $out/$name.log:"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

function_level() {
    signoff run "signoff/$1.toml" --only "$3" -j "$2" --out "$out/$1.function"
}

early_level() {
    signoff run "signoff/$1.toml" --early "$2" -j 4 --out "$out/$1.early"
}

# Function of both levels of the 1.2 GHz grade, side by side. The top's
# mutants are left to its whole sign-off: their proof model of the flat
# design alone took 18 minutes and 25 GB, against the aim of 20 minutes for
# all of CI.
function_level sad_tile_fast 3 lock,design,bench,mutants > "$out/sad_tile_fast.function.log" 2>&1 &
tile_job=$!
function_level skip_predictor_fast 4 lock,design,bench > "$out/skip_predictor_fast.function.log" 2>&1 &
top_job=$!

# Tile flow through placement, its equivalence and its targets
step sad_tile.place       make sad_tile.place
step sad_tile.equivalence make sad_tile.equivalence
step sad_tile.checks      make sad_tile.checks
step sad_tile_fast.early  early_level sad_tile_fast build/tile/sad_tile.placed.def

# Top synthesis on the tile's views, and its constraints
step sad_tile.views       make sad_tile.views
step skip_predictor.synth make skip_predictor.synth
step skip_predictor_fast.early early_level skip_predictor_fast build/top/synth/skip_predictor.v

# Generators of the loop report, the bump sites and the congestion map, and the cell count, on their cases
step skip_predictor.loop_report_cases make skip_predictor.loop_report_cases
step bump_sites.cases      make skip_predictor.bump_sites_cases
step congestion_map.cases  make skip_predictor.congestion_map_cases
step cell_count.cases      make cell_count_cases

# The top's floorplan, macros and pins on the same netlist
step skip_predictor.floorplan make skip_predictor.floorplan

# Collect the function runs
for level in sad_tile_fast skip_predictor_fast; do
    job=$tile_job
    [ "$level" = skip_predictor_fast ] && job=$top_job
    start=$(date +%s)
    if wait "$job"; then
        passed=$((passed + 1))
        echo "PASS  $level.function"
    else
        failed=$((failed + 1))
        failures+=("$level.function")
        echo "FAIL  $level.function, last lines of $out/$level.function.log:"
        tail -15 "$out/$level.function.log" | sed 's/^/      /'
    fi
done

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
