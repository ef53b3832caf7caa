rsi_top route 10
================

Route 10 is route 09 (RTL of commit ``28f7ed8``, partition of sign-off
10) with soft placement blockages over the two channels between the
partitions (commit ``eb5d44b``), run from the floorplan with 8 threads.

Cause and fix
-------------

Global routing of route 09 overflowed in a cut at the entrance of the
spine channel, just east of the partitions' west edge. The partitions
block M1 to M6, so every west to east wire of the top enters the channel
there. Counted on the placed database of route 09, the global placer had
put 6,923 cells into the spine channel east of that edge and 2,142 into
the channel between the partition columns, 1,486 of them registers of the
queue controller, and their wiring west crossed the entrance.

The floorplan stage now puts a soft placement blockage over each channel::

    [INFO FLW-0933] Soft placement blockage over the spine channel: (182.304 118.800) to (487.674 130.680) um.
    [INFO FLW-0933] Soft placement blockage over the columns channel: (329.130 21.600) to (340.848 227.880) um.

The global placer keeps out of them, while legalization still places the
buffers that repair and the clock tree put on the nets through them.

=============================  ================  ================
Cells, placed database          Route 09          Route 10
=============================  ================  ================
Spine channel, east part        6,923             402
Between the partition columns   2,142             112
North of the partitions         1,591             3,927
South of the partitions         5,077             5,537
West of the partitions          39,500            45,650
=============================  ================  ================

Results
-------

=============================  =========================  ==================
Figure                          Route 09 (attempt 09c)     Route 10
=============================  =========================  ==================
Placer's overflow estimate      1,635                      1,150
Setup after placement           +109.3 ps                  +4.8 ps
Global routing overflow         2,512 after 50 rounds      0 after 12 rounds
Wire                            754 mm                     723 mm
Resources used                  12.2%                      11.7%
Setup after global routing      not reached                +4.8 ps
=============================  =========================  ==================

The final congestion report of global routing::

    M2             1466177        251819           17.18%             0 /  0 /  0
    M3             1773302        316187           17.83%             0 /  0 /  0
    M4             1389364        165701           11.93%             0 /  0 /  0
    M6             1467540        154798           10.55%             0 /  0 /  0
    Total          9015955       1053369           11.68%             0 /  0 /  0

Setup after global routing is the repair step's figure with both corners
loaded (worst endpoint ``u_queue.ws_slot[4]``, -65.0 ps before its
repair). The placement setup fell from +109.3 to +4.8 ps, since the
queue controller's logic now sits west of the partitions with less room.
