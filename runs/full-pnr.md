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
