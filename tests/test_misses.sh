#!/usr/bin/env bash
# The known-miss runner on made-up testbench output: listed misses pass, anything else fails
set -u
cd "$(dirname "$0")/.."
list=$(mktemp)
trap 'rm -f "$list"' EXIT
cat > "$list" <<'END'
demo | latency at the pins | over the limit
END
status=0

expect() {
  local want=$1 name=$2 output=$3 code=${4:-1}
  python3 tests/misses.py --suite demo --list "$list" -- sh -c "printf '%b' '$output'; exit $code" > /dev/null
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "misses: $name: $want, as expected"
  else
    echo "misses: $name: should $want"
    status=1
  fi
}

expect pass "listed miss" 'PASS training: ok\nmain: FAIL latency at the pins: 280 ns\n1 passed, 1 failed\n'
expect pass "clean run" 'PASS training: ok\n1 passed, 0 failed\n' 0
expect fail "unlisted failure" 'FAIL training: lane 3\nFAIL latency at the pins: 280 ns\n0 passed, 2 failed\n'
expect fail "no result line" 'PASS training: ok\n'
expect fail "unnamed failure" 'PASS training: ok\n1 passed, 1 failed\n'
expect fail "crash after a pass" 'PASS training: ok\n1 passed, 0 failed\n' 2
exit $status
