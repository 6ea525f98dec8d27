#!/bin/bash
# Brenta-SMI trunk ECO, clean or corners step (flow/trunk_eco.py clean|corners), with its retries
#
# The detailed router stops (DRT-1231) where it takes up a net around a marker and finds one of its
# pins without an access point; its wire is then taken off and the net routed again, as the closing
# notes for ECOs on this kit advise. This runs the step, and after a try that stopped so, adds the pin
# to BUILD/objects/8_<step>_destroy.txt and runs it again, at most TRIES times. Any other failure ends it.
#   flow/trunk_retry.sh clean|corners   (environment as for flow/trunk_eco.py)
set -u
set -f  # no pathname expansion: the pin names carry escaped brackets, which bash would otherwise strip
TRIES=4
step=$1
case "$step" in clean|corners) ;; *) echo "trunk_retry: step '$step' is not clean or corners"; exit 1;; esac
list="$BUILD/objects/8_${step}_destroy.txt"
: > "$list"
for try in $(seq 1 $TRIES); do
  log="$BUILD/logs/8_1_${step}_try$try.log"
  echo "trunk_retry $step: try $try"
  openroad -python -no_splash -exit "$ROOT/flow/trunk_eco.py" "$step" > "$log" 2>&1
  status=$?
  grep "^trunk_eco $step:" "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  # the pin's name as the log writes it, escapes kept, as the database names it
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "trunk_retry $step: try $try failed (exit $status) without DRT-1231; log $log"
    tail -n 20 "$log"
    exit 1
  fi
  for pin in $pins; do
    if grep -qxF "$pin" "$list"; then
      echo "trunk_retry $step: $pin had no access point again after its wire was taken off"
      exit 1
    fi
    echo "trunk_retry $step: $pin has no access point; its net's wire goes in the next try"
    echo "$pin" >> "$list"
  done
done
echo "trunk_retry $step: no clean route in $TRIES tries"
exit 1
