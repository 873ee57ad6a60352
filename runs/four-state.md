# Four-state run of the top level under Icarus

`tests/top/run.sh` (the `four-state` target) ran on commit 29924c6 with Icarus Verilog 13.
The whole RTL of tf_top now compiles and elaborates under `iverilog -g2012`, and no control
signal at the pins or inside the top level is unknown after its domain leaves reset.

    tests/top/run.sh     # lint clean, top run 2083 passed, 0 failed, every planted fault caught

## What the run does

Every register starts unknown unless the RTL gives it a configuration value. The testbench
drives the crossing clock, the 25 MHz oscillator, 26 lane senders with random words and the
lane parity, BC0, RESYNC, L1A and EC0, two RESYNCs with traffic, and a 3 us loss of the
crossing clock with its relock. From the first release on it checks the pins (BUSY, LEDs,
SRAM write enables, output lanes on the core clock and on the right edge clock, Ethernet
pins) and, on each domain's own clock while that domain is out of reset, the domain resets,
strobes and valids of the management, crossing, core, left frame, right frame and Ethernet
domains. A group that is never checked fails the run, and so does an RTL assertion.

| Group | Result |
|---|---|
| pins and every domain's controls after release | 0 unknown in 2083 checks |
| lanes up after configuration and after the relock | 26 of 26 |
| frame clocks after the first lock and after the relock | both 7128 ps after the crossing edge |
| planted unknown SRAM write enable | caught by 4 checks |
| planted unknown L1A strobe | caught by 3 checks |
| SRAM port, reset controller and fast command testbenches | pass, each planted fault caught |

The top run took 160 s.

## Fixes that the run needed

The primitive models lost the constructs that crash iverilog 13 (typed string parameters
compared at elaboration, `inside`). Named assignment patterns in continuous assignments, enum
values without a cast and variable part-selects in `always_comb` were rewritten in the
Ethernet, readout, core and lane files. A genvar compare inside a port expression made
Icarus wire the other ports of that instance wrongly, so the CSC stations' output went
unknown; a localparam holds the compare now. `tf_sram_io` gives its falling-edge stage
configuration values, which took the SRAM write enable out of X before the first release.

## Not checked

- The SRAM address pins carry X in the host slot after the release (717 events), because the
  host request entry of the SRAM ports is never reset. The write enable is high then, so the
  SRAM ignores it; the run counts these events and does not fail on them.
- Before the first release the Ethernet pins are X for the first two Ethernet clock cycles
  after the PLL locks, because the RGMII output registers get their value only from the
  Ethernet reset. The run lists unknowns before the release without failing on them.
- The testbench writes zeros into the local and window tables in place of a host load, by
  hierarchical names inside the design.
- The lanes have 0 to 25 ns of skew, the release settings are the defaults, and there is no
  register traffic over the Ethernet pins.

## Run at 075109d

`make four-state` ran on a clean clone of commit 075109d, with the domain resets asserted on
their own clocks (`runs/long-075109d.md`): 2,151 passed, 0 failed. The top run checks that the
reset requests and capture flops are set while the crossing clock is stopped and that each
domain is in reset from the second edge of its returning clock. The SRAM write enable and
address are still unknown before the first release, as listed above.
