# Units out of context

Every unit timing script ran on commit 997fbb2, whose RTL is that of commit 29924c6, with
nextpnr-ecp5 0.11.1, `--out-of-context --placer static`, seed 1, on an otherwise idle machine.
Each unit sits between input and output registers, and its target is a third over its clock
(160 MHz for the core clock, 166 MHz for the Ethernet clock). The lane receivers cannot be
timed this way, because nextpnr does not pack an IDDR71B or a DELAYF without a pin; their
size comes from a synthesis of `tf_lanes` alone.

    BUILD=... tests/unit/{front,matrix,tracks,eth,readout}/timing.sh

| Unit | Clock | Reached, MHz | Target, MHz | Logic cells |
|---|---|---|---|---|
| one CSC station (local table, two converters, SRAM port) | core | 169.23 | 160 | |
| one DT converter | core | 185.67 | 160 | |
| whole front (3 stations, 4 DT converters) | core | 156.54 FAIL | 160 | 962 |
| one matrix pair (window table, phi and eta units, 4 cells) | core | 276.85 | 160 | 434 |
| whole matrix (80 units, 320 cells, 40 tables) | core | 182.55 | 160 | 18,272 |
| track stage with registered ports | core | 161.24 | 160 | 9,429 |
| track stage alone | core | 168.38 | 160 | 9,549 |
| Ethernet port | Ethernet | 184.6 | 166 | 4,033 |
| readout and Ethernet port together | core, Ethernet | 175.4, 171.4 | 160, 166 | 6,797 |
| readout | core, Ethernet | 170.2, 197.4 | 160, 166 | 2,879 |

The front script fails as it should. Its worst path runs from a local-table block RAM without an
output register into the SRAM address register, across the row in which the placer puts all 48
local-table block RAMs. The track stage passes by 0.8 % only.

The lane I/O synthesized alone (`synth_ecp5 -top tf_lanes`) gives 14,777 LUT4, 2,498 CCU2C,
124 TRELLIS_DPR16X4 and 7,077 flip-flops, about 19,800 LUTs when each carry cell counts as
two, against the plan's 5,200.

## Front and track stage at the latency plan's schedule

`tests/unit/front/timing.sh` and `tests/unit/tracks/timing.sh` ran on commit a8ae57d (the front
in eight cycles with per-station slot registers, the track stage in seven with ten rank table
copies and the sort's word ahead of its register), seed 1, with a place and route of the whole
design running beside them.

| Unit | Clock | Reached, MHz | Target, MHz | Before |
|---|---|---|---|---|
| one CSC station | core | 174.61 | 160 | 169.23 |
| one DT converter | core | 185.67 | 160 | 185.67 |
| whole front | core | 175.35 | 160 | 156.54 FAIL |
| track stage with registered ports | core | 168.27 | 160 | 161.24 |
| track stage alone | core | 167.87 | 160 | 168.38 |

`tests/unit/matrix/timing.sh` ran afterwards on the same RTL: one matrix pair 266.81 MHz and
the whole matrix 183.86 MHz against 160. The Ethernet and readout scripts were not run again on
this commit; their figures on the changes that touched them were 176.9 to 178.6 MHz for the
Ethernet port and 165.6 MHz (core) for the readout, above their targets, but not of this
commit.

## Lane I/O at its pins after the training changes

`tests/unit/lanes/timing.sh` places and routes `tf_lanes` at its pins with the crossing clock
a third fast (53.44 MHz), seed 1, nextpnr-ecp5 0.11.1, with other place and route runs
beside it. With the IDDR71B setup and hold window active, the receiver's walk was reworked
(commit b22e746), and the left frame clock then missed its target as it already had at
commit 7b9633b. Its worst paths ran from the IDDR71B outputs into the walk's controls:

    from csc_lane_p[3]$tr_io$IOL to lanes.lane_io[3].receiver.escape_TRELLIS_FF_Q: 9.68 ns   (7b9633b)
    from lanes.left_train_offset_TRELLIS_FF_Q_1 to lanes.lane_io[2].receiver.target_TRELLIS_FF_Q_1: 9.73 ns   (b22e746)
    from csc_lane_p[3]$tr_io$IOL to lanes.lane_io[3].receiver.training_count_TRELLIS_FF_Q_6: 9.52 ns   (d297e40)

The wait now judges each idle block from registered sums (d297e40), the moves from an edge
to its target are registered from `TRAIN_OFFSET` (d297e40), and a passed training is counted
a frame late (972a7e8).

| Commit | Left frame, MHz | Right frame, MHz | Core, MHz |
|---|---|---|---|
| target | 106.89 | 106.89 | 160.33 |
| 1b07c61 (`doc/lanes.rst`) | 110.96 | 118.19 | 129.58 |
| 7b9633b | 103.33 FAIL | 115.74 | 117.30 FAIL |
| b22e746 | 102.81 FAIL | 118.44 | 124.91 FAIL |
| d297e40 | 105.05 FAIL | 124.01 | 125.25 FAIL |
| 972a7e8 | 113.47 | 126.86 | 127.11 FAIL |

The script still fails at 972a7e8, on the core clock alone, as it has since it was written.
The core clock's worst path is the FIFO occupancy check of `doc/lanes.rst`, and it stays
above its own 120.24 MHz. Only seed 1 was run.

## Lane I/O, Ethernet port and readout after the RTL repairs

The unit timing scripts of the three changed parts ran on a clean clone of commit 075109d,
seed 1, nextpnr-ecp5 0.11.1, beside the eleventh full-size run and the long runs, so the
machine was loaded. The repairs change the lane receiver's stuck rule and the output lanes'
frame 2 choice, the Ethernet parser's payload flags and receive-clock detection, the spy arm
of a play start, and the reset copies of the Ethernet units.

    BUILD=... tests/unit/{lanes,eth,readout}/timing.sh

| Unit | Clock | Before, MHz | 075109d, MHz | Target, MHz |
|---|---|---|---|---|
| lane I/O | left frame | 113.47 (972a7e8) | 114.98 | 106.89 |
| lane I/O | right frame | 126.86 (972a7e8) | 110.83 | 106.89 |
| lane I/O | core | 127.11 FAIL (972a7e8) | 121.85 FAIL | 160.33 |
| Ethernet port | Ethernet | 184.6 (997fbb2) | 177.5 | 166 |
| readout and Ethernet port together | core, Ethernet | 175.4, 171.4 (997fbb2) | 174.7, 151.5 FAIL | 160, 166 |
| readout | core, Ethernet | 170.2, 197.4 (997fbb2) | 167.3, 195.7 | 160, 166 |

None of the worst paths run through the repaired logic. The right frame clock's worst path
is the receiver's error counter (2.43 ns of logic on both commits, routing 4.95 ns before and
6.09 ns now), and the core clock's is the FIFO occupancy check, as before. Five seeds of the
lane script on commit aec5057, whose lane RTL is that of 075109d, gave means of 111.69, 120.04 and 125.82 MHz against
111.04, 121.15 and 126.16 MHz for fe19c1e (seeds 1 to 5, left, right and core), so the
seed-1 drop of the right frame clock lies within the spread between seeds.

The Ethernet clock of the readout and Ethernet pair misses its target. Its worst paths run
through the protocol engine (`state` to `write_pointer`, `address` and `access_wdata`), which
the repairs do not touch. Synthesis maps that logic in 6 LUT levels at fe19c1e and in 8 or 9
after any edit of the port, an edit that changes nothing included (`alive_count != '1`
written as `~&alive_count` on fe19c1e, 150.1 and 153.5 MHz on seeds 1 and 2). At fe19c1e the
same pair reached 172.4, 162.6, 162.6 and 168.8 MHz on seeds 1 to 4, already below the target on two.
The full-size runs meet the Ethernet clock (`runs/full-pnr.md`).
