#!/bin/bash
set -eu
slice=attribute_slice
top=attribute_cache
readme=$HANDOFF/README.rst
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi

# SOURCES
source_of() {
  local file=$1 level=${1%%/*} run
  case $level in
    $slice) run="run $SLICE_RUN" ;;
    $top) run="run $TOP_RUN" ;;
  esac
  case $file in
    */$level.odb|*/$level.gds|*/$level.v|*/$level.spef)
      echo "$run, \`\`$FINAL/$level/final.${file##*.}\`\`" ;;
    $slice/*.lib|$slice/*.lef|$slice/*_clock_*.txt)
      echo "written from $run (final.odb, final.spef) by flow/abstract.tcl" ;;
    $top/*.lib|$top/*.lef|$top/*_clock_*.txt)
      echo "written from $run (final.odb, final.spef) and the slice's views of the same corner here by flow/abstract.tcl" ;;
    */abstract_*.log)
      echo "log of the view writing" ;;
    *.sha256)
      echo "digest of the view's inputs and command (flow/stage.sh)" ;;
    $slice/constraints/v*)
      version=${file#$slice/constraints/v}
      version=${version%%/*}
      mode=${file%.sdc}
      mode=${mode##*.}
      variable=SLICE_SDC_V$version
      for sdc in ${!variable}; do
        case $sdc in *.$mode.sdc) echo "version $version, \`\`$sdc\`\` at commit $commit" ;; esac
      done ;;
    $top/constraints/*)
      echo "\`\`constraints/${file##*/}\`\` at commit $commit" ;;
    flat_timing/*)
      echo "make flat-timing on run $SLICE_RUN (slice, once per instance) and run $TOP_RUN (top)" ;;
    *)
      echo "written by make handoff" ;;
  esac
}

# HEADER
{
  echo "Agrimony-LSC hand-off"
  echo "====================="
  echo
  echo "Written by \`\`make handoff\`\` at commit $commit on $(date -u '+%Y-%m-%d %H:%M') UTC,"
  echo "from the final views in \`\`$FINAL\`\`. The slice \`\`$slice\`\` comes from run $SLICE_RUN"
  echo "and the top \`\`$top\`\` from run $TOP_RUN (runs/runs.csv of the repository). The top holds"
  echo "four instances of this slice. How the chip places and connects it is in the repository's"
  echo "Chip integration notes."
  echo
  echo "The slice's constraints are handed over in version$( [ "$(echo $SLICE_SDC_VERSIONS | wc -w)" -gt 1 ] && echo s)"
  echo "$(echo $SLICE_SDC_VERSIONS | sed 's/ / and /g'), one folder each under $slice/constraints/."
  case " $SLICE_SDC_VERSIONS " in
    *" 2 "*) ;;
    *) echo "Version 2 ($SLICE_SDC_V2) did not exist at this commit." ;;
  esac
  echo "Every SDC sources the sign-off installation's /opt/signoff/sdc.tcl for its port delays, and"
  echo "the top's also source constraints/scan_ports.tcl, so they are read from the top's folder"
  echo "here or from the repository's root."
  echo

  # FLAT TIMING
  echo "Flat timing"
  echo "-----------"
  echo
  echo "Both levels timed flat with extracted parasitics, the slice's netlist once per instance,"
  echo "by scripts/flat_timing.tcl. Its checks as it reported them:"
  echo
  for log in "$HANDOFF"/flat_timing/flat_*.log; do
    tag=$(basename "$log" .log)
    tag=${tag#flat_}
    echo "- ${tag%_*} mode at ${tag#*_}: $(grep -E '^(ESTIMATE )?FLAT (PASS|FAIL)' "$log" | tail -1)"
    if grep -q '^FAIL ' "$log"; then
      echo
      grep -E '^FAIL ' "$log" | sed 's/^FAIL  *//; s/  */ /g; s/^/  - /'
      echo
    fi
  done
  echo

  # FILES
  echo "Files"
  echo "-----"
  echo
  (cd "$HANDOFF" && find . -type f ! -name README.rst | sed 's|^\./||' | sort) | while read -r file; do
    size=$(stat -c %s "$HANDOFF/$file" | sed ':a;s/\B[0-9]\{3\}\>/,&/;ta')
    digest=$(sha256sum "$HANDOFF/$file" | cut -c1-16)
    echo "- \`\`$file\`\` ($size bytes, sha256 $digest...): $(source_of "$file")"
  done
  echo

  # OPEN
  echo "Open at hand-off"
  echo "----------------"
  echo
  echo "The misses that signoff/pending lists at this commit, each with its figure and run:"
  echo
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    key=${line%%[[:space:]]*}
    text=$(echo "${line#"$key"}" | sed 's/^[[:space:]]*//')
    echo "- \`\`$key\`\`: $text"
  done < signoff/pending
} > "$readme"
