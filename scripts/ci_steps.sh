#!/usr/bin/env bash
# Continuous integration steps
# Arguments are make targets. A "::" starts a new lane: the steps of a lane run one after the
# other, and the lanes run side by side, so steps that build the same files share a lane.
set -u

mkdir -p build/ci
rm -f build/ci/*.result

# Run the steps of one lane and keep going
run_lane() {
    for step in "$@"; do
        echo "=== ci step: $step"
        start=$(date +%s)
        if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
            echo "passed $(( $(date +%s) - start ))" > "build/ci/$step.result"
            echo "--- $step passed in $(( $(date +%s) - start )) s"
        else
            echo "FAILED $(( $(date +%s) - start ))" > "build/ci/$step.result"
            echo "--- $step FAILED in $(( $(date +%s) - start )) s"
        fi
    done
}

# Start each lane
steps=()
lane=()
for argument in "$@"; do
    if [ "$argument" = "::" ]; then
        [ ${#lane[@]} -gt 0 ] && run_lane "${lane[@]}" &
        lane=()
    else
        lane+=("$argument")
        steps+=("$argument")
    fi
done
[ ${#lane[@]} -gt 0 ] && run_lane "${lane[@]}" &
wait

# Summarize, with the end of each failed step's log
passed=0
failed=0
failures=""
for step in "${steps[@]}"; do
    if [ -f "build/ci/$step.result" ] && read -r verdict seconds < "build/ci/$step.result" && [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "--- $step failed; last lines of its log:"
        tail -40 "build/ci/$step.log" 2>/dev/null || echo "(no log)"
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
