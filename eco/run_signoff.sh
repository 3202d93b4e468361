#!/bin/bash
# sign-off of the ECO's final layout: the ECO configuration and the project's
# own checks, each step run even when an earlier one fails
set -u
flow=$1
eco=$2
out=$3
mkdir -p "$out"
failed=()

step() {
    local name=$1
    shift
    echo "== eco $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "eco $name: passed"
    else
        echo "eco $name: FAILED (exit status $?)"
        failed+=("eco_$name")
    fi
    tail -n 4 "$out/$name.log"
}

record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi

rm -f "$out/signoff.failed"

(step signoff signoff run signoff/tributary_eco.toml "${record[@]}"
 echo "${failed[*]}" > "$out/signoff.failed") &
signoff_job=$!
step scan_shift python3 scripts/scan_shift_sim.py "$eco/final/tributary.v" --work "$out/scan_shift"
step four_state python3 scripts/four_state_sim.py "$eco/final/tributary.v" --work "$out/four_state"
step clock_report python3 scripts/clock_report.py "$eco/final/tributary.odb" \
    --floorplan "$flow/2_floorplan/tributary.odb" --report "$out/clock_report.txt" \
    --extract --offsets "$out/offsets.rst" --run "make signoff${RECORD:+ RECORD=$RECORD}, ECO of release 1.1"
step floorplan_check openroad -no_splash -python scripts/check_floorplan.py "$eco/final/tributary.odb" \
    --floorplan "$flow/2_floorplan/tributary.odb"
step views make --no-print-directory eco-views

wait $signoff_job
if [ ! -f "$out/signoff.failed" ]; then
    failed+=(eco_signoff)
else
    read -r -a signoff_failed < "$out/signoff.failed"
    failed+=("${signoff_failed[@]}")
fi

if [ ${#failed[@]} -gt 0 ]; then
    echo "ECO sign-off steps that failed: ${failed[*]}"
    exit 1
fi
echo "every ECO sign-off step passed"
