#!/usr/bin/env bash
# The board at its Ethernet port against the model: SHORT for CI, LONG for a run record
set -uo pipefail

bench=top_eth
default_jobs=3
source "$(dirname "$0")/../common/bench.sh"

build_bench tb_top_eth tests/top_eth/rgmii_phy.sv tests/top_eth/tb_top_eth.sv

# Every simulation runs beside the driver that commissions it with the host library.
runner=(python3 tests/top_eth/port_driver.py)

summary='^(PASS|FAIL|latency at|table blocks|tables loaded|simulated|commissioning)'

# A planted fault is caught when the CSC local table block check names it.
planted_caught() {
  grep -q '^FAIL 1 CSC local tables, blocks' "$1" &&
    echo "planted fault caught: $(grep -m1 '^FAIL 1 CSC local tables, blocks' "$1" | sed 's/^FAIL //')"
}

# SHORT writes the rank table over Ethernet and checks it through the traffic, and again in
# a run without traffic through the blocks read back from all ten copies, with one random
# block per table kind. The commissioning through the Ethernet port takes about 600 us of
# simulated time, so the block checks run beside it. SHORT has 4,000 crossings of readout.
# LONG adds a CSC local table and two window tables, reads back every table written in full
# (all ten rank copies), and has eight random blocks per kind and 60,000 crossings of readout.
# The block run of SHORT and the local table run of LONG also watch led[1] while the PHY's
# receive clock stops and runs at 2.5, 25 and 125 MHz, about 70 us of simulated time.
if [ "$mode" = SHORT ]; then
  launch tables +ethernet_rank +traffic=300 +time_limit_us=1500
  throttle
  launch port +check_repeat +check_readout +check_clock +readout_crossings=4000 +traffic=300 +time_limit_us=1500
  throttle
  launch blocks +mode=blocks +check_tables +check_receive_clock +ethernet_rank +random_blocks=1 +time_limit_us=1000
  throttle
  launch planted +mode=planted +check_tables +plant_table_error +random_blocks=0 +time_limit_us=200
  wait
  names="tables port blocks"
else
  launch tables_local +check_tables +check_receive_clock +ethernet_local=1 +readback +random_blocks=8 \
    +traffic=1000 +time_limit_us=8000
  throttle
  launch tables_rank +check_tables +ethernet_windows=2 +ethernet_rank +rank_copies=10 +readback \
    +random_blocks=8 +traffic=1000 +time_limit_us=8000
  throttle
  launch port +check_repeat +check_readout +check_clock +readout_crossings=60000 +traffic=1000 \
    +time_limit_us=4000
  throttle
  launch planted +mode=planted +check_tables +plant_table_error +random_blocks=0 +time_limit_us=200
  wait
  names="tables_local tables_rank port"
fi
for name in $names; do tally "$name" pass; done
tally planted fail

finish
