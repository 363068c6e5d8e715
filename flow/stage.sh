#!/bin/sh
# Runs one stage unless its output exists and its inputs hash as they did last time.
# Usage: flow/stage.sh OUTPUT LOG "INPUT..." COMMAND...
set -e
output=$1
log=$2
inputs=$3
shift 3

stamp=$output.sha256
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage: $output needs $input, which does not exist" >&2
    exit 1
  fi
done
# Contents and the command count, not names or dates: a copy of a run into another folder
# stays up to date.
folder=$(dirname "$output")
command=$(echo "$*" | sed "s|$folder|OUT|g")
digest=$( (sha256sum $inputs | cut -d' ' -f1; echo "$command") | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage: $output is up to date"
  exit 0
fi

if [ -n "$STAGE_DRY_RUN" ]; then
  echo "stage: $output would be made"
  exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$stamp"
echo "stage: $output ($log)"
if ! "$@" > "$log" 2>&1; then
  echo "stage: $output failed, the end of $log:" >&2
  grep -v 'STA-1212' "$log" | tail -n 20 >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "stage: $output was not written, see $log" >&2
  exit 1
fi
echo "$digest" > "$stamp"
