#!/bin/bash
# Reset race against the crossing FIFOs over a sweep of edges, one verdict line
# usage: tests/crossing/run.sh [RTL_DIR [BUILD_DIR]]
set -u -o pipefail
cd "$(dirname "$0")/../.."
export LC_ALL=C

rtl=${1:-rtl}
build=${2:-build/crossing/current}
log=$build/crossing.log
threads=${CROSSING_THREADS:-3}
build_limit=${CROSSING_BUILD_TIMEOUT:-600}
trial_limit=${CROSSING_TRIAL_TIMEOUT:-30}
seeds=${CROSSING_SEEDS:-1 2 3 4}
first_edge=${CROSSING_FIRST_EDGE:-240}
edge_count=${CROSSING_EDGES:-100}

mkdir -p "$build"
: > "$log"

fail() {
  echo "CROSSING FAIL $1" >> "$log"
  echo "crossing: FAIL $1 ($log)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -f "$rtl/iommu_pkg.sv" ] || fail "no RTL in $rtl"

# compile
sources=(tb/cells/ICGx1_ASAP7_75t_L.sv "$rtl"/macros/*.sv "$rtl/iommu_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" != "$rtl/iommu_pkg.sv" ] && sources+=("$file")
done
sources+=(tb/iommu_tb_pkg.sv tests/crossing/crossing_memory.sv tests/crossing/crossing_tb.sv)

rm -rf "$build/obj" "$build/trials"
mkdir -p "$build/trials"
echo "compile: verilator ${sources[*]}" >> "$log"
timeout "$build_limit" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module crossing_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1
code=$?
[ $code -eq 124 ] && fail "compile watchdog after $build_limit s"
[ $code -eq 0 ] || { tail -n 20 "$build/build.log" >> "$log"; fail "compile error ($build/build.log)"; }

# One run per race edge; the fabric clock starts at another phase for each seed
trials=()
for seed in $seeds; do
  phase=$(( seed * 317 % 1250 ))
  for domain in fabric core; do
    for (( edge = first_edge; edge < first_edge + edge_count; edge++ )); do
      trials+=("$domain $edge $seed $phase")
    done
  done
done

run_trial() {
  local binary=$1 folder=$2 limit=$3 domain=$4 edge=$5 seed=$6 phase=$7
  local trial_log=$folder/${domain}_${seed}_${edge}.log
  timeout "$limit" "$binary" +domain="$domain" +edge="$edge" +seed="$seed" +phase_ps="$phase" > "$trial_log" 2>&1
  echo "exit $?" >> "$trial_log"
}
export -f run_trial

start=$(date +%s)
printf '%s\n' "${trials[@]}" |
  xargs -P "$threads" -L 1 bash -c 'run_trial "$0" "$1" "$2" $3 $4 $5 $6' "$build/obj/Vcrossing_tb" \
    "$build/trials" "$trial_limit"
seconds=$(( $(date +%s) - start ))

# A trial counts only with exit code 0 and exactly one verdict line
declare -A tried pushed changed failed
for domain in fabric core; do
  tried[$domain]=0
  pushed[$domain]=0
  changed[$domain]=0
  failed[$domain]=0
done
broken=0
for trial in "${trials[@]}"; do
  read -r domain edge seed phase <<< "$trial"
  trial_log=$build/trials/${domain}_${seed}_${edge}.log
  tried[$domain]=$(( tried[$domain] + 1 ))
  verdict=$(grep '^TRIAL ' "$trial_log" 2>/dev/null)
  if [ "$(grep -c '^TRIAL ' "$trial_log" 2>/dev/null)" != 1 ] || ! grep -q '^exit 0$' "$trial_log"; then
    broken=$(( broken + 1 ))
    failed[$domain]=$(( failed[$domain] + 1 ))
    echo "crossing: TB FAIL $domain edge $edge seed $seed: no verdict, $(tail -n 1 "$trial_log" 2>/dev/null) ($trial_log)" >> "$log"
    continue
  fi
  case "$verdict" in *" push=1 "*) pushed[$domain]=$(( pushed[$domain] + 1 )) ;; esac
  case "$verdict" in *" changed=1 "*) changed[$domain]=$(( changed[$domain] + 1 )) ;; esac
  case "$verdict" in
    "TRIAL PASS "*) ;;
    *)
      failed[$domain]=$(( failed[$domain] + 1 ))
      grep -e '^crossing: .* FAIL ' -e '^  request ' "$trial_log" >> "$log"
      ;;
  esac
done

{
  echo "data FIFO (fabric reset): ${tried[fabric]} race edges, ${pushed[fabric]} with a push in flight, ${changed[fabric]} where the reset changed a word gate, ${failed[fabric]} failed"
  echo "address FIFO (core reset): ${tried[core]} race edges, ${pushed[core]} with a push in flight, ${changed[core]} where the reset changed a word gate, ${failed[core]} failed"
  echo "trials took $seconds s on $threads processes"
} >> "$log"
grep -e '^data FIFO ' -e '^address FIFO ' -e '^trials took ' "$log"
for check in "CASE 1" "CASE 2" "WORD" "EGRESS" "DRAIN" "TB"; do
  count=$(grep -c "^crossing: $check FAIL " "$log")
  [ "$count" -eq 0 ] && continue
  echo "$check failures: $count" >> "$log"
  grep -m 3 "^crossing: $check FAIL " "$log"
done

summary="trials=${#trials[@]} case1_edges=${tried[fabric]} case1_pushes=${pushed[fabric]} case2_edges=${tried[core]} case2_pushes=${pushed[core]}"
total_failed=$(( failed[fabric] + failed[core] ))
[ $broken -eq 0 ] || fail "$summary, $broken trials without a verdict"
[ $total_failed -eq 0 ] || fail "$summary, $total_failed trials failed"
[ "${pushed[fabric]}" -gt 0 ] || fail "$summary, no push in flight at any race edge of the data FIFO"
[ "${pushed[core]}" -gt 0 ] || fail "$summary, no push in flight at any race edge of the address FIFO"
echo "CROSSING PASS $summary" >> "$log"
echo "crossing: PASS $summary ($log)"
