#!/usr/bin/env bash
# Readout unit test: lint, then the testbench, then copies of the RTL with a planted fault
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${READOUT_BUILD:-$(realpath -m "${BUILD:-build}")/unit/readout}
mkdir -p "$build"

rtl=(rtl/tf_pkg.sv rtl/readout/tf_readout_pkg.sv rtl/readout/tf_readout_pipeline.sv
     rtl/readout/tf_readout_queue.sv rtl/readout/tf_readout_builder.sv
     rtl/readout/tf_readout_derandomizer.sv rtl/readout/tf_readout_inject.sv
     rtl/readout/tf_readout_spy.sv rtl/readout/tf_readout.sv)

passed=0
failed=0

# lint
cd "$root"
if verilator --lint-only -Wall --top-module tf_readout tests/unit/readout/lint.vlt "${rtl[@]}" \
     > "$build/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: lint, see $build/lint.log"
  failed=$((failed + 1))
fi

# Icarus, for the four-state run of the top level
if iverilog -g2012 -o /dev/null -s tf_readout "${rtl[@]}" > "$build/icarus.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: Icarus elaboration, see $build/icarus.log"
  failed=$((failed + 1))
fi

# build and run one copy of the RTL
run() {
  local name=$1 expect=$2 source=$3
  local log="$build/run_$name.log"
  if ! verilator --binary --timing -j 4 --top-module tb_readout -Wno-fatal -Wno-lint -Wno-style ${COVERAGE_DIR:+--coverage-line} \
       --Mdir "$build/obj_$name" -o tb_readout -y "$source" \
       $(for f in "${rtl[@]}"; do echo "$source/${f#rtl/}"; done) tests/unit/readout/tb_readout.sv \
       > "$build/build_$name.log" 2>&1; then
    echo "FAIL: $name, build, see $build/build_$name.log"
    failed=$((failed + 1))
    return
  fi
  # planted faults need only the directed tests
  local options=()
  [ "$expect" = fail ] && options=(+short)
  timeout 1200 "$build/obj_$name/tb_readout" "${options[@]}" ${COVERAGE_DIR:++verilator+coverage+file+$COVERAGE_DIR/readout_$name.dat} > "$log" 2>&1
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
  if [ "$expect" = pass ]; then
    grep -E '^(   |[0-9]+ events)' "$log" | sed "s/^/$name: /"
    passed=$((passed + p))
    failed=$((failed + f))
    [ "$f" = 0 ] || { echo "FAIL: $name, $f checks failed, see $log"; grep '^FAIL' "$log" | head -20; }
  elif [ "$f" -gt 0 ]; then
    passed=$((passed + 1))
    echo "$name: planted fault caught by $f checks ($(grep '^FAIL' "$log" | head -1 | cut -c1-100))"
  else
    echo "FAIL: $name, planted fault not caught"
    failed=$((failed + 1))
  fi
}

run readout pass "$root/rtl"

# planted faults, each in a copy of the RTL
plant() {
  local name=$1 file=$2 expression=$3
  rm -rf "$build/rtl_$name"
  mkdir -p "$build/rtl_$name"
  cp -r "$root/rtl/tf_pkg.sv" "$root/rtl/readout" "$build/rtl_$name/"
  sed -i "$expression" "$build/rtl_$name/$file"
  if cmp -s "$root/rtl/$file" "$build/rtl_$name/$file"; then
    echo "FAIL: $name, the fault did not apply"
    failed=$((failed + 1))
    return
  fi
  run "$name" fail "$build/rtl_$name"
}

# write pointer published at every word instead of at the end of the event
plant early_publish readout/tf_readout_derandomizer.sv \
  's/^    if (commit \&\& !roll_back) committed <= write_position;$/    if (write \&\& !roll_back) committed <= write_position + 13'"'"'d1;/'

# BUSY from the room alone, without the free queue entries
plant room_busy readout/tf_readout_queue.sv \
  's/ || queued > 4'"'"'(QUEUE_DEPTH - QUEUE_BUSY)//'

# BUSY low as soon as the core leaves its reset, before the crossing domain runs
plant reset_busy readout/tf_readout_queue.sv 's/ || !crossings_seen//'

# overflow events reserving two words, as the specification's text reads
plant short_reserve readout/tf_readout_pkg.sv \
  's/^  localparam int SHORT_EVENT_WORDS = 5; /  localparam int SHORT_EVENT_WORDS = 2; /'

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
