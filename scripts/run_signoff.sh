#!/bin/bash
# every sign-off step runs even when an earlier one fails, and the exit status
# is that of the worst step
set -u
flow=$1
out=$2
mkdir -p "$out"
failed=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "$name: passed"
    else
        echo "$name: FAILED (exit status $?)"
        failed+=("$name")
    fi
    tail -n 4 "$out/$name.log"
}

# RECORD=1 writes the run's main figures to runs/signoff.csv, which the sign-off's
# record check compares later runs with
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi

rm -f "$out/signoff.failed"

# the sign-off command runs beside the project's own checks, since its drc check
# alone takes most of an hour; its status comes back through a file
(step signoff signoff run signoff/tributary.toml "${record[@]}"
 echo "${failed[*]}" > "$out/signoff.failed") &
signoff_job=$!
step scan_shift python3 scripts/scan_shift_sim.py "$flow/6_final/tributary.v" --work "$out/scan_shift"
step four_state python3 scripts/four_state_sim.py "$flow/6_final/tributary.v" --work "$out/four_state"
step reset_order python3 scripts/check_reset_order.py "$flow/6_final/tributary.v" \
    --liberty "$SLOW_LIB" "$SRAM_LIB"
step clock_report python3 scripts/clock_report.py "$flow/6_final/tributary.odb" \
    --floorplan "$flow/2_floorplan/tributary.odb" --report "$out/clock_report.txt" \
    --extract --offsets "$out/offsets.rst" --run "make signoff${RECORD:+ RECORD=$RECORD}"
step floorplan_check openroad -no_splash -python scripts/check_floorplan.py "$flow/6_final/tributary.odb" \
    --floorplan "$flow/2_floorplan/tributary.odb"
step views make --no-print-directory views

wait $signoff_job
if [ ! -f "$out/signoff.failed" ]; then
    failed+=(signoff)
else
    read -r -a signoff_failed < "$out/signoff.failed"
    failed+=("${signoff_failed[@]}")
fi

if [ ${#failed[@]} -gt 0 ]; then
    echo "sign-off steps that failed: ${failed[*]}"
    exit 1
fi
echo "every sign-off step passed"
