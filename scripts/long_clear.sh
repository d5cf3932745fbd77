#!/bin/bash
# FRAMES_DROPPED saturation and clear of opah_trk
# Usage: scripts/long_clear.sh [DROPS]
set -o pipefail
check=long_clear
cd "$(dirname "$0")/.."
source scripts/sim_common.sh
require verilator stdbuf python3 sha256sum designs/opah_trk.json tb/opah_trk_tb.sv \
  tb/tone_reference.sv $cell_models $(bench_models)

drops=${1:-65535}
[[ $drops =~ ^[0-9]+$ ]] && [ "$drops" -ge 4 ] && [ "$drops" -le 65535 ] ||
  give_up "give a drop count from 4 to 65535, not '$drops'"
work=${LONG_CLEAR_WORK:-build/checks/long_clear}
jobs=${LONG_CLEAR_JOBS:-4}
mkdir -p $work

# List the RTL in compile order
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("designs/opah_trk.json"))["files"]))')
for file in $rtl; do
  [ -f $file ] || give_up "$file not found"
done

# Build the testbench as sign-off's bench check does, unless the last build had the same sources
# A fresh checkout gives the sources new times, so their contents decide and not their times.
sources="$cell_models $(bench_models) $rtl tb/tone_reference.sv tb/opah_trk_tb.sv"
digest=$(cat $sources scripts/long_clear.sh | sha256sum | cut -d' ' -f1)
if [ -x $work/obj/bench ] && [ "$(cat $work/obj/sources.sha256 2> /dev/null)" = "$digest" ]; then
  echo "$check: $work/obj/bench was built from these sources"
else
  echo "$check: building the testbench with $(verilator --version | cut -d' ' -f1-2) in $work"
  start=$SECONDS
  rm -f $work/obj/bench $work/obj/sources.sha256
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $jobs --Mdir $work/obj \
    --top-module opah_trk_tb -o bench -v $sources > $work/build.log 2>&1 ||
    { tail -20 $work/build.log; give_up "build failed, log $work/build.log"; }
  echo "$digest" > $work/obj/sources.sha256
  echo "$check: built in $((SECONDS - start)) s"
fi

# Run the drops, showing the bench's progress lines
echo "$check: running $drops frame drops and 8 more, then a clear"
start=$SECONDS
log=$work/long_clear.log
stdbuf -oL $work/obj/bench +test=dropped_saturation +drops=$drops +period_ns=8.333 2>&1 | tee $log |
  grep --line-buffered "dropped_saturation:\|ERROR\|BENCH"
status=$?
echo "$check: run took $((SECONDS - start)) s"

# Judge the run from its summary line and verdict
summary=$(grep "dropped_saturation: [0-9]* frames dropped, FRAMES_DROPPED read [0-9]* after the clear" $log | tail -1)
[ -n "$summary" ] || give_up "no summary line in $log"
read -r dropped cleared after <<< "$(echo "$summary" |
  sed 's/.*dropped_saturation: \([0-9]*\) frames dropped, FRAMES_DROPPED read \([0-9]*\) after the clear and \([0-9]*\) after 3 more frames.*/\1 \2 \3/')"
[[ $dropped =~ ^[0-9]+$ && $cleared =~ ^[0-9]+$ && $after =~ ^[0-9]+$ ]] || give_up "unparsed summary line: $summary"
echo "$check: $dropped frames dropped in all, FRAMES_DROPPED read $cleared after the clear and $after three frames later"
[ $status -eq 0 ] || give_up "the bench exited with status $status, log $log"
grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log || give_up "the bench failed, log $log"
[ "$drops" -lt 65535 ] || grep -q "FRAMES_DROPPED reached 65535 by real drops alone" $log ||
  give_up "FRAMES_DROPPED never shown at 65535, log $log"
[ "$cleared" -eq 0 ] || give_up "FRAMES_DROPPED read $cleared after the clear"
[ "$after" -eq 3 ] || give_up "FRAMES_DROPPED read $after three frames after the clear"
echo "$check: PASS"
