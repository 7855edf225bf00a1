#!/usr/bin/env bash
# Every landing check in turn, in three streams side by side: the 130 MHz block with its ECO
# revision, the 150 MHz grade (GRADE=150) and the two-pass derivative (NUM_PASSES=2), the last two
# through detailed routing with their early sign-off, floorplan and scan check, layout sign-off and
# equivalence proof, and the threshold and capacity streams with the deadline monitor, the lock,
# status and depuncture tests and the lock cases at three and two passes. A failed step does not
# stop the later ones.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
base_steps=(
    "function"
    "unit"
    "xcheck"
    "threshold-runs"
    "threshold-runs-bad"
    "lock-status"
    "lock-runs"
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
grade_steps=(
    "GRADE=150 place"
    "GRADE=150 early"
    "GRADE=150 check-floorplan"
    "GRADE=150 finish"
    "GRADE=150 layout-signoff"
    "GRADE=150 equivalence PLACED_DATABASE=build/muscari_fec_150/6_final.odb"
)
derivative_steps=(
    "NUM_PASSES=2 threshold-runs"
    "NUM_PASSES=2 lock-status"
    "NUM_PASSES=2 lock-runs"
    "NUM_PASSES=2 place"
    "NUM_PASSES=2 early"
    "NUM_PASSES=2 check-floorplan"
    "NUM_PASSES=2 finish"
    "NUM_PASSES=2 layout-signoff"
    "NUM_PASSES=2 equivalence PLACED_DATABASE=build/muscari_fec_2pass/6_final.odb"
)

# One stream: each step's log is build/ci/STREAM_STEP.log; the tally is written at the end.
run_stream() {
    local stream=$1
    shift
    local passed=0 failed=0 step name start result
    for step in "$@"; do
        name=${step#GRADE=150 }
        name=${name#NUM_PASSES=2 }
        name=${name%% *}
        start=$(date +%s)
        if make --no-print-directory $step > build/ci/${stream}_$name.log 2>&1; then
            result=PASS
            passed=$((passed + 1))
        else
            result=FAIL
            failed=$((failed + 1))
            tail -40 build/ci/${stream}_$name.log | sed "s/^/[$stream] /"
        fi
        echo "ci: $stream $name $result in $(( $(date +%s) - start )) s"
    done
    echo "$passed $failed" > build/ci/$stream.tally
}

rm -f build/ci/*.tally
run_stream 130 "${base_steps[@]}" &
run_stream 150 "${grade_steps[@]}" &
run_stream 2pass "${derivative_steps[@]}" &
wait
passed=0
failed=0
for stream in 130 150 2pass; do
    if [ -f build/ci/$stream.tally ]; then
        read p f < build/ci/$stream.tally
    else
        echo "ci: stream $stream left no tally"
        p=0
        f=1
    fi
    passed=$((passed + p))
    failed=$((failed + f))
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
