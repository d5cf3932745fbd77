#!/bin/bash
# Flat timing of opah_trk over its tone_engine partitions
# Usage: scripts/flat_timing.sh, with inputs and settings from the environment (defaults below)
set -o pipefail
check=flat_timing
cd "$(dirname "$0")/.."
source scripts/sim_common.sh

# Take the inputs and settings from the environment, with these defaults
top_results=$(dirname "$(readlink -f build/opah_trk/final.odb)")
partition_results=$(dirname "$(readlink -f build/tone_engine/final.odb)")
TOP_NETLIST=${TOP_NETLIST:-$top_results/6_final.v}
TOP_SPEF=${TOP_SPEF:-$top_results/6_final.spef}
PARTITION_NETLIST=${PARTITION_NETLIST:-$partition_results/6_final.v}
PARTITION_SPEF=${PARTITION_SPEF:-$partition_results/6_final.spef}
FLAT_OUT=${FLAT_OUT:-flat}
FLAT_CORNERS=${FLAT_CORNERS:-slow fast}
FLAT_MODES=${FLAT_MODES:-func shift mbist}
FLAT_SDC_DIR=${FLAT_SDC_DIR:-constraints/opah_trk}
FLAT_THREADS=${FLAT_THREADS:-4}
# Release 1.3's bars for flat timing: setup at least +0.18 ns and hold at least +0.04 ns in every
# mode at both corners, on the worst path, across a partition boundary and inside a partition
FLAT_SETUP_BAR=${FLAT_SETUP_BAR:-0.18}
FLAT_HOLD_BAR=${FLAT_HOLD_BAR:-0.04}
# Allow one net in a thousand without parasitics
FLAT_MAX_UNANNOTATED=${FLAT_MAX_UNANNOTATED:-0.001}

# Name the corner's Liberty
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
liberty() {
  local corner=$1 cell_suffix macro_suffix name
  case $corner in
    slow) cell_suffix=slow_1p08V_125C macro_suffix=slow_1p08V_125C ;;
    fast) cell_suffix=fast_1p32V_m40C macro_suffix=fast_1p32V_m55C ;;
    *) give_up "no Liberty for corner $corner" ;;
  esac
  echo $cells/sg13g2_stdcell_$cell_suffix.lib
  for name in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    echo $macros/${name}_$macro_suffix.lib
  done
}

# Check the inputs
require sta awk scripts/flat_timing.tcl scripts/flat_timing.awk scripts/flat_timing_bars.awk
require "$TOP_NETLIST" "$TOP_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"
for corner in $FLAT_CORNERS; do
  require $(liberty $corner)
done
for mode in $FLAT_MODES; do
  require "$FLAT_SDC_DIR/$mode.sdc"
done
echo "$check: top $TOP_NETLIST with $TOP_SPEF"
echo "$check: partition $PARTITION_NETLIST with $PARTITION_SPEF"

work=build/$FLAT_OUT
mkdir -p $work/logs $work/spef
rm -f $work/logs/*.result $work/logs/*.rpt
start=$SECONDS
status=0
table=$work/flat_timing.txt.new
columns='%-6s %-6s %9s %10s %8s %9s %10s %8s %9s %9s %9s %9s %8s\n'
printf "$columns" "" "" setup setup setup hold hold hold boundary boundary inside inside "" > $table
printf "$columns" mode corner WNS TNS failing WNS TNS failing setup hold setup hold runtime >> $table
crossings=""
runtimes=""

# Read one figure of the current run
value() {
  awk -v key=$1 '$1 == key { print $2 }' $work/logs/$run.result
}

for corner in $FLAT_CORNERS; do
  corner_start=$SECONDS
  libraries=$(liberty $corner | tr '\n' ' ')

  # Turn the diodes that 6_final.v leaves out into internal nodes of the SPEF
  pin_cap=$(awk '/cell \(sg13g2_antennanp\)/ { found = 1 } found && /capacitance :/ { sub(";", "", $3); print $3; exit }' \
    $(liberty $corner | head -1))
  [ -n "$pin_cap" ] || give_up "no sg13g2_antennanp in the $corner Liberty"
  for level in top partition; do
    source_spef=$TOP_SPEF
    [ $level = partition ] && source_spef=$PARTITION_SPEF
    diodes=$(awk -v cell=sg13g2_antennanp -v pin_cap=$pin_cap -f scripts/flat_timing.awk "$source_spef" "$source_spef" \
      2>&1 > $work/spef/${level}_$corner.spef) || give_up "could not rewrite $source_spef"
    echo "$check: $corner: $level SPEF with $diodes antenna diodes as internal nodes"
  done

  for mode in $FLAT_MODES; do
    run=${mode}_$corner
    log=$work/logs/$run.log
    echo "$check: $mode $corner: timing, log $log"
    run_start=$SECONDS

    # Time one mode at one corner a session. OpenSTA cannot drop a mode's constraints, and with
    # several corners loaded a generated clock's latency mixes them.
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="$libraries" FLAT_ROOT=$PWD \
      FLAT_TOP_NETLIST="$TOP_NETLIST" FLAT_PARTITION_NETLIST="$PARTITION_NETLIST" \
      FLAT_TOP_SPEF=$work/spef/top_$corner.spef FLAT_PARTITION_SPEF=$work/spef/partition_$corner.spef \
      FLAT_SDC="$FLAT_SDC_DIR/$mode.sdc" FLAT_MAX_UNANNOTATED=$FLAT_MAX_UNANNOTATED \
      FLAT_REPORT=$work/logs/$run.rpt FLAT_RESULT=$work/logs/$run.result \
      sta -no_init -no_splash -threads $FLAT_THREADS -exit scripts/flat_timing.tcl 2>&1 |
      tee $log | grep --line-buffered "^$check\|^Error"
    code=${PIPESTATUS[0]}
    seconds=$((SECONDS - run_start))

    # Fail on a crash, an error or a warning. Clocks clk and pclk share no period, which is
    # expected, since their crossings are bounded by set_max_delay alone.
    problems=$(grep -E "^(Warning|Error)" $log | grep -v "^Warning 1010: No common period was found between clocks")
    if [ $code -ne 0 ] || [ ! -s $work/logs/$run.result ]; then
      echo "$check: FAIL: $mode $corner stopped (exit $code), log $log"
      echo "$problems" | head -5 | sed "s/^/$check:   /"
      printf '%-6s %-6s %s\n' $mode $corner "did not finish, see $log" >> $table
      status=1
      continue
    fi
    if [ -n "$problems" ]; then
      echo "$check: FAIL: $mode $corner: $(echo "$problems" | wc -l) warnings or errors, for example:"
      echo "$problems" | head -5 | sed "s/^/$check:   /"
      status=1
    fi

    # Collect the figures
    printf "$columns" $mode $corner $(value setup_wns) $(value setup_tns) $(value setup_failing) \
      $(value hold_wns) $(value hold_tns) $(value hold_failing) $(value setup_boundary) $(value hold_boundary) \
      $(value setup_inside) $(value hold_inside) "$seconds s" >> $table
    crossings+=$(awk -v run="$mode $corner" '$1 ~ /_(boundary|inside)$/ && $2 != "none" {
      sub("_", " ", $1); printf "%-12s %-14s %7s ns  %s to %s: %s -> %s\n", run, $1, $2, $3, $4, $5, $6 }' \
      $work/logs/$run.result)$'\n'
    if ! under=$(awk -v setup_bar=$FLAT_SETUP_BAR -v hold_bar=$FLAT_HOLD_BAR -v run="$mode $corner" \
        -f scripts/flat_timing_bars.awk $work/logs/$run.result); then
      echo "$under" | sed "s/^/$check: FAIL: /"
      status=1
    fi
  done
  echo "$check: $corner corner took $((SECONDS - corner_start)) s"
  runtimes+="$corner corner: $((SECONDS - corner_start)) s"$'\n'
done

# Write the summary
{
  echo "Slack in ns. Setup includes recovery and clock gating checks, hold includes removal."
  echo
  echo "Worst paths across a partition boundary and inside a partition:"
  echo -n "$crossings"
  echo
  echo -n "$runtimes"
  if [ $status -eq 0 ]; then
    echo "PASS in $((SECONDS - start)) s"
  else
    echo "FAIL in $((SECONDS - start)) s"
  fi
} >> $table
mv $table $work/flat_timing.txt
cat $work/flat_timing.txt
[ $status -eq 0 ] && echo "$check: PASS ($TOP_NETLIST, $PARTITION_NETLIST)" || echo "$check: FAIL, summary $work/flat_timing.txt"
exit $status
