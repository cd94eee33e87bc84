#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-$root/build/place/staysail_awb.odb}
chains=${2:-$root/build/place/staysail_awb.scan_chains.tsv}
order=${3:-${chains%.scan_chains.tsv}.scan_order.tsv}
build=${SCAN_BUILD:-$root/build/scan}
mkdir -p "$build"
export TMPDIR=/tmp
start=$(date +%s)

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$odb" "$chains" "$order"; do
  [ -f "$file" ] || fail "no file $file"
done
echo "database: $odb"
echo "chains:   $chains"

# CHAIN TABLE
# Every line must parse, and the order file must list as many flops per
# chain as the chain table.
rm -f "$build/chains.vh"
awk -F'\t' -v order="$order" -v include="$build/chains.vh" '
  NR == 1 {
    if ($0 != "chain\tdomain\tflops\tinverted\tfirst\tlast") { print "unexpected header: " $0; bad = 1 }
    next
  }
  NF != 6 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || ($4 != "yes" && $4 != "no") || $1 != NR - 2 {
    print "unparsed line " NR ": " $0; bad = 1; next
  }
  {
    length_of[$1] = $3
    printf "    chain_length[%d] = %d;\n    chain_inverted[%d] = %d;\n", $1, $3, $1, ($4 == "yes") > include
    if (($3 % 2 == 1) != ($4 == "yes")) { print "chain " $1 ": inversion does not match its length"; bad = 1 }
    count++
  }
  END {
    if (count != 16) { print "expected 16 chains, found " count + 0; bad = 1 }
    while ((getline line < order) > 0) {
      lines++
      split(line, field, "\t")
      if (lines == 1) continue
      if (field[1] !~ /^[0-9]+$/ || field[2] !~ /^[0-9]+$/) { print "unparsed order line " lines; bad = 1; continue }
      listed[field[1]]++
    }
    for (chain in length_of)
      if (listed[chain] != length_of[chain]) { print "chain " chain ": " listed[chain] " flops in the order file"; bad = 1 }
    exit bad
  }' "$chains" || fail "chain table"

# NETLIST
netlist=$build/staysail_awb.v
rm -f "$netlist"
SCAN_ODB=$odb SCAN_NETLIST=$netlist timeout 300 openroad -no_init -exit \
  "$root/tests/scan/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
  || { cat "$build/write_netlist.log"; fail "write_verilog"; }
[ -s "$netlist" ] || fail "empty netlist"

# One connection a port bit, from the port list of the netlist.
awk '
  /^module staysail_awb/ { inside = 1; sub(/^module staysail_awb *\(/, "") }
  inside {
    line = $0
    gsub(/[ ,;)]/, "", line)
    if (line != "") {
      name = line
      sub(/^\\/, "", name)
      ports[++count] = "    ." line " (" name ")"
    }
    if ($0 ~ /\);/) exit
  }
  END {
    for (i = 1; i <= count; i++)
      print ports[i] (i < count ? "," : "")
  }' "$netlist" > "$build/ports.vh"
grep -q -E '^ *\.\\?scan_out(\[15\])? ' "$build/ports.vh" || fail "no scan ports in the netlist"

# CELL MODELS
# Functions from the TT Liberty files of the three threshold flavours.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavour in RVT LVT SLVT; do
  for file in AO_${flavour}_TT_nldm_211120.lib.gz OA_${flavour}_TT_nldm_211120.lib.gz \
              INVBUF_${flavour}_TT_nldm_220122.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
              SEQ_${flavour}_TT_nldm_220123.lib; do
    [ -f "$lib/asap7sc7p5t_$file" ] || fail "no Liberty file asap7sc7p5t_$file"
    reads="$reads read_liberty -ignore_miss_func $lib/asap7sc7p5t_$file;"
  done
done
yosys -q -p "$reads write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { cat "$build/cells.log"; fail "cell models"; }

# COMPILE
rm -rf "$build/obj"
timeout 1500 verilator --binary --timing -j 4 --build-jobs 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-initial unique --x-assign unique \
  --top-module scan_tb --Mdir "$build/obj" -o scan_sim \
  -I"$build" \
  "$root/tests/scan/scan_tb.sv" \
  "$root/tests/scan/cell_models.v" \
  "$build/cells.v" \
  "$root"/rtl/models/*.v \
  "$netlist" \
  > "$build/compile.log" 2>&1 \
  || { tail -40 "$build/compile.log"; fail "verilator"; }
compiled=$(date +%s)

# SHIFT
# Flops start from random values, so nothing is seen before the pattern.
timeout 600 "$build/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+7 > "$build/scan.log" 2>&1
status=$?
finished=$(date +%s)
cat "$build/scan.log"
echo "time: $((compiled - start)) s to build, $((finished - compiled)) s to shift"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q '^RESULT PASS' "$build/scan.log" || fail "a chain did not deliver the pattern"
echo "PASS: every chain shifts its length with the expected polarity"
