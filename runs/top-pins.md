# Top level at the pins: latency over the limit

`tests/top_tb/run.sh` ran tf_top (RTL of commit 3067ab3, unchanged at d17a7c5) with 26 lane
senders at the pins, SRAM parts, fast commands and a receiver of the output lanes, with
the model scoring every output word. Every word that reached the pins matched the model.
The latency at the pins is over the limit of 9 crossings at every phase of the latest lane,
and relocks at four of the seven divider start edges did not settle.

## Commands

    tests/top_tb/run.sh SHORT    # 18 passed, 6 failed
    tests/top_tb/run.sh LONG     # 102 passed, 101 failed

## Results

| Check | Result |
|---|---|
| training inside the 128-crossing idle, 0 to 270 ns of skew, 60 ps jitter | pass, 84.6 idle crossings used at worst |
| wrong link ID on lane 5 | pass, lane down, error bit in every word |
| lane 7 held high, lane 20 held low in mid-traffic | pass, 60 error words each, stubs cleared |
| 15,951 words of traffic against the model (long) | pass, 0 mismatches |
| first words after a resync | fail, 6 words of crossings before the release come first |
| back-to-back resyncs | pass, same latency |
| latency at the pins | fail, 279.7 ns (33.64 core cycles, 11.2 crossings) against 224.6 ns |
| latest lane swept over 25 ns in 1 ns steps (R1) | fail at every phase on latency only, 279.7 to 291.7 ns |
| relock at each of seven start edges, twice (R2) | fail, 7 of 14 relocks settle with the same word position and latency, 7 rerun start-up after every resync |

The latency splits into 7.4 to 9.3 core cycles from the latest lane's pins to the core's
slot 0, 19.0 from slot 0 to the output FIFO write, and 6.7 to 7.2 from there to the output
pins, against 5, 16 and 5 in the architecture's table.

## Causes seen

- The core pipeline is 18 cycles plus one cycle into the output FIFO, and the lane and
  output paths each wait for a frame edge, so every part of the budget is over.
- A lane can train to two tap and slip solutions about one bit apart. After a relock the
  tap starts again from 56 and the lane can land on the other one, which the start-up check
  counts as a mismatch and reruns. The rerun count is reset by any lane that matches, so
  the rerun limit never stops it.
- tf_core raises out_valid for every crossing, not only those after the release, so the
  output FIFO takes six words of the idle pipeline before the first data word.
- BUSY and led[3] go active about 18 crossings before the crossing domain leaves reset.

## Not shown

Registers go through the bridge's request port, not the Ethernet pins, and the tables are
loaded by backdoor. The 1 ms lock wait is shortened to 10 us. Some checks read internal
signals (training times, the latency split). Readout and events are not checked here.

## Second run: relocks settle, latency 27.9 to 30.7 core cycles

`tests/top_tb/run.sh LONG` ran again on commit 29924c6, after the lane, track stage and
core changes. Every word that reached the pins matched the model (19,613 words), and every
relock at every start edge came back with the first lock's slips, word position and latency.
The 42 failed checks are all the latency limit.

    tests/top_tb/run.sh LONG     # 161 passed, 42 failed (472 s, three simulations at a time)

| Check | First run | Second run |
|---|---|---|
| training inside the 128-crossing idle, 270 ns of skew | 84.6 crossings at worst | 87.4 |
| words against the model | 15,951, 0 mismatches | 19,613, 0 mismatches |
| first words after a resync | 6 pre-release words | none |
| relock at each of seven start edges, twice (R2) | 7 of 14 settle | 14 of 14 settle, slips, word position and latency as at the first lock |
| latency at the pins | 279.7 to 291.7 ns | 231.6 to 255.2 ns (27.85 to 30.69 core cycles) |
| latency split, latest lane to slot 0 | 7.4 to 9.3 cycles | 5.42 to 7.30 |
| latency split, slot 0 to output FIFO write | 19.0 | 20.0 |
| latency split, FIFO write to output pins | 6.7 to 7.2 | 3.21 to 3.71 |

The relocks settle because the receivers now keep their trained tap through a frame reset and
wait for the next resync instead of training on data, and because only a new lock resets the
rerun count. The input side gained two cycles from the alignment FIFO write on the falling
frame edge and the new release rule, and the output side three from the tagged output FIFO
entries that replace the synchronized start occupancy. The track stage took one cycle more to
reach 161 MHz out of context, so the core now takes 20 cycles against the budget's 16. The
lowest latency (27.85 cycles) comes from the relock run at start edge 1, whose latest lane
falls just after a release cycle; the sweep over one crossing gives 29.14 to 30.69.

BUSY now falls 926 ns after the crossing domain leaves reset (it fell 18 crossings before).

## Third run: commissioning by the host library, latency 26.16 to 27.66 core cycles

`tests/top_tb/run.sh LONG` ran on the working tree of commit a69495a with the lane testbench's
port rename of 7d0f8e2 (the RTL is that of 7d0f8e2, which only moves two declarations of
tf_top). The core now takes 17 cycles from slot 0 to the output FIFO write (track stage in
seven cycles, the front in eight, the sort writing the FIFO directly). Every release and output
start came from the host library's `commission()`, driven by the testbench through its command
pipe, without the divider slip (the register does not exist in this RTL, so the function ran
with `slips=False`, which keeps the old rule of one core cycle above the lowest passing
release). Every word that reached the pins matched the model.

    tests/top_tb/run.sh LONG     # 458 passed, 26 failed (573 s, three simulations at a time)

| Check | Second run | Third run |
|---|---|---|
| latency with the main run's settings | 29.14 core cycles | 26.14 (217.35 ns), pass |
| latest lane swept over 25 ns, CSC lane 11 latest | 29.10 to 30.53 | 26.16 to 27.66, over the limit at 11 phases |
| the same, DT lane 22 latest | 29.03 to 30.60 | 26.16 to 27.60, over the limit at 10 phases |
| same latency after every resync, every phase | yes | yes |
| relocks at the seven start edges, twice each | slips, word position and latency kept | kept; latency 24.85 to 27.42 by start edge, over the limit at edges 5 and 6 |
| commissioning with divider slips | | fails at step 1, no DIVIDER_SLIP register |
| words against the model | 19,613, 0 mismatches | 0 mismatches in every run |

The failing phases are those whose latest lane falls just after a release cycle: the release
then waits a whole core cycle more, and the old rule adds another cycle of margin. The relock
runs show the other half of the plan's argument: the latency follows the divider's start edge,
from 24.85 core cycles at edge 1 to 27.42 at edge 6, which is what the divider slip setting is
for. The 26 failures are the 21 sweep phases over the limit, four relock latencies at edges 5
and 6, and the commissioning with divider slips, which cannot run on this RTL.

## Fourth run: divider slip in the RTL, relocks with a late start-up strobe

`tests/top_tb/run.sh LONG` ran on commit 45acec0, which adds the `DIVIDER_SLIP` register, the
CLKDIVF ALIGNWD pulses after every start-up, the correction of a grid shifted by whole edge
cycles from the lanes' slips (review case L3), and the IDDR71B model's slip of two bits a pulse.
The first relock of every relock run now has the start-up strobes one edge-clock cycle late.

    tests/top_tb/run.sh LONG     # 447 passed, 51 failed (604 s, three simulations at a time)

| Check | Third run | Fourth run |
|---|---|---|
| commissioning with divider slips | cannot run (no register) | fails at step 4: the left latest lane 11 trained to a gearbox wait of 0 bits at setting k + 4, where 1 was planned |
| latency sweep, commissioned without slips | 26.16 to 27.66 core cycles | the same, over the limit at 11 CSC and 10 DT phases |
| words against the model in the sweeps and the main run | 0 mismatches | 0 mismatches |
| relocks, late strobe first | (no late strobe) | edges 0 and 4 pass: one grid correction a side, same slips, word position and latency |
| | | edges 1, 2: a lane (7 or 22) retrains to the solution one bit away (tap 114 or 127), a rerun follows, latency kept |
| | | edges 3, 5, 6: a lane retrains one bit away, the left side reaches its rerun limit, the words after it carry the error bit |
| latency at the first lock, by start edge | 24.85 to 27.42 | the same |

The grid correction works where every lane trains to its first solution. The runs that fail
show review case L1 in simulation: a lane whose sample sits near the edge of its eye trains,
after the grid moved, to the other tap and slip solution one bit away, and the start-up check
then takes it for a wrong grid. The lowest-centred-tap training of the latency plan, which
would keep every lane inside one eye, is not built yet, so the commissioning with divider slips
stops at its check in step 4 for the same reason.

## Fifth run: training in one eye, sweep commissioned with the divider slips, 24.19 to 26.02 core cycles

`tests/top_tb/run.sh LONG` ran as part of `make release` (`runs/release-1.0.md`) on commit
dff9766, and again in the release run on commit 0e2e8db, whose lane receivers register their
tap compares a frame ahead; both gave the same results and the same latency table. The lane receivers now reload their delay to half a bit at every resync and settle in
the eye around it, so a lane's tap, slip and order follow from its arrival phase (review case
L2). The latency sweep and the relocks commission with the divider slips, as a call of
`commission()` does by default. The first relock of every relock run has the start-up strobes
one edge-clock cycle late, as in the fourth run.

    tests/top_tb/run.sh LONG     # 494 passed, 2 failed (409 s at dff9766, 366 s at 0e2e8db)

| Check | Fourth run | Fifth run |
|---|---|---|
| commissioning with divider slips, main run | fails at step 4 | passes: release 424, output start 291 |
| latency sweep | 26.16 to 27.66 core cycles without slips, over the limit at 21 of 50 phases | 24.19 to 26.02 core cycles with slips, within 27 at every phase, the same after every resync |
| commissioning in the sweep | passes at every phase (without slips) | fails at 2 of 50 phases, see below |
| words against the model in the sweeps and the main run | 0 mismatches | 0 mismatches |
| relocks at the seven start edges, late strobe first | edges 0 and 4 pass, five fail | every edge passes: one grid correction a side and no rerun after the late strobe, none after the second relock, slips, word position and latency (25.92 core cycles) as at the first lock |

Two sweep phases stop in the commissioning:

    7 CSC latest, phase 20 ns: commissioning failed, step 3: left latest lane 11 trained to
      slip 5 at divider slip 0, a gearbox wait of 3 bits where 2 was planned
    7 DT latest, phase 4 ns: commissioning failed, step 4: right latest lane 22 trained to
      slip 1 at divider slip 4, a gearbox wait of 2 bits where 1 was planned

At these phases the latest lane still trains to the solution one bit away after a divider
change (review case L1), so the training in one eye leaves a boundary that the simulated
jitter can cross. The testbench measures the latency at these phases with the settings that
stand after the failed call (24.76 and 25.83 core cycles); they are not commissioned settings,
so these two phases count as failures of the sweep.

## Sixth run: every phase commissions, 24.19 to 26.02 core cycles

`tests/top_tb/run.sh LONG` ran on commit 8120072, after the release. Its lane receivers keep
a side only from a training that chose between the two eyes of a region near its start. In
the fifth run the side stored by a training that found no edge sent a later walk into the
other eye, at the two phases that failed.

    tests/top_tb/run.sh LONG     # 500 passed, 0 failed (575 s, three simulations at a time)

| Check | Fifth run (release) | Sixth run |
|---|---|---|
| commissioning with divider slips in the sweep | fails at CSC 20 ns and DT 4 ns | passes at every phase, each side's latest lane found |
| latency sweep | 24.19 to 26.02 core cycles | 24.19 to 26.02 core cycles, within 27 at every phase, the same after every resync |
| relocks at the seven start edges, late strobe first | every edge passes | every edge passes, 25.92 core cycles as at the first lock |
| words against the model | 0 mismatches | 0 mismatches |

The lane testbench at the same commit has a new boundary mode, which trains regions beside
the start across side restarts and failed on the fifth run's rule (7,984 checks pass). This
commit has not been placed and routed at full size; its change adds two registers per lane
in the frame domains.

## Release run at 6b7adb3

`tests/top_tb/run.sh LONG` ran in the release run (`runs/release-1.0.md`) on commit 6b7adb3,
whose RTL adds the output lanes' own reset copy to that of 8120072. It gave the sixth run's
results: 500 passed, 0 failed, every sweep phase commissioned with the divider slips, 24.19 to
26.02 core cycles, the same after every resync, and 25.92 core cycles after every relock at the
seven start edges, with 0 mismatches against the model. Like every earlier pin-level run it
was made with the IDDR71B model's setup and hold window inactive (`runs/release-1.0.md`).

## After the RTL repairs, commits 075109d and 7ba6b42

`make top-test` ran on clean clones of commit 075109d, which carries the repairs of the lane
stuck rule, the output run end, the parser, `led[1]`, the spy start, the new counters and the
reset assertion, and of 7ba6b42, which mends the bench's new readout run and changes no RTL
(`runs/long-075109d.md`). At 7ba6b42: 514 passed, 0 failed, every sweep phase commissioned,
24.19 to 26.02 core cycles, the same after every resync, 25.92 core cycles after every relock
at the seven start edges, 0 mismatches against the model, and a slowest training of 86.9 of
the 128 idle crossings. The latency table equals the release's line for line. At 075109d the
same run gave 513 passed and 1 failed, the readout run's counter check, which had not
cleared the counts of the commissioning before it. These runs train with the IDDR71B model's
sampling window active. `make top-test` gave the same results on commit ecb3510, which
moves the bench's two counter-clearing loops into one task.
