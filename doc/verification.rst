RSI verification plan
=====================

The block is verified at its ports by one self-checking testbench,
``rsi_tb`` in ``tb/rsi_tb.sv``. It drives ``rsi_top`` as the access chip
would and checks every mapper word against a behavioural reference model,
``rsi_ref_model`` in ``tb/rsi_ref_model.sv``. Both were written from *RSI
block specification*, *RSI block interface* and *Queue models*, without
reference to the RTL. A second, smaller bench, ``rsi_phase_tb`` in
``tb/rsi_phase_tb.sv``, looks inside the design at the division gates of all
five levels.

How the bench drives the block
------------------------------

=========  ===============================  ====================================
Input      Driven with                      Note
=========  ===============================  ====================================
clk_core   ``+period_ns`` (1 ns)            added last by the runner
clk_ring   10 ns, first edge at 3.37 ns     never meets a clk_core edge
scan_clk   10 ns                            unused in functional mode
test_mode  0                                every run
scan_en    0                                every run
=========  ===============================  ====================================

The divided clocks are internal, so the bench keeps its own phase counter, as
a chip would. The clk_core cycle in which the bench drives ``align`` high has
count 0. This matches the block, because the pulse passes four clk_core
registers before it reaches the counters, and four cycles are one clk_div4
period. A cycle with an odd count ends with a clk_div2 edge, and a cycle with
count 3 ends with a clk_div4 edge. The bench samples the block's outputs half
a clk_core cycle before each of its own divided edges and changes its inputs
half a cycle after, so every transfer happens on an edge that both sides
agree on. A framer word, once presented, is held until it is taken, and
``fr_line`` carries noise on every word but the first of a DTU.

A pulse at count 0 changes nothing, and the bench sends it with traffic
running. Before a pulse at count 1, 2 or 3 the bench stops its own ports
(``fr_valid``, ``rrc_valid`` and every ``mapK_ready`` low) at one of its
clk_div4 edges, because the block drops divided edges while it realigns and
the two sides disagree on the edges for up to eight cycles. It resumes at its
first clk_div4 edge twelve cycles after the pulse.

Register ring frames are sent with one idle clk_ring cycle between them, and
several may be in flight. Every response must carry the request's header
with bit 15 set and node 0, and a write response must carry the written
data. A request for node 5 or above must leave the ring as a request, with
its node field five lower.

How the bench checks
--------------------

The reference model holds what can be predicted without timing:

* the Reed-Solomon code over GF(256), primitive polynomial 0x11D,
  ``g(x) = (x + a^0) ... (x + a^(R-1))``, by long division;
* the framing rules of the framer port (padding, cutting, dropping, stray
  words) and the framing errors that they count, with every DTU of a line
  outside the limits of the configuration dropped;
* the coded DTU of a framer DTU for a given SID;
* the inverse of each line's convolutional interleaver.

The order of data and idle DTUs on a mapper stream depends on timing, so the
stream is not predicted word by word. For each stream and local line the
bench collects the line's bytes in stream order, using ``mapK_sop``,
``mapK_line`` and ``Q x N`` bytes per DTU. Output byte ``k`` is taken as input
byte ``k - (k mod I) x M x I``, and an output byte for a negative position
must be zero. The recovered input is cut into DTUs of ``Q x N`` bytes. A DTU
that starts with 0 must be all zero and counts as idle. Any other DTU is data,
and its first byte is its SID.

Each data DTU goes to the checker of its top line (stream ``K``, local line
``L`` is line ``K + 4 x L``):

* A new DTU must carry the SID after the previous new one (1 to 255, then 1)
  and equal the model's coded DTU of the next DTU offered on that line, byte
  for byte. A DTU may be skipped only where the run marked it as possibly
  dropped. Where a run enables a line again, the SIDs may restart at 1, but
  only on a DTU offered after the new enable. A DTU offered before it was
  reached in the old activation and must carry that activation's next SID.
* A DTU with a SID seen before is a replay. It must equal the first
  transmission, and is accepted only as often as NACKs allow. A replay that
  the run requires must arrive before the run ends.
* When a line is disabled, the DTUs that never came out may be no more than
  the stream positions that its interleaver still held.

The stream checker also fails a word outside a DTU, a ``mapK_sop`` inside a
DTU, a change of ``mapK_line`` inside a DTU, a non-zero pad byte, an unknown
bit in a moved word, a DTU of a local line that is not enabled, and
``mapK_valid`` high on a stream none of whose lines has been enabled.

In every clk_core cycle the bench checks that ``fr_ready`` changes only after
its clk_div2 edges and every ``mapK_*`` output only after its clk_div4 edges.
From eight cycles after a core reset until four cycles after the next pulse,
``fr_ready`` and every ``mapK_valid`` must be low.

At the end of a run the mappers take every word until each DTU offered and
each required replay has been recovered. RRC_UNMATCHED and FRAMING_ERRORS are
then read over the ring and compared, modulo 256, with the model's counts,
and LINE_STATUS is read for every line at both levels. A wait that times out,
the watchdog, a missing ring response, an RTL assertion or a crash fails the
run.

Runs
----

The runner starts the bench once for each entry, from the repository root,
with ``+period_ns=1`` added last. A run passes when its last line is
``BENCH PASS``. Wall times were measured on the RTL with Verilator 5.046,
while other jobs loaded the machine.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Plusargs
     - What the run does and checks
     - Rules and review cases
   * - ``+test=workload``, ``+test=workload +deep``
     - All 16 lines enabled and loaded in turn for eight rounds, framer
       always offering, mappers always ready, no RRC messages (windows are
       released by ageing). Lines 0 to 11 have N = 255, R = 16, Q = 1.
       Line 12 has N = 128, Q = 2, line 13 N = 200, line 14 N = 96, Q = 2,
       and line 15 N = 128, Q = 2 (N = 255, Q = 2 with ``+deep``). I and M
       differ per line. Prints ``FIGURE throughput_pct`` (or
       ``throughput_deep_pct``) over rounds 2 to 8 and the cycles per DTU of
       each line. With ``+deep`` the run then gives all 16 lines short DTUs
       of R = 2, Q = 1, I = M = 1 and windows summing to 63, at N = 12, 13
       and 16 in turn. After ten rounds of warm-up the throughput over about
       20 us must reach 99 at each size. Lines 0 to 3 then get N = 4
       (Q x N = 8), and their 32 DTUs, offered among DTUs of the other
       lines, must be dropped and counted in FRAMING_ERRORS. The N = 12
       measurement is then repeated with an RRC message on every clk_div4
       edge, each for SID 0 with a random ACK or NACK, first for random
       lines and then all for line 0. The throughput must again reach 99, a
       message must be taken at every clk_div4 edge of the window, and
       RRC_UNMATCHED must grow by the number of messages, modulo 256.
     - Rates and the full-rate condition, staging depth, limits of the line
       configuration, RRC port, review 1 and 7
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Eight random lines with random N, R, Q, window, I and M within the
       limits, every ``mapK_ready`` toggled at random (30 to 95% per stream),
       gaps on the framer, early ``fr_eop``, DTUs cut by extra words, DTUs
       ended by the next ``fr_sop``, stray words, and DTUs for lines that are
       not enabled. On about half the lines the bench sends ACKs and NACKs
       whose outcome is certain, and keeps the SID range of their windows
       below the window so that nothing of theirs is aged. Every word that
       moved must appear once in the de-interleaved stream.
     - Framer port, RRC port, retransmission queue, review 6
   * - ``+test=replay``
     - Directed queue cases: unmatched messages, a second ACK, NACK after
       ACK, two NACKs in a row, ACK then NACK and NACK then ACK in
       consecutive cycles, ACK and NACK during a write, ACK during a
       committed replay, ACK of a listed replay, ageing of a DTU with a
       committed replay, NACK against the grant that ages its DTU (order
       free, five offsets), disable with a committed and a listed replay,
       SIDs from 1 after enabling again, two Q = 2 lines of partition 0
       (N = 255, each DTU the whole staging buffer) with a NACK, ACKs one to
       four clk_div4 cycles after a NACK followed by DTUs that need every
       credit, a 2 us framer pause inside a DTU, and 250 unmatched messages
       at full rate. Every line must drain when disabled. Lines 0 to 7 then
       get N = 60, R = 8, Q = 1, a window of 3 and I = M = 1. While the
       framer offers DTUs back to back, first of line 0 and then of all
       eight lines, an RRC message for line 0 with SID 0 and a random ACK or
       NACK comes on every clk_div4 edge, 15,000 and then 8,000 of them. No
       RTL assertion may fire, and RRC_UNMATCHED must grow by the number of
       messages, modulo 256.
     - Where requests meet, slot life, review 2, 3, 14 and 15
   * - ``+test=models``
     - The seven counterexample scenarios of *Queue models*, each as
       written there. Scenario 6 is driven at the ports as a burst of the
       shortest DTUs that the limits accept (N = 12, R = 0, Q = 1) with RRC
       messages and other lines' DTUs in between.
     - Queue models, review 3 and 14
   * - ``+test=resets``, ``+test=resets +seed=4 +verilator+rand+reset+2
       +verilator+seed+4``
     - Power-up with both resets at their minimum length, the second entry
       from a random start state. Core reset alone four times in
       mid-traffic, in a cycle of each count, at exactly 16 clk_core cycles,
       with the ports closed for 300 cycles the first time. Ring reset alone
       four times at 8 clk_ring cycles. Both resets together twice. After a
       core reset: ports closed until the pulse, RRC messages sent while
       closed are ignored, the waiting framer word is taken as soon as the
       ports open, and an RRC message at the first clk_div4 edge twelve
       cycles after the pulse is counted. After a ring reset: a ring access
       in the first clk_ring cycle after the reset has passed its
       synchronizer and pipeline, registers at their reset values, every line
       drains at both levels, DTUs in flight leave with their old
       configuration, none is cut. A last ring reset comes while a DTU of
       line 0 (N = 255, R = 16, Q = 2, 16 entries) waits at the ingress for
       the credit of partition 0, with stream 0 stalled. The top must not
       read drained while it waits, and once the stream runs the DTU must
       leave with the next SID before both levels read drained.
     - Resets, configuration crossing, review 4, 5 and 16
   * - ``+test=align``
     - Traffic on eight lines with random ``mapK_ready``, and two pulses at
       each count 0 to 3. Outputs must keep to the bench's new edges, and
       traffic continues with nothing lost.
     - Alignment
   * - ``+test=config``
     - Windows summing to 63 move twice between groups of four lines
       (lines 0 to 3, 4 to 7, 8 to 11), each group filling them with small
       DTUs, no ACKs. Each disabled line must drain, and the last group must
       keep running. A write to the configuration of an active line is
       ignored at both levels. Line 9 is reconfigured with the documented
       sequence while lines 8, 10 and 11 run. The enable of line 10 is
       written again while it drains, and its SIDs restart at 1. Lines 0
       and 1 then get N = 255, R = 16, Q = 2 (16 entries) and a window of 4.
       With stream 0 stalled, line 0's SID 3 takes every credit of
       partition 0 and its next DTU waits at the ingress. Line 0 is disabled
       with the documented sequence, and the top must not read drained while
       the DTU waits. Once the stream runs, the DTU must be granted before
       the top reads drained and leave with SID 4, a DTU of line 1 behind it
       must follow, and nothing of line 0 may reach stream 0 after both
       levels read drained. The same wait with N = 100, Q = 4, and the top
       enable written to 0 and back to 1, must give the waiting DTU SID 4
       and the first DTU of the new activation SID 1. Line 0 then gets
       N = 18, R = 16, Q = 8 (8 entries in 8 framer words), lines 1 to 15
       get N = 64, R = 8, Q = 1, and the first DTU of each of lines 1 to 15
       is ACKed, so none of them owns a slot. For each of lines 1 to 15 in
       turn, with stream 0 stalled, two DTUs of line 0 take the credit of
       partition 0 and a third waits for it. That DTU leaves room in the
       ingress FIFO, so the DTU of the line behind it is reached and waits
       at the ingress head. The line is disabled at the top and must read
       neither active nor drained while that DTU waits. Its top LINE_R is
       then written to R + 4 (modulo 17), which must read back. Once the
       stream runs, the DTU must be granted before the top reads drained and
       leave with the line's next SID, coded with the old R. Line 0 is then
       checked in the same way, with N = 64 and its first DTU ACKed, behind
       a DTU of line 4 with N = 18, R = 16, Q = 8. Unused addresses read 0,
       and a request for node 6 comes back as a request. 260 dropped DTUs
       wrap FRAMING_ERRORS.
     - Line disable, enabling and reconfiguring a line, register ring,
       configuration crossing, review 12
   * - ``+test=corners``
     - Line 3 has I = 16, M = 17 (2,040 of its 2,048 interleaver bytes).
       Lines 12 and 14 have I = 16 and are disabled with data still in their
       interleavers, then enabled again. Every branch must start from its
       base and send zero until filled. A burst of 30 DTUs of N = 33
       (two words per codeword) on line 5 fills the staging buffer of
       partition 1. Line 6 has a window of 16. You ACK SIDs 2 to 8 and then
       SID 1, so SID 9 becomes the oldest held entry, and NACKs of SIDs 9 to
       13 must each give a replay. Lines 1, 9 and 13 of partition 1 then
       carry DTUs of N = 255, Q = 2, which take all 16 staging entries.
       With stream 1 stalled, line 9 commits a replay and lines 1 and 13
       list theirs behind it. The replays must reach the stream in the
       order 9, 13, 1. Well-formed DTUs of line 15, which was never set up,
       and of line 13, disabled with a valid setting, must be dropped and
       counted in FRAMING_ERRORS.
     - Interleaver memory and restart, staging credit, window search,
       commit turns, dropping DTUs of inactive lines
   * - ``+test=vectors``
     - The published codewords of ``tests/cases/rs_vectors.txt`` in the
       second codeword of Q = 2 DTUs, checked against the block's bytes
       directly. R = 0, N = R + 2 at R = 16, Q = 16 with a window of 16
       (both written as 0) and I = 16, an interleaver at 2,046 of its 2,048
       bytes, and 300 DTUs of N = 4, R = 2, Q = 3 (12 bytes, the smallest
       DTU that the limits accept) with an all-zero payload through the SID
       wrap.
     - Byte and word formats, limits of the line configuration, review 13

Results on the RTL
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Run
     - Wall time
     - Result
   * - ``+test=workload``
     - 0.3 s
     - passes, ``throughput_pct`` 100.00
   * - ``+test=workload +deep``
     - 2.2 s
     - passes, ``throughput_deep_pct`` 92.04. Short DTUs reach 100.00 at
       N = 12, 13 and 16, and 100.00 at N = 12 with RRC messages for random
       lines and for line 0
   * - ``+test=random +seed=1``
     - 0.6 s
     - passes
   * - ``+test=random +seed=2``
     - 1.0 s
     - passes
   * - ``+test=replay``
     - 1.2 s
     - passes
   * - ``+test=models``
     - 0.1 s
     - passes
   * - ``+test=resets``
     - 0.6 s
     - passes
   * - ``+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4``
     - 0.6 s
     - passes. The RTL's assertions now wait for a first reset. Before
       that, the edge-spacing assertions of ``rsi_clocks`` and one of
       ``rsi_stage_buffer`` fired at 1 ns on the random power-up state.
   * - ``+test=align``
     - 0.1 s
     - passes
   * - ``+test=config``
     - 1.1 s
     - passes
   * - ``+test=corners``
     - 0.4 s
     - passes
   * - ``+test=vectors``
     - 0.1 s
     - passes
   * - all twelve
     - about 8.4 s
     -

With ``+deep`` the workload gives line 15 a DTU of N = 255, Q = 2, which
takes all 16 staging entries. It waits until partition 3 has sent line 11's
DTU whole, and line 3's DTU then waits about 250 cycles for half of line
15's DTU to leave. Lines 3 and 15 take 508 and 614 cycles per DTU against
256 and 511, and every other line runs at full rate, which gives 92.04.
The plain workload gives line 15 N = 128, Q = 2 (8 entries), inside the
full-rate condition of the specification, and reaches 100.00.

The bench fails on a wrong design. A copy of the RTL whose encoder inverts
bit 0 of every parity byte fails every run within 0.4 s. A copy whose
SID counter goes from 255 to 0 passes every run except ``+test=vectors``, in
which the DTU with SID 0 and a zero payload is taken for an idle DTU and is
missing at the end.

Mutation checks
---------------

The sign-off's mutants check (``make mutants``) draws mutants of the RTL as
Yosys reads it, without assertions, and runs the twelve runs above on each
of them. A mutant is caught when a run fails or hangs. The first rounds at the
top left three survivors (``runs/mutants_01.rst``). Two are now caught by
``+test=resets``, and the third is proved to change no output. Two later
survivors of the control draw are in the last rows. One is caught by
``+test=config``, and the other only delays the ingress by one cycle.

=====================================  =================================  ====================
Mutant                                 Effect                             Answer
=====================================  =================================  ====================
``u_clocks.g_top.u_ring_reset_sync``,  the ring reset reaches the nodes   caught by
second stage never reset               one clk_ring edge later            ``+test=resets``
``u_group2.u_clocks``, bit 0 of the    partition 2 counts 1, 3, 1, 3      caught by
count stuck at 1 during a core reset   through a core reset, so its       ``+test=resets``
                                       clk_div4 edges come every 2
                                       cycles, and ends it at 1
``u_group1.u_framer``, ``div4_seen``   none at any output                 proved, see below
inverted
``u_ring.g_top.copy_r``, load          the core copy of R follows the     caught by
condition inverted                     ring-side R except as the line     ``+test=config``
                                       becomes active
``u_ingress.after_div2_edge``          the ingress sees each FIFO write   survives, shown to
inverted as the guard of               one clk_core cycle later           be a one-cycle
``write_pointer_core``                                                    delay, see below
=====================================  =================================  ====================

Ring reset
~~~~~~~~~~

Both stages of the reset synchronizer take the reset asynchronously, and
the reset then passes three registers, so the ring nodes see it from the
third clk_ring edge after ``rst_ring_n`` falls and the ring's output register
is clear from the fourth. After every ring reset the bench checks that
``ring_out_valid`` is low from that fourth edge until it sends frames again.
The mutant delays the reset by one edge, which lets one more word leave only
if a word reaches the output register at that edge. ``+test=resets``
therefore ends its ring resets with one that has frames in flight: it posts
four requests for node 6 and pulls the pin 7 clk_ring cycles after the first
header enters: the 10 cycles that a frame takes through the five nodes,
before the output register, less the 3 edges that the reset takes.

Partition phase counter
~~~~~~~~~~~~~~~~~~~~~~~

The ports of partition 2 stay closed through the reset and until the next
pulse, which brings its counter back in phase, so the wrong count itself
never shows. The output register shows it: it is cleared at the first
clk_div4 edge of the reset, and the mutant's edge comes two cycles early.
Through every core reset that begins with the bench in phase, the bench
checks that each ``mapK_*`` output changes only at a clk_div4 edge of the
block as *RSI block specification* places it: on the bench's edges up to the
first cycle of the reset at the units, 3 cycles after the pin falls, then at
the end of every fourth cycle after that cycle's load of count 0, and after
the reset at the end of every fourth cycle after the load in its last cycle,
4 cycles after the pin rises. The check ends when the bench sends its next
pulse.

``div4_seen`` of the output framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer copies its clk_div4 read pointer ``fifo_read`` into
``fifo_read_seen`` in the clk_core cycle after each clk_div4 edge, which
``div4_seen`` marks. ``fifo_read_seen`` is read only by ``fifo_room``, and
``fifo_room`` only by ``fifo_push``, which is low unless ``div4_tick`` is
high. ``fifo_read`` changes only at clk_div4 edges, at least 4 cycles apart,
so in a cycle with ``div4_tick`` high every copy taken since the last edge
holds the same value. Copying in the three other cycles, as the inverted
flag does, or in every cycle gives the same pushes and the same outputs.

``scripts/prove_div4_seen.sh`` proves this with SymbiYosys (``abc pdr``,
multiclock). The harness ``tests/formal/framer_div4_seen.sv`` runs the
partition's ``rsi_clocks`` in functional mode and two output framers on the
same inputs: the RTL and a copy that the script writes from
``rtl/rsi_out_framer.sv`` with the guard ``if (div4_seen)`` of
``fifo_read_seen`` replaced. It asserts that all 43 output bits are equal in
every step, from a start of zeros, with the partition's core reset held for
at least 8 cycles, the minimum that *RSI block specification* gives every
unit. Without that minimum the proof fails: a one-cycle reset clears
``fifo_read_seen`` but not ``fifo_read``, and the copy reloads the pointer
at the next clk_core edge while the RTL waits for the next clk_div4 edge.
The third copy is deliberately wrong and must fail.

==========================  =================  ===================================
Guard in the copy           Expected           Result
==========================  =================  ===================================
``!div4_seen``, the mutant  equal outputs      PASS, 109 s
``1'b1``, flag removed      equal outputs      PASS, 92 s
``1'b0``, never copied      a difference       FAIL, counterexample at step 35, 18 s
==========================  =================  ===================================

The second row shows that ``div4_seen`` and the enable of ``fifo_read_seen``
serve no function, because the outputs are the same without them. The RTL is
frozen, so they stay.

Core copy of R in the top ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top ring node loads its core copy of a line's configuration in the cycle
in which the line becomes active. With the load condition of ``copy_r``
inverted, the copy of R follows the ring-side register in every other cycle.
The node ignores writes to R while the line's enable is set, so the two
copies differ only after a write while the line is disabled, or after a ring
reset. The arbiter reads R when it takes a DTU from the ingress head, so a
DTU that was reached before the disable and waits there is coded with the
new R.

``+test=config`` now writes a new R at the top while each of the 16 lines
drains with a DTU at the ingress head. On a copy of the RTL with the
condition inverted for every line, the run fails at the first of them::

   line 1 SID 2 matches no offered DTU, first difference against DTU 342 at byte 52 (9a, expected 41)

Byte 52 is the first parity byte under the new R of 12, where the old R of 8
still gives a message byte. The RTL passes. A ring reset, which sets R to 16
while a line is still active, would show the same difference, and is not
checked for it.

Write pointer crossing of the ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress copies the FIFO's clk_div2 write pointer into
``write_pointer_core`` in the clk_core cycle after each clk_div2 edge, which
``after_div2_edge`` marks. With the guard inverted, the copy is taken in
every other cycle, the last time at the clk_core edge that is also the
clk_div2 edge, where the pointer still holds its old value. Every change of
the pointer therefore reaches the head search and the fetch exactly one
clk_core cycle later. A DTU is reached a cycle later, its bytes reach the
encoder a cycle later when the FIFO had run empty, and ``fr_ready`` can fall
one clk_div2 cycle sooner, because the read pointer that it is compared with
moves later.

None of this breaks a stated requirement. The framing rules, SIDs, order and
counters depend only on the order of the words, the block still takes every
word that arrives while ``fr_ready`` is high, and no document gives a latency
from the framer port to the look-up, the encoder or the mapper streams. The
throughput condition holds with the FIFO kept full, where a word is seen long
before it is needed. A test at the ports could catch the mutant only through
cycle counts that the documents do not give, so none was written. On the
twelve runs the mutant passes with the RTL's figures: ``throughput_pct``
100.00, ``throughput_deep_pct`` 92.04, 100.00 in every short-DTU
measurement, and the same cycles per DTU on every line.

The mutant changes the ingress's outputs, so it cannot be proved to change
none. ``scripts/prove_pointer_copy.sh`` proves instead that it is the RTL
with the copy one clk_core cycle later. The harness
``tests/formal/ingress_pointer_copy.sv`` runs ``rsi_clocks`` in its
partition form, whose phase counter and reset pipeline end as the top's do,
and two ingress copies on the same inputs. It asserts all 40 output bits
equal in every step, from a start of zeros and with the core reset held for
at least 8 cycles. The reference is the RTL with
``tests/formal/ingress_copy_delayed.patch`` applied, which passes the RTL's
copy through one more clk_core register before the head search and the
fetch. The patch must apply without fuzz.

For that reference the harness also asserts every register pair of the two
copies equal, and the reference's copy equal to the write pointer in every
cycle that follows no clk_div2 edge outside a reset. These lemmas are proved
together with the outputs. Without them ``abc pdr`` had not finished when
the script's limit of 1,800 s stopped it. The RTL's own assertions are removed, because the harness leaves the
arbiter's and encoder's inputs free. The harness reads the copies' registers
by name, so it is elaborated by the SystemVerilog reader, and the solver's
step clock comes from ``tests/formal/formal_step_clock.v``, which replaces a
stub of the same name.

=============================  ============  =============  ==========================================
Reference                      Copy          Expected       Result
=============================  ============  =============  ==========================================
RTL, copy one cycle later      the mutant    equal outputs  PASS, 155 s
RTL                            the mutant    a difference   FAIL at step 19, 25 s (the RTL reaches a
                                                            DTU one cycle earlier)
RTL, copy one cycle later      RTL           a difference   FAIL at step 31, 74 s
=============================  ============  =============  ==========================================

The second row shows that the mutant is not equivalent at the ingress's
outputs, and the third that the lemmas leave the proof able to fail. That a
one-cycle delay meets every requirement of the documents is not proved. It
rests on the reading above and on the benches.

Window read of the queue controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue controller's read stage selects the slot of the chosen event's
window entry into ``ws_slot``. In route 03 of the top this path, from the
line choice through the selection of the line's row and then of the entry,
took 2.22 ns of data for the 2 ns of clk_div2 (sign-off 03). The RTL now
lets every line select its own entry for the event being chosen (the
message's entry, the first listed entry for a commit, or the oldest entry),
so that the late line choice selects only seven bits. The line in the write stage selects the entry of its new row in the same
way, so the forwarded slot needs no row select of its own. The registers and
their next-state functions are meant to be unchanged.

``scripts/prove_window_read.sh`` proves that the parallel read gives the
same registers as a serial read of the same module. It copies
``rtl/rsi_queue_ctrl.sv`` into its output folder and applies
``tests/formal/window_read_serial.patch`` to the copy. In the patched copy
only the chosen line works out its entry, by the same rule but from its own
row, and its slot is then read from ``win_slot[pick_line]``. The forwarded
slot is read through a row select of the write stage's line, every entry of
its new row first and then the entry, so the proof also covers the
forwarded entry that the RTL reads through the per-line selection. Yosys matches the two modules register for register with
``equiv_make`` and proves them with ``equiv_simple`` and ``equiv_induct``.

The patch must apply without fuzz, and the script stops with a failure
before any proof if it does not. You renew the patch only when the read
stage around ``line_slot``, ``forward_row_slot`` or ``read_entry_slot``
changes. A second copy,
which the script writes with the commit entry's first listed position left
out, must fail.

==========================  =================  ===========================================
Module                      Expected           Result
==========================  =================  ===========================================
Working tree                equivalent         PASS, 4,376 of 4,376 cells proven, 89 s
Commit offset left out      a difference       FAIL, 7 cells unproven, 871 s
==========================  =================  ===========================================

Note that a failure of ``equiv_induct`` is not a counterexample from reset.
The seven unproven cells of the second copy are the bits of
``read_entry_slot``, which differ in a state that the four induction steps
allow but that the proof does not show to be reachable. With the earlier
form of the forwarding (commit ``f9d6286``) and its reference, a copy run
once by hand, in which every event other than a message or a commit read
the message's entry instead of the oldest, failed in the same way in 249 s. A timeout or an unproven cell in the first proof fails
the script as well. CI runs the script.

Results
~~~~~~~

The last three rows are runs of ``signoff run signoff/rsi_top.toml --only
lock,design,bench,mutants`` with the default draw, the same as in the first
rounds, the last of them with ``-j 4`` and the others with ``-j 2``.

===============================  ===============  ==============  ===================
Bench                            All draw         Control draw    Survivors, all draw
===============================  ===============  ==============  ===================
First rounds, last               27 of 30 (90%)   18 of 20 (90%)  2, 11, 14
Ring reset check                 28 of 30 (93%)   18 of 20 (90%)  2, 11
Ring and reset edge checks       29 of 30 (97%)   18 of 20 (90%)  2
R written while a line drains    29 of 30 (97%)   19 of 20 (95%)  2
===============================  ===============  ==============  ===================

In the run of the third row the twelve runs took 225 s to build and pass,
and the mutants 1,051 s. Mutants 11 and 14 fail both resets runs on copies
of the RTL with the same change (``map2 changed off the reset's clk_div4 edges, 6
cycles after rst_core_n fell`` and ``ring_out_valid is 1 at clk_ring edge 4
after rst_ring_n fell``), and the RTL passes all twelve runs. The control
draw still has two survivors, the ingress's ``after_div2_edge`` (96) and the
top ring node's copy condition (105). Neither was looked at in this pass.

The last row is the run at commit ``d064eed``, in which the twelve runs took
499 s to build and pass and the mutants 1,454 s. In this run, 105 of the
control draw is an arbiter mutant that the sign-off proved equivalent, and
the copy condition is 106, which fails ``+test=config``. Both draws set
mutants aside by rule (17 and 18 of the whole draw, 95 of the control draw).
The survivors are ``div4_seen`` (2) and the ingress's ``after_div2_edge``
(96), which delays the ingress by one clk_core cycle and no more (see *Write
pointer crossing of the ingress*).

Divider phase bench
-------------------

``rsi_phase_tb`` instantiates ``rsi_top`` and reads the outputs of the
division gates ``u_div2_gate`` and ``u_div4_gate`` of ``u_clocks`` at the top
and in ``u_group0`` to ``u_group3``. ``scripts/run_phase.sh`` (``make
phase``) builds it under Verilator with every register at a random initial
value and runs it from four seeds. The bench checks in every clk_core cycle:

* every divided edge falls on a clk_core edge;
* clk_div2 edges are never closer than 2 clk_core cycles, nor clk_div4 edges
  closer than 4, through resets and pulses;
* all five levels have the same divided edges from the end of every reset;
* from the sixth clk_core edge after a reset pin rises, the edges follow
  count 0 in the first cycle after the reset (clk_div2 after odd counts,
  clk_div4 after count 3);
* from twenty cycles after a pulse, the edges follow the pulse's count;
* at least two clk_div4 edges occur while a core reset is in force at the
  units.

Each run begins with a chip reset from power-on, both resets low from time
zero for 81 cycles (the 8 clk_ring cycles of the ring reset), followed by a
pulse at count ``seed mod 4``, so the four seeds cover every count. A block
reset (``rst_core_n`` alone, 16 cycles) and a chip reset (both pins, 81
cycles) are then begun in a cycle of each count, and each is followed by a
pulse at each count, 32 scenarios in all. Pulses at every count three times,
40 pulses at random counts and distances of 0 to 14 cycles (so that some
arrive while a counter holds) and a ring reset alone, through which the
dividers must stay in phase, end the run. Every scenario prints a ``PASS``
or ``FAIL`` line, and the run ends with ``phase scenarios: N passed, M
failed`` and ``BENCH PASS``.

On the frozen RTL all four seeds pass their 35 scenarios, with 5,318 to
5,358 clk_core edges checked at all five levels and 2,267 to 2,276 of them
against the expected count. With ``--rtl`` the script simulates a copy of
the RTL, and three copies fail every seed: counters without the load in the
last reset cycle, the partitions' counters loading 1 (stopped by the RTL's
own spacing assertion, and with assertions off the bench fails 33 of 35
scenarios) and the partitions' align pipeline one stage longer.

Four-state reset bench
----------------------

``rsi_xprop_tb`` shows in four-state simulation that no control output is
unknown after a reset and that the dividers stay in phase. You run it with
``make xprop``. Icarus Verilog cannot compile the RTL itself, so Yosys first
writes both levels as plain Verilog with their hierarchy kept. The cell and
SRAM models of ``tb/models`` are simulated unchanged, so every register and
SRAM word starts unknown.

Each level runs from a warm start (clocks running before the resets) and from
a cold start (both resets low from time zero), with both resets at their
minimum length. Each run has an aligning and a realigning pulse, traffic on
four lines with a replay, a core reset with the lines enabled and a ring
reset, and every ignored input is driven unknown. From the cycle in which
each reset ends at the units, ``fr_ready``, ``cr_valid``, ``mapK_valid``,
``ring_out_valid`` and ``scan_out`` must be known in every cycle, and
``mapK_sop``, ``mapK_line``, ``mapK_data`` and ``ring_out_data`` whenever
their valid is high. At the top the five division gates must be known and
identical from the end of each reset, and must follow the bench's phase from
12 cycles after each pulse.

The cold start failed on the first RTL, because the phase counters loaded 0
only on a reset edge, which a counter that powers up unknown never sees
(*Design review*, row 21). With the counters loading 0 again in the last
cycle of the reset, all four runs pass (87,716 checks at the top from a cold
start). Copies of the RTL under ``build/xprop`` with the reset of the ingress
write pointer removed, or with the partitions' counters loading 1, fail the
bench.

``mapK_sop`` is unknown while ``mapK_valid`` is low until a stream's first
word, because the output FIFO word has no reset, so it is checked only with
its valid. Only functional mode is simulated, and ``scan_out`` carries
meaning only on a netlist with chains.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` (``make scan-shift``) checks the stitched chains of
both levels on their final netlists (``6_final.v`` of each level). It traces
every chain with ``scripts/scan_chains.py`` and then runs ``rsi_scan_tb``
(``tb/scan/rsi_scan_tb.sv``) in shift mode. The bench shifts a pseudo-random
pattern through all chains at once and compares every bit that leaves a
chain with the bit that entered it.

A chain is followed from ``scan_in[k]`` through the SI and QN pins of each
SDFH flop to ``scan_out[k]``, through any buffer or inverter between a QN
and the next SI. Every SDFH stage inverts, so the parity of a chain is its
number of flops plus its number of inverters. At the top, a chain that
reaches a partition's ``scan_in`` pin continues from the matching
``scan_out`` pin, with the length and parity of that partition chain traced
on the partition netlist. The trace fails when:

* a level does not have 4 chains (partition) or 20 chains (top);
* a chain net reaches no scan input or several, or ends on another chain;
* a scan flop is on no chain or is reached twice;
* a flop other than the top's four reset synchronizer flops is not a scan
  flop;
* top chain ``i`` (4 to 19) does not pass exactly partition
  ``(i - 4) div 4``, chain ``(i - 4) mod 4``, or chains 0 to 3 pass a
  partition;
* the chain lengths do not add up to the level's scan flops, with four
  partition copies at the top;
* the two stages of a synchronizer are not consecutive on a chain;
* a cell of the netlist has no simulation model.

===========================  ===================================  ===================================
Input                        Partition                            Top
===========================  ===================================  ===================================
``test_mode``, ``scan_en``    high                                high
Clocks                       scan_clk (10 ns) on ``clk_core``     ``scan_clk`` (10 ns), ``clk_core``
                             and ``clk_ring``                     and ``clk_ring`` low
Resets                       ``rst_core_n``, ``rst_ring_n`` high  ``rst_core_n``, ``rst_ring_n`` high
Other inputs                 low                                  low
===========================  ===================================  ===================================

Each chain gets its own 32-bit LFSR sequence, twice as long as the longest
chain. The bench drives ``scan_in`` and samples ``scan_out`` on the falling
edge of scan_clk. A bit must leave chain ``k`` after as many rising edges as
the chain holds flops, inverted when its parity is odd. Any mismatch fails
the chain. Verilator is the default simulator and starts every flop from a
random value, so ``--sim icarus`` is the four-state check (about 36 minutes
at the top). The run ends with ``scan_shift: N chains passed, M failed``.
With ``--break-chain`` the SI of the middle flop of chain 0 is moved to a QN
of chain 1 in a copy of the netlist under ``build/scan_shift/``, and the run
must fail.

On the placed netlists of the first full pass, all 24 chains passed under
Verilator and Icarus (5,818 scan flops in the partition, 8,692 in the top's
own chains, 31,964 in all), and the broken copies failed 1,475 of 2,910 and
2,231 of 4,346 bits of chain 0. The trace then showed 9 of the partition's
12 synchronizers split across a chain, because the stitching paired stages
by a register name that synthesis does not keep. The stitching now pairs
them by connection.

Capture (``scan_en`` low) is not simulated, the simulation has no delays,
and the functional clocks are held low, so the clock muxes are not checked
against a running ``clk_core`` or ``clk_ring``.

Flat timing and clock trees
---------------------------

``scripts/flat_timing.sh`` times ``rsi_top`` flat in OpenSTA. The top and the
partition are read as their own routed netlists and SPEF, the partition's
SPEF once for each copy with ``read_spef -path``, in one session for each
mode (``func``, ``shift``) and corner (SS and FF, with the constraints' 5%
derates). ``::rsi_flat`` leaves out the top's mapper multicycle paths, which
only the partition's timing model needs. The script fails on any negative
setup or hold slack, paths between the top and a partition included, on a
functional endpoint that ``check_setup`` leaves unconstrained, on a division
gate that does not drive clk_div2 or clk_div4 at every level, on a register
behind a division gate without an arrival of the mode's clock, and on a
missing or mismatched SPEF. In shift mode an unconstrained D input is
accepted only where the same scan flop's SI is timed, because ``scan_en``
holds the flop on SI.

Every session reads the ASAP7 sequential Liberty files through a copy, in
the session's ``liberty`` folder, in which the falling-only CLK to GCLK arc
of each ICG cell has lost its condition ``(ENA) + (!ENA * SE)``. OpenSTA
disables a cell's unconditional arc whenever a conditional arc between the
same pins evaluates to 1, and the unconditional arc is the only one that
passes a rising edge. With ``test_mode`` held at 1 on the division gates'
SE pins, the 6,908 registers behind the gates therefore had no scan_clk
arrival, and their shift paths were not timed. In functional mode ENA is
never constant, so both Liberty views give the same arcs (func SS setup
-1,024.8 ps and hold -419.2 ps before and after). The script prints, for
each gate of each level, the registers that the gate's output reaches
through buffers and functional clock gates, how many have an arrival, and
one of them with its early and late latency. ``division_gates.rpt`` holds
that register's full path with the clock expanded through the gate. A
session with the kit's Liberty files unchanged fails all ten gate checks
(0 of 6,422 top clk_div2 registers timed). The shift-mode clock report at SS
now reaches 31,992 sinks instead of 25,084, and its mean scan_clk arrival at
the top's registers, 748.8 ps, is the 0.749 ns that sign-off reports.

``scripts/clock_report.sh`` measures clk_core, clk_div2 and clk_div4 from the
top's ``clk_core`` pin to every register clock pin at both levels. It fails
when insertion is above 600 ps (clk_core) or 700 ps (divided clocks), when
the skew within a clock is above 100 ps, or when the launch-to-capture skew
of a register pair between two of these clocks is above 100 ps.

The skew within a clock is taken pair by pair, as a timing path sees it:
the late arrival at one sink less the early arrival at the other, less the
common-path credit at the last pin that both clock paths pass (its late
less its early arrival). The shared trunk is one set of cells and wires, so
its derate and its early-to-late slew difference cannot act on the two ends
of a pair in opposite directions. The clock budget in the specification
counts the skew the same way. The script walks the tree along each sink's
late clock path, through the division gates to the ``clk_core`` pin, and
prints the worst pair of each level and of the whole clock, with the shared
pin and its credit. The spread from the earliest early to the latest late
arrival of all sinks, which has no credit, is printed beside it.
``CLOCK_SKEW_PS=80`` was seen to fail the skew checks of clk_core (92.0 ps)
on route 07.

A ratio-crossing path's skew depends only on its launch and capture clock
pins, so the crossing check judges register pairs, not one path per
endpoint. For each clock pair and check, OpenSTA's timed paths give the
endpoints of the capture clock that a launch-clock register reaches. Every
launch-clock register in the fan-in of such an endpoint is then paired with
the endpoint's register. The setup skew is the early capture arrival less
the late launch arrival, the hold skew the late capture arrival less the
early launch arrival, each with the common-path credit at the last pin that
the two clock paths share, taken from the traced tree as within a clock.
On the 50 worst paths of each clock pair and check, that credit must equal
the one in OpenSTA's own path report, or the session stops. A pair over the
limit must also have a timed path between its registers, and the count of
pairs that have none (such as a scan connection) is printed. Only the 200
worst pairs over the limit are searched, and the rest count as over. Min and
Max cover every pair. The pairs over the limit are listed in
``crossing_pairs_over.txt``. In a development session on the partition's
tree-stage database alone, with a limit of 5 ps, the check failed for
clk_core to clk_div4 setup (56 pairs into 31 endpoints, up to 6.3 ps, from
``u_clocks.core_rst`` to ``u_framer.fifo_read[0]``), where the check of one
path per endpoint passed (3.9 to 4.1 ps). On route 10 with its closing
ECO and sign-off 09's extraction (the exit-criteria record), no pair of
any clock pair is over 100 ps at SS or FF: clk_div2 to clk_core, the
largest set, has 52,047 register pairs into 17,613 endpoints. The 450 to 500 ps window of the plan is
reported without failing. Both scripts write to ``build/flat/`` (``--out``
to change it), run every session at once unless ``--jobs`` limits them, and
end with a line ``N passed, M failed``. ``--no-spef`` and ``--ideal-clocks``
serve development only and print ``NOT SIGN-OFF``. A tightened limit
(``FLAT_SLACK_LIMIT_PS=100``) and a mismatched SPEF were seen to fail them.
``report_clock_skew`` is printed for information.

On the routed top of route 02 (sign-off 02) and the partition of sign-off
03, read as ``6_final.v`` and ``6_final.spef`` of each level, the flat run
gave 60 checks passed and 10 failed:

=====  ======  ==============  =============  ======================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)  Hold failing endpoints
=====  ======  ==============  =============  ======================
func   SS      -1,024.8        -419.2         570
func   FF      -196.6          -411.1         1,470
shift  SS      1,915.5         -419.2         643
shift  FF      1,955.8         -411.1         1,744
=====  ======  ==============  =============  ======================

Every register behind the ten division gates has its clock in both modes.
Before the Liberty change the shift sessions found hold WNS of -297.8 ps (SS)
and -340 ps (FF) with 110 and 369 failing endpoints, because the registers
of clk_div2, whose hold misses are the worst, were not timed. The worst
shift miss is now the worst functional one (``u_queue.ws_listed[6]`` to
``u_queue.ws_listed[9]``), timed on scan_clk through the same trees, and
the shift sessions also time the ring crossings for hold, which are
asynchronous in functional mode. Paths from the top into a partition
meet setup and hold in both modes (hold +40.5 ps at SS, +16.1 ps at FF).
Paths out of a partition meet setup, and their worst hold miss (-297.8 ps
at SS, -340 ps at FF) ends at the top's ring output registers
(``u_ring.ring_out_data``).

``scripts/exit_criteria.sh`` writes the exit-criteria record
``runs/exit_criteria.rst`` from the current databases. It takes each level's
netlist and sign-off SPEF from ``build/signoff/<level>``, after checking that
the sign-off layout is the current ``6_final.odb`` byte for byte, copies them
so that a rebuild cannot mix two layouts, and runs the clock report (func,
SS and FF) and the phase bench. The record quotes their lines and judges
insertion, mean and spread of each clock, skew within each clock, the skew
of every ratio-crossing path and the phase runs. It exits with 2, writing
nothing, on a missing input or a report line that it cannot read, and with
1 when a criterion is not met.

Own checks of the routed levels
-------------------------------

``make own-checks`` runs every script above with the SLVT share, floorplan,
routing layer and feed point checks. In ``make signoff`` they run beside
the sign-off runs. On the routed partition of sign-off 03 and the routed
top of route 02 they gave 11 passed and 2 failed
(``runs/rsi_top_signoff_02.rst``):

========================  ======  =============================================
Check                     Result  Figure
========================  ======  =============================================
SLVT share                PASS    15.7% partition, 3.3% top, 12.1% overall
Floorplan, as placed      PASS    partition 53.5%, gaps 11.72 and 11.88 um
Routing layers            PASS    partition M1 to M6, top M1 to M7
Feed points               PASS    1,104 points on each rail, on the M7 straps
Phase, four-state         PASS    4 seeds; 4 runs
Scan shift                PASS    24 chains, synchronizer pairs consecutive
Flat timing               FAIL    func SS setup -1,024.8 ps, hold -419.2 ps
Clock report              FAIL    mean arrival 700.8 to 775.7 ps at SS without
                                  derate, latest 1,134 ps (clk_div2); clk_core
                                  spread 223.4 ps; ratio skew up to 499.3 ps
========================  ======  =============================================

Running the benches
-------------------

Verilator builds the main bench with::

   verilator --binary --timing --top-module rsi_tb tb/models/*.sv \
       <files of designs/rsi_top.json> tb/rsi_ref_model.sv tb/rsi_tb.sv

You run it from the repository root with the plusargs of one run and
``+period_ns=1``. ``+trace`` prints every recovered data DTU and every RRC
message. ``+rounds=N`` sets the workload's rounds, ``+dtus=N`` the random
run's DTUs, and ``+watchdog_us=N`` the watchdog (300 us by default).

Decisions on the contract
-------------------------

The bench settles these points, which the specification leaves open:

* A core reset clears RRC_UNMATCHED and FRAMING_ERRORS, because both count in
  core-side units. A ring reset leaves them.
* After a ring reset, the DTUs already in the block may leave or be dropped,
  and each line must report drained at both levels within 20 us. At least
  one DTU must leave after each ring reset, coded with the configuration the
  line had. A DTU that waits for its grant at the ingress has been reached,
  so it must leave, with the next SID of its line.
* A reset ends at the units five cycles of its clock after the pin rises (two
  synchronizer and three pipeline stages), and the first ring access after a
  ring reset is presented in the cycle after that.
* The window sum of the active lines is kept at or below
  ``127 - 4 x STAGE_DEPTH / E`` and ageing counts the SID range of a window,
  as decided in *Queue models*.
* NACK then ACK of one SID in consecutive clk_div4 cycles gives no replay. One
  cycle or more apart, the replay may have been committed, and it may or may
  not go out.
* A write to offsets 1 to 4 of a line that is disabled but not yet drained is
  taken at the node and reads back. The line's DTUs reached before the
  disable are still coded with the old values, because the core copy is
  loaded only as the line becomes active (*RSI block specification*,
  section Configuration crossing).

What is not covered
-------------------

* Scan shift is simulated on netlists only, without capture (see *Scan shift
  simulation*).
* Throughput under RRC load is measured only for short DTUs of N = 12, with
  messages for SID 0 that match nothing. Whether such a message takes a
  cycle of the queue controller cannot be seen at the ports. Each DTU there
  follows one of another line and takes 13 cycles, so the 12-cycle minimum
  of the limits is approached but not met.
* STAGE_DEPTH other than 16 is not simulated, so the case of 8 entries named
  in review 1 is open.
* The enable of a line written again while its partition line drains (second
  half of the collision table) is run at the top only.
* Scenario 6 of *Queue models* needs the grant delayed by several cycles at
  the controller, which the ports cannot force. Its unit bench covers it.
* The relative order of a replay and the new DTUs granted after its commit
  is checked only in scenario 5 of ``+test=models``.
* Packer and transmit collisions on one bank, and two partitions' DTUs ready
  on one bank, are exercised by traffic but not forced.
* The turn order in which lines commit their replays is checked only in
  ``+test=corners``, where each DTU fills its partition's staging buffer.
  Elsewhere credit and the output framer's own rotation hide it on the
  streams.
* A line enabled or disabled within the few cycles in which the ingress looks
  up a DTU of that line is not forced, and either outcome is accepted.
* The phase of the partition counters between the end of a reset and the
  alignment pulse cannot be seen, because the ports stay closed until the
  pulse.
* Timing-dependent outcomes (order free) are accepted as either outcome, so
  they do not prove that both can occur.
* No latency from the framer port is checked, because the documents give
  none. A copy of the RTL that sees each ingress FIFO write one cycle later
  passes every run (see *Write pointer crossing of the ingress*).
* The core copy of R is checked against a write while the line drains, but
  not against a ring reset with a DTU of R other than 16 at the ingress
  head.
