#!/bin/bash
# Usage: scripts/scan_shift_cases.sh [LEVEL]
# Each case in tests/cases/scan breaks the stitched design of LEVEL (default attribute_slice):
# a .tcl case edits a copy of build/LEVEL/5_scan.odb and is simulated against the unchanged
# chain file, an .awk case edits the chain file and runs the level's simulation as built by
# scan_shift.sh. Every case must make the simulation fail. CASES narrows the list.
set -uo pipefail

level=${1:-attribute_slice}
build=${B:-build}
database=$build/$level/5_scan.odb
chains=$build/$level/scan_chains.txt
simulation=${SCAN_WORK:-$build/scan/sim_$level}/obj/Vscan_shift_tb
status=0

for case_file in ${CASES:-tests/cases/scan/*.tcl tests/cases/scan/*.awk}; do
  name=$(basename "${case_file%.*}")
  work=$build/scan/cases/$level/$name
  mkdir -p "$work"
  case $case_file in
    *.tcl)
      if ! env LEVEL=$level OUT="$work" BLOCK_DIR="$build" INPUT="$database" CHAINS="$chains" \
           OUTPUT="$work/netlist.v" THREADS=2 openroad -exit -no_init -threads 2 "$case_file" > "$work/case.log" 2>&1; then
        echo "scan case $name: could not be built, see $work/case.log"
        status=1
        continue
      fi
      grep '^case:' "$work/case.log"
      SCAN_WORK="$work" scripts/scan_shift.sh $level "$work/netlist.v" "$chains" > "$work/shift.log" 2>&1
      result=$?
      ;;
    *.awk)
      if [ ! -x "$simulation" ]; then
        echo "scan case $name: $simulation does not exist, run scripts/scan_shift.sh $level first"
        status=1
        continue
      fi
      awk -f "$case_file" "$chains" > "$work/scan_chains.txt"
      diff "$chains" "$work/scan_chains.txt" | grep '^[<>]' | sed "s/^/case: /"
      "$simulation" +chains="$work/scan_chains.txt" > "$work/shift.log" 2>&1
      result=$?
      grep -q '^SCAN PASS$' "$work/shift.log" && [ $result -eq 0 ]
      result=$?
      ;;
  esac
  if [ $result -eq 0 ]; then
    echo "scan case $name: passed the shift simulation, so the fault was missed"
    status=1
  elif grep -q '^scan: .* \(PASS\|FAIL\)$' "$work/shift.log"; then
    echo "scan case $name: caught"
    grep 'FAIL$' "$work/shift.log"
  else
    echo "scan case $name: the simulation did not run, see $work/shift.log"
    status=1
  fi
done
exit $status
