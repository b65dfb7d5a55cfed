#!/bin/bash
# Full sign-off of release 1.6
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores of the lane's run beside the sky130 reference's four, and of the top's run, which comes after the lane's
lane_jobs=${SIGNOFF_LANE_JOBS:-6}
top_jobs=${SIGNOFF_TOP_JOBS:-12}
folder=build/signoff
mkdir -p "$folder"
summary=$folder/summary.txt
: > "$summary"

# Run one step with its log, and note a failure without stopping
step() {
    local name=$1
    shift
    local start=$SECONDS
    local begin
    begin=$(date +%H:%M:%S)
    echo "signoff: $name started"
    if "$@" > "$folder/$name.log" 2>&1; then
        local verdict=passed
    else
        local verdict=FAILED
    fi
    printf '%-16s %-7s %6d s  %s to %s\n' "$name" "$verdict" $((SECONDS - start)) "$begin" "$(date +%H:%M:%S)" \
        | tee -a "$summary"
    if [ "$verdict" = FAILED ]; then
        tail -n 5 "$folder/$name.log"
    fi
}

# Build and check the sky130 reference beside the IHP runs
# The specification gives the reference no layout, so its sign-off runs the checks that read the synthesized
# netlist, linked into a database of its own.
(step sky130-16-netlist make --no-print-directory synth-sky130-16 gates-sky130-16 database-sky130-16
    step signoff-sky130-16 signoff run signoff/baraboo_sky130_16.toml -j 4 \
        --only lock,design,bench,size,structure,crossings,equiv,rtl,gatesim --out "$folder/baraboo_sky130_16") &
sky130=$!

# Lay out the three lanes side by side: release 1.3's, and release 1.0's and the 125 MHz grade's, whose tops
# release 1.6's die and pins come from
step lane13-layout make --no-print-directory gds-lane_13 views-lane_13 &
lane13_layout=$!
step lane125-layout make --no-print-directory gds-lane_125 views-lane_125 &
lane125_layout=$!
step lane-layout make --no-print-directory gds-lane views-lane

# Sign off release 1.3's lane at the release bars
wait $lane13_layout
step signoff-lane13 signoff run signoff/lane_13.toml -j "$lane_jobs" --release --out "$folder/lane_13" &
lane13=$!

# Rebuild release 1.0's top, release 1.1's change order on it, and the grade's top, which takes release 1.1's pins
step top-layout make --no-print-directory gds-baraboo
step eco1-layout make --no-print-directory eco1
wait $lane125_layout
step top125-layout make --no-print-directory gds-baraboo_125

# Lay out release 1.6's top in release 1.2's die and pins, and sign it off once the lane's run, whose figures
# its levels check reads, has ended
step top16-layout make --no-print-directory gds-baraboo_16
wait $lane13
step signoff-top16 signoff run signoff/baraboo_16.toml -j "$top_jobs" --release --out "$folder/baraboo_16"

# Run the project's own checks on the final layouts and the sign-off runs' parasitics and drops
step floorplan-lane13 make --no-print-directory check-floorplan-lane_13
step scan-lane13 make --no-print-directory scan-lane SCAN_LANE_NETLIST=build/lane_13/6_final.v \
    scan_DIR=$folder/r16/scan
step own-checks-16 make --no-print-directory r16-own-checks r16_CHECKS=$folder/r16 \
    r16_SIGNOFF_TOP=$folder/baraboo_16 r13_SIGNOFF_LANE=$folder/lane_13

wait $sky130
steps=$(wc -l < "$summary")
failed=($(awk '$2 == "FAILED" { print $1 }' "$summary"))
if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff: FAILED: ${failed[*]}"
    echo "signoff: $((steps - ${#failed[@]})) passed, ${#failed[@]} failed"
    exit 1
fi
echo "signoff: $steps passed, 0 failed"
