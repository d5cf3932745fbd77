# Simulation models for the project's own checks

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

# Stop a check that cannot run
give_up() {
  echo "$check: FAIL: $*" >&2
  exit 1
}

# Require tools and files
require() {
  local item
  for item in "$@"; do
    case $item in
      */*) [ -f "$item" ] || give_up "$item not found" ;;
      *) command -v "$item" > /dev/null || give_up "$item not installed" ;;
    esac
  done
}

# List the top's RTL in compile order, from CHECK_DESIGN (an ECO's design file for its copy)
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${CHECK_DESIGN:-designs/opah_trk.json}"
}

# List the kit's functional macro models
macro_models() {
  local name
  for name in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$sram_models/$name.v"
  done
}

# List the testbench's macro models, which check the interface's pin rules, with the kit's cores they use
bench_models() {
  echo tb/macro_rules.sv tb/memory_models.sv
  echo "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

# Copy the kit's cell models with 100 ps on every flop and latch output
# At zero delay a flop behind a clock gate or a clock buffer takes the new value of the flop
# that feeds it, so a netlist shifts or counts wrongly in Icarus.
delayed_cells() {
  local copy=$1
  sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' "$cell_models" > "$copy"
  local found
  found=$(grep -c 'buf (Q, int_fwire_IQ);\|buf (Q_N, int_fwire_IQN);' "$cell_models")
  [ "$found" -gt 0 ] && [ "$(grep -c 'buf #0.1 (Q' "$copy")" -eq "$found" ] ||
    give_up "the delayed copy of $cell_models missed some flop outputs"
}

# Compile with Icarus into a log
# Icarus 12 leaves the delayed signals of the kit cells' timing checks undriven, so no clock gate
# opens and the design stalls. Refuse such a build rather than report its result.
compile() {
  local log=$1
  shift
  iverilog "$@" > $log 2>&1 || { grep -v "sorry:" $log | tail -20; give_up "compile failed, log $log"; }
  ! grep -q "delayed signal .* will not be driven" $log ||
    give_up "$(command -v iverilog) ($(iverilog -V 2>&1 | head -1)) leaves the kit cells' delayed signals undriven"
}
