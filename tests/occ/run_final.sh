#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-}
spef=${2:-}
netlist=${3:-}
build=${OCC_BUILD:-$root/build/occ_final}
corners=${OCC_CORNERS:-SS FF}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
export TMPDIR=/tmp
start=$(date +%s)

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$odb" "$spef" "$netlist"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "no file '$file'"
done
[ -d "$models" ] || fail "no cell models in $models"
echo "database: $odb"
echo "parasitics: $spef"
echo "netlist: $netlist"
cd "$root"

# The slow corner takes the late column of its SDF, the fast corner the
# early one.
declare -A column=([SS]=max [FF]=min)

# A pulse must start between 1 ps and 250 ps after its source edge. The
# floor fails a run whose delays were not applied.
latency="+latency_floor_ps=1 +latency_limit_ps=250"

status=0
summary=()
for corner in $corners; do
  [ -n "${column[$corner]:-}" ] || fail "no SDF column for corner $corner"
  out=$build/$corner
  rm -rf "$out"
  mkdir -p "$out"

  # DELAYS
  FLOW_CORNER=$corner FLOW_INPUT_ODB=$odb FLOW_SPEF=$spef OCC_THREADS=4 OCC_OUTPUT_DIR=$out \
    timeout 1200 openroad -no_init -no_splash -exit tests/occ/write_sdf.tcl > "$out/write_sdf.log" 2>&1
  sdf_status=$?
  grep -E '^(core|host) controller|^SDF written|ERROR' "$out/write_sdf.log" | sed "s/^/$corner: /"
  [ $sdf_status -eq 0 ] || fail "SDF session at $corner exited with $sdf_status"
  ! grep -q '\[ERROR' "$out/write_sdf.log" || fail "SDF session at $corner reported an error"
  ! grep -q 'WARNING STA-.*\.spef' "$out/write_sdf.log" || fail "parasitics at $corner do not match the database"
  [ -s "$out/staysail_awb.sdf" ] || fail "no SDF at $corner"

  # NETLISTS
  python3 tests/occ/annotate.py --cones "$out/cones.tsv" --sdf "$out/staysail_awb.sdf" \
    --netlist "$netlist" --models "$models" --column "${column[$corner]}" --output "$out" \
    > "$out/annotate.log" 2>&1
  annotate_status=$?
  sed "s/^/$corner: /" "$out/annotate.log"
  [ $annotate_status -eq 0 ] || fail "controller netlists at $corner"

  # SIMULATE EACH CONTROLLER
  # The kit file is read for its primitives alone.
  for domain in core:1111 host:1000; do
    name=${domain%%:*}
    period_ps=${domain##*:}
    log=$out/occ_$name.log
    if ! iverilog -gspecify -o "$out/$name.vvp" -s occ_tb tests/occ/occ_tb.v "$out/$name.v" \
        -l "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/compile_$name.log" 2>&1; then
      cat "$out/compile_$name.log"
      fail "compile of the $name controller at $corner"
    fi
    # Any message but the one on timing checks may mean a path lost its delay.
    if grep -v 'Timing checks are not supported' "$out/compile_$name.log" | grep -q .; then
      cat "$out/compile_$name.log"
      fail "unexpected compiler message for the $name controller at $corner"
    fi
    timeout 300 vvp -n "$out/$name.vvp" "+func_period_ps=$period_ps" $latency > "$log" 2>&1
    sed "s/^/$corner $name: /" "$log"
    entering=$(sed -n 's/^entering shift, .*shortest high \([0-9.]*\) ns.*/\1/p' "$log")
    leaving=$(sed -n 's/^leaving shift, .*shortest high \([0-9.]*\) ns.*/\1/p' "$log")
    pulses=$(sed -n 's/^pulses per trigger: *\(.*\) (.*/\1/p' "$log")
    if grep -q '^RESULT PASS' "$log"; then
      result=PASS
    else
      result=FAIL
      status=1
    fi
    echo "$result: $name controller at $corner, functional period $period_ps ps"
    summary+=("$(printf '%-6s %-5s %-14s %-9s %-9s %s' "$corner" "$name" "${pulses:-none}" \
      "${entering:-none}" "${leaving:-none}" "$result")")
  done
done

# SUMMARY
echo
printf '%-6s %-5s %-14s %-9s %-9s %s\n' corner occ "pulses" "enter ns" "leave ns" result
printf '%s\n' "${summary[@]}"
echo "time: $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "FAIL: a controller of the final netlist failed the controller simulation"
  exit 1
fi
echo "PASS: both controllers of the final netlist at $corners"
