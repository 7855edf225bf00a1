#!/usr/bin/env bash
# Every landing check in turn; a failed step does not stop the later ones.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
steps=(
    "function"
    "unit"
    "xcheck"
    "pins"
    "place"
    "early"
    "check-floorplan"
    "finish"
    "gds"
    "check-layout"
    "layout-signoff"
    "equivalence PLACED_DATABASE=build/muscari_fec/6_final.odb"
    "scan-sim PLACED_DATABASE=build/muscari_fec/6_final.odb"
    "eco"
    "check-eco"
    "eco-equivalence"
    "eco-early"
)
passed=0
failed=0
for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory $step > build/ci/${step%% *}.log 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        tail -40 build/ci/${step%% *}.log
    fi
    echo "ci: ${step%% *} $result in $(( $(date +%s) - start )) s"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
