#!/bin/bash
# Four-state check of opah_trk control outputs
# Usage: scripts/four_state.sh [TOP_NETLIST PARTITION_NETLIST]
set -o pipefail
check=four_state
cd "$(dirname "$0")/.."
source scripts/sim_common.sh
require iverilog vvp stdbuf python3 tests/four_state_tb.sv $cell_models $(macro_models)

work=build/checks/four_state
mkdir -p $work

# Pick the RTL or the two netlists
if [ $# -eq 0 ]; then
  name=rtl
  sources=$(rtl_files)
  cells=$cell_models
elif [ $# -eq 2 ]; then
  require "$1" "$2"
  name=netlist_$(basename "$1" .v)_$(basename "$2" .v)
  sources="$1 $2"
  cells=$work/cells_delayed.v
  delayed_cells $cells
else
  give_up "give no argument for the RTL, or the top's and the partition's netlist"
fi
echo "$check: $name, $(echo $sources | wc -w) source files"

# Compile with the kit's functional macro models
echo "$check: compiling"
start=$SECONDS
compile $work/$name.compile.log -g2012 -DFUNCTIONAL -s four_state_tb -o $work/$name.vvp \
  $sources $(macro_models) $cells tests/four_state_tb.sv

# Run and keep the log
echo "$check: simulating"
stdbuf -oL vvp -n $work/$name.vvp 2>&1 | tee $work/$name.log | grep --line-buffered "^four_state\|^FOUR_STATE"
status=$?
echo "$check: $name took $((SECONDS - start)) s, log $work/$name.log"
[ $status -eq 0 ] || give_up "vvp stopped with status $status"
grep -q "^FOUR_STATE FAIL" $work/$name.log && give_up "unknown control outputs in $name"
grep -q "^FOUR_STATE PASS" $work/$name.log || give_up "the run of $name did not finish"
echo "$check: PASS ($name)"
