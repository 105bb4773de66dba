#!/bin/sh
# usage: prove_lane_flags.sh OUTDIR
# Proves by induction that the lane's registered in-flight flags always equal
# the stage-tag compares they replaced, on a copy of the lane with the check
# of tb/checks/lane_flight_check.vh added. The same proof with the third
# stage's term left out of the check must then fail.
set -u
out=${1:?usage: prove_lane_flags.sh OUTDIR}
rm -rf "$out"
mkdir -p "$out"

python3 - rtl/stripe/stripe_lane.v tb/checks/lane_flight_check.vh "$out/lane_checked.v" <<'PY' || exit 1
import sys
lane = open(sys.argv[1]).read()
check = open(sys.argv[2]).read()
end = lane.rindex("endmodule")
open(sys.argv[3], "w").write(lane[:end] + check + lane[end:])
PY

prove() {
  cat > "$out/$1.ys" <<YS
read_verilog -sv -formal rtl/stripe/stripe_walker.v
read_verilog -sv -formal $2 $out/lane_checked.v
hierarchy -top stripe_lane
proc
chformal -lower
flatten
memory -nordff
memory_map
opt_clean
sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -seq 1 -maxsteps 4 -verify
YS
  timeout 1800 yosys -q -l "$out/$1.log" "$out/$1.ys" > /dev/null 2>&1
}

status=0
if prove flags "" && grep -q "Induction step proven: SUCCESS" "$out/flags.log"; then
  echo "lane flags: proven equal to the stage-tag compares ($(grep -o 'induction with length [0-9]*' "$out/flags.log" | tail -n 1))"
else
  echo "lane flags: proof FAILED or did not finish, see $out/flags.log"
  status=1
fi

if prove control -DLEAVE_OUT_S3; then
  echo "lane flags: negative control PROVEN, the check cannot fail"
  status=1
elif grep -q "proof did fail" "$out/control.log"; then
  echo "lane flags: negative control fails as it must (third stage left out of the check)"
else
  echo "lane flags: negative control did not finish, see $out/control.log"
  status=1
fi
exit $status
