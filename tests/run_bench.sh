#!/usr/bin/env bash
# ============================================================================
#  run_bench.sh                   builds and runs the testbench outside sign-off
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

entries=""
runs=""
period=""
simulator=""
extra=""
while getopts "e:r:p:s:x:" option; do
  case "$option" in
    e) entries="$OPTARG" ;;
    r) runs="$OPTARG" ;;
    p) period="$OPTARG" ;;
    s) simulator="$OPTARG" ;;
    x) extra="$OPTARG" ;;
    *) echo "usage: $0 [-e ROB_ENTRIES] [-r 'PLUSARGS;PLUSARGS'] [-p PERIOD_NS] [-s 'SIMULATOR --top'] [-x EXTRA_BENCH_TOP]" >&2; exit 2 ;;
  esac
done

# ----------------------------------------------------------------------------
#  Files and runs from design.json
# ----------------------------------------------------------------------------

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print($1)"
}
rtl_files=$(read_design "' '.join(d['files'])")
bench_files=$(read_design "' '.join(d['bench']['files'])")
bench_top=$(read_design "d['bench']['top']")
timescale=$(read_design "d['bench'].get('timescale') or '1ns/1ps'")
[ -n "$period" ] || period=$(read_design "d['clocks'][0]['period_ns']")

# -x takes the bench, files and runs of an [[extra_bench]] of the sign-off
# configuration instead of the testbench of design.json
if [ -n "$extra" ]; then
  read_extra() {
    python3 -c "
import sys, tomllib
benches = [b for b in tomllib.load(open('signoff/cmt.toml', 'rb')).get('extra_bench', []) if b['top'] == '$extra']
if len(benches) != 1:
    sys.exit('no single [[extra_bench]] with top $extra in signoff/cmt.toml')
b = benches[0]
print($1)"
  }
  bench_top=$(read_extra "b['top']")
  bench_files=$(read_extra "' '.join(b['files'])")
  timescale=$(read_extra "b.get('timescale') or '1ns/1ps'")
  [ -n "$runs" ] || runs=$(read_extra "';'.join(b['plusargs'])")
fi
[ -n "$runs" ] || runs=$(read_design "';'.join(d['bench']['plusargs'])")

build=build/bench/${entries:-default}${simulator:+_four_state}${extra:+_$extra}
mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
#  RTL copy with another ROB_ENTRIES default
# ----------------------------------------------------------------------------

if [ -n "$entries" ]; then
  mkdir -p "$build/rtl"
  sources=""
  for file in $rtl_files; do
    cp "$file" "$build/rtl/"
    sources="$sources $build/rtl/$(basename "$file")"
  done
  sed -i -E "s/(parameter +int +ROB_ENTRIES += *)[0-9]+/\1$entries/" "$build/rtl/cmt.sv"
  if ! grep -Eq "parameter +int +ROB_ENTRIES += *$entries\b" "$build/rtl/cmt.sv"; then
    echo "BENCH FAIL: could not set ROB_ENTRIES to $entries in the RTL copy" >&2
    exit 1
  fi
  rtl_files=$sources
fi

# ----------------------------------------------------------------------------
#  Clock gate cell model for direct runs
# ----------------------------------------------------------------------------

# Sign-off brings the kit cell; a run outside it needs a behavioural one.
cat > "$build/clock_gate_cell.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------

if [ -n "$simulator" ]; then
  # The four-state simulator reads the sources at each run. The time unit
  # comes first in the list, so it holds for every file after it.
  echo '`timescale '"$timescale" > "$build/timescale.sv"
  printf '%s\n' "$build/timescale.sv" "$build/clock_gate_cell.sv" $rtl_files $bench_files > "$build/sources.f"
  command="$simulator $bench_top -f $build/sources.f"
else
  verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir "$build/obj" -o bench -j 4 \
    "$build/clock_gate_cell.sv" $rtl_files $bench_files > "$build/logs/build.log" 2>&1 || {
      grep -m 5 "%Error" "$build/logs/build.log" >&2
      echo "BENCH FAIL: the bench does not build, see $build/logs/build.log" >&2
      exit 1
    }
  command="$build/obj/bench +verilator+seed+1"
fi

# ----------------------------------------------------------------------------
#  Runs, four at a time
# ----------------------------------------------------------------------------

IFS=';' read -ra run_list <<< "$runs"
start=$(date +%s.%N)
pids=()
names=()
for run in "${run_list[@]}"; do
  name=$(echo "$run" | sed -E 's/^\+//; s/ +\+/,/g; s/[^A-Za-z0-9=,_]/_/g')
  names+=("$name")
  $command $run "+period_ns=$period" > "$build/logs/run.$name.log" 2>&1 &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 0.2
  done
done

failed=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || true
  log="$build/logs/run.${names[$index]}.log"
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  cpu=$(sed -n -E 's/^- Verilator: cpu ([0-9.]+) s.*/\1/p' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-26s pass  %6s s  %s\n" "${names[$index]}" "${cpu:-?}" "$figures"
  else
    reason=$(grep -m 1 "BENCH FAIL" "$log" || echo "$last")
    printf "%-26s FAIL  %6s s  %s\n" "${names[$index]}" "${cpu:-?}" "$reason"
    failed=$((failed + 1))
  fi
done
end=$(date +%s.%N)
printf "%d runs, %d failed, %.1f s wall\n" "${#run_list[@]}" "$failed" "$(echo "$end - $start" | bc)"
[ "$failed" -eq 0 ]
