rsi_top route 09
================

Route 09 is the repaired top (RTL of commit ``28f7ed8``) over the
partition of sign-off 10, run from synthesis with 8 threads. It follows
``runs/rsi_top_grt_04.rst``, whose global routing failed with the first
form of the queue controller's forwarding.

Placement
---------

Synthesis gave 56,504 cells (route 04: 53,951). By unit
(``scripts/unit_cells.tcl``) the queue controller has 23,652 cells against
21,866 before the repair, the ingress 4,713 against 4,020 and the arbiter
2,394 against 2,136.

The first run of the place stage stopped in its repair of ``test_mode``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clocks.g_top.u_ring_mux.u_mux/B2' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

The root muxes are kept out of timing repair, and this placement led the
repair to buffer ahead of their pins. They are now released for that one
repair (``flow/rsi_top/repair_placed.tcl``, commit ``02871a9``); no mux was
resized. The stage then passed with setup +109.3 ps at placement (ideal
clocks), against +6.1 ps in ``rsi_top_grt_04``. The global placer's
routing estimate had 1,635 of overflow on 38% of its tiles, against 2,805
on 45% for ``rsi_top_grt_04`` and 1,130 on 34% for the routed design of
``rsi_top_place_03``.

Global routing
--------------

==========  =================================  ========  ========  =====  ==============
Attempt     Tracks kept free                   Rounds    Overflow  Used   Wire
==========  =================================  ========  ========  =====  ==============
09a         25% on every layer                 30        9,198     15.2%  818 mm
09b         15% on every layer                 30        3,232     12.8%  766 mm
09c         15%, 5% on M6 and M7               50        2,512     12.2%  754 mm
==========  =================================  ========  ========  =====  ==============

Attempt 09a stopped with ``GRT-0116``::

    M2             1291102        261645           20.27%             5 /  0 / 2624
    M3             1626022        363452           22.35%             1 /  3 / 1764
    M6             1135208        145502           12.82%             5 /  1 / 2820
    Total          7729055       1175863           15.21%            15 /  8 / 9198

The overflow lay at both ends of the channel between the partition rows:
its west mouth beside the queue banks (x 175 to 200 um, y 100 to 150 um)
and its east end at the channel between the partition columns (x 275 to
330 um). Every west to east wire of the top passes there, because the
partitions block M1 to M6 and leave only vertical M7 over them. The whole
top used 15% of its resources. In attempt 09b the overflow fell to 702 by
round 20 and rose again to 3,232 by round 30, 1,947 of it on M6, where
most long horizontal wires run beside the clock trunks::

    M6             1291057        144452           11.19%             5 /  1 / 1947
    M7             1136378         34502            3.04%             1 /  2 / 559
    Total          8688218       1110286           12.78%            12 /  8 / 3232

Attempt 09c keeps 5% of M6 and M7 free and allows 50 rounds (commit
``943d789``). Its overflow stayed between 309 and 759 from round 20 to
round 45 (``congestion-N.rpt``) and ended at 2,512::

    M4             1389364        188252           13.55%             9 /  0 / 236
    M6             1467540        152735           10.41%            10 /  1 / 1356
    M7             1287841         37240            2.89%             1 /  3 / 599
    Total          9016164       1095351           12.15%            31 / 10 / 2512

The final report puts the worst overflow in one column of gcells at
x = 183.5 to 186.4 um, just east of the west edge of the partitions
(182.3 um), from y = 118.6 to 130.7 um, the height of the channel: 12 to 20
tracks over in each gcell, against 13 to 27 of capacity. A second column
at x = 326 um, before the channel between the partition columns, is 6 to 7
over. So the overflow is a cut through the channel's entrance that more
free tracks per layer cannot open, not a shortage spread over the top.

The flow at this commit therefore stops at global routing.

Not done: detailed routing, the ECO stages, sign-off, flat timing, the
clock report and the exit criteria.

Next: reduce the wiring that crosses the channel's entrance. In the
failed database of attempt 09c, 662 nets have a horizontal guide (M2, M4
or M6) through the column at x = 183.0 to 186.5 um, y = 118.5 to
131.0 um. Traced through buffers to their named source, or forward to the
first named registers for unnamed logic:

==================================================  =========
Nets through the column                             Count
==================================================  =========
Queue bus data to the partitions and its logic      225
Queue controller registers and logic into them      about 280
Clock, scan enable, ring and partition pins         about 25
Not traced within six levels                        103
==================================================  =========

The queue controller's 3,651 flip-flops are spread over the whole top
(west region, both peripheries and the east end), so much of its own
wiring crosses the channel's entrance.

Keeping them together was tried in development sessions of global
placement alone (the flow's ``global_placement`` command on
``3_2_place_iop.odb``, 4 threads), with the 3,642 registers of ``u_queue``
in one placement region. The placer's routing estimate:

========================  =========================  ========
Global placement          Routing overflow           HPWL
========================  =========================  ========
As in the flow            1,566 on 37.6% of tiles    476 mm
Queue region, west        101,653 on 60.4% of tiles  1,365 mm
Queue region, north band  8,421 on 46.8% of tiles    1,024 mm
Queue region, east        2,730 on 35.0% of tiles    659 mm
========================  =========================  ========

The north band is y 216 to 247.8 um over the whole width, and the east
region x 186.5 to 497.8 um, east of the channel's entrance. Only the east
region overflowed fewer of the estimate's tiles, with more wire. The
estimate does not measure the cut at the entrance itself. Taken on to
detailed placement, the east region could not be legalized
(``DPL-0017 cannot place instance u_queue.win_sid[6][6]``), because it
leaves the queue controller only the narrow rows around the partitions,
so none of these regions reached global routing.

The west part (x 2.2 to 180 um) holds the eight banks, so that region
left the queue controller little free area, and its logic still reaches
the ingress, arbiter and transmit engine elsewhere. The cut through the
channel's entrance is fixed by the floorplan (channels of at most 12 um by
the specification), so the wiring that must cross it has to shrink.
