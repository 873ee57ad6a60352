Ports and host interface
========================

The board is seen from outside through its pins and through UDP on its gigabit port. The
trigger path takes 26 input lanes and the fast commands and drives five output lanes and
BUSY. Three SRAMs hang on their own pins. Everything else, from loading the tables to
reading the counters and the events, goes through register requests on UDP port 50001,
which the Ethernet engine executes one word at a time in whichever clock domain owns the
address. This document gives what a testbench or a host can observe at these ports. Data
formats and the algorithm are in ``doc/spec.rst``, the clock plan in ``doc/clocks.rst``,
the resets in ``doc/resets.rst``, the lane I/O in ``doc/lanes.rst`` and the timing of
the external interfaces in ``doc/interfaces_timing.rst``.

Ports
-----

The pin list below is included from ``doc/pins.rst``, which ``scripts/pinplan.py``
generates. Differential ports name the true pin of the pair and the complement pin is
implied. The site column is the Trellis PIO of the true pin.

.. include:: pins.rst
   :start-after: as nextpnr names its bel.

Lanes
~~~~~

Every input lane must carry the idle word for 128 crossings after a RESYNC, then its link
ID word, then data (specification, Idle and link ID words). A lane comes up only when its
ID matches the expected board and link number in its receiver's ``CONTROL`` register.
The expected IDs are written once after configuration and kept through every domain reset.
The output lanes send idle from the right side's resync until frame ``OUTPUT_START - 2``,
the link ID in the next two frames and data from then on (``doc/lanes.rst``, Release and
output start settings). While the right frame domain is in reset, and after it until the
next RESYNC, the output lanes send idle as long as the right edge clock runs.

Fast commands and BUSY
~~~~~~~~~~~~~~~~~~~~~~

BC0, RESYNC, L1A and EC0 are levels sampled by input registers on the rising edge of the
crossing clock, with the setup and hold window of ``doc/interfaces_timing.rst``. The
board does not look for edges. Every crossing in which a pin is sampled high is one
command, so a level held for two crossings gives two commands. Commands sampled in the
same crossing act together, and an EC0 with an L1A makes that L1A event 1. Each command
reaches the core six core cycles after the crossing edge that sampled it.

BUSY comes from an output register on the 25 MHz management clock, so it keeps its
meaning when the crossing clock is lost. It is high from configuration until the trigger
path runs, and afterwards whenever one of these holds:

- the derandomizer's free words minus the words reserved by accepted L1As are fewer than
  four full events (804 words);
- more than four of the eight L1A queue entries are taken;
- an L1A that was missed still waits for its overflow event;
- the core domain is in reset, or the trigger path is not running (``led[3]`` off);
- after a core reset, until a BX counter value other than 0 has reached the core.

BUSY follows the readout's own request three to four management cycles (120 to 160 ns)
later. It has no phase relation to the crossing clock. The readout's request rises ten core
cycles (83 ns) after the crossing edge that samples the L1A which fills the room, so BUSY
reaches its pin 203 to 243 ns after that edge.

LEDs
~~~~

The LEDs are driven high for on, from registers on the management clock, and are off
from configuration until the controller first sets them. ``led[0]`` and ``led[1]`` follow
their conditions within two management cycles. Two L1As or accesses less than one
management cycle apart can cancel in the toggle that ``led[2]`` watches, which matters
only when nothing else comes for 168 ms.

========== ==========================================================================
LED        On while
========== ==========================================================================
``led[0]`` the crossing clock is present, which means the core PLL is locked and edges
           of the crossing and core clocks were seen within the last 1 us
``led[1]`` the Ethernet PLL is locked and ``rgmii_rxc`` runs, which means the last two
           toggles of bit 3 of a cycle counter on ``rgmii_rxc``, as seen on the Ethernet
           clock, were less than 255 Ethernet cycles (2.04 us) apart and the last one is
           less than 255 cycles old. A 125 MHz or 25 MHz receive clock lights it, at
           25 MHz within 1.0 us of starting, and a 2.5 MHz clock (a toggle every 3.2 us)
           never does. It shows the PHY's receive clock, not its link
``led[2]`` an L1A reached the core, or a register access was executed in the core or
           management domain, within the last 2^22 - 1 management cycles (168 ms).
           Accesses to the frame domains and the Ethernet page do not count
``led[3]`` the trigger path runs (trigger state 4): the core and crossing resets are
           released and the start-up has ended. A frame side that goes down alone
           leaves it on
========== ==========================================================================

SRAMs and Ethernet PHY
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock is the core clock forwarded in phase. Address, write enable and data
leave from I/O registers, a read returns five core cycles after its address at the core,
and write data follows its address by two cycles (``doc/interfaces_timing.rst``).
Outside host writes the data pins are undriven and write enable is high. In the host slot
the address pins carry the entry of the last host access, 0 until the first one.

The RGMII receive pins are sampled on both edges of ``rgmii_rxc`` with no delay in the
FPGA, so the PHY must deliver its receive clock centred in the data. ``rgmii_txc`` is
forwarded from a copy of the Ethernet clock shifted by 2 ns, so the transmit clock
arrives centred and the PHY must not add its own transmit delay. ``rgmii_tx_ctl`` and
``rgmii_txd`` are low from the first Ethernet clock edge until the first frame.
``phy_reset_n`` is held low from configuration until the Ethernet clock has run outside
reset for 10 ms and is never asserted again, so later Ethernet resets keep the link.
``phy_mdc`` runs at 1.95 MHz only during an access through the ``MDIO`` register.

Host address map
----------------

A host address is a 32-bit word address, and every access moves one 32-bit word. Bits
31:24 select the region, and the region decides which clock domain executes the access.
Bits above a register's width are ignored on a write, unless the register's row says
otherwise, and read as zero. A write operation
returns no data on the wire, so its reply shows only the status.

====== =============== ============================ =====================================
Region Name            Executed in                  Contents
====== =============== ============================ =====================================
0x00   CORE_REGS       core                         identifier, trigger path settings and
                                                    counters
0x01   LOCAL           core                         CSC local tables
0x02   WINDOW          core                         window tables
0x03   RANK            core                         rank table
0x04   SRAM            core                         global coordinate tables in the SRAMs
0x05   READOUT         core                         readout settings, counters, buffers
0x06   FRAME           left frame, right frame or   lane registers, by ``addr[13:12]``
                       core
0x10   MGMT            management, or Ethernet for  clocks, resets, fast command counters,
                       0x10000100 to 0x100001FF     Ethernet settings and counters
others                 none                         status 1 at once
====== =============== ============================ =====================================

An address inside a region that has no register or entry answers with status 1, and so
does a write to a read-only register where the tables below say so. Settings marked
"config" in the reset column take their value at configuration and keep it through every
domain reset. The others return to the value given whenever the named domain is reset.
The left, right and core domains are reset at every loss of the crossing clock and at a
restart through the management ``CONTROL`` register, and a frame side also at a loss of
its lane PLL and at every bit-slip rerun (``doc/resets.rst``).

Core registers
~~~~~~~~~~~~~~

Region 0x00 requires ``addr[23:12]`` zero. All of these are reset by configuration only.

========== ================= ===== ====== ===========================================
Address    Name              Bits  Access Meaning and configuration value
========== ================= ===== ====== ===========================================
0x00000000 ID                31:0  R      0x54460001, a write is ignored
0x00000002 LANE_ENABLE       25:0  RW     lanes whose errors set the output error
                                          bit, all ones
0x00000003 BXN_OFFSET        1:0   RW     added to the BXN of the output word, 0
0x00000010 DT_PHI_SCALE      11:0  RW     MB1 (0x11 for MB2), 0
0x00000012 DT_PHI_OFFSET     11:0  RW     MB1 (0x13 for MB2), 0
0x00000014 DT_BEND_SCALE     5:0   RW     MB1 (0x15 for MB2), 0
0x00000016 DT_ETA            7:0   RW     MB1 (0x17 for MB2), eta in 5:0 and coarse
                                          eta in 7:6, 0
0x00000020 BX_MISMATCH       15:0  RC     stub 0 (0x20 + s for stub s, 0 to 9), data
                                          crossings in which the stub is present after
                                          lane-error clearing and its BXN differs from
                                          the BXN of the crossing's output word, 0
0x00000030 VALID_TRACK       15:0  RC     candidate 0 (0x30 + k for candidate k, 0 to
                                          2), output words of data crossings in which
                                          the candidate is not zero, 0
========== ================= ===== ====== ===========================================

The specification's ``DT_ETA`` and ``DT_COARSE_ETA`` share the ``DT_ETA`` register.

Tables
~~~~~~

The table regions hold every table of the specification's Tables section. Entry fields
are defined there and in its Conversion, Extrapolation and Rank sections. The tables are
never changed by a reset, so the host loads all of them after configuration. A write that
meets a reset is done in full or not at all (see Domain resets and clocks).

====== =========================== ======== ===== ===========================================
Region Address of entry i          Depth    Bits  Rule
====== =========================== ======== ===== ===========================================
0x01   0x01000000 + 0x2000 t + i   6 x 8K   15:0  local table of CSC stub t (0 to 5)
0x02   0x02000000 + 0x400 p + i    40 x 1K  17:0  window table of pair p (0 to 39), i below
                                                  512 is the phi entry, 512 and above the
                                                  eta entry
0x03   0x03000000 + 0x800 k + i    10 x 2K  8:0   a write with any copy k from 0 to 9 writes
                                                  all ten copies, a read returns copy k
0x04   0x04000000 + 0x80000 s + i  3 x 512K 17:0  SRAM of station s (0 ME1, 1 ME2, 2 ME3),
                                                  i the 19-bit SRAM address
====== =========================== ======== ===== ===========================================

Status 1 is returned for t of 6 or 7, p of 40 or more, k of 10 or more, s of 3, and for
any nonzero bit between the region and the fields above. Bit 8 of a rank entry is stored
and read back but ignored by the pipeline.

Readout registers and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout settings and counters are reset by configuration only, and the event number,
the L1A queue and the spy state by a core reset.

========== =================== ====== ====== ======= ========================================
Address    Name                Bits   Access Reset   Meaning
========== =================== ====== ====== ======= ========================================
0x05000000 L1A_LATENCY         8:0    RW     config  crossings from the L1A crossing back to
                                                     the centre of the window, 0
0x05000001 READOUT_CROSSINGS   2:0    RW     config  crossings per event, 7. A written word
                                                     of 0 or above 7 answers status 1 and
                                                     changes nothing
0x05000002 ZERO_SUPPRESSION    0      RW     config  1 writes present stubs and nonzero
                                                     candidates only, 1
0x05000003 INJECT_CONTROL      8:0    RW     config  0 play the injection buffer, 1 arm the
                                                     spy buffer for image crossings 0 to 511
                                                     when play starts, 8 (read) injected
                                                     frames in use. A write with bit 0 set
                                                     restarts play at crossing 0
0x05000004 SPY_CONTROL         25:0   RW     core    a write with bit 0 set arms the spy. Read
                                                     0 capturing, 25:16 words captured
0x05000008 EVENT_NUMBER        23:0   R      core    number of the last L1A, 0 after EC0
0x05000009 QUEUE_STATUS        16:0   R      core    3:0 L1As queued, 15:8 missed L1As waiting
                                                     for their overflow event, 16 readout BUSY
0x0500000A DERANDOMIZER_STATUS 28:0   R      core    12:0 words of complete events not yet
                                                     sent to the event packer, which holds
                                                     up to eight more, 28:16 words reserved
0x05000010 L1A_COUNT           15:0   RC     config  L1As that reached the readout
0x05000011 EVENT_COUNT         15:0   RC     config  events completed, of every kind
0x05000012 OVERFLOW_COUNT      15:0   RC     config  overflow events queued
0x05000013 MISSED_COUNT        15:0   RC     config  L1As that found no queue entry or fewer
                                                     than five words of room
0x05000014 NO_DATA_COUNT       15:0   RC     config  no-data events
0x05000015 LATE_COUNT          15:0   RC     config  events sent as overflow events because
                                                     their first crossing was more than 470
                                                     crossings old when the builder took them
========== =================== ====== ====== ======= ========================================

Access RC means a read returns the count and a write clears it. A write to
``EVENT_NUMBER``, ``QUEUE_STATUS`` or ``DERANDOMIZER_STATUS`` answers status 1.

The two buffers sit in the same region. Their contents survive every reset.

====================== ===== ====== ===================================================
Address                Bits  Access Contents
====================== ===== ====== ===================================================
0x05010000 + 16 c + q  27:0  RW     injection buffer, crossing c (0 to 511), lanes 2q
                                    and 2q + 1 (q from 0 to 12). Bits 13:0 hold lane 2q
                                    and bits 27:14 lane 2q + 1, each as ``{frame 1,
                                    frame 2}`` of seven bits with parity
0x05020000 + 2 c + h   31:0  R      spy buffer, output word of captured crossing c (0 to
                                    511), h 0 for bits 31:0 and h 1 for bits 59:32 in
                                    27:0. A write answers status 1
====================== ===== ====== ===================================================

While ``INJECT_CONTROL`` bit 0 is set, the injection buffer replaces all 26 lanes with its
frames and marks every lane as up, playing crossings 0 to 511 in a loop. The frames are
sent as written, so a wrong parity bit is a lane error. The core still needs ``in_run``,
so injected stubs count only after a RESYNC and the release. The spy buffer, once armed
through ``SPY_CONTROL``, stores the next 512 output words and stops. When play starts with
``INJECT_CONTROL`` bit 1 set, spy entry c holds the output word of image crossing c (0 to
511), provided play started after the release.

The L1A crossing of ``L1A_LATENCY`` is the most recent crossing whose stubs had entered the
L1 pipeline two core cycles before the L1A reached the core. For given cables and
``RELEASE`` it lies a fixed number of crossings from the crossing that carried the L1A on
the pins, so ``L1A_LATENCY`` is set at commissioning, for example by injecting a known
crossing. The builder must start an event before 470 crossings have been logged after the
event's first crossing, or the event goes out as a late overflow event. ``L1A_LATENCY``
plus half the window plus the crossings that an L1A waits in the queue must therefore stay
below 470. Crossings of the window that were not logged since the last release are written
as empty crossings. Crossings of the window after the L1A crossing are waited for and written
as logged.

Lane registers
~~~~~~~~~~~~~~

The lane registers sit in region FRAME at ``0x06000000 + 0x1000 d + 0x10 u + r``, for clock
domain ``d``, unit ``u`` and register ``r``, with ``addr[23:14]`` zero. Each domain has a host
port of its own. Domain 0 is executed on the left frame clock, domain 1 on the right frame
clock and domain 2 on the core clock, and domain 3 answers status 1. A frame port answers in
the cycle after the request and the core port three cycles after it. A port gives no answer
while its domain is in reset, so the bridge answers for it (status 2 or 6). An address that
the tables below do not list answers status 1, and so does a write to a register of access
R. Every setting takes its configuration value, given last, and keeps it through every
domain reset, and so do the counters. The counters are 16 bits and saturate.

======================= ============ ===== ====== ===============================================
Address                 Name         Bits  Access Contents
======================= ============ ===== ====== ===============================================
0x06000000 + 0x10 l     CONTROL      16:0  RW     receiver of CSC lane l (0 to 17): 11:6
                                                  expected board, 5:0 expected link, 16 PRBS-7
                                                  check instead of training, 0
0x06000001 + 0x10 l     STATUS       31:0  R      3:0 state, 4 lane up, 5 trained, 6 ID match,
                                                  7 stuck (four crossings in a row without a
                                                  transition), 14:8 DELAYF tap, 15
                                                  delay at its end, 18:16 slip, 19 frame order,
                                                  31:20 received ID
0x06000002 + 0x10 l     ARRIVAL      11:0  R      frame of the link ID after the side's resync
0x06000003 + 0x10 l     ERRORS       15:0  RC     frames with a parity error (failed bit checks
                                                  in PRBS mode)
0x06000004 + 0x10 l     LOSSES       15:0  RC     falling edges of signal detect
0x06000005 + 0x10 l     VALID        15:0  RC     data crossings with good parity and a nonzero
                                                  word
0x06000006 + 0x10 l     TRAININGS    15:0  RC     trainings
0x06000007 + 0x10 l     SIGNAL       0     R      signal detect, a transition within the last
                                                  80 frames
0x06001000 + 0x10 l     (as above)                receiver of DT lane l (18 to 25), on the
                                                  right frame clock
0x06000FF0, 0x06001FF0  TRAIN_OFFSET 5:0   RW     taps from an edge of the eye to the sampling
                                                  point, left and right side, 28
0x06000FF1, 0x06001FF1  FRAME_COUNT  11:0  R      frames since the side's resync, saturating
0x06001FF2              OUTPUT_START 11:0  RW     right frame of the first output data frame
                                                  after the right resync, 320
0x06001FF3              BOARD        5:0   RW     board number in the output link IDs, 0
0x06001200 + 0x10 k     CONTROL      0     RW     output lane k (0 to 4): PRBS-7 generator
                                                  instead of the words, 0
0x06001201 + 0x10 k     STATUS       8:0   R      4:0 synchronized occupancy at the start, 8
                                                  start error (stale tag of the first entry)
0x06001202 + 0x10 k     SLIPS        15:0  RC     output slips, data crossings whose frame 1
                                                  entry was stale and went out as idle
0x06002000 + 0x10 l     STATUS       18:0  R      alignment FIFO of lane l (0 to 25): 5:0
                                                  occupancy at the check, 13:8 occupancy at
                                                  the last crossing, 16 checked, 17 link error,
                                                  18 ``in_lane_up``
0x06002001 + 0x10 l     UNDERFLOW    15:0  RC     reads of an empty alignment FIFO
0x06002FF0              RELEASE      11:0  RW     core cycle, counted from the core resync, of
                                                  slot 0 of the first data crossing, 432. A
                                                  value below 5 acts as 5 and reads back as
                                                  written
0x06002FF1              WINDOW       13:0  RW     13:8 highest and 5:0 lowest FIFO occupancy
                                                  accepted at the check, 28 and 0
0x06002FF2              CYCLES       16:0  R      11:0 core cycles since the core resync,
                                                  saturating, 16 ``in_run``
======================= ============ ===== ====== ===============================================

Receiver states are 0 halted (PRBS mode, or after a frame reset until the next RESYNC), 1
waiting for the idle, 2 walking the delay up, 3 walking it down, 4 moving to the chosen
tap, 5 aligning the word, 6 checking the idle, 7 waiting for the ID and 8 data. The frame
order is the parity of the side's frame count in which frame 1 arrives. The training,
release and output start are described in ``doc/lanes.rst``. The settings of this table
(``CONTROL``, ``TRAIN_OFFSET``, ``OUTPUT_START``, ``BOARD``, ``RELEASE`` and ``WINDOW``) are
used by the training and release that follow the next RESYNC (see Where requests meet).

Management and Ethernet registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock and reset controller's registers are at ``0x10000000`` to ``0x1000001B`` and need
``addr[23:12]`` zero. They run on the management clock, which has no reset, so they answer
even while every other domain is down. Other offsets below 0x100 answer status 1, and so
does a write to a register of access R. Settings take their configuration value, given
last, and keep it through every reset. Counters are 16 bits, saturate, and are cleared by a
write.

========== ================= ===== ====== ==========================================================
Address    Name              Bits  Access Contents
========== ================= ===== ====== ==========================================================
0x10000000 STATUS            30:0  R      3:0 PLL locks (core, left, right, Ethernet), 9:4 clocks
                                          present (crossing, core, left gearing, right gearing,
                                          left frame, right frame), 12:10 trigger state, 14:13 left
                                          state, 16:15 right state, 20:17 reset requested
                                          (crossing, core, left, right), 21 and 22 left and right
                                          check given up, 26:23 left reruns, 30:27 right reruns
0x10000001 CONTROL           1:0   W      a write with bit 0 set restarts the trigger path, as a
                                          loss of the crossing clock without a count. A write with
                                          bit 1 set clears the bit-slip references of every lane,
                                          so that each lane's next training becomes its reference.
                                          Reads as 0
0x10000002 RERUN_LIMIT       3:0   RW     start-up reruns allowed per side within one lock, and
                                          as many grid corrections, 3
0x10000003 SLIP_CHECK        25:0  R      lanes whose last bit-slip check found another slip or
                                          order than the reference
0x10000004 BX_COUNTER        11:0  R      the crossing domain's BX counter
0x10000005 EVENT_COUNTER     23:0  R      the crossing domain's event counter
0x10000006 RESYNC_SLOTS      3:0   RW     core slot of the frame-side resync, 1:0 left and 3:2
                                          right, 0. Each field takes 0 to 2. 3 must not be
                                          written, because the side then gets no frame-side
                                          resync
0x10000007 DIVIDER_SLIP      6:0   RW     CLKDIVF ``ALIGNWD`` pulses after every start-up, 2:0
                                          left and 6:4 right, 0. A write that changes a side's
                                          value restarts that side and clears its bit-slip
                                          references. The field takes 0 to 7, and 7 pulses put
                                          the grid where 0 does
0x10000010 LOSS_CROSSING     15:0  RC     losses of the crossing clock (core PLL lock or edges)
0x10000011 LOSS_LEFT         15:0  RC     left lane PLL lock falling edges
0x10000012 LOSS_RIGHT        15:0  RC     right lane PLL lock falling edges
0x10000013 LOSS_ETHERNET     15:0  RC     Ethernet PLL lock falling edges
0x10000014 SLIP_LEFT         15:0  RC     bit-slip checks of the left side that found a mismatch,
                                          grid corrections included
0x10000015 SLIP_RIGHT        15:0  RC     the same for the right side
0x10000016 STARTS_LEFT       15:0  RC     full start-ups of the left side
0x10000017 STARTS_RIGHT      15:0  RC     full start-ups of the right side
0x10000018 BC0_EARLY         15:0  RC     BC0 while the BX counter was not at 3563
0x10000019 BC0_LATE          15:0  RC     BX counter wraps without BC0, once a BC0 was seen since
                                          the last RESYNC
0x1000001A CORRECTIONS_LEFT  15:0  RC     grid corrections of the left side
0x1000001B CORRECTIONS_RIGHT 15:0  RC     grid corrections of the right side
========== ================= ===== ====== ==========================================================

Trigger states are 0 down, 1 waiting for the sides, 2 releasing the core, 3 releasing the
crossing domain and 4 running. Side states are 0 down, 1 starting, 2 releasing and 3 up.
The sequence that these states follow is in ``doc/resets.rst``.

``BX_COUNTER`` and ``EVENT_COUNTER`` read a copy of the crossing domain's counters that is
refreshed about every 0.2 us and is less than 0.4 us old. Without the crossing clock the
copy keeps its last value. The counters run on the crossing clock, and a crossing reset
sets both to 0. BC0 sets the BX counter to 0 in the crossing that carries it, and the first
BC0 after a crossing reset is not counted early, because the counter had nothing to keep
time with before it. Each L1A adds one to the event counter, and EC0 clears it, so the
first L1A after EC0 is event 1.

The Ethernet engine answers addresses 0x10000100 to 0x100001FF itself, in one Ethernet
clock cycle, without the register bridge. Its settings take their value at configuration
and keep it through every reset.

========== ================ ====== ====== ====================================================
Address    Name             Bits   Access Meaning and configuration value
========== ================ ====== ====== ====================================================
0x10000100 MAC_HIGH         15:0   RW     board MAC address 47:32, 0x0254
0x10000101 MAC_LOW          31:0   RW     board MAC address 31:0, 0x46000001
0x10000102 IP               31:0   RW     board IPv4 address, 0xC0A8010A (192.168.1.10)
0x10000103 EVENT_IP         31:0   RW     destination IPv4 address of events, 0
0x10000104 EVENT_PORT       15:0   RW     destination UDP port of events, 50002
0x10000105 EVENT_MAC_HIGH   15:0   RW     destination MAC address 47:32 of events, 0xFFFF
0x10000106 EVENT_MAC_LOW    31:0   RW     destination MAC address 31:0 of events, 0xFFFFFFFF
0x10000107 EVENT_ENABLE     0      RW     events are sent only while set, 0
0x10000108 STATUS           8:0    R      0 PHY receive clock runs, 7:4 RGMII in-band status
                                          nibble, 8 a bridge request is outstanding. A write
                                          is ignored
0x10000109 MDIO             31:0   RW     a write starts a clause 22 access with 26 write, 25:21
                                          PHY address, 20:16 register and 15:0 data. A read
                                          gives 31 busy and 15:0 the last data read. A write
                                          while busy is ignored
0x10000110 RX_FRAMES        15:0   RC     frames received whole, with a good CRC
0x10000111 TX_FRAMES        15:0   RC     frames sent
0x10000112 RX_DROPPED       15:0   RC     frames lost to a full frame FIFO, a receive error, a
                                          length outside 64 to 1518 bytes or an Ethernet reset
0x10000113 RX_CRC_ERRORS    15:0   RC     frames with a bad CRC
0x10000114 RX_IGNORED       15:0   RC     good frames that are no ARP request, echo request or
                                          register request for the board, and requests of
                                          fewer than four bytes
0x10000115 REPEATS          15:0   RC     requests answered from the stored reply
0x10000116 MALFORMED        15:0   RC     malformed requests
0x10000117 EVENT_ERRORS     15:0   RC     derandomizer words outside the event format, trailer
                                          counts that disagree, and event frames abandoned by
                                          an Ethernet reset
========== ================ ====== ====== ====================================================

Each received frame counts in exactly one of ``RX_FRAMES``, ``RX_DROPPED`` and
``RX_CRC_ERRORS``. Other offsets in this page answer status 1. A new MAC or IP address
applies to every frame that starts after the write, the reply to the request that wrote it
included.

Host protocol
-------------

The request and reply format, the status codes and the event frame format are in the
specification, Host port. This section adds the rules that the engine applies.

Accepted frames
~~~~~~~~~~~~~~~

The board answers ARP requests for its IP address, sent to its MAC address or to
broadcast, and ICMP echo requests of up to 1500 IP bytes. It takes a frame as a register
request when all of these hold:

- the frame is 64 to 1518 bytes with its FCS, has a good CRC and no receive error;
- the destination MAC address is the board's own (broadcast is taken for ARP only);
- the IPv4 header has 20 bytes, no more-fragments flag, fragment offset 0, a good
  checksum, the board's address as destination and a total length from 28 to 1500;
- the UDP destination port is 50001, the UDP length equals the IPv4 payload length and
  the checksum is good or zero;
- the UDP payload has at least four bytes.

Any other frame gets no answer and is counted in ``RX_IGNORED``, ``RX_DROPPED`` or
``RX_CRC_ERRORS``. The reply goes to the source MAC, IP address and UDP port of the
request and comes from port 50001.

Request checks
~~~~~~~~~~~~~~

The whole request is checked before its first operation runs, so a malformed request
executes nothing. It is malformed when any of these holds:

- the header word does not start with 0x5446, or the payload is not a whole number of words;
- it has no operation, or it ends inside an operation (missing address or write data) or
  has words after its last operation;
- an operation word has an opcode other than 1 or 2, a count of 0 or a nonzero bit in
  15:0;
- the counts of its operations, reads and writes together, exceed 360 words;
- its reply would exceed 368 words, counting the header, two words per operation and the
  read data.

The reply to a malformed request is two words, ``{0x5446, sequence}`` with the request's
sequence number and ``0x00000004``. It becomes the stored reply of that sequence number
like any other.

Execution
~~~~~~~~~

Operations run in their order, and each word is one access that is answered before the
next one starts. A read that follows a write to the same address in one request therefore
returns the new value. The address goes up by one per word across the full 32 bits, so an
operation may run on into the next region. Accesses to the Ethernet page take one
Ethernet cycle, and all others pass the register bridge, where each word ends with the
target's answer or after 10 us with status 3.

The first word that fails ends its operation. The operation word of the reply carries
that word's status in bits 2:0 and its index in the operation (0 for the first word) in
bits 14:3. Every word before it was executed. Whether the failed word itself was depends
on its status (specification, Host port). Every later word of the operation is not
executed, and the read data of the failed and later words are returned as zero. The next
operation starts afresh. An operation that succeeds has zero in bits 14:3. The reply
therefore always has the length that the request implies.

For example, a block read of four words at ``0x08FFFFFE`` reads two words of region 0x08
and fails on the third, in region 0x09, so its operation word is ``0x10040011``: opcode 1,
count 4, index 2 and status 1.

Repeats
~~~~~~~

The engine keeps the reply and the sequence number of the last request it executed,
malformed and cut ones included, until the device is configured again. A request with that
sequence number is answered with the stored reply and counted in ``REPEATS``, without
looking at its operations, so a changed request under the same number is not executed. Any
other number is executed, including an older one. After configuration no reply is
stored, and the first request executes whatever its number.

Event stream
~~~~~~~~~~~~

While ``EVENT_ENABLE`` is set, events go from port 50002 to the event MAC, IP and port
registers. The frame sequence starts at 0 after configuration, goes up by one per frame
and is kept through Ethernet resets. A frame holds at most 734 event words (1472 bytes of
UDP payload). Before it takes an event the packer reads the event's first header word and
takes the event only if the longest event with that crossing count still fits, which is 5
words for an overflow or no-data event and 5 + 28 n words for n crossings. Otherwise, or
when no complete event waits, the frame goes out. Events are never split over frames. While
``EVENT_ENABLE`` is clear the events stay in the derandomizer, apart from the first eight
words, which wait in the packer's landing buffer, and the derandomizer fills up and raises
BUSY. The transmitter sends a pending reply before a pending event frame.

Where requests meet
-------------------

The engine executes one access at a time, so two host accesses never meet in a domain.
They meet the trigger path, the fast commands, the resets and each other's frames. The
rules below are stated in core cycles of a crossing. Cycle k of crossing n is k core cycles
after the cycle in which frame 1 of crossing n is presented to the core, which is slot 0.
Slots repeat every three cycles, so cycle k is in slot k mod 3.

Tables and settings against the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every table and setting is used by the pipeline in fixed cycles of each crossing, and a
host access to a table uses only cycles that the pipeline leaves free. A crossing uses
the value that the table or register holds in its cycle of use, so the new value is used
from the first crossing whose cycle of use comes after the write.

================= ============================= ======================================
Resource          Use by crossing n             Host access
================= ============================= ======================================
local table       read in cycle 0               in slot 2
SRAM              address register loaded for   address register loaded in slot 0,
                  stubs 2s and 2s + 1 in        data two cycles later for a write
                  cycles 1 and 2
window table      read in cycle 3               in cycle 4 or 5 (slot 1 or 2), right
                                                after a crossing's read
rank table        full and current chains in    first cycle outside the lookups, slot 1
                  cycle 12                      or 2 while the pipeline runs
``BXN_OFFSET``    cycle 0                       any cycle
``DT_BEND_SCALE`` cycle 1                       any cycle
``LANE_ENABLE``   cycle 2                       any cycle
``DT_PHI_SCALE``  cycle 2                       any cycle
``DT_ETA``        coarse eta in cycle 2, eta    any cycle
                  in cycle 5
``DT_PHI_OFFSET`` cycle 5                       any cycle
================= ============================= ======================================

For the SRAM this means that a host write whose address register is loaded in cycle 0 of
crossing n is seen by both lookups of crossing n, and both lookups of crossing n - 1 read
the old entry, provided the part returns written data to a read in the next cycle, as
no-bus-latency parts do. A crossing never reads one table entry twice in different
versions. The two lookups of a station read after the same host write, and the full and
current chains of one crossing use the same rank table version in all ten copies. The
only setting that a crossing can see half changed is ``DT_ETA``, whose coarse eta and eta
are taken three cycles apart.

A host request reaches the core at no fixed phase to the crossings. Which crossing first
uses the new value is therefore free, and this is safe because each crossing sees one
complete version of each entry. Every crossing whose frame 1 reaches the core after the
write's reply has left the board uses the new value. A set of entries or settings
written by several requests takes effect over several crossings, so tables are changed
between runs, or the crossings until the last reply are disregarded.

The readout settings act in the same way. ``L1A_LATENCY`` and ``READOUT_CROSSINGS`` apply
to every L1A that reaches the core two or more core cycles after the write, and an L1A in
the cycle right after the write may combine the new crossing count with the old window
position. ``ZERO_SUPPRESSION`` applies to every event whose building starts after the
write, and header bit 3 shows which setting an event used.

The lane settings are written before the RESYNC whose training and release should use
them. ``TRAIN_OFFSET``, the expected IDs, ``WINDOW`` and ``BOARD`` are read only while the
lanes train, check their ID or send it, so a write while data flows acts from the next
RESYNC. ``RELEASE`` and ``OUTPUT_START`` are compared with the core cycle and frame counts
since the resync, so a write before the core cycle count saturates (4095 cycles) can move
the release, and one to ``OUTPUT_START`` can move the output start at any time, or swap
frame 1 and frame 2 of the output lanes when its lowest bit changes. A RESYNC after such a
write restores a defined state. Setting a receiver's PRBS bit halts that lane at once.

Injection and spy buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The player samples ``INJECT_CONTROL`` bit 0 in slot 0 of each crossing and switches
between lane and injected frames at the end of slot 2. A crossing is therefore never made
of both. When play starts (bit 0 set, or a write with bit 0 set while playing) the first
injected crossing is buffer crossing 0. The matrix keeps its previous-crossing stubs
across the switch, so the first injected crossing is compared with the last lane
crossing. The spy arm of a play start follows crossing 0 through the trigger path and takes
effect one core cycle before that crossing's output word, so it overrides a ``SPY_CONTROL``
arm written in between. A host write to the buffer entry being played leaves that crossing's
frames undefined. A host read of the spy entry being captured returns the old or the new word.

Host writes to a buffer take effect at once, and host reads of the injection buffer use
the slots that the player leaves free.

L1A, RESYNC and BUSY
~~~~~~~~~~~~~~~~~~~~

A RESYNC empties the L1A queue and drops the event being built, and the missed L1As that
waited for overflow events are forgotten. These L1As give no event and their event
numbers are missing from the stream. Complete events in the derandomizer still go out.

An L1A in the same crossing as a RESYNC, or in any crossing until the release raises
``in_run`` again, gives a no-data event of five words with its own event number. An L1A
after the release whose window reaches back before it gets empty crossings for the
crossings that were not logged. The BX and event counters are not changed by a RESYNC.
While the trigger path is down the fast commands are not taken, so L1As of that time are
lost without a count, and BUSY is high.

Every accepted L1A reserves room at once, 201 words for a normal event and 5 for a
no-data or overflow event. An L1A that finds the queue full or fewer than five unreserved
words is counted in ``MISSED_COUNT``, and so is every L1A that comes while missed ones
still wait. A missed L1A keeps BUSY high and gets an overflow event, with its own number,
BX 0 and no crossings, as soon as room returns. After 255 waiting L1As further ones are
counted but get no event. An L1A that finds at least five but fewer than 201
words gets an overflow event at once, which keeps its BX.

Fast commands in one crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands sampled in the same crossing act together. A BC0 with a RESYNC sets the BX counter
to 0 and leaves BC0 late armed, because the BC0 counts as seen after the RESYNC. An EC0
with an L1A makes that L1A event 1 in both event counters. An L1A with a RESYNC gives a
no-data event (above). A BC0 in the crossing where the counter stands at 3563 is on time,
and one in the crossing where the crossing reset ends is taken but never counted early.

Management settings and the start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller reads its settings in every management cycle, so a write acts in the cycle
after it, with these outcomes where it meets the start-up:

- A ``DIVIDER_SLIP`` write that changes a side takes that side down at once and clears its
  references and its rerun and correction counts. A start-up already running on the
  gearing clock finishes with its old count, and the next one, at least 64 management
  cycles later, uses the new count. A write with the side's current value changes nothing.
- A restart through ``CONTROL`` bit 0 takes the crossing, core and both frame domains down
  for at least 64 management cycles. The clocks stayed present, so the start-up then runs
  at once, without the 1 ms wait, and a running start-up on the gearing clock is finished
  first. BUSY is high and ``led[3]`` off until the trigger path runs again.
- A reference clear through ``CONTROL`` bit 1 drops a side's check in progress without a
  decision. Lanes not yet checked since their side's last start-up take their next training
  as the new reference, and lanes already checked take their first training after the
  side's next start-up.
- ``RERUN_LIMIT`` applies to the next decision of each side. A limit at or below a side's
  present count makes its next mismatch give up.
- ``RESYNC_SLOTS`` is written while no RESYNC is sent (``doc/clocks.rst``, Clock domain
  crossings).

Domain resets and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset, and every port takes one
in the first cycle after its reset ends. At the register bridge this works as follows.
The bridge sends a request only when the target domain's ready level, seen through two
flops in the Ethernet domain, is high. While it is low the word ends at once with status
2. The target end drops its ready level in the first cycle of the domain's reset. A request
whose toggle reaches the target end while the domain is in reset is answered there with
status 2 and is never executed. A request whose toggle the target end sees in the first
cycle after the reset is taken in that cycle and put on the host bus in the next. Status 2
therefore always means that the word was not executed.

A request that the target end has already put on its domain's host bus when the reset
comes is answered with status 6 (interrupted). The unit may or may not have carried it
out, but never later, and each access is carried out whole or not at all. A register then
holds its old or its new value, a counter was cleared or not, and a table entry holds its
old or its new contents. The SRAM ports keep this for their host writes too: a write whose
address has gone out gets its data on the pins two cycles later even when the core reset
starts in between, and a write that has not started by the first reset cycle does not
start. After a status 6 the host reads the register back or writes it again.

A domain without its clock never answers, and the word ends after 10 us with status 3.
The ready level is low from configuration until the domain first leaves its reset, so until
then a word ends at once with status 2.
The request stays pending until the domain's clock returns and the domain, which is then
in reset, answers it with status 2 or 6, which nobody receives. Until then every further
word for that domain waits up to 10 us for the channel and ends with status 3. The first
word sent after a reset has ended executes normally.

The other ports keep the same rule. A fast command is taken by the crossing domain when
its pin is sampled on the crossing clock edge at which the crossing reset ends, or later,
and dropped before that. The lane receivers hunt for the idle word only after their frame
reset and the next RESYNC. The Ethernet port's rule is in the next section.

Ethernet reset
~~~~~~~~~~~~~~

An Ethernet reset returns the MAC, the transmitter and the engine to idle. A frame being
received is dropped and counted in ``RX_DROPPED``, and so is a frame whose start frame
delimiter arrives during the reset. A frame whose delimiter follows the reset is received.
On the receive side the reset is the PHY receive domain's copy, which is asserted and
released two ``rgmii_rxc`` edges after the Ethernet units' copies (``doc/resets.rst``).
A frame being parsed is lost, and a frame being sent is cut off. Events that the packer had
already put into a frame that was not yet sent are lost and counted in ``EVENT_ERRORS``,
and an event cut in half is read to its end and dropped.

An MDIO access in progress is abandoned with MDC low and MDIO released, so the PHY sees a
frame cut short, and a read leaves a partial value in ``MDIO`` bits 15:0.

The register bridge is paused, not reset, so an access in flight is carried out at most
once in its domain and its answer is taken after the reset. The engine keeps the stored
reply of the last completed request, which the host's repeat then gets.

A request that is being executed when the reset comes is cut. The engine starts no further
access, finishes the reply without them and stores it as the reply of the request's
sequence number. The operation that was running ends with status 5 (cut) at the word that
was being executed or was next, with the index of that word. That word may have been
executed, or its access may still be carried out after the reply is stored, but always
before any access of a later request, because the bridge takes the next one only after
the answer has come. Every later operation of the request ends with status 5 at index 0
and was not started. The operations before the running one carry their own results. A cut
reply is not sent by itself. The host's repeat of the sequence number gets it, like any
other stored reply, and executes nothing.

For example, a write of 40 words cut while its sixth word is out gives the operation word
``0x2028002D``: count 40, index 5, status 5. Words 0 to 4 were written, word 5 may have
been, and words 6 to 39 were not. The host can write words 5 to 39 again under a new
sequence number, or the whole block, since a table write is repeat-safe (see Requests with
side effects).

Requests with side effects
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request whose words all only store or read values may run twice with the same effect as
once, so a host can send it again under a new sequence number after status 5 or 6. No read
in the address map has a side effect. The writes below do more than store their value, so
a second execution differs from one, and after status 5 or 6 on one of them the host must
read the state back before it decides.

==================================== ======================================================
Write                                Side effect of a second execution
==================================== ======================================================
readout counters 0x05000010 to       counts between the two writes are lost
0x05000015, ``BX_MISMATCH``,
``VALID_TRACK``
``INJECT_CONTROL`` with bit 0        play restarts at crossing 0 again
``SPY_CONTROL`` with bit 0           capture restarts, the first capture is lost
receiver ``ERRORS``, ``LOSSES``,     counts between the two writes are lost
``VALID``, ``TRAININGS``, output
lane ``SLIPS``, alignment FIFO
``UNDERFLOW``
management counters 0x10000010 to    counts between the two writes are lost
0x1000001B
management ``CONTROL``               a second restart of the trigger path, or a second
                                     clear of the bit-slip references after new ones were
                                     recorded
Ethernet counters 0x10000110 to      counts between the two writes are lost
0x10000117
``MDIO``                             a second PHY register access, which for a read can
                                     clear the PHY's latched status bits
``MAC_HIGH``, ``MAC_LOW``, ``IP``    none on the board, but the repeat of a request that
                                     changed the board address must go to the new address
==================================== ======================================================

The tables (regions 0x01 to 0x04), the injection buffer, the core registers other than
the counters and every other setting store values only. Rank table writes set all five copies at once, with the
same value each time, and no table is addressed through an auto-incrementing pointer, so
a block write run twice leaves the same contents. The host library (``host/tfhost.py``)
sends a cut request again under a new sequence number when every write in it is
repeat-safe, up to three times, and otherwise raises ``RequestCut`` with the reply.

Frames while a request executes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine takes the next frame only after the reply of the current request has been
sent. Frames that arrive in the meantime wait in the receive frame
FIFO of 4096 bytes and 15 frames and are then handled in their order of arrival. A frame that
finds the FIFO full is dropped and counted in ``RX_DROPPED``. A repeat of the request
being executed is answered with its stored reply once the request has finished, so the
host then receives the reply twice.

Counters cleared while counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a counter answers with status 0 and clears it, and a later read starts from
zero. A count that falls in the cycle of the write, or where the clear is registered in
the next cycle as well, is lost. It appears neither in a read made before the write nor
in the cleared counter.

==================================================== ==================================
Counters                                             Counts lost around a clear
==================================================== ==================================
readout counters (region 0x05)                       the core cycle of the write
``BX_MISMATCH``, ``VALID_TRACK``                     the core cycle two cycles after the
                                                     write reaches the core
Ethernet counters (0x10000110 to 0x10000117)         the write's Ethernet cycle and the
                                                     next
management counters, BC0 early and late              the write's management cycle and
                                                     the next
lane receiver counters, FIFO underflows, output      the write's cycle and the next, in
slips                                                the lane's own domain
==================================================== ==================================

Every counter saturates at its largest value.

Status and counters
-------------------

The specification's Monitoring counters section lists the counters of the reference. The
table gives the register of each, with ``l`` a lane number and the lane register
addresses of the section above.

===================== ==================================================== =========================
Counter               Register                                             Notes
===================== ==================================================== =========================
loss of lock          0x10000010 crossing clock (core PLL lock or edges),  16 bits, management
                      0x10000011 left lane PLL, 0x10000012 right lane
                      PLL, 0x10000013 Ethernet PLL
signal detect         receiver ``SIGNAL`` bit 0 (register 0x7)             status, transition in the
                                                                           last 80 frames
signal loss           receiver ``LOSSES`` (register 0x4)                   16 bits, falling edges of
                                                                           signal detect
FIFO occupancy        alignment FIFO ``STATUS`` 5:0 at the check, 13:8 at  status, core domain
                      the last crossing (0x06002000 + 0x10 l)
FIFO underflow        alignment FIFO ``UNDERFLOW`` (0x06002001 + 0x10 l)   16 bits, core domain
error word            receiver ``ERRORS`` (register 0x3)                   16 bits, frames with a
                                                                           parity error
PRBS error            receiver ``ERRORS`` in PRBS mode                     16 bits, failed bit checks,
                                                                           three per wrong bit
BX mismatch           ``BX_MISMATCH`` (0x00000020 + s, s the stub)         16 bits, core domain
BC0 early, BC0 late   0x10000018, 0x10000019                               16 bits, management
valid pattern         receiver ``VALID`` (register 0x5)                    per lane, data crossings
                                                                           with good parity and a
                                                                           nonzero word
valid track           ``VALID_TRACK`` (0x00000030 + k, k the candidate)    16 bits, core domain
===================== ==================================================== =========================

The other counters of the board are the bit-slip mismatches and start-ups of each side
(0x10000014 to 0x10000017), the trainings of each receiver (``TRAININGS``, register 0x6), the
output slips of each output lane, the readout counters and the Ethernet counters above.
The state of the clocks, the domain resets and the start-up is in the management
``STATUS`` register, the state of each lane in its receiver and alignment FIFO ``STATUS``,
and the readout state in ``QUEUE_STATUS`` and ``DERANDOMIZER_STATUS``.
