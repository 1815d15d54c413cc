#!/usr/bin/env bash
# Power of one instance at the workload and at idle
set -u
netlist=$1
def=$2
spef=$3
work=$4
workload_limit=$5
idle_limit=$6
share_limit=$7

# Copy the design
echo "instance-power: $netlist"
rm -rf "$work" && mkdir -p "$work"
if [ ! -s "$netlist" ] || [ ! -s "$def" ]; then
    echo "instance-power: FAIL, the netlist or the DEF is missing"
    exit 1
fi
cp "$netlist" "$work/mcw.v"
cp "$def" "$work/mcw.def"
if [ -s "$spef" ]; then
    cp "$spef" "$work/mcw.spef"
    echo "instance-power: parasitics from $spef, ${POWER_CLOCKS:-ideal} clocks"
elif [ "${POWER_CLOCKS:-ideal}" = propagated ]; then
    echo "instance-power: FAIL, the layout with clock trees has no SPEF $spef"
    exit 1
else
    echo "instance-power: no SPEF, parasitics estimated from the placement"
fi
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$work/mcw.v" > "$work/mcw_rvt.v"
sources="$BENCH_FILES tests/netlist/mcw_activity_window.sv $work/mcw_rvt.v $CELL_MODELS $MACRO_MODELS"

# Run both tests side by side to find their windows
declare -A pid status
for test in idle workload; do
    echo "instance-power: $test run on the netlist"
    $GATE_SIMULATION $SIMULATOR_TOP mcw_tb $sources +test=$test > "$work/$test.log" 2>&1 &
    pid[$test]=$!
done
for test in idle workload; do
    wait "${pid[$test]}"
    status[$test]=$?
done
for test in idle workload; do
    if [ ${status[$test]} -ne 0 ] || ! grep -q "^BENCH PASS" "$work/$test.log" || grep -q "MISMATCH" "$work/$test.log"; then
        grep -m 5 "MISMATCH" "$work/$test.log" || tail -10 "$work/$test.log"
        echo "instance-power: FAIL, the $test run does not pass on the netlist"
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
if [ -z "$idle_start" ] || [ -z "$idle_end" ] || [ -z "$workload_start" ] || [ -z "$workload_end" ] \
        || ! awk "BEGIN {exit !($idle_end > $idle_start && $workload_end > $workload_start)}"; then
    echo "instance-power: FAIL, a run printed no window or an empty one"
    exit 1
fi

# Record the activity of both windows side by side
# The workload's whole steady window is taken, as sign-off's power analysis takes it. The
# windows may differ in length, because only their averages are compared.
for test in idle workload; do
    start=$([ $test = idle ] && echo "$idle_start" || echo "$workload_start")
    end=$([ $test = idle ] && echo "$idle_end" || echo "$workload_end")
    start_ps=$(awk "BEGIN {printf \"%d\", $start * 1000 + 0.5}")
    echo "instance-power: $test activity from $start ns to $end ns"
    $GATE_SIMULATION $SIMULATOR_TOP mcw_tb $SIMULATOR_TOP mcw_activity_window $sources +test=$test +window_end_ns="$end" \
        $SIMULATOR_ACTIVITY "$work/$test.nets.saif" $SIMULATOR_ACTIVITY_FROM "$start_ps" \
        $SIMULATOR_ACTIVITY_SCOPE mcw_tb.dut > "$work/$test.window.log" 2>&1 &
    pid[$test]=$!
done
for test in idle workload; do
    wait "${pid[$test]}"
    status[$test]=$?
done
for test in idle workload; do
    if [ ${status[$test]} -ne 0 ] || ! grep -q "^window: end" "$work/$test.window.log" \
            || grep -q "MISMATCH" "$work/$test.window.log" || [ ! -s "$work/$test.nets.saif" ]; then
        tail -10 "$work/$test.window.log"
        echo "instance-power: FAIL, the $test window could not be recorded"
        exit 1
    fi
done

# Spread the activity onto the cell pins
for test in idle workload; do
    if [ $test = idle ] && [ -n "$IDLE_ACTIVITY_EDIT" ]; then
        echo "instance-power: idle activity edited by $IDLE_ACTIVITY_EDIT"
        mv "$work/idle.nets.saif" "$work/idle.nets.original.saif"
        $IDLE_ACTIVITY_EDIT "$work/idle.nets.original.saif" "$work/mcw.v" "$work/idle.nets.saif" \
            || { echo "instance-power: FAIL, the idle activity could not be edited"; exit 1; }
    fi
    python3 scripts/saif_pins.py "$work/$test.nets.saif" "$work/mcw.v" "$work/$test.saif" \
        || { echo "instance-power: FAIL, the $test activity could not be spread"; exit 1; }
done

# Compute the power of both windows side by side
echo "instance-power: computing power"
for test in idle workload; do
    POWER_NETLIST="$work/mcw.v" POWER_DEF="$work/mcw.def" POWER_SPEF="$work/mcw.spef" \
        POWER_SAIF="$work/$test.saif" POWER_REPORT="$work/$test.power.txt" \
        $POWER_ENGINE scripts/power.tcl > "$work/$test.power.log" 2>&1 &
done
wait
for test in idle workload; do
    grep -q "^Total" "$work/$test.power.txt" 2>/dev/null || tail -10 "$work/$test.power.log"
done
python3 scripts/instance_power.py "$work/workload.power.txt" "$work/idle.power.txt" \
    --workload-window "$workload_start" "$workload_end" --idle-window "$idle_start" "$idle_end" \
    --workload-limit "$workload_limit" --idle-limit "$idle_limit" --share-limit "$share_limit" \
    --table "$work/macros.tsv"
