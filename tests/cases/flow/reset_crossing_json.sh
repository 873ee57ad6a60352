#!/usr/bin/env bash
# Writes the netlists of reset_crossing.sv that tests/test_check_resets.sh reads:
# reset_async_copy.json (reset copy set by the request) and reset_sync_copy.json.
set -euo pipefail
cd "$(dirname "$0")"
yosys -q -p "read_verilog -sv -DASYNC_COPY reset_crossing.sv; synth_ecp5 -top reset_crossing; \
  write_json -selected reset_async_copy.json"
yosys -q -p "read_verilog -sv reset_crossing.sv; synth_ecp5 -top reset_crossing; \
  write_json -selected reset_sync_copy.json"
