# Long runs after the RTL repairs

Commit 075109d carries seven repairs of the release's RTL: a lane is stuck only after four
crossings in a row without a transition inside the crossing, the Ethernet parser closes its
payload flags between frames, a word's frame 2 goes out as data only when its frame 1 did,
`led[1]` asks for two close toggles of the receive clock's counter, a play start arms the spy
for image crossing 0, the core counts BX mismatches and valid tracks, and every domain reset
is asserted on its own clock. Each repair came with a test that failed on fe19c1e.

The release's long runs ran on a clean clone of 075109d with an empty HOME, three at a time,
beside the eleventh full-size run (`runs/full-pnr.md`), from 05:08 to 06:01 UTC:

    make -k -j 3 core-long netlist coverage four-state top-test top-eth readout-rate efficiency play-runs

Everything passed but `make top-test`, whose new readout run failed one check (below). After
the testbench was mended in commit 7ba6b42, which changes no RTL, `make top-test` ran again on
its own clean clone and passed (06:12 to 06:23 UTC). Commit ecb3510 moves the bench's two
counter-clearing loops into one task, and `make top-test` passed again on a clean clone of it
(06:56 to 07:05 UTC).

| Run | Commit | Result | Figures |
|---|---|---|---|
| `make top-test` | 075109d | 513 passed, 1 failed | latency table as below, slowest training 86.9 of 128 idle crossings |
| `make top-test` | 7ba6b42 | 514 passed, 0 failed (626 s) | the same latency table and training figure |
| `make top-test` | ecb3510 | 514 passed, 0 failed | the same latency table and training figure |
| `make four-state` | 075109d | 2,151 passed, 0 failed | no output pin unknown after reset |
| `make top-eth` | 075109d | 69 passed, 0 failed (1,232 s) | `led[1]` dark at 2.5 MHz for 30 us, lit 0.72 us after a 25 MHz clock starts, dark 1.89 to 2.12 us after a clock stops |
| `make core-long` | 075109d | 3,435,572 passed, 0 failed | 1,000,015 crossings, 0 differ, latency 17 core cycles after each of 2,194 resyncs and resets |
| `make netlist` | 075109d | 21,246 passed, 0 failed (1,022 s) | |
| `make coverage` | 075109d | every testbench passed (1,966 s) | 96.6 % (3,186 of 3,297 lines), `tf_core_counters.sv` 100 % |
| `make readout-rate` | 075109d | 119 passed, 0 failed | 10,000 full events at 99.9 kHz, BUSY never high, 43.70 MB/s; 150.9 kHz in overload |
| `make efficiency` | 075109d | | 100, 99.863, 100, 98.007, 99.487 % (single, triple, split, R9, mixed), model unchanged |
| `make play` | 075109d | 18 passed, 0 failed | spy after a play start: injected crossing 0 in entry 0, no lane word |
| `make play-tables` | 075109d | 18 passed, 0 failed | load times within 0.01 % of the protocol model |

## Latency at the pins

The sweep of the latest lane across one crossing gave the release's table at every phase,
24.19 to 26.02 core cycles, each commissioned by the host library and the same after every
resync. After every relock at the seven start edges the latency is 25.92 core cycles, as at
the first lock. The table of both runs is the same line for line:

    phase  CSC lane 11 latest                 DT lane 22 latest
     5 ns   424  290  203.123  24.43  yes      424  290  201.341  24.21  yes
     6 ns   425  292  216.379  26.02  yes      425  291  214.597  25.81  yes
    23 ns   426  292  202.943  24.40  yes      426  292  201.161  24.19  yes

The slowest lane used 86.9 of its 128 idle crossings for training. This bench, like the
release's, trains with the IDDR71B model's setup and hold window active since commit 7b9633b.

## The failed check and its fix

The pin-level bench's new readout run plays the injection buffer with the spy armed by the
play start and then compares the 13 new counters with counts taken from its own record of the
run. In the short run it is given the release settings. In the long run it commissions first,
and commissioning sends data crossings that the counters count, since nothing resets them:

    FAIL 11 counts of a run with played crossings: 639 data crossings, 568 of them played;
    13 of 13 counters differ from the bench's counts; read (bench): BX_MISMATCH 0 363 (15), ...

Commit 7ba6b42 clears every counter by a write between the resync and the release of the
play run, as the bench's other counter run already did, and fails when a clearing write is
refused. The check itself is unchanged.

## Not shown

- `make full` ran beside these runs and is recorded in `runs/full-pnr.md`, eleventh run.
- The 16-bit saturation of the new counters is not reached by any bench, and their survival
  is shown only through a restart of the trigger path, not through a loss of the crossing
  clock.
- The four-state run lists unknowns on the SRAM write enable and address before the first
  release, as at fe19c1e (`runs/four-state.md`).
