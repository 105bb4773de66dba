#!/bin/sh
# inputs come from the environment that tools/equivalence.mk sets
set -eu

rm -rf "$RUN_DIR"
mkdir -p "$RUN_DIR/in"

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/
run=$(cd "$RUN_DIR" && pwd -P)
inputs=$run/in

# reference
reference_args=""
for parameter in $PARAMETERS; do
  reference_args="$reference_args -G $parameter"
done
for lib in $LIB_FILES; do
  reference_args="$reference_args --lib $lib"
done
for port in $REMOVE_PORTS; do
  reference_args="$reference_args --remove-port $port"
done
if ! $SYNTH_EXE ref --top "$DESIGN_NAME" $reference_args --threads "$THREADS" \
    --findings "$inputs/findings.txt" -o "$inputs/ref.v" $RTL_FILES > "$run/ref.log" 2>&1; then
  tail -20 "$run/ref.log"
  echo "equivalence: $DESIGN_NAME FAILS, the reference was not written"
  exit 1
fi

# candidate without the ports that the reference leaves out
if ! NETLIST_IN="$NETLIST" NETLIST_OUT="$inputs/net.v" \
    $PNR_EXE -no_init -no_splash -threads "$THREADS" -exit "$TOOLS_DIR/remove_ports.tcl" > "$run/net.log" 2>&1; then
  tail -20 "$run/net.log"
  echo "equivalence: $DESIGN_NAME FAILS, the candidate netlist was not written"
  exit 1
fi

# hints from the synthesis run
if [ ! -d "$STAGES_DIR" ]; then
  echo "equivalence: $DESIGN_NAME FAILS, no synthesis stages in $STAGES_DIR"
  exit 1
fi
cp -R "$STAGES_DIR" "$inputs/stages"

# unknowns in the reference
# where ref finds an x, an undriven net or a case without a full or parallel
# claim, the netlist may take any value there, as ref's help asks
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt" | sed 's/^/equivalence: reference finding: /'
fi

# job
liberty=""
for lib in $LIB_FILES; do
  liberty="$liberty${liberty:+, }'$lib'"
done
clocks=""
for clock in $CLOCKS; do
  clocks="$clocks${clocks:+, }'$clock'"
done
sed -e "s|@TOP@|$DESIGN_NAME|g" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|$WALL_S|" \
    -e "s|@THREADS@|$THREADS|" \
    "$TOOLS_DIR/job.yaml.in" > "$run/job.yaml"

# proof
# only exit 0 passes; 1 is a difference, 2 no answer (an undecided point or
# the budget), 3 to 5 a refused input or a tool fault
cd "$run"
start=$(date +%s)
status=0
timeout $((WALL_S + 300)) $EQUIV_EXE --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$(($(date +%s) - start))
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: $DESIGN_NAME FAILS, exit $status after $elapsed s ($run/eqcheck.out)"
  exit 1
fi
if ! grep -q '"verdict": *"EQUIVALENT"' report.json; then
  echo "equivalence: $DESIGN_NAME FAILS, exit 0 but no EQUIVALENT verdict in $run/report.json"
  exit 1
fi
echo "equivalence: $DESIGN_NAME passes in $elapsed s"
