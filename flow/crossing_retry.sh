#!/bin/bash
# Brenta-SMI crossing ECO, patch step (flow/crossing_eco.py patch), with its retries
#
# The detailed router stops (DRT-1231) where it takes up a net around a marker and finds one of its
# pins without an access point. After such a try the pin goes in BUILD/objects/9_patch_destroy.txt,
# whose nets the next try routes again from scratch, at most TRIES times, as flow/trunk_retry.sh does
# for the trunk ECO. Any other failure ends it.
set -u
set -f  # the pin names carry escaped brackets
TRIES=4
list="$BUILD/objects/9_patch_destroy.txt"
: > "$list"
for try in $(seq 1 $TRIES); do
  log="$BUILD/logs/9_1_patch_try$try.log"
  echo "crossing_retry: try $try"
  openroad -python -no_splash -exit "$ROOT/flow/crossing_eco.py" patch > "$log" 2>&1
  status=$?
  grep "^crossing_eco patch:" "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "crossing_retry: try $try failed (exit $status) without DRT-1231; log $log"
    tail -n 20 "$log"
    exit 1
  fi
  for pin in $pins; do
    if grep -qxF "$pin" "$list"; then
      echo "crossing_retry: $pin had no access point again after its wire was taken off"
      exit 1
    fi
    echo "crossing_retry: $pin has no access point; its net's wire goes in the next try"
    echo "$pin" >> "$list"
  done
done
echo "crossing_retry: no clean route in $TRIES tries"
exit 1
