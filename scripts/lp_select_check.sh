#!/usr/bin/env bash
# scripts/lp_select_check.sh SOURCES OUT MUTANT_PATCH...
# The locked bench with the bound select check, on the derivative's RTL and on each mutant of it.
# The RTL must pass every run, and every mutant must fail one.
set -u
sources="$1"
out="$2"
shift 2
runs=("+test=workload" "+test=resets" "+test=stalls +seed=1")
names=$(sed -n 's|^rtl/||p' tb/bench.f)

check() {
  local name="$1" rtl="$2" folder="$out/$1"
  rm -rf "$folder"
  mkdir -p "$folder"
  local files=()
  for file in $names; do
    files+=("$rtl/$file")
  done
  if ! ${VERILATOR} -Wno-fatal --top-module milkweed_dof_tb --Mdir "$folder/obj" "${files[@]}" \
      tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v tb/milkweed_dof_tb.sv \
      tests/lp/select_check.sv > "$folder/build.log" 2>&1; then
    echo "$name: build failed, see $folder/build.log"
    return 2
  fi
  local failed=0
  for run in "${runs[@]}"; do
    # shellcheck disable=SC2086
    "$folder/obj/Vmilkweed_dof_tb" $run > "$folder/run.log" 2>&1
    if ! tail -n 20 "$folder/run.log" | grep -q '^BENCH PASS' || grep -q 'Error' "$folder/run.log"; then
      echo "$name: fails $run"
      failed=1
      break
    fi
  done
  [ "$failed" -eq 0 ] && echo "$name: passes every run"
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
[ "$status" -eq 0 ] && echo "SELECT CHECK PASS" || echo "SELECT CHECK FAIL"
exit "$status"
