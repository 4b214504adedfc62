#!/usr/bin/env bash
# scripts/lp_gate_check.sh SOURCES OUT MUTANT_PATCH...
# The clock gate bench on the derivative's RTL and on each mutant of it. The RTL must pass every
# seed, and every mutant must fail one.
set -u
sources="$1"
out="$2"
shift 2
seeds=(1 2 3)
names=$(sed -n 's|^rtl/||p' tb/bench.f)

check() {
  local name="$1" rtl="$2" folder="$out/$1"
  rm -rf "$folder"
  mkdir -p "$folder"
  local files=()
  for file in $names; do
    files+=("$rtl/$file")
  done
  if ! ${VERILATOR} -Wno-fatal --top-module lp_gate_tb --Mdir "$folder/obj" "${files[@]}" \
      tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v tests/lp/gate_check.sv \
      > "$folder/build.log" 2>&1; then
    echo "$name: build failed, see $folder/build.log"
    return 2
  fi
  local failed=0
  for seed in "${seeds[@]}"; do
    "$folder/obj/Vlp_gate_tb" "+seed=$seed" > "$folder/seed$seed.log" 2>&1
    if ! grep -q '^GATE BENCH PASS' "$folder/seed$seed.log" || grep -q 'Error' "$folder/seed$seed.log"; then
      echo "$name: fails +seed=$seed"
      grep -m 1 '^ERROR' "$folder/seed$seed.log"
      failed=1
      break
    fi
  done
  grep -h -B 2 '^GATE BENCH' "$folder/seed${seeds[0]}.log" | sed "s|^|$name: |"
  [ "$failed" -eq 0 ] && echo "$name: passes every seed"
  return "$failed"
}

status=0
check derivative "$sources/rtl" || status=1
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  copy="$out/$name.src"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$sources/rtl" "$copy/"
  if ! patch -p1 -d "$copy" --batch --silent < "$patch"; then
    echo "$name: patch does not apply"
    status=1
    continue
  fi
  if check "$name" "$copy/rtl"; then
    echo "$name: survives"
    status=1
  elif [ $? -eq 2 ]; then
    status=1
  fi
done
[ "$status" -eq 0 ] && echo "GATE CHECK PASS" || echo "GATE CHECK FAIL"
exit "$status"
