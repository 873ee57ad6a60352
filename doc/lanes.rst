Lane I/O
========

The lane I/O takes the 26 input lanes from their pins to the core's aligned inputs
(``in_run``, ``in_slot``, ``in_frame``, ``in_lane_up``, ``in_bxn``) and takes the core's
output word to the five output lanes. It is ``rtl/lanes/tf_lanes.sv`` with three submodules:

================= ===== =================== ==========================================================
Module            Count Clock               Job
================= ===== =================== ==========================================================
``tf_lane_rx``    26    side frame clock    DELAYF and IDDR71B, delay search, word alignment, frame
                                            order, link ID check, PRBS-7 checker, counters
``tf_align_fifo`` 26    side frame to core  32 frames, read on a fixed cadence from the release cycle
``tf_out_lane``   5     core to right frame idle, link ID, data, PRBS-7 generator, ODDR71B
================= ===== =================== ==========================================================

The 18 CSC lanes (lanes 0 to 17) run on the left frame clock and the 8 DT lanes (18 to 25)
and the output lanes on the right one. Settings and counters are outside the domain resets.
A setting changes only when the host writes it, and a counter only by counting or by a
clear. Lane numbers follow the specification's lane words.
The edge clocks, frame dividers and PLLs belong to the clock plan in ``doc/clocks.rst``;
the lane I/O takes each side's edge clock, frame clock, reset and resync strobe as inputs.
The CLKDIVF ``ALIGNWD`` inputs belong to the reset controller, which pulses them only while
the side's frame domain is in reset (``DIVIDER_SLIP`` and the grid correction of
``doc/resets.rst``). A pulse there moves the frame clock of a whole side. Every receiver
slips its own IDDR71B instead.

Receiver
--------

Every frame is seven bits at 561.12 Mb/s, so one frame clock cycle brings one IDDR71B word.
The receiver keeps the bit order of the wire, with the first bit in ``q[6]``, so an aligned
word is the specification's ``{data[5:0], parity}``.

The idle sequence (frame 1 ``1101000``, frame 2 ``0010111``) has 14 distinct seven-bit
windows, one for each bit offset. While the sampling point is clean and the idle is on the
lane, consecutive words are windows seven bits apart, whatever the word alignment. Frame 2
is frame 1 inverted, so the window seven bits after a window is its inverse. The receiver
therefore checks that a word is one of the 14 windows and that the next word is its
inverse. A frame that breaks this rule is a frame error, which covers every parity error of
the idle and more. Training is scored by these errors.

Training after a resync runs through these steps:

1. Load the DELAYF with the start tap of half a bit, 35 taps (``LOADN``), and wait for the
   idle in blocks of eight frames. A block without an error means the idle is there and the
   tap is clean. Two blocks in a row with two or more idle windows each mean the idle is
   there but the tap sits on an edge. Inside a region of random samples the idle can score
   fewer windows than that, so four blocks in a row without a clean one also count as an
   edge. On the data before the idle this starts a climb that either stops at its limit and
   starts again, or goes on into the idle when it comes.
2. Walk the DELAYF one tap per two frames (``MOVE`` high for a frame, the tap changes as it
   falls). The error score of a tap arrives two steps after the step that set it, and the
   walk allows for that lag. From a clean tap the walk checks 8 taps above and 8 below. If
   both sides are clean it returns to the start tap, otherwise it settles ``TRAIN_OFFSET``
   taps (28 after reset, 0.7 ns) inside the clean side of the edge it found, in the eye
   chosen as described under Choice of the eye. From a tap on an edge the walk first climbs out of the error
   region and then walks down again until it meets the region's top. The climb ends only
   after three clean steps in a row, because the random samples inside a region sometimes
   pass a tap. When the walk finds no top within 15 taps below the first clean step, the
   errors came from the data before the idle, and the walk returns to that step. Fewer than
   three errored steps before the clean ones are taken as the start of the idle, not as an
   edge, and the walk goes on as from a clean tap.
3. Slip the IDDR71B with ``ALIGNWD`` until the word is window 0 or 7, which is an idle frame
   on a frame boundary. Window 0 is frame 1, so the same step fixes the frame order. Each
   pulse takes the word two bits earlier from the stream, so seven pulses pass every word
   boundary once, and a lane at slip s waits 2s mod 7 bits for its frame edge.
4. Check 16 frames of exact idle in the found order. A failure in steps 3 or 4, or a climb
   through more than 20 errored steps, reloads the start tap and waits for a clean block
   again, because the jump breaks a few frames that the walk would take for an edge.
5. Wait for the first crossing that is not idle. It carries the link ID word, which is
   checked for parity and against the lane's expected board and link number. The lane is up
   from the next crossing on when the ID matched.

After a reset the receiver halts until the next resync. Training on the data stream would
find random idle windows in it, take them for an edge and walk the delay away before the
idle comes. The tap register and the DELAYF count are kept through the frame reset, but
every resync reloads the start tap.

A data crossing is without a transition when its own two aligned frames are together all 0
or all 1, that is when all 14 bits are equal, which the two parity rules exclude for every
valid word. Frame 2 of one crossing and frame 1 of the next are never compared. A lane in
data that brings four such crossings in a row is marked stuck (``STATUS`` bit 7) and is down
from the next crossing on until the next resync. A single wrong bit makes at most one
crossing without a transition, so it never takes the lane down, while a line held high or
low gives one in every crossing and is caught after four. Parity errors are counted but do
not take the lane down, because the core clears the affected stub itself.

Signal detect is high while the lane has shown a transition in the last 80 frames (998 ns,
the specification's 1 us). A frame counts when its seven bits are not all equal or when its
first bit differs from the last bit of the frame before, so the detect needs no word
alignment and works in every state, PRBS mode included. A frame reset clears the detect
without counting a signal loss, because the IDDR71B gives zeros while it is in reset. After
the reset the detect rises with the first frame that has a transition.

In PRBS-7 mode (x^7 + x^6 + 1) the receiver freezes its tap and slip and checks every bit
against the six and seven bits before it. This check needs no word alignment. The error
counter adds the number of failed checks of each frame, so it counts bits. A single wrong bit
on the wire fails three checks, its own and those of the two later bits that take it as a
tap, so while errors are sparse the count is three times the number of wrong bits.

Choice of the eye
~~~~~~~~~~~~~~~~~

The 128 taps of the DELAYF cover more than one bit (71 taps), so a lane can often sample at
two solutions one bit apart: a tap t in one eye with slip s, or about t + 71 in the next
eye, where the word ends one bit later and the slip differs by 3 or 4 (mod 7). They differ
in latency by a bit and, at the gearbox boundary, by a whole frame, and the bit-slip check
of the reset controller takes a lane that changed solution for a shifted grid
(``doc/resets.rst``). The receiver therefore settles in the lowest eye whose middle lies at
or above tap 0, and its solution follows from its arrival phase, not from the tap that the
last training left, except at the boundary described below.

Every walk starts from 35 taps, half a bit, and ends in the eye around that tap. An edge
found going up is the bottom of an error region above the start, so the lane settles below
it, and an edge found going down is the top of a region below the start, so the lane settles
above it. Either way the eye holds the start tap, so its middle lies between 0 and 71. A
start inside an error region is decided by the region's middle: when the region's top lies
two taps (``EDGE_HALF``) or more above the start, the start is in its lower half and the
lane takes the eye below, one bit (``TAPS_PER_BIT``, 71) under the tap ``TRAIN_OFFSET`` above
the top. Otherwise it takes the eye above. A walk that finds no edge returns to the start,
which then lies in the lowest eye with 8 clean taps on each side. A tap kept from an earlier
training is not used as a start, because such a walk would stay in whatever eye it began in,
which may be one bit above the lowest.

An error region within 6 taps (``NEAR``) of the start is the boundary of this choice, and a
walk can see it from below in one training and from above in the next. The first errored
steps seen from the two sides of a region often lie only a few taps apart in simulation, so
both readings look right. For example, a region whose top is seen at 35 going down gives the
eye above and a tap of 63, and the next training may see the same region's bottom at 35 going
up and take the eye below at 7, one bit earlier. For such regions the receiver keeps the side
of its last passed training in a bit outside every reset, and moves its target by one bit to
match, here to 78. So the first training that meets a region near the start decides the lane,
and the later ones that meet it follow.

Only a training whose own edge lay within ``NEAR`` leaves a side to keep. A training that found
no edge, or an edge farther out, had only one eye to choose and clears the kept side. The same
phase gives the near walks and the others the same eye, because away from the start the rule
above does not depend on the side from which a region is seen. A side read from the tap of
every training would not have this property. At a phase where the last walk found no edge and
stayed at tap 35, such a bit says "above", and when the arrival phase then moves a region to
just above the start, the next walk takes the eye above at 82. The walks after it at the same
phase go the natural way whenever their edge falls outside ``NEAR``: one from a start on the
data before the idle climbs out at 40, finds no top and returns to 38, in the eye below. This
made the latest lane of the pin-level sweep (``tests/top_tb/run.sh LONG`` at commit dff9766)
train one bit away after a divider slip change at 2 of its 50 phases. With the side kept only
from near choices, every phase of that sweep commissions with the divider slips, at 24.19 to
26.02 core cycles (the same run at commit ba1d353).

The kept side is not tied to an arrival phase. When the phase moves between two trainings and
a region lies within ``NEAR`` at both, the first training at the new phase takes the old side,
and a later one whose edge falls outside ``NEAR`` takes the natural eye, which can be one bit
away. This needs a phase change of less than about 12 taps (0.3 ns), give or take whole bits.
The sweep of the pin-level testbench moves the phase by 1 ns (40 taps) a step.

A lane kept above the boundary can settle at up to 83 taps (2.1 ns at 25 ps), which is more
than the plan's one bit, and a lane kept below can settle at tap 0.

Training time budget
~~~~~~~~~~~~~~~~~~~~

The idle lasts 128 crossings, which is 256 frames, counted from the lane's own first idle
frame. The budget below is in frames and assumes that the resync reached the receiver
before the lane's idle did.

=========================================== ================
Step                                        Worst, frames
=========================================== ================
Idle recognized (four blocks)               32
Delay walk, one tap per two frames          140 (70 steps)
Word alignment, 4 frames per slip           28
Idle check                                  16
Total                                       216 (108 BX)
Margin in the 128-crossing idle             40 (20 BX)
=========================================== ================

Every training walks from the start tap, so a retraining takes as long as the first one.
The worst walk of a clean start finds an edge at the end of the downward probe: 10 steps up,
20 down and 30 back to ``TRAIN_OFFSET`` inside that edge. A start on an edge that takes the eye
below climbs to five taps above the region's top (three clean steps and the lag), meets the
top again seven steps down and then moves 41 taps down. For a region that reaches 15 taps
above the start this is 20, 7 and 42 steps, about 70 in all. A failed alignment or idle check reloads
the start and waits for a clean block again, which is not inside this budget.

The nine runs of ``tests/unit/lanes/run.sh`` at commit 1b07c61 have lane skews from 0 to 270
ns, random bit phases, 60 ps of jitter and every divider start edge and slip. In each run every
lane trains seven times, once from a tap one bit (or half a bit) away from its last, and all
182 trainings of a run ended on the lane's first slip and order, on taps between 0 and 79. The
worst lane used 101.0 of its 128 idle crossings, in a training that restarted after a failed
alignment. That walk had climbed out of a narrow error region, saw no errors on its way back
down and settled where it had left the region, where the alignment failed. At the pins, in
the main run of ``tests/top_tb/run.sh LONG`` at commit 635464d, the slowest lane used 85.9
crossings.

In the Verilator runs above, a scheduling fault kept the gearbox model's setup and hold
window switched off, so every sample took the data. With the window on (commit 7b9633b), the
start tap lies inside the error region of every left lane in the boundary runs, and the walk
then failed in two ways. Its climb ended on the first clean step, which the random samples
inside a region give now and then. For example, lane 10 of ``boundary_2`` passed at tap 37,
probed down into the same region, took it for a region below the start and trained at 63,
while its later trainings climbed out at 46 and trained at 0. And lane 5 found few idle
windows at its start, waited 1.8 us for two blocks running with two windows each, and then
ran out of idle. The climb now needs three clean steps in a row, and four noisy
blocks start it too. At commit 972a7e8 every run of ``tests/unit/lanes/run.sh`` passes in
both Verilator builds, and the boundary runs pass at 16 more phase seeds. The worst lane
used 98.3 of its 128 idle crossings, after a domain reset in ``edges_1_4``. Its start lies
inside a region whose top is 11 taps above it, so every training climbs about 16 steps,
comes back 7 and moves about 43 taps to the eye below. In the same run the old walk used at
most 93.3 crossings, because its climbs from such starts often ended early.

The one-bit moves take one bit as ``TAPS_PER_BIT`` taps, 71 at the nominal DELAYF step of
25 ps (ECP5 and ECP5-5G High-Speed I/O Interface technical note), so one bit (1.782 ns) is
71 taps and 128 taps cover 3.2 ns. The DELAYF model in ``sim/ecp5`` uses the same step. The
step is not published per device and must be measured on the board. A step of d taps a bit
away from the parameter puts a target that moved by one bit d taps off the middle of its eye,
for example 18 taps at 20 ps a tap, where a bit is 89 taps. The ``TRAIN_OFFSET`` default of 28
taps is half of an eye of 1.4 ns at 25 ps per tap.

Alignment FIFO
--------------

Each FIFO holds 32 entries of ``{up, frame}``, frame 1 at even addresses. An entry is
written at the falling edge of the frame clock, three bits before the next rising edge, in
the cycle in which its word is on the IDDR71B outputs. Writing it at the next rising edge
would add those three bits and half a frame more to the latency. The receiver
starts writing at the link ID crossing and then writes every frame until the next resync,
with ``up`` low outside a good data state, so a lane that drops out never leaves stale
entries under a running read. While it waits for the ID it writes frame 1 to entry 0 and
frame 2 to entry 1, so the ID crossing always lands there, and from the ID on every frame
takes the next entry. Only a resync restarts the write position. During a frame reset the
writes keep their pace with ``up`` low, because the core may go on reading. A restart there
could put old entries, still marked up, under the read.

The falling edge leaves half a frame (6.24 ns in the timing tools, 7.1 ns with the duty cycle
of the divider model) from the IDDR71B outputs to the write. So the gearbox word goes only to
the data inputs of the memory and of the ID capture (below), and every other input of the
falling-edge elements comes from registers through at most one LUT. The receiver decides
each frame's write a frame ahead, from its next state, and loads it at the rising edge
before into five registers: write, ``up``, waiting for the ID, frame 1, and capture. The FIFO
turns them into the entry address (entry 0 or 1 while waiting, else the next entry), the
write enables of its two 16-entry halves and the new Gray count, chosen among values it has
prepared from its own registers. The gearbox word's full-frame logic thus stays inside the
receiver, and only registers reach across to the FIFO.

The receivers and their IDDR71B take the frame reset through a register of their own, one
frame after the reset controller asserts it. The write registers see it a frame earlier, so
the first frame that the gearbox clears in the reset is already written with ``up`` low. A
frame reset therefore starts and ends one frame later in the receivers than at the host
port.

The core side never looks at a flag to read. The release register ``RELEASE`` gives the
core cycle, counted from the core resync, of slot 0 of the first data crossing. The ID
crossing is read one crossing earlier (from ``RELEASE - 4``), with ``in_run`` low, and its
slot 2 checks the occupancy before any data is presented. From ``RELEASE`` on, entry 2n is
presented in slot 0 and entry 2n + 1 in slot 1 of crossing n, with ``in_run`` high. The
core's three-cycle slot counter starts from ``RELEASE``, so the input waits at most one core
cycle for its slot. ``in_lane_up`` comes with slot 0 from the frame 1 entry, falls in slot 1
when the frame 2 entry is marked down, and then holds through the crossing. The core samples
it in slot 1, so a crossing into which a frame reset has cut is never taken as up. ``in_bxn``
is taken from the core's BX counter bits in the same cycle as frame 1.

Only a resync arms the release. After a core reset the lanes stay unread and ``in_run`` low
until the next resync and its release, so the core never runs on a slot grid that was not
set by a resync.

The FIFOs sit next to their pins on both sides of the die, so no single register can drive
all of them within a core cycle. The schedule therefore works one cycle ahead. A register
holds the cycle before the read is armed (``RELEASE - 6``), the cycle count is compared with
it into a one-bit register, and every later event follows that bit by a fixed number of
cycles. The slot of the next cycle is kept in a register too. The load, frame 1, check and
watch strobes of each cycle are computed from these in the cycle before and loaded into one
copy per station (ME1 lanes 0 to 5, ME2 6 to 11, ME3 12 to 17, MB1 18 to 21, MB2 22 to 25),
together with a copy of the occupancy window. The output lanes take ``in_run`` from a copy of
their own. No strobe moves by a cycle, so the latency is that of a schedule decoded in the
cycle itself.

The write count crosses into the core domain as a six-bit Gray code through two flops and
serves only the occupancy. The occupancy is the synchronized write count minus the entries
read. It is checked against the window ``WINDOW`` (0 to 28 after configuration) in slot 2 of
the ID crossing, and watched in slot 2 of every later crossing for a negative value (a read
ahead of its write). Either takes the lane down until the next resync and sets
``link error``.

Whether a frame 2 belongs to the ID crossing is known only from that frame itself, so no
register can hold the count after its write a frame ahead. The count therefore leaves out
the ID crossing's frame 2. It stays at 1 while the receiver waits for the ID and counts on
from the first data frame. The falling edge that writes the ID crossing's frame 2 also loads
it into a seven-bit capture register, with a flag for a frame 1 that was not idle. The
capture leaves its value after the resync (idle frame 2, flag low) at most once per run, and
each bit can only move away from that value. The OR of the bits that differ from it
therefore rises once, without a glitch, and crosses into the core domain as one bit through
two flops. The occupancy is the count plus one once that bit is seen. At the edge that
writes the ID crossing's frame 2 only the capture changes, so the check passes from the
same release setting as a count of every write would. For example, when the synchronizer
samples just before that edge it holds a count of 1 and the idle frame 2, the occupancy at
the check is -1, and the check fails. While the receiver waits for the ID, a failed check
reads an occupancy of -1, where a count that followed the rewinds to entry 0 would read -1
or -2.

Depth arithmetic
~~~~~~~~~~~~~~~~

==================================================== =======================
Item                                                 Frames (12.475 ns each)
==================================================== =======================
Cable skew, 270 ns                                   21.6
Gearbox word boundary, up to 6 bits                  0.9
DELAYF setting, up to 127 taps (assumed 25 ps)       0.3
Frame clock against the core cycle grid              0.7
Earliest lane at the check, worst                    23.5
Window top                                           28
FIFO depth                                           32
==================================================== =======================

The latest lane sits at 0 or 1 when the release is set as early as it can be. The check
reads the occupancy through the synchronizer, so it sees about two frames less than the
FIFO holds, which is on the safe side. The four frames between 23.5 and the window top are
for cable changes after commissioning. The testbench measured 0 to 22 frames.

Release and output start settings
---------------------------------

Both settings are set at commissioning and are the same after every resync and relock,
because the frame and core clocks keep one phase to the crossing clock. They are found after
``DIVIDER_SLIP`` has put each side's latest lane at a gearbox wait of 1 bit (specification,
Latency). A change of ``DIVIDER_SLIP`` restarts the side, and its lanes train again at the
next resync to new slips. Each step of the setting adds 2 bits modulo 7 to every lane's wait
on that side, so the lane testbench runs every setting on each side and checks that the frame
edges moved by that much.

``RELEASE`` is found from the arrivals. Each receiver reports in ``ARRIVAL`` the frame,
after its side's resync, in which it recognized the link ID. The release is the first core
cycle in which the latest lane's ID crossing can be read, plus four. The read of the ID
crossing is armed one cycle before it starts, in cycle ``RELEASE - 5``, so the smallest
release that works is 5. A smaller setting acts as 5 and reads back as written. Every
compare of the release schedule then lies in cycles 0 to 4094, below the saturation of the
cycle count at 4095, so each happens once after a resync and the slot counter never stops.
In practice one lowers ``RELEASE`` until the check fails (link error, or an occupancy that
is not ready), and sets it one core cycle above the lowest setting that passes. The first
flop of the pointer synchronizer samples at the same core clock edge that reads the ID
crossing's frame 2 entry, and the entry and the pointer copy are written at the same frame
clock edge. The lowest passing setting therefore reads that entry between 0 and one core
cycle after its write, and the extra cycle leaves 8.3 to 16.6 ns. That covers the routed
difference between the pointer and the entry paths and a retraining that moves a lane by
a bit. A lane trains to the same slip after every resync and relock, so it does not move by a
whole frame. The testbench at the pins finds 423 to 426 as the lowest passing setting
over a sweep of the latest lane's phase, for a sender latency of two crossings and 270 ns
of skew.

``OUTPUT_START`` is the frame, after the right side's resync, of the first data frame on the
output lanes. The lanes send idle until ``OUTPUT_START - 2``, the link ID (board number from
``BOARD``, link number equal to the output lane) in the two frames before it, and data from
the output FIFO from then on. ``OUTPUT_START`` must be 258 or more, so that the idle lasts
at least 128 crossings. The output FIFO takes the core's words while ``in_run`` is high,
two entries per crossing, but not in the cycle of the core resync, whose frame 2 the
restart of the write pointer would lose. Words still in the core pipeline at a resync are
dropped, so the first entry after a resync is always the first word of the new run. The
choice of idle, link ID or data for each frame is compared a frame ahead, from the next frame
count, and goes to the serializers from registers. In the sixth full-size run
(``runs/full-pnr.md``, commit 45acec0) the compare of the count with ``OUTPUT_START`` on its
way into the ODDR71B took 12.3 ns of the right frame clock.

Every entry carries a tag, a written bit and the lap of its write pointer. Until the first
word of a run the core side keeps rewriting entry 0 as not written. The frame side samples
the tag of the entry it reads at the falling frame clock edge, three bits (5.3 ns) before
the ODDR71B takes the entry at the rising edge. An entry that is not marked written in the
read pointer's lap was not written at least 5.3 ns earlier in this lap. It goes out as the
idle frame of its position, so a stale word never reaches the pins, and a frame 1 entry
counts an output slip. A frame 2 goes out as data only when the frame 1 of its word did, and
otherwise as the idle frame 2, so a word is sent whole or as the idle word. This also ends
each run cleanly. After the core resync the previous run's read goes on until the right
side's resync and meets the entries that the core no longer wrote. For example, when that
read reaches entry 0, which the core now rewrites as not written, entry 1 still carries the
written tag of the old lap, and both frames of that crossing go out idle. The word being
sent when the right side's resync comes can lose its frame 2 to the first idle frame, which
then fails frame 2's parity. The check at ``OUTPUT_START`` is the start error. One lowers
``OUTPUT_START`` until the start error appears and takes the lowest setting without it,
which leaves between 5.3 and 17.8 ns from the write of the first entry to its read. The tag
takes the same LUT RAM read path as the data, so on the board the check includes the routed
delay of that path. ``OUTPUT_START`` must lie after the first output word of the run, which
comes one core pipeline latency after the release. The lane testbench finds 288 or 289, and
the testbench at the pins 293 to 295.

The start occupancy in the output lanes' ``STATUS`` is the synchronized write pointer
minus the read pointer at the start frame. It lags the writes by about two frames and is
for information only.

Frame 1 carries ``out_word[59:30]`` and frame 2 ``out_word[29:0]``. Lane l sends bits
``[29 - 6l : 24 - 6l]`` of each half, with the parity rule of the input lanes. The output
frame may start on any frame clock cycle, so the output waits at most one frame.

Latency
~~~~~~~

From the start of the latest lane's word at the pins to the start of the core cycle with
its frame 1 on ``in_frame`` (slot 0), at the worst arrival phase:

================================================== ========= ==========
Step                                               Worst, ns Best, ns
================================================== ========= ==========
Input buffer to the IOLOGIC (assumed)              0.5       0.5
Frame 1 to the middle of its last bit              11.6      11.6
DELAYF setting (assumed 25 ps a tap, up to 127)    3.2       0
Wait for the gearbox word boundary (0 to 6 bits)   10.7      0
Word to the IDDR71B outputs at the next SCLK edge  11.6      11.6
FIFO write at the falling frame clock edge         7.1       7.1
Frame 2 must be written before slot 1              4.2       4.2
Release one core cycle above the earliest          8.3       8.3
Wait for the core cycle grid                       8.3       0
Total                                              65.5      43.3
Core cycles                                        7.9       5.2
================================================== ========= ==========

The architecture's latency table gives 5 core cycles to these steps ("frame 1 arrival,
IDDR71B and frame register" 3, "worst-case wait for the release cycle, FIFO read" 2). The
best case here is close to that, and the worst case is about 3 cycles more. Most of the
difference is the gearbox word boundary, which follows the cable length and can be up to 6
bits, and the rule that frame 2 is read in slot 1 only 8.3 ns after frame 1 although it
arrives 12.5 ns later.

On the output side, from the start of the ``out_write`` cycle (the sort's word, a cycle before
``out_valid``) to the first bit at the pin, the steps are the FIFO write at the end of that
cycle (8.3 ns), the wait for the first output frame that passes the tag check (5.3 to 17.8 ns),
the ODDR71B (one frame and half a bit, 13.4 ns) and the output buffer (1.0 ns, assumed).

The specification's section Latency plans the whole path at the worst phase, with the divider
slip that removes the gearbox wait above. The figures below were measured in simulation,
without routed delays. The lane testbench (``tests/unit/lanes/run.sh``, every divider start
edge and slip) sets the release from the receivers' arrival times with only 2 ns of margin, so
its input figures lie below those of the rule. The testbench at the pins
(``tests/top_tb/run.sh LONG``, the latest lane swept over 25 ns in 1 ns steps) commissions
through the host library without the divider slip, one core cycle above the lowest passing
release (``runs/top-pins.md``, third and fourth runs).

=============================================== ================ ===============
Measured, core cycles                           Second pin run   Now
=============================================== ================ ===============
Lane testbench, pins to slot 0                  4.52 to 6.49     5.34 to 6.48
Lane testbench, FIFO write to the first bit     3.79 to 4.71     3.50 to 4.79
Pins, slot 0 to the output FIFO write           20               18.00
Pins, output FIFO write to the first bit        3.21 to 3.71     2.71
Pins, whole latency over the sweep              29.14 to 30.69   26.16 to 27.66
=============================================== ================ ===============

The sweep is over the specification's 27 core cycles (224.55 ns) at 21 of its 50 phases.
Besides the lane figures, the core took 20 cycles from slot 0 to the output FIFO write in
that run, against 16 in the architecture's table.

Size
----

A synthesis of the lane I/O alone (yosys ``synth_ecp5``, top ``tf_lanes``, commit 7c66bc1)
gives 15,879 LUT4, 2,971 CCU2C, 124 TRELLIS_DPR16X4 and 8,584 flip-flops, about 21,800 LUTs
when each carry cell counts as two, against 5,200 in the architecture's resource table.
Synthesized alone, a receiver takes 350 LUT4 and 77 CCU2C, an alignment FIFO 92 LUT4 and
39 CCU2C, and an output lane 82 LUT4 and 18 CCU2C. The receiver of commit 1b07c61 takes 356
LUT4, 90 CCU2C and 184 flip-flops, against 350, 77 and 178 at commit 7d3f714.

At commit 29924c6 the lane I/O took 14,777 LUT4, 2,498 CCU2C and 7,077 flip-flops, about
19,800 LUTs, with a receiver at 382 LUT4 and 74 CCU2C and a FIFO at 64 LUT4 and 23 CCU2C. The
registers that keep the gearbox word away from the falling-edge logic, the ID capture, the
level worked out for both values of the ID, the station copies of the release strobes and
the core port's station registers added about 2,500 LUTs and 1,500 flip-flops, most of
them in the 26 FIFOs. The 109 saturating counters that count by one now stop on the carry
out of their sum instead of a compare with 65535, which saves about 430 LUTs. At commit
29924c6, with the host read data tied off, the lane I/O dropped to about 11,700 LUTs, so the
135 counters of 16 bits and the three register read multiplexers took about 8,000. Getting
near 10,000 would need the counters and their read path in block RAM and a smaller training
engine.

Counters
--------

Every counter is 16 bits, saturates at 65535 and is cleared by a write to its register. The
counters follow the monitorables of the reference (EMU CSC Trigger optical links, section V)
as far as they apply to a lane. Each counter stays in the clock domain of the events that it
counts, so it needs no synchronizer, and it is kept out of that domain's reset. It starts
from 0 at configuration, and a domain reset, a resync or a stopped clock leaves its count as
it was. A counter does not count while its domain is in reset.

==================== ============ ========================================================
Counter              Domain       Counts
==================== ============ ========================================================
error words          side frame   frames in data with a parity error (frame 1 odd, frame 2
                                  even), or in PRBS mode the failed PRBS checks, one per
                                  bit
signal loss          side frame   falling edges of signal detect outside a frame reset
valid pattern        side frame   data crossings of an up lane with good parity and a
                                  nonzero word
trainings            side frame   trainings that passed the idle check
FIFO underflow       core         crossings after the check with a negative occupancy
output slips         right frame  frame 1 entries read after the start with a stale tag
==================== ============ ========================================================

The specification puts the counters in the management domain. Here they stay in their own
domains, outside every domain reset, which keeps them through every reset just the same. A
clock that is lost stops them until it returns, and only then can they be read, because
their host port runs on that clock.

Domain resets
-------------

A reset of one domain clears the state of the lane I/O in that domain (receivers, pointers,
the release schedule) and never a setting or a counter. The controller holds every reset for
at least 2.56 us.

============ =============================================================================
Reset        What the lane I/O does
============ =============================================================================
left frame   The CSC receivers keep their tap and halt until the next RESYNC, which
             reloads the start tap, so the lanes stay down until then. Their FIFOs
             are filled with entries marked down while the core reads on. The receivers
             and their IDDR71B take the reset one frame late (Alignment FIFO).
right frame  The same for the DT receivers. The output lanes send idle during the reset and
             after it until the next RESYNC.
core         ``in_run`` falls and the lanes are no longer read until the release after the
             next RESYNC. The output FIFOs stop taking words. The FIFOs' read sides and
             the output lanes' core side take the reset, like a resync, a cycle late from
             station registers.
============ =============================================================================

The ODDR71B serializers are kept out of the right frame reset, because the specification
asks for idle then. While the reset is held and the right edge and frame clocks run, every
output lane sends the idle word, frame 1 and frame 2 in turn. The frame order bit that
selects them runs through the reset, and only a resync sets it. After the reset the output
sequence waits for the next RESYNC, which starts the usual idle, link ID and data. The pins
carry no idle while the right edge clock does not run. During the start-up sequence, which
holds the ECLKSYNCB stopped for about 200 ns, each pin keeps its last bit, and while the
right lane PLL is unlocked the pins follow whatever clock it gives. The serializers' ``RST``
input is tied low. The ODDR71B model frames its words without a reset, and the simulation
cannot show whether the device's gearbox needs one after the divider restart.

The controller never resets the core alone (``doc/resets.rst``, Losses). If that happened,
the output lanes would go on reading a FIFO that is no longer written, repeat its old
entries and count slips until the next RESYNC.

Registers
---------

All lane registers are in host region ``FRAME`` (``addr[31:24] = 0x06``). ``addr[23:14]`` is
zero, ``addr[13:12]`` selects the clock domain, ``addr[11:4]`` the unit and ``addr[3:0]`` the
register. Each domain has its own host port with the core bus protocol on its own clock,
so the register bridge sends a request to the port of its domain. A port answers every
request exactly once, with an error for an address that is not its own, for a write to a
read-only register and for an unknown register. It gives no answer while its domain is in
reset. A read returns the register; a write returns the new value of a setting, or the value
before the clear for a counter. Access rc means read, and a write clears the counter. The
frame ports answer in the cycle after the request. The core port answers three cycles after
it: it registers the request, reads the addressed register of each station's FIFOs into a
register beside them, and answers with their OR, so no read multiplexer spans the die.
Values after the field list are the configuration values. Every setting keeps its value
through every domain reset until the host writes it.

====== =================== =========================================
Domain Port                Units
====== =================== =========================================
0      left frame clock    0 to 17 CSC receivers, 255 common
1      right frame clock   18 to 25 DT receivers, 32 to 36 output lanes, 255 common
2      core clock          0 to 25 alignment FIFOs, 255 common
====== =================== =========================================

Receiver registers (domains 0 and 1, units 0 to 25):

======== ========== ====== ==================================================================
Register Name       Access Fields
======== ========== ====== ==================================================================
0x0      CONTROL    rw     [11:6] expected board, [5:0] expected link, [16] PRBS mode, 0
0x1      STATUS     r      [3:0] state, [4] lane up, [5] trained, [6] ID match, [7] stuck
                           crossing seen, [14:8] tap, [15] delay at its end (CFLAG), [18:16]
                           slip, [19] frame order, [31:20] received ID
0x2      ARRIVAL    r      [11:0] frame of the link ID after the side's resync
0x3      ERRORS     rc     [15:0] error words (PRBS bit errors in PRBS mode)
0x4      LOSSES     rc     [15:0] signal losses
0x5      VALID      rc     [15:0] valid pattern
0x6      TRAININGS  rc     [15:0] trainings
0x7      SIGNAL     r      [0] signal detect
======== ========== ====== ==================================================================

The state codes are 0 halted (PRBS mode, or after a reset until the next resync), 1 waiting
for the idle, 2 walking up, 3 walking down, 4 moving
to the chosen tap, 5 aligning, 6 idle check, 7 waiting for the ID, 8 data. The frame order is
the parity of the side's frame count in which frame 1 arrives; with the slip it can be
compared with the values recorded at the first lock.

Side registers (domains 0 and 1, unit 255) and output lane registers (domain 1, units 32 to
36):

====== ===== ================== ====== ====================================================
Domain Unit  Register           Access Fields
====== ===== ================== ====== ====================================================
0, 1   255   0x0 TRAIN_OFFSET   rw     [5:0] taps from an edge to the sampling point, 28
0, 1   255   0x1 FRAME_COUNT    r      [11:0] frames since the side's resync, saturating
1      255   0x2 OUTPUT_START   rw     [11:0] first output data frame after resync, 320
1      255   0x3 BOARD          rw     [5:0] board number of the output link ID, 0
1      32-36 0x0 CONTROL        rw     [0] PRBS-7 generator, 0
1      32-36 0x1 STATUS         r      [4:0] synchronized occupancy at the start, [8] start
                                        error (stale tag of the first entry)
1      32-36 0x2 SLIPS          rc     [15:0] output slips
====== ===== ================== ====== ====================================================

Core registers (domain 2):

====== ============= ====== ==============================================================
Unit   Register      Access Fields
====== ============= ====== ==============================================================
0-25   0x0 STATUS    r      [5:0] occupancy at the check, [13:8] occupancy at the last
                            watch, [16] checked, [17] link error, [18] ``in_lane_up``
0-25   0x1 UNDERFLOW rc     [15:0] FIFO underflows
255    0x0 RELEASE   rw     [11:0] core cycle of slot 0 of the first data crossing, 432.
                            Values below 5 act as 5
255    0x1 WINDOW    rw     [5:0] lowest, [13:8] highest occupancy at the check, 0 and 28
255    0x2 CYCLES    r      [11:0] core cycles since resync, saturating, [16] ``in_run``
====== ============= ====== ==============================================================

Clock crossings
---------------

================================ ============================================ ===============================
From, to                         Signal                                       Method
================================ ============================================ ===============================
frame, core                      FIFO entries                                 written at the falling frame
                                                                              edge, read on the fixed cadence
                                                                              from ``RELEASE``, at least one
                                                                              core cycle after the write
frame, core                      FIFO write count                             6-bit Gray, two flops, status
                                                                              only
frame, core                      FIFO ID written, OR of the ID capture        rises once per run without a
                                                                              glitch, two flops, status only
core, right frame                output FIFO entries                          written per ``out_write`` while
                                                                              ``in_run`` is high, read on
                                                                              every frame from
                                                                              ``OUTPUT_START``, tag checked
                                                                              5.3 ns before the read
core, right frame                output FIFO write pointer                    6-bit Gray, two flops, status
                                                                              only
frame, core, from the controller resync strobes                               one per domain, delivered by the
                                                                              fast command logic on a fixed
                                                                              phase
any, host bridge                 register ports                               one port per domain, bridged by
                                                                              request and acknowledge toggles
================================ ============================================ ===============================

Every frame and core clock comes from the crossing clock with a fixed phase, so the FIFO
occupancies, and the latency, are set by the cable lengths and the two settings only.
nextpnr sees the two frame clocks and the core clock as unrelated, so the FIFO data paths
must be bounded separately. The input FIFO's entry and count paths must differ by well
under the core cycle of margin that the release rule keeps. The output FIFO needs no such
bound, because its tag takes the data's own path.

nextpnr packs the IDDR71B, DELAYF and ODDR71B only at their pins, so the lane I/O is timed
in context. ``tests/unit/lanes/timing.sh`` places and routes ``tf_lanes`` at its pins of the
LPF with the clock plan of ``tf_clocks``, its core and host sides between registers fed from
shift registers and reduced to three LEDs. It sets the crossing clock a third fast
(53.44 MHz), so every derived clock has the unit target a third above its own, and fails
unless every clock passes. At commit 7c66bc1 (seed 1) the left and right frame
clocks reached 107.6 and 117.4 MHz against 106.9, and the core clock 127.9 MHz against
160.3, which is above its own 120.24 MHz but misses the unit target. The core clock's worst
path is a FIFO's occupancy check, from the synchronized count through the Gray decode, the
subtraction and the window compare to ``lane_up``. The frame clocks' worst paths run from the
IDDR71B outputs through a receiver's training logic in a full frame; no path into a
falling-edge element is among them. This lanes-only design has the whole die to itself, and
the figures moved by several MHz between netlists of nearly the same logic. With the training
of commit 1b07c61 (seed 1) the frame clocks reach 110.96 and 118.19 MHz and the core clock
129.58 MHz. The first version of that training, which reloaded the delay line in the frame
that compared the gearbox word and compared the tap on the target's path, reached only 101.11
MHz on the left frame clock, so the reload now waits a frame and the compares of the tap are
registered a frame ahead.

The training for the gearbox model with its setup and hold window (commit b22e746) reached
102.81 MHz on the left frame clock, and commit 7b9633b before it 103.33 MHz. Its worst paths
ran from the IDDR71B outputs through the idle checks into the walk's controls and the
training counter, and from ``TRAIN_OFFSET`` through two adds into a target register. So the
wait judges each block from its registered sums in the first frame of the next, the four
moves from an edge to its target in either eye are registered from ``TRAIN_OFFSET``, and a
passed training is counted a frame late. At commit 972a7e8 (seed 1) the left and right frame
clocks reach 113.47 and 126.86 MHz and the core clock 127.11 MHz
(``runs/unit-timing.md``).

Tests
-----

``tests/unit/lanes/run.sh`` lints the lane RTL with ``verilator --lint-only -Wall``, builds
the testbench with Verilator (``--binary --timing``) and runs it seven times, once for each
start edge of the left frame divider, with the right divider and the lane phases changed
too. A further run plants a lane 400 ns later than the others and must fail, and a last
one runs the same testbench under Icarus. The testbench uses the models in ``sim/ecp5`` for
the PLLs, edge clock gates, dividers, delays and gearboxes, and a sender model per lane with
skews spread over 0 to 270 ns, a random bit phase and 60 ps of jitter. Each run checks:

- the clock models (periods, divider shape, the first frame edge after the divider reset);
- every lane trains inside its own 128-crossing idle and checks its link ID;
- all lanes present the same crossing in the same core cycle after the release, and the
  latency is the same after every resync;
- the FIFO occupancies at the check, with the latest lane at no more than two frames;
- the output lanes' idle, link ID and data order, and a constant latency;
- the earliest ``OUTPUT_START`` without a start error, found downwards from a start with two
  synchronized entries, with the start error and output slips one frame earlier;
- one crossing with both parity bits wrong counts two error words, and a write clears them;
- a lane held high and a lane held low for 60 crossings in mid-traffic count one error word
  per crossing and one signal loss, drop signal detect and go down, while the other lanes
  carry on;
- every lane counts one training per resync;
- every training of a lane, seven in each run, ends on the slip and frame order of its first
  training, since an eye one bit away would move the slip by three or four;
- before one resync the testbench writes another tap into every receiver and its DELAYF, the
  solution one bit away where that lies between 16 and 111 and otherwise a tap half a bit
  away, on an edge, and the resync must bring back every lane's slip and order and the same
  input latency;
- two resyncs 40 crossings apart with a wrong expected ID on one lane;
- ``RELEASE`` of 3 raises ``in_run`` in cycle 5 with slot 0, and the slots still turn after
  the cycle count has saturated;
- a left frame reset, a core reset and a right frame reset, each alone in mid-traffic, then
  all three at once. The settings and counters are read back unchanged (the valid pattern
  still counting until the reset), in the first cycle after the reset for one setting of
  each domain. A CSC lane presents only right data while it is still up in the left reset.
  The output lanes send idle during the right reset and after it. The next RESYNC brings
  every lane up without a host write, with the same input and output latency as before;
- PRBS-7 on a DT lane (no errors, then exactly six bit errors for two flipped bits) and on
  an output lane;
- after a resync that brings every lane back to data, single wrong parity bits and held
  lines on eight lanes. The empty word followed by ``0x001`` with frame 1's parity bit
  inverted (``0000001 0000000``, ``0000000 0000011``), its mirror with ones (``0x03F`` with
  frame 2's parity bit inverted, then ``0xFC0``), and one or three crossings of 14 equal bits
  count one error word per bad frame and leave the lane up in every crossing, with its frames
  as sent. A line held low or high for four crossings is up for the first three and stuck
  from the fourth until the next RESYNC;
- four RESYNCs, each with the frame sides' strobe three core cycles after the core's as the
  top can deliver it, placed so that the next word a multiple of 16 words into the run sits
  at output FIFO entries 0 and 1 while the core's strobe lands about two core cycles before
  the tag check of entry 0, and one core cycle later and earlier than that. The first comes
  at the earliest ``OUTPUT_START``, the others at a start six crossings later, where the FIFO
  holds several words. No crossing may go out with an idle frame 1 and a data frame 2;
- at every falling frame clock edge, each FIFO's write and ``up`` bit equal what the
  receiver's registered state of that frame gives, which checks the next-state lines that
  load the write registers a frame ahead;
- the readout's copy of the slot equals ``in_slot`` in every core cycle.

The testbench changes the resyncs and resets 1 ps after a clock edge, because Verilator's
timing mode may otherwise show a change made at an edge to some processes of that edge and
not to others.

``tests/top_tb/run.sh LONG`` also loses the crossing clock twice at each of the seven
divider start edges, the first time with the start-up strobes one edge-clock cycle late, and
requires every lane to come back with the slip and frame order of the first lock, with one
grid correction for the late strobes and no rerun of the start-up, and the output word at the
same position and latency as before. Every run also requires each training to end with the
receiver's tap register equal to the delay line's own count. In the run of commit 635464d all
14 relocks passed these checks. Their latency is over the limit at edges 5 and 6 (27.21 and
27.42 core cycles), already at the first lock, because these runs commission without the
divider slip. With the training of commit 7d3f714, which walked from the kept tap, a lane
retrained one bit away after the late-strobe relock at five of the seven edges
(``runs/top-pins.md``, fourth run).

The models assume the bit order of the IDDR71B and ODDR71B (first bit in ``Q0`` and ``D0``),
the direction of the IDDR71B ``ALIGNWD`` slip (two bits earlier a pulse), the CLKDIVF
``ALIGNWD`` step (one edge-clock cycle later a pulse), the DELAYF step, the setup and hold window, the
gearbox latencies and the duty cycle of the divide by 3.5 (high for four edge clock half
periods), on which the falling-edge writes and tag checks depend. The receiver does not
depend on the slip direction or the step, but the latency figures above do.
