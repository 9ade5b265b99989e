#!/bin/bash
# One CI step with its verdict and time

if [ $# -lt 2 ]; then
    echo "usage: $0 NAME COMMAND [ARGUMENTS]" >&2
    exit 2
fi
name=$1
shift
ci_dir=${CI_DIR:-build/ci}
mkdir -p "$ci_dir"
log=$ci_dir/$name.log

echo "==== $name: $*"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 0 ]; then
    verdict=PASS
else
    verdict=FAIL
fi
printf '%s\t%s\t%s\n' "$name" "$verdict" "$seconds" >> "$ci_dir/steps.tsv"
echo "==== $name: $verdict in $seconds s (exit $status, log $log)"
exit "$status"
