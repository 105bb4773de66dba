#!/bin/bash
# usage: scripts/mutant_draw_runs.sh BENCH OUTDIR THREADS NUMBER...
# runs sign-off's mutant bench of the stripe for each mutant number outside sign-off, shortest runs
# first, and stops a mutant at its first catch. A run that fails without a mutant counts only for
# an error beyond the port rule that the RTL itself breaks (MERGE done with pair credits out).
set -u

bench=${1:?usage: scripts/mutant_draw_runs.sh BENCH OUTDIR THREADS NUMBER...}
out=${2:?}
threads=${3:?}
shift 3
runs="gates reset_both reset_lite table registers workload reset_core cases seams budget random streams"
mkdir -p "$out"

verdict() {
  number=$1
  for run in $runs; do
    log="$out/$number.$run.log"
    timeout 60 "$bench" +verilator+seed+1 +verilator+rand+reset+1 +test=$run +period_ns=1.25 \
      +signoff_mutant=$number > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      echo "$number caught $run hung"
      return
    fi
    last=$(grep -v '^%Error\|^Aborting\|^- ' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] && continue
    counts=$(grep '^errors: bench' "$log" | tail -n 1)
    others=$(grep -h 'port rule: ' "$log" | sed 's/.*port rule: //; s/: .*//' | grep -v '^MERGE done with seam pair credits out$' | sort -u | paste -sd ';' -)
    if [ -z "$counts" ] || [ "$counts" != "errors: bench 0, result stream 0, register port 0" ] || [ -n "$others" ]; then
      echo "$number caught $run ${counts:-no verdict} ${others}"
      return
    fi
  done
  echo "$number survived"
}

export bench out runs
export -f verdict
printf '%s\n' "$@" | xargs -P "$threads" -I NUMBER bash -c 'verdict NUMBER > "$out/NUMBER.verdict"'
cat "$out"/*.verdict | sort -n
