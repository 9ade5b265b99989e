#!/bin/sh
# Floorplan and scan check of a placed cpri_dfr

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 PLACED.def [flow/config.mk]   (TAKEN=fix_map.tsv for a layout whose spares a fix took)" >&2
    exit 2
fi

DEF=$1 FLOW_CONFIG=${2:-flow/config.mk} exec openroad -no_init -no_splash -threads 2 -exit "$(dirname "$0")/check_floorplan.tcl"
