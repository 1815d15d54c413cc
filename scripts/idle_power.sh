#!/usr/bin/env bash
# Idle power against the workload's
set -u
netlist=$1
def=$2
spef=$3
work=$4
limit=$5

# Copy the design
echo "idle-power: $netlist"
rm -rf "$work" && mkdir -p "$work"
if [ ! -s "$netlist" ] || [ ! -s "$def" ]; then
    echo "idle-power: FAIL, the netlist or the DEF is missing"
    exit 1
fi
cp "$netlist" "$work/mcw.v"
cp "$def" "$work/mcw.def"
if [ -s "$spef" ]; then
    cp "$spef" "$work/mcw.spef"
    echo "idle-power: parasitics from $spef, ${POWER_CLOCKS:-ideal} clocks"
elif [ "${POWER_CLOCKS:-ideal}" = propagated ]; then
    echo "idle-power: FAIL, the layout with clock trees has no SPEF $spef"
    exit 1
else
    echo "idle-power: no SPEF, parasitics estimated from the placement"
fi
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$work/mcw.v" > "$work/mcw_rvt.v"
sources="$BENCH_FILES tests/netlist/mcw_activity_window.sv $work/mcw_rvt.v $CELL_MODELS $MACRO_MODELS"

# Run both tests once to find their windows
for test in idle workload; do
    echo "idle-power: $test run on the netlist"
    $GATE_SIMULATION $SIMULATOR_TOP mcw_tb $sources +test=$test > "$work/$test.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/$test.log" || grep -q "MISMATCH" "$work/$test.log"; then
        grep -m 5 "MISMATCH" "$work/$test.log" || tail -10 "$work/$test.log"
        echo "idle-power: FAIL, the $test run does not pass on the netlist"
        exit 1
    fi
    grep "^FIGURE ${test}_" "$work/$test.log"
done
figure() {
    sed -n "s/^FIGURE $1 //p" "$work/$2.log" | head -1
}
idle_start=$(figure idle_start_ns idle)
idle_end=$(figure idle_end_ns idle)
workload_start=$(figure workload_start_ns workload)
workload_end=$(figure workload_end_ns workload)
if [ -z "$idle_start" ] || [ -z "$idle_end" ] || [ -z "$workload_start" ] || [ -z "$workload_end" ]; then
    echo "idle-power: FAIL, a run printed no window"
    exit 1
fi

# Take windows of the idle window's length
# The workload window starts where the run's steady window starts and is cut to the same
# length, so both averages cover the same time.
window=$(awk "BEGIN {print $idle_end - $idle_start}")
if ! awk "BEGIN {exit !($workload_end - $workload_start >= $window)}"; then
    echo "idle-power: FAIL, the workload window is shorter than the idle window of $window ns"
    exit 1
fi
echo "idle-power: windows of $window ns, idle from $idle_start ns, workload from $workload_start ns"

# Record the activity of each window
for test in idle workload; do
    start=$([ $test = idle ] && echo "$idle_start" || echo "$workload_start")
    start_ps=$(awk "BEGIN {printf \"%d\", $start * 1000 + 0.5}")
    end=$(awk "BEGIN {print $start + $window}")
    echo "idle-power: $test activity from $start ns to $end ns"
    $GATE_SIMULATION $SIMULATOR_TOP mcw_tb $SIMULATOR_TOP mcw_activity_window $sources +test=$test +window_end_ns="$end" \
        $SIMULATOR_ACTIVITY "$work/$test.nets.saif" $SIMULATOR_ACTIVITY_FROM "$start_ps" \
        $SIMULATOR_ACTIVITY_SCOPE mcw_tb.dut > "$work/$test.window.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^window: end" "$work/$test.window.log" \
            || grep -q "MISMATCH" "$work/$test.window.log" || [ ! -s "$work/$test.nets.saif" ]; then
        tail -10 "$work/$test.window.log"
        echo "idle-power: FAIL, the $test window could not be recorded"
        exit 1
    fi
    if [ $test = idle ] && [ -n "$IDLE_ACTIVITY_EDIT" ]; then
        echo "idle-power: idle activity edited by $IDLE_ACTIVITY_EDIT"
        mv "$work/idle.nets.saif" "$work/idle.nets.original.saif"
        $IDLE_ACTIVITY_EDIT "$work/idle.nets.original.saif" "$work/mcw.v" "$work/idle.nets.saif" || exit 1
    fi
    python3 scripts/saif_pins.py "$work/$test.nets.saif" "$work/mcw.v" "$work/$test.saif" || exit 1
done

# Compute the power of both windows side by side
echo "idle-power: computing power"
for test in idle workload; do
    POWER_NETLIST="$work/mcw.v" POWER_DEF="$work/mcw.def" POWER_SPEF="$work/mcw.spef" \
        POWER_SAIF="$work/$test.saif" POWER_REPORT="$work/$test.power.txt" \
        $POWER_ENGINE scripts/power.tcl > "$work/$test.power.log" 2>&1 &
done
wait
for test in idle workload; do
    grep -q "^Total" "$work/$test.power.txt" 2>/dev/null || tail -10 "$work/$test.power.log"
done
python3 scripts/idle_power.py "$work/idle.power.txt" "$work/workload.power.txt" --limit "$limit" --window-ns "$window"
