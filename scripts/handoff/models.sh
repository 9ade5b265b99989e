#!/bin/bash
# Abstract and timing models, one corner a session
set -e
source=$LAYOUT/results/ihp-sg13g2/$DESIGN_NAME/base
results=$WORK/results/ihp-sg13g2/$DESIGN_NAME/base
mkdir -p "$results"

# Link the final database
ln -sf "$source/6_final.odb" "$results/6_final.odb"

# Copy the final SDC without set_driving_cell
# Those lines name the slow library, so its driver would enter every arc of
# the typical and fast models.
grep -v '^set_driving_cell' "$source/6_final.sdc" > "$results/6_final.sdc"

# Write each corner's model in a session of its own
# A session with several corners loaded gives every model the slow
# clock-to-output.
for entry in $HANDOFF_CORNERS; do
    corner=${entry%%=*}
    echo "writing the abstract and the timing model at $corner"
    ln -sf "$VIEWS/${DESIGN_NAME}_$corner.spef" "$results/6_final.spef"
    log=$WORK/abstract_$corner.log
    if ! $FLOW_MAKE WORK_HOME="$WORK" NUM_CORES="$THREADS" CORNERS="$corner" do-generate_abstract > "$log" 2>&1; then
        tail -n 20 "$log"
        echo "abstract stage failed at $corner, see $log"
        exit 1
    fi
    mv "$results/${DESIGN_NAME}_$corner.lib" "$VIEWS/"
    echo "wrote $VIEWS/${DESIGN_NAME}_$corner.lib"

    # Keep the abstract of the slow session
    if [ "$corner" = slow ]; then
        mv "$results/$DESIGN_NAME.lef" "$VIEWS/"
        echo "wrote $VIEWS/$DESIGN_NAME.lef"
    fi
done

test -s "$VIEWS/$DESIGN_NAME.lef" || { echo "no slow session wrote the abstract"; exit 1; }
