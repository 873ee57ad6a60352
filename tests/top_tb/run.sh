#!/usr/bin/env bash
# Testbench of tf_top at its pins against the model: SHORT for CI, LONG for a run record
set -uo pipefail

bench=top_tb
default_jobs=3
source "$(dirname "$0")/../common/bench.sh"

# The host library's tests, then its commissioning tests once more with the slip read as bits,
# which they must catch.
if python3 -m unittest discover -s tests/host -p 'test_*.py' > "$work/host_tests.log" 2>&1; then
  echo "PASS host library tests: $(grep -m1 '^Ran ' "$work/host_tests.log")"
  passed=$((passed + 1))
else
  tail -20 "$work/host_tests.log"
  echo "FAIL host library tests, see $work/host_tests.log"
  failed=$((failed + 1))
fi

planted_host=$work/planted_host
mkdir -p "$planted_host"
sed 's/^    return FRAME_BITS \* arrival - gearbox_wait(slip)$/    return FRAME_BITS * arrival - slip/' \
  host/tfhost.py > "$planted_host/tfhost.py"
if cmp -s host/tfhost.py "$planted_host/tfhost.py"; then
  echo "FAIL host library tests, planted slip conversion: the conversion line was not found"
  failed=$((failed + 1))
elif TFHOST_DIR=$planted_host python3 -m unittest discover -s tests/host -p test_commission.py \
     > "$work/host_tests_planted.log" 2>&1; then
  echo "FAIL host library tests, planted slip conversion: not caught, see $work/host_tests_planted.log"
  failed=$((failed + 1))
else
  echo "PASS host library tests, planted slip conversion: caught, $(tail -1 "$work/host_tests_planted.log")"
  passed=$((passed + 1))
fi

# The model's copy with every nonzero rank one higher, for a run that must fail.
bad_tables=$work/tables_bad
if [ ! -f "$bad_tables/rank.hex" ] || [ "$tables/rank.hex" -nt "$bad_tables/rank.hex" ]; then
  rm -rf "$bad_tables"
  cp -r "$tables" "$bad_tables"
  python3 - "$bad_tables/rank.hex" <<'EOF'
import sys
path = sys.argv[1]
entries = [int(line, 16) for line in open(path)]
changed = [(value & 0x180) | min((value & 0x7f) + 1, 0x7f) if value & 0x7f else value for value in entries]
open(path, "w").write("".join(f"{value:03x}\n" for value in changed))
EOF
fi

build_bench tb_top_pins tests/top_tb/tb_top_pins.sv tests/top_tb/host_pipe.cpp

# Every simulation runs beside the driver that commissions it with the host library.
runner=(python3 tests/top_tb/host_driver.py)

summary='^(PASS|FAIL|commissioning|9 commissioning|phase +[0-9]+ ns:|run [0-9]+: |edge [0-9]+, relock|latency split|output lanes:|.*commissioning failed)'

# A planted fault is caught when traffic disagrees with the model.
planted_caught() {
  grep -q '^FAIL 4 ' "$1" && grep -q '^MISMATCH' "$1" &&
    echo "planted fault caught, $(grep -c '^MISMATCH' "$1") mismatches printed"
}

if [ "$mode" = SHORT ]; then
  launch main +mode=short +traffic=400 +time_limit_us=400
  wait
  tally main pass

  # The planted-fault runs take the settings that the host library found in the main run.
  settings=$(grep -m1 '^commissioning: release' "$run_dir/main.log")
  release=$(echo "$settings" | sed -n 's/^commissioning: release \([0-9]*\), output start [0-9]*,.*/\1/p')
  output_start=$(echo "$settings" | sed -n 's/^commissioning: release [0-9]*, output start \([0-9]*\),.*/\1/p')
  if [ -z "$release" ] || [ -z "$output_start" ]; then
    echo "FAIL no commissioned settings in $run_dir/main.log for the planted-fault runs"
    failed=$((failed + 1))
  else
    launch bad_model_tables +mode=quick +traffic=120 +release="$release" +output_start="$output_start" \
      +model_tables="$bad_tables" +time_limit_us=100
    launch late_lane +mode=quick +traffic=120 +release="$release" +output_start="$output_start" \
      +fault_late_lane +time_limit_us=100
    launch readout +mode=readout +release="$release" +output_start="$output_start" +time_limit_us=700
    wait
    tally bad_model_tables fail
    tally late_lane fail
    tally readout pass
  fi
else
  launch main +mode=long +traffic=8000 +time_limit_us=1500
  throttle
  launch readout +mode=readout +time_limit_us=900
  throttle

  # the latest lane 270 ns behind the earliest, a CSC lane (11) and then a DT lane (22)
  sweeps=()
  for latest in 11 22; do
    for range in 0:8 9:16 17:24; do
      name=sweep_${latest}_${range/:/_}
      launch "$name" +mode=sweep +latest_lane="$latest" +sweep_first="${range%:*}" +sweep_last="${range#*:}" \
        +time_limit_us=4000
      sweeps+=("$name")
      throttle
    done
  done
  for edge in 0 1 2 3 4 5 6; do
    launch "relock_$edge" +mode=relock +relock_edge="$edge" +strobe_late +time_limit_us=1300
    throttle
  done
  wait
  tally main pass
  tally readout pass
  for name in "${sweeps[@]}"; do tally "$name" pass; done
  for edge in 0 1 2 3 4 5 6; do tally "relock_$edge" pass; done

  # latency per phase, one column for each kind of latest lane
  if ! (cd "$run_dir" && cat "${sweeps[@]/%/.log}") | python3 -c '
import re, sys
rows = {}
pattern = re.compile(r"^phase +(\d+) ns: (CSC|DT) lane \d+ latest at [\d.]+ ns, release (\d+), output start (\d+), "
                     r"latency ([\d.]+) ns, ([\d.]+) core cycles, (.*?), (\d+) words, (\d+) mismatches$")
for line in sys.stdin:
    match = pattern.match(line)
    if match:
        phase, kind = int(match.group(1)), match.group(2)
        rows.setdefault(phase, {})[kind] = "%4s %4s %8s %6s %4s" % (match.group(3), match.group(4), match.group(5),
                                                                   match.group(6), "yes" if match.group(7).startswith("same") else "no")
print("latency per phase of the latest lane (release, output start, latency in ns and core cycles, same after every resync)")
print("phase  CSC lane 11 latest                 DT lane 22 latest")
missing = 0
for phase in range(25):
    cells = [rows.get(phase, {}).get(kind) for kind in ("CSC", "DT")]
    missing += cells.count(None)
    print("%2d ns  %-34s %s" % (phase, cells[0] or "missing", cells[1] or "missing"))
sys.exit(1 if missing else 0)
'; then
    echo "FAIL latency per phase: phases missing from the sweep logs"
    failed=$((failed + 1))
  fi
fi

finish
