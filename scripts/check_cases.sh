#!/bin/sh
# Runs the bad cases of tests/cases/checks/ and expects each to fail on its named item, where the
# same check on the clean inputs does not. CASES narrows the run to matching file names.
# Inputs from the environment: OUT, SLICE_ODB, TOP_ODB, COMMIT_REPORT, and for the flat cases the
# settings of scripts/flat_timing.tcl (CORNER, MODE, PARASITICS, TOP_NETLIST, SLICE_SPEF, ...).
set -u
out=${OUT:-build/checks/cases}
pattern=${CASES:-*}
mkdir -p "$out"
status=0

# FLOORPLAN, TARGETS AND FLAT TIMING
floorplan() {
  case $1 in
    attribute_slice) layer=M6 ;;
    *) layer=M7 ;;
  esac
  LEVEL=$1 ODB=$2 ROUTING_LAYER=$layer openroad -exit -no_init -no_splash -threads 2 \
    scripts/check_floorplan.tcl >"$3" 2>&1
}

targets() {
  python3 scripts/check_targets.py >"$1" 2>&1
}

flat() {
  sta -no_splash -exit scripts/flat_timing.tcl >"$1" 2>&1
}

# A case counts when the check exits non-zero with a FAIL line that matches, and the clean run
# has no such line.
judge() {
  name=$1 expect=$2 code=$3 log=$4 clean=$5
  if [ "$code" -ne 0 ] && grep -Eq "^FAIL  $expect" "$log"; then
    if grep -Eq "^FAIL  $expect" "$clean"; then
      echo "case $name: NOT shown, the clean run fails on '$expect' too (see $clean)"
      status=1
    else
      echo "case $name: failed on '$expect' as it must"
    fi
  else
    echo "case $name: NOT caught (see $log)"
    status=1
  fi
}

missing() {
  echo "case $1: NOT run, $2 is not given"
  status=1
}

# CLEAN RUNS
clean_run() {
  log=$out/clean_$1.log
  if [ ! -f "$log" ]; then
    case $1 in
      attribute_slice) floorplan attribute_slice "$SLICE_ODB" "$log" ;;
      attribute_cache) floorplan attribute_cache "$TOP_ODB" "$log" ;;
      targets) targets "$log" ;;
      flat) REPORTS=$out/clean flat "$log" ;;
    esac
  fi
  echo "$log"
}

# CASES
for file in tests/cases/checks/$pattern; do
  [ -f "$file" ] || continue
  base=$(basename "$file")
  name=${base%.*}
  case $base in
    slice_*.tcl | top_*.tcl)
      case $name in
        slice_*) level=attribute_slice odb=${SLICE_ODB:-} variable=SLICE_ODB ;;
        *) level=attribute_cache odb=${TOP_ODB:-} variable=TOP_ODB ;;
      esac
      if [ -z "$odb" ]; then missing "$name" $variable; continue; fi
      expect=$(sed -n 's/^# expect: //p' "$file")
      ODB=$odb BAD_ODB=$out/$name.odb openroad -exit -no_init -no_splash "$file" >"$out/$name.edit.log" 2>&1
      clean=$(clean_run $level)
      floorplan $level "$out/$name.odb" "$out/$name.log"
      judge "$name" "$expect" $? "$out/$name.log" "$clean"
      rm -f "$out/$name.odb"
      ;;
    ir_*.json)
      expect=$(python3 -c 'import json, sys
case = json.load(open(sys.argv[1]))
for part, path in (("slice", sys.argv[2]), ("top", sys.argv[3])):
    json.dump(case[part], open(path, "w"), indent=1)
print(case["expect"])' "$file" "$out/$name.slice.json" "$out/$name.top.json")
      clean=$(clean_run targets)
      SLICE_REPORT=$out/$name.slice.json TOP_REPORT=$out/$name.top.json targets "$out/$name.log"
      judge "$name" "$expect" $? "$out/$name.log" "$clean"
      ;;
    commit_*.awk)
      if [ -z "${COMMIT_REPORT:-}" ]; then missing "$name" COMMIT_REPORT; continue; fi
      expect=$(sed -n 's/^# expect: //p' "$file")
      awk -f "$file" "$COMMIT_REPORT" >"$out/$name.rpt"
      clean=$(clean_run targets)
      COMMIT_REPORT=$out/$name.rpt targets "$out/$name.log"
      judge "$name" "$expect" $? "$out/$name.log" "$clean"
      ;;
    flat_*)
      if [ -z "${TOP_NETLIST:-}" ]; then missing "$name" TOP_NETLIST; continue; fi
      expect=$(sed -n 's/^# expect: //p' "$file")
      clean=$(clean_run flat)
      case $base in
        *.env)
          (
            while IFS= read -r line; do
              case $line in \#* | "") continue ;; esac
              export "$line"
            done <"$file"
            REPORTS=$out/$name flat "$out/$name.log"
          )
          ;;
        *.awk)
          # A case edits the slice's SPEF unless it names the top's on a '# spef: top' line.
          if [ "${PARASITICS:-spef}" != spef ]; then missing "$name" SPEF; continue; fi
          if grep -q '^# spef: top' "$file"; then
            awk -f "$file" "$TOP_SPEF" >"$out/$name.spef"
            TOP_SPEF=$out/$name.spef REPORTS=$out/$name flat "$out/$name.log"
          else
            awk -f "$file" "$SLICE_SPEF" >"$out/$name.spef"
            SLICE_SPEF=$out/$name.spef REPORTS=$out/$name flat "$out/$name.log"
          fi
          code=$?
          rm -f "$out/$name.spef"
          (exit $code)
          ;;
        *.sed)
          sed -f "$file" "${SLICE_SDC:-constraints/attribute_slice.${MODE:-func}.sdc}" >"$out/$name.sdc"
          SLICE_SDC=$out/$name.sdc REPORTS=$out/$name flat "$out/$name.log"
          ;;
      esac
      judge "$name" "$expect" $? "$out/$name.log" "$clean"
      ;;
  esac
done
exit $status
