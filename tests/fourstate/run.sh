#!/bin/bash
# Four-state simulation of the RTL in Icarus, one verdict line
# usage: tests/fourstate/run.sh [RTL_DIR [LOG]]
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
log=${2:-build/fourstate/fourstate.log}
image=${log%.log}.vvp
limit=${FOURSTATE_TIMEOUT:-60}

mkdir -p "$(dirname "$log")"
rm -f "$image"
trap 'rm -f "$image"' EXIT

fail() {
  echo "fourstate: FAIL $1 ($log)"
  exit 1
}

# The Icarus in /usr/bin is too old for this RTL, so we ask for 13 or later.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "iverilog on PATH is '$(command -v iverilog)', version '${version:-none}'" > "$log"
  fail "Icarus Verilog 13 or later is not on PATH"
fi
[ -f "$rtl/iommu_pkg.sv" ] || { echo "no $rtl/iommu_pkg.sv" > "$log"; fail "no RTL in $rtl"; }

# compile
sources=(tb/cells/ICGx1_ASAP7_75t_L.sv "$rtl"/macros/*.sv "$rtl/iommu_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" != "$rtl/iommu_pkg.sv" ] && sources+=("$file")
done
sources+=(tests/fourstate/fourstate_tb.sv)

echo "compile: iverilog -g2012 -gno-assertions ${sources[*]}" > "$log"
timeout "$limit" iverilog -g2012 -gno-assertions -s fourstate_tb -o "$image" "${sources[@]}" >> "$log" 2>&1
code=$?
[ $code -eq 124 ] && fail "compile watchdog after ${limit} s"
[ $code -eq 0 ] || fail "compile error"

# simulate
timeout "$limit" vvp -n "$image" >> "$log" 2>&1
code=$?
[ $code -eq 124 ] && fail "simulation watchdog after ${limit} s"

verdict=$(grep '^FOURSTATE ' "$log" | tail -n 1)
case "$verdict" in
  "FOURSTATE PASS"*)
    [ $code -eq 0 ] || fail "vvp exit code $code"
    [ "$(grep -c '^FOURSTATE ' "$log")" -eq 1 ] || fail "more than one verdict"
    echo "fourstate: PASS ${verdict#FOURSTATE PASS } ($log)"
    ;;
  "FOURSTATE FAIL"*)
    fail "${verdict#FOURSTATE FAIL }"
    ;;
  *)
    fail "no verdict, vvp exit code $code"
    ;;
esac
