#!/usr/bin/env bash
# Memory test with one macro read bit forced, on the RTL
set -u
work=$1
edit=${2:-}
rm -rf "$work" && mkdir -p "$work"

# Take the RTL, with one file edited for a bad input
# An edit's name begins with the name of the file it edits (sram_64x64.mismatch.sed).
target=$(basename "$edit")
target=${target%%.*}.v
sources=""
for file in $RTL_FILES; do
    if [ -n "$edit" ] && [ "$(basename "$file")" = "$target" ]; then
        echo "mbist-force: $file edited by $edit"
        sed -f "$edit" "$file" > "$work/$(basename "$file")"
        if cmp -s "$file" "$work/$(basename "$file")"; then
            echo "mbist-force: FAIL, $edit changes nothing in $file"
            exit 1
        fi
        file=$work/$(basename "$file")
    fi
    sources="$sources $file"
done
if [ -n "$edit" ] && [ "$sources" = " $RTL_FILES" ]; then
    echo "mbist-force: FAIL, $edit names no RTL file"
    exit 1
fi

# Run with the bit stuck at each value
failed=""
for stuck in 1 0; do
    echo "mbist-force: read bits stuck at $stuck"
    $RTL_SIMULATION $SIMULATOR_TOP mcw_mbist_fail_tb $sources $MACRO_MODELS $CELL_MODELS \
        "${BENCH_REVISION:-revision/mcw_revision.sv}" "${BENCH_DIR:-tb}/mcw_tap_driver.sv" "${BENCH_DIR:-tb}/mcw_mbist_fail_tb.sv" +stuck=$stuck > "$work/stuck$stuck.log" 2>&1
    status=$?
    grep -E "^mbist .*as expected|MISMATCH|FAIL|[Ee]rror" "$work/stuck$stuck.log" | head -12
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/stuck$stuck.log" || grep -q "BENCH FAIL" "$work/stuck$stuck.log"; then
        grep -q "BENCH" "$work/stuck$stuck.log" || tail -20 "$work/stuck$stuck.log"
        failed="$failed stuck$stuck"
    fi
done

# Judge
if [ -n "$failed" ]; then
    echo "mbist-force: FAIL:$failed, see $work"
    exit 1
fi
echo "mbist-force: PASS, each forced macro alone failed and the others passed"
