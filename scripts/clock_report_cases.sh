#!/bin/sh
# Runs the bad cases of tests/cases/clock_report/ through scripts/clock_report.tcl and expects each
# to fail on its named item, where the same report on the clean inputs does not.
# Inputs from the environment: the settings of scripts/clock_report.tcl (CORNER, MODE, PARASITICS,
# TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, TOP_SDC), OUT, CLEAN and CASES.
set -u
out=${OUT:-build/checks/clock_cases}
pattern=${CASES:-*}
mode=${MODE:-func}
top_sdc=${TOP_SDC:-constraints/attribute_cache.$mode.sdc}
mkdir -p "$out"
status=0

report() {
  sta -no_splash -exit scripts/clock_report.tcl >"$1" 2>&1
}

# A case counts when the report exits non-zero with a FAIL line that matches, and the clean run
# has no such line.
judge() {
  name=$1 expect=$2 code=$3 log=$4 clean=$5
  if [ "$code" -ne 0 ] && grep -Eq "^FAIL  $expect" "$log"; then
    if grep -Eq "^FAIL  $expect" "$clean"; then
      echo "case $name: NOT shown, the clean run fails on '$expect' too (see $clean)"
      status=1
    else
      echo "case $name: failed on '$expect' as it must"
      grep -E "^FAIL  $expect" "$log" | head -n 3 | sed 's/^/  /'
    fi
  else
    echo "case $name: NOT caught (see $log)"
    status=1
  fi
}

# CLEAN RUN
# CLEAN names the log of a clean run made on the same inputs, to save a session.
clean=${CLEAN:-$out/clean.log}
if [ -z "${CLEAN:-}" ]; then
  REPORTS=$out/clean report "$clean"
fi
echo "clean run: $(tail -n 1 "$clean")"
if ! grep -Eq "CLOCK (PASS|FAIL)$" "$clean"; then
  echo "the clean run did not finish (see $clean)"
  exit 1
fi

# CASES
for file in tests/cases/clock_report/$pattern; do
  [ -f "$file" ] || continue
  base=$(basename "$file")
  name=${base%.*}
  expect=$(sed -n 's/^# expect: //p' "$file")
  log=$out/$name.log
  case $base in
    *.env)
      (
        while IFS= read -r line; do
          case $line in \#* | "") continue ;; esac
          export "$line"
        done <"$file"
        REPORTS=$out/$name report "$log"
      )
      ;;
    *.tcl)
      # The case's commands follow the top's SDC in one file.
      cat "$top_sdc" "$file" >"$out/$name.sdc"
      TOP_SDC=$out/$name.sdc REPORTS=$out/$name report "$log"
      ;;
    slice_spef_*.awk)
      spef=${SLICE_SPEF:-build/attribute_slice/final.spef}
      if [ "${PARASITICS:-spef}" != spef ] || [ ! -f "$spef" ]; then
        echo "case $name: NOT run, it edits the slice SPEF and PARASITICS is not spef"
        status=1
        continue
      fi
      awk -f "$file" "$spef" >"$out/$name.spef"
      SLICE_SPEF=$out/$name.spef REPORTS=$out/$name report "$log"
      ;;
    slice_netlist_*.awk)
      awk -f "$file" "${SLICE_NETLIST:-build/attribute_slice/final.v}" >"$out/$name.v"
      SLICE_NETLIST=$out/$name.v REPORTS=$out/$name report "$log"
      ;;
    *)
      continue
      ;;
  esac
  judge "$name" "$expect" $? "$log" "$clean"
done
exit $status
