rsi_top sign-off 04
===================

``scripts/signoff.sh --record rsi_top`` (``signoff run signoff/rsi_top.toml
-j 12 --record``) on route 04, flow of commit ``4c1895b``, repository at
``5686fbe`` with the pending rows renewed from a ``--only
slack,clocks,electrical`` pass on the same database. signoff 1.6d, the
last check (drc) ended 1,702 s after the start. The partition's report was
that of its sign-off 05 on the same partition GDS.

Verdict::

    SIGNOFF OPEN rsi_top (not signed off): 28 passed; open: slack,
      electrical; not applicable: frozen, antenna, rebuilt, record

Both open checks fail only under their pending rows:

==========================  ================================================================
Check                       Figure
==========================  ================================================================
Setup, func SS / TT / FF    +50.8 / +329.3 / +394.4 ps (route 03: -289.9 ps at SS)
Hold, func SS / TT / FF     +22.5 / +16.0 / +5.6 ps (route 03: -158.6 / -154.7 / -154.3 ps)
Hold, shift SS / TT / FF    +6.6 / +0.9 / -17.5 ps; 33 endpoints at FF, from rrc_data and
                            rrc_valid to the RRC's port registers (open)
Output hold                 met in both modes at every corner (worst +10.4 ps, func FF)
Clock slew                  met (worst 29.8 ps), 129.3 ps at 12 pins in route 03
Signal slew                 30 pins at SS, 5 at TT and FF, worst 431.7 ps (open)
==========================  ================================================================

Passed, with their figures: DRC (0 judged markers), LVS, equivalence,
gate-level simulation, crossings, bench, coverage (100% lines, 98.9%
branches), mutants (29 of 30 and 18 of 20), size (48,508 logic cells,
limit 54,000), IR 1.36% (9.5 mV, with the partitions counted), power
201.7 mW, the outline goal (125,011 um2), levels, and the fault check.
Survivors of the mutant draw: ``div4_seen`` (all draw; proved to change
no output), and in the control draw the ingress's ``after_div2_edge``
condition (96) and the ring node's copy condition (105), as in route 03.

Its lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  crossings    6 of 6 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  macros       11 of 11 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  power        5 of 5 items passed, 574 s
    PASS  coverage     3 of 3 items passed, 703 s
    PASS  bench        17 of 17 items passed, 709 s
    OPEN  electrical   7 of 13 items passed, 752 s
            fail slew/func/SS: 30 pins over; worst wire11546/A 0.4317 ns (at most 0.32), wire11544/A 0.4188 ns (at most 0.32) [open: 30 pins over 320 ps at SS, 5 at TT and FF, worst 431.7 ps at wire11546/
            fail slew/func/TT: 5 pins over; worst wire11546/A 0.4227 ns (at most 0.32), wire11544/A 0.4093 ns (at most 0.32) [open: 30 pins over 320 ps at SS, 5 at TT and FF, worst 431.7 ps at wire11546/A
            fail slew/func/FF: 5 pins over; worst wire11546/A 0.4223 ns (at most 0.32), wire11544/A 0.4082 ns (at most 0.32) [open: 30 pins over 320 ps at SS, 5 at TT and FF, worst 431.7 ps at wire11546/A
            fail slew/shift/SS: 30 pins over; worst wire11546/A 0.4317 ns (at most 0.32), wire11544/A 0.4188 ns (at most 0.32) [open: 30 pins over 320 ps at SS, 5 at TT and FF, worst 431.7 ps at wire11546
            fail slew/shift/TT: 5 pins over; worst wire11546/A 0.4227 ns (at most 0.32), wire11544/A 0.4093 ns (at most 0.32) [open: 30 pins over 320 ps at SS, 5 at TT and FF, worst 431.7 ps at wire11546/
            fail slew/shift/FF: 5 pins over; worst wire11546/A 0.4223 ns (at most 0.32), wire11544/A 0.4082 ns (at most 0.32) [open: 30 pins over 320 ps at SS, 5 at TT and FF, worst 431.7 ps at wire11546/
    PASS  parasitics   3 of 3 items passed, 755 s
    OPEN  slack        41 of 42 items passed, 757 s
            fail hold/shift/FF: -0.017533 ns (at least 0), rrc_data[15] to u_rrc.port_message[12]$_DFF_P_/D; 33 of 19870 endpoints miss, by 0.2843 ns in all [open: shift mode at FF: -17.5 ps, 33 of 19,870
    PASS  corners      11 of 11 items passed, 757 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  gatesim      24 of 24 items passed, 970 s
    PASS  exceptions   3 of 3 items passed, 992 s
    PASS  constrained  19 of 19 items passed, 992 s
    PASS  clocks       19 of 19 items passed, 992 s
    PASS  sdc          24 of 24 items passed, 992 s
    PASS  rtl          6 of 6 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 26 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rsi_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, record
