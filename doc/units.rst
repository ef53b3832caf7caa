RSI unit interfaces
===================

This document gives the connections between the units of each level. Every
unit is one SystemVerilog module in ``rtl/``, named as below. Types and
sizes shared between units are in ``rtl/rsi_pkg.sv``. A signal described as
*on clk_div2* is driven by a clk_div2 register, or by a clk_core register
that changes only in a cycle with ``div2_tick`` high. A *pulse* lasts one
cycle of its clock.

Common signals
--------------

Every unit receives the clocks that it uses and these signals from
``rsi_clocks`` of its level:

===============  =====  ========  ==============================================
Signal           Width  Clock     Meaning
===============  =====  ========  ==============================================
``core_rst``     1      clk_core  synchronous reset, active high, for every
                                  register on clk_core, clk_div2 and clk_div4
``ring_rst``     1      clk_ring  synchronous reset, active high
``div2_tick``    1      clk_core  this cycle ends with a clk_div2 edge
``div4_tick``    1      clk_core  this cycle ends with a clk_div4 edge
``ports_open``   1      clk_core  an alignment pulse has been taken since the
                                  last core reset and the counter is in phase
===============  =====  ========  ==============================================

``core_rst`` lasts at least 11 cycles, so every clk_div4 register sees it on
two edges. A divided-clock register uses ``core_rst`` directly.

Wrappers
--------

=====================  =============================================================
Module                 Ports
=====================  =============================================================
``rsi_sram_256x256``   ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[255:0]``,
                       ``rdata[255:0]``: read data one edge after ``ce``
                       with ``we`` low, held until the next access
``rsi_sram_256x64``    as above with 64-bit data
``rsi_clock_gate``     ``clk``, ``enable``, ``test_enable``, ``gated_clk``: passes the
                       rising edge that ends a cycle in which
                       ``enable | test_enable`` was high
``rsi_clock_mux``      ``clk0``, ``clk1``, ``select``, ``clk_out``
``rsi_sync``           ``clk``, ``d``, ``q``: two flops, parameter ``WIDTH``
``rsi_reset_sync``     ``clk``, ``rst_n``, ``test_mode``, ``rst_n_out``: two flops
                       with asynchronous reset, bypassed in test mode
=====================  =============================================================

Top units
---------

``rsi_clocks`` (parameter ``TOP``) holds the test muxes, reset synchronizers
and port registers at the top, the reset and alignment pipelines, the phase
counter and the two division gates. At the top it also drives the
partitions' ``rst_core_n``, ``rst_ring_n`` and ``align_in`` pins.

``rsi_ring_node`` (parameter ``TOP``) holds the ring node, the ring-side
registers of its level, the enable synchronizers, the core-side
configuration copies with the active flags, and the status crossings.

===========================  ========  =========  ===============================
Signal (ring node, core)     Width     Direction  Meaning
===========================  ========  =========  ===============================
``line_active``              LINES     out        core-side active flag per line
``cfg_n``, ``cfg_r``,        per line  out        core-side copies, stable while
``cfg_q``, ``cfg_window``,                        the line is active; Q, window
``cfg_il_branches``,                              and I as 1 to 16
``cfg_il_depth``
``line_drained``             LINES     in         the level holds nothing of the
                                                  line
``count_unmatched``          8         in         binary, on clk_div2
``count_framing``            8         in         binary, on clk_core
===========================  ========  =========  ===============================

LINES is 16 at the top and 4 in a partition. The top uses N, R, Q and window,
the partition N, Q, I and M.

Ingress to arbiter and encoder (clk_core):

======================  =====  ==================  ====================================
Signal                  Width  From                Meaning
======================  =====  ==================  ====================================
``head_valid``          1      ingress             a DTU of an active line waits at the
                                                   head, with its first word unpacked
``head_line``           4      ingress             its line
``head_first``          1      ingress             it is the first DTU reached in this
                                                   activation of its line
``head_take``           1      arbiter             the arbiter takes the head
``lines_reached``       16     ingress             lines with a DTU between its look-up
                                                   and ``head_take``
``lines_waiting``       16     arbiter             lines with a taken DTU not yet seen
                                                   granted by the queue controller
``start``               1      arbiter             pulse: emit the oldest taken DTU
``start_sid``           8      arbiter             SID for its first byte
``msg_valid``           1      ingress             message byte valid
``msg_byte``            8      ingress             message byte
``msg_ready``           1      encoder             byte taken this cycle
======================  =====  ==================  ====================================

The ingress emits exactly ``Q x K`` bytes after ``start``, the first being the
SID. ``head_valid`` stays low from ``head_take`` until the next DTU is at the
head. The ingress keeps the fetch data of up to two taken DTUs, one waiting
for its grant and one granted and waiting for the encoder, so the search for
the next head runs while the current DTU waits and is encoded. The top's
drained status of a line is the queue controller's ``line_drained`` with
``lines_reached`` and ``lines_waiting`` removed.

Arbiter to encoder (clk_core): ``enc_start`` (pulse), ``enc_line[3:0]``,
``enc_n[7:0]``, ``enc_r[4:0]``, ``enc_q[4:0]``, ``enc_slot[6:0]``, and from the
encoder ``enc_ready``, high when it can take ``enc_start`` in this cycle.
The encoder takes the next DTU in the cycle after its last coded byte, or one
cycle later when the line changes.

Encoder to packer (clk_core): ``cb_valid``, ``cb_byte[7:0]``,
``cb_cw_last`` (last byte of a codeword), ``cb_dtu_last`` (last byte of the
DTU), ``cb_slot[6:0]``. The packer takes a byte in every cycle.

Packer to transmit (on clk_div2): ``wr_valid``, ``wr_slot[6:0]``,
``wr_word[3:0]``, ``wr_data[255:0]``, and ``wr_ready`` from transmit. Transmit
never refuses a write, because a write goes first at its bank, so
``wr_ready`` is always high. A write cannot wait at all: with ``N = 2`` a word
completes every clk_div2 cycle. The packer asserts that ``wr_ready`` is high
whenever it writes.

Packer to queue controller (on clk_div2): ``written_valid`` (pulse),
``written_slot[6:0]``, after the DTU's last write has been taken. DTUs are
written in grant order, and the queue controller takes the line of each
written event from its own record of open grants.

Queue controller and arbiter (on clk_div2):

====================  =====  =========  =========================================
Signal                Width  From       Meaning
====================  =====  =========  =========================================
``free_valid``        1      queue      a free slot is offered
``free_slot``         7      queue      that slot
``grant_valid``       1      arbiter    pulse: new DTU granted on the offered slot
``grant_line``        4      arbiter
``grant_sid``         8      arbiter
``grant_words``       5      arbiter    ``Q x ceil(N/32)``, 1 to 16
``grant_first``       1      arbiter    first grant of the line's activation
``replay_valid``      1      queue      a committed replay waits for credit
``replay_line``       4      queue
``replay_words``      5      queue
``replay_ack``        1      arbiter    pulse: its credit is reserved
====================  =====  =========  =========================================

``free_valid`` falls in the clk_div2 cycle after ``grant_valid`` and rises
again with the next slot at least one cycle later. ``replay_valid`` falls in
the cycle after ``replay_ack``. The arbiter reads neither in the cycle after
its own pulse.

Queue controller to transmit (clk_div2): ``send_valid`` (pulse),
``send_slot[6:0]``, ``send_line[3:0]``, ``send_words[4:0]``. Transmit keeps a
FIFO of 16 requests for each partition. One bank read per clk_div2 cycle is
shared by the four buses, lowest bus first, since a word takes four beats and
one read per cycle feeds all four buses at their peak. Transmit to queue controller:
``sent_valid`` (pulse), ``sent_slot[6:0]`` and ``sent_line[3:0]``, after the
DTU's last beat.

RRC decoder to queue controller (clk_div2): ``rrc_msg_valid``,
``rrc_msg_nack``, ``rrc_msg_line[3:0]``, ``rrc_msg_sid[7:0]``, and
``rrc_msg_pop`` from the queue controller. The decoder holds an 8-deep FIFO,
and the queue controller gives RRC messages enough priority that it never
overflows at one message per clk_div4 cycle.

The queue controller reports ``line_drained[15:0]`` and the unmatched
counter. It registers ``line_active`` and ``cfg_window`` on clk_div2 at its
input, so it takes a line disable one clk_div2 cycle after the ring node.
Transmit drives the 8 bank wrappers, ``u_bank0`` to ``u_bank7`` in
``rsi_top``, and the partition buses, and registers ``cr_valid`` from the
partitions for the arbiter.

Partition units
---------------

Stage buffer to output framer (clk_core):

====================  ======  =============  ========================================
Signal                Width   From           Meaning
====================  ======  =============  ========================================
``head_valid``        4       stage buffer   the line has a staged entry
``head_first``        4       stage buffer   that entry is a DTU's first word
``read_line``         2       out framer     line whose head entry is read
``read_data``         256     stage buffer   its word, valid one cycle after
                                             ``read_line`` changes
``pop``               1       out framer     pulse: free the head entry of
                                             ``read_line``
====================  ======  =============  ========================================

The stage buffer returns a credit on ``cr_valid`` for each freed entry, and
reports each line as drained when it holds no entry of it.

Output framer to interleaver ``L`` (clk_core): ``in_valid``, ``in_byte[7:0]``
(one byte bus shared by the four interleavers), ``in_ready`` from the
interleaver; ``out_valid``, ``out_byte[7:0]``, ``out_ready`` from the framer.
Each branch keeps a filled flag and gives zero bytes until it has gone round
once, so ``in_ready`` is low only in the cycle in which the line becomes
active. ``read_data`` is the staging entry selected by a registered head
index, so it needs no register of its own. ``qb_last`` is not stored,
because a DTU's end follows from its line's configuration.

Port naming
-----------

Module ports carry exactly the names above. Clock ports are named
``clk_core``, ``clk_div2``, ``clk_div4`` and ``clk_ring``. Values per line are
packed arrays, for example ``logic [LINES-1:0][7:0] cfg_n``. The remaining
connections are:

==========================================  ============================================
Signals                                     Between
==========================================  ============================================
``bank_ce[7:0]``, ``bank_we[7:0]``,         transmit and the bank wrappers ``u_bank0``
``bank_addr[7:0][7:0]``,                    to ``u_bank7`` in ``rsi_top``
``bank_wdata[7:0][255:0]``,
``bank_rdata[7:0][255:0]``
``qb_valid[3:0]``, ``qb_data[3:0][63:0]``,    transmit (registered) and the partition pins
``qb_line[3:0][1:0]``, ``qb_first[3:0]``,
``qb_last[3:0]``
``cr_valid[3:0]``                           partition pins to transmit, which registers
                                            them on clk_div2
``credit_return[3:0]``                      transmit to arbiter, on clk_div2, one pulse
                                            per freed entry
``ring_in_*``, ``ring_out_*``               ring node chain: top ports, top node,
                                            ``u_group0`` to ``u_group3``
``ring_return_valid``,                      ``u_group3`` back to the top node, which
``ring_return_data[15:0]``                  registers it onto the ``ring_out_*`` ports
``part_rst_core_n``, ``part_rst_ring_n``,    top ``rsi_clocks`` to the partition pins
``part_align``
==========================================  ============================================

The partition instances are ``u_group0`` to ``u_group3`` (partition ``K``
serves stream ``K``). In ``rsi_line_group`` the interleavers are ``u_il0`` to
``u_il3``, each holding its own ``rsi_sram_256x64``. In the RTL the scan
outputs are tied low and the scan inputs are unread, because chains are
stitched after synthesis. The top passes partition chains to its
``scan_in[19:4]`` and ``scan_out[19:4]``.
