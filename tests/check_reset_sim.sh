#!/bin/bash
set -u
work=${CHECKS_DIR:?}/cases/reset
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# RTL with a file replaced by the output of a case's generator
replaced() {
  local original=$1 replacement=$2
  for file in $RTL_FILES; do
    if [ "$file" = "$original" ]; then echo "$replacement"; else echo "$file"; fi
  done | tr '\n' ' '
}

# The design's file of a given name, from the block's sources or a patched copy
design_file() {
  echo $RTL_FILES | tr ' ' '\n' | grep "/$1\$"
}

# GOOD DESIGN
expect rtl pass scripts/reset_sim.sh rtl
expect netlist pass scripts/reset_sim.sh netlist "${FLOW_DIR:?}/synth/synth.v"

# BAD CASES
# scl_valid without a reset value fails in the RTL.
if python3 tests/cases/reset_valid_not_reset.py $(design_file dei_out.sv) "$work/dei_out.sv" > "$work/valid_not_reset.make.log" 2>&1; then
  CHECKS_DIR=$work RTL_FILES=$(replaced $(design_file dei_out.sv) "$work/dei_out.sv") \
    expect valid_not_reset "scl_valid is not low in reset" scripts/reset_sim.sh rtl
else
  not_made valid_not_reset
fi

# Clock gates that the reset does not open (DR-05). The RTL run misses this case, because an
# unknown clock edge resets an RTL flop while the kit's flop model stays unknown, so the case is
# synthesized and run as a netlist.
mkdir -p "$work/synth"
if python3 tests/cases/reset_gates_not_forced.py $(design_file dei_top.sv) "$work/dei_top.sv" > "$work/gates_not_forced.make.log" 2>&1 &&
   SYNTH_DIR=$work/synth SDC_FILE=constraints/func.sdc RTL_FILES=$(replaced $(design_file dei_top.sv) "$work/dei_top.sv") \
     $RUN_SYNTH >> "$work/gates_not_forced.make.log" 2>&1; then
  CHECKS_DIR=$work expect gates_not_forced "is unknown" scripts/reset_sim.sh netlist "$work/synth/synth.v"
else
  not_made gates_not_forced
fi

# ECO 2: a reset with field_cut at 1, and the bus held at the ID's address (DR-34)
if [[ ${RESET_DEFINES:-} == *CUT_AT_RESET* ]]; then
  cadence=$(design_file dei_cadence.sv)
  registers=$(design_file dei_regs.sv)
  if python3 tests/cases/reset_force_after_gating.py "$cadence" "$work/dei_cadence.sv" > "$work/force_after_gating.make.log" 2>&1; then
    CHECKS_DIR=$work/force RTL_FILES=$(replaced "$cadence" "$work/dei_cadence.sv") \
      expect force_after_gating "since of the four sources" scripts/reset_sim.sh rtl
  else
    not_made force_after_gating
  fi
  if python3 tests/cases/reset_id_term_unqualified.py "$registers" "$work/dei_regs.sv" > "$work/id_term_unqualified.make.log" 2>&1; then
    CHECKS_DIR=$work/id RTL_FILES=$(replaced "$registers" "$work/dei_regs.sv") \
      expect id_term_unqualified "reg_rdata is not 0 in reset" scripts/reset_sim.sh rtl
  else
    not_made id_term_unqualified
  fi
fi

# A missing netlist is a failure, not a pass.
expect no_netlist "no netlist" scripts/reset_sim.sh netlist "$work/missing.v"

summary
