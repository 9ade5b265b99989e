#!/bin/sh
# Routed timing of cpri_dfr at both corners

if [ $# -ne 2 ]; then
    echo "usage: $0 LAYOUT.def REPORT_FOLDER" >&2
    exit 2
fi
mkdir -p "$2" || exit 2

# Time each corner in a session of its own, both at once
for CORNER in slow fast; do
    echo "routed timing: $CORNER corner"
    DEF=$1 CORNER=$CORNER SDC=${SDC:-constraints/cpri_dfr_func.sdc} REPORT=$2/$CORNER.rpt \
        RULES=${RULES:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/rcx_patterns.rules} \
        FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk} \
        openroad -no_init -no_splash -threads 2 -exit "$(dirname "$0")/routed_timing.tcl" > "$2/$CORNER.log" 2>&1 &
    eval "pid_$CORNER=$!"
done

# Collect the verdicts
worst=0
for CORNER in slow fast; do
    eval "wait \$pid_$CORNER"
    status=$?
    grep -E '^(FAIL|FIGURE|routed timing)' "$2/$CORNER.log" || { tail -n 5 "$2/$CORNER.log"; status=2; }
    [ $status -gt $worst ] && worst=$status
done

if [ $worst -eq 0 ]; then
    echo "routed timing: met at both corners"
else
    echo "routed timing: failed (exit $worst)"
fi
exit $worst
