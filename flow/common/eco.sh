#!/bin/sh
# eco.sh COMMAND...
set -u

# The router can stop with DRT-1231 at a pin that the ECO did not touch. The stage then
# runs again with every pin named so far in ECO_CLEAR_PINS, at most three times.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
pins=""
for attempt in 1 2 3; do
  status=0
  ECO_CLEAR_PINS="$pins" "$@" > "$log" 2>&1 || status=$?
  cat "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  named=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log")
  if [ -z "$named" ]; then
    exit $status
  fi
  pins="$pins $named"
  echo "eco.sh: attempt $attempt stopped on DRT-1231 at" $named
done
exit 1
