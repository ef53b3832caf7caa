rsi_line_group sign-off 06
==========================

The partition's run of ``make signoff RECORD=1`` (``scripts/signoff.sh
--record``, ``THREADS=10``), started on 2026-12-26 with the repository at
commit ``e4ebfd3``. Its flow step kept every stage of both levels, since
their inputs were unchanged, and its full ``signoff run
signoff/rsi_line_group.toml -j 10 --record`` judged the partition routed by
the flow of commit ``75aa158`` (the GDS of sign-offs 04 and 05, unchanged).
signoff 1.6d. The top's run of the same ``make signoff`` is sign-off 05 of
the top (``runs/rsi_top_signoff_05.rst``). Its lines, without the notes::

    signoff 1.6d: rsi_line_group (block, asap7); logs in /var/cache/rsi-buildB/signoff/rsi_line_group
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  macros       7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  crossings    5 of 5 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        36 of 36 items passed, 91 s
    PASS  corners      11 of 11 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  bench        16 of 16 items passed, 576 s
    PASS  coverage     3 of 3 items passed, 679 s
    PASS  rtl          6 of 6 items passed, 761 s
    PASS  constrained  19 of 19 items passed, 771 s
    PASS  clocks       19 of 19 items passed, 771 s
    PASS  exceptions   3 of 3 items passed, 771 s
    PASS  sdc          23 of 23 items passed, 772 s
    PASS  drc          3 of 3 items passed, 800 s
    PASS  routing      6 of 6 items passed, 830 s
    PASS  power        4 of 4 items passed, 833 s
    PASS  gatesim      24 of 24 items passed, 845 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 898 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=32241 die_area_um2=14271 core_area_um2=13749 cell_area_um2=4966.1 wire_length_um=1.721e+05 power_mw=33.691 period_ns=1 setup_slack_ns=0.073077 hold_slack_ns=0.00306 timed_endpoints=23944 exceptions=8 excepted_endpoints=224 max_delays_ns=2
    SIGNOFF PASS rsi_line_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
