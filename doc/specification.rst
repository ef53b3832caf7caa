RSI block specification
=======================

The RSI block Reed-Solomon encodes the downstream DTUs of 16 VDSL2 lines, keeps
them in a retransmission queue until the far end acknowledges them, and
interleaves them for four constellation mappers. It is built in ASAP7 at
1.0 GHz as one top level, ``rsi_top``, and four copies of one hardened
partition, ``rsi_line_group``. The ports, registers and the outcome of every
collision are given in the interface document (*RSI block interface*). This
document is the plan: units, formats, limits, queue rules, clocks, resets,
floorplan and budgets.

Line ``l`` (0 to 15) belongs to partition ``l mod 4`` as local line
``l div 4``. Consecutive lines therefore fall in different partitions, and a
framer that serves lines in turn spreads its load over all four.

Data flow
---------

A DTU (data transfer unit) of a line holds ``Q`` Reed-Solomon codewords of
``N`` bytes, each with ``K = N - R`` message bytes followed by ``R`` parity
bytes. The framer supplies the ``Q x K`` message bytes of a DTU as 16-bit
words, from ``fr_sop`` to ``fr_eop``, and never interleaves two DTUs.

1. ``rsi_ingress`` takes the words on clk_div2 into a word FIFO, unpacks
   them into bytes on clk_core, and writes the DTU's sequence number (SID)
   over its first byte.
2. ``rsi_arbiter`` grants a DTU once its partition holds credit for the
   whole DTU and the queue has a free slot, and reserves both. Replays that
   the queue controller has committed are granted credit ahead of new DTUs.
3. ``rsi_rs_encoder`` passes the ``K`` message bytes of each codeword and
   appends ``R`` parity bytes, one coded byte per clk_core cycle.
4. ``rsi_packer`` collects coded bytes into 256-bit words, each codeword
   starting on a new word, and writes them into the DTU's slot.
5. ``rsi_queue_ctrl`` keeps the slots, the per-line windows and the replay
   lists, and tells ``rsi_transmit`` which DTU to send next.
6. ``rsi_transmit`` reads each word of a DTU from its queue bank and sends
   it to the line's partition as four 64-bit beats.
7. In the partition, ``rsi_stage_buffer`` puts each word into one staging
   entry. ``rsi_out_framer`` sends whole DTUs one line at a time. Each byte
   passes through the line's ``rsi_interleaver`` and leaves as part of a
   16-bit word on the mapper stream.

Byte and word formats
~~~~~~~~~~~~~~~~~~~~~

Byte order is the same on every 16-bit port: bits [15:8] carry the earlier
byte. A codeword occupies ``W = ceil(N/32)`` slot words. Byte ``b`` of
codeword ``q`` lies in word ``q x W + b div 32``, lane ``b mod 32``, bits
``[8 x lane + 7 : 8 x lane]``. Lanes past the end of a codeword are zero. A DTU
occupies ``Q x W`` words, which is also the number of staging entries and
credits that it takes. On the queue bus, beat ``j`` (0 to 3) of a word
carries bits ``[64 x j + 63 : 64 x j]``.

On a mapper stream a DTU is ``Q x N`` bytes, sent as ``ceil(Q x N / 2)`` words.
When ``Q x N`` is odd, the low byte of the last word is zero. ``mapK_sop``
marks the first word of each DTU, and ``mapK_line`` gives the local line of
the DTU.

Idle DTUs
~~~~~~~~~

At each DTU boundary of a mapper stream, the output framer picks, in
round-robin order starting after the line it sent last, an active line whose
next data DTU has at least its first entry staged. If no line has one, it
sends an idle DTU for the next active line in rotation. An idle DTU has the
line's own ``Q x N`` bytes, all zero, which is a valid codeword sequence. A
partition with no active line sends nothing, and ``map_valid`` stays low.

Data DTUs never start with a zero byte, because SIDs count from 1 to 255 and
skip 0 at the wrap. A receiver can therefore tell an idle DTU from a data DTU
with an all-zero payload by the first byte of its first codeword, before
interleaving.

Limits of the line configuration
--------------------------------

Each line is configured at both levels. The top holds ``N``, ``R``, ``Q`` and
the window, the partition ``N``, ``Q`` and the interleaver's branch count
``I`` and depth ``M``. Software must write the same ``N`` and ``Q`` at both
levels. The ingress drops every DTU of a line whose ``R``, ``N``, ``Q x N``
or ``Q x ceil(N/32)`` lies outside the limits below, and counts each as a
framing error, because one such DTU at the head of the shared FIFO would
otherwise stop every line. The interleaver values are not checked, and a partition line
enabled outside their limits gives undefined data on its own stream only.

=====================  =====================  ====================================
Value                  Range                  Reason
=====================  =====================  ====================================
``R``                  0 to 16                encoder parity registers
``N``                  ``R + 2`` to 255       at least the SID and one more byte
``Q x N``              at least 12            three queue events per DTU
``Q``                  1 to 16                4-bit field, value 0 reads as 16
``Q x ceil(N/32)``     1 to 16                one slot, and at most STAGE_DEPTH
window                 1 to 16                window table row
``I``                  1 to 16                branch pointers per line
``M``                  1 to 255               8-bit field
``M x I x (I-1) / 2``  at most 2,048          bytes of one 256x64 SRAM
=====================  =====================  ====================================

The sum of the windows of all active lines must leave the spare slots derived
under *Retransmission queue*.

A DTU must last at least 12 clk_core cycles. The queue controller takes
three events for it (``grant``, ``written`` and ``sent``) at one per clk_div2
cycle, and RRC messages at one per clk_div4 cycle can take half of those
cycles, so a shorter DTU could not keep the encoder at full rate.

Rates and the full-rate condition
---------------------------------

The encoder emits one coded byte per clk_core cycle and loses one cycle when
consecutive DTUs belong to different lines. Throughput is counted at the
framer port as ``100 x (sum of Q x N over accepted DTUs + changes of line) /
clk_core cycles`` over a measurement window, and must reach 99.

===================================  ===============  ========================
Stage                                Peak rate        Needed at full load
===================================  ===============  ========================
Framer port, 16 bits at clk_div2     1 byte/ns        ``K/N`` byte/ns
Encoder                              1 byte/ns        1 byte/ns
Queue banks, 8 at clk_div2           128 bytes/ns     1 byte/ns plus replays
Queue bus, 64 bits at clk_div2       4 bytes/ns       0.25 byte/ns each
Interleaver, one RMW per byte        0.5 byte/ns      0.25 byte/ns each
Mapper stream, 16 bits at clk_div4   0.5 byte/ns      0.25 byte/ns each
===================================  ===============  ========================

The encoder runs at full rate when all of these hold:

* the framer offers the next DTU's words at least as fast as ``K/N`` byte/ns,
  which the port allows for every ``K < N``;
* the load is spread over at least two partitions, because one mapper stream
  drains only 0.5 byte/ns;
* each partition has credit for the DTU at the head of the ingress when the
  previous DTU's last codeword starts, which the staging sizes below give;
* the free list is never empty, which the window rule below gives.

Staging depth
~~~~~~~~~~~~~

``STAGE_DEPTH`` is the sizing parameter of ``rsi_line_group`` (16 as built,
8 to 32 accepted). A partition holds credit for a DTU from its grant until
the output framer has read each of its entries. Take 16 lines loaded in turn
with ``N = 255`` and ``Q = 1``. Each partition then receives an 8-entry DTU
every 1,024 ns. A DTU is sent to its partition only after its last word is
written into its slot, so its credit is held for the encoding time
(256 ns), the queue bus transfer (about 20 ns), the wait for the mapper
stream's current DTU (at most one DTU, 510 ns) and its own drain (512 ns),
about 1,300 ns in all. That is 1.3 DTUs, or 11 entries, so 16 entries keep
full rate and 8 cannot. With fewer than 8 entries a 255-byte codeword can
never be reserved, and credit stalls the encoder.

In general the encoder runs at full rate when any two consecutive DTUs of
one partition fit together in ``STAGE_DEPTH`` entries, and each DTU of a
partition has drained within the time that the DTUs of the other lines in
between take to encode. With 16 entries, two 8-entry DTUs fit. A 16-entry
DTU (``N = 255``, ``Q = 2``) beside 8-entry DTUs of the same partition does
not: it must wait for the partition to empty, and because the ingress FIFO
is shared, every line waits with it. The bench measures this case
separately (``throughput_deep_pct``, 92.04 at 16 entries in the first
measurement) and holds the 99% goal on a workload inside the condition.

The cell count of a partition grows by about 1,050 cells for each staging
entry. At 16 entries the first synthesis gave 33,284 cells, above the
estimate of 25,000. A depth of 8 would come nearer that count, but it cannot
keep the 8-entry DTUs of ``N = 255`` at full rate, so the depth stays at 16.

Retransmission queue
--------------------

The queue holds 128 slots of 16 words in eight 256x256 single-port banks.
Slot ``s`` lies in bank ``s mod 8`` at rows ``16 x (s div 8)`` to
``16 x (s div 8) + 15``.

Slot life
~~~~~~~~~

A slot is taken from the free list when a new DTU is granted, together with
the line's next SID, and enters the line's window. The window is the SID
range from the line's oldest live entry to its newest grant. An
acknowledged entry inside the range still counts, and a grant that would
make the range longer than ``window`` first releases the oldest entry
(ageing). The events on a slot are:

``grant``
  The slot leaves the free list and enters the tail of its line's window.
  If the range would then be longer than ``window``, the oldest entry is
  released first (ageing).
``written``
  The packer has written the DTU's last word. The DTU is then queued for its
  first transmission.
``sent``
  The transmit engine has sent the DTU's last beat, for the first
  transmission or for a replay.
``ACK (line, SID)``
  If the SID is held, its entry leaves the window (released), and a listed
  replay of it is cancelled. A replay that is already committed goes on.
``NACK (line, SID)``
  If the SID is held and has no replay listed or committed, a replay is
  listed.
``commit``
  The controller takes the oldest listed replay of a line that has no
  committed replay, and commits it. From then on, no ACK, release or line
  disable can cancel it or free its slot. Only a committed replay asks the
  arbiter for credit (*Design review*, case 14).
``release``
  Ageing, an ACK, the line's disable or the first grant of its next
  activation removes the entry from the window.

A DTU is *held* while it is in its line's window, fully written and sent once.
An ACK or NACK for a SID that is not held (unknown, aged out, or not yet fully
sent) changes nothing and increments the unmatched-message counter. A NACK
for a held SID with a replay already listed or committed changes nothing and
is not counted.

A slot returns to the free list when all of these hold: it is released,
fully written, sent once, and has no replay listed or committed. The
arbiter grants no new DTU while the free list is empty, so the packer never
waits for a slot.

Replays and order
~~~~~~~~~~~~~~~~~

Replays of a line are committed one at a time, oldest SID first. A committed
replay waits for credit in its partition. While it waits, the arbiter grants
no new DTU of that partition, so replays go out ahead of every new DTU
granted after the commit. Each partition bus sends whole DTUs in the order in
which they became ready: a new DTU at its ``written`` event, a replay when its
credit is reserved. Replays therefore never split another DTU of the line.

Spare slots
~~~~~~~~~~~

A slot is in use while it is in a window, or released but not yet written or
sent, or carries a committed replay. DTUs that are released but not free
have credit reserved in their partition, so their number is at most the
credit of all four partitions, ``4 x STAGE_DEPTH / E`` for DTUs of at least
``E`` entries. A committed replay that waits for credit holds one slot more
and no credit. The window sum of the active lines must therefore be at most
``127 - 4 x STAGE_DEPTH / E``, which is 63 with ``E = 1`` and 119 for the
8-entry DTUs of ``N = 255``. With that, the free list never empties while
DTUs are released by ageing, and the arbiter cannot wait for a slot that
only an ACK would free.

Line disable
~~~~~~~~~~~~

When a line is disabled at the top, the controller releases every entry of
its window and cancels its listed replays. Committed replays are sent. Slots
are freed by the rule above, so a disabled line drains its slots as its last
DTUs are written and sent. The top reports the line as drained when it owns
no slot and no DTU of the line has been reached by the ingress without
being granted. This keeps the slots of a disabled or reconfigured line from
accumulating (*Design review*, case 12). If the line is enabled again before
its window is empty, the first grant of the new activation releases the
remaining entries in the same way.

Queue controller pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

``rsi_queue_ctrl`` runs on clk_div2 and takes one event per cycle in two
stages:

1. *Read*: the event arbiter picks one event by fixed priority: ``sent``,
   RRC message, credit for a replay, ``grant``, ``written``, release of a
   disabled line's entry, commit. The stage reads the line's window row into
   pipeline registers, or the write stage's new row when the event is on
   the line in the write stage.
2. *Write*: the stage reads the slot flags that the event touches,
   computes the new row and flags, writes them back, frees a slot that has
   just met the free rule, and issues the outputs of the event.

Only a release or a commit on the line in the write stage waits one cycle,
because its candidates are found from the tables. Two events on one slot
are always on one line, and slot flags are read and written only in the
write stage, so forwarding the row is enough. ``grant`` comes before
``written`` so that a ``written`` event can never pass the grant of its own
slot. RRC messages come right after ``sent`` events, which arrive at most
one per cycle and far less often on average, so the decoder's 8-deep FIFO
keeps up with one message per clk_div4 cycle. The queue controller's unit
bench and the bench run ``replay`` check this at that rate; it is not
proved. ``sent`` events carry their line from the transmit
engine, and ``written`` events take theirs from a 4-deep queue of granted
lines, because DTUs are written in grant order. A grant with
``grant_first`` whose window still holds entries of the line's earlier
activation releases them first, one per event, and no ``written`` event is
taken meanwhile. The line enables and windows are registered on clk_div2 at
the controller's input, so a line disable is taken one clk_div2 cycle later.
No replay is committed while another commit is in the write stage or a
committed replay waits for credit. The next free slot is offered as soon as
the last grant has been taken, never that grant's slot, and only while fewer
than four granted DTUs wait for their ``written`` event, which bounds the
written queue for lines of very short DTUs. The message and pipeline models
in ``model/`` check this scheme (see *Queue models*).

Clocks
------

=========  ========================================  ==========  =========  =====
Clock      Source                                    Period      Uncert.    Modes
=========  ========================================  ==========  =========  =====
clk_core   port, south edge middle                   1.000 ns    30/10 ps   func
clk_div2   division clock gate on clk_core           2.000 ns    60/10 ps   func
clk_div4   division clock gate on clk_core           4.000 ns    120/10 ps  func
clk_ring   port, south edge                          10.000 ns   300/10 ps  func
scan_clk   port, south edge                          10.000 ns   300/10 ps  shift
=========  ========================================  ==========  =========  =====

Every level divides its own clocks. A 2-bit phase counter on clk_core drives
the enables of two ICG division gates on clk_core. The clk_div2 gate passes
the clk_core edge that ends a cycle with an odd count, and the clk_div4 gate
the edge that ends a cycle with count 3. Both divided clocks therefore rise
on clk_core edges, through trees as deep as clk_core's own, and both are
defined as generated clocks on their gates' outputs. A clk_core register that
sends to a divided-clock register changes only in a cycle that ends with that
clock's edge, and a clk_core register that reads a divided-clock register
samples it once, in the first clk_core cycle after that clock's edge. The
phase counter exports these cycles as ``div2_tick`` and ``div4_tick``. A
clk_core counter may also be read by a divided-clock register as a level in
any cycle, where every value that it passes through is valid (the staging
buffer's credit count is one). Every
path between clk_core, clk_div2 and clk_div4 is timed at the period of the
faster clock, with no false path. The only multicycle paths are the
mapper paths of the partitions at the top, described under *Partition port
budgets*.

The division gates have their test enable on ``test_mode``, so in shift mode
every domain runs on scan_clk. Functional clock gates have their test enable
on ``scan_en``. Only the top has clock muxes, at the clk_core and clk_ring
roots. The partitions receive scan_clk on their ``clk_core`` and ``clk_ring``
pins in shift mode.

Alignment
~~~~~~~~~

The chip alignment pulse ``align`` reaches the phase counter of every level
in the same cycle: the top registers it at the port and sends it through
three more clk_core registers, and a partition's ``align_in`` pin is driven
from the top's second stage and passes the partition's own two registers. A
counter is in phase when its count is 0 in the cycle in which the pulse
arrives. A counter that reads ``c`` then holds for ``c`` cycles, starting in
the next cycle, and both division enables are forced low while it holds.
Holding only removes divided edges, so no divided clock sees a short period,
and no two clk_div2 edges come closer than 2 clk_core cycles, nor clk_div4
edges closer than 4 (*Design review*, case 11).

Resets
~~~~~~

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active-low top inputs.
Each is synchronized once at the top by a two-stage synchronizer with
asynchronous reset, bypassed by ``test_mode``. Its output passes through one
top register, which drives the partitions' reset pins, and then through two
more registers at each level before it reaches the units. Every unit
therefore sees the reset in the same cycle at both levels. All other
registers use synchronous reset, because ASAP7 scan flops have no reset pin.

The phase counters load count 0 in the first and in the last cycle of the
reset at their unit, and keep counting, so the divided clocks run during
reset and every divided-domain register sees its reset on live edges. The
second load gives a counter that powers up unknown a known count, because
no reset edge is seen at power-on, and it leaves every level's counter at 0
as the reset ends. A load only drops divided-clock pulses, so no divided
period is ever shortened. After a core reset
every level's ports stay closed (``fr_ready``, ``mapK_valid`` low and
``rrc_valid`` ignored) until the first alignment pulse has been received and
the counters are in phase (*Design review*, case 16). The chip must
therefore send an alignment pulse after every reset of the block.

============  ======================  ===========================================
Reset         Minimum low time        Derivation
============  ======================  ===========================================
rst_core_n    16 clk_core cycles      2 synchronizer + 3 pipeline stages, then
                                      two clk_div4 periods (8 cycles) of reset
                                      at every unit, plus 3 cycles of margin
rst_ring_n    8 clk_ring cycles       2 synchronizer + 3 pipeline stages, then
                                      2 ring cycles at every node, plus 1
============  ======================  ===========================================

A core reset alone clears every queue, buffer, interleaver and the core-side
configuration copies. The line enables, which live on the ring side, are not
touched, so lines come back with their configuration after the alignment
pulse. A ring reset alone clears the ring-side registers. Their enables fall,
so every active line is disabled at its next DTU boundary and drains, while
the core-side copies of its configuration stay as they were.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Each level keeps a core-side copy of every line's configuration and an
active flag. The ring-side enable of each line crosses to clk_core through a
two-stage synchronizer. A line becomes active when its synchronized enable is
high and the line is drained at that level. In that cycle the core-side copy
is loaded from the ring-side registers, which are stable because the ring
node ignores writes to the configuration of a line whose enable is set. A
line becomes inactive when its synchronized enable falls, and the units
take this at the next DTU boundary. The SID sequence of a top line restarts
at 1 with the first DTU reached after the line becomes active. A DTU reached
earlier keeps the sequence of its own activation, and the queue controller
releases the entries of the earlier activation before it takes the first
grant of the new one. Each interleaver branch of a partition
line gives zero bytes until it has been filled once after the line became
active, so the memory needs no clearing. Status bits cross back to clk_ring
through two-stage synchronizers. The unmatched-message and framing error
counters cross as Gray codes. Each steps by at most one per cycle of its
clock, and ``set_max_delay`` bounds every bit to its synchronizer at 1,600 ps
(clk_div2) and 800 ps (clk_core), so the skew between the bits stays below
the interval between changes.

Ports are listed in *RSI block interface*. Crossings from and to clk_ring
are bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``.

Partition port budgets
----------------------

The partition's pins face the spine. Every pin except ``map_ready`` is
registered inside the partition. The budgets below give each pin the part of
its clock period that the top's side leaves. They count from the mean clock
arrival at the partition's registers.

==================================  =========  ===========  ============
Pins                                Clock      Input delay  Output delay
==================================  =========  ===========  ============
``qb_*``                            clk_div2   1.2 ns
``cr_valid``                        clk_div2                1.2 ns
``align_in``, ``rst_core_n``        clk_core   0.5 ns
``map_valid``, ``map_data``, ...    clk_div4                2.5 ns
``map_ready``                       clk_div4   2.1 ns
``ring_*``                          clk_ring   4.0 ns       4.0 ns
==================================  =========  ===========  ============

``map_ready`` drives the load enable of the output register directly, so it
has about 1.9 ns of the clk_div4 period less the route from the east edge.

The partition's timing views are written without its two generated clocks,
because the timing model keeps arcs only for clocks defined on ports. Every
pin then has arcs against ``clk_core``. At the top, the queue bus and credit
paths are therefore timed at one clk_core period, tighter than their real
2 ns, and meet it along the spine. The mapper paths cannot, because the top's
mapper ports carry 2.0 ns budgets on clk_div4. The partition's mapper
registers launch and capture only on its own clk_div4 edges, which the
alignment and reset pipelines keep in phase with the top's clk_div4, so the
top's constraints give the paths through ``map_*`` and from ``mapK_ready``
a setup multicycle of 4 and a hold multicycle of 3. These four are the only
timing exceptions between clk_core, clk_div2 and clk_div4, and there is no
false path among them. The phase simulation (``make phase``) shows the
dividers of all five levels in phase after every reset and alignment pulse,
which these exceptions rely on. Flat timing of both levels
(``scripts/flat_timing.sh``), which needs no such exception, passes on
every path of route 10 in both modes at SS and FF (the own checks of
sign-off 09), with partition-to-top hold at FF +42.0 ps at its worst
(``map2_sop``) and top-to-partition hold +41.2 ps, the mapper outputs
behind the final ECO stage's delay buffers. That run is the evidence that
the routed design meets the mapper paths without the multicycles.

Floorplan
---------

Utilization is standard cells and taps plus macros over the core area, as
placed.

The partition has about 3,800 um2 of cells and four 16.72 x 42 um SRAMs
(2,809 um2). At 53% that gives a core of about 137 x 91 um at 1.5:1. Its four
SRAMs stand in a row along the north edge, unrotated (R0) with their pins to
the west, each with a 14 um channel on its pin side for its interleaver. The
staging buffer fills the south-west, near the ``qb_*`` pins, and the output
framer the south-east, near the ``map_*`` pins. Every pin is on the south
edge, which faces the spine. The outline is recomputed from the placed cell
area at RTL freeze.

The first placements moved these estimates. The placed partition holds
4,495 um2 of cells and taps beside the 2,809 um2 of SRAMs, so 53% needs
13,780 um2 of core. The core is 144.666 x 95.040 um (13,749 um2, 1.52:1),
with 352 rows, which brings the SRAMs' north edges within 0.12 um of the
core edge.

The top is about 480 x 240 um (2:1). The four partitions form a 2 x 2 array
in the east, 12 um apart. The upper row is placed R0 and the lower row MX,
so every partition's pin edge faces a 12 um horizontal spine at mid-height.
The spine carries the four queue buses east, the four mapper streams to the
east-edge ports, and the clock trunk. The eight 33.25 x 84 um queue banks
stand in the west in two rows of four, above and below the spine, in facing
pairs (MY then R0) that share a 14 um pin channel. The ingress, encoder and
packer fill the band south of the banks, near the framer pins, and the queue
controller and RRC decoder the band north of the banks, near the RRC pins.
The transmit engine sits at the west end of the spine. The placed top is
500 x 250 um, somewhat larger than the estimate, to fit the banks' pin
channels, the spine and a 10 um strip east of the partitions, with gaps of
11.72 and 11.88 um between the partitions.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``badbd77``. The outlines follow from the
placed areas of that RTL:

==============  =================  ===========  ===============  ===========
Level           Cells and taps     Macros       Core             Use
==============  =================  ===========  ===============  ===========
rsi_line_group  4,547 um2          2,809 um2    13,749 um2       53.5%
rsi_top         7,607 um2          79,430 um2   121,785 um2      71.5%
==============  =================  ===========  ===============  ===========

The partition's 7,356 um2 at 53% need 13,879 um2 of core, which the
144.666 x 95.040 um core meets within 1%. The top's macros are the four
partitions (146.826 x 97.2 um each) and the eight queue banks, and its
outline is set by their rows and channels, not by a utilization target.

Cell count of the top
~~~~~~~~~~~~~~~~~~~~~

The top was first estimated at 18,000 cells. Its synthesis in the flow of
route 04 gives 53,951 standard cells (``synth_stat.txt`` of the top's
flow), with 8,694 flip-flops; route 02's gave 52,716, of which sign-off
counted 47,131 logic cells once buffers and ties were set aside. Route 04
maps adders without the platform's full-adder map and reads the queue
controller's window with every line selecting its own entry (*RSI
verification plan*, section on the window read of the queue controller),
1,235 cells more than route 02. The
estimate left out most of the storage that the sizes in this document fix.
The table gives each unit, with its synchronizers, gates and muxes, as
synthesized with its hierarchy kept by ``scripts/unit_cells.tcl`` on the
top's canonicalized RTL (``1_1_yosys_canonicalize.rtlil`` of the top's
flow), with the flow's ABC script and adder mapping, the LVT, RVT and SLVT
libraries at SS and the partitions and queue banks as black boxes. You run
it with ``LEVEL=rsi_top ADDER_MAP= RTLIL=<that file> OUT=<folder> yosys -c
scripts/unit_cells.tcl``. On the RTL of route 04 it gives 54,984 standard
cells, 2% more than the flat synthesis, because no logic is shared across
unit boundaries.

==================  ======  ==========  ===================================================
Unit                Cells   Flip-flops  What the flip-flops hold
==================  ======  ==========  ===================================================
``rsi_queue_ctrl``  21,866  3,625       window table of 16 lines x 16 entries, each a slot
                                        number with live and listed flags (2,304), and per
                                        line the oldest SID, its position and the entry
                                        count (272); written, sent, released and committed
                                        flags of 128 slots (512); slots owned and DTU words
                                        of each line (176); line enables and windows at the
                                        input (96); event queues and both stages (265)
``rsi_transmit``    13,449  2,099       ready DTUs of each partition bus, 4 x 16 entries
                                        of slot, line and length, one for each DTU that
                                        STAGE_DEPTH credit admits (832); the three
                                        later beats of each bus's current word (768); queue
                                        bus output registers (256); DTU and fetch state (243)
``rsi_ring_node``   4,972   929         ring-side configuration and enables of 16 lines
                                        (352); core-side copies (336); synchronizers (128);
                                        active and drained flags (32); ring path and Gray
                                        counters (81)
``rsi_rs_encoder``  4,270   283         parity of up to 16 bytes (128); generator
                                        coefficients of the line's ``R``, partly constant
                                        after synthesis; byte and codeword counts
``rsi_ingress``     4,020   542         word FIFO of 16 x 22 bits (352); port register,
                                        DTU look-up and unpacking (190)
``rsi_packer``      3,559   826         two 256-bit word entries (512); clk_div2 write
                                        register (256); slot, word and last tags (58)
``rsi_arbiter``     2,136   228         next SID of 16 lines (128); credit of 4 partitions
                                        (20); grant and encoder state (80)
``rsi_rrc``         625     140         message queue of 8 x 13 bits (104); port register
                                        and counts (36)
``rsi_clocks``      74      22          phase counter, enables, reset and alignment
                                        pipelines, four reset synchronizer flops; two
                                        division gates and two clock muxes
Queue banks         8                   the eight SRAM wrappers, black boxes here
Top level           5                   tie cells
Total               54,984  8,694
==================  ======  ==========  ===================================================

Every block of storage follows from a size in this document (16 lines,
windows of 16, 128 slots, STAGE_DEPTH, 256-bit slot words, 64-bit beats,
``R`` up to 16) or from a registered port or crossing that it requires. Three
depths are not derived here: the ingress word FIFO (16 words), the RRC
message queue (8 messages) and the packer's two word entries, 968 flip-flops
in all. No block was found that the function does not use. The cells follow
the storage: the queue controller and the transmit engine, which hold the
window table, the slot flags, the DTU queues and the beat buffers, take 66%
of the flip-flops and 64% of the cells. The top is therefore planned at
49,000 logic cells, 55,000 with buffers and ties, and 8,700 flip-flops, in
place of 18,000 cells.

Clock tree
----------

The requirements cap insertion at 600 ps to clk_core sinks and 700 ps to
divided-clock sinks, counted from the ``clk_core`` pin with the partitions
included, and limit skew to 100 ps within each clock and between launch
and capture on every path that crosses a ratio. The tree therefore brings
every clk_core, clk_div2 and clk_div4 sink of both levels into one window
about 50 ps wide. With 5% OCV, such a window leaves about 95 ps of skew less
the common-path credit, so the window must not widen.

The top's tree is built by hand (``flow/rsi_top/clock_tree.tcl``) in LVT
clock buffers. clk_core enters at the middle of the south edge and passes
the test mux beside the pin. A trunk buffer there drives a spine buffer at
mid-height, 118 um north over the lower west partition on M7. From the
spine buffer, a branch buffer serves each column of partition pins, the
clk_div2 gate is fed where the channel west of the partitions meets the
spine, and a west root buffer feeds the clk_div4 gate and the top's own
clk_core registers. The clk_div4 gate stands at the centre of its 122
registers. Behind the clk_div2 gate a root buffer feeds four group buffers,
and each of these feeds four branch buffers at the centres of clusters of
the 6,414 clk_div2 registers in the bank channels and in the bands north
and south of the partitions. The top's clk_core registers have two groups
of four branches. The tree builder builds only the local trees below the
branch buffers. Every net between clock buffers is routed on M6 and M7,
and the trunk, spine, root and group nets at twice the width and spacing.
No clock buffer stands in the channel between the queue banks and the
partitions. clk_ring follows the same trunk and spine, and its registers
are balanced to the core clocks, because both carry scan_clk in shift mode.

The local trees are balanced at their leaves, and then every branch is
delayed at its root by BUFx4 delay buffers until its sinks' mean arrival
lies within one buffer of the latest branch's. A partition's sinks count its
clock pin plus its own mean latency from its views (213.7 ps at SS, 131.4
ps at FF, with derate, sign-off 09).

Inside the partition the two division gates hang near the root of
clk_core, and their small trees would clock the divided registers well
ahead of its clk_core registers (42 ps for clk_div2 and 68 ps for clk_div4
at SS in sign-off 08). The partition's tree stage therefore delays each
divided tree at its root buffer, behind the gate, until its mean arrival
is within 15 ps of the clk_core registers', as it does for clk_ring.

The budget below gives the arrival from the ``clk_core`` pin at each point
of the tree without derate, as the tree stage built it (placement
parasitics, ``scripts/clock_budget.sh`` on the tree stage's database). A
point behind delay buffers includes them. The routed figures are compared
against this table in the run record of each routing. The partitions'
latency comes from their views, which include the 5% derate, so their rows
are about 10 ps late at SS.

==========================================  ==============  ==============
Point, arrival from the clk_core pin        SS (ps)         FF (ps)
==========================================  ==============  ==============
Test mux output                             36              20
Trunk buffer output                         65              36
Spine buffer output                         120             74
Partition branch buffers, delayed           227 to 235      141 to 142
Partition clk_core sinks, mean              468 to 476      288 to 289
clk_div2 gate input                         159             102
clk_div2 gate output                        181             114
clk_div2 root buffer output                 220             133
clk_div2 branch buffers, delayed            302 to 362      191 to 230
clk_div2 sinks                              453 to 523      280 to 330
West root buffer output                     168             107
Top clk_core branch buffers, delayed        344 to 370      219 to 238
Top clk_core sinks                          456 to 483      280 to 303
clk_div4 gate output                        274             183
clk_div4 sinks                              475 to 476      299 to 300
clk_ring spine buffer output                114             71
Partition clk_ring sinks, mean              477 to 483      293 to 295
Top clk_ring sinks                          466 to 488      278 to 284
Every sink of both levels                   453 to 523      278 to 330
==========================================  ==============  ==============

Every branch's mean lies at 457 to 481 ps at SS and 282 to 302 ps at FF.
The window of every sink is 70 ps wide at SS, because one clk_div2 local
tree (branch 1, 261 registers) has a leaf 43 ps after its mean, and 53 ps
wide at FF. Both stay under the caps. The delay buffers that bring the
partitions' branches to the window speed up at FF as the partitions' own
trees do, so the partitions stay within the FF window too.

Power grid
----------

Partitions use M1 to M6 with their supply pins on M6 straps. The top uses
M1 to M7, with M7 straps across the die joined to the partitions' M6 straps
and to macro grids over the queue banks. The 3% static IR limit is shared as
1% for a partition and 2% for the top, which is fed where the chip grid
would feed its M7 straps. The analysis takes 2 mW for each 256x64 SRAM and
5 mW for each 256x256 SRAM.

Test
----

Every flop except the reset synchronizers is on a scan chain. A partition
has 4 chains, and the top has 4 chains of its own and passes the 16
partition chains to its ports. Chains are stitched by location within one
level. A synchronizer's stages stay consecutive on a chain, and no chain ends
on a first stage.

Model checking
--------------

The queue rules above were checked in two Murphi models before
``rsi_queue_ctrl`` was written. What they cover, what they leave out and
what they found is kept in *Queue models*. You run them with ``make model``.
