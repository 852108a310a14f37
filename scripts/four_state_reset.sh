#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state_reset.sh  Icarus run: no unknown control signal after reset
# ----------------------------------------------------------------------------
# RESET_X_WORK names the build folder. A file in RESET_X_REPLACE takes the
# place of the RTL file of the same name.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_X_WORK:-$root/build/checks/reset_x}
replace=${RESET_X_REPLACE:-}
bench=$root/tests/reset_x/are_reset_x_tb.sv
clock_gate=$root/tests/models/ICGx1_ASAP7_75t_R.v

fail() {
    echo "FAIL  $1"
    echo "four_state_reset: FAIL"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
rm -rf "$work"
mkdir -p "$work"

# RTL, one module per file
sources=()
for folder in common lane tracker top macros; do
    for file in "$root"/rtl/$folder/*.sv; do
        [ -e "$file" ] || fail "no RTL in rtl/$folder"
        name=$(basename "$file")
        if [ -n "$replace" ] && [ -e "$replace/$name" ]; then
            echo "four_state_reset: $name taken from $replace"
            file=$replace/$name
        fi
        sources+=("$file")
    done
done
for file in "$bench" "$clock_gate"; do
    [ -e "$file" ] || fail "$file not found"
done

# Compile and run
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s are_reset_x_tb \
        "${sources[@]}" "$clock_gate" "$bench" > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    fail "the RTL and bench do not compile, see $work/compile.log"
fi
status=0
(cd "$work" && timeout 600 vvp -n reset_x.vvp) > "$work/simulation.log" 2>&1 || status=$?
grep -E "^(X on|APB|RESET_X|no sample)" "$work/simulation.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^RESET_X PASS" "$work/simulation.log"; then
    fail "see $work/simulation.log (exit $status)"
fi
echo "four_state_reset: PASS"
