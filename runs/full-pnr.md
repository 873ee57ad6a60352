# Full-size place and route, first run

The whole design at commit 63a236e (RTL unchanged since 444a17f) was synthesized with
`make synth` and placed and routed with `flow/full.sh` on seeds 1 to 4 side by side,
nextpnr-ecp5 0.11.1 with `--placer static`, LFE5U-85F-8 CABGA554 and the frozen LPF, with
no allow-fail or allow-unconstrained option. Timing is far from closed: the core clock
reaches 82.5 MHz against 120.24 MHz and the Ethernet clock 108.0 MHz against 125 MHz on
the one seed that finished routing. Every other clock passes there.

## Utilization (nextpnr, after packing)

| Resource | Used | Device | Fill |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 60,947 | 83,640 | 72 % |
| LUT4 | 53,428 | 83,640 | 63 % |
| flip-flops | 30,468 | 83,640 | 36 % |
| block RAM (DP16KD sites) | 128 | 208 | 61 % |
| MULT18X18D | 88 | 156 | 56 % |
| EHXPLLL | 4 | 4 | 100 % |
| I/O (TRELLIS_IO, a differential pair counts once) | 174 | 365 | 47 % |

Synthesis (yosys 0.69, read_slang, synth_ecp5) took about 8 minutes and gave 32,370 LUT4,
10,103 CCU2C, 88 DP16KD, 40 PDPW16KD and 88 MULT18X18D. The block RAMs are 48 local
tables, 40 window tables, 5 rank tables, 30 in the readout and 5 in the Ethernet port.

## Clocks

| Clock | Target MHz | Seed 2 routed | Seeds 1, 3, 4 placed (estimate) |
|---|---|---|---|
| core_clk | 120.24 | 82.54 FAIL | 65.13, 65.62, about 65 FAIL |
| eth_clk | 125 | 108.01 FAIL | 64.75, 66.62, below 125 FAIL |
| left_frame_clk | 80.16 | 85.67 | 64.05, 60.73 FAIL |
| right_frame_clk | 80.16 | 90.19 | 78.90, 78.09 FAIL, 81.10 |
| rgmii_rxc | 125 | 180.93 | 118.85 FAIL, 83.70 FAIL, 143.10 |
| bx_clk | 40.08 | 245.76 | pass |
| left and right gear clocks | 40.08 | 275.18, 223.96 | pass |
| osc_25m | 25 | 118.51 | pass |

Seed 2 routed in 3,799 s and reported no hold violation. Seeds 1, 3 and 4 had not
finished routing when this record was written (more than 4,400 s into routing, seed 1 with
71 overused wires left), so only their post-placement estimates are given; they are not
results. The committed seed (1) therefore has no routed result and no bitstream from this
run. Seed 2's configuration, packed by hand with `ecppack --compress` because flow/full.sh packs only the committed seed, gives a 1.53 MB bitstream.

## Worst paths (seed 2)

```
core_clk: 12.11 ns, 1.85 ns logic, 10.27 ns routing
  from core.matrix.g_pair[7].cells.accept_TRELLIS_FF_Q.Q
  to   core.tracks.full_outer_1_TRELLIS_FF_Q_65.M
eth_clk: 9.26 ns, 3.00 ns logic, 6.26 ns routing
  from readout.derandomizer.ahead_TRELLIS_FF_Q_49.Q
  to   ethernet.events.phase_TRELLIS_FF_Q_2.LSR
```

The core path is the transfer from the matrix's accept registers into the track stage's
chain selection, which takes them unregistered in its first cycle. With 320 accept bits
spread over the centre of the die, routing alone takes 10 ns. The Ethernet path runs from
the derandomizer's read-ahead registers through the event packer's control logic, the
first time the readout and the Ethernet engine are placed together.

Crossings between clocks are not timed by nextpnr as paths of either clock. Their largest
routed delays in seed 2 are 4.83 ns (core falling edge to the SRAM capture clock), 4.19 ns
(Ethernet to RGMII receive) and 4.05 ns (left frame to Ethernet), all inside the periods
they cross into.

## Placement

`runs/full-pnr/placement-seed2.png` (drawn by `flow/placement_png.py` from seed 2's routed
design): lanes yellow, front red, matrix blue, track stage green, readout purple, Ethernet
cyan, the rest grey. The lane receivers fill both sides and much of the lower half, the
matrix sits in the centre and the track stage to its right.

## What follows

The next run needs a register stage between the matrix and the track stage, a floorplan
that keeps the accept bits short (matrix and track stage adjacent, lanes at their banks),
and a registered interface between the derandomizer and the Ethernet packer. The lane
receivers are about four times the plan's LUT estimate and crowd the die. The latency
budget is already over, so the transfer stage has to be paid for elsewhere (see the known
issues in the README). The committed seed must also be given time to finish routing.

## Second run of the same design, all four seeds

`make full` was run again at commit 43008d2 (RTL as in the first run) so that every seed
could finish. The machine carried other work at the same time, so the times are long.

| Seed | Placement | Routing | core_clk | eth_clk | rgmii_rxc | frame clocks | Hold |
|---|---|---|---|---|---|---|---|
| 1 (committed) | done | stopped after 5,300 s with 57 wires still overused | none | none | none | none | none |
| 2 | 524 s | 3,684 s | 82.54 FAIL | 108.01 FAIL | 180.93 | 85.67, 90.19 | 0 |
| 3 | 584 s | 5,778 s | 90.07 FAIL | 85.28 FAIL | 119.70 FAIL | 81.95, 96.97 | 0 |
| 4 | 577 s | 6,343 s | 82.82 FAIL | 89.53 FAIL | 170.36 | 88.55, 100.46 | 0 |

Seed 2 repeated the first run's figures exactly. On every seed the core path is the one
from the matrix's accept registers into the track stage, and the Ethernet path the one from
the derandomizer's read-ahead registers into the event packer (seed 3: 11.7 ns, 9.2 ns of it
routing, ending on `ethernet.events.high_half` clock enables). Seed 3 also misses the RGMII
receive clock, from the receive FIFO's write pointer to the receive MAC's clock enables
(8.4 ns, 6.8 ns routing). Router1 spent its last hour on seed 1 going back and forth over the
same few dozen wires, so the committed seed again has no routed result from this design.
The RTL changes that followed address both paths (see the next run).

## Third run: reworked lanes, front, track stage and readout

`make full` ran on commit 29924c6 (the RTL of this landing) with the committed flow, seeds 1
to 4 side by side, on a machine shared with simulations. Timing is still not closed, but the
picture changed: the accept path from the matrix into the track stage is gone from the top,
the core clock rose from 82.5 to between 90.6 and 97.8 MHz, and three new kinds of path now
lead. Hold is met on every seed, and `flow/full.sh` packed the committed seed's bitstream
(1.53 MB). `make full` exits 2, because `flow/report.py` finds no seed that meets every clock.

| Seed | Placement | Routing | core_clk | eth_clk | left_frame | right_frame | rgmii_rxc | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 559 s | 5,411 s | 90.61 FAIL | 97.93 FAIL | 64.96 FAIL | 76.06 FAIL | 108.10 FAIL | 0 |
| 2 | 513 s | 5,117 s | 97.81 FAIL | 93.66 FAIL | 63.65 FAIL | 79.21 FAIL | 156.96 | 0 |
| 3 | 607 s | 5,961 s | 95.17 FAIL | 87.80 FAIL | 62.62 FAIL | 72.25 FAIL | 154.58 | 0 |
| 4 | 471 s | 4,686 s | 96.26 FAIL | 82.77 FAIL | 62.35 FAIL | 71.10 FAIL | 166.69 | 0 |

Targets: core 120.24 MHz, Ethernet and RGMII receive 125 MHz, frame clocks 80.16 MHz. The
crossing, gearing and management clocks pass on every seed.

| Resource (seed 1) | Used | Device | Fill |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 60,265 | 83,640 | 72 % |
| flip-flops | 30,491 | 83,640 | 36 % |
| block RAM sites (88 DP16KD, 40 PDPW16KD) | 128 | 208 | 61 % |
| MULT18X18D | 88 | 156 | 56 % |
| EHXPLLL | 4 | 4 | 100 % |
| I/O (a differential pair counts once) | 174 | 365 | 47 % |

### Worst paths and their causes

```
left_frame_clk, seed 1 (posedge -> negedge): 7.70 ns, 1.40 ns logic, 6.30 ns routing
  from csc_lane_p[15]$tr_io$IOL.RXDATA5
  to   lanes.lane_io[15].fifo.write_gray_TRELLIS_FF_Q.M
core_clk, seed 1: 5.52 ns into a falling edge, 0.40 ns logic, 5.12 ns routing
  from core.front.station[2].port.sram_addr_TRELLIS_FF_Q_1.Q
  to   me3_sram.half_addr_TRELLIS_FF_Q.M
core_clk, seed 2: 10.22 ns, 2.89 ns logic, 7.34 ns routing
  from lanes.release_cycle_TRELLIS_FF_Q_11.Q
  to   lanes.lane_io[18].fifo.frame_TRELLIS_FF_Q_3.CE
eth_clk, seed 2: 10.67 ns, 1.29 ns logic, 9.38 ns routing
  from reset_control.eth_reset.reset_TRELLIS_FF_Q.Q
  to   ethernet.events.high_half_TRELLIS_FF_Q_4.CE
rgmii_rxc, seed 1: 9.25 ns, 1.72 ns logic, 7.53 ns routing
  from ethernet.rx_fifo.byte_read_seen_TRELLIS_FF_Q_1.Q
  to   ethernet.rx_mac.stored_TRELLIS_FF_Q_2.CE
```

- **Frame clocks.** The alignment FIFO is now written on the falling frame edge, which took
  about two core cycles off the latency in simulation. The IDDR71B output therefore has half
  a frame (6.24 ns) to reach the FIFO's pointer and entry registers, and with the receivers
  placed up to some 20 columns from their pins the path takes 6.3 to 8.0 ns on every seed.
  The unit timing could not show this, because nextpnr does not pack an IDDR71B without a pin.
- **Core, seeds 2 to 4.** The lanes' release register fans out to the read controls of all
  26 alignment FIFOs, which sit near their own pins on both sides of the die.
- **Core, seed 1: the ME3 SRAM address (review case R10).** The ME3 station was placed at the
  left of the die, so its address register is 5.1 ns of routing from the falling-edge register
  at bank 3, which allows half a core period (4.16 ns). This is the failing case of R10 seen in
  a routed design; nothing in the flow keeps the station beside bank 3 yet.
- **Ethernet.** The Ethernet domain's reset register drives the clock enables of the event
  packer and much else with one net, 8.9 to 10.8 ns of routing. The readout-to-Ethernet path
  of the earlier runs is gone.
- **RGMII receive, seed 1.** The receive FIFO's read flag and the receive MAC's clock enables
  lie far apart.

The longest routed crossings between clocks on seed 1 are 5.20 ns (core falling edge to the
SRAM capture clock, limit 6.24 ns), 4.23 ns (Ethernet to RGMII receive) and 4.06 ns
(oscillator to asynchronous resets). `flow/report.py` now lists every pair in the summary
that `make full` writes.

### Floorplan of the CSC stations, tried and not adopted

The same design at commit 59c1a82 (the only later RTL change gates one strobe in tf_core) was
placed and routed on four seeds by hand, with the nextpnr command of `flow/full.sh` plus
`--pre-place flow/floorplan.py`, which pins each CSC station into a region next to its SRAM
bank. This was not `make full`; `FLOORPLAN=1 make full` runs the same command since. The core clock came out
worse: 72.1, 77.8, 81.7 and 80.2 MHz on seeds 1 to 4, with the lanes' slot register to the
local-table block RAM addresses as the worst path (12.2 ns, 11.1 ns routing), because the
stations moved away from the lanes that feed them. The Ethernet clock reached 80.9 to 97.4 MHz
and the frame clocks 62.3 to 69.9 MHz, with the same causes as above. The option stays off.

### Runs stopped early

Two more attempts were stopped before they finished. Seed 1 of the second run's design, routed
with `--router router2` instead of the default router, still had about 4,800 overused wires
after 22 iterations (some 35 minutes of routing) and was making no progress, so it was
stopped; the flow keeps router1. Four seeds of commit 45a4788 (without the track stage rework),
two with and two without the floorplan, were stopped during routing once the later commit
59c1a82 was placed with the same comparison, and gave no result.

### What follows

The next run needs the FIFO write back on the rising frame edge or the receivers pinned next to
their pins, a registered copy of the release and slot strobes per side and per station,
local copies of the Ethernet reset in each unit, and a region for the ME3 station alone so that
R10 holds without pulling ME1 and ME2 away from the lanes. The latency figures of
`runs/top-pins.md` count on the falling-edge write, so undoing it costs about 1.5 core cycles.

`runs/full-pnr/placement-seed1.png` shows seed 1 (lanes yellow, front red, matrix blue, track
stage green, readout purple, Ethernet cyan, the rest grey).

## Fourth run: Ethernet closed, floorplan, track stage in seven cycles

`make full` ran on commit 9acab17 with the floorplan of `doc/floorplan.rst` (frame-clock
registers of the alignment FIFOs in a strip beside their pins, the ME3 station beside bank 3),
the Ethernet reset copies and registered flags, and the track stage with ten rank table copies.
The lanes were still those of the third run. `flow/report.py` now checks every routed clock
crossing against its limit and the right frame clock against 93.52 MHz (its 5.35 ns
half-cycle tag path), so the right frame clock's target column reads 93.52. Routing took 2,010
to 2,664 s a seed, against 4,686 to 5,961 s in the third run. Hold is met on every seed and
the committed seed's bitstream packed. `make full` exits 2.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame | rgmii_rxc | Hold |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,074 s | 90.12 FAIL | 153.07 | 68.53 FAIL | 74.52 FAIL | 179.57 | 0 |
| 2 | 2,010 s | 87.54 FAIL | 144.55 | 71.01 FAIL | 71.89 FAIL | 155.23 | 0 |
| 3 | 2,207 s | 86.19 FAIL | 125.03 | 70.58 FAIL | 70.30 FAIL | 167.98 | 0 |
| 4 | 2,664 s | 88.46 FAIL | 144.99 | 69.96 FAIL | 75.61 FAIL | 170.71 | 0 |

The crossing, gearing and management clocks pass on every seed. The Ethernet and RGMII
receive clocks now pass on all four seeds (82.8 to 97.9 MHz before). Utilization is 60,414
logic cells (72 %), 30,067 flip-flops, 133 block RAM sites (five more rank table copies) and
88 multipliers.

### Worst paths and their causes

```
core_clk, seed 1: 11.10 ns, 8.08 ns routing
  from lanes.release_cycle_TRELLIS_FF_Q_3 to lanes.lane_io[19].fifo.frame_TRELLIS_FF_Q_6.CE
left_frame_clk, seed 1: 7.30 ns, 5.90 ns routing
  from csc_lane_p[17]$tr_io$IOL to lanes.lane_io[17].fifo.write_gray_TRELLIS_FF_Q_1.DI
right_frame_clk, seed 1: 6.71 ns, 5.31 ns routing
  from dt_lane_p[0]$tr_io$IOL to lanes.lane_io[18].fifo.write_gray_TRELLIS_FF_Q.M
```

- **Core.** The release register's fan-out to the FIFO read controls is again the worst path on
  every seed, as in the third run, because this commit still had the old lanes. The change
  that gives each station its own release strobes had not landed when the run started.
- **Frame clocks.** The floorplan keeps the FIFOs' frame-clock registers beside their pins, but
  in this RTL the gearbox word still passes through the receiver's write decision into the
  pointer registers, and those LUTs and the LUT RAMs are not in the strip. The half-frame path
  dropped from 6.3 to 8.0 ns of routing to 5.2 to 5.9 ns, not enough. Without the strip the
  placer had put the left FIFOs' write registers 74 to 94 columns from their pins (a placement
  of the third run's netlist with the ME3 region only, seed 1, run by hand).
- **Ethernet.** Closed by the reset copies, the registered receive FIFO room and the credited
  derandomizer stream.

The longest routed crossings on seed 1 are 5.94 ns from the falling core edge into the SRAM
capture clock (limit 6.24 ns), 4.03 ns from the left frame clock into the Ethernet clock
(limit 8.00) and 1.56 ns from the capture clock into the core (limit 6.24); every bounded
crossing of every seed is inside its limit. The ME3 address path into the falling-edge register
at bank 3 (review case R10) is not the worst core path on any seed, so this run shows only
that it is under half the worst core path (5.55 ns), not that it meets 4.16 ns.

`runs/full-pnr/placement-run4-seed1.png` shows seed 1 (lanes yellow, front red, matrix blue,
track stage green, readout purple, Ethernet cyan). The lanes fill the lower left, a band across
the middle of the die and the right edge.

## Fifth run: frame clocks met, core at 92 to 102 MHz

`make full` ran on commit 7d0f8e2: the lanes with falling-edge writes fed from registers and
release strobes per station, the front in eight cycles (SRAM read data straight into the record
register), the sort writing the output FIFO directly, and the Ethernet request outcomes of the
same landing. The floorplan was that of the fourth run. Routing took 1,648 to 1,982 s a seed.
Hold is met on every seed and the committed seed's bitstream packed. `make full` exits 2.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | Hold |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,952 s | 92.20 FAIL | 107.69 FAIL | 105.20 | 110.94 | 186.64 | 0 |
| 2 | 1,648 s | 101.91 FAIL | 137.01 | 95.88 | 110.36 | 198.45 | 0 |
| 3 | 1,739 s | 101.18 FAIL | 137.78 | 102.08 | 109.77 | 189.21 | 0 |
| 4 | 1,982 s | 99.13 FAIL | 133.19 | 101.28 | 111.62 | 179.60 | 0 |

Both frame clocks now pass on every seed, the right one also against the 93.52 MHz that bounds
its half-cycle tag path. The Ethernet clock passes on three seeds. Utilization is 62,532 logic
cells (75 %), 31,727 flip-flops and 133 block RAM sites.

### Worst paths and their causes

```
core_clk, seed 1: 10.85 ns, 9.80 ns routing
  from reset_control.core_reset.reset_TRELLIS_FF_Q to readout.pipeline.live_count_TRELLIS_FF_Q.LSR
core_clk, seed 2: 9.81 ns, 8.77 ns routing
  from reset_control.core_reset.reset_TRELLIS_FF_Q through core.matrix.history_keep and
  history_clear to core.matrix.g_pair[8].cells.eta_before_TRELLIS_FF_Q_11.LSR
core_clk, seed 3: 9.88 ns, 8.59 ns routing
  from fast_commands.resync_TRELLIS_FF_Q through the output lanes' write strobe to the
  entry address of lanes.output_lane[4].sender.memory
core_clk, seed 4: 10.09 ns, 8.79 ns routing
  from fast_commands.resync_TRELLIS_FF_Q to lanes.output_lane[4].sender.memory WD
eth_clk, seed 1: 9.29 ns, 7.78 ns routing
  from ethernet.events.word_TRELLIS_FF_Q_4 to ethernet.events.high_half_TRELLIS_FF_Q_9.CE
```

- **Frame clocks.** The gearbox word now reaches only data inputs at the falling edge, and the
  longest frame paths (9.0 to 10.4 ns) are full-frame paths from the IDDR71B into the
  receiver's capture register and from the output start setting into the ODDR71B.
- **Core.** The lanes' release fan-out is gone from the top. What leads now are control nets
  that reach across the die: the core reset into the readout's and the matrix's synchronous
  clears, and the resync into the output lanes' write strobe, entry address and data. Every
  one of them spends 8.6 to 9.8 ns in routing.
- **Ethernet, seed 1.** The event packer's clock enables, placed far from its word register.

The longest routed crossings are inside their limits on every seed: falling core edge into the
SRAM capture clock 3.81 to 5.09 ns and capture clock into the core 2.73 to 3.61 ns (both
against 6.24 ns, the second now carrying the record's input), the rest at most 4.09 ns.

`runs/full-pnr/placement-run5-seed1.png` shows seed 1 in the colours of the fourth run.

## Sixth run: the divider slip costs the management clock

`make full` ran on commit 45acec0: the fifth run's design plus the divider slip and the grid
correction from the lanes' slips, a copy of the matrix's history clear in every cell group,
and an output FIFO entry address free of the word strobe. The RTL of the landing differs from
it only in a rewrite of tf_front's lane-error loop as a generate loop with the same logic. When
this record was written, seeds 1 and 4 had finished (2,297 and 2,775 s of routing), while seeds
2 and 3 were still in the last rip-up rounds of the router, with 540 and 243 arcs left after
about 4,400 s. They were stopped with the session, so this run has no result for them, and
`make full` never reached its report or the packing of the committed seed. Hold is met on both finished seeds.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | osc_25m | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,297 s | 95.36 FAIL | 127.42 | 99.62 | 81.45 FAIL | 150.90 | 15.47 FAIL | 0 |
| 4 | 2,775 s | 93.62 FAIL | 150.74 | 93.26 | 83.99 FAIL | 148.74 | 15.42 FAIL | 0 |

Utilization rose to 64,216 logic cells (77 %), from 62,532.

### Worst paths and their causes

```
osc_25m, seed 1: 64.63 ns, 48.96 ns routing, 75 logic steps
  from reset_control.round_shift_TRELLIS_FF_Q_2 to reset_control.left_control.correction_TRELLIS_FF_Q.CE
core_clk, seed 1: 10.49 ns, 7.61 ns routing
  from lanes.lane_io[10].fifo.gray_sync_TRELLIS_FF_Q_4 to lanes.lane_io[10].fifo.lane_up_TRELLIS_FF_Q.DI
right_frame_clk, seed 1: 12.28 ns, 8.96 ns routing
  from lanes.output_start_TRELLIS_FF_Q to out_lane_p[4]$tr_io$IOL.TXDATA5
```

- **Management clock.** The grid correction decides from the majority of a side's lanes in
  one management cycle, and the vote over 18 lanes' slips is 75 logic steps deep. It needs to
  count the lanes one per cycle instead; the decision is taken once per training, so it has
  time.
- **Core.** The alignment FIFO's check of the synchronized write count against its window now
  leads, 10.5 ns with 7.6 ns of routing, because the FIFOs' frame-clock cells sit in the strip
  at the pins and the core-clock check sits toward the core. The history clear copies did not
  help: yosys merged the 40 `clear_copy` registers into one, because the `keep` attribute sat on
  the declaration and not on the `always_ff` block (the synthesized netlist has a single
  `clear_copy` cell). The core is slower than in the fifth run (92.2 to 101.9 MHz), with 1,700
  more logic cells on the same die.
- **Right frame clock.** The output start compare into the ODDR71B's data takes 12.3 ns. It
  passes 80.16 MHz but not the 93.52 MHz that bounds the half-cycle tag path.

The routed SRAM crossings stay inside 6.24 ns (falling core edge into the capture clock 3.70 to
4.20 ns, capture clock into the core 2.04 to 2.24 ns).

### Where the three attempts leave the timing

| Clock | Third run | Fourth | Fifth | Sixth (seeds 1, 4) |
|---|---|---|---|---|
| core_clk (120.24) | 90.6 to 97.8 | 86.2 to 90.1 | 92.2 to 101.9 | 93.6 to 95.4 |
| eth_clk (125) | 82.8 to 97.9 | 125.0 to 153.1 | 107.7 to 137.8 | 127.4 to 150.7 |
| left frame (80.16) | 62.4 to 65.0 | 68.5 to 71.0 | 95.9 to 105.2 | 93.3 to 99.6 |
| right frame (93.52 for the tag path) | 71.1 to 79.2 | 70.3 to 75.6 | 109.8 to 111.6 | 81.5 to 84.0 |
| osc_25m (25) | pass | pass | pass | 15.4 to 15.5 |

The best result is the fifth run's: every clock but the core passes on seeds 2 to 4, and the
core reaches 101.9 MHz, limited by the core reset and the resync reaching across the die. The
next run needs local registered copies of those two nets (with `keep` on the blocks that
assign them), the grid correction's vote spread over several management cycles, and the
alignment FIFO's window check moved next to its own read logic.

`runs/full-pnr/placement-run6-seed1.png` shows seed 1.

## Seventh run: every clock but the core met, core at 101.7 to 110.3 MHz

`make full` ran on commit 7d3f714: the sixth run's design with the grid correction's vote
counted one lane per management cycle, five equal copies of the core reset and three of the
resync kept apart in blocks of their own (the sixth run's single `keep` on a vector had let
yosys merge them), the output lanes' frame choices registered a frame ahead, and the lanes'
FIFO level worked out for both values of the synchronized ID bit, with a pipelined core host
port and smaller counters. Routing took 2,098 to 3,361 s a seed and the whole run 77 minutes.
Hold is met on every seed and the committed seed's bitstream packed. `make full` exits 2.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | osc_25m | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,098 s | 110.25 FAIL | 142.86 | 99.47 | 106.68 | 187.06 | 98.99 | 0 |
| 2 | 2,276 s | 107.75 FAIL | 124.41 FAIL | 92.04 | 114.96 | 190.69 | 88.15 | 0 |
| 3 | 3,219 s | 101.67 FAIL | 136.97 | 96.87 | 110.74 | 180.54 | 90.93 | 0 |
| 4 | 3,361 s | 105.46 FAIL | 137.61 | 97.87 | 111.15 | 200.40 | 123.95 | 0 |

Every clock but the core now passes on seeds 1, 3 and 4, and the management clock is back
from 15.4 MHz to 88 to 124 MHz. The core reaches 110.25 MHz on the committed seed, the best
figure so far. Utilization is 63,923 logic cells (76 %), 32,089 flip-flops and 133 block RAM
sites.

### Worst paths and their causes

```
core_clk, seed 1: 9.07 ns, 1.76 ns logic, 7.31 ns routing
  from bridge.core_target.host_addr_TRELLIS_FF_Q_29 through readout.host_valid (region
  decode) and core.matrix.host.issued to core.matrix.g_pair[26].window_table.host_select.LSR
core_clk, seeds 2 to 4: the same path, 9.28, 9.84 and 9.48 ns
eth_clk, seed 2: 8.04 ns, eight logic levels in the event packer
  from ethernet.events.word_TRELLIS_FF_Q_8 to ethernet.events.phase_TRELLIS_FF_Q_2.LSR
```

- **Core.** On every seed the worst path is a host request: the bridge's address goes through
  the region decode of `tf_top` and the matrix's request logic into the select registers of
  the 40 window tables, with 7.3 to 8.1 ns of routing. Host requests have no latency
  requirement, so commit 25a006c gives each of the three core-domain units (core, readout,
  lanes) a kept register of the request, one cycle after the bridge.
- **What comes next in the core.** `flow/long_nets.py`, new in this run, lists the latest
  arrivals of each clock from nextpnr's detailed report. Below the host path the core has a
  wall of paths at 8.6 to 9.4 ns on every seed, none of them fixed by a local change:

| Seed | Next arrivals (ns) | Paths |
|---|---|---|
| 1 | 8.76, 8.62 | lanes' release schedule into a station's strobe copy; the output FIFO's write enable |
| 2 | 9.09, 8.89, 8.80 | chain of anchor 7 into the full chain's port register; lane frames into the ME2 local table's block RAM address; ME2 converter into its SRAM address |
| 3 | 9.43, 9.41 | output FIFO write data and write enable at the right side's pins |
| 4 | 8.75, 8.59 | lane frames into the ME2 local table's address; the sort's next word |

  Each of them crosses between the lanes at the die's edges and the core in the middle, or
  runs through the chain logic of the track stage. Adding a register to any of them costs a
  core cycle of latency, which the latency plan does not have.
- **Ethernet, seed 2.** The event packer's take, drain and phase decisions are eight logic
  levels deep (8.04 ns against 8.0). It passes on the other three seeds.

The routed crossings are inside their limits on every seed (falling core edge into the SRAM
capture clock 3.83 to 4.09 ns, capture clock into the core 1.84 ns and less, crossing toggle
into the core 1.13 to 1.16 ns against 7 ns).

Seeds 3 and 4 spent about half an hour in the router's last rip-up rounds with a few hundred
to 1,500 overused arcs. Since commit 4965570 `flow/full.sh` stops a seed after 5,400 s and
reports it as failed, so a run ends in bounded time.

`runs/full-pnr/placement-run7-seed1.png` shows seed 1.

### Where the attempts leave the timing

| Clock | Fifth | Sixth (seeds 1, 4) | Seventh |
|---|---|---|---|
| core_clk (120.24) | 92.2 to 101.9 | 93.6 to 95.4 | 101.7 to 110.3 |
| eth_clk (125) | 107.7 to 137.8 | 127.4 to 150.7 | 124.4 to 142.9 |
| left frame (80.16) | 95.9 to 105.2 | 93.3 to 99.6 | 92.0 to 99.5 |
| right frame (93.52 for the tag path) | 109.8 to 111.6 | 81.5 to 84.0 | 106.7 to 115.0 |
| osc_25m (25) | pass | 15.4 to 15.5 | 88.2 to 124.0 |

## Eighth run: the release run at 0e2e8db, one seed finished

`make full` ran inside the second release run (`runs/release-1.0.md`) on commit 0e2e8db: the
seventh run's design with the kept host request register per core unit, the lane training in
one eye with registered tap compares, and frame-clock FIFO strips of 18 columns. The machine
that held the run was shut down while seeds 1 to 3 were still routing, so only seed 4 has
figures, and its logs and placement picture went with the machine. The figures below were
read from seed 4's report while the run was going on.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | osc_25m | Hold |
|---|---|---|---|---|---|---|---|---|
| 4 | 1,254 s | 98.21 FAIL | 140.29 | 88.33 | 104.12 | 181.98 | 94.74 | 0 |

```
core_clk, seed 4: 10.18 ns, 8.8 ns of it routing
  from the core unit's copy of the core reset through the track stage's FIFO write strobe
  (stage[SORT] && !rst) into the output lanes' FIFO write enable
```

The host request path of the seventh run is gone from the top of the list. In its place the
core reset, a net that spreads over the whole core, reached the output FIFOs at the right
side through the one LUT that masked the sort's write strobe. Commit 6b7adb3 leaves the strobe
unmasked and gives the output lanes a sixth copy of the core reset, which drops a word written
in a reset cycle.

## Ninth run: the release run at 6b7adb3, every clock but the core met on three seeds

`make full` ran inside the release run (`runs/release-1.0.md`) on commit 6b7adb3: the eighth
run's design with the output lanes' own copy of the core reset and the post-release lane
receivers of commit 8120072. Placement took about 10 minutes a seed. Seed 4 was still in the
router's last rip-up rounds (98 overused arcs after 4,029 s of routing) when `flow/full.sh`
stopped it at its 5,400 s limit, so it has no routed figures. Hold is met on every routed
seed and the committed seed's bitstream packed. `make full` exits 1.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | osc_25m | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,947 s | 105.06 FAIL | 142.05 | 88.52 | 103.95 | 184.74 | 102.82 | 0 |
| 2 | 1,763 s | 108.45 FAIL | 141.58 | 87.32 | 103.94 | 167.93 | 98.58 | 0 |
| 3 | 1,859 s | 97.35 FAIL | 144.61 | 85.57 | 101.10 | 199.12 | 94.28 | 0 |
| 4 | stopped at 5,400 s | | | | | | | |

Utilization is 64,436 logic cells (77 %), 32,472 flip-flops, 133 of 208 block RAMs and 88
multipliers.

### Worst paths and their causes

```
core_clk, seed 3: 10.27 ns, 2.68 ns logic, 7.60 ns routing
  from the synchronized write pointer of lanes.lane_io[17].fifo through the Gray decode, the
  level's subtraction and the window compare to lanes.lane_io[17].fifo.lane_ok_TRELLIS_FF_Q.M
core_clk, seed 1: 9.52 ns into lanes.lane_io[12].fifo.lane_ok
core_clk, seed 2: 9.22 ns into lanes.lane_io[9].fifo.lane_up
```

- **Core.** The output FIFO path of the eighth run is gone. On every seed the next ten or so
  arrivals are the alignment FIFOs' `lane_ok` and `lane_up` registers (8.5 to 10.3 ns). The
  write pointer's synchronizer sits with the FIFO's write side by the pins, and its level is
  decoded, subtracted and compared in the core cycle after it, with the carry chains spread
  between the pins and the read logic. A register after the Gray decode would cut the path, but
  it takes the level a core cycle later, which moves the occupancy figures that the
  commissioning reads and checks, so it needs the commissioning rules reworked with it.
- **Ethernet and frame clocks** pass on every routed seed, the right frame clock also against
  the 93.52 MHz of its tag path.

The routed crossings are inside their limits on every seed: the falling core edge into the
SRAM capture clock 3.91 ns at most (limit 6.24), the capture clock into the core 2.53 ns, the
frame clocks' falling edge into the core 2.72 to 3.14 ns, the crossing toggle into the core
1.45 ns (limit 7). `flow/half_cycle.py`, which came after this run and was run by hand on its
reports, lists the 117 paths between the core clock's two edges, all from the SRAM port
registers into the falling-edge registers at the banks (review case R10):

| Seed | Slowest half-cycle path | ME3 slowest | Limit |
|---|---|---|---|
| 1 | 3.72 ns, ME2 address | 2.20 ns | 3.86 ns |
| 2 | 3.46 ns, ME2 address | 2.66 ns | 3.86 ns |
| 3 | 3.77 ns, ME2 address | 2.68 ns | 3.86 ns |

`runs/full-pnr/placement-run9-seed1.png` shows seed 1 in the colours of the fourth run.

### Where the attempts leave the timing

| Clock | Seventh | Ninth (release) |
|---|---|---|
| core_clk (120.24) | 101.7 to 110.3 | 97.4 to 108.5 |
| eth_clk (125) | 124.4 to 142.9 | 141.6 to 144.6 |
| left frame (80.16) | 92.0 to 99.5 | 85.6 to 88.5 |
| right frame (93.52 for the tag path) | 106.7 to 115.0 | 101.1 to 104.0 |
| osc_25m (25) | 88.2 to 124.0 | 94.3 to 102.8 |

## Tenth run: the lane receivers after the release, core at 109.3 to 112.1 MHz

`make full` ran on its own on a clean clone of commit 2c8e8a1, after the release: the release's
design with the lane receivers' new training (the climb out of an error region needs three
clean steps, four noisy blocks start it, and the walk's controls take registered block sums
and targets, `doc/lanes.rst`). Every seed routed, in 1,670 to 1,966 s. Hold is met on every
seed and the committed seed's bitstream packed. `make full` exits 2.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | osc_25m | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,918 s | 109.34 FAIL | 137.67 | 97.30 | 114.26 | 178.51 | 87.34 | 0 |
| 2 | 1,966 s | 111.40 FAIL | 139.74 | 93.55 | 112.01 | 197.47 | 105.76 | 0 |
| 3 | 1,670 s | 110.41 FAIL | 145.50 | 97.88 | 99.54 | 175.07 | 96.96 | 0 |
| 4 | 1,906 s | 112.12 FAIL | 135.35 | 97.49 | 104.45 | 203.21 | 110.22 | 0 |

Every clock but the core is met on all four seeds, and the core reaches 112.12 MHz on seed 4,
the best figure so far. The left frame clock gained about 9 MHz over the release run, as the
unit timing of the receiver showed. Utilization is 65,076 logic cells (77 %) and 32,608
flip-flops.

### Worst paths and their causes

```
core_clk, seed 1: 9.15 ns, 1.48 ns logic, 7.67 ns routing
  from the core register block's write decode to the clock enables of core.dt_bend_scale
core_clk, seed 2: 8.98 ns into lanes.lane_io[22].fifo.lane_ok
core_clk, seed 3: 8.84 ns from the ME3 local table's port B entry into its block RAM address
core_clk, seed 4: 8.63 ns from the matrix's host table access into the window tables' selects
```

No single path limits the core any longer. The latest arrivals of the four seeds are a mix of
host paths (the core register block's clock enables, 26 registers on one decode, and the
matrix's table access into the 40 window tables' selects), the alignment FIFOs' level checks,
and the lane frames into the local tables' block RAM addresses. The host paths have no
latency requirement and can take a register each; the other two are the crossings between
the lanes at the die's edges and the core, which cost latency.

The routed crossings are inside their limits: the falling core edge into the SRAM capture
clock 4.33 to 4.67 ns (limit 6.24), the capture clock into the core 2.15 to 3.20 ns, the frame
clocks' falling edge into the core 2.44 to 3.00 ns, the crossing toggle into the core 1.12 to
1.39 ns (limit 7). `flow/half_cycle.py` ran inside `make full` this time and failed on seeds 1
and 2:

| Seed | Slowest half-cycle path | ME3 slowest | ME1 slowest | Limit |
|---|---|---|---|---|
| 1 | 4.03 ns FAIL, ME2 address | 2.76 ns | 3.26 ns | 3.86 ns |
| 2 | 3.98 ns FAIL, ME2 address | 2.67 ns | 3.20 ns | 3.86 ns |
| 3 | 3.52 ns, ME2 address | 2.53 ns | 3.41 ns | 3.86 ns |
| 4 | 3.62 ns, ME1 address | 2.55 ns | 3.62 ns | 3.86 ns |

The ME2 station has no region in the floorplan, and on seeds 1 and 2 its address registers sat
far enough from banks 0 and 1 that one path reached its falling-edge register 0.17 ns past the
check's limit. The limit keeps 0.3 ns for setup, the largest setup in nextpnr's critical
paths (an LSR input). nextpnr gives the M input of these registers a setup of 0 ns, which
would leave 0.13 and 0.18 ns of slack in half a period, but the check was written before this
run and is kept as it is.

`runs/full-pnr/placement-run10-seed1.png` shows seed 1 in the colours of the fourth run.

| Clock | Seventh | Ninth (release) | Tenth |
|---|---|---|---|
| core_clk (120.24) | 101.7 to 110.3 | 97.4 to 108.5 | 109.3 to 112.1 |
| eth_clk (125) | 124.4 to 142.9 | 141.6 to 144.6 | 135.4 to 145.5 |
| left frame (80.16) | 92.0 to 99.5 | 85.6 to 88.5 | 93.6 to 97.9 |
| right frame (93.52 for the tag path) | 106.7 to 115.0 | 101.1 to 104.0 | 99.5 to 114.3 |
| osc_25m (25) | 88.2 to 124.0 | 94.3 to 102.8 | 87.3 to 110.2 |

## Eleventh run: the RTL repairs at 075109d, core at 106.8 to 114.0 MHz

`make full` ran on a clean clone of commit 075109d with an empty HOME, from 05:03 to 06:40
UTC, beside the long runs of `runs/long-075109d.md`. The commit carries the repairs after the
tenth run: the lane stuck rule, the output lanes' frame 2 choice, the Ethernet parser's payload
flags, the receive-clock detection for `led[1]`, the spy arm of a play start, the BX mismatch
and valid track counters (257 flip-flops in the core) and domain resets asserted on their own
clock, which turns the Ethernet reset into a synchronous net to nine unit copies. Seeds 1 to 3
routed in 1,545 to 1,672 s. Seed 4 was still in the router's last rip-up rounds (185 to 345
overused arcs) when `flow/full.sh` stopped it at its 5,400 s limit, so it has no routed
figures. Hold is met on every routed seed and the committed seed's bitstream packed. `make
full` exits 2.

| Seed | Routing | core_clk | eth_clk | left_frame | right_frame (93.52) | rgmii_rxc | osc_25m | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,672 s | 113.95 FAIL | 132.80 | 95.04 | 97.64 | 167.08 | 112.99 | 0 |
| 2 | 1,650 s | 109.13 FAIL | 143.64 | 94.49 | 96.25 | 172.89 | 132.68 | 0 |
| 3 | 1,545 s | 106.83 FAIL | 131.42 | 93.89 | 113.71 | 183.92 | 124.15 | 0 |
| 4 | stopped at 5,400 s | | | | | | | |

Utilization is 65,908 logic cells (79 %), 32,938 flip-flops, 133 of 208 block RAMs and 88
multipliers.

Against the tenth run seed by seed, the core is faster on seed 1 (109.34 to 113.95 MHz, the
best figure so far) and slower on seeds 2 and 3 (111.40 to 109.13 and 110.41 to 106.83 MHz),
and seed 4, the tenth run's best, did not route. The Ethernet clock is lower on seeds 1 and 3
(137.67 to 132.80, 145.50 to 131.42 MHz), and so are the right frame clock on seeds 1 and 2
and the left frame clock on seeds 1 and 3. No worst path of any clock runs through the
repaired logic:

```
core_clk, seed 1: 8.78 ns, 2.56 ns logic, 6.22 ns routing
  lanes.lane_io[10].fifo.gray_sync -> lanes.lane_io[10].fifo.lane_up (FIFO level check)
core_clk, seed 3: 9.36 ns, 1.12 ns logic, 8.24 ns routing
  lanes.readout_slot -> in_frame[106] -> core.front.station[2].local_table...block_ram.ADB7
eth_clk, seed 1: engine_rst -> ethernet.engine.req_wdata CE, 1.29 ns logic, 6.24 ns routing
eth_clk, seed 3: bridge.current -> bridge.payload_addr CE, 1.48 ns logic, 6.13 ns routing
left_frame_clk, seed 2: bridge.left_target.host_addr -> lanes.left_host_rdata, 8.97 ns routing
```

The core's latest arrivals are the tenth run's: the lane frames into the ME3 local table's
block RAM addresses (8.4 to 9.0 ns on seed 2), the FIFO level checks, a track-stage port and
the matrix's table select. The engine's reset copy was a flop with an asynchronous preset
before and a plain flop now, and its output was a timed synchronous input of the engine in
both. The routed runs so far have spread over 3 to 11 MHz of core clock between the seeds of one
design, so this run does not show the repairs to be slower or faster, and it does not show
that they cost nothing.

The routed crossings are inside their limits on every seed: the falling core edge into the
SRAM capture clock 3.80 to 4.28 ns (limit 6.24), the capture clock into the core 1.98 to 2.58
ns, the frame clocks' falling edge into the core 2.72 to 2.95 ns, the crossing toggle into the
core 1.44 to 1.56 ns (limit 7). `flow/half_cycle.py` passes on the three routed seeds and
fails on seed 4 for want of its report:

| Seed | Slowest half-cycle path | Limit |
|---|---|---|
| 1 | 3.51 ns, ME2 address | 3.86 ns |
| 2 | 3.52 ns, ME2 address | 3.86 ns |
| 3 | 3.73 ns, ME2 address | 3.86 ns |

`runs/full-pnr/placement-run11-seed1.png` shows seed 1 in the colours of the fourth run.

| Clock | Ninth (release) | Tenth | Eleventh |
|---|---|---|---|
| core_clk (120.24) | 97.4 to 108.5 | 109.3 to 112.1 | 106.8 to 114.0 |
| eth_clk (125) | 141.6 to 144.6 | 135.4 to 145.5 | 131.4 to 143.6 |
| left frame (80.16) | 85.6 to 88.5 | 93.6 to 97.9 | 93.9 to 95.0 |
| right frame (93.52 for the tag path) | 101.1 to 104.0 | 99.5 to 114.3 | 96.3 to 113.7 |
| osc_25m (25) | 94.3 to 102.8 | 87.3 to 110.2 | 113.0 to 132.7 |
