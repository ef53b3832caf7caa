RSI block interface
===================

This document gives what you see at every port and register of ``rsi_top``
and ``rsi_line_group``, fully enough to verify the block from. Sizes, limits
and the reasons behind them are in *RSI block specification*.

Top ports
---------

Every port except the clocks, the resets and ``mapK_ready`` is registered at
the port. A word moves on a rising edge of the port's clock where valid and
ready are both high.

==========================  ===  =====  ==========  ==========================================
Port                        Dir  Width  Clock       Meaning
==========================  ===  =====  ==========  ==========================================
``fr_valid``                in   1      clk_div2    framer word valid
``fr_ready``                out  1      clk_div2    block takes a word at this edge
``fr_data``                 in   16     clk_div2    two message bytes, [15:8] first
``fr_line``                 in   4      clk_div2    line of the DTU, read on the first word
``fr_sop``                  in   1      clk_div2    first word of a DTU
``fr_eop``                  in   1      clk_div2    last word of a DTU
``rrc_valid``               in   1      clk_div4    RRC message valid
``rrc_data``                in   16     clk_div4    RRC message
``mapK_valid`` (K = 0..3)   out  1      clk_div4    mapper word valid
``mapK_ready``              in   1      clk_div4    mapper takes the word at this edge
``mapK_data``               out  16     clk_div4    two interleaved bytes, [15:8] first
``mapK_line``               out  2      clk_div4    local line of the DTU
``mapK_sop``                out  1      clk_div4    first word of a DTU
``ring_in_valid``           in   1      clk_ring    ring word valid
``ring_in_data``            in   16     clk_ring    ring word
``ring_out_valid``          out  1      clk_ring    ring word valid
``ring_out_data``           out  16     clk_ring    ring word
``align``                   in   1      clk_core    chip alignment pulse, one cycle
``clk_core``                in   1                  1.0 GHz core clock
``clk_ring``                in   1                  100 MHz ring clock
``scan_clk``                in   1                  100 MHz shift clock
``rst_core_n``              in   1      async       core reset, active low
``rst_ring_n``              in   1      async       ring reset, active low
``test_mode``               in   1      static      1 in shift mode
``scan_en``                 in   1      static      1 in shift mode
``scan_in``                 in   20     scan_clk    chains 0-3 top, 4-19 partitions
``scan_out``                out  20     scan_clk    chain outputs
==========================  ===  =====  ==========  ==========================================

Counting the cycle in which ``align`` is high as 0, no port moves a word or
message before the edge that ends cycle 7, and from the edge that ends cycle
11 ``rrc_valid`` is taken and ``fr_ready`` is no longer held low.

Mapper stream ``K`` comes from partition ``K`` and carries lines ``K``,
``K + 4``, ``K + 8`` and ``K + 12`` as local lines 0 to 3. Chains 4 to 19 are
partition ``(i - 4) div 4``, chain ``(i - 4) mod 4``.

Partition pins
--------------

All pins stand on the partition's south edge. Every pin except ``map_ready``
is registered inside the partition.

==========================  ===  =====  ==========  ==========================================
Pin                         Dir  Width  Clock       Meaning
==========================  ===  =====  ==========  ==========================================
``qb_valid``                in   1      clk_div2    queue bus beat valid
``qb_data``                 in   64     clk_div2    beat of a 256-bit word, beat 0 first
``qb_line``                 in   2      clk_div2    local line of the DTU
``qb_first``                in   1      clk_div2    first beat of the DTU
``qb_last``                 in   1      clk_div2    last beat of the DTU
``cr_valid``                out  1      clk_div2    one staging entry freed
``map_*``                   io          clk_div4    as ``mapK_*`` at the top
``ring_*``                  io          clk_ring    as at the top
``clk_core``, ``clk_ring``  in   1                  from the top's trees
``align_in``                in   1      clk_core    alignment pulse from the top
``rst_core_n``              in   1      clk_core    synchronous core reset, active low
``rst_ring_n``              in   1      clk_ring    synchronous ring reset, active low
``test_mode``, ``scan_en``  in   1      static      as at the top
``scan_in``, ``scan_out``   io   4      scan_clk    the partition's chains
==========================  ===  =====  ==========  ==========================================

Framer port
-----------

The framer sends the ``Q x K`` message bytes of a DTU as
``ceil(Q x K / 2)`` words. When ``Q x K`` is odd, the low byte of the last word
is ignored. The block replaces the first byte of each accepted DTU by the
line's next SID (1 to 255, then 1 again). ``fr_line`` is read on the
``fr_sop`` word.

``fr_ready`` is low during reset and until the first alignment pulse after a
core reset. Words that the framer sends after ``rst_core_n`` falls but
before the reset has passed the synchronizer and the reset pipeline (at most
six clk_core cycles) are taken and then discarded by the reset. It falls when the ingress FIFO has no room for the words that may
still arrive, and the block takes every word that arrives while it is high.

The ingress counts bytes by the line's configuration:

* A word without ``fr_sop`` outside a DTU is taken and dropped.
* A word with ``fr_sop`` inside a DTU ends that DTU, which is padded with
  zero bytes to its length, and starts a new one.
* When ``fr_eop`` comes early the DTU is padded with zero bytes. Words past
  the DTU's length are dropped up to and including ``fr_eop``.
* A DTU for a line that is not active when the ingress reaches its first
  word is dropped whole, and takes no SID. Once reached, the DTU is granted
  even if its line becomes inactive before the grant, and it takes the next
  SID of the activation in which it was reached. A dropped DTU counts once,
  whatever its length and ``fr_eop``.
* The ingress reaches a DTU when it looks up the line of its first word,
  which it does only after every earlier DTU has been taken for its grant,
  so this can be long after the port took that word.
* A DTU of fewer than 12 bytes (``Q x N``) is dropped and counted, as every
  DTU outside the limits of *RSI block specification*, section Limits of
  the line configuration.
* A DTU whose last needed word carries no ``fr_eop`` counts as cut, also when
  the next word is a new ``fr_sop``. A stray word outside a DTU is dropped
  and not counted.

Each dropped DTU and each padded or cut DTU increments the framing error
counter.

RRC port
--------

An RRC message is one word with ``rrc_valid`` high. It may come on every
clk_div4 edge.

========  =========================
Bits      Field
========  =========================
[15]      0 = ACK, 1 = NACK
[14:12]   reserved, ignored
[11:8]    line
[7:0]     SID
========  =========================

Messages are processed in arrival order. The outcome of each is given in
*RSI block specification*, section *Retransmission queue*, and the cases in
which requests meet are settled below.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=======================================================  ==============================================
Case                                                     Outcome
=======================================================  ==============================================
ACK and NACK for one SID in consecutive messages         In arrival order. ACK first: the NACK finds the
                                                         SID not held and is counted. NACK first: a
                                                         replay is listed. An ACK in the next clk_div4
                                                         cycle cancels it; a later ACK may find it
                                                         committed, and the replay is then sent.
Two NACKs for one SID                                    One replay. The second NACK changes nothing and
                                                         is not counted.
NACK for a DTU that is aged out in the same cycle        Events are serial. If the grant that ages it is
                                                         processed first, the NACK is counted as
                                                         unmatched. Otherwise a replay is listed and then
                                                         cancelled by the release. The order is free.
ACK or ageing of a DTU whose replay is committed         The replay is sent whole. The slot is freed after
                                                         it is sent.
ACK or NACK for a DTU still being written or sent once   Not held: counted, no change.
NACK for a SID held by no line's window                  Counted, no change.
Disable of a line with listed and committed replays      Listed replays are cancelled, committed ones are
                                                         sent.
Packer write and transmit read on one bank               The write goes first, the read waits one cycle.
Two partitions' DTUs ready on one bank                   Served in turn; each bus sends whole DTUs.
Grant of a new DTU and commit of a replay, one           The replay takes credit first. A new DTU of
partition                                                another partition may still be granted.
Ring write to the configuration of an active line        Ignored at the ring node; it responds as for a
                                                         write. The core copy is unchanged.
Ring write of the enable while the line drains           Taken. The line becomes active with the ring's
                                                         values once it is drained.
=======================================================  ==============================================

Mapper streams
--------------

``mapK_valid`` is low until the first alignment pulse after a core reset,
and while the partition has no active line and no staged data DTU. Staged
data DTUs of a line that has become inactive are still sent, because they
hold credit. Otherwise the partition sends
data and idle DTUs back to back, one word at every clk_div4 edge at which
``mapK_ready`` is high. While ``mapK_ready`` is high, ``mapK_valid`` falls
only when a data DTU being sent waits for its next staging entry. A word
stays on the port until the edge at which ``mapK_ready`` is high. The byte stream of each local line, taken over
its data and idle DTUs, is the line's interleaved stream:

* Byte ``k`` of the line's stream since the line became active enters branch
  ``b = k mod I``.
* Branch ``b`` delays its bytes by ``b x M x I`` byte positions, so output byte
  ``k`` is input byte ``k - b x M x I``, or zero when that is negative.

The input stream of a line is the bytes of its DTUs in the order in which
they are sent: each data DTU's ``Q x N`` coded bytes, and ``Q x N`` zero bytes
for an idle DTU.

Register ring
-------------

The ring carries frames of two words, a header and a data word, each with
``ring_in_valid`` high. The words of a frame may have gaps between them. A
ring reset returns every node to the header word.

========  =============================================
Header    Field
========  =============================================
[15]      1 = response
[14]      1 = write, 0 = read
[13:11]   node: 0 = top, 1 to 4 = partitions 0 to 3
[10:0]    register address
========  =============================================

Frames enter at ``ring_in_*`` of the top, pass the top's node, then
partitions 0 to 3, and leave at ``ring_out_*``. A node that receives a
request with node field 0 executes it and forwards a response: the same
header with bit 15 set and node 0, and the written data or the read value.
A node forwards other requests with the node field less one, and forwards
responses unchanged. A frame takes 11 clk_ring cycles from ``ring_in_*`` to
``ring_out_*``: two for each of the five nodes and one for the top's output
port register. Reads of unused addresses return 0, and writes to them are
ignored. Bits outside a register's fields read 0 and are not stored. A write
response carries the request's data word, and the data word of a read
request is ignored.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

Line ``L`` (0 to 15) has its registers at ``8 x L`` to ``8 x L + 7``.

=========  ===========  ======  =================================================
Offset     Name         Access  Fields
=========  ===========  ======  =================================================
0          LINE_CTRL    RW      [0] enable
1          LINE_N       RW      [7:0] N
2          LINE_R       RW      [4:0] R
3          LINE_Q       RW      [3:0] Q, 0 means 16
4          LINE_WINDOW  RW      [3:0] window, 0 means 16
5          LINE_STATUS  RO      [0] active, [1] drained
=========  ===========  ======  =================================================

=========  ================  ======  =============================================
Address    Name              Access  Fields
=========  ================  ======  =============================================
0x100      RRC_UNMATCHED     RO      [7:0] ACK and NACK messages that matched no
                                     held DTU, wrapping
0x101      FRAMING_ERRORS    RO      [7:0] dropped, padded or cut DTUs, wrapping
=========  ================  ======  =============================================

Partition registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Local line ``L`` (0 to 3) has its registers at ``8 x L`` to ``8 x L + 7``.

=========  ===========  ======  =================================================
Offset     Name         Access  Fields
=========  ===========  ======  =================================================
0          LINE_CTRL    RW      [0] enable
1          LINE_N       RW      [7:0] N
2          LINE_Q       RW      [3:0] Q, 0 means 16
3          LINE_IL_I    RW      [3:0] branch count I, 0 means 16
4          LINE_IL_M    RW      [7:0] depth M
5          LINE_STATUS  RO      [0] active, [1] drained
=========  ===========  ======  =================================================

Reset values are 0 for every register, except ``LINE_N`` (255), ``LINE_R``
(16), ``LINE_Q`` (1), ``LINE_WINDOW`` (8), ``LINE_IL_I`` (1) and
``LINE_IL_M`` (1). A write to offsets 1 to 4 of a line whose ``LINE_CTRL``
enable is 1 is ignored.

Enabling and reconfiguring a line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Write ``LINE_CTRL`` = 0 at the top, and wait until the top's
   ``LINE_STATUS`` reads drained.
2. Write ``LINE_CTRL`` = 0 at the partition, and wait until its
   ``LINE_STATUS`` reads drained.
3. Write the configuration at both levels.
4. Write ``LINE_CTRL`` = 1 at the partition, then at the top.

A line becomes active at each level when its enable is set and it is drained
there. The top drains a line once it owns no slot and no DTU of the line
has been reached by the ingress without being granted. The partition drains a
line once it has no staged entry, no DTU of the line being fed to its
interleaver, and no byte waiting to enter it. Bytes already inside the
interleaver and the output register may still be leaving. Step 1
comes first so that no DTU of the old configuration reaches a partition line
that has already taken the new one.
