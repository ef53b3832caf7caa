rsi_top route 02
================

The second routing of the top, on the views of partition sign-off 03 and
the flow of commits 77462b5 to c8f97a1. It replaces the tree builder's top
tree of route 01 with the planned structure
(``flow/rsi_top/clock_tree.tcl``).

Clock tree
----------

Before the tree builder, each test mux (AO22 at the south edge) drives one
trunk buffer, which drives a spine buffer at mid-height over the
partitions' pins. The spine buffer drives a branch buffer at each column
of partition pins (the east one behind a repeater), the two division gates
at the west end of the spine, and a root buffer of the top's own
registers. The tree builder builds only the local trees (CTS_ARGS
``-clk_nets``): 1,642 clk_core registers, 6,414 clk_div2 registers,
122 clk_div4 registers and 518 clk_ring registers.

After the tree, from the clock tree stage's log (late arrival at SS with
the 5% derate, placement parasitics)::

    tree point                      before balancing   after
    test mux output                  38.0 ps            38.0 ps
    trunk buffer                     65.9               65.9
    spine buffer                    130.6              129.8
    clk_div2 gate output            196.3              194.0

    local tree leaves               spread before      delay buffers added
    top clk_core                    397.5 to 531.0 ps  163
    clk_div2                        481.2 to 591.5 ps  819
    clk_div4                        363.4 to 364.9 ps    0
    top clk_ring                    334.3 to 449.9 ps  181

    branch mean arrival, round 0    target 552.2 ps (the clk_div2 tree)
    partitions, west column         322.2 ps  -> 9 delay buffers
    partitions, east column         379.1 ps  -> 7
    top clk_core registers          495.6 ps  -> 2
    clk_div4 registers              364.1 ps  -> 8, behind the gate
    clk_ring branches               5 to 9 each

A partition's branch counts its pin arrival plus the partition's mean
latency of 162.3 ps at SS (views of sign-off 03). After two rounds every
branch was within 11 ps of the target.

Repair after the tree
---------------------

Before repair the flow's session (both corners loaded) read setup -40.2 ps
and hold -166.1 ps over 7,496 hold endpoints. Setup repair brought setup to
-0.2 ps. Hold repair inserted 3,287 buffers and stopped at its 5% buffer
bound (RSZ-0060, caught), leaving hold at -142.0 ps in that session. Two
causes were found:

* With both corners loaded, OpenSTA times a divided clock's source path
  with the slow corner's delays at the fast corner too: in an earlier
  trial the clk_div4 registers were clocked 494.5 ps after the pin at the
  fast corner in the flow's session, against 338.8 ps with the fast corner
  alone. Part of the flow's hold misses do not exist.
* The branches are balanced at SS with delay buffers, which speed up more
  at FF than the wire-heavy clk_div2 tree. A session with the fast corner
  alone on the database after repair (placement parasitics) found 637
  hold misses, worst -73.7 ps: 352 scan inputs within clk_div2, 111 scan
  inputs between clk_core and clk_div2, 2 into clk_div4, 45 scan inputs
  within clk_core, 39 endpoints in clk_ring, 69 register data inputs and
  19 other endpoints.

Global and detailed routing
---------------------------

Global routing without repair: no overflow, 13.03% of the resources used,
694 mm of wire. Detailed routing: 40 minutes on 8 threads, 0 violations
after the 6th stubborn-tiles iteration, 0 antenna violations.

Cells at the final stage (``6_report.log``): 3,035 clock buffers, 338
clock inverters, 7,762 timing repair buffers, 8,696 registers, 33,716
other logic cells.

The ECO stage keeps the routed database: the ECO script's extraction
session read setup +75.6 ps and hold -104.5 ps at SS (hold -79.5 ps at
FF), but its repair session after ``read_spef`` read setup -1,024.8 ps and
hold -419.2 ps at SS, and its repair was stopped.
