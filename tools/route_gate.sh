#!/bin/bash
# Detailed routing starts only from a global route with no gcell edge short
# of tracks and with setup nearly met. The router's last overflow line also
# gives the tracks used over its adjusted capacity, which is printed as well.
# $1 global-route log, $2 stage figures, $3 longest setup miss in ps
log=$1
figures=$2
limit=$3

last=$(grep 'GRT-9038' "$log" | tail -1)
over=$(echo "$last" | sed -n 's/.*Overflow: \([0-9]*\) tracks.*/\1/p')
short=$(echo "$last" | sed -n 's/.* \([0-9]*\) edges short of tracks.*/\1/p')
setup=$(awk '$1 == "slack" { print $4 }' "$figures" | sort -g | head -1)
echo "global route: ${short:-unknown} edges short of tracks, ${over:-unknown} tracks over adjusted capacity, worst setup slack ${setup:-unknown} ps"

if [ -z "$short" ] || [ "$short" != 0 ]; then
  echo "global route: overflow must be 0 before detailed routing"
  exit 1
fi
if [ -z "$setup" ] || ! awk -v slack="$setup" -v limit="$limit" 'BEGIN { exit !(slack >= -limit) }'; then
  echo "global route: setup misses by more than $limit ps"
  exit 1
fi
