Design review
=============

The plan was read against the requirements in independent passes, each of
which worked concrete cases through it: ordinary operation, limits and mode
changes, and budgets. A second reading of the plan later added cases 11 to
16. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that must show the fix holds. The bench
runs are those of *RSI verification plan*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The mapper was served one word per line in a fixed rotation, so a
       partition drained 0.125 byte/ns. With 16 lines, N = 255 and Q = 1, a
       queue simulation gave 50% throughput with aligned DTU boundaries and
       67% with random phases at 16 staging entries.
     - high
     - The output framer sends whole DTUs one line at a time, a staged data
       DTU first and an idle DTU only when no line has one. The interleavers
       run on clk_core to keep 0.5 byte/ns.
     - Bench run ``workload`` at the built STAGE_DEPTH, and
       ``scripts/sim_stage_depth.sh 8`` (89.20% at 8 entries).
   * - 2
     - Credit reserved per codeword: two Q = 2 lines of one partition at
       N = 255 each held their first codeword's 8 entries of 16, and both
       second codewords waited for credit that only a whole DTU's drain could
       free.
     - high
     - Credit for ``Q x ceil(N/32)`` entries is reserved at a DTU's first
       codeword, for new DTUs and replays alike.
     - Bench run ``replay`` (lines 0 and 4, N = 255, Q = 2, with a NACK).
   * - 3
     - A slot was freed while a read was still due: a new DTU released the
       oldest DTU of a full window before its live read, a listed replay was
       freed by a later ACK, and a DTU still being written was freed by an
       ACK.
     - high
     - A slot is freed only when released, fully written, sent once, and
       without a listed or committed replay. Slots are reserved at grant and
       no DTU is granted while the free list is empty.
     - Queue models (the unfixed rule gives the counterexamples), queue
       controller unit bench, bench runs ``models`` and ``replay``.
   * - 4
     - A core reset stopped the divided clocks, so ``fr_ready`` and
       ``mapK_valid`` kept their values and divided-domain registers never
       saw their reset.
     - high
     - The phase counters load 0 at the reset and keep counting. The
       minimum reset length covers two clk_div4 edges at every unit.
     - Bench run ``resets``, phase simulation.
   * - 5
     - A ring reset changed every configuration register at once, and a line
       could take a new N with its old Q (32 words for a 16-word slot).
     - high
     - Each level keeps a core-side copy of each line's configuration,
       loaded only while the line is disabled and drained, and untouched by
       a ring reset.
     - Bench runs ``config`` (write to an active line) and ``resets`` (ring
       reset in mid-traffic).
   * - 6
     - A registered ``map_ready`` moved a word at edge k and again at k+1.
     - high
     - ``map_ready`` drives the output register's load enable directly.
     - Bench run ``random`` with every ``mapK_ready`` toggled at random.
   * - 7
     - A per-word idle flag had no correct value after interleaving, and
       throughput could not be counted at the mapper.
     - medium
     - The idle flag is dropped, ``mapK_sop`` marks each DTU, and throughput
       is counted at the framer port.
     - Bench run ``workload`` and the de-interleaved comparison of every
       mapper word.
   * - 8
     - The divided-clock path in a partition took about 370 ps before wire,
       against 250 ps planned, so divided sinks landed near 570 to 600 ps.
     - high
     - Both divided clocks come from ICG division gates on clk_core, with one
       test mux at the top's root.
     - Insertion report from the routed, extracted top and partitions (not
       yet run).
   * - 9
     - A 100 ps arrival window fails the 100 ps skew limit with 5% OCV
       (133 ps for a 500/400 ps pair sharing 120 ps).
     - medium
     - Every synchronous sink of every level within 450 to 500 ps at SS
       without derate.
     - Skew report, flat across levels, at SS with OCV (not yet run).
   * - 10
     - The partition outline of 141 x 94 um gave 49.9% utilization.
     - medium
     - 137 x 91 um from the estimate, recomputed from the placed area at RTL
       freeze.
     - Floorplan check in CI.
   * - 11
     - Holding the phase counter during alignment kept both division
       enables high, so both clocks passed extra edges 1 ns apart.
     - high
     - Both division enables are forced low in every cycle in which the
       counter holds.
     - Phase simulation (``tb/rsi_phase_tb.sv``) with alignment at every
       count, and the edge spacing assertions in ``rsi_clocks``.
   * - 12
     - Slots held by a disabled or reconfigured line were never released, so
       moving window sums between lines could fill the queue and stop every
       line.
     - high
     - Disabling a line releases its window and cancels its listed replays.
       New configuration is loaded only once the line is drained at that
       level, and the documented sequence drains the top first.
     - Bench run ``config``.
   * - 13
     - A data DTU with SID 0 and an all-zero payload equalled an idle DTU.
     - medium
     - SIDs count from 1 to 255 and skip 0, so a data DTU never starts with
       a zero byte.
     - Bench run ``vectors`` (SID wrap with a zero payload).
   * - 14
     - An ACK that cancelled a replay after the arbiter had reserved its
       credit lost that credit for good.
     - high
     - The queue controller commits a replay before it asks for credit, and
       a committed replay can no longer be cancelled.
     - Queue models (unfixed variant), bench run ``replay`` (ACKs racing the
       commit).
   * - 15
     - A framer pause in mid-DTU left the output framer inside a DTU with no
       data, blocking the other lines of its partition.
     - medium
     - A new DTU is sent to its partition only after its last word is
       written into its slot. The staging depth was recomputed with that
       delay.
     - Bench run ``replay`` (framer pause of 2 us with other lines running).
   * - 16
     - After a reset of the block alone, ports transferred data in the wrong
       clock phase before the alignment pulse.
     - high
     - After a core reset every port stays closed until an alignment pulse
       has been taken and the counters are in phase.
     - Bench run ``resets``.
   * - 17
     - A 16-entry DTU (N = 255, Q = 2) beside 8-entry DTUs of one partition
       waits for the whole staging buffer, and the shared ingress stops every
       line meanwhile: 92.04% in the bench, against the plan's claim that 16
       entries leave room for Q = 2.
     - medium
     - The full-rate condition is derived in the specification (two
       consecutive DTUs of a partition must fit together), and the case is
       measured on its own.
     - Bench runs ``workload`` and ``workload +deep``.
   * - 18
     - With ``written`` ahead of ``grant`` in the queue controller's event
       priority, a ``written`` event could pass the grant of its own slot.
     - high
     - ``grant`` comes before ``written``, and the stall compares lines.
     - Pipeline model (fault variants 5 and 7), bench run ``models``.
   * - 19
     - A committed replay waiting for credit holds a slot without credit, so
       the spare slots were one short.
     - low
     - The window sum limit is ``127 - 4 x STAGE_DEPTH / E``.
     - Message model.
   * - 20
     - The partition's timing model had no arcs on pins clocked by its own
       divided clocks, so the top could not time the queue buses, credit
       returns or mapper streams.
     - high
     - The views are written against clk_core, and the mapper paths carry
       multicycle relations of the clk_div4 ratio at the top, with their
       reason.
     - Top placement timing report.
   * - 21
     - At power-on with the core reset low from the start, the phase
       counters load 0 only on a reset edge that a four-state simulation
       never sees, so the dividers, ``fr_ready`` and every ``mapK_valid``
       stayed unknown after the alignment pulse.
     - medium
     - The counters also load 0 in the last cycle of the reset.
     - Four-state simulation (``make xprop``), cold start at both levels.
   * - 22
     - Events of one line stalled each other in the queue controller, so RRC
       messages at one per clk_div4 cycle overflowed the decoder's FIFO while
       DTUs of that line flowed, grants came every 5 clk_div2 cycles at best,
       and a line enabled again while it drained appended SID 1 behind its
       old entries.
     - high
     - The write stage's new row is forwarded, RRC messages follow ``sent``,
       the next slot is offered once a grant is taken, and a ``grant_first``
       grant first releases the earlier activation's entries.
     - Queue controller unit bench, pipeline model runs ``offer`` and
       ``restart`` and fault variants 8 to 10, bench run ``replay``.
   * - 23
     - A DTU reached by the ingress and waiting for credit when its line was
       disabled did not hold the top's drained status, and it was granted
       with SID 1, so it could reach a partition line after both levels read
       drained.
     - high
     - The top is drained only when no DTU of the line is reached and not
       yet granted, and the SID sequence restarts with the first DTU reached
       in an activation.
     - Front unit bench, bench runs ``config`` and ``resets``.
   * - 24
     - The ingress searched for the next DTU only after the current one
       started, so DTUs shorter than about 14 bytes could not run at full
       rate, and the queue controller's three events per DTU bound the rate
       at one DTU per six clk_core cycles.
     - medium
     - The head search runs ahead through a queue of two taken heads, and the
       smallest accepted DTU is 12 bytes, the length that the queue
       controller's event rate needs with RRC messages at their peak.
     - Front unit bench, bench run ``workload +deep``.
   * - 25
     - The framing error counter could step by two in one cycle, so its Gray
       code could change in two bits at once, and its crossing to clk_ring was
       bounded at 2 ns, twice the interval at which it can change.
     - medium
     - The counter steps by one per cycle, and each Gray-coded bus is bounded
       to its synchronizer below its change interval (800 and 1,600 ps).
     - Front unit bench, top timing in ``func`` mode.
