#!/bin/bash
# GHASH unit testbench for each digit width. RTL=DIR runs it on another copy of the RTL.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/ghash/unit}
digits=${DIGITS:-16 32 64}
sources="$rtl/tlsrx_pkg.sv $rtl/tlsrx_ghash_clmul.sv $rtl/tlsrx_ghash_reduce.sv $rtl/tlsrx_ghash.sv"

mkdir -p "$build"
failed=""
for digit in $digits; do
  sim=$build/digit$digit
  rm -rf "$sim"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module tlsrx_ghash_tb \
       -GDIGIT=$digit --Mdir "$sim" -o tb $sources "$here/tlsrx_ghash_tb.sv" \
       > "$build/verilator$digit.log" 2>&1; then
    echo "FAIL tlsrx_ghash DIGIT=$digit: build failed, see $build/verilator$digit.log"
    failed="$failed $digit"
    continue
  fi
  "$sim/tb" +seed=${SEED:-1} > "$build/sim$digit.log" 2>&1
  grep -E '^(ERROR|PASS|FAIL|tlsrx_ghash|[0-9]+ blocks back)' "$build/sim$digit.log" | head -12
  if ! grep -q '^PASS' "$build/sim$digit.log"; then
    failed="$failed $digit"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL: GHASH unit testbench, DIGIT$failed"
  exit 1
fi
echo "PASS: GHASH unit testbench, DIGIT $digits"
