#!/usr/bin/env bash
# scripts/eco_mutants.sh DESIGN_JSON MUTANT_PATCH...
set -uo pipefail
cd "$(dirname "$0")/.."

if [ "$#" -lt 2 ]; then
    echo "usage: scripts/eco_mutants.sh DESIGN_JSON MUTANT_PATCH..."
    exit 2
fi
design="$1"
shift

source_dir=build/eco1/src
work=build/eco1/mutants
jobs=${THREADS:-4}
run_limit_s=120

if [ ! -f "$source_dir/.applied" ]; then
    echo "error: $source_dir is not built (make eco-src)"
    exit 1
fi

# bench top, first clock period, source files and runs, as the design's JSON lists them
if ! settings=$(python3 - "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"] + bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
EOF
); then
    echo "error: cannot read $design"
    exit 1
fi
mapfile -t lines <<< "$settings"
top="${lines[0]}"
period="${lines[1]}"
read -r -a files <<< "${lines[2]}"
runs=("${lines[@]:3}")

# Every source must come from the patched copy, so that each mutant's copy replaces all of them.
for file in "${files[@]}"; do
    if [[ "$file" != "$source_dir"/* ]]; then
        echo "error: $design names $file, which is not in $source_dir"
        exit 1
    fi
done

# one copy: patch, build, then every run in turn; the verdict is the last line of NAME/verdict
check_copy() {
    local name="$1"
    local patch_file="$2"
    local dir="$work/$name"
    local copy_files=()
    local failed=()
    local index=0

    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$source_dir"/. "$dir"/

    if [ -n "$patch_file" ]; then
        if ! patch -p1 -d "$dir" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" > "$dir/patch.log" 2>&1; then
            echo "error: $patch_file does not apply, see $dir/patch.log" > "$dir/verdict"
            return
        fi
        if diff -r -q -x patch.log "$source_dir" "$dir" > /dev/null; then
            echo "error: $patch_file changes nothing" > "$dir/verdict"
            return
        fi
    fi

    for file in "${files[@]}"; do
        copy_files+=("$dir/${file#"$source_dir"/}")
    done
    if ! verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module "$top" --Mdir "$dir/obj" -o bench \
        "${copy_files[@]}" > "$dir/build.log" 2>&1 || [ ! -x "$dir/obj/bench" ]; then
        echo "error: build failed, see $dir/build.log" > "$dir/verdict"
        return
    fi

    # A run passes when its last line before the simulator's report is BENCH PASS. A run that
    # hangs past the limit counts as failed, as in sign-off.
    for plusargs in "${runs[@]}"; do
        local log="$dir/run_$index.log"
        local start=$SECONDS
        local status
        timeout "$run_limit_s" "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
        status=$?
        echo "$plusargs: exit $status, $((SECONDS - start)) s" >> "$dir/runs.txt"
        if [ "$status" -eq 126 ] || [ "$status" -eq 127 ]; then
            echo "error: run '$plusargs' cannot start, see $log" > "$dir/verdict"
            return
        fi
        if [ "$status" -ne 0 ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log" \
            || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
            failed+=("$plusargs")
        fi
        index=$((index + 1))
    done

    # the objects take about 200 MB a copy, so only the bench binary is kept
    mv "$dir/obj/bench" "$dir/bench"
    rm -rf "$dir/obj"

    if [ "${#failed[@]}" -eq 0 ]; then
        echo "passed every run" > "$dir/verdict"
    else
        local joined
        joined=$(printf '%s, ' "${failed[@]}")
        echo "failed ${joined%, }" > "$dir/verdict"
    fi
}

# the unmutated copy first, then the mutants, at most four copies at a time
rm -rf "$work"
mkdir -p "$work"
names=(unmutated)
patches=("")
for patch_file in "$@"; do
    names+=("$(basename "$patch_file" .patch)")
    patches+=("$patch_file")
done

running=0
for i in "${!names[@]}"; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    check_copy "${names[$i]}" "${patches[$i]}" &
    running=$((running + 1))
done
wait

# verdicts
status=0
killed=0
survived=0
errors=0
for i in "${!names[@]}"; do
    name="${names[$i]}"
    verdict=$(tail -n 1 "$work/$name/verdict" 2>/dev/null || echo "error: no verdict")
    if [ "$name" = unmutated ]; then
        case "$verdict" in
            "passed every run") result="pass" ;;
            error*) result="ERROR"; status=1 ;;
            *) result="FAIL"; status=1 ;;
        esac
        printf '%-8s %-28s %s\n' "$result" "$name" "$verdict"
        sed 's/^/         /' "$work/$name/runs.txt" 2>/dev/null
        continue
    fi
    case "$verdict" in
        "passed every run") result="SURVIVED"; survived=$((survived + 1)); status=1 ;;
        error*) result="ERROR"; errors=$((errors + 1)); status=1 ;;
        *) result="killed"; killed=$((killed + 1)) ;;
    esac
    printf '%-8s %-28s %s\n' "$result" "$name" "$verdict"
done

echo "eco mutants: $killed killed, $survived survived, $errors not judged, of $(( ${#names[@]} - 1 ))"
if [ "$status" -eq 0 ]; then
    echo "ECO MUTANTS PASS"
else
    echo "ECO MUTANTS FAIL"
fi
exit "$status"
