#!/bin/bash
# Sign-off of releases 1.0 to 1.3 and of the sky130 references of releases 1.0 to 1.5
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores of a top's sign-off run and of each lane's, beside the sky130 groups' four each, and of the last top's
# run, which has only the sky130 groups beside it
jobs=${SIGNOFF_JOBS:-8}
lane_jobs=${SIGNOFF_LANE_JOBS:-4}
last_jobs=${SIGNOFF_LAST_JOBS:-12}
folder=build/signoff
mkdir -p "$folder"
summary=$folder/summary_releases.txt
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

# Build and check the sky130 references beside the IHP runs, in two groups of four cores each
# The specification gives the reference no layout, so its sign-off runs the checks that read the synthesized
# netlist, linked into a database of its own. One group would take longer than the IHP runs, since each release's
# reference runs the bench and its gate simulation once more.
sky130() {
    step sky130-netlist make --no-print-directory synth-sky130 gates-sky130 database-sky130
    step sky130-eco1-netlist make --no-print-directory synth-sky130-eco1 gates-sky130-eco1 database-sky130-eco1
    step signoff-sky130 signoff run signoff/baraboo_sky130.toml -j 4 \
        --only design,bench,coverage,mutants,size,structure,crossings,equiv,rtl,gatesim --out "$folder/baraboo_sky130"
    step signoff-sky130-eco1 signoff run signoff/baraboo_sky130_eco1.toml -j 4 \
        --only lock,design,bench,size,structure,crossings,equiv,rtl,gatesim --out "$folder/baraboo_sky130_eco1"
    step sky130-13-netlist make --no-print-directory synth-sky130-13 gates-sky130-13 database-sky130-13
    step signoff-sky130-13 signoff run signoff/baraboo_sky130_13.toml -j 4 \
        --only lock,design,bench,size,structure,crossings,equiv,rtl,gatesim --out "$folder/baraboo_sky130_13"
}
sky130_later() {
    step sky130-14-netlist make --no-print-directory synth-sky130-14 gates-sky130-14 database-sky130-14
    step signoff-sky130-14 signoff run signoff/baraboo_sky130_14.toml -j 4 \
        --only lock,design,bench,size,structure,crossings,equiv,rtl,gatesim --out "$folder/baraboo_sky130_14"
    step sky130-15-netlist make --no-print-directory synth-sky130-15 gates-sky130-15 database-sky130-15
    step signoff-sky130-15 signoff run signoff/baraboo_sky130_15.toml -j 4 \
        --only lock,design,bench,size,structure,crossings,equiv,rtl,gatesim --out "$folder/baraboo_sky130_15"
}
sky130 &
sky130_group=$!
sky130_later &
sky130_later_group=$!

# Lay out the 125 MHz grade's lane and release 1.3's lane beside release 1.0's lane and top
step lane125-layout make --no-print-directory gds-lane_125 views-lane_125 &
lane125_layout=$!
step lane13-layout make --no-print-directory gds-lane_13 views-lane_13 &
lane13_layout=$!

# Build the lane to its GDS and views, then the top on them, then release 1.1 by the change order on the
# released top's routed database
step lane-layout make --no-print-directory gds-lane views-lane
step top-layout make --no-print-directory gds-baraboo
step eco1-layout make --no-print-directory eco1

# Lay out the grade's top, which keeps release 1.1's die and pins, beside the sign-off runs
wait $lane125_layout
step top125-layout make --no-print-directory gds-baraboo_125 &
top125_layout=$!

# Lay out release 1.3's top, which keeps release 1.2's routed die and pins, once the grade's top is done
wait $lane13_layout
(while kill -0 $top125_layout 2>/dev/null; do sleep 10; done
    step top13-layout make --no-print-directory gds-baraboo_13) &
top13_layout=$!

# Run the sign-off command on every level at the release bars (figures compared with runs/signoff.csv, nothing
# open): the three lanes side by side, then the four tops one at a time, each after its lane
# A top's run took over 20 GB at its peak, in the design-rule and layout checks, so two of them beside the sky130
# groups would not fit the machine's 47 GB.
step signoff-lane signoff run signoff/lane.toml -j "$lane_jobs" --release --out "$folder/lane" &
lane_signoff=$!
step signoff-lane13 signoff run signoff/lane_13.toml -j "$lane_jobs" --release --out "$folder/lane_13" &
lane13_signoff=$!
step signoff-lane125 signoff run signoff/lane_125.toml -j "$lane_jobs" --release --out "$folder/lane_125"
wait $lane_signoff $lane13_signoff
step signoff-top signoff run signoff/baraboo.toml -j "$jobs" --release --out "$folder/baraboo"
step signoff-eco1 signoff run signoff/baraboo_eco1.toml -j "$jobs" --release --out "$folder/baraboo_eco1"
wait $top125_layout
step signoff-top125 signoff run signoff/baraboo_125.toml -j "$jobs" --release --out "$folder/baraboo_125"
wait $top13_layout
step signoff-top13 signoff run signoff/baraboo_13.toml -j "$last_jobs" --release --out "$folder/baraboo_13"

# Run the project's own checks on the final layouts and the sign-off runs' parasitics and drops
step floorplan-lane make --no-print-directory check-floorplan-lane
step floorplan-top make --no-print-directory check-floorplan-baraboo
step clock-top make --no-print-directory clock-report-baraboo clock_DIR=$folder/clock_report \
    FLAT_TOP_PARASITICS=$folder/baraboo/parasitics FLAT_LANE_PARASITICS=$folder/lane/parasitics
step clock-slew make --no-print-directory clock-slew slew_DIR=$folder/clock_slew \
    FLAT_TOP_PARASITICS=$folder/baraboo/parasitics FLAT_LANE_PARASITICS=$folder/lane/parasitics
step flat-timing make --no-print-directory flat-timing flat_DIR=$folder/flat_timing \
    FLAT_TOP_PARASITICS=$folder/baraboo/parasitics FLAT_LANE_PARASITICS=$folder/lane/parasitics
step power make --no-print-directory power-check power_DIR=$folder/power \
    POWER_LANE_RUN=$folder/lane POWER_TOP_RUN=$folder/baraboo
step scan-lane make --no-print-directory scan-lane scan_DIR=$folder/scan
step scan-top make --no-print-directory scan-baraboo scan_DIR=$folder/scan
step four-state make --no-print-directory xcheck-netlist xcheck_DIR=$folder/xcheck \
    XCHECK_NETLISTS="build/baraboo/6_eco.v build/lane/6_final.v"

# Run the same checks on the release 1.1 layout, with the unchanged lane
eco1=(FLAT_TOP_NETLIST=build/baraboo_eco1/6_eco1.v FLAT_TOP_PARASITICS=$folder/baraboo_eco1/parasitics
    FLAT_LANE_PARASITICS=$folder/lane/parasitics)
step floorplan-eco1 make --no-print-directory check-floorplan-eco1
step clock-eco1 make --no-print-directory clock-report-baraboo "${eco1[@]}" clock_DIR=$folder/eco1/clock_report
step clock-slew-eco1 make --no-print-directory clock-slew "${eco1[@]}" slew_DIR=$folder/eco1/clock_slew
step flat-timing-eco1 make --no-print-directory flat-timing "${eco1[@]}" flat_DIR=$folder/eco1/flat_timing
step power-eco1 make --no-print-directory power-check power_DIR=$folder/eco1/power \
    POWER_LANE_RUN=$folder/lane POWER_TOP_RUN=$folder/baraboo_eco1
step scan-eco1 make --no-print-directory scan-baraboo scan_DIR=$folder/eco1/scan \
    SCAN_TOP_NETLIST=build/baraboo_eco1/6_eco1.v
step four-state-eco1 make --no-print-directory xcheck-netlist xcheck_DIR=$folder/eco1/xcheck \
    XCHECK_NETLISTS="build/baraboo_eco1/6_eco1.v build/lane/6_final.v"

# Run them on the 125 MHz grade at 8.0 ns, with its own lane
step own-checks-125 make --no-print-directory grade-own-checks grade_CHECKS=$folder/grade125 \
    grade_SIGNOFF_TOP=$folder/baraboo_125 grade_SIGNOFF_LANE=$folder/lane_125

# Run them on release 1.3, with the spare pool and the revision cells in the floorplan check
step own-checks-13 make --no-print-directory r13-own-checks r13_CHECKS=$folder/r13 \
    r13_SIGNOFF_TOP=$folder/baraboo_13 r13_SIGNOFF_LANE=$folder/lane_13

wait $sky130_group $sky130_later_group
steps=$(wc -l < "$summary")
failed=($(awk '$2 == "FAILED" { print $1 }' "$summary"))
if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff: FAILED: ${failed[*]}"
    echo "signoff: $((steps - ${#failed[@]})) passed, ${#failed[@]} failed"
    exit 1
fi
echo "signoff: $steps passed, 0 failed"
