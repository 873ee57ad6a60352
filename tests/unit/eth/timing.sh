#!/usr/bin/env bash
# Synthesis and out-of-context place and route of the Ethernet port alone at 166 MHz, then of
# the port and the readout together, the core clock at 160 MHz, so that the event path
# between them is placed as in the device. The DDR I/O registers are fabric stand-ins instead
# of the cell library, because an out-of-context run has no pads to pack them into, and the
# MDIO tristate becomes logic for the same reason.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$(realpath -m "${BUILD:-build}")/timing/eth}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

eth=(rtl/eth/tf_eth_pkg.sv rtl/eth/tf_eth_rgmii_rx.sv rtl/eth/tf_eth_rx_mac.sv rtl/eth/tf_eth_rx_fifo.sv
     rtl/eth/tf_eth_rx_reader.sv rtl/eth/tf_eth_parser.sv rtl/eth/tf_eth_engine.sv rtl/eth/tf_eth_mdio.sv
     rtl/eth/tf_eth_registers.sv rtl/eth/tf_eth_events.sv rtl/eth/tf_eth_tx.sv rtl/eth/tf_eth_rgmii_tx.sv
     rtl/eth/tf_eth.sv)
readout=(rtl/tf_pkg.sv rtl/readout/tf_readout_pkg.sv rtl/readout/tf_readout_pipeline.sv
         rtl/readout/tf_readout_queue.sv rtl/readout/tf_readout_builder.sv
         rtl/readout/tf_readout_derandomizer.sv rtl/readout/tf_readout_inject.sv
         rtl/readout/tf_readout_spy.sv rtl/readout/tf_readout.sv)

cat > "$build/clocks.py" <<'CLOCKS'
ctx.addClock("core_clk", 160)
ctx.addClock("eth_clk", 166)
ctx.addClock("eth_clk90", 166)
ctx.addClock("rgmii_rxc", 166)
CLOCKS

failed=0

# one design: synthesis, placement and routing, then its clocks against their targets
place() {
  local top=$1 sources=$2
  shift 2
  yosys -q -l "$build/$top.yosys.log" -p "
    read_slang $sources tests/unit/eth/ddr_fabric.sv --top $top
    hierarchy -top $top
    proc
    tribuf -formal
    chformal -remove
    synth_ecp5 -top $top -json $build/$top.json
    tee -q -o $build/$top.cells.txt stat" > /dev/null

  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
       --seed "$seed" "$@" --json "$build/$top.json" --report "$build/$top.report.json" \
       -l "$build/$top.pnr.log" > /dev/null 2>&1; then
    grep -q "Max frequency" "$build/$top.pnr.log" || { echo "FAIL: $top, no timing, see $build/$top.pnr.log"; failed=1; return; }
  fi

  python3 - "$top" "$build/$top.report.json" <<'REPORT' || failed=1
import json, sys
top, path = sys.argv[1], sys.argv[2]
report = json.load(open(path))
failed = not report.get("fmax")
for clock, figures in sorted(report.get("fmax", {}).items()):
    print("%-12s %-10s %7.1f MHz (constraint %.1f MHz)" % (top, clock, figures["achieved"], figures["constraint"]))
    failed |= figures["achieved"] < figures["constraint"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    usage = report["utilization"].get(cell)
    if usage:
        print("%-12s %-10s %7d of %d" % (top, cell, usage["used"], usage["available"]))
sys.exit(1 if failed else 0)
REPORT
}

place tf_eth "${eth[*]}" --freq 166
place readout_pair "${readout[*]} ${eth[*]} tests/unit/eth/readout_pair.sv" --pre-pack "$build/clocks.py"

exit $failed
