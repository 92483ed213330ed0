#!/bin/sh
# Stands in for make in the chain runner's tests: a step named fail-* fails,
# and every step writes its name with the time it started and ended.
shift
sleep 1
echo "$1 $(date +%s.%N)" >> "$CHAIN_TRACE"
case "$1" in
  fail-*) exit 2 ;;
esac
sleep 1
echo "$1 end $(date +%s.%N)" >> "$CHAIN_TRACE"
