#!/bin/sh
# Runs the floorplan check on each bad case of a level and expects it to fail on the named item.
# Arguments: level, placed database, routing layer, output folder, chain file.
set -u
level=$1
odb=$2
layer=$3
out=$4
mkdir -p "$out"
status=0
chains=${5:-}
for case in tests/cases/floorplan/*.tcl tests/cases/floorplan/*.awk; do
  name=$(basename "$case"); name=${name%.*}
  case "$name" in
    slice_*) [ "$level" = attribute_slice ] || continue ;;
    top_*) [ "$level" = attribute_cache ] || continue ;;
  esac
  expect=$(sed -n 's/^# expect: //p' "$case")
  bad_odb=$out/$name.odb
  bad_chains=$chains
  case "$case" in
    *.tcl) ODB=$odb BAD_ODB=$bad_odb openroad -exit -no_init -no_splash "$case" >"$out/$name.make.log" 2>&1 ;;
    *.awk) bad_odb=$odb; bad_chains=$out/$name.chains; awk -f "$case" "$chains" >"$bad_chains" ;;
  esac
  if ! LEVEL=$level ODB=$bad_odb ROUTING_LAYER=$layer CHAINS=$bad_chains \
      openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >"$out/$name.log" 2>&1 \
      && grep -q "^FAIL  $expect " "$out/$name.log"; then
    echo "case $name: failed on $expect as it must"
  else
    echo "case $name: NOT caught (see $out/$name.log)"
    status=1
  fi
done
exit $status
