#!/bin/bash
# Hand-off view read-back
# Usage: scripts/handoff_readback.sh [HANDOFF_DIR]
set -o pipefail
cd "$(dirname "$0")/.."
dir=$(readlink -f "${1:-build/handoff}")
logs=${READBACK_LOGS:-build/readback}
threads=${READBACK_THREADS:-4}
blocks="tone_engine opah_trk"
mkdir -p "$logs"
rm -f "$logs"/*.log

# Name the kit's views from the blocks' flow settings, leaving out the partition's own
setting() {
  make --no-print-directory -s -f flow/$1/setup.mk PROJECT_ROOT=$PWD --eval "print-setting: ; @echo \$($2)" print-setting
}
kit_views() {
  for block in $blocks; do setting $block "$1"; done | tr ' ' '\n' | grep -v "^$PWD/build/" | grep . | sort -u | tr '\n' ' '
}
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $(kit_views ADDITIONAL_LEFS)"

# Check that every view is there
status=0
for block in $blocks; do
  modes=$(python3 -c 'import sys, tomllib; print(*[mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]])' signoff/$block.toml)
  for file in $block.lef $block.v $block.spef $block.gds ${block}_{slow,typ,fast}.lib $(printf "${block}_%s.sdc " $modes); do
    test -s "$dir/$block/$file" || { echo "readback: $dir/$block/$file missing"; status=1; }
  done
done
test $status -eq 0 || exit 1

# Run one session and list what it warned of
# The final netlist leaves out the diode cells, which the SPEF still names, so those warnings
# (STA-1648, STA-1650) are listed by name and pass only where every name is a diode's. The
# timer prints the first 1000 of each.
session() {
  local name=$1
  shift
  echo "readback: session $name"
  env READBACK_DIR=$dir READBACK_KIT_LEFS="$kit_lefs" "$@" \
    openroad -no_init -threads $threads -exit scripts/handoff_readback.tcl > "$logs/$name.log" 2>&1
  local result=$?
  grep "^readback:" "$logs/$name.log"
  grep -E "^\[WARNING|^Warning" "$logs/$name.log" | sed -E 's/^\[WARNING ([A-Z]+-[0-9]+)\].*/\1/' | sort | uniq -c \
    | sed "s/^ */readback: $name: warnings: /"
  local names=$(grep -E "^\[WARNING STA-16(48|50)\].* (instance|net) " "$logs/$name.log" \
    | sed -E 's/.* (instance|net) ([^ :]+).*/\2/; s/[0-9]+$//' | sort | uniq -c)
  if [ -n "$names" ]; then
    echo "$names" | sed "s/^ */readback: $name: SPEF names missing from the netlist: /"
  fi
  if echo "$names" | grep -vE "^ *$|ANTENNA_$|_diode_$" | grep -q .; then
    echo "readback: session $name FAILED, the SPEF names more than diode cells that the netlist lacks"
    status=1
  fi
  if grep -E "^\[WARNING|^Warning" "$logs/$name.log" | grep -vqE "STA-16(48|50)"; then
    echo "readback: session $name FAILED, warnings beyond the diode cells' in $logs/$name.log"
    status=1
  fi
  if [ $result -ne 0 ] || grep -qE "^\[ERROR|^Error" "$logs/$name.log"; then
    grep -E "^\[ERROR|^Error" "$logs/$name.log" | head -5
    echo "readback: session $name FAILED, see $logs/$name.log"
    status=1
  fi
}

# Read both abstracts and each corner's timing views, and link the top's netlist over them
for corner in slow typ fast; do
  libs=$(kit_views ${corner^^}_LIB_FILES)
  session views_$corner READBACK_LEF_BLOCKS="$blocks" READBACK_CORNER=$corner READBACK_KIT_LIBS="$libs" \
    READBACK_NETLIST=opah_trk
done

# Read each block's netlist with its parasitics, and each mode's constraints on their own
libs=$(kit_views SLOW_LIB_FILES)
for block in $blocks; do
  spef=READBACK_SPEF=1
  for sdc in $(cd $dir/$block && ls ${block}_*.sdc); do
    session ${sdc%.sdc} READBACK_LEF_BLOCKS=tone_engine READBACK_CORNER=slow READBACK_KIT_LIBS="$libs" \
      READBACK_NETLIST=$block READBACK_SDC=$sdc $spef
    spef=READBACK_SPEF_DONE=1
  done
done

echo "readback: not checked: the GDS, the LEF shapes against the GDS, the values of the Liberty arcs, and timing under the SDC files"
if [ $status -ne 0 ]; then
  echo "readback: FAIL"
  exit 1
fi
echo "readback: PASS"
