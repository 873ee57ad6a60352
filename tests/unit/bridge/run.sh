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

# a planted fault in a copy of one RTL file, built in place of the original; expect "fail"
planted() {
  local name=$1 file=$2 edit=$3
  local copy="$build/$name/$(basename "$file")" sources=() source
  mkdir -p "$build/$name"
  sed "$edit" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    echo "FAIL: $name, the fault did not apply"
    failed=$((failed + 1))
    return
  fi
  for source in "${rtl[@]}"; do
    if [ "$source" = "$file" ]; then sources+=("$copy"); else sources+=("$source"); fi
  done
  if iverilog -g2012 -o "$build/tb_bridge_$name.vvp" -s tb_bridge "${sources[@]}" \
       tests/unit/bridge/tb_bridge.sv > "$build/build_$name.log" 2>&1; then
    run "$name" fail "$build/tb_bridge_$name.vvp"
  else
    echo "FAIL: $name does not build, see $build/build_$name.log"
    failed=$((failed + 1))
  fi
}

# the target end reports an access cut by a reset as never done
planted interrupted_as_in_reset rtl/top/tf_bridge_target.sv \
  's/status      <= busy ? STATUS_INTERRUPTED : STATUS_IN_RESET;/status      <= STATUS_IN_RESET;/'

# the domain reset takes the request only through the synchronizer, so a request pending over
# a stopped clock is executed when the clock returns
planted plain_capture rtl/top/tf_domain_reset.sv \
  's/always_ff @(posedge clk or posedge request) begin/always_ff @(posedge clk) begin/'

echo "bridge: $passed passed, $failed failed"
[ "$failed" = 0 ]
