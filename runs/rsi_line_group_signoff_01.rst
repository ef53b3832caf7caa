rsi_line_group sign-off 01
==========================

The first full ``signoff run`` of the routed partition, on the database of
commit ``badbd77`` plus the routing stages of this landing (clock trees,
global and detailed routing, the ECO stage, fill and GDS), before the scan
stitching was changed. It took 28 minutes at ``-j 5``.

======================  ======  =============================================
Check                   Result  Cause
======================  ======  =============================================
structure               FAIL    ``qb_last`` is not read
crossings               FAIL    no ``[[crossing]]`` entries yet
slack                   FAIL    hold in shift mode only
electrical              FAIL    scan ports without a port buffer
record                  FAIL    no ``runs/signoff.csv`` yet
every other check       PASS    setup and hold in ``func`` at SS, TT and FF,
                                clocks, equivalence, LVS, DRC, IR drop, gate
                                simulation, mutants, coverage
======================  ======  =============================================

The shift-mode hold misses come from the clock trees. In shift mode the
``clk_core`` and ``clk_ring`` pins both carry scan_clk, but the ring tree is
small and early, so a ring flop that shifts into a core flop misses hold::

    fail hold/shift/SS: -0.10072 ns (at least 0), u_ring.in_data[7]$_DFF_P_/QN
        to u_stage.entry[1339]$_DFFE_PP_/SI; 137 of 11934 endpoints miss
    fail output_hold/shift/SS: -0.008646 ns (at least 0),
        u_ring.ring_out_data[5]$_DFF_P_/QN to ring_out_data[5]; 15 of 42 endpoints miss

The functional constraints leave hold between the two clocks false, so the
flow never repaired these paths. Three changes followed. The chains now
take every ``clk_ring`` flop after the core flops, so a chain crosses only
from core to ring. The clock tree stage delays the ring tree to the mean
arrival of the ``clk_core`` registers (5 buffers, 265.2 against 262.6 ps at
SS in the next run). The scan ports get a port buffer each, because the
functional case analysis on ``scan_in`` kept the flow's port buffering off
them. The crossings are listed with their schemes, and ``qb_last`` under
``[[allow]]``: the staging buffer ends a DTU from its line's configuration.

The same database's scan chains split 9 of the 12 synchronizers, which the
project's own chain trace found. The stitching now pairs the stages by
connection.
