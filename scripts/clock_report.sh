#!/bin/sh
# Clock insertion and skew of cpri_dfr at both corners

usage() {
    echo "usage: $0 [--insertion NS] [--skew NS] [--sdc FILE] [--spef-slow FILE --spef-fast FILE [--spef-typ FILE]] LAYOUT.def" >&2
    exit 2
}

INSERTION=3.0
SKEW=0.6
SDC=constraints/cpri_dfr_func.sdc
SPEF_SLOW=
SPEF_FAST=
SPEF_TYP=
while [ $# -gt 1 ]; do
    [ $# -ge 3 ] || usage
    case $1 in
        --insertion) INSERTION=$2 ;;
        --skew) SKEW=$2 ;;
        --sdc) SDC=$2 ;;
        --spef-slow) SPEF_SLOW=$2 ;;
        --spef-fast) SPEF_FAST=$2 ;;
        --spef-typ) SPEF_TYP=$2 ;;
        *) usage ;;
    esac
    shift 2
done
[ $# -eq 1 ] || usage
if { [ -n "$SPEF_SLOW" ] && [ -z "$SPEF_FAST" ]; } || { [ -z "$SPEF_SLOW" ] && [ -n "$SPEF_FAST" ]; }; then
    echo "give a SPEF for both corners or for none" >&2
    exit 2
fi
if [ -n "$SPEF_TYP" ] && [ -z "$SPEF_SLOW" ]; then
    echo "give the typical SPEF with those of both other corners" >&2
    exit 2
fi

# Time the typical corner only when its SPEF is given
CORNERS="slow fast"
[ -n "$SPEF_TYP" ] && CORNERS="slow typ fast"

# Run each corner in a session of its own
worst=0
for CORNER in $CORNERS; do
    case $CORNER in
        slow) SPEF=$SPEF_SLOW ;;
        typ) SPEF=$SPEF_TYP ;;
        fast) SPEF=$SPEF_FAST ;;
    esac
    echo "clock report: $CORNER corner"
    DEF=$1 CORNER=$CORNER SDC=$SDC SPEF=$SPEF INSERTION_LIMIT_NS=$INSERTION SKEW_LIMIT_NS=$SKEW \
        FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk} \
        openroad -no_init -no_splash -threads 2 -exit "$(dirname "$0")/clock_report.tcl"
    status=$?
    [ $status -gt $worst ] && worst=$status
done

if [ $worst -eq 0 ] && [ -n "$SPEF_TYP" ]; then
    echo "clock report: passed at all three corners"
elif [ $worst -eq 0 ]; then
    echo "clock report: passed at both corners"
else
    echo "clock report: failed (exit $worst)"
fi
exit $worst
