#!/bin/sh
# usage: tools/port_check.sh OUTDIR [THREADS]
# every bench run of the top with the stripe port monitor bound to the four stripes,
# then the monitor's own test of each rule on a bad input
set -u

out=${1:?usage: tools/port_check.sh OUTDIR [THREADS]}
threads=${2:-4}
rm -rf "$out"
mkdir -p "$out/logs"

files=$(python3 -c '
import json
design = json.load(open("designs/clu_top.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
runs=$(python3 -c '
import json
print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("designs/clu_top.json"))["bench"]["plusargs"]))')

# kit cell models for the clock gates and clock muxes behind the RTL's wrappers
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
tclsh scripts/cell_models.tcl "$out/cells.v" "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v || exit 1

status=0
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --top-module clu_tb -o bench \
  -j "$threads" --build-jobs "$threads" -Itb -Irtl/common -Irtl/stripe -Irtl/top \
  "$out/cells.v" rtl/models/*.v $files tb/checks/stripe_port_monitor.sv tb/checks/stripe_port_bind.sv \
  > "$out/build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  echo "port check: bench build failed, see $out/build.log"
  exit 1
fi

for run in $runs; do echo "$run"; done | xargs -P "$threads" -I RUN sh -c \
  "timeout 300 $out/obj/bench +verilator+seed+1 +test=RUN +period_ns=1.25 > $out/logs/RUN.log 2>&1"

failed=0
for run in $runs; do
  log="$out/logs/$run.log"
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  passes=$(grep -c '^PORT MONITOR PASS' "$log")
  rules=$(grep -h 'port rule: ' "$log" | sed 's/.*port rule: //; s/: .*//' | sort | uniq -c | sed 's/^ *\([0-9]*\) \(.*\)/\2 (\1 lines)/' | paste -sd ';' -)
  if [ "$bench" = "BENCH PASS" ] && [ "$passes" -eq 4 ]; then
    echo "port check: $run passes"
  else
    failed=$((failed + 1))
    echo "port check: $run FAILS (${bench:-no bench verdict}, $passes of 4 stripes pass) $rules"
  fi
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/self" \
  --top-module stripe_port_monitor_tb -o self_test -j "$threads" \
  tb/checks/stripe_port_monitor.sv tb/checks/stripe_port_monitor_tb.sv > "$out/self_build.log" 2>&1
"$out/self/self_test" > "$out/self_test.log" 2>&1
grep -h '^MISSED\|^SELF TEST' "$out/self_test.log" || echo "port check: self test printed no verdict"
grep -q '^SELF TEST PASS' "$out/self_test.log" || failed=$((failed + 1))

echo "port check: $failed of $(($(echo $runs | wc -w) + 1)) failed"
[ $failed -eq 0 ]
