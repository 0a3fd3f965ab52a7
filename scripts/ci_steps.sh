#!/usr/bin/env bash
# Runs each make target in turn, logs it, and ends with a count of the results.
set -u

mkdir -p build/ci
passed=0
failed=0
failures=()

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failures+=("$target")
    tail -n 30 "build/ci/$target.log"
  fi
  printf '%-28s %-4s %5d s\n' "$target" "$verdict" $(( $(date +%s) - start ))
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
