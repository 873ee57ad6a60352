Resets and start-up
===================

The clock and reset controller (``rtl/top/tf_reset_ctrl.sv``) runs on the free-running
25 MHz management clock and never needs a reset itself. Its registers start from their
configuration values. It watches the four PLL locks and the activity of the clocks derived
from the crossing clock, drives one reset per clock domain and starts the edge clock and
frame divider of each side. The specification's Resets section says what a reset of each
domain does. This document adds the sequence, its timings and what each reset keeps.

Domain resets
-------------

Every domain reset is a level requested by the controller and passed into its domain by
``tf_domain_reset``. The reset is asserted and released on the domain's own clock, so every
register and block RAM of the domain sees it change at the same edge. This matters for what
the reset keeps. A reset that changed at any moment could land in the setup window of an
edge and be taken by some flops of a unit and not by others, and a pointer, a count or a
table entry written at that edge would then be left half old and half new for good (the
derandomizer's committed pointer, say, or the sixteen block RAMs of a local-table entry).

The request passes two flops. The first is a capture flop that the request sets at once,
even while the domain's clock is stopped, and the second is a synchronizer flop on the
domain's clock, the only flop that reads the capture flop. The reset registers follow the
synchronizer flop, so the reset rises on the second edge of the domain's clock after the
request rose, or on the third when the first edge comes too close to the change. A request
that rises while the clock is stopped waits in the capture flop, and the reset rises on the
second edge of the returning clock. The domain's logic therefore runs two cycles from the
state in which its clock stopped before it takes the reset. In the crossing domain a fast
command captured on the first returning edge is still acted on, so a BC0 there can be counted
early or late. The register bridge's target end
sees a request toggle that waited for the clock on the third edge, together with the reset,
so it answers that request in reset (status 2) and never executes it.

At the release the capture flop falls on the next edge of the domain's clock, a counter
then waits 16 cycles, as the register bridge requires (specification, Register bridge), and
the reset register falls on the 19th edge of the domain's clock after the request fell, or
on the 20th when the first edge comes too close to the change. Every request lasts at least
64 management cycles (2.56 us), and every request is set at configuration.

``flow/check_resets.py`` reads the synthesized netlist and lists every flop whose
asynchronous set or reset comes from a pin or from another clock, and every path from such a
flop into anything but an asynchronous set or reset pin, a synchronizer flop or an output
port. The capture flops are the only such flops in the design, and ``make flow-check`` fails
when one of them reaches further.

============= ====================== ============================== ==============================
Reset         Clock                  Requested while                Released
============= ====================== ============================== ==============================
``left_rst``  left frame             the left side is down or       when the side's start-up has
                                     starting                       answered (step 3 below)
``right_rst`` right frame            the right side is down or      as the left side
                                     starting
``core_rst``  core (``core_clk``)    the trigger path is down or    32 management cycles after
                                     starting                       both sides are up (step 5)
``bx_rst``    crossing (``bx_clk``)  the trigger path is down or    32 management cycles after
                                     starting                       the core request fell (step 6)
``eth_rst``   Ethernet (``eth_clk``) the Ethernet PLL has not been  once the lock has been seen
                                     locked for 1 ms                for 1 ms
PHY receive   ``rgmii_rxc``          copy of ``eth_rst``            two ``rgmii_rxc`` edges after
                                                                    the copy falls
============= ====================== ============================== ==============================

The SRAM capture, gearing and management clocks have no reset. Their registers start from
configuration values and are written so that they never need one.

A reset returns its domain's pipelines, state machines and strobes to their start and
leaves everything in the table's last column as it was. No reset touches a table, a
setting or a monitoring counter.

=========== ======================================================= =====================================================
Reset       Starts again                                            Keeps
=========== ======================================================= =====================================================
crossing    BX counter (0), event counter (0), held commands, BC0   BC0 early and late counts, the fast command input
            synchronization (the next BC0 is not counted early),    registers, the snapshot that the management
            BC0 late arming                                         registers read
core        core strobes of the fast commands and the frame         every table, SRAM contents, core, readout and
            resyncs, the lanes' release schedule and ``in_run``,    release settings, readout counters, FIFO underflow
            the trigger pipeline with its previous-crossing stubs   counts, BX mismatch and valid track counts,
            and owners, the L1 pipeline, the L1A queue, the event   injection and spy buffer contents, the derandomizer's
            being built (rolled back), the readout event number,    pointers and complete events, the SRAM pin registers
            the spy, the injection player (it restarts at crossing  (a host write whose address has gone out completes),
            0 while ``INJECT_CONTROL`` bit 0 is set), the bridge's  the bridge's synchronizers and acknowledge
            core end (ready low)
left or     receivers (halted with their lanes down until the next  each receiver's DELAYF tap, lane and side settings,
right frame RESYNC), the side's frame count, the output lanes       lane counters and output slips, the alignment FIFO
            (idle while the edge clock runs), the frame host port   write position (only a RESYNC restarts it), the
            (no answer), the bridge's frame end (ready low)         bridge's synchronizers and acknowledge
Ethernet    frame reader, protocol engine, request parser, event    MAC and IP settings, event destination and
            packer, transmitter, MDIO master (an access in          ``EVENT_ENABLE``, Ethernet counters, the stored reply
            progress is abandoned with MDC low)                     and its sequence number, the bridge's pending
                                                                    request (the bridge pauses), frame FIFO pointers,
                                                                    the derandomizer's read side and the packer's
                                                                    landing buffer, the event frame sequence,
                                                                    ``phy_reset_n`` (high once released)
PHY receive receive MAC (a frame in progress ends as dropped, a     frame FIFO pointers, the in-band status, the outcome
            frame whose delimiter comes in the reset is skipped)    toggles
=========== ======================================================= =====================================================

The Ethernet reset is not used by the units straight from ``tf_domain_reset``. In the third
full-size run (``runs/full-pnr.md``, commit 29924c6) the one net from that register to the
whole Ethernet port took 8.9 to 10.8 ns of routing against an 8 ns period. Instead every unit
of the domain takes ``eth_rst`` into a register of its own: the receive frame reader, the
protocol engine, the request parser, the register page with its MDIO master, the event packer,
the transmitter, the PHY reset counter, the receive clock's reset synchronizer and the
Ethernet end of the register bridge. Each copy follows ``eth_rst`` one Ethernet clock edge
later, so all of them are set and released in the same cycle and the units enter and leave
their reset together. The Ethernet units thus see a reset of at least 17 cycles of their
clock. The engine's request strobe to the bridge leaves a register, so a strobe decided in the
last cycle before the reset falls in the bridge's first reset cycle. The bridge takes a strobe
in that cycle and in every cycle outside its reset, and none later in the reset, when the
engine gives none.

The core reset has six equal copies, one each for the fast commands, the lanes, the core, the
readout, the core end of the register bridge and the output lanes' FIFO write enable. They are
registers of ``tf_domain_reset`` with the same input, kept apart by a ``keep`` attribute, so
each copy is placed beside its unit and all of them are set and released in the same cycle. In
the fifth full-size run (``runs/full-pnr.md``, commit 7d0f8e2) the single core reset spent 8.6
to 9.8 ns in routing on its way to the readout and the matrix. The sixth copy came after the
release run at commit 0e2e8db, whose slowest core path on seed 4 ran from the core's copy
through the sort's FIFO write strobe into the output lanes (10.18 ns, 8.8 ns of it routing):
the strobe now leaves its register unmasked, and the output lanes drop a word of a reset cycle
with their own copy. The resync strobe of the fast commands has three such copies, for the
readout and the frame-side resyncs, for the lanes' release schedule and for the output FIFO
writes.

The receive MAC runs on the PHY receive clock and takes its reset from its Ethernet copy
through two flops on ``rgmii_rxc``. Both flops start set, so the MAC is in reset from
configuration until the receive clock has run two edges after the copy first falls. The
reset is synchronous at both ends, so it is asserted and released two receive clock edges
after the copy, and only while the PHY drives ``rgmii_rxc``. Without the receive clock the
MAC holds its state, which does no harm, because no frame can arrive. A frame whose start
frame delimiter comes while the receive reset is asserted is skipped to its end, and one in
progress at the reset is ended with a bad descriptor, so the frame reader discards it. Both
count in ``RX_DROPPED``. The frame FIFO's pointers are never reset, so neither side can see
the other's old pointer after a reset of one of them. The readout's side of the
derandomizer and the event packer's landing buffer have no reset at all (specification,
Clock domain crossings).

Clock presence
--------------

A lock counts only after two synchronizer flops. A clock counts as present while the
management clock has seen its divided copy change within the last 1 us (25 management
cycles). The divided copy is the top bit of a free-running counter in the monitored domain,
which stays at each level for at least 66 ns, longer than a management period.

============ ================================================================================
Unit         Present while
============ ================================================================================
crossing     core PLL locked, and edges of ``bx_clk`` and ``core_clk`` seen
left side    left lane PLL locked, and edges of ``left_gear_clk40`` seen; once up, also edges
             of ``left_frame_clk``
right side   as the left side, with the right lane PLL and clocks
Ethernet     Ethernet PLL locked
============ ================================================================================

Start-up sequence
-----------------

After configuration, and after every loss of the crossing clock, the controller goes through
these steps. Times are from the moment the last of the three crossing PLLs locked.

===== ==================================================================== ==========
Step  What happens                                                         Time
===== ==================================================================== ==========
1     crossing present without a break for 1 ms (25,000 management         1 ms
      cycles), and each side present for 1 ms
2     each side's start-up on its gearing clock (below)                    + 0.5 us
3     the side's frame reset released when its start-up has answered       + 0.6 us
4     32 management cycles later the side is up, its lanes armed for the   + 1.3 us
      bit-slip check
5     32 cycles after both sides are up, the core reset is released        + 1.3 us
6     32 cycles later the crossing reset is released                       + 1.3 us
7     32 cycles later the crossing domain has left its reset, the trigger  + 1.3 us
      path runs, ``led[3]`` comes on and BUSY may fall
===== ==================================================================== ==========

The whole sequence takes about 1.006 ms. The 32-cycle gaps (1.28 us) are longer than any
domain's synchronizers and 16-cycle hold (18 crossings, 0.45 us, for the crossing domain),
so the domains leave reset in the order frame, core, crossing, and the trigger path is
reported running only once the crossing domain is out of reset. The lanes then hunt for the idle word, which comes after the next RESYNC.

Each side's start-up runs in ``tf_gear_startup`` on that side's ``gear_clk40``, the lane
PLL's VCO divided by 14. It is started by a toggle from the management domain and answers
on another. Its first steps are four gearing cycles (99.8 ns) apart:

1. CLKDIVF ``RST`` high, while the edge clock still runs (it is already high after
   configuration),
2. ECLKSYNCB ``STOP`` high,
3. ``RST`` low, while the edge clock is stopped,
4. ``STOP`` low, so the divider starts from the first edge clock edges after it,
5. four gearing cycles later, the side's ``DIVIDER_SLIP`` count of CLKDIVF ``ALIGNWD``
   pulses, each one gearing cycle high and one low, every pulse delaying the frame clock by
   one edge-clock cycle (``doc/clocks.rst``),
6. done, eight gearing cycles after ``STOP`` falls or two after the last pulse, whichever
   is later, and the answer toggles.

The count and the mode (full start-up or pulses only) are set by the side's controller at
least 64 management cycles before it toggles the start, and they stay until the answer, so
the gearing domain takes them as steady values without a synchronizer. A start-up with six
pulses answers about 31 gearing cycles (0.8 us) after the start toggle. In the pulses-only
mode of a grid correction the first pulse comes two gearing cycles after the toggle is seen,
and steps 1 to 4 are left out.

The gearing clock has one fixed phase against the edge clock and the crossing clock, so the
divider restarts on the same edge clock cycle of the crossing after every lock (review case
R2). The routed delay of the strobes decides which cycle that is, which is why their
registers are placed next to the clock tiles (``doc/interfaces_timing.rst``). No timing run
bounds that delay, so a start-up can still land one edge-clock cycle off. The bit-slip check
below sees this in the lanes' slips and moves the grid back (review case L3). The
simulation of the top level measures the frame clocks' phase against the crossing clock
before and after a relock and requires it to be the same.

Losses
------

=============================== ============================================================
Event                           Reaction
=============================== ============================================================
crossing not present            crossing, core and both frame resets requested at once, loss
                                of lock counted, start-up again from step 1
lane PLL or gearing clock lost  that side's frame reset only, a loss of lock counted when
                                the lock fell (not for the gearing clock alone), its start-up
                                again after 1 ms present. The core keeps running
frame clock stops while up      that side's frame reset, start-up again
Ethernet PLL unlocked           Ethernet reset until the lock has been back for 1 ms, loss of
                                lock counted
restart bit written             as a loss of the crossing, without a count
``DIVIDER_SLIP`` changed        that side's frame reset and start-up with the new count, its
                                bit-slip references cleared
=============================== ============================================================

Ethernet, the register bridge's management target and every counter keep running through
all of these, because they live on the Ethernet PLL and the management clock.

Bit-slip check
--------------

Each lane reports, in its side's frame domain, whether it is trained, its IDDR71B bit slip
and its frame order. The controller takes them through synchronizers and uses slip and
order only after the trained flag has been seen for two management cycles. The first
training of a lane after configuration, after the references were cleared, or after its
side's ``DIVIDER_SLIP`` changed is recorded as its reference. After every later start-up of
a side, the first training of each of its lanes is compared with the reference.

The side decides 128 management cycles (5.1 us) after the first of its lanes was compared,
or as soon as every lane of the side has been compared. The trainings of one RESYNC end
within the 128-crossing idle (3.2 us), so every lane that trains in that idle is in the
decision. A lane that never trains is left out. The vote counts one lane per management
cycle (``tf_slip_vote``), so the decision reaches the side 20 cycles later on the left and
10 on the right. Counting all 18 lanes of the left side in one cycle took 75 logic levels and
failed the 25 MHz clock in the sixth full-size run (``runs/full-pnr.md``, commit 45acec0).

A frame grid that started d edge-clock cycles late adds 2d bits to every lane's gearbox
wait, and since every IDDR71B slip takes the word 2 bits earlier, every lane of the side then
trains to its reference slip plus d (mod 7). So when more than half of the compared lanes of a
side moved their slip by the same d, which is not 0, the side corrects the grid instead of
starting again. A majority is enough because a lane that sits between two solutions one bit
apart can retrain to the other one at any start-up, and its slip then moves by 4 more. It
takes its frame domain down, gives 7 - d ``ALIGNWD`` pulses alone, without stopping the edge
clock or resetting the divider, and comes up again. Seven pulses delay the grid by seven
edge-clock cycles, two whole frames, so the grid is back where the reference training found
it. For example, with reference slips of 3 and every lane at 5 after a relock, d is 2 and the
side gives 5 pulses. Frame orders are left out of this test, because a lane whose word moves
across a frame edge changes its order with the grid. The correction is counted in
``CORRECTIONS_LEFT`` or ``CORRECTIONS_RIGHT``, and the lanes train again at the next RESYNC.

Any other mismatch (some lanes agree, lanes moved by different amounts, or only an order
changed) is counted, and the side's start-up is run again. Reruns and corrections are each
limited to ``RERUN_LIMIT`` (3 after configuration) within one lock. After that the side stays
up and the status register shows that it has given up. Only a new lock starts the counts
again (a loss of the crossing clock or of the side's lock, a restart, or a change of the
side's ``DIVIDER_SLIP``), so the limit also holds when some lanes of a side agree and others
do not. A rerun or a correction takes the side's lanes down until the next RESYNC, because
the senders send their idle word only after a RESYNC.

A lane could train to two solutions about one bit apart (``doc/lanes.rst``, Receiver). The
receivers halt through the frame reset until the next resync, which reloads their delay to
half a bit, and each training settles in the eye around that tap. A lane whose error region
lies within a few taps of the start keeps the side of its last passed training in a register
outside every reset, so a relock finds the same slip and order as the first lock.

Resync and release
------------------

RESYNC is taken in an input register on the crossing clock. Six core cycles after that edge
the core domain gets a one-cycle ``resync`` strobe, always in the same core cycle of the
crossing (``doc/interfaces_timing.rst``). The lane I/O (``doc/lanes.rst``) counts core cycles
from this strobe, starts the FIFO reads at its release register (region FRAME, core port)
and raises ``in_run`` there, and its three-cycle slot counter starts from the release
(review case R1). The readout takes the same strobe and keeps ``run`` from ``in_run``.

Each frame side gets its own resync strobe from a core register that is held for one
crossing from the core slot in ``RESYNC_SLOTS``. The frame register that takes it sees it on
the same frame after every relock, so the output lanes start on the same frame.

Status and registers
--------------------

BUSY and the LEDs are registers on the management clock, so they keep telling the state of
the board when the crossing clock is lost. What each of them shows, and the controller's
registers in region MGMT with their fields and side effects, are in ``doc/interface.rst``
(LEDs, and Management registers). The trigger and side states of the sequence above are
readable there in ``STATUS``.
