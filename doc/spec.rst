Overlap track finder specification
==================================

The track finder serves one 60-degree sector of the region where drift-tube (DT) and
cathode-strip (CSC) chambers overlap. Every bunch crossing it receives ten stubs on 26 LVDS
lanes, converts them to global phi and eta, extrapolates every stub to every other station,
compares the predictions with the stubs of this crossing and the previous one, chains the
matches into tracks, ranks them, cancels ghosts and sends the best three candidates on five
LVDS lanes. This document gives every data format and rule exactly enough to write the
bit-exact model from it. The clock plan is in ``doc/clocks.rst`` and the pins are in
``doc/pins.rst``. What is seen at the ports and registers is in ``doc/interface.rst``.

Numbers are unsigned unless a field is called signed, in which case it is two's complement.
``x[a:b]`` is a bit field with ``a`` the most significant bit. ``>>>`` is an arithmetic
(sign-preserving) right shift, which rounds toward minus infinity.

Stations and stubs
------------------

There are five stations and two stubs per station in every crossing. Stub index ``s`` runs
from 0 to 9, and stub ``s`` belongs to station ``s / 2`` (integer division) in slot ``s % 2``.

======= ========== ====== ======= ==============
Station Name       Stubs  Lanes   Stub format
======= ========== ====== ======= ==============
0       ME1        0, 1   0-5     CSC, 32 bits
1       ME2        2, 3   6-11    CSC, 32 bits
2       ME3        4, 5   12-17   CSC, 32 bits
3       MB1        6, 7   18-21   DT, 24 bits
4       MB2        8, 9   22-25   DT, 24 bits
======= ========== ====== ======= ==============

The station index doubles as the station order. Wherever this document says "inner" it
means the lower station index.

The CSC stub has the fields of the reference layout (Conceptual Design for SR/SP, SR/SP
inputs): half-strip (8), pattern (4), L/R bend (1), quality (3), wire group (7),
accelerator (1), CSC ID (4), BXN (2), valid (1) and one spare bit. The DT stub has phi (12,
signed), bend (5, signed), quality (3), BXN (2), sync/calibration (1) and second-muon flag
(1). A CSC stub is present when its valid bit is set, a DT stub when its quality is not zero.

Lane words
----------

Every lane carries one 14-bit word per crossing, sent as two 7-bit frames at 80.16 MHz.
Frame 1 goes first. Each frame is six data bits followed by one parity bit, sent most
significant bit first, so the 7-bit frame value is ``{data[5:0], parity}`` with ``data[5]``
first on the wire. Frame 1 has odd parity and frame 2 even parity, counted over all seven
bits. A lane held high or low therefore fails one of its two frames in every crossing.

The 12 data bits of a lane in one crossing form the lane word ``w[11:0]``, with frame 1
carrying ``w[11:6]`` and frame 2 carrying ``w[5:0]``.

A CSC stub ``s`` (0 to 5) uses lanes ``3s``, ``3s+1`` and ``3s+2``. Their frame 1 halves
form the 18-bit field ``f1[17:0]``, lane ``3s`` in ``f1[17:12]``, lane ``3s+1`` in
``f1[11:6]`` and lane ``3s+2`` in ``f1[5:0]``. Frame 2 forms ``f2[17:0]`` the same way. All
that the local lookup needs is in frame 1.

=============== ============ ============
Field           Frame 1 bits Frame 2 bits
=============== ============ ============
half-strip      f1[17:10]
pattern         f1[9:6]
L/R bend        f1[5]
quality         f1[4:2]
wire group                   f2[17:11]
accelerator                  f2[10]
CSC ID                       f2[9:6]
BXN                          f2[5:4]
valid                        f2[3]
spare (zero)    f1[1:0]      f2[2:0]
=============== ============ ============

A DT stub ``d`` (0 to 3, stub index ``6 + d``) uses lanes ``18 + 2d`` and ``19 + 2d``. The
first lane carries ``g[23:12]`` and the second ``g[11:0]``, each as its lane word.

================ ========= ==========================
Field            Bits      Sent in
================ ========= ==========================
phi (signed)     g[23:12]  first lane, frames 1 and 2
bend (signed)    g[11:7]   second lane, frame 1
quality          g[6:4]    second lane, frames 1 and 2
BXN              g[3:2]    second lane, frame 2
sync/calibration g[1]      second lane, frame 2
second muon      g[0]      second lane, frame 2
================ ========= ==========================

Lane errors
~~~~~~~~~~~

A lane is in error in a crossing when either frame fails its parity, or when the lane is
not up (not trained, or its link ID did not match). A CSC stub with any of its three lanes in
error has its valid bit cleared, and a DT stub with either lane in error has its quality
cleared, before the stub reaches the converters. The error bit of the output word is set in
a crossing in which any lane whose bit is set in the register ``LANE_ENABLE`` is in error.
All lanes are enabled after configuration. A disabled lane still clears its stub when it is
in error.

Idle and link ID words
~~~~~~~~~~~~~~~~~~~~~~

After a resync every sender transmits the idle word for 128 crossings, then one link ID word,
then data. The idle word is frame 1 ``1101000`` and frame 2 ``0010111`` (data ``110100``
with odd parity and ``001011`` with even parity). The two frames differ, so the frame order
is found from idle. No rotation of the 14-bit idle sequence other than a whole frame places
either idle frame on a frame boundary, so the bit slip is unique. The idle word is not the
word of an empty stub (``0000001``, ``0000000``).

The link ID word carries the board number (1 to 60) in ``w[11:6]`` and the link number (0 to
31) in ``w[5:0]``, with the parity rule of data. Output lanes send the same idle and ID words,
with the track finder's board number and the output lane number.

Conversion
----------

Each stub is converted to a common record.

=========== ====== =====================================================
Field       Bits   Meaning
=========== ====== =====================================================
present     1      valid CSC stub or nonzero DT quality, after lane errors
phi         12     global phi, 0 to 4095 across the sector
eta         6      global eta code
bend        6      signed bend
quality     3      stub quality
coarse eta  2      coarse eta for the window index
=========== ====== =====================================================

A stub that is not present converts to a record with every field zero.

CSC stubs
~~~~~~~~~

Each CSC stub has its own local table of 8K x 16, addressed by ``{half-strip, pattern,
L/R bend}`` (13 bits). An entry holds local phi in bits 15:6 and the signed local bend in
bits 5:0. The station's SRAM of 512K x 18 is then addressed by ``{wire group[6:2], CSC ID,
local phi}`` (19 bits) and holds global phi in bits 17:6 and eta in bits 5:0. Both stubs of
a station read the same SRAM. The record takes phi and eta from the SRAM, bend from the local
table, quality from the stub and coarse eta from ``wire group[6:5]``.

DT stubs
~~~~~~~~

DT stubs are converted with constants of their station (registers ``DT_PHI_SCALE``,
``DT_PHI_OFFSET``, ``DT_BEND_SCALE``, ``DT_ETA`` and ``DT_COARSE_ETA``):

- ``phi = clamp(((dt_phi * DT_PHI_SCALE) >>> 10) + DT_PHI_OFFSET, 0, 4095)``, with
  ``dt_phi`` signed 12 bits, the scale unsigned 12 bits and the offset unsigned 12 bits;
- ``bend = clamp((dt_bend * DT_BEND_SCALE) >>> 4, -32, 31)``, with ``dt_bend`` signed 5 bits
  and the scale unsigned 6 bits;
- ``eta = DT_ETA`` (6 bits), ``coarse eta = DT_COARSE_ETA`` (2 bits), quality from the stub.

Extrapolation and matching
--------------------------

For every source stub ``s`` and every other station ``t`` there is one window pair ``p``.
The other stations of ``s`` are taken in increasing station order and numbered ``k = 0..3``,
and ``p = 4s + k``, which gives 40 pairs. Pair ``p`` has its own window table of 1K x 18. The
9-bit window index of a source stub is ``{coarse eta[1:0], bend[5:1], quality[2:1]}``. The
phi entry is at ``index`` and the eta entry at ``512 + index``.

======== ========= ==========================================
Entry    Bits      Field
======== ========= ==========================================
phi      17:8      slope, signed
phi      7:0       phi half-width
eta      17:12     eta offset, signed
eta      11:6      eta base half-width
eta      5:0       eta bend term
======== ========= ==========================================

The source stub predicts the target station's coordinates and windows:

- ``phi_pred = phi_src + ((slope * bend_src) >>> 3)``;
- ``eta_pred = eta_src + eta_offset``;
- ``eta_halfwidth = base + ((bend_term * |bend_src|) >> 4)``.

The comparison cell of the pair and a target stub ``b`` of station ``t`` accepts when both
stubs are present, ``|phi_b - phi_pred| <= phi_halfwidth`` and ``|eta_b - eta_pred| <=
eta_halfwidth``. All arithmetic is exact (no wrap), so the differences are computed at full
width. Every pair has four cells, against station ``t``'s two stubs of this crossing and its
two stubs of the previous crossing. ``accept(a, b)`` below means the cell of source ``a``
against target ``b``. DT stubs carry no eta of their own, so their eta is the station
constant and the window tables of DT sources and targets are set to cover the station's eta
range.

Two stubs ``a`` and ``b`` of this crossing match when ``accept(a, b)`` and ``accept(b, a)``.
A stub ``a`` of this crossing matches a stub ``b`` of the previous crossing when
``accept(a, b)``. The previous crossing's stubs are the converted records of the crossing
before, so after a resync, or in the first crossing after the pipeline starts, they are all
absent.

Tracks
------

Every stub of this crossing anchors one chain. A chain has one selection per station, which
is either empty or one stub. The anchor's own station selects the anchor. Every other station
``t`` selects the first stub in the order this-crossing slot 0, this-crossing slot 1,
previous-crossing slot 0, previous-crossing slot 1 that matches the anchor. This is the full
chain. The current chain is built the same way from this-crossing stubs only. Both chains
are ranked.

Rank
~~~~

The station pattern of a chain is a 5-bit mask with bit ``t`` set when station ``t`` has a
selection. A chain with fewer than two stations, or whose anchor is absent, has rank 0 and
is no track. Otherwise the rank index is ``{pattern[4:0], dphi_code[4:0], eta_bit}``:

- the two innermost selected stations ``i < j`` give ``dphi = phi_j - phi_i`` (signed);
- ``dphi_code = {dphi < 0, min(|dphi| >> 4, 15)[3:0]}``;
- ``eta_bit`` is ``coarse eta[1]`` of the innermost selected CSC stub, or 0 if the chain has
  no CSC stub.

The rank table (2K x 9) holds the rank in bits 6:0 and the sign in bit 7. Bit 8 is reserved
and ignored. A rank of 0 from the table means no track.

Sent stubs
~~~~~~~~~~

Every stub of the previous crossing carries the number (1 to 3) of the candidate that it went
out in, or 0. Ghost cancellation leaves no two surviving tracks with a common stub, so a stub
has at most one owner. Only stubs of the crossing just processed keep their owners for the
next crossing.

The chosen chain of an anchor is its full chain, unless the full chain selects a
previous-crossing stub that went out, in which case the current chain is chosen. A sent stub
therefore never reaches a second candidate, and a new muon does not lose its own stubs to an
old muon's stub (review case R9).

A chosen track is vetoed, and drops out before ghost cancellation, when for some candidate
``c`` of the previous crossing the anchor matches (``accept(anchor, b)``) two or more of the
previous-crossing stubs that went out in ``c``. This catches a muon whose stubs were split two
and two over two crossings, whose second half shares no stub with the first but matches it.

Ghost cancellation and sort
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two tracks are ghosts of each other when they select the same stub at some station (the
same crossing and slot). Track ``i`` is cancelled when some other unvetoed track ``j`` with a
nonzero rank shares a stub with it and has a higher rank, or the same rank and ``j < i``. The test is
made in one pass over all pairs of chosen, unvetoed tracks, so a track cancelled by one
track still cancels another. The sort then picks the three tracks with the highest rank
that are not cancelled, the lower anchor index first at equal rank.

A candidate takes its rank and sign from the rank table. Its phi is ``phi[11:7]`` and its
eta ``eta[5:1]`` of the innermost selected CSC stub, or of the innermost selected DT stub
when the track has no CSC stub. An empty candidate is all zero.

Output word
-----------

The five output lanes carry the 60-bit output word of each crossing. Frame 1 carries
``word[59:30]`` and frame 2 ``word[29:0]``, and lane ``l`` carries bits ``[29-6l : 24-6l]``
of its frame's half. Ranks, signs, BXN and the error bit go first, so the downstream sorter
can start on frame 1.

===================== ===================== ======================================
Field                 Bits                  Meaning
===================== ===================== ======================================
rank 0, 1, 2          59:53, 52:46, 45:39   candidate rank, best first
sign 0, 1, 2          38, 37, 36            candidate sign
BXN                   35:34                 crossing number, two LSBs
error                 33                    a lane in error in this crossing
spare                 32:30                 zero
phi 0, eta 0          29:25, 24:20          candidate 0
phi 1, eta 1          19:15, 14:10          candidate 1
phi 2, eta 2          9:5, 4:0              candidate 2
===================== ===================== ======================================

Each candidate is thus the 19 bits of the reference (Conceptual Design for SR/SP, SR/SP
outputs): phi 5, eta 5, rank 7, sign 1 and a spare bit. The BXN of a crossing is the two
least significant bits of the track finder's own BX counter when that crossing's frame 1 is
released from the alignment FIFOs, plus the register ``BXN_OFFSET``, modulo 4.

Tables
------

============== ====== =============== ====== ===================================
Table          Copies Depth x width   Where  Contents
============== ====== =============== ====== ===================================
local          6      8K x 16         EBR    local phi, local bend
global         3      512K x 18       SRAM   global phi, eta
window         40     1K x 18         EBR    slope, half-widths, eta terms
rank           10     2K x 9          EBR    rank and sign, one copy per anchor
============== ====== =============== ====== ===================================

Each anchor has its own copy of the rank table, so that its full and current chains are
looked up on the copy's two ports in the same cycle. A host write goes to all ten copies at
once, and a host read returns the copy that it addresses. The host addresses of every table
and register are in ``doc/interface.rst``. Tables survive every reset.

Fast commands and counters of time
----------------------------------

The fast commands BC0, RESYNC, L1A and EC0 arrive as levels on four pins, each held for one
crossing, and are captured on the crossing clock. BUSY goes out on a fifth pin.

- **BC0** sets the BX counter to 0. The counter counts crossings from 0 to 3563 and wraps.
  A BC0 that arrives while the counter is not at 3563 is counted as BC0 early. A wrap
  without a BC0, once a BC0 has been seen since the last resync, is counted as BC0 late.
- **EC0** clears the event counter (24 bits) that numbers the L1As.
- **RESYNC** restarts the whole trigger path. The lane receivers hunt for the idle word
  again, the alignment FIFOs restart, the core pipeline runs empty (``in_run`` low) until the
  release, the previous-crossing stubs and sent-stub owners are cleared, the L1 pipeline and
  the L1A queue are emptied, an unfinished event is dropped, and the output lanes restart
  their 128 crossings of idle and the ID word. Complete events in the derandomizer still go
  out. The BX and event counters are not changed.
- **L1A** requests the readout of the crossings around the L1A crossing (see Readout). An L1A
  that arrives between a RESYNC and the release gives an event with no crossings and the
  no-data flag set, so that the event count stays in step with the central DAQ.

Every stub carries two BXN bits. A present stub whose BXN differs from the BXN of its
crossing is counted in its lane group's BX mismatch counter. The comparison does not change
the trigger path.

Resets
------

Each clock domain has its own reset from the clock and reset controller, which runs on the
free-running 25 MHz management clock. A reset request is held at once, even while its
domain's clock is stopped, and the reset is asserted and released synchronously to that clock
(``doc/resets.rst``). A domain reset clears the state of its
domain (pipelines, state machines, FIFO pointers) and never the settings or the tables, which
keep their values until the device is configured again.

============ ================================ ===================================================
Domain       Reset when                        What a reset of this domain alone does
============ ================================ ===================================================
management   configuration only                everything starts again
crossing     crossing clock lost               BX counter and fast command capture restart; BC0
                                               late is not counted until the next BC0
left frame   left lane PLL unlocked            CSC lane receivers hunt again; their FIFOs restart
right frame  right lane PLL unlocked           DT receivers and output lanes restart, outputs send
                                               idle until the next RESYNC while the right edge
                                               clock runs
core         crossing clock lost               pipeline empty until the release after the next
                                               RESYNC; a host access in progress ends with
                                               status 6, done whole or not at all
Ethernet     Ethernet PLL unlocked             MAC and protocol engine return to idle; a request
                                               being executed is cut and its stored reply says
                                               where (status 5)
============ ================================ ===================================================

No port takes a transfer while the logic behind it is in reset, and each takes one from the
first cycle after its reset ends: a fast command sampled on the crossing clock edge at
which the crossing reset ends, a register request that the bridge's target end sees in the
first cycle after its domain's reset, a frame whose start frame delimiter comes after the
Ethernet reset. Within a domain, a unit may take its reset through a register of its own,
which is set together with the domain reset and released one cycle after it, in the same
cycle for every unit of the domain (``doc/resets.rst``).

Losing the crossing clock (its PLL unlocked, or no edge seen by the management clock for
1 us) resets the crossing, frame and core domains and counts a loss of lock. Ethernet,
registers and counters keep running on the Ethernet PLL and the management clock. When the
locks return and stay for 1 ms, the controller restarts each side's edge clock and divider
(the ECLKSYNCB stop and the CLKDIVF reset), releases the domains in the order frame, core,
crossing, and the next RESYNC aligns everything again without reconfiguration.

The divider of each side restarts on the same edge-clock cycle of the crossing after every
lock, because its start-up strobe is retimed by the 40.08 MHz output of that side's lane PLL.
The bit slip and frame order that each side's lanes train to are compared with those recorded
at the first lock after configuration. A mismatch reruns the start-up and is counted (review
R2).

Latency
-------

Latency is counted at the pins, from the start of the first bit of the latest input lane's
word for a crossing to the start of the first bit of the output word for the same crossing.
The limit of 9 crossings is 27 core cycles (224.55 ns). It must hold at every arrival phase
of the latest lane and be the same after every resync and every relock.

The periods that set the steps are the core cycle T = 8.317 ns (120.24 MHz), the frame
F = 1.5 T = 12.475 ns (80.16 MHz), the bit B = F / 7 = 1.782 ns and the edge-clock cycle
E = 2 B = 3.564 ns (280.56 MHz). A crossing is 3 T = 2 F = 7 E. The frame clock of the divide
by 3.5 is high for 4 bits and low for 3, so a path from its rising to its falling edge has
7.13 ns and one from its falling to its rising edge 5.35 ns.

Settings found at commissioning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three settings fix the latency. They are host registers kept through every reset, and the
host library's commissioning function finds them from what the lanes report.

================= ============ ================================================================
Setting           Range        Meaning
================= ============ ================================================================
``DIVIDER_SLIP``  0 to 6, per  After every start-up of a side's edge clock and divider, the
                  side         side's CLKDIVF ``ALIGNWD`` is pulsed this many times. Each pulse
                               delays the side's frame clock by one edge-clock cycle E, so the
                               frame grid can sit on any of the seven edge cycles of a crossing.
``RELEASE``       core cycles  Core cycle, counted from the core resync, of slot 0 of the first
                               data crossing.
``OUTPUT_START``  frames       Right frame, counted from the right resync, of the first data
                               frame on the output lanes.
================= ============ ================================================================

A lane's word ends at a time set by its cable. The IDDR71B presents the word at the first
frame clock edge after the word's last bit, so the word waits up to 6 bits for that edge (the
gearbox wait). Stepping ``DIVIDER_SLIP`` by one moves the frame edges by 2 bits, so over the
seven settings the gearbox wait of any one lane takes each value from 0 to 6 bits once. The
receiver's trained slip s (IDDR71B ``ALIGNWD`` pulses, 2 bits each) takes its word 2s mod 7
bits earlier from the stream, so that word ended 2s mod 7 bits before the frame edge that
presented it.

We run each side's latest lane with a gearbox wait of 1 bit. A retraining that samples it one
bit earlier or later then keeps it on the same frame edge. With a wait of 0 a one-bit later
sample would wait a whole frame, which no margin of less than a core cycle covers.

The commissioning function works as follows:

1. Start both sides with ``DIVIDER_SLIP`` 0, resync, and read every lane's ``ARRIVAL`` (frame
   of its link ID after the side's resync) and slip. Each lane's word end in bits on its
   side's grid is 7 ``ARRIVAL`` - (2s mod 7). This gives the latest lane of each side.
2. For each side take k, the setting that gives the side's latest lane a gearbox wait of 0.
   The operating setting is k + 4 (mod 7), a wait of 1 bit, because four steps move the grid
   by 8 bits, one bit more than a frame.
3. Set each side to k + 1 (a wait of 2 bits, one bit later than in operation) and find the
   lowest ``RELEASE`` for which the check of the ID crossing passes on every lane (no link
   error, every occupancy in its window).
4. Set each side to k + 4, keep that ``RELEASE``, resync and check the ID crossing again. The
   latest lane's frame 2 entry is then written at least one bit (1.78 ns) plus the FIFO's own
   write-to-read delay before slot 1 reads it. A failure here is reported, not retried.
5. Find ``OUTPUT_START`` as the lowest frame without the output start error.

Every setting change restarts the side's edge clock and divider through the sequence that
the reset controller runs after a relock. A new setting moves the frame grid, so the lanes
train again and take new slips, and the start-up check takes the slips of the first lock after
the change as its new reference.

After every start-up, the divider's start edge is confirmed from the data. The start-up strobe
reaches the CLKDIVF reset and the ECLKSYNCB stop through fabric routing that no timing run
bounds, so a relock could start the divider one edge cycle off. The side therefore records the
slip of its latest lane as the reference at commissioning, and after each later start-up and
training it compares that lane's slip with the reference and pulses ``ALIGNWD`` until they
match, before the lanes are taken up. The cable's data phase, not the strobe's routing, then
sets the frame grid.

Each side's RESYNC is held as a level for a whole crossing and sampled by the side's frame
clock at the frame edge farther from its change, chosen per ``DIVIDER_SLIP``, so it is taken in
the same frame after every resync with at least 6.2 ns to spare.

Latency at the worst phase
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows one crossing of the latest lane through the design at the worst arrival
phase, with the settings above. Rows marked *assumed* are device behaviour or board figures
that no run of the flow can confirm. The IOLOGIC model of nextpnr gives no gearbox latency, so
the gearbox rows are taken at the slowest value that lies on the bit grid. The core rows are
register stages, each of which must meet the core clock in the full-size place and route.

============================================================== ========== =============
Step                                                           Worst, ns  Core cycles
============================================================== ========== =============
Input buffer to the IOLOGIC (*assumed*)                        0.50
Frame 1 to the middle of its last bit                          11.58
DELAYF setting, the lowest centred tap, under one bit          1.78
Gearbox wait, 1 bit by ``DIVIDER_SLIP``                        1.78
Word to the IDDR71B outputs, 7 bits (*assumed*)                12.48
Alignment FIFO write at the falling frame edge                 7.13
FIFO write to read, LUT RAM and route (*assumed* until routed) 1.00
Frame 2 is written F after frame 1 but read T after it         4.16
Commissioned margin, one bit                                   1.78
Wait for the core cycle grid                                   8.32
Input side, to the start of slot 0                             50.51      6.07
Local table read (frame 1 to the local phi at the SRAM port)              2
Second stub's SRAM slot                                                   1
SRAM round trip, address register to the record register                  5
Window edges plus source coordinates                                      1
Comparison                                                                1
Chain selection                                                           1
Innermost phi and rank index                                              1
Rank table read, full and current chains together                         2
Choice and veto                                                           1
Ghost cancellation                                                        1
Sort, written straight into the output FIFO                               1
Core, slot 0 to the output FIFO write                          141.38     17
Output tag check at the falling edge, 3 bits before the read   5.35
Wait for the output frame                                      12.48
ODDR71B, one frame and half a bit (*assumed*)                  13.37
Output buffer (*assumed*)                                      1.00
Output side, FIFO write to the first bit at the pin            32.20      3.87
Total                                                          224.09     26.94
============================================================== ========== =============

The grid waits of the input and output sides depend on the latest lane's phase together,
because the release cycle's place in the crossing moves the output FIFO write against the right
frame grid. Their sum never exceeds T + F = 20.8 ns, as the table counts. Worked over the
latest lane's phase in 0.05 ns steps, for any phase of the core and right frame grids against
the crossing, the total stays at or below the table's. The table leaves 0.46 ns below the limit.
The four assumed rows carry 27.35 ns between them, and a run that measures them replaces them.

Where the design stands
~~~~~~~~~~~~~~~~~~~~~~~

The core rows of the table are built: 17 cycles from slot 0 to the output FIFO write. The
divider slip, the grid correction and the training in the eye around half a bit are built.
Commissioned with the divider slips by the host library, the pin-level sweep gives 24.19 to
26.02 core cycles, within the limit at every phase and the same after every resync, and every
relock at the seven start edges keeps its latency (``runs/top-pins.md``, sixth run). The sweep
has no routed delays, and the routed frame-to-core crossing (up to 3.22 ns in
``runs/full-pnr.md``, seventh run) is longer than the 1.0 ns of the FIFO row above. A lane that
keeps the side of its last training can settle up to 83 taps (about 2.1 ns) into the DELAYF,
beyond the one bit that the DELAYF row assumes.

Changes against the previous build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous build took 27.85 to 30.69 core cycles at the pins in simulation, with 5.42 to
7.30 cycles on the input side, 20 in the core and 3.21 to 3.71 on the output side. These parts
were measured in different runs and do not add up to the totals of any one run. The
simulation models take the gearbox rows shorter and the buffers as ideal, so the planned output
side (3.87 cycles) is longer than the one measured. The plan takes its cycles from:

================================================================== =========== =========================
Change                                                             Saved       Cost
================================================================== =========== =========================
``DIVIDER_SLIP`` removes the gearbox wait of up to 6 bits, and a   up to 1.86  a start-up step and one
margin of one bit replaces the rule "one core cycle above the                  register per side
lowest passing release"
Training settles in the eye around half a bit                      0.17        none
Ten rank table copies, one per anchor, so the full and current     1           five more block RAMs
chains are looked up in the same cycle                                         (10 of 208)
The SRAM read data goes from the capture register straight into    1           the capture-to-core path
the record register                                                            carries the record mux
The sort writes the output FIFO's LUT RAM directly, without the    1           the sort's last stage
output word register                                                           drives five LUT RAMs
================================================================== =========== =========================

Paths that the plan creates or relies on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DIVIDER_SLIP`` moves each frame clock against the core clock while the board runs, so no
static timing run can check the frame-to-core and core-to-frame paths as synchronous paths.
They are bounded crossings, listed with the limit that the routed design must meet.

================================================ =============== ===============================
Path                                             Limit           Check
================================================ =============== ===============================
IDDR71B outputs to the falling-edge FIFO write   7.13 ns (F/2 =  nextpnr, frame clocks
registers, with no logic but data inputs         6.24 ns timed)
SRAM capture register to the record register     T - 2.079 =     routed crossing table
                                                 6.24 ns
Sort's last stage to the output FIFO LUT RAM     T               nextpnr, core clock
Alignment FIFO entry and pointer, frame to core  commissioned    ID-crossing check at every
                                                 margin, 1 bit   resync
Output FIFO entry, core to right frame           tag check, 5.35 output start error and slip
                                                 ns before read  counter
Output FIFO read to the ODDR71B                  F               nextpnr, right frame clock
Output tag check to the ODDR71B data, falling    5.35 ns (6.24   falling-to-rising path of the
to rising edge of the right frame clock          ns timed)       right frame clock in the
                                                                 routed report
Start-up strobe to CLKDIVF and ECLKSYNCB         not bounded     start edge confirmed from the
                                                                 latest lane's slip
RESYNC level into each frame domain              F/2 less spread sampled at the farther edge
================================================ =============== ===============================

Clock domain crossings
----------------------

=================== ============= =========================================================
From                To            Method
=================== ============= =========================================================
left, right frame   core          per-lane dual-clock FIFO with Gray pointers, read from the
                                  release on a fixed cadence without looking at flags
core                right frame   output FIFO of the same kind, read from a fixed frame
crossing            core          fast commands and BX counter held for a crossing and
                                  sampled on a fixed core slot, routed delay below one core
                                  period
SRAM capture        core          same frequency and fixed phase, routed delay bounded
core, frame         Ethernet      register bridge with request and acknowledge toggles
core                Ethernet      derandomizer pointers by request and acknowledge of a held
                                  pointer
Ethernet receive    Ethernet      dual-clock frame FIFO with Gray pointers
any                 management    two-flop synchronizers for levels, toggle synchronizers
                                  for counted events
=================== ============= =========================================================

All frame, core and crossing clocks come from one reference, so the FIFO occupancies are
fixed after the release and the latency depends on cable length and the settings only.

The derandomizer's write pointer moves by a whole event at a time. It is therefore never
sent across as a Gray code, where several bits would change at once. The core holds the
pointer of the last complete event in a register, flips a request toggle, and changes the
register again only after the acknowledge has come back. The Ethernet side takes the
pointer two cycles after it sees the toggle, when it has been stable for at least two of its
own cycles. The read pointer goes back the same way.

Inside the Ethernet domain the derandomizer sends the words of complete events to the event
packer, one per cycle at most, into a landing buffer of eight words. It holds eight credits,
spends one per word and gets one back three cycles after the packer takes a word from the
buffer, so the buffer never overflows. A word counts as read, and its room in the
derandomizer is freed, when it is sent. Neither side is reset.

Register bridge
~~~~~~~~~~~~~~~

The Ethernet side starts a request by writing the address, data and direction into the
request registers and flipping the request toggle. The core (or frame) side executes the
request in its next free cycle and flips the acknowledge toggle, with the read data and a
status. The Ethernet side starts a new request only when the synchronized acknowledge equals
its request toggle and the target's synchronized ready level is high.

The pending request (request toggle, payload, sequence number and the stored reply) is kept
outside the Ethernet domain's reset, so that an Ethernet reset never looks like a new request.
The reply of a request that was in flight during an Ethernet reset is stored when its
acknowledge arrives, and the host's repeat of that sequence number gets it without a second
execution. While the target domain is in reset its side
follows the request toggle with the acknowledge and returns the in-reset status, so a request
is never executed after the target leaves reset and never reported as done when it was not.
A request that the target has already passed to its unit when the reset comes is answered
with the interrupted status, because the unit may have carried it out. Each access is
carried out whole or not at all, SRAM host writes included.
A request to a domain without its clock ends by time-out after 10 us with the no-clock
status. The target domain is reset when its clock returns, so the pending toggle is then
answered with the in-reset status and dropped. A domain reset therefore lasts at least 16
cycles of its clock, longer than the ready level and the toggles take through their
synchronizers, or the pending toggle could reach the target after its reset and be executed.

These rules are model-checked (``formal/bridge.m``, run by ``make formal``) with three requests,
two resets of each side and two clock losses. The model found both hazards above, an
execution after an Ethernet reset had discarded the pending reply and an execution after a
time-out when the reset ended before the toggle was seen. It takes the target's access to
its unit as a step of its own, so that a reset can come between the access and the answer,
and it lets an Ethernet reset cut the engine's wait while the bridge goes on waiting. It
checks that a request is executed at most once, that status 2 means not executed, that
nothing is executed after its outcome was reported, and that requests are executed in the
order they were issued. It leaves out the data path, the sequence-number comparison of the
UDP engine and the actual synchronizer depths.

Readout
-------

The L1 pipeline keeps every crossing for 512 crossings: the raw lane data of the ten stubs
(32 bits per CSC stub and 24 per DT stub, after lane-error clearing), the error bit of each
stub and the output word. On an L1A the event builder takes ``READOUT_CROSSINGS`` (1 to 7)
crossings centred on the L1A crossing minus ``L1A_LATENCY`` crossings, earliest first, and
writes one event in 16-bit words into the derandomizer of 4096 words. The format follows the
SR/SP DAQ data format (SR/SP Project Overview, Full CSC Track-Finder DAQ data format), with
the front and SP blocks merged into one block per crossing. For an even count the window has
one crossing more after its centre than before it.

===== ================ ============================================================
Word  Name             Bits
===== ================ ============================================================
H0    configuration    15:12 ``1111``, 11:8 format version 1, 5 no-data, 4 overflow,
                       3 zero suppression, 2:0 number of crossings
H1    BX               15:12 ``1111``, 11:0 BX counter of the L1A
H2    event LSB        15:12 ``1111``, 11:0 event counter 11:0
H3    event MSB        15:12 ``1111``, 11:0 event counter 23:12
B0    valid pattern    15:13 candidate present 2..0, 12 error bit, 11:10 BXN, 9:0 stub
                       present 9..0
B1    stub errors      15:10 zero, 9:0 stub with a lane in error
S     stub, two words  CSC: {half-strip, pattern, L/R bend, quality}, then {wire group,
                       accelerator, CSC ID, BXN, valid, spare}; DT: {0000, phi}, then
                       {0000, bend, quality, BXN, sync, second muon}
T     candidate, two   {number 15:14, rank 13:7, sign 6, zero 5:0}, then {zero 15:10,
      words            phi 9:5, eta 4:0}. The number is 1 to 3 for candidates 0 to 2
E0    trailer          15:12 ``1110``, 11:0 number of words in the event, E0 included
===== ================ ============================================================

Each crossing gives B0, B1, the two words of every present stub in stub order and the two
words of every nonzero candidate. With zero suppression off, every stub and candidate is
written. A full seven-crossing event has 4 + 7 x (2 + 20 + 6) + 1 = 201 words (402 bytes),
so 100 kHz of full events is 40.2 MB/s, a third of the gigabit link.

BUSY
~~~~

Every accepted L1A reserves 201 words in the derandomizer at once, before its event is
written. BUSY is high while the derandomizer's free words minus the reserved words are fewer
than four full events (804 words). This leaves room for L1As already on their way when BUSY
rises. An L1A that finds less than one full event of unreserved room reserves five words and
gives an event of header and trailer with the overflow flag, and is counted. L1As wait in a
queue of eight. A queue overflow is counted and gives an overflow event when room returns.
BUSY is also high while more than four L1As wait in the queue, while a missed L1A waits for
room, and while the core is in reset or the trigger path is not running. The crossing domain
leaves its reset after the core, and no L1A is taken before it does, so after a core reset
BUSY stays high until the BX counter reaches the core with a value other than 0.

Trigger rules
~~~~~~~~~~~~~

The reference documents give no trigger rules, so the specification sets the ones that the
readout is sized for. The trigger source must keep all of them, counting crossings at the
fast command pins:

- at most one L1A in any 3 consecutive crossings;
- at most two L1As in any 25 consecutive crossings, three in any 100 and four in any 240;
- no L1A in a crossing that starts more than 200 crossings (5 us) after BUSY rose at the
  pin, until BUSY falls again.

The BUSY margins rest on these rules. Take any L1A and the last moment before it at which
the readout held BUSY low, which means at least four full events of unreserved room and at
most four queued L1As. BUSY reaches the pin at most 160 ns (6.4 crossings) after the readout
changes it, and an L1A reserves its room seven core cycles (2.3 crossings) after the
crossing edge that samples it, six to reach the core and one in the L1A stage. Every L1A
that reserved room from that moment up to the one we took was therefore sent within a span
of less than 210 crossings, which holds at most four L1As. They fit into the four full
events of room and the four free queue entries, so a trigger source that keeps these rules
never causes an overflow event or a missed L1A. The minimum spacing is also what the L1A
queue needs, because it judges room from registers of the cycle before.

Host port
---------

The host reaches registers, tables and readout over UDP on the gigabit port. The board
answers ARP and ICMP echo for its IPv4 address. Register requests go to UDP port 50001 and
events are sent from port 50002 to the address and port in the registers. Every word is
32 bits, big-endian.

A request is a header word ``{0x5446, sequence[15:0]}`` followed by operations. An operation
is a word ``{opcode[3:0], count[11:0], zero[15:0]}`` and a start address word, followed by
``count`` data words for writes. Opcode 1 reads ``count`` consecutive words, and opcode 2
writes them. The reply has the same header and, for each operation, the operation word with
its status in bits 15:0, the address and, for reads, the data. A request and its reply fit in
one frame, which limits a request to 360 data words.

=========== ==========================================================================
Status      Meaning
=========== ==========================================================================
0           done
1           no such address, not executed
2           target domain in reset, not executed
3           target clock absent (time-out), the word is never executed after it
4           malformed request, nothing executed
5           cut by an Ethernet reset, the word may have been executed
6           target domain reset during the access, the word may have been executed
=========== ==========================================================================

Only one request is outstanding. A request whose sequence number equals the last one
executed is not executed again, and its stored reply is sent again. Any other sequence
number is executed. The host library retries after 100 ms with the same number.

An Ethernet reset that comes while a request is executed cuts it. No further access is
started, and the reply is completed and stored under the request's sequence number, so a
repeat executes nothing. The running operation ends with status 5 at the word that was out
or next, and the later operations end with status 5 at their first word, not started. The
failed word of an operation is given by its index in the reply's operation word (see
``doc/interface.rst``, Execution). ``doc/interface.rst`` lists the writes whose second
execution differs from one. A request without them may be sent again under a new number,
which the host library does.

Events go out in UDP frames of ``{0x5445, frame sequence[15:0]}`` followed by one or more
complete events in 16-bit words. A frame is sent when it is full or when neither the
derandomizer nor the packer's landing buffer holds a further word of a complete event.

Monitoring counters
-------------------

The counters follow the monitorables of the reference (EMU CSC Trigger optical links,
section V). Every counter is 16 bits, saturates, and is cleared by a write to it. Counters are
kept out of every domain reset. The lane counters stay in their own clock domain and can be
read only while that clock runs.

======================= ========= ===================================================
Counter                 Per       Counts
======================= ========= ===================================================
loss of lock            PLL       lock falling edges
signal detect           lane      status bit: transitions seen in the last 1 us
signal loss             lane      signal-detect falling edges
FIFO occupancy          lane      status: alignment FIFO words at release
FIFO underflow          lane      reads of an empty alignment FIFO
error word              lane      frames with a parity error
PRBS error              lane      bit errors in PRBS-7 mode
BX mismatch             stub      present stubs with a BXN other than their crossing's
BC0 early, BC0 late     board     see Fast commands
valid pattern           stub      present stubs
valid track             candidate nonzero candidates
======================= ========= ===================================================
