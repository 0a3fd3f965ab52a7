#!/bin/bash
# Output traces of the bench on an RTL folder against release 1.0.1, one line per run
# usage: tests/trace/compare.sh NAME RTL_DIR RUN...
set -u -o pipefail
cd "$(dirname "$0")/../.."
export LC_ALL=C

name=$1
rtl=$2
shift 2
runs=("$@")
root=${TRACE_BUILD:?}
reference=$root/ref
candidate=$root/$name

# bench with the tracer on one RTL folder
build() {
  local folder=$1
  local source_rtl=$2
  local sources=($TRACE_MODELS "$source_rtl/iommu_pkg.sv")
  local file

  [ -f "$source_rtl/iommu_pkg.sv" ] || { echo "trace: no RTL in $source_rtl"; return 1; }
  for file in "$source_rtl"/*.sv; do
    [ "$file" != "$source_rtl/iommu_pkg.sv" ] && sources+=("$file")
  done
  sources+=($TRACE_BENCH)

  mkdir -p "$folder"
  verilator --binary --timing -j "$TRACE_THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$TRACE_TOP" -Mdir "$folder/obj" "${sources[@]}" > "$folder/build.log" 2>&1 || {
    tail -n 40 "$folder/build.log"
    echo "trace: build of $source_rtl failed ($folder/build.log)"
    return 1
  }
}

# One run, judged as the bench target judges it
bench() {
  local folder=$1
  local run=$2
  local log=$folder/logs/$run.log
  local trace=$folder/traces/$run.trace
  local code
  local last

  mkdir -p "$folder/logs" "$folder/traces"
  rm -f "$trace"
  "$folder/obj/V$TRACE_TOP" $(echo "+$run" | sed 's/,/ +/g') +period_ns="$TRACE_PERIOD_NS" \
    +trace_file="$trace" > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
}

# trace length, 0 when there is no trace
count_lines() {
  if [ -f "$1" ]; then
    wc -l < "$1"
  else
    echo 0
  fi
}

# lines not of the tracer's layout: time, clock, edge and the 23 output ports
malformed() {
  grep -c -v -E '^[0-9]+ ps (core|fabric) [0-9]+( [a-z_]+=[0-9a-fA-FxXzZ]+){23}$' "$1"
}

# first differing line, by field
first_difference() {
  awk -v line="$1" '
    FNR == line && NR == FNR { split($0, left, " ") }
    FNR == line && NR != FNR { split($0, right, " ") }
    END {
      text = sprintf("  line %d, %s ps, %s edge %s:", line, left[1], left[3], left[4])
      if (left[1] != right[1] || left[3] != right[3])
        text = text sprintf(" the other trace has %s ps, %s edge %s", right[1], right[3], right[4])
      for (i = 5; i in left || i in right; i++) {
        if (left[i] != right[i]) {
          split(left[i], field, "=")
          text = text sprintf(" %s %s -> %s", field[1], substr(left[i], length(field[1]) + 2),
                              substr(right[i], length(field[1]) + 2))
        }
      }
      print text
    }' "$2" "$3"
}

[ ${#runs[@]} -gt 0 ] || { echo "trace: no runs given"; exit 1; }
build "$reference" "$reference/rtl" || exit 1
build "$candidate" "$rtl" || exit 1

status=0
for run in "${runs[@]}"; do
  reference_trace=$reference/traces/$run.trace
  candidate_trace=$candidate/traces/$run.trace

  reference_bench=pass
  bench "$reference" "$run" || { reference_bench=FAIL; status=1; }
  candidate_bench=pass
  bench "$candidate" "$run" || { candidate_bench=FAIL; status=1; }

  reference_lines=$(count_lines "$reference_trace")
  candidate_lines=$(count_lines "$candidate_trace")
  detail=""
  if [ "$reference_lines" -eq 0 ] || [ "$candidate_lines" -eq 0 ]; then
    verdict=MISSING
  elif [ "$(malformed "$reference_trace")" -ne 0 ] || [ "$(malformed "$candidate_trace")" -ne 0 ]; then
    verdict=UNPARSED
  elif cmp -s "$reference_trace" "$candidate_trace"; then
    verdict=same
  else
    verdict=DIFFERENT
    line=$(cmp "$reference_trace" "$candidate_trace" 2>&1 | sed -n 's/.* differ: .*, line \([0-9]*\)$/\1/p')
    if [ -n "$line" ]; then
      detail=$(first_difference "$line" "$reference_trace" "$candidate_trace")
    else
      detail="  equal up to line $(( reference_lines < candidate_lines ? reference_lines : candidate_lines )), then one trace ends"
    fi
  fi
  [ "$verdict" = same ] || status=1

  printf '%-20s %-9s %7d / %7d lines  bench %s / %s\n' "$run" "$verdict" "$reference_lines" "$candidate_lines" \
    "$reference_bench" "$candidate_bench"
  [ -z "$detail" ] || echo "$detail"
done

if [ $status -eq 0 ]; then
  echo "trace: $rtl gives the outputs of $reference/rtl on every edge of ${#runs[@]} runs"
else
  echo "trace: FAIL on $rtl (logs and traces in $reference and $candidate)"
fi
exit $status
