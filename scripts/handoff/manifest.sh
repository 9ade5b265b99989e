#!/bin/bash
# Checksums and origin of every view
set -e
layout=${LAYOUT#$PWD/}
cd "$VIEWS"

# Name where a view comes from
origin() {
    case $1 in
        *.gds)
            echo "merged GDS of the flow, 6_final.gds" ;;
        *.lef)
            echo "abstract of the flow's generate_abstract stage, slow session, with its own antenna areas" ;;
        *.v)
            echo "OpenROAD netlist of 6_final.def, without fill cells or supply pins" ;;
        *.lib)
            echo "timing model of the flow's generate_abstract stage, this corner alone, from its SPEF and the final SDC without set_driving_cell" ;;
        *.spef)
            corner=${1%.spef}
            corner=${corner##*_}
            for entry in $HANDOFF_CORNERS; do
                if [ "${entry%%=*}" = "$corner" ]; then factors=${entry#*=}; fi
            done
            echo "OpenROAD extraction of 6_final.def with rcx_patterns.rules, resistance and capacitance scaled by $factors" ;;
        *.sdc)
            corner=${1%.sdc}
            mode=${corner%_*}
            project_sdc=constraints/$mode.sdc
            if [ -n "$FUNC_SDC" ] && [ "$mode" = "${DESIGN_NAME}_func" ]; then
                project_sdc="$FUNC_SDC, with the file that it sources written in,"
            fi
            echo "written by $SDC_DIR/generate.tcl from $project_sdc on this netlist and the ${corner##*_} SPEF" ;;
    esac
}

# List every view with its checksum
echo "writing $VIEWS/manifest.txt"
{
    echo "$DESIGN_NAME hand-off views, $REVISION revision, from $layout"
    echo
    for file in "$DESIGN_NAME.gds" "$DESIGN_NAME.lef" "$DESIGN_NAME.v" \
        "${DESIGN_NAME}_slow.lib" "${DESIGN_NAME}_typ.lib" "${DESIGN_NAME}_fast.lib" \
        "${DESIGN_NAME}_slow.spef" "${DESIGN_NAME}_typ.spef" "${DESIGN_NAME}_fast.spef" \
        "${DESIGN_NAME}_func_slow.sdc" "${DESIGN_NAME}_func_typ.sdc" "${DESIGN_NAME}_func_fast.sdc" \
        "${DESIGN_NAME}_shift_slow.sdc" "${DESIGN_NAME}_shift_typ.sdc" "${DESIGN_NAME}_shift_fast.sdc"; do
        if [ ! -s "$file" ]; then
            echo "missing $VIEWS/$file" >&2
            exit 1
        fi
        printf '%s  %s\n    %s\n' "$(sha256sum "$file" | cut -d ' ' -f 1)" "$file" "$(origin "$file")"
        head -n 1 "$file" | grep -o 'generated-by: [^*]*' | sed 's/^/    /' || true
    done
} > manifest.txt
ls -l
