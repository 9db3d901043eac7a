#!/usr/bin/env bash
# CI steps: each runs to the end, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

THREADS=${CI_THREADS:-8}

# Model
step model python3 -m pytest -q -p no:cacheprovider tests/model

# Function at both levels
step lock signoff lock
step napoli_dsc_function signoff run signoff/napoli_dsc.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_napoli_dsc
step dsc_slice_function signoff run signoff/dsc_slice.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_dsc_slice

# Partition through global placement, then constraints and floorplan
step dsc_slice_gpl make slice-gpl NUM_CORES="$THREADS"
step dsc_slice_early signoff run signoff/dsc_slice.toml -j "$THREADS" --early build/dsc_slice/results/3_3_place_gp.odb --out build/signoff/ci_dsc_slice_early
step dsc_slice_floorplan python3 scripts/check_floorplan.py
step scan_tests make -C tests/scan check
step decap_spares_tests python3 -m pytest -q -p no:cacheprovider tests/decap_spares
step flat_timing_tests make -C tests/flat_timing
step fill_tests make -C tests/fill
step kit_cells_tests make -C tests/kit_cells
step abstract_tests make -C tests/abstract
step lib_conditions_tests make -C tests/lib_conditions
step handoff_tests make -C tests/handoff
step density_windows_tests make -C tests/density_windows
step lane_netlist_models make -C tests/lane_netlist models
# Top level on a quick netlist with the partitions as black boxes
step napoli_dsc_netlist bash scripts/top_netlist.sh
step napoli_dsc_early signoff run signoff/napoli_dsc.toml -j "$THREADS" --early build/napoli_dsc_early/synth.v --out build/signoff/ci_napoli_dsc_early

for name in "${failures[@]}"; do
    echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
