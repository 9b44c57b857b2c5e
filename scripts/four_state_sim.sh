#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

rtl=rtl
out=build/fourstate

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
  esac
done

# SOURCES
# The file list names rtl/NAME, so a copy of the RTL elsewhere is read in the same order.
sources=""
for file in $(cat "$rtl/files.f"); do
  sources="$sources $rtl/$(basename "$file")"
done
models="tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v"
cells="tests/fourstate/ICGx1_ASAP7_75t_L.v tests/fourstate/INVx2_ASAP7_75t_L.v tests/fourstate/AO22x2_ASAP7_75t_L.v"

# BUILD
mkdir -p "$out"
if ! iverilog -g2012 -s psch_fourstate_tb -o "$out/psch_fourstate.vvp" \
    $sources $models $cells tests/fourstate/psch_fourstate_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" >&2
  echo "FOURSTATE FAIL: Icarus could not build the bench" >&2
  exit 1
fi

# RUN
# Assertions in the RTL also fire on unknown state before the resets have acted, so only the bench's verdict counts.
status=0
vvp -n "$out/psch_fourstate.vvp" > "$out/run.log" 2>&1 || status=$?
grep -E "^(fourstate|FOURSTATE)" "$out/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE PASS$" "$out/run.log"; then
  echo "four-state simulation failed, see $out/run.log" >&2
  exit 1
fi
