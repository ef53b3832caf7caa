rsi_line_group sign-off 08
==========================

The partition's run of ``make signoff RECORD=1`` (``scripts/signoff.sh
--record``, 8 threads), started on 2026-12-26 with the repository at
commit ``d0b8431``. Its flow step kept every stage of the partition, since
their inputs were unchanged, and its full ``signoff run
signoff/rsi_line_group.toml -j 8 --record`` judged the partition routed by
the flow of commit ``75aa158`` (the GDS of sign-offs 04 to 07, unchanged).
signoff 1.6d. The top's run of the same ``make signoff`` is sign-off 07 of
the top (``runs/rsi_top_signoff_07.rst``). Sign-off 07 of the partition,
in the ``make signoff RECORD=1`` at commit ``1a7e9d2``, gave the same
verdict and figures on the same GDS (``runs/rsi_top_route_06.rst``). Its
lines, without the notes::

    signoff 1.6d: rsi_line_group (block, asap7); logs in /var/cache/rsi-buildB/signoff/rsi_line_group
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  macros       7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 89 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        36 of 36 items passed, 90 s
    PASS  corners      11 of 11 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 98 s
    PASS  crossings    5 of 5 items passed, 109 s
    PASS  constrained  19 of 19 items passed, 667 s
    PASS  clocks       19 of 19 items passed, 667 s
    PASS  exceptions   3 of 3 items passed, 667 s
    PASS  sdc          23 of 23 items passed, 668 s
    PASS  bench        16 of 16 items passed, 793 s
    PASS  routing      6 of 6 items passed, 882 s
    PASS  coverage     3 of 3 items passed, 882 s
    PASS  power        4 of 4 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  rtl          6 of 6 items passed, 1082 s
    PASS  gatesim      24 of 24 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1196 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=32241 die_area_um2=14271 core_area_um2=13749 cell_area_um2=4966.1 wire_length_um=1.721e+05 power_mw=33.691 period_ns=1 setup_slack_ns=0.073077 hold_slack_ns=0.00306 timed_endpoints=23944 exceptions=8 excepted_endpoints=224 max_delays_ns=2
    SIGNOFF PASS rsi_line_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
