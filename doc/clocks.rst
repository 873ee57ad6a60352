Clock plan
==========

Every clock of the trigger path comes from the 40.08 MHz crossing clock, which enters on the
``bx_clk_p`` pair (ball H2, PCLKT6_0, bank 6). It feeds three of the four PLLs: the core PLL in
the upper-left corner and the two lane PLLs in the lower-left and upper-right corners, each
next to the banks its lanes use. The free-running 25 MHz oscillator (``osc_25m``) is the
management clock and feeds only the Ethernet PLL in the lower-right corner, so Ethernet and
the registers keep running when the crossing clock is lost. ``rtl/tf_clocks.sv`` holds the
four PLLs, both edge clock buffers and both frame dividers.

========================== ============ ================ ========= ======= ==============
Clock                      Frequency    PLL              Output    Divider Phase
========================== ============ ================ ========= ======= ==============
``core_clk``               120.24 MHz   core, UL         CLKOP     4       0
``sram_capture_clk``       120.24 MHz   core, UL         CLKOS2    4       90 degrees
``bx_clk`` (crossing)      40.08 MHz    core, UL         CLKOS     12      0
``left_eclk``              280.56 MHz   left lane, LL    CLKOP     2       0
``left_frame_clk``         80.16 MHz    left lane, LL    CLKDIVF   3.5     edge aligned
``left_gear_clk40``        40.08 MHz    left lane, LL    CLKOS     14      0
``right_eclk``             280.56 MHz   right lane, UR   CLKOP     2       0
``right_frame_clk``        80.16 MHz    right lane, UR   CLKDIVF   3.5     edge aligned
``right_gear_clk40``       40.08 MHz    right lane, UR   CLKOS     14      0
``eth_clk``                125 MHz      Ethernet, LR     CLKOP     5       0
``eth_clk90``              125 MHz      Ethernet, LR     CLKOS     5       90 degrees
``rgmii_rxc``              125 MHz      none (PHY)       pin E13   none    from the PHY
``osc_25m`` (management)   25 MHz       none             pin D13   none    free running
========================== ============ ================ ========= ======= ==============

Four clocks leave the FPGA. Each SRAM clock (``me1_sram_clk`` to ``me3_sram_clk``) is
``core_clk`` forwarded through an ODDRX1F, high in the first half of the core cycle, and
``rgmii_txc`` is ``eth_clk90`` forwarded the same way (``doc/interfaces_timing.rst``).

Three pins bring clocks into the FPGA. Each sits on the true pin of a clock-capable
pair, with the standard and termination of ``doc/pins.rst``, and each has its frequency in
a ``FREQUENCY`` constraint of the LPF, from which nextpnr derives every PLL output.

============= ========== ============ ============================ ======================================
Port          Ball       Function     Standard                     Source and use
============= ========== ============ ============================ ======================================
``bx_clk_p``  H2 and H1  PCLKT6_0     LVDS, 100 ohm on chip        crossing clock, 40.08 MHz, reference of
                                                                   the core and both lane PLLs
``osc_25m``   D13        PCLKT1_0     LVCMOS33                     oscillator, 25 MHz, management clock
                                                                   and reference of the Ethernet PLL
``rgmii_rxc`` E13        PCLKT1_1     LVCMOS33                     PHY receive clock, 125 MHz (1000 Mb/s
                                                                   only), RGMII receive registers
============= ========== ============ ============================ ======================================

PLL settings
------------

With internal feedback from CLKOP (``FEEDBK_PATH = "INT_OP"``) the phase detector compares
the reference divided by CLKI_DIV with CLKOP divided by CLKFB_DIV. That gives

- f(PFD) = f(ref) / CLKI_DIV
- f(CLKOP) = f(ref) x CLKFB_DIV / CLKI_DIV
- f(VCO) = f(CLKOP) x CLKOP_DIV
- f(CLKOSn) = f(VCO) / CLKOSn_DIV

We pick CLKOP_DIV so that the VCO lands at the frequency the architecture asks for, and the
other outputs then follow as whole divisions of the VCO.

=========== ==================== ========= ======== ========= ========= ========= =========== ==========
PLL         Bel                  Reference CLKI_DIV PFD       CLKFB_DIV CLKOP_DIV VCO         Other
=========== ==================== ========= ======== ========= ========= ========= =========== ==========
core        X1/Y4/EHXPLL_UL      40.08 MHz 1        40.08 MHz 3         4         480.96 MHz  OS 12, OS2 4
left lane   X2/Y94/EHXPLL_LL     40.08 MHz 1        40.08 MHz 7         2         561.12 MHz  OS 14
right lane  X125/Y4/EHXPLL_UR    40.08 MHz 1        40.08 MHz 7         2         561.12 MHz  OS 14
Ethernet    X124/Y94/EHXPLL_LR   25 MHz    1        25 MHz    5         5         625 MHz     OS 5
=========== ==================== ========= ======== ========= ========= ========= =========== ==========

For the core PLL, 40.08 x 3 = 120.24 MHz at CLKOP, 120.24 x 4 = 480.96 MHz at the VCO, and
480.96 / 12 = 40.08 MHz at CLKOS. For the lane PLLs, 40.08 x 7 = 280.56 MHz, 280.56 x 2 =
561.12 MHz, and 561.12 / 14 = 40.08 MHz. For the Ethernet PLL, 25 x 5 = 125 MHz and 125 x 5 =
625 MHz, which keeps the VCO near the middle of its range (500 and 750 MHz would also be legal).

The settings meet every sysCLOCK rule we could find (ECP5 and ECP5-5G Family Data Sheet,
sysCLOCK PLL Timing):

- VCO from 400 to 800 MHz: 480.96, 561.12 and 625 MHz. nextpnr-ecp5 derives the same VCO
  figures and checks the same range.
- Reference input from 8 to 400 MHz: 40.08 and 25 MHz.
- Outputs from 3.125 to 400 MHz: 40.08 to 280.56 MHz.
- Phase detector at least 10 MHz: every CLKI_DIV is 1, so the PFD runs at 40.08 or 25 MHz.
- All dividers from 1 to 128.

The loop filter attributes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP``
1, ``MFG_GMCREF_SEL`` 2) are the values the Trellis ``ecppll`` calculator writes. They have not
been compared with what the vendor's tool would choose for these dividers.

Phase shifts
------------

CPHASE counts whole VCO periods and FPHASE eighths of one, and an output is at 0 degrees with
CPHASE = DIV - 1, FPHASE = 0. One eighth of a VCO period shifts an output by 45/DIV degrees.

The SRAM capture clock uses ``SRAM_CAPTURE_SHIFT`` (eighths of a core VCO period, 0.26 ns or
11.25 degrees each). The default of 8 is one VCO period, 2.079 ns or 90 degrees, so CLKOS2 has
CPHASE 4 and FPHASE 0. We derive it from the figures the architecture assumes for the SRAM
round trip: 4.5 ns FPGA clock-to-pad, 3.2 ns SRAM clock-to-data and 1 ns of board delay. Read
data launched by a core edge is at the pins 8.7 ns later at worst, which is 0.38 ns after the
next core edge (period 8.317 ns). The shifted edge samples at 8.317 + 2.079 = 10.40 ns, so
1.70 ns before that sample remain for the input setup. On the hold side, the data must not
change before 2.08 ns after a core edge plus the input hold, which is a limit on the minimum
clock-to-pad, SRAM output hold and board delay. Both figures are assumptions until the SRAM
interface budget replaces them, which is why the shift is a parameter.

The RGMII transmit clock ``eth_clk90`` is 90 degrees (2 ns) behind ``eth_clk``. At 625 MHz a
VCO period is 1.6 ns, so 2 ns is 1.25 periods: CLKOS has CPHASE 5 and FPHASE 2.

nextpnr does not model these phase shifts. It times the SRAM capture to core crossing as if
both clocks were in phase, so the routed delay from a capture register to its core register
must be checked against 8.317 - 2.079 = 6.24 ns instead of a full period.

Edge clocks and frame dividers
------------------------------

Each lane PLL's CLKOP drives its side's ECLKSYNCB (bank 6 ECLK0 on the left, bank 2 ECLK0 on
the right), and the edge clock feeds the IDDR71B and ODDR71B of that side and a CLKDIVF with
``DIV = "3.5"``, which gives 280.56 / 3.5 = 80.16 MHz. A frame of 7 bits at 561.12 Mb/s is
12.475 ns, which is 3.5 edge clock periods of 3.564 ns. The divider can start on any of seven
edge clock half-cycles (1.78 ns apart), so after every lock the controller restarts it on a
known one: it raises the ECLKSYNCB ``STOP`` input, resets the CLKDIVF, releases the reset and
then ``STOP``, each on an edge of that side's ``gear_clk40``. Because ``gear_clk40`` is the
lane PLL's own VCO divided by 14, it has one fixed phase against both the edge clock and the
crossing clock. The lane receivers pulse the ``ALIGNWD`` input of their own IDDR71B in the
frame domain to slip their word boundary. The CLKDIVF ``ALIGNWD`` belongs to the start-up
(below).

The alignment FIFOs write their entries and the output lanes check their entry tags at the
falling edge of the frame clock, three bits (5.3 ns) before the next rising edge. That edge
depends on the duty cycle of the divide by 3.5, which we take as high for four edge clock
half periods and low for three, as in the simulation model. The data sheet does not give
it, so it must be checked on the board. With the opposite duty the falling edge would come
four bits before the rising edge. The FIFO writes would then have 5.3 ns from the gearbox
output instead of 7.1 ns, and the tag check would keep 7.1 ns before the read.

The ``STOP`` and ``RST`` strobes reach the ECLKSYNCB and CLKDIVF over general routing, and
their routed delay decides which edge clock cycle they hit. The registers that drive them must
therefore sit next to the side's clock tiles, rows 46 and 47 of columns 0 and 126, and
``tf_gear_startup`` places them with ``BEL`` attributes at X2/Y47 and X124/Y47. Without a placement
constraint, nextpnr put the left ``STOP`` register at column 103 in the pin test, with 6.04 ns
of routing to the ECLKSYNCB, which is 1.7 edge clock periods.

Divider slips
~~~~~~~~~~~~~

Every start-up of a side ends with ``DIVIDER_SLIP`` pulses on the side's CLKDIVF ``ALIGNWD``
(management register 0x10000007, bits 2:0 left and 6:4 right, 0 after configuration), one
every other gearing cycle. Each pulse holds the frame clock low for one more edge-clock
cycle, so it delays every later frame edge of the side by E = 3.564 ns, two bits. A frame is
3.5 edge-clock cycles, so the seven settings put the frame grid on seven different bit
positions of the crossing, 2 bits apart modulo 7. Setting 4, for instance, delays the grid by
8 bits, which is one bit more than a frame. The lanes' latency settings are found for one
setting, as the specification's Latency section describes, and the setting is kept through
every reset and relock.

The pulses are given while the side's frame domain is still in reset, and the pulse register
sits with the start-up strobes beside the clock tiles (X2/Y47 and X124/Y47, ``SLICEB``).
Its routing is not critical: whichever edge-clock cycle takes a pulse, the pulse adds exactly
one cycle to the grid.

We assume this behaviour of the CLKDIVF ``ALIGNWD``. The ECP5 and ECP5-5G High-Speed I/O
Interface technical note, section BW_ALIGN, says that each ``ALIGNWD`` pulse of the 7:1
gearbox rotates the word by 2 bits, which is one edge-clock cycle. It says nothing that we
found about the direction of that rotation or about the divider's own ``ALIGNWD``, so the
model (``sim/ecp5/CLKDIVF.sv``) delays the divided clock by one edge-clock cycle for each
rising edge of the input, and the IDDR71B model takes the word 2 bits earlier for each
pulse. Both must be confirmed on the board. If the divider slipped by another step, the
commissioning function would stop at its check of the latest lanes' gearbox waits.

A start-up can still land one edge-clock cycle off, because no timing run bounds the
routing of the ``STOP`` and ``RST`` strobes. The grid then sits d edge-clock cycles away from
where the lanes were commissioned, and every lane of the side trains to its reference slip
plus d. The reset controller recognizes this from the majority of the side's lanes and gives
7 - d more pulses, which brings the
grid back by whole edge-clock cycles (``doc/resets.rst``, Bit-slip check). The data phase of
the cables, not the strobes' routing, therefore fixes the grid after every relock.

Reference routing
-----------------

Each PLL has dedicated reference inputs from a few pins only. We listed them from the nextpnr
routing graph of the LFE5U-85F:

================= ===========================================================================
PLL               Pins with a dedicated path to the reference input
================= ===========================================================================
UL (core)         PCLKT7_0, PCLKT7_1, ULC_GPLL0T_IN (bank 7), PCLKT0_0, PCLKT0_1,
                  ULC_GPLL1T_IN (bank 0)
LL (left lane)    PCLKT6_0, PCLKT6_1, LLC_GPLL0T_IN (bank 6)
UR (right lane)   PCLKT2_0, PCLKT2_1, URC_GPLL0T_IN (bank 2), PCLKT1_0, PCLKT1_1,
                  URC_GPLL1T_IN (bank 1)
LR (Ethernet)     PCLKT3_0, PCLKT3_1, LRC_GPLL0T_IN (bank 3)
================= ===========================================================================

No pin reaches more than one PLL this way. The crossing clock on PCLKT6_0 therefore reaches the
lower-left PLL on its dedicated path and the other two over general routing. The routing graph
also offers the primary clock network as a path into every PLL, and we tried it with a DCCA on
the reference. nextpnr-ecp5 0.11.1 counts a PLL reference as a fabric load, gives fabric loads
only the first eight of its sixteen global lines, and assigns the global lines in an order in
which a DCCA from the netlist comes last. With eleven other clocks on globals, the DCCA output
to the upper PLLs was left unrouted, and nextpnr neither warned nor failed. For the same
reason nothing may clock five or more registers straight from ``bx_clk_p``, because nextpnr
would then promote it to a global and move the PLL references onto it.

With internal feedback each PLL aligns its outputs with the reference as it arrives at the
PLL, so the three crossing-clock PLLs differ in phase by their reference delays. In the pin
test (``tests/pinplan/run.sh`` at commit 4969d66) these were 0.25 ns to the lower-left PLL,
2.15 ns to the core PLL and 6.91 ns to the upper-right PLL. Apart from the delays of their
clock networks, the left lanes' clocks therefore led the core clock by about 1.9 ns and the
right lanes' clocks lagged it by about 4.8 ns. The figures change with every build. The
alignment FIFOs, the release and output start settings and the resync slot of each side
absorb them (``doc/lanes.rst``, ``doc/interfaces_timing.rst``), but those settings must be
found again for every new bitstream.

The oscillator on PCLKT1_0 has its dedicated path to the upper-right PLL, not to the
lower-right one. It is also the management clock, so nextpnr promotes it to a global, and the
Ethernet PLL takes its reference from that global. This worked in the pin test because the
oscillator's global happened to be among the first eight. ``tests/pinplan/clock_routes.py``
runs after routing, traces every PLL reference and edge clock source back from its input, and
fails the run when one is unrouted, when an edge clock leaves its dedicated path, or when a
PLL sits in the wrong corner. ``tests/pinplan/run.sh`` runs it. The full-size flow does not run
it yet.

The PLLs are placed with ``BEL`` attributes. nextpnr ignores a ``LOC`` attribute on an
EHXPLLL without a message (``LOC = "EHXPLL_UR"`` ended up in the lower-left corner), and its
own placement puts every PLL fed by a pin next to that pin, which would crowd the three
crossing-clock PLLs to the left.

Clock domain crossings
----------------------

Every signal that passes between two of the clocks above is listed here with the rule that
makes the transfer safe. Three kinds occur. Clocks from one reference (crossing, core,
frame, gearing and SRAM capture) have a fixed phase after every lock, so their transfers
have no synchronizer and need a bounded routed delay. The Ethernet, PHY receive and
management clocks are unrelated to them and to each other, so their transfers go through
two flops, either as levels or as toggles with a payload that is held until the toggle has
been answered. A few settings of the management domain are used in other domains without a
synchronizer, because they change only while the logic that reads them is idle.

After routing, ``flow/report.py`` takes nextpnr's longest path for every pair of clocks and
fails the run when it exceeds one period of the receiving clock, 6.24 ns for the two SRAM
transfers or 7 ns from the crossing clock to the core, the bound of the crossing toggle
below. Paths into asynchronous resets and primitive controls are listed without a limit.
The report sees only the longest path of each pair, so the toggle's bound also applies to
the held commands, and the toggle's lower bound of about 1 ns is not checked by any run.

The reset requests are the only signals that set flops asynchronously across clocks. After
synthesis, ``flow/check_resets.py`` fails the build when a flop that is set or reset
asynchronously from a pin or from another clock reaches anything but an asynchronous set or
reset pin, a synchronizer flop or an output port.

========================== ============================== =============================================
From, to                   Signals                        Rule
========================== ============================== =============================================
left or right frame, core  lane frames, per lane          alignment FIFO of 32 entries (LUT RAM),
                                                          written at the falling frame edge, read from
                                                          ``RELEASE`` on a fixed cadence without flags.
                                                          The commissioned margin is at least one bit
                                                          between write and read (``doc/lanes.rst``)
left or right frame, core  FIFO write count, ID written   6-bit Gray count and one bit, two flops, used
                                                          for the occupancy check and status only
core, right frame          output words, per output lane  output FIFO written while ``in_run`` is high,
                                                          read every frame from ``OUTPUT_START``. Each
                                                          entry's tag is checked at the falling frame
                                                          edge, 5.35 ns before the read, and a stale
                                                          entry goes out as idle
core, right frame          output FIFO write pointer      6-bit Gray, two flops, status only
crossing, core             fast commands, BX counter      a toggle of the crossing clock is sampled on
                                                          every core edge, with a routed delay between
                                                          about 1 ns and 7 ns, and the commands and BX
                                                          counter, held for a whole crossing, are taken
                                                          one core edge later (``doc/interfaces_timing.rst``)
core, left or right frame  resync level                   held for one crossing from the core slot of
                                                          ``RESYNC_SLOTS``, taken by one frame register,
                                                          at least 2 ns from every frame edge
core falling edge, SRAM    address, write enable, write   6.24 ns, hold margin 2.079 ns
capture                    data, output enable
SRAM capture, core         read data                      6.24 ns, into registers with no logic in
                                                          front of their data inputs
gearing, edge clock and    ECLKSYNCB ``STOP``, CLKDIVF    registers placed beside the clock tiles, one
divider                    ``RST`` and ``ALIGNWD``        fixed phase against the edge clock; the
                                                          ``STOP`` delay must stay below 1.78 ns less
                                                          the ECLKSYNCB setup
management, gearing        start toggle                   two flops
management, gearing        pulse count and mode           no synchronizer, held steady from 64
                                                          management cycles before the start toggle
                                                          until the answer
gearing, management        done toggle                    two flops
management, crossing       crossing reset request         capture flop set by the request at once,
                                                          read only by one synchronizer flop on
                                                          ``bx_clk``. The reset is asserted on the
                                                          second or third crossing edge after the
                                                          request rises and released on the 19th or
                                                          20th after it falls (``doc/resets.rst``)
management, core           core reset request             as the crossing reset, on ``core_clk``,
                                                          with six reset copies
management, left or right  frame reset request            as the crossing reset, on the side's
frame                                                     ``frame_clk``
management, Ethernet       Ethernet reset request         as the crossing reset, on ``eth_clk``, then
                                                          one copy per unit a cycle later
Ethernet, PHY receive      Ethernet reset copy            two flops on ``rgmii_rxc``
PHY receive, Ethernet      frames                         frame FIFO of 4096 bytes in block RAM with
                                                          a descriptor per frame, Gray pointers
                                                          through two flops, never reset
PHY receive, Ethernet      frame outcomes, clock activity toggles through two flops (good, bad CRC,
                                                          dropped, and bit 3 of a free-running
                                                          ``rgmii_rxc`` counter)
PHY receive, Ethernet      RGMII in-band status           four bits through two flops each, status
                                                          only, so a read can catch a changing nibble
Ethernet, core, left       register requests              register bridge: address, data and direction
frame, right frame or                                     held while the request toggle differs from
management                                                the acknowledge, each toggle and the
                                                          target's ready level through two flops,
                                                          read data and status held until the next
                                                          request
core, Ethernet             derandomizer                   dual-clock block RAM. Each side's pointer is
                                                          held in a register and passed by a request
                                                          and acknowledge toggle pair through two flops
crossing, management       BC0 early and late events      4-bit Gray event counts, two flops
crossing, management       BX and event counters          snapshot by request and acknowledge toggles,
                                                          two flops each way, refreshed about every
                                                          0.2 us while the crossing clock runs
left or right frame,       lane trained, slip, order      two flops each. Slip and order are used only
management                                                once the trained bit has been seen for two
                                                          cycles, so they are steady
crossing, core, frame,     clock activity                 the top bit of a counter in the monitored
gearing, management                                       clock, two flops
PLLs, management           ``LOCK``                       two flops
core, management           readout BUSY                   level, two flops
core, management           L1A or register access         toggle, two flops (``led[2]``)
Ethernet, management       PHY receive clock present      level, two flops (``led[1]``)
management, core           ``RESYNC_SLOTS``               no synchronizer, written only while no
                                                          RESYNC is pending
========================== ============================== =============================================

The pulse count and mode, and ``RESYNC_SLOTS``, rely on the order of use rather than on a
synchronizer. The controller keeps the first rule itself. The second is the host's, because
the core compares its slot counter with the register in every cycle from the core resync
until the level starts. A write that lands in those cycles can start the level in another
slot, so ``RESYNC_SLOTS`` is written while no RESYNC is sent.

Locks and resets
----------------

The four ``LOCK`` outputs go to the clock and reset controller, which runs on the management
clock, through two-flop synchronizers. The PLL reset inputs are tied low, so a PLL relocks by
itself when its reference returns, and the controller only restarts the edge clocks and
dividers.
