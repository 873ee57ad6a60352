#!/usr/bin/env bash
# Testbench of tf_top at its pins against the model: SHORT for CI, LONG for a run record
set -uo pipefail

bench=top_tb
default_jobs=3
source "$(dirname "$0")/../common/bench.sh"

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

build_bench tb_top_pins tests/top_tb/tb_top_pins.sv

summary='^(PASS|FAIL|commissioning|phase [0-9]+ ns:|run [0-9]+: |edge [0-9]+, relock|latency split|output lanes:)'

# A planted fault is caught when traffic disagrees with the model.
planted_caught() {
  grep -q '^FAIL 4 ' "$1" && grep -q '^MISMATCH' "$1" &&
    echo "planted fault caught, $(grep -c '^MISMATCH' "$1") mismatches printed"
}

if [ "$mode" = SHORT ]; then
  launch main +mode=short +traffic=400 +time_limit_us=400
  wait
  tally main pass
  settings=$(grep -m1 '^commissioning: release' "$run_dir/main.log")
  release=$(echo "$settings" | sed -n 's/.*release \([0-9]*\) .*/\1/p')
  output_start=$(echo "$settings" | sed -n 's/.*output start \([0-9]*\).*/\1/p')
  if [ -z "$release" ] || [ -z "$output_start" ]; then
    echo "FAIL no commissioned settings in $run_dir/main.log for the planted-fault runs"
    failed=$((failed + 1))
  else
    launch bad_model_tables +mode=quick +traffic=120 +release="$release" +output_start="$output_start" \
      +model_tables="$bad_tables" +time_limit_us=100
    launch late_lane +mode=quick +traffic=120 +release="$release" +output_start="$output_start" \
      +fault_late_lane +time_limit_us=100
    wait
    tally bad_model_tables fail
    tally late_lane fail
  fi
else
  launch main +mode=long +traffic=8000 +time_limit_us=1500
  throttle
  for range in 0:8 9:16 17:24; do
    launch "sweep_${range/:/_}" +mode=sweep +sweep_first="${range%:*}" +sweep_last="${range#*:}" +time_limit_us=2000
    throttle
  done
  for edge in 0 1 2 3 4 5 6; do
    launch "relock_$edge" +mode=relock +relock_edge="$edge" +time_limit_us=600
    throttle
  done
  wait
  tally main pass
  for range in 0_8 9_16 17_24; do tally "sweep_$range" pass; done
  for edge in 0 1 2 3 4 5 6; do tally "relock_$edge" pass; done
fi

finish
