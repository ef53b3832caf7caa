rsi_top route 08
================

Route 08 is the top run again from synthesis over the partition of
sign-off 09 (``runs/rsi_line_group_tree_01.rst``), whose divided trees are
delayed to its clk_core tree. The partition's views changed, so every stage
of the top ran again. The flow is that of commit ``acb6b99`` with 8
threads (``make rsi_top-gds``).

What changed at the top
-----------------------

* Nothing in the top's own stages but one step of the tree stage:
  registers that the tree builder hangs on a net of inner tree buffers are
  moved down to the nearest leaf net (``rsi_lower_inner_sinks`` in
  ``flow/rsi_top/clock_tree.tcl``). In route 07 two clk_div2 registers sat
  one buffer stage early that way, and one of them
  (``u_transmit.g_bus[2].beat_buffer[133]``) set the top's own clk_div2
  skew. In route 08 the tree builder left none::

      [INFO FLW-0971] Moved 0 registers from inner tree nets to leaf nets.

* The stage keys name the build folder as ``BUILD`` instead of the
  checkout's path, so another checkout with the same results in its build
  folder keeps them.

Stages
------

======================  ==========
Stage                   Time (s)
======================  ==========
Synthesis               126
Floorplan               66
Global placement        327
Placement               169
Clock tree              497
Hold after the tree     171
Global route            403
Detailed route          2,844
ECO                     9,627
Final ECO               running at the time of this record
======================  ==========

The detailed route shared the machine with the CI run and two clock
report sessions.

Clock report as routed
----------------------

The ECO stage's first extraction (``5_3_routed.spef``, OpenRCX with the
flow's rules) was copied as it was written, with the router's database
(``5_3_fillcell.odb``, written out as a netlist), and
``scripts/clock_report.sh`` timed it over the partition of sign-off 09
(its sign-off netlist and SPEF). The ECO stages change the clock trees only
at the partitions' ring branches, so these are route 08's clock figures
before sign-off:

==========  ========================  ========================
Clock       SS, worst pair (ps)       FF, worst pair (ps)
==========  ========================  ========================
clk_core    93.5                      72.3
clk_div2    97.9                      71.1
clk_div4    49.8                      60.0
==========  ========================  ========================

Skew within every clock is within 100 ps at both corners. The clk_div2
figure at SS is ``u_bank3.u_sram/clk`` against a partition's
``u_stage.beat_data[37]``, with 16.4 ps of credit at the spine buffer. One
ratio check failed::

    FAIL func SS clk_core->clk_div2 hold skew: 2426 paths, 45.3 to 105.9 ps, 5 over 100 ps, worst at u_queue.win_live[15][11]$_SDFFCE_PN0P_/D
    clock_report: 41 passed, 1 failed

Route 07 had 98.0 ps at most for the same check. A copy of the clock
report that also wrote every crossing path's launch and capture arrival
(before the credit; a scratch session on the same files) shows where they
come from. Of the 398 clk_core to clk_div2 hold paths over 100 ps before
the credit, 378 start at ``u_clocks.core_rst``, the top's core reset
register, whose clock arrives at 378.5 ps (early, derated), and 7 at
``u_arbiter.grant_valid`` (373.4 ps). They end at queue controller
registers on the late clk_div2 branches, ``win_live[15][11]`` at 500.8 ps
(late, derated). The same two launch registers have room on the setup
side: their clk_core to clk_div2 setup skews lie at -52.2 to -4.1 ps and
-23.8 to -5.4 ps. The top's branches are balanced to one delay buffer
(27 ps) and their leaves to a 40 ps window, and route 08's fell a few
picoseconds differently from route 07's.

ECO stages
----------

The ECO stage's own report lines::

    ECO rsi_top as routed: ECO fast hold: -17.8 ps ECO shift hold: 1.6 ps ECO slow setup: 46.8 ps
    ECO rsi_top after hold repair: ECO fast hold: -2.8 ps ECO shift hold: 1.5 ps ECO slow setup: 46.1 ps
    ECO rsi_top after shift_hold repair: ECO fast hold: -2.8 ps ECO shift hold: -2.2 ps ECO slow setup: 46.1 ps
    ECO rsi_top after setup repair: ECO fast hold: -2.5 ps ECO shift hold: 0.2 ps ECO slow setup: 46.0 ps
    ECO rsi_top after hold_again repair: ECO fast hold: 10.0 ps ECO shift hold: 0.2 ps ECO slow setup: 45.8 ps
    ECO rsi_top after shift_hold_again repair: ECO fast hold: 10.0 ps ECO shift hold: 9.5 ps ECO slow setup: 45.8 ps
    ECO rsi_top at the end: ECO fast hold: 10.0 ps ECO shift hold: 9.5 ps ECO slow setup: 45.8 ps

As routed, route 08 had 124 hold endpoints under 0 at FF. Every step
ended without a failure (``5_4_eco_status``). The shift steps of this stage
still time shift mode as the earlier records describe, so the final ECO
stage is the one whose shift figures count.

Clock report after the ECO stage
--------------------------------

The same report on the ECO stage's result (``5_4_eco.odb`` and the
stage's last extraction, over the partition of sign-off 09), worst pair
over both levels with the derate and the credit (ps):

==========  ========================  ========================
Clock       SS                        FF
==========  ========================  ========================
clk_core    93.8                      72.0
clk_div2    100.8                     71.5
clk_div4    49.5                      59.8
==========  ========================  ========================

::

    FAIL func SS clk_div2 skew: 100.8 ps with 16.4 ps of common-path credit at rsi_clk_core_spine/Y, limit 100 ps; all sinks from 385.1 to 514.8 ps (129.7 ps)
    FAIL func SS clk_core->clk_div2 hold skew: 2426 paths, 46.2 to 108.8 ps, 6 over 100 ps, worst at u_queue.win_live[15][11]$_SDFFCE_PN0P_/D

clk_div2 at SS now misses by 0.8 ps. Its latest sink is the clock pin of
the queue bank SRAM ``u_bank3.u_sram`` (514.8 ps, late, derated), a 25 fF
pin behind its own BUFx8 clock buffer, against a partition's
``u_stage.beat_data[37]``; within the top alone clk_div2 has 98.6 ps
(the same SRAM against ``u_queue.win_live[12][7]``). The crossings over
100 ps still start at ``u_clocks.core_rst`` (388 of the paths over 100 ps
before the credit) and ``u_arbiter.grant_valid`` (9).

Not run
-------

The rest of the ECO stage, the final ECO stage, the final and GDS stages,
sign-off, flat timing, the own checks and the exit-criteria record have
not run on route 08. The clock figures above are from the flow's
extraction of the routed database, not from sign-off's.
