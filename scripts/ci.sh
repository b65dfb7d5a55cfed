#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/ci}
mkdir -p "$folder"
times=$folder/ci_times.txt
: > "$times"
failed=()

# Steps off the longest path run at a lower priority, so that release 1.0's mutants, whose model takes minutes to
# compile, and the two steps nearly as long keep their cores while all the steps start together
first="design r16-design lane equiv-lane early-lane top early-top floorplan"

# Run one step with its log and time, and note a failure
step() {
    local name=$1
    local start=$SECONDS
    local priority=(nice -n 10)
    if [[ " $first " == *" $name "* ]]; then
        priority=()
    fi
    echo "ci: $name started"
    if "${priority[@]}" make --no-print-directory "ci-$name" ci_DIR="$folder" > "$folder/$name.log" 2>&1; then
        local verdict=passed
    else
        local verdict=FAILED
        failed+=("$name")
    fi
    local took=$((SECONDS - start))
    printf '%-12s %-7s %5d s\n' "$name" "$verdict" "$took" | tee -a "$times"
    if [ "$verdict" = FAILED ]; then
        tail -n 20 "$folder/$name.log"
    fi
}

# Write the patched copies of releases 1.1 to 1.6 once, ahead of the steps that read them side by side
begin=$SECONDS
step source

# Run the testbenches and their coverage beside the layout steps
step design &
design=$!
step coverage-top &
coverage_top=$!
step coverage-lane &
coverage_lane=$!
step eco1 &
eco1=$!
step grade-design &
grade_design=$!
step stall &
stall=$!
step r13-design &
r13_design=$!
step apb-case &
apb_case=$!
step r16-design &
r16_design=$!
step r15-cases &
r15_cases=$!
step r16-case &
r16_case=$!
step r16-early-top &
r16_early_top=$!
step early-sky130-16 &
early_sky130_16=$!
step idle-case &
idle_case=$!
step idle-check &
idle_check=$!
step r16-busy-proof &
r16_busy_proof=$!

# The layout steps in three chains side by side: release 1.0's lane and top, whose floorplan check reads both; the
# grade's and release 1.3's lanes and early tops; the sky130 references of releases 1.0 and 1.3
(step grade-lane; step grade-early-top; step r13-lane; step r13-early-top) &
grade_r13=$!
(step early-sky130; step early-sky130-13) &
sky130=$!
step lane
step equiv-lane
step early-lane
step top
step early-top
step floorplan

# Collect the verdicts of the background steps from their own lines of the times
wait $design $coverage_top $coverage_lane $eco1 $grade_design $stall $r13_design $apb_case $r16_design $r15_cases \
    $r16_case $r16_early_top $early_sky130_16 $idle_case $idle_check $r16_busy_proof $grade_r13 $sky130
for name in design coverage-top coverage-lane eco1 grade-design stall r13-design apb-case r16-design r15-cases \
        r16-case r16-early-top early-sky130-16 idle-case idle-check r16-busy-proof grade-lane grade-early-top r13-lane r13-early-top \
        early-sky130 early-sky130-13; do
    if grep -q "^$name .*FAILED" "$times"; then
        failed+=("$name")
    fi
done
printf '%-12s %-7s %5d s\n' all "" $((SECONDS - begin)) | tee -a "$times"

steps=28
if [ ${#failed[@]} -gt 0 ]; then
    echo "ci: FAILED: ${failed[*]}"
    echo "ci: $((steps - ${#failed[@]})) passed, ${#failed[@]} failed"
    exit 1
fi
echo "ci: all steps passed"
echo "ci: $steps passed, 0 failed"
