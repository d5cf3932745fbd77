#!/bin/bash
# Hand-off constraints by mode
# Usage: scripts/mode_sdc.sh BLOCK ODB OUT_DIR
set -eo pipefail
block=$1
odb=$(readlink -f "$2")
out=$3
cd "$(dirname "$0")/.."

# Take the block's slow Liberty from its flow settings, unless MODE_SDC_LIBS names it
eval "$(make --no-print-directory -s -f flow/$block/setup.mk -f flow/views.mk PROJECT_ROOT=$PWD print-abstract)"
libs=${MODE_SDC_LIBS:-$SLOW_LIB_FILES}
corner=$(for lib in $libs; do basename $lib .lib; done | sed -n 's/^sg13g2_stdcell_//p' | head -1)
test -n "$corner" || { echo "mode_sdc: no standard-cell Liberty in $libs"; exit 1; }
spef=${odb%.odb}.spef
logs=${MODE_SDC_LOGS:-build/$block}
for file in "$odb" "$spef" $libs; do
  test -s "$file" || { echo "mode_sdc: $file not found"; exit 1; }
done

# List the modes of the block's sign-off configuration, one a line: name, files and variables
modes=$(python3 - signoff/$block.toml <<'PYTHON'
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
if not config.get("mode"):
    sys.exit(f"mode_sdc: {sys.argv[1]} lists no [[mode]]")
for mode in config["mode"]:
    variables = {**config.get("vars", {}), **mode.get("vars", {})}
    words = " ".join("{%s} {%s}" % item for item in variables.items())
    print("\t".join([mode["name"], " ".join(mode["sdc"]), words]))
PYTHON
)

mkdir -p "$out" "$logs"
while IFS=$'\t' read -r mode files variables; do
  echo "mode_sdc: $block $mode from $files at $corner"
  DESIGN_NAME=$block MODE_SDC_MODE=$mode MODE_SDC_FILES="$files" MODE_SDC_VARS="$variables" \
    MODE_SDC_CORNER=$corner MODE_SDC_LIBS="$libs" MODE_SDC_ODB=$odb MODE_SDC_SPEF=$spef \
    MODE_SDC_OUT=$out/${block}_$mode.sdc \
    openroad -no_init -threads ${MODE_SDC_THREADS:-4} -exit flow/mode_sdc.tcl > "$logs/mode_sdc_$mode.log" 2>&1 || {
      echo "mode_sdc: $block $mode failed, see $logs/mode_sdc_$mode.log"; tail -5 "$logs/mode_sdc_$mode.log"; exit 1; }
  if grep -E "^\[?(WARNING|ERROR)|STA-[0-9]+" "$logs/mode_sdc_$mode.log"; then
    echo "mode_sdc: $block $mode read with warnings, see $logs/mode_sdc_$mode.log"
    exit 1
  fi
  grep -c "" "$out/${block}_$mode.sdc" | sed "s|^|mode_sdc: $out/${block}_$mode.sdc, |; s|$| lines|"
done <<< "$modes"
