#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with one summary line; steps joined by a
# '|' in one argument run side by side
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

report() {
  local name="$1" status="$2" seconds="$3"
  local log="build/ci/${name}.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  ${name}  (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  (${seconds} s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

for group in "$@"; do
  IFS='|' read -r -a targets <<< "$group"
  pids=()
  starts=()
  for target in "${targets[@]}"; do
    starts+=("$SECONDS")
    make --no-print-directory "$target" >"build/ci/${target}.log" 2>&1 &
    pids+=("$!")
  done
  for index in "${!targets[@]}"; do
    status=0
    wait "${pids[$index]}" || status=$?
    report "${targets[$index]}" "$status" "$((SECONDS - starts[index]))"
  done
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
