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
  words) and the framing errors that they count;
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
  dropped.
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
``BENCH PASS``. Wall times were measured on the RTL with Verilator 5.046.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Plusargs
     - What the run does and checks
     - Rules and review cases
   * - ``+test=workload``
     - All 16 lines enabled and loaded in turn for eight rounds, framer
       always offering, mappers always ready, no RRC messages (windows are
       released by ageing). Lines 0 to 11 have N = 255, R = 16, Q = 1.
       Line 12 has N = 128, Q = 2, line 13 N = 200, line 14 N = 96, Q = 2,
       and line 15 N = 255, Q = 2. I and M differ per line. Prints
       ``FIGURE throughput_pct`` over rounds 2 to 8 and the cycles per DTU of
       each line.
     - Rates and the full-rate condition, staging depth, review 1 and 7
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
       at full rate. Every line must drain when disabled at the end.
     - Where requests meet, slot life, review 2, 3, 14 and 15
   * - ``+test=models``
     - The seven counterexample scenarios of *Queue models*, each as
       written there. Scenario 6 is driven at the ports as a burst of
       two-byte DTUs (N = 2, R = 0) with RRC messages and other lines'
       DTUs in between.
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
       configuration, none is cut.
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
       written again while it drains, and its SIDs restart at 1. Unused
       addresses read 0, and a request for node 6 comes back as a request.
       260 dropped DTUs wrap FRAMING_ERRORS.
     - Line disable, enabling and reconfiguring a line, register ring,
       review 12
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
       bytes, and 300 DTUs of N = 4 with an all-zero payload through the SID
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
     - 0.5 s
     - passes, ``throughput_pct`` 100.00
   * - ``+test=workload +deep``
     - 0.5 s
     - passes, ``throughput_deep_pct`` 92.04
   * - ``+test=random +seed=1``
     - 0.6 s
     - passes
   * - ``+test=random +seed=2``
     - 1.2 s
     - passes
   * - ``+test=replay``
     - 0.7 s
     - passes
   * - ``+test=models``
     - 0.2 s
     - passes
   * - ``+test=resets``
     - 0.4 s
     - passes
   * - ``+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4``
     - 0.01 s
     - passes. The RTL's assertions now wait for a first reset. Before
       that, the edge-spacing assertions of ``rsi_clocks`` and one of
       ``rsi_stage_buffer`` fired at 1 ns on the random power-up state.
   * - ``+test=align``
     - 0.1 s
     - passes
   * - ``+test=config``
     - 0.3 s
     - passes
   * - ``+test=corners``
     - 0.6 s
     - passes
   * - ``+test=vectors``
     - 0.2 s
     - passes
   * - all twelve
     - about 6 s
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

Divider phase bench
-------------------

``rsi_phase_tb`` instantiates ``rsi_top`` and reads the outputs of the
division gates ``u_div2_gate`` and ``u_div4_gate`` of ``u_clocks`` at the top
and in ``u_group0`` to ``u_group3``. It checks in every clk_core cycle:

* every divided edge falls on a clk_core edge;
* clk_div2 edges are never closer than 2 clk_core cycles, nor clk_div4 edges
  closer than 4, through resets and pulses;
* all five levels have the same divided edges from eight cycles after the
  first reset;
* from twenty cycles after a pulse, the edges follow the bench's phase
  exactly (clk_div2 after odd counts, clk_div4 after count 3);
* at least two clk_div4 edges occur while a 16-cycle core reset is in force
  at the units.

It sends pulses at every count three times, 40 pulses at random counts and
distances of 0 to 14 cycles (so that some arrive while a counter holds), and
a core reset in a cycle of each count, each followed by a pulse. On the RTL
it passes, with 1,545 clk_core edges checked. Build it with the RTL files of
``designs/rsi_top.json``, the models in ``tb/models`` and
``tb/rsi_phase_tb.sv``, with ``--top-module rsi_phase_tb``, and run it with
``+period_ns=1``.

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

=========================  ===================================  ===================================
Input                      Partition                            Top
=========================  ===================================  ===================================
``test_mode``, ``scan_en``  high                                high
Clocks                     scan_clk (10 ns) on ``clk_core``     ``scan_clk`` (10 ns), ``clk_core``
                           and ``clk_ring``                     and ``clk_ring`` low
Resets                     ``rst_core_n``, ``rst_ring_n`` high  ``rst_core_n``, ``rst_ring_n`` high
Other inputs               low                                  low
=========================  ===================================  ===================================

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
gate that does not drive clk_div2 or clk_div4 at every level, and on a
missing or mismatched SPEF.

``scripts/clock_report.sh`` measures clk_core, clk_div2 and clk_div4 from the
top's ``clk_core`` pin to every register clock pin at both levels. It fails
when insertion is above 600 ps (clk_core) or 700 ps (divided clocks), when
the skew within a clock (latest late arrival less earliest early arrival) is
above 100 ps, or when the launch-to-capture skew of a path between two of
these clocks is above 100 ps. The 450 to 500 ps window of the plan is
reported without failing. Both write to ``build/flat/`` and end with a line
``N passed, M failed``. ``--no-spef`` and ``--ideal-clocks`` serve
development only and print ``NOT SIGN-OFF``. A tightened limit
(``FLAT_SLACK_LIMIT_PS=100``) and a mismatched SPEF were seen to fail them.

In shift mode OpenSTA passes no edge through a division gate whose test
enable is held at 1, so the registers behind the gates get no scan_clk
arrival in these flat sessions, and their shift paths are timed only by
``signoff``. ``report_clock_skew`` is printed for information.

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
  line had.
* A reset ends at the units five cycles of its clock after the pin rises (two
  synchronizer and three pipeline stages), and the first ring access after a
  ring reset is presented in the cycle after that.
* The window sum of the active lines is kept at or below
  ``127 - 4 x STAGE_DEPTH / E`` and ageing counts the SID range of a window,
  as decided in *Queue models*.
* NACK then ACK of one SID in consecutive clk_div4 cycles gives no replay. One
  cycle or more apart, the replay may have been committed, and it may or may
  not go out.

What is not covered
-------------------

* Scan shift is simulated on netlists only, without capture (see *Scan shift
  simulation*).
* Throughput is measured for one workload only. STAGE_DEPTH other than 16 is
  not simulated, so the case of 8 entries named in review 1 is open.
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
