#!/bin/bash
# Run one hand-off step with its output in a log

log=$1
shift

# Show the step's own lines and the tool's warnings, keep everything in the log
"$@" 2>&1 | tee "$log" | grep --line-buffered -v '^\[INFO '
status=${PIPESTATUS[0]}

if [ "$status" != 0 ]; then
    echo "step failed with status $status, see $log"
    exit 1
fi
