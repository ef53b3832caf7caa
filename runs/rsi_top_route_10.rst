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

Detailed routing
----------------

Detailed routing took 41 minutes on 8 threads (peak 24.9 GB) and ended
with no violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

ECO stage
---------

The ECO stage (``flow/rsi_top/eco.sh``, unchanged) took 9,031 s,
most of it in the detailed routing after each repair step, each of
which reran the router's full first passes (10 to 12 minutes each).

=======================  ===================================================================
Step                     Result, as its own sessions read it
=======================  ===================================================================
As routed                fast hold -54.9 ps (40 endpoints), shift hold -1.9 ps, slow setup +21.2 ps
Hold, fast, func         301 endpoints under the 10 ps margin, 296 hold buffers, 795 nets rerouted
Hold, fast, shift        1 endpoint, 2 buffers, 3 nets
Slew and setup, slow     150 slew violations at a 20% margin, 44 cells resized, 120 buffers in 119 nets, 297 nets
Hold again, fast, func   61 endpoints, 36 buffers, 119 nets
Hold again, shift        nothing under the margin
At the end               fast hold +3.5 ps, shift hold +10.4 ps, slow setup +23.4 ps
=======================  ===================================================================

The worst hold endpoint as routed was a framer port register
(``u_ingress.port_word[18]``), timed in the stage's func session against
clk_core's mean arrival as shift mode times it. The detailed routing of
the first hold step stopped once on ``DRT-1231`` (no access point at
``u_packer.entry_data[387]/D``), took that net's wires off and routed
again, and ended with 61 violations after its last iteration. The
routing of the next step cleared them, and the last routing of the
stage ended with none. The stage does not check the router's violation
count after each step.

Clock report as routed
----------------------

``scripts/clock_report.sh --modes func`` read the database after the first
hold step (netlist written from ``5_3_routed_before_shift_hold.odb``) with
the stage's extraction of the top and sign-off 11's netlist and
extraction of the partition. It is not a sign-off figure, and it is not
the final ECO result::

    FAIL func SS clk_div2 skew: 111.5 ps with 32.2 ps of common-path credit at max_length12844/Y, limit 100 ps; all sinks from 404.6 to 548.3 ps (143.7 ps)
    FAIL func SS clk_core->clk_div2 hold skew: 2881 register pairs into 2487 endpoints, 24.7 to 103.4 ps, 1 over 100 ps, worst u_ring.cfg_n[17]$_SDFFE_PP0P_ to u_transmit.qb_data[156]$_DFF_P_
    FAIL func SS clk_div2->clk_core setup skew: 52047 register pairs into 17613 endpoints, -101.5 to -24.7 ps, 1 over 100 ps, worst u_transmit.qb_data[155]$_DFF_P_ to u_ring.cfg_n[51]$_SDFFE_PP0P_
    clock_report: 39 passed, 3 failed

=======================  ==================  ==================
Worst pair, credited     SS                  FF
=======================  ==================  ==================
clk_core                 97.7 ps             69.0 ps
clk_div2                 111.5 ps            86.8 ps
clk_div4                 58.6 ps             51.7 ps
Ratio crossings          2 pairs over 100    0 pairs over 100
Latest insertion         548.3 ps            356.3 ps
=======================  ==================  ==================

The latest clk_div2 sink, ``u_transmit.qb_data[122]``, stands at
(331, 220) um, above the channel between the partition columns, and the
two crossing pairs over the limit end or start at the queue bus registers
``u_transmit.qb_data[155]`` and ``[156]`` in the south band near x = 330
um. The 256 queue bus registers stand from x = 87 to 379 um, some in the
bands north and south of the partitions. Where route 09 placed them was
not measured.

Final ECO stage
---------------

The final ECO stage (``flow/rsi_top/eco_final.sh``, unchanged) started
from the ECO stage's result. Its own sessions read, at its start and
after each round:

==========  ============  ===================  ==========  ================  ====================
Point       Setup, SS     Hold, FF func/shift  Slew, SS    Partition pins    Ring gap, shift w/e
==========  ============  ===================  ==========  ================  ====================
Start       +23.4 ps      (not read) / +3.5    6 pins      59 over 320 ps    +29.5 / +33.4 ps
Round 1     +21.0 ps      +9.3 / +9.3 ps       2 pins      0                 -0.5 / -10.0 ps
Round 2     +20.9 ps      +10.0 / +10.0 ps     1 pin       0                 -0.5 / -10.0 ps
Round 3     +20.9 ps      +10.0 / +10.0 ps     2 pins      0                 -0.5 / -10.0 ps
==========  ============  ===================  ==========  ================  ====================

The stage took 6,673 s, and the final stage (327 s) and GDS stage (22 s)
followed. The final report has no slack, since the flow skips its
metrics, so the figures above are the stage's own. Two cell pins stay
over 320 ps at SS after the third round, which the stage allows no more.

Sign-off 08 (``runs/rsi_top_signoff_08.rst``) then judged this result and
failed on clock slew (twelve queue bus registers, up to 130.8 ps at TT),
on the two slew pins and on the scan-output crossing entry; the own
checks found flat shift hold at FF of -10.8 ps at the partitions'
clk_ring to clk_core synchronizers.

Closing ECO stage
-----------------

``flow/rsi_top/eco_close.sh`` (commit ``27e5898``) ran on the final ECO
stage's result in 2,516 s on 8 threads. It extracted that result, and
its find step read at SS:

* 12 top register clock pins over 60 ps of clock slew, 92.3 to 134.8 ps,
  all queue bus registers (``u_transmit.qb_data``) on three level-4 leaves
  of ``rsi_div2_branch_7``;
* 2 signal pins over 272 ps, ``rsi_long_r3_020547/A`` (351.7 ps) and
  ``rsi_long_r3_120548/A`` (335.8 ps), on ``net11126`` and ``net11100``.

A flat session of the same extraction (shift mode, FF, the partition's
flow netlist and extraction) read the synchronizer hold between clk_core
and clk_ring inside the partitions:

=======================  =================  =================
Side (partitions)        Ring to core       Core to ring
=======================  =================  =================
West (u_group0, 3)       -0.2 ps            +10.8 ps
East (u_group1, 2)       -10.8 ps           +20.2 ps
=======================  =================  =================

Its repair step:

* Ring branches. West: ``rsi_clk_ring_part_w`` from BUFx12f to BUFx8
  (+3.5 ps at the partition pin, +5.5 ps wanted). East:
  ``rsi_clk_ring_part_e`` to BUFx10 behind a BUFx4 delay buffer (+15.0 ps,
  +15.5 ps wanted). Each choice was the nearest of 20 pairs tried in the
  step's shift session at FF.
* Repeaters (BUFx6f) on both nets at (256.1, 124.7) and (256.3, 124.7) um,
  halfway along their 218 um path through the channel between the
  partition rows.
* Leaf buffers (BUFx12): ``rsi_clock_leaf_0`` at (332.7, 168.7) um for 6
  registers and ``rsi_clock_leaf_1`` at (332.6, 205.0) um for 4, both fed
  from ``clknet_2_3_0_rsi_div2_branch_7_net``; ``rsi_clock_leaf_2`` at
  (327.6, 7.8) um for 2, fed from ``clknet_2_0_0_rsi_div2_branch_7_net``.
* 17 nets rerouted. Detailed routing took 25 minutes: 110 violations
  after its first pass, none after the second.

Its report steps on the new extraction:

==================================  ===================  ===================
Figure                              Before               After
==================================  ===================  ===================
Setup, func SS                      +20.9 ps             +20.9 ps
Hold, func FF / shift FF            +10.0 / +10.0 ps     +10.0 / +10.0 ps
Clock slew at top registers, SS     134.8 ps, 12 over    52.9 ps, 0 over
Signal pins over 320 ps, SS         2                    0
Flat sync hold, west r-c / c-r      -0.2 / +10.8 ps      +4.1 / +6.4 ps
Flat sync hold, east r-c / c-r      -10.8 / +20.2 ps     +4.6 / +3.2 ps
==================================  ===================  ===================

The final stage (321 s) and the GDS stage (16 s) followed.
``runs/rsi_top_final.png`` is this GDS.
