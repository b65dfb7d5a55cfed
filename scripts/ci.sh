#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/ci}
mkdir -p "$folder"
times=$folder/ci_times.txt
: > "$times"
failed=()

# Run one step with its log and time, and note a failure
step() {
    local name=$1
    local start=$SECONDS
    echo "ci: $name started"
    if make --no-print-directory "ci-$name" ci_DIR="$folder" > "$folder/$name.log" 2>&1; then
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

# Run the testbench beside the layout steps, each on four cores
begin=$SECONDS
step design &
design=$!

step lane
step equiv-lane
step early-lane
step top
step early-top
step early-sky130
step floorplan

# Collect the testbench's verdict from its own line of the times
wait $design
if grep -q '^design .*FAILED' "$times"; then
    failed+=(design)
fi
printf '%-12s %-7s %5d s\n' all "" $((SECONDS - begin)) | tee -a "$times"

steps=8
if [ ${#failed[@]} -gt 0 ]; then
    echo "ci: FAILED: ${failed[*]}"
    echo "ci: $((steps - ${#failed[@]})) passed, ${#failed[@]} failed"
    exit 1
fi
echo "ci: all steps passed"
echo "ci: $steps passed, 0 failed"
