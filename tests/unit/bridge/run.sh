#!/usr/bin/env bash
# Register bridge unit test: lint, the testbench, and a planted short reset that must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BRIDGE_BUILD:-$(realpath -m "${BUILD:-build}")/unit/bridge}
mkdir -p "$build"
cd "$root"

rtl=(rtl/tf_pkg.sv rtl/top/tf_bridge_target.sv rtl/top/tf_bridge.sv rtl/top/tf_domain_reset.sv)
passed=0
failed=0

if verilator --lint-only -Wall --top-module tf_bridge "${rtl[@]}" tests/unit/bridge/lint.vlt \
     > "$build/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL: lint, see $build/lint.log"
  failed=$((failed + 1))
fi

if ! iverilog -g2012 -o "$build/tb_bridge.vvp" -s tb_bridge "${rtl[@]}" tests/unit/bridge/tb_bridge.sv \
     > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "FAIL: build, see $build/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# one run; expect "pass" or "fail" (a planted fault that the checks must catch)
run() {
  local name=$1 expect=$2 image=$3
  shift 3
  local log="$build/run_$name.log"
  vvp -n "$image" "$@" > "$log" 2>&1
  local line p f
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL: $name, no result line, see $log"
    failed=$((failed + 1))
    return
  fi
  p=$(echo "$line" | cut -d' ' -f1)
  f=$(echo "$line" | cut -d' ' -f3)
  grep -E 'requests' "$log" | sed "s/^/$name: /"
  if [ "$expect" = pass ]; then
    passed=$((passed + p))
    failed=$((failed + f))
    [ "$f" = 0 ] || { grep FAIL "$log" | head -20; echo "FAIL: $name, $f checks failed, see $log"; }
  elif [ "$f" -gt 0 ]; then
    passed=$((passed + 1))
    echo "$name: planted fault caught by $f checks"
  else
    echo "FAIL: $name, planted fault not caught"
    failed=$((failed + 1))
  fi
}

run normal pass "$build/tb_bridge.vvp"
run short_reset fail "$build/tb_bridge.vvp" +fault_short_reset

# planted fault in a copy of the target end: an access cut by a reset reported as never done
mkdir -p "$build/interrupted"
sed 's/status      <= busy ? STATUS_INTERRUPTED : STATUS_IN_RESET;/status      <= STATUS_IN_RESET;/' \
  rtl/top/tf_bridge_target.sv > "$build/interrupted/tf_bridge_target.sv"
if cmp -s rtl/top/tf_bridge_target.sv "$build/interrupted/tf_bridge_target.sv"; then
  echo "FAIL: interrupted_as_in_reset, the fault did not apply"
  failed=$((failed + 1))
elif iverilog -g2012 -o "$build/tb_bridge_interrupted.vvp" -s tb_bridge rtl/tf_pkg.sv \
     "$build/interrupted/tf_bridge_target.sv" rtl/top/tf_bridge.sv rtl/top/tf_domain_reset.sv \
     tests/unit/bridge/tb_bridge.sv \
     > "$build/build_interrupted.log" 2>&1; then
  run interrupted_as_in_reset fail "$build/tb_bridge_interrupted.vvp"
else
  echo "FAIL: interrupted_as_in_reset does not build, see $build/build_interrupted.log"
  failed=$((failed + 1))
fi

# planted fault in a copy of the domain reset: the request only through the synchronizer, so
# a request pending over a stopped clock is executed when the clock returns
mkdir -p "$build/plain_capture"
sed 's/always_ff @(posedge clk or posedge request) begin/always_ff @(posedge clk) begin/' \
  rtl/top/tf_domain_reset.sv > "$build/plain_capture/tf_domain_reset.sv"
if cmp -s rtl/top/tf_domain_reset.sv "$build/plain_capture/tf_domain_reset.sv"; then
  echo "FAIL: plain_capture, the fault did not apply"
  failed=$((failed + 1))
elif iverilog -g2012 -o "$build/tb_bridge_plain_capture.vvp" -s tb_bridge rtl/tf_pkg.sv \
     rtl/top/tf_bridge_target.sv rtl/top/tf_bridge.sv "$build/plain_capture/tf_domain_reset.sv" \
     tests/unit/bridge/tb_bridge.sv > "$build/build_plain_capture.log" 2>&1; then
  run plain_capture fail "$build/tb_bridge_plain_capture.vvp"
else
  echo "FAIL: plain_capture does not build, see $build/build_plain_capture.log"
  failed=$((failed + 1))
fi

echo "bridge: $passed passed, $failed failed"
[ "$failed" = 0 ]
