#!/bin/bash
# Inputs and folders of one revision's views
set -e
results=$LAYOUT/results/ihp-sg13g2/$DESIGN_NAME/base

# Check the routed layout
echo "checking the $REVISION revision's layout in $LAYOUT"
for file in "$LAYOUT/6_final.def" "$LAYOUT/6_final.gds" "$results/6_final.odb" "$results/6_final.sdc"; do
    if [ ! -s "$file" ]; then
        echo "missing $file, lay out the $REVISION revision first"
        exit 1
    fi
done

# Start from empty folders
echo "clearing $VIEWS and $WORK"
rm -rf "$VIEWS" "$WORK"
mkdir -p "$VIEWS" "$WORK"

# Copy the merged GDS
echo "copying the GDS"
cp "$LAYOUT/6_final.gds" "$VIEWS/$DESIGN_NAME.gds"
