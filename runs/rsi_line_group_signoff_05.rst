rsi_line_group sign-off 05
==========================

``make signoff RECORD=1`` (``scripts/signoff.sh --record``), started with the
repository at commit ``ea7d22c``: its flow step kept every stage of both
levels, since their inputs were unchanged, and its full ``signoff run
signoff/rsi_line_group.toml -j 8 --record`` judged the partition routed by
the flow of commit ``75aa158`` (the GDS of sign-off 04). The rest of that
``make signoff`` was stopped after this run, before the top's run, so that
the top's ECO could run again (see the top's sign-off 04). Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  macros       7 of 7 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 77 s
    PASS  slack        36 of 36 items passed, 78 s
    PASS  corners      11 of 11 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 91 s
    PASS  crossings    5 of 5 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  exceptions   3 of 3 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 202 s
    PASS  clocks       19 of 19 items passed, 202 s
    PASS  sdc          23 of 23 items passed, 203 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 960 s
    PASS  bench        16 of 16 items passed, 1003 s
    PASS  power        4 of 4 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  rtl          6 of 6 items passed, 1026 s
    PASS  gatesim      24 of 24 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1123 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=32241 die_area_um2=14271 core_area_um2=13749 cell_area_um2=4966.1 wire_length_um=1.721e+05 power_mw=33.691 period_ns=1 setup_slack_ns=0.073077 hold_slack_ns=0.00306 timed_endpoints=23944 exceptions=8 excepted_endpoints=224 max_delays_ns=2
    SIGNOFF PASS rsi_line_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of sign-off 04 and of release run 01.
