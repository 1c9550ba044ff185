#!/bin/sh
# One bench run: bench_run.sh BINARY LOG NAME SECONDS PLUSARGS...
# A run passes when it exits 0, its last line ahead of Verilator's own report
# is BENCH PASS and it prints no failure. A missing binary, a crash or a
# time-out fails.

binary=$1
log=$2
name=$3
limit=$4
shift 4

start=$(date +%s%N)
timeout "$limit" "$binary" "$@" > "$log" 2>&1
code=$?
ms=$(( ($(date +%s%N) - start) / 1000000 ))

if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "%-24s pass  %6d ms\n" "$name" $ms
else
    printf "%-24s FAIL  %6d ms (exit %s, see %s)\n" "$name" $ms $code "$log"
    exit 1
fi
