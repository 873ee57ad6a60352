#!/usr/bin/env bash
# Out-of-context synthesis and place and route of one matrix pair and of the whole matrix,
# each between input and output registers, at the 160 MHz unit target
set -u
cd "$(dirname "$0")/../../.."
out=${1:-$(realpath -m "${BUILD:-build}")/timing/matrix}
target=${TIMING_TARGET:-160}
mkdir -p "$out"

rtl=$(echo rtl/tf_pkg.sv rtl/core/tf_cell.sv rtl/core/tf_cell_group.sv rtl/core/tf_window_table.sv \
  rtl/core/tf_window_host.sv rtl/core/tf_extrap_multiplier.sv rtl/core/tf_extrapolation.sv \
  rtl/core/tf_matrix.sv)
cells_bb="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Nextpnr does not time paths from ports out of context, hence the registered wrappers.
run_top() {
  top=$1
  rm -f "$out/$top.json" "$out/$top.pnr.log"
  yosys -q -l "$out/$top.yosys.log" -p "read_slang -D SYNTHESIS -v $cells_bb $rtl \
      tests/unit/matrix/$top.sv --top $top; \
    synth_ecp5 -top $top -json $out/$top.json; tee -q -o $out/$top.stat.txt stat" > /dev/null || return 1
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq "$target" \
    --placer static --json "$out/$top.json" -l "$out/$top.pnr.log" > /dev/null 2>&1
}

run_top tf_pair_timing & pair=$!
run_top tf_matrix_timing & matrix=$!
status=0
wait $pair || status=1
wait $matrix || status=1

# The last frequency line is the routed one, and a missing line is a failure.
for top in tf_pair_timing tf_matrix_timing; do
  line=$(grep -E "Max frequency for clock" "$out/$top.pnr.log" 2>/dev/null | tail -1)
  echo "$top: ${line:-no routed frequency, see $out/$top.pnr.log}"
  mhz=$(echo "$line" | sed -nE "s/.*: +([0-9.]+) MHz.*/\1/p")
  if [ -z "$mhz" ] || ! awk -v f="$mhz" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
    status=1
  fi
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C):" "$out/$top.pnr.log"
done

[ $status -eq 0 ] || echo "timing failed"
exit $status
