rsi_top route 04
================

The fourth routing of the top, on the flow of commit ``c538913``, from
synthesis, with the partition of sign-off 04 unchanged. It takes on the
three causes that route 03 left: the queue controller's window read (setup),
the clock nets that global routing moved to low metal (insertion, skew and
hold), and the ECO stage that stopped on DRT-1231.

Changes
-------

=========================================  =============================================
Change                                     Reason, from route 03
=========================================  =============================================
Window read: every line selects its own    ``ws_slot`` path of 2.22 ns for 2 ns; proved
entry ahead of the line choice (RTL)       equivalent to the serial read
                                           (``scripts/prove_window_read.sh``)
No full-adder map at the top               ripple chains of FAx1 and HAxp5 on that path
Clock guides from a first global route     trunk 305 um for 123 um, clk_div2 root and
without overflow rounds, put back after    group nets 180 to 220 um on M4 and M5
routing
A clock buffer of its own for each SRAM    clock slew 129.3 ps at 12 RRC pins that shared
                                           a leaf with two SRAMs 38 um away
Functional outputs also timed for hold     ``ring_out_valid`` -59.5 ps at shift FF
against clk_core in the repair sessions
ECO stage runs the ECO script: DRT-1231    the ECO's routing stopped on DRT-1231 and the
retried, repair_design before setup        stage kept the routed database
=========================================  =============================================

Window read, at placement
-------------------------

``report_checks`` to ``u_queue.ws_slot[*]/D`` on the placed database, slow
corner, placement parasitics, ideal clocks (the same script on each):

==========================================  ===========  ==========
Database                                    Worst slack  Cells
==========================================  ===========  ==========
Route 03's placement                        +29.9 ps     52,728
No adder map, RTL unchanged (trial)         +99.6 ps     53,210
No adder map, window read of route 04       +340.4 ps    53,951
==========================================  ===========  ==========

A first form of the RTL change, with separate slot reads for a message, a
commit and the oldest entry of every line, reached +286.3 ps on a trial
placement but synthesized to 61,258 cells, 8,000 more. With buffers and
ties set aside as in route 02 (about 5,600), that leaves about 55,600 logic
cells, over the 54,000 that the ``size`` check allows. The committed
form lets each line choose its one entry for the event and costs 741 cells.
Cell counts are those of ``synth_stat.txt``.

Clock nets in global routing
----------------------------

On route 03's tree-stage database, global routing alone (``global_route``
with the flow's layers and adjustments, no repair) was run twice:

* with 30 overflow rounds, as in the flow, the trunk's guides ran 58 um on
  M2, 48 um on M3 and 61 um on M4, as routed in route 03;
* with no overflow rounds (``-congestion_iterations 0 -allow_congestion``,
  7 s, total overflow 25,405), every net between clock buffers lay on M6
  and M7 apart from the stacks to its pins: the trunk 120 um on M7, the
  clk_div2 root 229 um on M6 and 167 um on M7.

The rounds that remove overflow reroute clock nets without their layer
range. The flow now keeps the guides of every net named ``rsi_*`` of the
clock tree from such a first pass and puts them back after routing and its
repairs (``FLW-0979``, ``FLW-0981``: 111 nets in this run).

Clock tree
----------

The structure is route 03's. The ring registers now all lie in the south
band, so the two ring branches are both on the trunk, split by cluster
(501 and 17 sinks). The tree stage balanced every branch to a target of
466.5 ps at SS with derate (492.8 ps in route 03) with 57 delay buffers,
19 of them on the two early ring branches. ``scripts/clock_budget.sh`` on
the database after hold repair, without derate, gives every sink of both
levels at 395.7 to 462.3 ps at SS and 242.4 to 293.3 ps at FF.

Each SRAM is clocked by its own BUFx8 beside the leaf that drove it
(``FLW-0983``, eight SRAMs).

Hold after the tree, with the fast corner alone and the 15 ps margin: -34.8
ps over 4,717 endpoints, repaired to +14.9 ps with 5,827 buffers, inside the
10% bound (route 03: -72.3 ps, 6,443 buffers, stopped at the bound).

Global routing
--------------

The stage took 5.5 minutes (28.4 in route 03). With the adder and RTL
changes, setup repair found one endpoint under 0 on the global-route
estimate (``u_arbiter.credit[9]``, -0.071 ns) and ended at +9.2 ps with one
buffer; route 03 read -787.9 ps there. repair_design found 75 slew
violations and inserted 97 buffers. Overflow 0, 13.09% of the resources.

First routing, and why it was redone
------------------------------------

The first detailed routing (39 minutes, 12 threads) ended with 2
violations, both shorts of ``rsi_div2_branch_group_1_net`` on M6 with the
straps of ``u_group3``: that net's first-pass guides crossed the partition
by 13 um on M6. The ECO stage then read, as routed, in its report sessions
(one corner each, extracted parasitics):

================  ============  ============
Check             Route 03      Route 04, first routing
================  ============  ============
Setup, SS         -289.9 ps     +51.0 ps
Setup, FF         +364.6 ps     +373.3 ps
Hold, SS          -158.6 ps     +5.6 ps
Hold, FF          -154.3 ps     -6.7 ps (6 endpoints)
================  ============  ============

Its hold step repaired 138 endpoints under the 10 ps margin with 58
buffers, changed 266 nets, and routed them without DRT-1231, to +4.4 ps at
FF, with 4 markers left (the same two shorts, each counted against the
partition and against the supply net). The run was stopped there, the
guide check of commit ``ea7d22c`` added, and global routing and everything
after it run again. The routed clock nets of the first routing, by layer
(``total`` is the routed length in um):

===================================  =========  ===========  ============================
Net                                  Route 03   Route 04     Route 04 by layer
===================================  =========  ===========  ============================
``rsi_clk_core_trunk_net``           305.3      127.9        M7 118.8, M6 8.5
``rsi_clk_core_spine_net``           183.1      174.4        M6 170.0
``rsi_div2_root_net``                395.1      164.4        M6 106.8, M5 51.3
``rsi_div2_branch_group_0_net``      318.2      179.8        M6 86.5, M7 92.7
``rsi_clk_ring_trunk_net``           352.3      160.6        M7 119.6, M4 19.9, M6 17.6
===================================  =========  ===========  ============================

Second routing
--------------

With the guide check, global routing put back the guides of 110 nets and
left ``rsi_div2_branch_group_1_net`` with the full routing's (``FLW-0986``).
Detailed routing ended with 0 violations.

ECO
---

The stage ran twice on this routing. Its report sessions, one corner each
on the extracted top:

===============================  ==============  ==============
Report                           Fast hold       Slow setup
===============================  ==============  ==============
First run, as routed             -2.1 ps         +51.0 ps
First run, after hold repair     +5.5 ps         +50.9 ps
First run, after slew and setup  +5.5 ps         +50.8 ps
Second run, at its start         -10.5 ps        +50.8 ps
Second run, after hold repair    +7.8 ps         +50.8 ps
Second run, at its end           +7.8 ps         +50.8 ps
===============================  ==============  ==============

* The first run's slew and setup step (repair_design without a margin)
  found 38 slew violations, resized 8 cells, inserted 11 buffers and
  changed 37 nets. A sign-off pass ``--only slack,clocks,electrical`` on
  its result read setup, functional hold, output hold and clock slew met,
  and left hold in shift mode at the RRC's port registers (-37.1 ps at FF,
  33 endpoints) and 30 slew pins at SS.
* For the second run (commit ``4c1895b``) the ECO's sessions time the
  functional inputs against clk_core as shift mode does, and repair_design
  keeps a 20% margin. Its start reads -10.5 ps because the new input
  constraints are stricter. Its hold step repaired 18 endpoints with 3
  buffers (57 nets). Its slew step found 102 violations and inserted 66
  buffers, but its routing stopped on ``DRT-1231`` at
  ``u_queue.win_slot[2][88]/SE``, and the retry looked the instance up with
  the brackets' escapes removed and found nothing; the step was undone
  (``5_4_eco_status``). The lookup is fixed in commit ``5686fbe``.
* Because the script wrote its result back to ``5_route.odb``, the second
  run started from the first run's result, not from the router's database
  (fixed in commit ``0da7206``). The final database therefore carries the
  first run's hold and slew changes and the second run's hold repair.

The final database's slew pins are the first run's: 30 at SS, worst 431.7
ps at ``wire11546/A``. Its input net ``net11546``, from the repeater
``wire11547`` at the south edge, runs 248.1 um on M2 (133.8 um) and M3
(111.1 um) around the lower west partition to two repeaters beside the
spine. Shift-mode hold at FF improved to -17.5 ps over the same 33
endpoints.

Sign-off
--------

See ``runs/rsi_top_signoff_04.rst``, and ``runs/exit_criteria.rst`` for the
clock trees: insertion met at SS and FF (latest 484.8, 487.2 and 465.2 ps
at SS for clk_core, clk_div2 and clk_div4), every ratio crossing within
100 ps, skew within a clock 111.6 to 138.6 ps at SS; 37 criteria met, 4 not
met (27 and 14 in route 03). Flat timing (``scripts/flat_timing.sh``) meets
every functional path at SS and FF without the mapper multicycles (setup
+50.8 ps at SS, hold +22.5 and +1.6 ps at SS and FF) and misses hold in
shift mode by 20.0 ps at FF.
