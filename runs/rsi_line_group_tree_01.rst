rsi_line_group divided trees
============================

This record covers two runs of the partition from its clock tree stage on,
made for the third attempt at skew within a clock. Synthesis to placement
are those of sign-off 08 (stage inputs unchanged, results kept). The first
run used 8 threads. The second ran the ECO stage and every stage after it
again, with 4 threads, because the top's run held the other cores; the
flow's default is 8. The ECO stage was then run once more with 8 threads
in a copy of the build folder: its ``5_4_eco.odb`` and ``5_route.odb`` were
byte for byte those of the 4-thread run, and its extraction differed only
in the SPEF's date line.

Why
---

With the skew taken pair by pair and the common-path credit taken at the
shared pin (``runs/exit_criteria.rst`` of route 07, run again), clk_core
meets at SS with 92.0 ps, but clk_div2 and clk_div4 miss with 125.2 and
123.9 ps at SS and clk_div4 with 102.2 ps at FF. Every worst pair is a top
sink against a partition's divided sink. The partition's two division gates
hang two buffers below its clk_core pin, and their trees have two buffer
levels, while its clk_core registers sit six levels down. Timed alone on
the SS extraction of sign-off 08 with its functional constraints, the
partition's registers had these mean late arrivals:

==========  =======  ==================
Clock       Sinks    Mean late arrival
==========  =======  ==================
clk_core    5,565    254.2 ps
clk_div2    69       208.9 ps
clk_div4    22       181.0 ps
==========  =======  ==================

The top balances its own divided trees to clk_core, so the partitions'
divided sinks were the earliest of their clocks by 42 ps (clk_div2) and
68 ps (clk_div4) in the means without derate of the flat record.

What changed
------------

* ``flow/lib/cts_finish.tcl``: after the ring tree, the partition delays
  its clk_div2 and clk_div4 trees at their root buffers with BUFx4 delay
  buffers until their mean late arrival is within 15 ps of the clk_core
  registers' (the ring tree's procedure). The buffers stand behind each
  gate, so they are not on the divided clocks' source paths.
* ``flow/lib/eco.tcl`` and ``flow/lib/eco.sh`` after the first run, below.

Tree stage::

    [INFO FLW-0926] clk_ring tree: 6 delay buffers, mean late arrival 307.5 ps against 280.8 ps
    [INFO FLW-0926] clk_div2 tree: 2 delay buffers, mean late arrival 280.7 ps against 280.8 ps
    [INFO FLW-0926] clk_div4 tree: 3 delay buffers, mean late arrival 277.3 ps against 280.8 ps

First run
---------

The first run went through routing, the ECO stage, the views and
``scripts/signoff.sh rsi_line_group``. Sign-off failed on slew at FF:

::

    FAIL  electrical   11 of 13 items passed, 1590 s
            fail slew/func/FF: 14 pins over; worst _51157_/B 0.3328 ns (at most 0.32), ...
    SIGNOFF FAIL rsi_line_group (not signed off): 28 passed; failed: electrical; ...

The 14 pins are loads of one net (``net3833``, a BUFx10 with 46 loads),
at 312.4 ps at SS, 316.7 ps at TT and 332.8 ps at FF. The ECO stage does
not look at slew, and its extraction session decided on slack read
without parasitics (setup +160.1 ps, hold -45.4 ps at SS, where the repair
session then read +75.4 ps and +3.1 ps on the extraction).

Fixes in the ECO stage (second run)
-----------------------------------

* The extraction session reads the SPEF it wrote for each corner before it
  reports and decides.
* A pin over 272 ps (15% under the 320 ps limit) at any corner also calls
  for the repair, which now runs ``repair_design -slew_margin 15`` ahead of
  the hold and setup repair.
* The stage starts from ``5_3_fillcell.odb``, the router's result, and no
  longer from ``5_route.odb``, which the repair overwrites. A second run of
  the stage had started from the first run's repair.

ECO stage of the second run::

    ECO slow: setup 75.4 ps, hold 3.1 ps
    ECO fast: setup 374.6 ps, hold 1.0 ps
    ECO slew: 55 pins over 272 ps
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0941] ECO changed 20 nets.

The views of the second run differ from the first run's in the cell area
(7,724.471 against 7,725.433 um2) and by less than 0.01 ps in the arcs;
the LEF and the mean latency file (213.7 ps at WC, 212.2 ps in sign-off
08) are the same.

Flat clock report with route 07
-------------------------------

Before the top was run again, ``scripts/clock_report.sh`` timed route 07's
top (the sign-off netlist and SPEF of sign-off 07) over the new partition
(its ``6_final.v`` and the flow's ``6_final.spef``, not a sign-off
extraction). That pairing is not a design that the flow builds, since the
top was built against the old partition's views, but it isolates the
partition's part. Worst pair over both levels, with the derate and the
common-path credit (ps):

==========  ==============  ==============  ================  ================
Clock       Route 07 SS     With run 2 SS   Route 07 FF       With run 2 FF
==========  ==============  ==============  ================  ================
clk_core    92.0            91.9            76.9              76.8
clk_div2    125.2           89.7            86.4              59.8
clk_div4    123.9           56.0            102.2             62.7
==========  ==============  ==============  ================  ================

Both sessions passed every check of the report (42 passed, 0 failed),
ratio crossings included. The clk_div2 figure at SS is now the top's own:
``u_bank4.u_sram/clk`` against ``u_transmit.g_bus[2].beat_buffer[133]``,
which the tree builder hung one buffer stage above the leaves.

Sign-off of the second run
--------------------------

``THREADS=4 scripts/signoff.sh rsi_line_group`` at commit ``acb6b99``
(sign-off 09 of the partition) gave::

    PASS  electrical   13 of 13 items passed, 253 s
    PASS  slack        36 of 36 items passed, 253 s
    SIGNOFF PASS rsi_line_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===================  ==========================  ==========================
Figure               Sign-off 08                 Sign-off 09
===================  ==========================  ==========================
Setup, func SS       +73.1 ps                    +75.6 ps
Hold, func SS / FF   +34.3 / +9.1 ps             +33.4 / +9.2 ps
Hold, shift SS / FF  +28.4 / +3.1 ps             +14.7 / +1.4 ps
Cell area            4,966.1 um2                 4,975.3 um2
===================  ==========================  ==========================

The worst hold is now from ``qb_data[1]`` to ``u_stage.beat_data[1]`` in
shift mode at FF, a clk_div2 register that the delayed tree clocks 45 ps
later than before. Sign-off 08's worst was ``ring_in_data[5]`` (+3.1 ps).
The margin is thin: the ECO stage repairs hold to 5 ps in its own session,
which times the ports as functional mode does, and shift mode's input
delays count from scan_clk at the mean core arrival.

Not run here: the top on this partition, which is route 08
(``runs/rsi_top_route_08.rst``).
