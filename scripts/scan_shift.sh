#!/bin/bash
# Scan shift check of tone_engine and opah_trk
# Usage: scripts/scan_shift.sh [PARTITION TOP], each a database (.odb) or a netlist (.v),
# by default build/tone_engine/placed.odb and build/opah_trk/placed.odb
set -o pipefail
check=scan_shift
cd "$(dirname "$0")/.."
source scripts/sim_common.sh
partition=${1:-build/tone_engine/placed.odb}
top=${2:-build/opah_trk/placed.odb}
require iverilog vvp stdbuf python3 openroad tests/scan_shift_tb.sv scripts/scan_chains.py $cell_models $(macro_models)
require "$partition" "$top"

work=build/checks/scan_shift
mkdir -p $work
cells=$work/cells_delayed.v
delayed_cells $cells
start=$SECONDS

# Write a stitched netlist from a database
netlist() {
  local design=$1 source=$2 target=$work/$1.v
  case $source in
    *.odb)
      echo "$check: writing $target from $source" >&2
      rm -f $target
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > $work/$design.write.tcl
      openroad -no_init -threads 1 -exit $work/$design.write.tcl > $work/$design.write.log 2>&1 && [ -s $target ] ||
        give_up "openroad could not write $target (see $work/$design.write.log)"
      echo $target ;;
    *) echo "$source" ;;
  esac
}

# Trace a netlist's chains, then shift through them in Icarus
shift_chains() {
  local design=$1 file=$2 chains=$3 defines=$4 sources=$5 block_lengths=$6 plusargs="" chain=0 length
  echo "$check: $design: tracing $chains chains in $file"
  python3 scripts/scan_chains.py $file $design $chains --block-lengths "$block_lengths" | tee $work/$design.chains.log ||
    give_up "$design: the chains could not be traced"
  lengths=$(sed -n 's/^LENGTHS //p' $work/$design.chains.log)
  for length in ${lengths//,/ }; do
    plusargs="$plusargs +length$chain=$length"
    chain=$((chain + 1))
  done

  echo "$check: $design: compiling"
  compile $work/$design.compile.log -g2012 -DFUNCTIONAL $defines -s scan_shift_tb -o $work/$design.vvp \
    $sources $(macro_models) $cells tests/scan_shift_tb.sv

  echo "$check: $design: shifting"
  stdbuf -oL vvp -n $work/$design.vvp $plusargs 2>&1 | tee $work/$design.log | grep --line-buffered "^scan_shift\|^SCAN_SHIFT" ||
    give_up "$design: vvp stopped"
  grep -q "^SCAN_SHIFT PASS" $work/$design.log || give_up "$design: shift failed, log $work/$design.log"
  echo "$check: $design: pass after $((SECONDS - start)) s"
}

# Partition first, then the top through four copies of it
partition_netlist=$(netlist tone_engine "$partition") || exit 1
shift_chains tone_engine $partition_netlist 4 -DPARTITION "$partition_netlist" ""
partition_lengths=$lengths
top_netlist=$(netlist opah_trk "$top") || exit 1
shift_chains opah_trk $top_netlist 5 "" "$top_netlist $partition_netlist" "$partition_lengths"
echo "$check: PASS ($partition, $top) in $((SECONDS - start)) s"
