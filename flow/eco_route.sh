#!/usr/bin/env bash
# Routes the ECO. A pin that the router cannot reach (DRT-1231) stops it; its cell's nets are then
# routed again with the changed ones, up to three times.
set -u
eco=$ECO_DIR
logs=$eco/logs
mkdir -p $logs
rm -f $eco/access_cells.txt

for attempt in 1 2 3; do
  if openroad -threads ${ECO_THREADS:-8} -no_init -exit -log $logs/eco_route_$attempt.log flow/eco_route.tcl \
      > $logs/eco_route_$attempt.out 2>&1; then
    echo "eco_route: routed in attempt $attempt"
    exit 0
  fi
  pins=$(grep -ho 'DRT-1231\] Pin [^ ]* does not have access point' $logs/eco_route_$attempt.log $logs/eco_route_$attempt.out \
    | sed 's/.*Pin \([^ ]*\) does not.*/\1/' | sort -u)
  if [ -z "$pins" ]; then
    echo "eco_route: attempt $attempt failed without DRT-1231, see $logs/eco_route_$attempt.out"
    tail -5 $logs/eco_route_$attempt.out
    exit 1
  fi
  for pin in $pins; do
    echo "eco_route: attempt $attempt, no access to $pin"
    echo "${pin%/*}" >> $eco/access_cells.txt
  done
done
echo "eco_route: not routed in three attempts"
exit 1
