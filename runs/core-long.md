# Core-level stream of one million crossings against the model

The core RTL at commit 18253e0 (RTL unchanged since 444a17f) was run for one million
crossings of the mixed stream, with 2,218 resyncs and three core resets in mid-traffic,
against the bit-exact model as scoreboard. Every crossing that was compared matched.

## Command

    BUILD=build/longcore tests/core/run.sh long

Tables and the stream were made by `tfmodel` in the build folder (table seed 1). The run
took 273 s after a 95 s Verilator build.

## Figures

| Figure | Value |
|---|---|
| crossings driven | 1,000,015 |
| compared, matching the model | 986,758 |
| compared, differing | 0 |
| in flight at a resync or reset, not compared | 13,257 |
| latency, in_slot 0 to out_valid | 18 core cycles, the same after all 2,185 resyncs and resets |
| crossings matched while a host request was in progress | 768,156 |
| host requests (load, read-back, stress, traffic, after reset) | 530,604, none bad |
| error answers where the specification asks for one | 62,344, none wrong |
| checks | 2,427,377 passed, 0 failed |

Lines from the log:

```
crossings: 1000015 driven, 986758 match, 0 differ
  13257 in flight at a resync or reset and not compared: 13239 came out (425 of them differ), 18 did not
latency: 18 core cycles, checked after each of 2185 resyncs and resets, 0 differ
2427377 passed, 0 failed
```

## What this run does not show

Crossings in flight when in_run falls are not compared: their previous-crossing stubs are
cleared by the resync while they are still in the pipeline, and 425 of those that came out
differ from a model that keeps them. The output lanes send idle after a resync, so such
words never reach the pins. The run is at the core boundary, with the SRAM modelled at the
core's ports, so neither the lanes nor the I/O timing take part. The latency of 18 core
cycles is over the 16 that the architecture's latency table gives the core (see the known
issues in the README).

## Second run, after the track stage rework

The same command ran on commit 29924c6 (track stage rebuilt for timing, words only for
released crossings, raw stubs gated the same way). Every compared crossing matched again.

| Figure | First run | Second run |
|---|---|---|
| crossings driven | 1,000,015 | 1,000,015 |
| compared, matching the model | 986,758 | 986,755 |
| compared, differing | 0 | 0 |
| outputs of crossings that entered with in_run low | counted only | 0, now a failure when seen |
| latency, in_slot 0 to out_valid | 18 core cycles | 19, the same after all 2,185 resyncs and resets |
| crossings matched while a host request was in progress | 768,156 | 782,566 |
| checks | 2,427,377 passed, 0 failed | 2,426,646 passed, 0 failed |

The Verilator build took 226 s on a machine loaded with place and route runs.
