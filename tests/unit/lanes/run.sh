#!/usr/bin/env bash
# Lane I/O unit test: lint, the testbench at every divider start edge, a planted fault, Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANES_BUILD:-$(realpath -m "${BUILD:-build}")/unit/lanes}
mkdir -p "$build"

rtl=("$root/rtl/tf_pkg.sv" "$root/rtl/lanes/tf_lane_rx.sv" "$root/rtl/lanes/tf_align_fifo.sv"
     "$root/rtl/lanes/tf_out_lane.sv" "$root/rtl/lanes/tf_lanes.sv")
models=()
for model in EHXPLLL ECLKSYNCB CLKDIVF DELAYF IDDR71B ODDR71B; do
  models+=("$root/sim/ecp5/$model.sv")
done

passed=0
failed=0

# lint
cd "$root"
if verilator --lint-only -Wall --timescale 1ps/1ps --timing --top-module tf_lanes \
     "${rtl[@]#$root/}" "${models[@]#$root/}" tests/unit/lanes/lint.vlt > "$build/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: lint, see $build/lint.log"
  failed=$((failed + 1))
fi

# build
if ! verilator --binary --timing -j 3 --top-module tb_lanes -Wno-fatal -Wno-lint -Wno-style ${COVERAGE_DIR:+--coverage-line} \
     --Mdir "$build/obj" -o tb_lanes "${rtl[@]}" "${models[@]}" "$root/tests/unit/lanes/tb_lanes.sv" \
     > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# one run; a planted fault must make the testbench fail
run() {
  local name=$1 expect=$2
  shift 2
  local log="$build/run_$name.log"
  "$@" ${COVERAGE_DIR:++verilator+coverage+file+$COVERAGE_DIR/lanes_$name.dat} > "$log" 2>&1
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL: $name, no result line, see $log"
    failed=$((failed + 1))
    return
  fi
  local p f
  p=$(echo "$line" | cut -d' ' -f1)
  f=$(echo "$line" | cut -d' ' -f3)
  grep -E '^(training|back-to-back|pins|FIFO|output start|release|domain resets|start edges|start taps|solutions|run end|boundary: [0-9])' "$log" | sed "s/^/$name: /"
  if [ "$expect" = pass ]; then
    passed=$((passed + p))
    failed=$((failed + f))
    [ "$f" = 0 ] || echo "FAIL: $name, $f checks failed, see $log"
  elif [ "$f" -gt 0 ]; then
    passed=$((passed + 1))
    echo "$name: planted fault caught by $f checks"
  else
    echo "FAIL: $name, planted fault not caught"
    failed=$((failed + 1))
  fi
}

tb="$build/obj/tb_lanes"
# every start edge and every divider slip on each side
run edges_0_3 pass "$tb" +start_edge_left=0 +start_edge_right=3 +divider_slip_left=0 +divider_slip_right=4 +phase_seed=1
run edges_1_4 pass "$tb" +start_edge_left=1 +start_edge_right=4 +divider_slip_left=3 +divider_slip_right=2 +phase_seed=2
run edges_2_5 pass "$tb" +start_edge_left=2 +start_edge_right=5 +divider_slip_left=6 +divider_slip_right=0 +phase_seed=3
run edges_3_6 pass "$tb" +start_edge_left=3 +start_edge_right=6 +divider_slip_left=2 +divider_slip_right=5 +phase_seed=4
run edges_4_0 pass "$tb" +start_edge_left=4 +start_edge_right=0 +divider_slip_left=5 +divider_slip_right=3 +phase_seed=5
run edges_5_1 pass "$tb" +start_edge_left=5 +start_edge_right=1 +divider_slip_left=1 +divider_slip_right=1 +phase_seed=6
run edges_6_2 pass "$tb" +start_edge_left=6 +start_edge_right=2 +divider_slip_left=4 +divider_slip_right=6 +phase_seed=7
# regions beside the start tap, trained again across side restarts from a remembered eye
run boundary_1 pass "$tb" +boundary +phase_seed=1
run boundary_2 pass "$tb" +boundary +phase_seed=2 +start_edge_left=4 +divider_slip_left=2
run late_lane fail "$tb" +phase_seed=1 +fault_late_lane

# the same models and testbench under Icarus
if iverilog -g2012 -o "$build/tb_lanes.vvp" "${rtl[@]}" "${models[@]}" "$root/tests/unit/lanes/tb_lanes.sv" \
     > "$build/icarus_build.log" 2>&1; then
  run icarus pass vvp -n "$build/tb_lanes.vvp" +start_edge_left=2 +start_edge_right=6 +phase_seed=9
else
  echo "FAIL: Icarus build, see $build/icarus_build.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
