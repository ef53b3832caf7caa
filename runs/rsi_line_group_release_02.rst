rsi_line_group release run 02
=============================

``signoff run signoff/rsi_line_group.toml --release -j 5 --out build/signoff-runs/rsi_line_group-release-02``
on the partition routed by the flow of commit ``75aa158`` (the GDS of
sign-offs 04 to 06, unchanged), started on 2026-12-26 at 17:55 UTC with the
repository at commit ``db1b732`` (commit ``0645f6a``, which changes only the
integration notes, was made as it started), signoff 1.6d, beside the top's release run 01; its
last timed check (mutants) ended 1,472 s after the start. Release run 01
(``runs/rsi_line_group_release_01.rst``) passed on the same partition at
commit ``c538913``. Its lines, as printed, without the notes::

    signoff 1.6d: rsi_line_group (block, asap7); logs in /var/cache/rsi-buildB/signoff-runs/rsi_line_group-release-02
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  lvs          7 of 7 items passed, 71 s
    PASS  crossings    5 of 5 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  electrical   13 of 13 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  corners      11 of 11 items passed, 177 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 382 s
    PASS  constrained  19 of 19 items passed, 382 s
    PASS  clocks       19 of 19 items passed, 382 s
    PASS  sdc          23 of 23 items passed, 382 s
    PASS  macros       7 of 7 items passed, 567 s
    PASS  routing      6 of 6 items passed, 907 s
    PASS  power        4 of 4 items passed, 938 s
    PASS  bench        16 of 16 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  coverage     3 of 3 items passed, 1307 s
    PASS  rtl          6 of 6 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  gatesim      24 of 24 items passed, 1394 s
    PASS  mutants      2 of 2 items passed, 1472 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=32241 die_area_um2=14271 core_area_um2=13749 cell_area_um2=4966.1 wire_length_um=1.721e+05 power_mw=33.691 period_ns=1 setup_slack_ns=0.073077 hold_slack_ns=0.00306 timed_endpoints=23944 exceptions=8 excepted_endpoints=224 max_delays_ns=2
    SIGNOFF PASS rsi_line_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
