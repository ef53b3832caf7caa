rsi_top global routing over the repaired RTL, first attempt
===========================================================

This run took the top from synthesis to global routing at commit
``b97d16d``, the first RTL of the repair of the top: the ingress and
arbiter that search ahead and hold the drained status, the queue
controller that forwards its write stage's new row, the Gray counter that
steps by one, and the new ring crossing bounds. The partition is that of
sign-off 09, rebuilt from its committed flow in an empty build folder (stage by
stage to its views, 4 threads); its sign-off run gave the same setup and
hold slack as sign-off 09 (+75.6 and +1.4 ps). The top ran with 8 threads.
Global routing failed, and no later stage ran.

What the tools said
-------------------

Synthesis gave 61,529 cells against 53,951 in route 04. The queue
controller alone, synthesized with its hierarchy kept
(``scripts/unit_cells.tcl``), had grown from 21,866 to 28,761 cells::

    unit_cells: rsi_queue_ctrl$rsi_top.u_queue 28761 cells, 3651 flip-flops, 3504 buffers and ties
    unit_cells: rsi_ingress$rsi_top.u_ingress 4713 cells, 627 flip-flops, 421 buffers and ties
    unit_cells: rsi_arbiter$rsi_top.u_arbiter 2394 cells, 247 flip-flops, 285 buffers and ties

Placement met setup with +6.1 ps at ``u_queue.ws_slot[4]`` (ideal clocks,
placement parasitics, SS). Global routing ran its 30 rounds without
removing the overflow and stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1291176        385669           29.87%             4 /  1 / 9560
    M3             1626022        563506           34.66%             1 /  3 / 9258
    ...
    Total          7729129       1787689           23.13%            17 / 11 / 30630
    [INFO GRT-0018] Total wirelength: 1237780 um
    [ERROR GRT-0116] Global routing finished with congestion.

Route 03 had routed the top in 692 mm of wire with 12.96% of the resources
and no overflow.

Cause
-----

The overflow of the twentieth round (13,627 in ``congestion-20.rpt``) was
mostly horizontal and lay between y = 110 and 135 um, in and beside the
channel between the two rows of partitions. Traced through their buffers,
the congested nets there included the queue buses, as before, and new
ones: ``u_queue.ws_line`` (929 loads on one bit), ``u_queue.grant_slot_q``
and many ``u_queue.win_slot`` registers. The forwarding read the write
stage's line through a second select of a whole window row (``moved_row``:
16 entries of 7 bits, each a 16-way choice on ``ws_line``), beside the
per-line entry selection that the read stage already has. Every slot
register of the window table, spread over the whole top, therefore fed
two mux trees, one per line and one per entry.

Fix
---

Commit ``28f7ed8``: the line in the write stage selects the entry of its
new row in its own per-line selection, and only the tail of a grant in the
write stage is taken from ``grant_slot_q``. The window-read proof takes the
row select of the first form as its serial reference and passes
(``scripts/prove_window_read.sh``, 4,376 cells, 89 s). The queue controller
unit bench passes with 3,000 random seeds, and the twelve top bench runs
pass.

==========================  ===============  ==============
Figure                      Commit b97d16d   Commit 28f7ed8
==========================  ===============  ==============
Top synthesis, cells        61,529           56,504
Global routing              failed           route 09
==========================  ===============  ==============

Not checked: the timing of the failed run after placement, and whether
other parts of the growth (the rest of the queue controller's 6,895 cells)
come from the forwarded row's muxes or from synthesis restructuring the
longer paths.
