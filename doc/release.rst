Release notes
=============

Release 1.1
-----------

Release 1.1 of the RSI block is the commit tagged ``v1.1``. It hands over
the routed top ``rsi_top`` (route 07) with its four copies of the routed
partition ``rsi_line_group`` (the partition of sign-offs 04 to 08), their
timing models, constraints, parasitics and pin order. Both levels are
signed off by ``signoff``, and flat timing across the two levels passes in
both modes at SS and FF. One of the project's own checks, skew within a
clock, still misses; the block is released with it open.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Only the top's final ECO stage (``flow/rsi_top/eco_final.sh``) and the
project's flat timing check changed; the partition, the RTL, the
constraints and every earlier stage of the top are those of release 1.0.

* Flat shift hold at FF: -16.8 ps in release 1.0 (route 05), at each
  partition's clk_core to clk_ring synchronizer first stages; now +1.3 ps
  at its worst. The final ECO stage takes delay buffers off the top's
  partition ring branches (two on each side) until each partition's
  clk_ring pin arrives no later than its clk_core pin in shift mode at FF.
* Slew at the partitions' pins: up to 669.5 ps at SS in release 1.0,
  which neither level's sign-off judges, and 688.7 ps at a partition cell
  behind one (flat timing's new slew check, run on route 05); now no
  standard-cell pin of either level is over 320 ps at SS by that check. The final
  ECO stage buffers nets whose partition pins are over the margin too.
* Functional hold at FF at the mapper outputs, which the route 06 trial of
  these changes left at -1.1 ps in flat timing: each partition-driven
  output with less than 20 ps through the partition's model gets a delay
  buffer; flat timing now reads +9.1 ps at its worst in func FF.

Which databases
~~~~~~~~~~~~~~~

==================  ============================================================================
Level               Database
==================  ============================================================================
``rsi_line_group``  routed by the flow of commit ``75aa158``; unchanged since (same GDS)
``rsi_top``         route 07: route 04's routing (flow of commit ``4c1895b``), the ECO stage of
                    commit ``09e2cfc`` and the final ECO stage of commit ``d0b8431``
==================  ============================================================================

``make rsi_top-gds`` rebuilds both from the repository; every stage is
skipped whose inputs are unchanged in content.

Sign-off
~~~~~~~~

``signoff run signoff/NAME.toml --release`` holds each level to the release
bars, where nothing may be open.

==================  ===================  ===============================================  ============================================
Level               Run                  Verdict                                          Record
==================  ===================  ===============================================  ============================================
``rsi_top``         release run 02       SIGNOFF PASS, 31 passed                          ``runs/rsi_top_release_02.rst``
``rsi_line_group``  release run 03       SIGNOFF PASS, 29 passed                          ``runs/rsi_line_group_release_03.rst``
==================  ===================  ===============================================  ============================================

``make signoff RECORD=1`` at commit ``d0b8431`` ran ``signoff run`` in full
on both levels:

* ``rsi_line_group``: SIGNOFF PASS, 28 passed (sign-off 08,
  ``runs/rsi_line_group_signoff_08.rst``).
* ``rsi_top``: SIGNOFF PASS, 30 passed (sign-off 07, ``runs/rsi_top_signoff_07.rst``):
  setup +49.4 ps at SS, hold +21.1 /
  +10.1 ps (func SS / FF) and +13.3 / +10.1 ps (shift SS / FF), slew, clock
  slew, DRC, LVS, IR (1.36%) and power (201.7 mW) met.

The same command ended "not signed off", for the project's own checks and
the exit-criteria record below.

Own checks and exit criteria
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks of that run (``scripts/own_checks.sh``): 12 passed, 1
failed. The exit-criteria record (``runs/exit_criteria.rst``): 37 criteria met, 4 not met.

======================================  ==========================================  ========
Check                                   Figure                                      State
======================================  ==========================================  ========
SLVT share, utilization, outlines,      as specified                                pass
channels, layers, feed points, phase,
four-state and scan shift simulations
Flat timing, func, SS and FF            setup +49.4 ps, hold +9.1 ps at FF          pass
Flat timing, shift, SS and FF           hold +13.3 / +1.3 ps                        pass
Flat slew, SS                           0 standard-cell pins over 320 ps            pass
Insertion delay                         487.4 / 489.1 / 467.4 ps at SS (caps 600,   met
                                        700 and 700 ps)
Skew within a clock                     110.3 / 141.6 / 140.3 ps at SS; clk_div4    not met
                                        112.0 ps at FF (limit 100 ps)
Skew across ratios                      0 paths over 100 ps at SS and FF            met
Divider phase                           every divider in phase after alignment      met
                                        and reset
======================================  ==========================================  ========

Open items
~~~~~~~~~~

* Skew within a clock, a row of ``signoff/pending`` with its figures.
  Inside each partition the divided sinks arrive 42 ps (clk_div2) and
  68 ps (clk_div4) before its clk_core sinks, while the top's ratio
  crossings are within 0 to 9 ps of their own 100 ps limit and so hold the
  top's divided trees to its clk_core tree; the top's own clk_div2 tree
  spreads 85.4 ps. Routes 03 and 04 missed it; a third attempt needs a new
  partition run (its divided trees brought to its clk_core sinks), a new
  top run from synthesis, and finer leaf balancing at the top.
* Flat shift hold between clk_ring and clk_core inside the partitions has
  +1.3 ps at FF (clk_ring to clk_core); the paths end on D pins of scan
  registers, which do not capture D while scan_en is 1.
* ``div4_seen`` in the output framer serves no function (proved), and is
  kept in this release.

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the set to ``build/handoff`` with its manifest
(``MANIFEST``: each file with its SHA-256 and the command that made it):
the GDS, LEF, netlist and routed database of both levels, the partition's
Liberty models at SS, FF and TT, SPEF of both levels at SS, FF and TT, and
the constraints of both modes written to stand alone. For this release
it ran at commit ``7c88a8c`` in the repository's own checkout, with no
local changes, on the stage results of its build folder (every stage's
inputs unchanged), and wrote 21 files; each SDC, read back alone, timed as
its source (``rsi_top.func.sdc``: setup +49.37 ps, hold +21.06 ps at SS).
``make pin-order-check`` passed on route 07. A fresh clone in another
folder runs every stage again, because the stage keys hold the checkout's
path. The
integration notes (``doc/integration.rst``) give the pin order, the clock
insertion that neighbours must match, the alignment and reset sequences,
the supply feed points and what was not checked.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) handed over route 05 of the top with the same
partition. Both levels were signed off (top: sign-off 05 and release run
01, SIGNOFF PASS 30 and 31; partition: sign-off 06 and release run 02,
SIGNOFF PASS 28 and 29). Flat shift hold missed by 16.8 ps at FF, the
partitions' pins saw up to 669.5 ps of slew at SS unjudged, and skew within
a clock missed (111.2 / 138.0 / 136.6 ps at SS, 109.5 ps for clk_div4 at
FF). Its records: ``runs/rsi_top_route_05.rst``,
``runs/rsi_top_signoff_05.rst``, ``runs/rsi_top_release_01.rst`` and
``runs/rsi_line_group_release_02.rst``.
