#!/bin/sh
# Timed hand-off step

name=$1
logs=$2
shift 2
mkdir -p "$logs"
echo "handoff: $name"
start=$(date +%s%N)
if ! "$@" > "$logs/$name.log" 2>&1; then
  tail -20 "$logs/$name.log"
  echo "handoff: $name failed, see $logs/$name.log"
  exit 1
fi
echo "$name $(( ($(date +%s%N) - start) / 1000000 ))" > "$logs/$name.time"
