# The board at its Ethernet port

`tests/top_eth/run.sh LONG` ran tf_top at commit 29924c6 with an RGMII PHY model at the
Ethernet pins, the lane senders, SRAM parts and output receiver of the pin-level
testbench, and the model as scoreboard. Every table kind loads and reads back over Ethernet,
the registers answer while the crossing clock is stopped, and the events of 155 L1As at
103.7 kHz arrived complete, in order and equal to what crossed the pins.

    tests/top_eth/run.sh LONG    # 54 passed, 0 failed, planted fault caught (1,353 s)

The PHY's receive clock runs 62.5 ppm fast and the oscillator 50 ppm slow. Like the
pin-level testbench, the run shortens the 1 ms lock wait to 10 us and the 10 ms PHY reset
the same way.

## Results

| Check | Result |
|---|---|
| whole CSC local table 0 over Ethernet, read back | 8,192 words, 0 differ, 3.12 ms |
| whole window tables 0 and 1 | 1,024 words each, 0 differ, 0.44 ms each |
| rank table through copy 0, read back from all five copies | 2,048 written, 10,240 read, 0 differ, 2.22 ms |
| blocks at the first, last and random addresses of the local, window, rank, SRAM and injection tables | 10 blocks each, 0 differ |
| addresses outside the tables, region 0x07, a spy write | status 1 with zero data |
| traffic after the Ethernet loads | 1,017 words at the pins each run, 0 mismatches |
| registers with the crossing clock stopped | management and Ethernet registers in 6.22 us, core, readout and lane regions status 3 in 12.48 us |
| restart of the crossing clock | lanes as at the first lock after one resync, latency 236.953 ns before and after |
| 155 L1As at 103.7 kHz, 7 crossings each | 155 events in 138 frames, in order, 0 differ from the pins, BUSY never high, at most 7.18 us from L1A to host |
| repeated sequence number | stored reply unchanged, 0 bridge requests |
| traffic during the readout | 60,378 words, 0 mismatches |

Loading runs at about 210 ns a word (19 MB/s), so every table including the three SRAMs
would take about 0.35 s.

## A bug this testbench found

The short run at commit 59c1a82 failed "event stubs and candidates equal to the pins": every
event paired the stubs of one crossing with the candidates of another. The readout pairs them
by counting the raw-stub strobes and the output-word strobes since the core reset, and the
track stage had just started to give words only for released crossings. Commit 9f59a41 gates
the raw strobe the same way, and both runs pass since.

## Not shown

The SRAM tables are loaded by backdoor and checked over Ethernet in blocks only, and the
injection buffer is written and read back but never played. The testbench reaches into the
design for the table backdoors and the bridge request count. No Ethernet reset is made here
(the Ethernet unit testbench covers it).

## Run at 075109d

`make top-eth` ran on a clean clone of commit 075109d (`runs/long-075109d.md`): 69 passed, 0
failed, in 1,232 s. The new checks of `led[1]`: dark for 30 us with a 2.5 MHz receive clock,
lit 0.72 us after a 25 MHz clock starts (limit 1.00 us), dark 1.89 us after it stops and 2.12
us after a 125 MHz clock stops (limit 2.30 us), and lit again 0.18 us after the 125 MHz clock
returns.
