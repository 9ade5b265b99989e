#!/bin/bash
# Parasitics at every corner, one session a corner
steps=$(dirname "$0")

# Start the corners side by side
pids=()
for entry in $HANDOFF_CORNERS; do
    corner=${entry%%=*}
    echo "extracting the $corner corner"
    CORNER=$corner RC_FACTORS=${entry#*=} SPEF=$VIEWS/${DESIGN_NAME}_$corner.spef \
        "$steps/run.sh" "$WORK/extract_$corner.log" \
        openroad -no_splash -threads 1 -exit "$steps/extract.tcl" &
    pids+=($!)
done

# Wait for all of them
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
exit $status
