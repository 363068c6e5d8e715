#!/bin/sh
# Runs the floorplan check on each bad case of a level and expects it to fail on the named item.
set -u
level=$1
odb=$2
layer=$3
out=$4
mkdir -p "$out"
status=0
for case in tests/cases/floorplan/*.tcl; do
  name=$(basename "$case" .tcl)
  case "$name" in
    slice_*) [ "$level" = attribute_slice ] || continue ;;
    top_*) [ "$level" = attribute_cache ] || continue ;;
  esac
  expect=$(sed -n 's/^# expect: //p' "$case")
  ODB=$odb BAD_ODB=$out/$name.odb openroad -exit -no_init -no_splash "$case" >"$out/$name.make.log" 2>&1
  if ! LEVEL=$level ODB=$out/$name.odb ROUTING_LAYER=$layer \
      openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >"$out/$name.log" 2>&1 \
      && grep -q "^FAIL  $expect " "$out/$name.log"; then
    echo "case $name: failed on $expect as it must"
  else
    echo "case $name: NOT caught (see $out/$name.log)"
    status=1
  fi
done
exit $status
