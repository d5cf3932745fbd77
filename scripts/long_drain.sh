#!/bin/bash
# Long result drain of opah_trk
# Usage: scripts/long_drain.sh [FRAMES [STALL_CYCLES]]
set -o pipefail
check=long_drain
cd "$(dirname "$0")/.."
source scripts/sim_common.sh
require verilator stdbuf python3 tb/opah_trk_tb.sv tb/tone_reference.sv $cell_models $(bench_models)

frames=${1:-1000}
[[ $frames =~ ^[0-9]+$ ]] && [ "$frames" -ge 2 ] || give_up "give a frame count of at least 2, not '$frames'"
stalls=${2:+ +stalls=$2}
[[ -z $2 || $2 =~ ^[0-9]+$ ]] || give_up "give the stall cycles as a number, not '$2'"
work=${LONG_DRAIN_WORK:-build/checks/long_drain}
jobs=${LONG_DRAIN_JOBS:-4}
mkdir -p $work

# Build the testbench on the RTL as sign-off's bench check does, with the kit's cell models and the
# testbench's macro models, unless the last build is newer than every source
sources="$cell_models $(bench_models) $(rtl_files) tb/tone_reference.sv tb/opah_trk_tb.sv"
if [ -x $work/obj/bench ] && [ -z "$(find $sources scripts/long_drain.sh -newer $work/obj/bench)" ]; then
  echo "$check: $work/obj/bench is newer than its sources"
else
  echo "$check: building the testbench with $(verilator --version | cut -d' ' -f1-2) in $work"
  start=$SECONDS
  rm -f $work/obj/bench
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $jobs --Mdir $work/obj \
    --top-module opah_trk_tb -o bench -v $sources > $work/build.log 2>&1 ||
    { tail -20 $work/build.log; give_up "build failed, log $work/build.log"; }
  echo "$check: built in $((SECONDS - start)) s"
fi

# Run the drain, showing the bench's progress lines
echo "$check: running $frames frames"
start=$SECONDS
log=$work/long_drain.log
stdbuf -oL $work/obj/bench +test=long_drain +frames=$frames$stalls +period_ns=8.333 2>&1 | tee $log |
  grep --line-buffered "long_drain:\|ERROR\|BENCH"
status=$?
echo "$check: run took $((SECONDS - start)) s"

# Judge the run from its summary line and verdict
summary=$(grep "long_drain: [0-9]* frames started" $log | tail -1)
[ -n "$summary" ] || give_up "no summary line in $log"
read -r started sent dropped stalled <<< "$(echo "$summary" |
  sed 's/.*long_drain: \([0-9]*\) frames started, \([0-9]*\) sent, \([0-9]*\) dropped, \([0-9]*\) stall cycles.*/\1 \2 \3 \4/')"
[[ $started =~ ^[0-9]+$ && $sent =~ ^[0-9]+$ && $dropped =~ ^[0-9]+$ && $stalled =~ ^[0-9]+$ ]] ||
  give_up "unparsed summary line: $summary"
echo "$check: frames sent $sent, frames dropped $dropped, of $started started, $stalled stall cycles"
[ $status -eq 0 ] || give_up "the bench exited with status $status, log $log"
grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log || give_up "the bench failed, log $log"
[ "$dropped" -eq 0 ] || give_up "$dropped frames dropped after $stalled stall cycles"
[ "$sent" -ge "$frames" ] || give_up "$sent frames sent, fewer than $frames"
echo "$check: PASS"
