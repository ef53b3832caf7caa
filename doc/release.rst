Release 1.0
===========

Release 1.0 of the RSI block is the commit tagged ``v1.0``. It hands
over the routed top ``rsi_top`` (route 05) with its four copies of the
routed partition ``rsi_line_group`` (the partition of sign-offs 04 to 06),
their timing models, constraints, parasitics and pin order. Both levels are
signed off by ``signoff``. Two of the project's own checks still miss and
are listed below with their best figures; the block is released with them
open.

Which databases
---------------

==================  ============================================================================
Level               Database
==================  ============================================================================
``rsi_line_group``  routed by the flow of commit ``75aa158``; unchanged since (same GDS)
``rsi_top``         route 05: route 04's routing (flow of commit ``4c1895b``), the ECO stage of
                    commit ``09e2cfc`` and the final ECO stage of commit ``e4ebfd3``
==================  ============================================================================

``make rsi_top-gds`` rebuilds both from the repository; every stage is
skipped whose inputs are unchanged in content.

Release runs
------------

``signoff run signoff/NAME.toml --release`` holds each level to the release
bars, where nothing may be open.

==================  ===================  ===============================================  ============================================
Level               Run                  Verdict                                          Record
==================  ===================  ===============================================  ============================================
``rsi_top``         release run 01       SIGNOFF PASS, 31 passed                          ``runs/rsi_top_release_01.rst``
``rsi_line_group``  release run 02       SIGNOFF PASS, 29 passed                          ``runs/rsi_line_group_release_02.rst``
==================  ===================  ===============================================  ============================================

Full sign-off
-------------

``make signoff RECORD=1`` at commit ``e4ebfd3`` ran ``signoff run`` in full
on both levels:

* ``rsi_line_group``: SIGNOFF PASS, 28 passed (sign-off 06,
  ``runs/rsi_line_group_signoff_06.rst``).
* ``rsi_top``: SIGNOFF PASS, 30 passed (sign-off 05,
  ``runs/rsi_top_signoff_05.rst``): setup +50.8 ps at SS, hold +22.4 /
  +10.0 ps (func SS / FF) and +7.3 / +9.5 ps (shift SS / FF), slew, clock
  slew, DRC, LVS, IR (1.36%) and power (201.7 mW) met.

The same command ended "not signed off", for the project's own checks and
the exit-criteria record below.

Own checks and exit criteria
----------------------------

The own checks of that run (``scripts/own_checks.sh``): 11 passed, 2
failed. The exit-criteria record (``runs/exit_criteria.rst``): 37 criteria
met, 4 not met.

======================================  ==========================================  ========
Check                                   Figure                                      State
======================================  ==========================================  ========
SLVT share, utilization, outlines,      as specified                                pass
channels, layers, feed points, phase,
four-state and scan shift simulations
Flat timing, func, SS and FF            setup +50.8 ps, hold +2.0 ps at FF          pass
Flat timing, shift                      hold -16.8 ps at FF (TNS -394.1 ps)         fail
Insertion delay                         484.8 / 486.6 / 464.8 ps at SS (caps 600,   met
                                        700 and 700 ps)
Skew within a clock                     111.2 / 138.0 / 136.6 ps at SS; clk_div4    not met
                                        109.5 ps at FF (limit 100 ps)
Skew across ratios                      0 paths over 100 ps at SS and FF            met
Divider phase                           every divider in phase after alignment      met
                                        and reset
======================================  ==========================================  ========

Open items
----------

Each has a row in ``signoff/pending`` with its figures.

* Skew within a clock. Inside each partition the divided sinks arrive 42 ps
  (clk_div2) and 68 ps (clk_div4) before its clk_core sinks, while the
  top's ratio crossings are within 0.2 to 15 ps of their own 100 ps limit
  and so hold the top's divided trees to its clk_core tree; the top's own
  clk_div2 tree spreads 85.4 ps. Routes 03 and 04 missed it; a third
  attempt needs a new partition run (its divided trees brought to its
  clk_core sinks) and finer leaf balancing at the top.
* Flat shift hold, -16.8 ps at FF, at each partition's clk_core to clk_ring
  synchronizer first stages. The top delivers the partition's clk_ring pin
  29 ps after its clk_core pin in shift mode, which the partition's model
  hides from sign-off. The paths end on D pins of scan registers, which do
  not capture D while scan_en is 1.
* The partitions' input pins on the nets from the south edge see up to
  669.5 ps of slew at SS, which neither level's sign-off judges.
* ``div4_seen`` in the output framer serves no function (proved), and is
  kept in this release.

Hand-off set
------------

``make handoff`` writes the set to ``build/handoff`` with its manifest
(``MANIFEST``: each file with its SHA-256 and the command that made it):
the GDS, LEF, netlist and routed database of both levels, the partition's
Liberty models at SS, FF and TT, SPEF of both levels at SS, FF and TT, and
the constraints of both modes written to stand alone. For this release it
ran at commit ``5c036d8`` in the repository's own checkout, with no local
changes, on the stage results of its build folder (every stage's inputs
unchanged), and wrote 21 files; each SDC, read back alone, timed as its
source (``rsi_top.func.sdc``: setup +50.75 ps, hold +22.42 ps at SS). A
fresh clone in another folder runs every stage again, because the stage
keys hold the checkout's path. The
integration notes (``doc/integration.rst``) give the pin order, the clock
insertion that neighbours must match, the alignment and reset sequences,
the supply feed points and what was not checked.
