#!/bin/sh
# usage: tools/enable_rates.sh OUTDIR [THREADS]
# SRAM enable rates over the full-load window of the workload run on the RTL
set -e

out=${1:?usage: tools/enable_rates.sh OUTDIR [THREADS]}
threads=${2:-4}
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/clu_top.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/clu_top.json"))["bench"]["files"]))')

# kit cell models for the clock gates and clock muxes behind the RTL's wrappers
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
tclsh scripts/cell_models.tcl "$out/cells.v" "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v

status=0
poppy sim --threads "$threads" --timescale 1ns/1ps -I tb -I rtl/common -I rtl/stripe -I rtl/top \
  --top clu_tb --top enable_trace \
  "$out/cells.v" rtl/models/*.v $rtl $bench tb/checks/enable_trace.sv \
  +test=workload +activity +enable_trace="$out/enables.txt" \
  > "$out/sim.log" 2>&1 || status=$?

tclsh scripts/enable_rates.tcl "$out/sim.log" "$status" "$out/enables.txt"
