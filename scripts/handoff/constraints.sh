#!/bin/bash
# Block constraints of every corner, written and checked on this revision's views
set -e
corners=$(for entry in $HANDOFF_CORNERS; do echo "${entry%%=*}"; done)
modes="func shift"
threads=${THREADS:-1}

# Check that the generator and the checks are there
for file in "$SDC_DIR/generate.tcl" "$SDC_DIR/compare.tcl" "$SDC_CHECK"; do
    if [ ! -s "$file" ]; then
        echo "missing $file, which writes or checks the block constraints"
        exit 1
    fi
done

# Write a derivative's functional constraints out whole
# The generator reads DESIGN_mode.sdc from the folder above its own and can't
# follow a file that sources another, so the derivative's file is written
# with the sourced file in place of that line, beside copies of the generator.
if [ -n "$FUNC_SDC" ]; then
    project=$(dirname "$SDC_DIR")
    flat=$WORK/constraints
    echo "writing $FUNC_SDC out whole in $flat"
    mkdir -p "$flat/handoff"
    cp "$SDC_DIR"/*.tcl "$flat/handoff/"
    cp "$project/${DESIGN_NAME}_shift.sdc" "$flat/"
    awk -v folder="$(dirname "$FUNC_SDC")" '
        /^source \[file join \[file dirname \[file normalize \[info script\]\]\] [^ ]+\]$/ {
            name = $NF
            sub(/\]$/, "", name)
            path = folder "/" name
            if ((getline line < path) <= 0) { print "cannot read " path > "/dev/stderr"; exit 1 }
            while ((getline line < path) > 0) print line
            close(path)
            next
        }
        { print }
    ' "$FUNC_SDC" > "$flat/${DESIGN_NAME}_func.sdc" || { echo "writing $FUNC_SDC out whole: FAIL"; exit 1; }
    SDC_DIR=$flat/handoff
fi

# Start one session in the background, THREADS at a time, with its output and
# exit status in files of its own and the pattern of the lines to show
logs=()
patterns=()
start() {
    local log=$1 pattern=$2
    shift 2
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n || true
    done
    rm -f "$log.status"
    logs+=("$log")
    patterns+=("$pattern")
    ( set +e; "$@" > "$log" 2>&1; echo $? > "$log.status" ) &
}

# Wait for the sessions, show their lines in order and stop on a failure
finish() {
    local failed=0 index
    wait
    for index in "${!logs[@]}"; do
        grep -E "${patterns[$index]}" "${logs[$index]}" || true
        if [ "$(cat "${logs[$index]}.status" 2>/dev/null)" != 0 ]; then
            grep -E '^Error' "${logs[$index]}" | head -n 5 || true
            echo "failed, see ${logs[$index]}"
            failed=1
        fi
    done
    logs=()
    patterns=()
    if [ $failed != 0 ]; then
        echo "$1: FAIL"
        exit 1
    fi
}

# Write each corner's files from the project's, with the sign-off helper
# The helper runs in OpenROAD with the kit's LEF views, as at sign-off, and
# the session also keeps the project's endpoint slacks for the comparison.
for corner in $corners; do
    libs=LIBS_$corner
    for mode in $modes; do
        echo "writing ${DESIGN_NAME}_${mode}_$corner.sdc"
        start "$WORK/generate_${mode}_$corner.log" "^$corner: .* at " \
            env LINK_LIBS="${!libs}" LEFS="$LEFS" NETLIST="$NETLIST" SPEF="$VIEWS/${DESIGN_NAME}_$corner.spef" \
            MODE=$mode CORNER=$corner OUTPUT="$VIEWS/${DESIGN_NAME}_${mode}_$corner.sdc" SLACKS="$WORK/slacks_${mode}_$corner.txt" \
            openroad -no_splash -threads 1 -exit "$SDC_DIR/generate.tcl"
    done
done
finish "writing the block constraints"

# Name the derivative's own file in the title lines
if [ -n "$FUNC_SDC" ]; then
    for corner in $corners; do
        sdc=$VIEWS/${DESIGN_NAME}_func_$corner.sdc
        sed -i "2s|from constraints/${DESIGN_NAME}_func.sdc,|from $FUNC_SDC,|" "$sdc"
        sed -n 2p "$sdc" | grep -qF "from $FUNC_SDC," || { echo "$sdc does not name $FUNC_SDC: FAIL"; exit 1; }
    done
fi

# Check each file and compare it with the project's, in plain sessions
# A file is read on its own corner's netlist, parasitics and Liberty, and
# every endpoint must keep the project's slack within 1 ps.
for corner in $corners; do
    libs=LIBS_$corner
    for mode in $modes; do
        sdc=$VIEWS/${DESIGN_NAME}_${mode}_$corner.sdc
        echo "checking and comparing $(basename "$sdc")"
        start "$WORK/check_sdc_${mode}_$corner.log" '^FAIL|^PASS  endpoints|\.sdc: ' \
            env -u LEFS LINK_LIBS="${!libs}" NETLIST="$NETLIST" SPEF="$VIEWS/${DESIGN_NAME}_$corner.spef" SDC="$sdc" \
            sta -no_splash -threads 1 -exit "$SDC_CHECK"
        start "$WORK/compare_${mode}_$corner.log" '^(PASS|FAIL) |^largest|^  (differs|missing|only)' \
            env -u LEFS LINK_LIBS="${!libs}" NETLIST="$NETLIST" SPEF="$VIEWS/${DESIGN_NAME}_$corner.spef" SDC="$sdc" \
            AGAINST="$WORK/slacks_${mode}_$corner.txt" \
            sta -no_splash -threads 1 -exit "$SDC_DIR/compare.tcl"
    done
done
finish "block constraints"
echo "block constraints: PASS, $(echo $corners | wc -w) corners in both modes"
