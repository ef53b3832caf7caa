rsi_line_group release run 01
==============================

``signoff run signoff/rsi_line_group.toml --release -j 3 --out build/signoff-runs/rsi_line_group-release``
on the partition of sign-off 04 (flow of commit ``75aa158``, GDS unchanged
since), started on 2026-12-26 with the repository at commit ``c538913``,
signoff 1.6d; its last timed check (mutants) ended 2,474 s after the start.
Its lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 23 s
            note: unread inputs that are listed: 1
    PASS  design       14 of 14 items passed, 30 s
    PASS  lvs          7 of 7 items passed, 72 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    5 of 5 items passed, 91 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/u_ring.g_partition.ring_depth
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 112 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  routing      6 of 6 items passed, 1260 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  electrical   13 of 13 items passed, 1275 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1276 s
    PASS  corners      11 of 11 items passed, 1276 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 1277 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  macros       7 of 7 items passed, 1297 s
    PASS  bench        16 of 16 items passed, 1576 s
            note: tested through a level above, as rsi_tb.dut.u_group0, rsi_tb.dut.u_group1, rsi_tb.dut.u_group2, rsi_tb.dut.u_group3
    PASS  power        4 of 4 items passed, 1620 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 1654 s
    PASS  constrained  19 of 19 items passed, 1654 s
    PASS  clocks       19 of 19 items passed, 1654 s
    PASS  sdc          23 of 23 items passed, 1655 s
    PASS  coverage     3 of 3 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 1692 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M6; VSS over its 18 pin shapes on M6
    PASS  rtl          6 of 6 items passed, 1964 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  drc          3 of 3 items passed, 2299 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 36 of the die's 150 windows; --seed draws others
            note: 12924 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 2360 s
    PASS  mutants      2 of 2 items passed, 2474 s
            note: survivor 2 (all): rtl/rsi_stage_buffer.sv:116: bit 15 of 'entry_first[free_index] <= beat_first' stuck at 1, in the logic of u_stage.entry_first (Yosys's $demux, pin Y, bit 15 of 16)
            note: survivor 4 (all): rtl/rsi_clocks.sv:129: '!holding' stuck at 1, in the logic of u_clocks.align_taken
            note: control: set aside by rule, without proof, and redrawn: 91. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 101 (control): rtl/rsi_interleaver.sv:104: 'take && branch != 4'd0' stuck at 1 as the condition of 'end else if (take && branch != 4'd0) begin', in the logic of u_il0.started
            note: survivor 104 (control): rtl/rsi_interleaver.sv:104: 'take && branch != 4'd0' stuck at 1 as the condition of 'end else if (take && branch != 4'd0) begin', in the logic of u_il1.started
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsi_line_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the run holds the release bars: nothing may be open.
The partition has no pending row, and every check passed or had nothing to
judge. The ``record`` check compared the run's 18 figures with
runs/signoff.csv (sign-off 04) and found each within 2%.
