#!/bin/bash
# Usage: scripts/scan_shift.sh LEVEL [NETLIST [CHAIN_FILE]]
# LEVEL is attribute_slice or attribute_cache. NETLIST may also be a database. The defaults
# are build/LEVEL/5_scan.v and build/LEVEL/scan_chains.txt. The top is simulated with the
# slice's own stitched netlist (SLICE_NETLIST, default build/attribute_slice/5_scan.v), so
# its chains pass through the slices.
set -euo pipefail

level=${1:?usage: scripts/scan_shift.sh LEVEL [NETLIST [CHAIN_FILE]]}
build=${B:-build}
netlist=${2:-$build/$level/5_scan.v}
chains=${3:-$build/$level/scan_chains.txt}
slice_netlist=${SLICE_NETLIST:-$build/attribute_slice/5_scan.v}
work=${SCAN_WORK:-$build/scan/sim_$level}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "$file does not exist"
done
sources=()
if [ "$level" = attribute_cache ]; then
  [ -f "$slice_netlist" ] || fail "$slice_netlist does not exist"
  sources+=("$slice_netlist")
fi
mkdir -p "$work"

# A database is written out as a netlist first.
if [[ "$netlist" == *.odb ]]; then
  echo "read_db $netlist" > "$work/write_netlist.tcl"
  echo "write_verilog $work/netlist.v" >> "$work/write_netlist.tcl"
  openroad -exit -no_init -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "cannot write a netlist from $netlist, see $work/write_netlist.log"
  netlist=$work/netlist.v
fi

# CELL MODELS
# From the kit's Liberty, both flavours. read_liberty leaves the clock gate empty, so the
# project's own model replaces it.
cells=$build/scan/cells/cells.v
if [ ! -s "$cells" ]; then
  mkdir -p "$(dirname "$cells")"
  {
    for vt in LVT SLVT; do
      for group in AO INVBUF OA SIMPLE; do
        echo "read_liberty -ignore_miss_func $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)"
      done
      echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    done
    echo "delete ICG*"
    echo "write_verilog -noattr $cells.tmp"
  } > "$(dirname "$cells")/cells.ys"
  yosys -q "$(dirname "$cells")/cells.ys" > "$(dirname "$cells")/cells.log" 2>&1 || fail "cell models, see $(dirname "$cells")/cells.log"
  mv "$cells.tmp" "$cells"
fi
modelled=$(sed -n 's/^module \(ICG[A-Za-z0-9_]*\) .*/\1/p' sim/ICGx1_ASAP7_75t_L.sv sim/ICG_sizes_ASAP7_75t_L.sv)
others=$(grep -ho 'ICG[A-Za-z0-9_]*' "$netlist" "${sources[@]}" | sort -u | grep -vxF "$modelled" || true)
[ -z "$others" ] || fail "no model for $others"

# Taps and other cells without pins get empty modules.
sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$netlist" "${sources[@]}" | sort -u |
  awk '{ print "module " $1 "; endmodule" }' > "$work/empty_cells.v"

# DUT WRAPPER
# Clocks and scan ports are passed through. Resets are held inactive and every other input
# low, since shifting ignores them.
awk -v level="$level" '
  $1 == "module" && $2 == level { inside = 1; next }
  inside && /^ *(input|output)/ {
    sub(/;$/, "")
    name = $NF
    width = ($2 ~ /^\[/) ? $2 : ""
    if ($1 == "input") {
      if (name ~ /^clk_/ || name == "scan_en" || name == "scan_in") value = name
      else if (name ~ /^rst_.*_n$/) value = "1'\''b1"
      else value = "'\''0"
    } else {
      value = (name == "scan_out") ? name : ""
    }
    if (name == "scan_in") ports = width
    pins = pins sprintf("%s    .%s(%s)", (pins == "" ? "" : ",\n"), name, value)
  }
  inside && /^endmodule/ { exit }
  END {
    if (pins == "" || ports == "") exit 1
    print "module scan_dut ("
    print "  input  logic clk_core,"
    print "  input  logic clk_ring,"
    print "  input  logic scan_en,"
    print "  input  logic " ports " scan_in,"
    print "  output logic " ports " scan_out"
    print ");"
    print "  " level " dut ("
    print pins
    print "  );"
    print "endmodule"
  }' "$netlist" > "$work/scan_dut.sv" || fail "no module $level with scan ports in $netlist"
ports=$(sed -n 's/.*logic \[\([0-9]*\):0\] scan_in,/\1/p' "$work/scan_dut.sv")
ports=$((ports + 1))

# BUILD AND RUN
verilator --binary --timing -j 2 -O1 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -DSCAN_PORTS=$ports --Mdir "$work/obj" \
  "$cells" "$work/empty_cells.v" sim/ICGx1_ASAP7_75t_L.sv sim/ICG_sizes_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv \
  "${sources[@]}" "$netlist" "$work/scan_dut.sv" tests/scan/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }
status=0
"$work/obj/Vscan_shift_tb" +chains="$chains" > "$work/run.log" 2>&1 || status=$?
grep '^scan:' "$work/run.log" || true
verdict=$(grep '^SCAN ' "$work/run.log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
