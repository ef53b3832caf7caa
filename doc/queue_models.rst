Queue models
============

The retransmission queue was checked in two Murphi models before
``rsi_queue_ctrl`` was written. The message model takes every event of the
queue as one atomic step and checks the rules of *RSI block specification*,
section *Retransmission queue*. The pipeline model runs the controller's two
stages cycle by cycle, with the same tables and registers as the RTL, and
checks the same properties against that state. Both models include a small
environment: an arbiter with a credit pool, a packer that finishes DTUs in
grant order, a transmit engine that sends requests in order, and an RRC
decoder that may present any message.

Running the models
------------------

You run every model and variant with::

   make -C model

The Makefile generates C with ``rumur``, compiles it with
``cc -O2 -mcx16``, runs it with a limit of 300 s, and writes its files to
``build/queue/model``. Each variant prints one line, and the last line gives
``N passed, N failed``. The design variant passes when the checker reports no
error. A fault variant passes when the checker stops on the property that the
fault is meant to break. Fault variants run on one thread, so the search is
breadth first and the counterexample is a shortest one. ``THREADS`` (4 by
default) sets the threads of the other runs.

What the models check
---------------------

=====================  ========================================================
Property               Check
=====================  ========================================================
Ownership              A free slot is not in the packer's queue, the written
                       or sent queue, the transmit queue, the send register or
                       the replay handshake, and no window entry or listed
                       replay names it. No slot is live in two window
                       entries. The oldest entry of a window is live.
Data                   When transmit reads a slot, it holds the line and SID
                       that the request expects. A new DTU expects the SID it
                       was granted with, and a replay the SID of its window
                       entry at commit.
Order                  Per line, new DTUs reach the partition in SID order, and
                       no new DTU granted after a commit reaches it before
                       that replay.
Credit                 Free credit plus the DTUs that hold credit (in the
                       packer, in the queues, in transmit, staged) equals the
                       pool.
Progress               From every reachable state a state can be reached in
                       which no DTU is in flight, no replay is committed and
                       no credit is held (Murphi ``liveness``).
Unexpected events      A written or sent event for a free slot, a second write,
                       a replay before the first transmission, a grant of a
                       slot in use and a grant SID out of sequence are
                       assertions.
=====================  ========================================================

The message model also checks that released slots that are not free number at
most the credit in use plus one (see *Decisions*).

Sizes and results
-----------------

Both models use 2 lines with windows of 1 (line 0) and 2 (line 1), 3 slots,
one partition, and DTUs of one credit. Run times were measured on 3 threads.

==========================  =====================================  ==========  ===========  ======
Run                         Size                                   States      Rules fired  Time
==========================  =====================================  ==========  ===========  ======
Message model               SIDs 1 to 3, credit 2, messages for    269,568     5,248,404    20 s
                            any line and SID 0 to 3
Pipeline model              SIDs 1 to 2, credit 2                  7,491,705   34,485,390   172 s
Pipeline model, progress    as above with credit 1                 2,227,893   9,499,038    142 s
==========================  =====================================  ==========  ===========  ======

The pipeline model with 3 SIDs, messages of both kinds on both lines and a
partition that drains at its own pace passed 35 million states without
finishing in 6 minutes. It was therefore cut down to the following:

* SIDs run 1 to 2, so a stale SID in line 1's window of 2 always aliases
  a held one. The message model covers stale and unknown SIDs with 3 SIDs
  and SID 0.
* Line 0 receives NACKs only. Line 1 receives ACKs and NACKs and is the only
  line that is disabled.
* The partition returns a DTU's credit in the cycle in which it is sent.
* The written and sent queues hold one event. The RTL holds 2 and 4.
* Liveness takes too long on 7.5 million states, so progress is checked in
  a separate run with one credit, in which two DTUs are never in flight at
  once.

Neither model includes the unmatched counter, the bank and bus timing of
transmit, DTU sizes other than one credit, or more than one partition. The
RTL registers ``line_active`` at its input and so sees a disable one cycle
late. The pipeline model takes the disable directly, which covers this
because a disable may come in any cycle.

Faults reproduced
-----------------

Each model has a constant ``FAULT``. Variants 1 to 4 weaken the rules of the
specification, and variant 5 of both models and variants 6 and 7 of the
pipeline model undo a decision that the models forced (see *Decisions*).
Every variant gives a counterexample. The length of the shortest one is given
in steps of the message model and in cycles of the pipeline model.

=====  ======================================================  ==============================  =====  ======
Fault  Change                                                  Property that fails             Steps  Cycles
=====  ======================================================  ==============================  =====  ======
1      A released slot is freed without waiting for its first  ownership                       3      9
       transmission
2      An ACK frees a slot and leaves its listed replay        ownership                       5      14
3      An ACK of a DTU still being written counts as held and  ownership                       2      6
       frees the slot
4      A listed replay asks for credit before it is            credit conservation             8      18
       committed, and an ACK or ageing cancels it after the
       credit is reserved
5      Events are taken in the specified order, ``written``    order (message model), written  10     5
       ahead of credit and grant                               event for a free slot
                                                               (pipeline model)
6      A commit is taken while another commit is in the write  second replay in the handshake         19
       stage
7      The read stage does not stall on the line in the write  stale line state read                  5
       stage
=====  ======================================================  ==============================  =====  ======

Decisions
---------

The models forced these decisions, which the specification did not state or
stated differently. The RTL implements them.

Window span
  A window is the SID range from its oldest live entry to the newest grant.
  An ACK of an entry that is not the oldest leaves a released entry inside
  the range, and ``count`` still covers it. When the oldest entry is
  released, the oldest pointer skips every released entry behind it in the
  same event. Ageing happens when ``count`` reaches the line's window, so
  released entries inside the range count against the window.
  *RSI block specification*, section Slot life, states this rule.

Event priority
  The controller takes events in this order: ``sent``, RRC message, credit
  for a replay, ``grant``, ``written``, release of a disabled line's entry,
  commit. With ``written`` ahead of credit and grant, a ``written`` event can
  be taken before the grant of its own slot (fault 5 of the pipeline model),
  and a new DTU granted after a commit can be written and sent before the
  replay's credit event (fault 5 of the message model).

Forwarding and stall
  An event on the line in the write stage reads that stage's new row. Only a
  release or a commit on that line is stalled, which leaves the read stage
  empty for one cycle. Only the line is compared. A ``sent`` event carries
  its line from transmit, and a ``written`` event takes the line of the
  oldest grant that has not been written, because the packer finishes DTUs
  in grant order. Two events on one slot are therefore always on one line.
  Without the forwarding or the stall, an event right behind another on its
  line reads the row before the first has written it (fault 7).

Restart
  A line enabled again before its window is empty still holds entries of
  its earlier activation. A grant with ``grant_first`` releases them before
  it is appended, so that the window's SIDs stay in sequence (fault 6 of the
  message model, fault 8 of the pipeline model). No ``written`` event is
  taken while such a grant waits, because it may be for the waiting grant's
  slot (fault 9).

Early offer
  The next free slot is offered once the last grant has been taken into the
  pipeline. The slot of that grant is still free until its append, so it is
  left out of the offer (fault 10).

Commit interlock
  The replay handshake is one register for all lines, so a commit is not
  taken while another commit is in the write stage (fault 6), a replay waits
  for credit, or a credit event is pending. Lines take turns to commit,
  starting after the line that committed last.

Slot flags
  The write stage reads the flags of its slot at its start. The slot of an
  RRC message is known only at the end of the read stage, and only the write
  stage changes the flags, so this gives the values that the read stage would
  have seen after its stalls.

Written queue
  A slot is offered (``free_valid``) only while fewer DTUs than the depth of
  the written queue are granted and waiting for their ``written`` event to
  be taken. The queue, and the queue of granted lines beside it, can
  therefore never overflow, whatever the DTU sizes.

Spare slots
  A committed replay that waits for credit holds its slot and no credit.
  The cover ``released DTU without credit`` is reached (13,068 states), so
  the count of released slots that are not free is the credit in use plus
  one, and the window sum of the active lines should be at most
  ``127 - 4 x STAGE_DEPTH / E`` rather than ``128 - 4 x STAGE_DEPTH / E``.

Drained
  The controller reports a line drained when it owns no slot and no grant of
  it is open. The top also waits until no DTU of the line is reached by the
  ingress and not yet granted, which the models do not include.

Counterexample scenarios
------------------------

The scenarios below are written for the block's ports. Line 0 is local line 0
of partition 0 and leaves on mapper stream 0. Unless a scenario says
otherwise, every line has N = 64, R = 16 and Q = 1 (2 slot words, 2 credits),
the mapper is always ready, and an RRC message is one word on ``rrc_data``
(bit 15 set for a NACK, bits 11:8 the line, bits 7:0 the SID). A DTU is seen
on the mapper stream when its bytes appear there after de-interleaving with
the line's ``I`` and ``M``.

1. Ageing before the first read (fault 1). Set line 0's window to 1. Send
   DTUs A, B and C of line 0 back to back, so that each is granted while the
   one before it is still being packed or sent. Expect A (SID 1), B (SID 2)
   and C (SID 3) on mapper stream 0, each exactly once and intact. A NACK for
   SID 1 sent after B has appeared counts as unmatched (``RRC_UNMATCHED`` = 1)
   and gives no replay.

2. NACK then ACK of one SID (fault 2). Set line 0's window to 2. Send DTU A
   and wait until it has appeared on mapper stream 0. Send NACK (0, 1) and
   ACK (0, 1) in consecutive clk_div4 cycles, then DTU B. Expect no replay of
   A, B intact with SID 2, and ``RRC_UNMATCHED`` = 0. To keep the replay
   listed for longer, first NACK a DTU of line 4 while mapper stream 0 is
   held not ready, so that its replay waits for credit.

3. ACK during the write (fault 3). Set line 0's window to 2, N = 255 and
   Q = 2. While the words of DTU A are still entering at the framer, send
   ACK (0, 1) and NACK (0, 1). Expect ``RRC_UNMATCHED`` = 2, A intact on
   mapper stream 0, and no replay. Send DTU B and expect it intact. Then send
   NACK (0, 1): A is still held, so it is replayed once.

4. ACK after the commit (fault 4). Keep line 0's window at 8 and hold
   ``map0_ready`` low. Send 8 DTUs of line 0, which take all 16 credits of
   partition 0. When the last has left the queue, send NACK (0, 1), wait
   50 ns for the commit, send ACK (0, 1), and raise ``map0_ready``. Expect
   the 8 DTUs, then one replay of SID 1, then 20 more DTUs of line 0 at full
   rate, which shows that no credit was lost.

5. New DTU ahead of the replay (fault 5, message model). Send DTU A of line
   0 and wait until it has appeared. Send NACK (0, 1), and start DTU B of
   line 0 at the framer 100 ns later, after the commit. Expect A, the replay
   of A, then B on mapper stream 0. At the block's ports the replay's credit
   is normally taken long before B is written, so the unit bench drives the
   tight case, with the replay's credit, the grant of B and its written
   event in consecutive cycles behind pending sent events.

6. Written right behind its grant (fault 5 and 7, pipeline model). Send an
   RRC message for line 0 in the same cycle in which a short DTU of line 0
   (N = 2, R = 0, Q = 1) is granted, with sent events of other lines pending.
   Expect the DTU intact with the next SID. At the block's ports this needs
   the grant to be delayed by several cycles, so the unit bench drives it at
   the controller's ports (written one cycle after the grant).

7. Two commits back to back (fault 6). After reset, send DTU A of line 2 and
   DTU B of line 1 and wait until both have appeared. Send NACK (2, 1) and
   NACK (1, 1) in consecutive clk_div4 cycles. Expect one replay of each, A on
   mapper stream 2 and B on mapper stream 1.

The unit bench ``tb/units/rsi_queue_ctrl_tb.sv`` drives every scenario at the
controller's ports, together with the collision cases of *RSI block
interface*, section *Where requests meet*.
