#!/usr/bin/env bash
# Ethernet port unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$(realpath -m "${BUILD:-build}")/unit/eth}
mkdir -p "$build"

rtl=(rtl/eth/tf_eth_pkg.sv rtl/eth/tf_eth_rgmii_rx.sv rtl/eth/tf_eth_rx_mac.sv rtl/eth/tf_eth_rx_fifo.sv
     rtl/eth/tf_eth_rx_reader.sv rtl/eth/tf_eth_parser.sv rtl/eth/tf_eth_engine.sv rtl/eth/tf_eth_mdio.sv
     rtl/eth/tf_eth_registers.sv rtl/eth/tf_eth_events.sv rtl/eth/tf_eth_tx.sv rtl/eth/tf_eth_rgmii_tx.sv
     rtl/eth/tf_eth.sv)
models=(sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv)

passed=0
failed=0
cd "$root"

# lint, and elaboration by the synthesis front end, which is stricter about declaration order
if verilator --lint-only -Wall --top-module tf_eth tests/unit/eth/lint.vlt "${rtl[@]}" "${models[@]}" \
     > "$build/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: lint, see $build/lint.log"
  failed=$((failed + 1))
fi
if yosys -q -l "$build/elaborate.log" -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v ${rtl[*]} --top tf_eth" \
     > /dev/null 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: elaboration, see $build/elaborate.log"
  failed=$((failed + 1))
fi

# Icarus, for the four-state run of the top level
if iverilog -g2012 -o /dev/null -s tf_eth "${rtl[@]}" "${models[@]}" > "$build/icarus.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: Icarus elaboration, see $build/icarus.log"
  failed=$((failed + 1))
fi

# request packets from the host library
if ! python3 tests/unit/eth/requests.py write "$build/requests.txt"; then
  echo "FAIL: request packets not written"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# build
if ! verilator --cc --exe --build -j 4 -O2 --pins-inout-enables --top-module tf_eth -GPHY_RESET_CYCLES=200 \
     -Wno-fatal -Wno-lint -Wno-style ${COVERAGE_DIR:+--coverage-line} --Mdir "$build/obj" -o tb_eth \
     "${rtl[@]}" "${models[@]}" tests/unit/eth/tb_eth.cpp > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# one run; a planted fault must make it fail
result() {
  local log=$1
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1
}

run() {
  local name=$1 expect=$2 folder=$3
  shift 3
  local log="$build/run_$name.log"
  "$build/obj/tb_eth" "$folder" "$@" > "$log" 2>&1
  local line
  line=$(result "$log")
  if [ -z "$line" ]; then
    echo "FAIL: $name, no result line, see $log"
    failed=$((failed + 1))
    return
  fi
  local p f
  p=$(echo "$line" | cut -d' ' -f1)
  f=$(echo "$line" | cut -d' ' -f3)
  grep -E '^(counters|frames):' "$log" | sed "s/^/$name: /"
  if [ "$expect" = pass ]; then
    passed=$((passed + p))
    failed=$((failed + f))
    [ "$f" = 0 ] || { echo "FAIL: $name, $f checks failed, see $log"; grep '^FAIL' "$log" | head -20; }
  elif [ "$f" -gt 0 ]; then
    passed=$((passed + 1))
    echo "$name: planted fault caught by $f checks"
  else
    echo "FAIL: $name, planted fault not caught"
    failed=$((failed + 1))
  fi
}

# line coverage from this run only
if [ -n "${COVERAGE_DIR:-}" ]; then
  mkdir -p "$COVERAGE_DIR"
  rm -f "$COVERAGE_DIR/eth.dat"
  run testbench pass "$build" --coverage="$(realpath -m "$COVERAGE_DIR")/eth.dat"
  if [ ! -s "$COVERAGE_DIR/eth.dat" ]; then
    echo "FAIL: no coverage file $COVERAGE_DIR/eth.dat"
    failed=$((failed + 1))
  fi
else
  run testbench pass "$build"
fi

# replies parsed by the host library
if python3 tests/unit/eth/requests.py check "$build/replies.txt" > "$build/replies.log" 2>&1; then
  line=$(result "$build/replies.log")
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  grep '^host library' "$build/replies.log"
else
  line=$(result "$build/replies.log")
  if [ -z "$line" ]; then
    echo "FAIL: reply check crashed, see $build/replies.log"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    grep '^FAIL' "$build/replies.log"
  fi
fi

# the other clock drift, and a derandomizer that shows new words at once
mkdir -p "$build/fast"
cp "$build/requests.txt" "$build/fast/"
run fast_clock pass "$build/fast" --fast-receive-clock --prompt-derandomizer

# a request as the first frame after configuration, in random power-up states
mkdir -p "$build/power_up"
cp "$build/requests.txt" "$build/power_up/"
run power_up pass "$build/power_up" --power-up-states=16

# planted faults: the receive model flips one bit of every frame from the board, a derandomizer
# that sends words without a credit, and a reply file with one wrong data word
mkdir -p "$build/fault"
cp "$build/requests.txt" "$build/fault/"
run corrupted_transmit fail "$build/fault" --flip-transmit
mkdir -p "$build/credits"
cp "$build/requests.txt" "$build/credits/"
run no_credits fail "$build/credits" --ignore-credits
python3 - "$build/replies.txt" "$build/replies_bad.txt" <<'PLANT'
import sys
lines = open(sys.argv[1]).read().splitlines()
with open(sys.argv[2], "w") as out:
    for line in lines:
        name, payload = line.split()
        if name == "read_block":
            payload = payload[:-1] + "%x" % (int(payload[-1], 16) ^ 1)
        out.write("%s %s\n" % (name, payload))
PLANT
if cmp -s "$build/replies.txt" "$build/replies_bad.txt"; then
  echo "FAIL: reply fault not planted"
  failed=$((failed + 1))
elif python3 tests/unit/eth/requests.py check "$build/replies_bad.txt" > "$build/replies_bad.log" 2>&1; then
  echo "FAIL: altered block read not caught"
  failed=$((failed + 1))
else
  echo "altered_reply: planted fault caught"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
