#!/bin/bash
# Base revision against the frozen RTL, one verdict line
# usage: scripts/base_unchanged.sh [BUILD_DIR]
# ECO_BASE_COMMIT names the frozen RTL. ECO_CHECK_RTL is the working side's
# RTL folder (rtl by default).
set -u
cd "$(dirname "$0")/.."

frozen=${ECO_BASE_COMMIT:-361f04d}
working_rtl=${ECO_CHECK_RTL:-rtl}
build=${1:-build/eco/base_unchanged}
nldm=${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM

fail() {
  echo "eco-base-unchanged: FAIL $1"
  exit 1
}

[ -d "$nldm" ] || fail "FLOW_HOME does not point at the ORFS flow"
git rev-parse -q --verify "$frozen^{commit}" > /dev/null || fail "no commit $frozen"

# both trees under the same relative path, so that no name differs by path
rm -rf "$build"
mkdir -p "$build/frozen" "$build/working"
git archive "$frozen" rtl | tar -x -C "$build/frozen" || fail "cannot read rtl/ of $frozen"
[ -d "$working_rtl" ] || fail "no RTL folder $working_rtl"
cp -r "$working_rtl" "$build/working/rtl"

# one script for both sides
synthesize() {
  local side=$1
  local sources="rtl/iommu_pkg.sv"
  for file in $(cd "$build/$side" && ls rtl/*.sv | sort); do
    [ "$file" != "rtl/iommu_pkg.sv" ] && sources="$sources $file"
  done
  (cd "$build/$side" && TMPDIR=/tmp yosys -q -l synth.log -p "
    read_liberty -lib $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib $nldm/fakeram7_128x64.lib;
    read_liberty -lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib;
    read_slang $sources --top iommu;
    chformal -remove;
    synth -top iommu -flatten;
    opt_clean -purge;
    tee -q -o synth.stat stat;
    write_verilog -noattr netlist.v") > /dev/null 2>&1
}

synthesize frozen &
frozen_job=$!
synthesize working
working_status=$?
wait $frozen_job
frozen_status=$?
[ $frozen_status -eq 0 ] || fail "synthesis of $frozen ($build/frozen/synth.log)"
[ $working_status -eq 0 ] || fail "synthesis of the working RTL ($build/working/synth.log)"

cells=$(awk '/ cells$/ {print $1; exit}' "$build/frozen/synth.stat")
if cmp -s "$build/frozen/netlist.v" "$build/working/netlist.v"; then
  echo "eco-base-unchanged: PASS netlists of $frozen and the working RTL${working_rtl:+ ($working_rtl)} are identical, $cells cells"
else
  changed=$(diff "$build/frozen/netlist.v" "$build/working/netlist.v" | grep -c '^[<>]')
  diff "$build/frozen/netlist.v" "$build/working/netlist.v" > "$build/netlist.diff"
  fail "netlists of $frozen and the working RTL${working_rtl:+ ($working_rtl)} differ in $changed lines ($build/netlist.diff)"
fi
