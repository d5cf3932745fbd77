#!/bin/bash
# Floorplan and scan check
# Usage: scripts/check_floorplan.sh BLOCK ODB
set -e
block=$1
odb=$2
cd "$(dirname "$0")/.."
if [ ! -f "$odb" ]; then
  echo "check_floorplan: $odb not found"
  exit 1
fi

# Export the block's flow settings
settings=$(make --no-print-directory -s -f flow/$block/setup.mk -f flow/views.mk PROJECT_ROOT=$PWD print-settings)
eval "$settings"
echo "check_floorplan: $block on $odb"
BLOCK=$block CHECK_ODB=$odb openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^OpenROAD\|^Features\|^This program\|^Components"
exit ${PIPESTATUS[0]}
