#!/usr/bin/env bash
# Lint of the top-level RTL, then the top's unit test under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/top/unit}
jobs=${THREADS:-2}
here=tests/unit/top

fail() {
    echo "$1"
    echo "UNIT FAIL"
    exit 1
}

command -v verilator >/dev/null || fail "verilator is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "${kit[@]}"; do
    [ -f "$file" ] || fail "missing kit model $file"
done

cd "$root"
rtl=(rtl/top/*.v rtl/lib/tullow_sync.v rtl/lib/tullow_reset_sync.v rtl/lib/tullow_clock_gate.v rtl/lib/tullow_clamp.v)
mkdir -p "$out"

# Lint: any warning fails
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$here/lint.vlt" \
    "${rtl[@]}" "$here/tullow_channel_standin.v" "${kit[@]}" --top-module tullow_exc \
    > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; fail "lint failed"; }
echo "lint clean"

# Build and run
verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -Mdir "$out/obj" --top-module tullow_exc_tb \
    "$here/tullow_exc_tb.sv" "$here/tullow_channel_standin.v" "${rtl[@]}" "${kit[@]}" \
    > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "build failed"; }

timeout 600 "$out/obj/Vtullow_exc_tb" > "$out/unit.log" 2>&1 || true
cat "$out/unit.log"
[ "$(grep -v '^- ' "$out/unit.log" | grep -c '^ERROR')" -eq 0 ] || fail "errors in the run"
grep -q '^UNIT PASS$' "$out/unit.log" || fail "no pass line"
