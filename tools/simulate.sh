#!/usr/bin/env bash
# tools/simulate.sh LOG TOP FILE... [NAME=VALUE...] [+PLUSARG...]
set -uo pipefail

log="$1"
top="$2"
shift 2
threads="${THREADS:-4}"

# NAME=VALUE sets a parameter of the top, +WORD is a plusarg, anything else is a source file
arguments=()
for word in "$@"; do
    case "$word" in
        +*) arguments+=("$word") ;;
        *=*) arguments+=("-G$word") ;;
        *) arguments+=("$word") ;;
    esac
done

# four states from an unknown start, zero delay
mkdir -p "$(dirname "$log")"
poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
    --top "$top" "${arguments[@]}" > "$log" 2>&1
status=$?
tail -n 40 "$log"

# the bench's last word is its verdict
if [ "$status" -ne 0 ] || ! tail -n 1 "$log" | grep -q '^PASS '; then
    echo "simulation of $top failed, see $log"
    exit 1
fi
