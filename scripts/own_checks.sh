#!/bin/sh
# usage: own_checks.sh RECORD CHECK[:NEEDED]..
# Makes each check in turn and appends a line to RECORD with its result and
# its time. A check whose NEEDED check has no passing line in RECORD is not
# run, since it would read that check's missing or stale results, and counts
# as failed. Exits 1 when any check failed or was not run.
set -u
record=$1
shift
status=0
for entry in "$@"; do
  check=${entry%%:*}
  needed=${entry#*:}
  [ "$needed" = "$entry" ] && needed=
  start=$(date +%s)
  if [ -n "$needed" ] && ! grep -q "^$needed pass " "$record" 2>/dev/null; then
    result="not-run"
    echo "$check: not run, because $needed did not pass"
  elif ${MAKE:-make} --no-print-directory "$check"; then
    result="pass"
  else
    result="FAIL"
  fi
  [ "$result" = pass ] || status=1
  printf '%s %s %s s, from %s\n' "$check" "$result" "$(( $(date +%s) - start ))" "$(date -u -d @"$start" +%H:%M:%S)" >> "$record"
done
exit $status
