#!/bin/sh
# usage: tb/checks/power_up_starts.sh BENCH [COUNT], from the project's root, with BENCH the
# top's bench as Verilator built it (--x-initial unique)

bench=$1
count=${2:-200}
failed=0
if [ ! -x "$bench" ]; then
  echo "power-up starts: FAIL, no bench at $bench"
  exit 1
fi

# every flop and clock gate latch starts from the seed's random values
seed=1
while [ "$seed" -le "$count" ]; do
  if ! "$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test=power_up +period_ns=1.25 2>&1 |
       grep -q '^BENCH PASS$'; then
    echo "power-up starts: seed $seed fails"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

echo "power-up starts: $((count - failed)) of $count pass"
[ "$failed" -eq 0 ]
