#!/bin/bash
# Usage: scripts/reset_xcheck.sh [CASE.patch | --cases]
# A case is a patch for patch -p1, applied to a copy of the RTL. --cases runs every case in
# tests/cases/reset_xcheck, and each must fail. Exit status: 0 pass, 1 fail, 2 not run.
set -uo pipefail

work=${XCHECK_WORK:-${B:-build}/reset_xcheck}
bench=tb/reset_xcheck_tb.sv
models="sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv"

not_run() {
  echo "reset_xcheck: $*"
  echo "RESET XCHECK NOT RUN"
  exit 2
}

# CASES
# Each case names on a line 'fails: NAME' the control output that it must make unknown, or
# slice_rst_core_n for the slices' reset pins.
if [ "${1:-}" = "--cases" ]; then
  status=0
  cases=$(ls tests/cases/reset_xcheck/*.patch 2>/dev/null)
  [ -n "$cases" ] || not_run "no cases in tests/cases/reset_xcheck"
  mkdir -p "$work/cases"
  for case_file in $cases; do
    name=$(basename "$case_file" .patch)
    log=$work/cases/$name.log
    expected=$(sed -n 's/^fails: *\([a-z0-9_]*\).*/\1/p' "$case_file" | head -1)
    XCHECK_WORK="$work/cases" "$0" "$case_file" > "$log" 2>&1
    result=$?
    if [ -z "$expected" ]; then
      echo "reset_xcheck case $name: names no output on a 'fails:' line"
      status=1
    elif [ $result -eq 2 ] || ! grep -q '^RESET XCHECK' "$log"; then
      echo "reset_xcheck case $name: did not run, see $log"
      tail -3 "$log"
      status=1
    elif grep -q "^reset_xcheck: $expected  *FAIL," "$log"; then
      echo "reset_xcheck case $name: caught"
      grep "^reset_xcheck: $expected " "$log"
    else
      echo "reset_xcheck case $name: $expected did not fail, so the fault was missed"
      status=1
    fi
  done
  exit $status
fi

# TOOLS AND SOURCES
for tool in python3 yosys iverilog vvp timeout patch; do
  command -v $tool > /dev/null || not_run "$tool is not installed"
done
[ -f design.json ] || not_run "design.json not found, run from the project's root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  not_run "cannot read the file list of design.json"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
for file in $rtl $models $bench; do
  [ -f "$file" ] || not_run "$file does not exist"
done

# A case edits a copy of the RTL.
source_root=.
if [ $# -gt 0 ]; then
  case_file=$1
  [ -f "$case_file" ] || not_run "$case_file does not exist"
  work=$work/$(basename "$case_file" .patch)
  rm -rf "$work/src"
  mkdir -p "$work/src"
  cp --parents $rtl "$work/src" || not_run "cannot copy the RTL to $work/src"
  patch -p1 -d "$work/src" < "$case_file" > "$work/patch.log" 2>&1 ||
    not_run "$case_file does not apply, see $work/patch.log"
  sed -n 's/^+++ [^/]*\/\([^ \t]*\).*/reset_xcheck: case changes \1/p' "$case_file"
  source_root=$work/src
fi
mkdir -p "$work"

# CONVERSION
# Icarus cannot elaborate the RTL's loops over arrays, so yosys writes it out as Verilog. The
# kit cells and memories stay black boxes there and take their simulation models in Icarus.
# pmuxtree writes case statements as mux chains, because a written case with an unknown select
# falls to its default and would hide an unknown that gates pass on.
sources=""
for file in $rtl; do
  sources="$sources $source_root/$file"
done
boxes=""
for model in $models; do
  boxes="$boxes --blackboxed-module $(basename $model .sv)"
done
cat > "$work/convert.ys" << EOF
read_slang --top $top --compat vcs --ignore-assertions --best-effort-hierarchy $boxes $models $sources
pmuxtree
opt_clean -purge
write_verilog -noattr $work/$top.v
EOF
rm -f "$work/$top.v"
timeout 120 yosys -q -l "$work/convert.log" "$work/convert.ys" > /dev/null 2>&1 ||
  not_run "yosys could not convert the RTL, see $work/convert.log"

# SIMULATION
timeout 60 iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb $bench "$work/$top.v" $models \
  > "$work/compile.log" 2>&1 || not_run "Icarus could not build the simulation, see $work/compile.log"
timeout 60 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
result=$?
grep '^reset_xcheck:' "$work/run.log"
verdict=$(grep '^RESET XCHECK' "$work/run.log" | tail -1)
[ -n "$verdict" ] || not_run "the simulation gave no verdict (exit $result), see $work/run.log"
echo "$verdict"
[ "$verdict" = "RESET XCHECK PASS" ] && [ $result -eq 0 ] && exit 0
exit 1
