rsi_top route 06
================

Route 06 is route 05 with a new final ECO stage: synthesis to the ECO
stage are those of route 05 (stage inputs unchanged, results kept), and
the final ECO stage (``flow/rsi_top/eco_final.sh`` of commit ``1a7e9d2``)
ran again on the ECO stage's result. It ran inside ``make signoff
RECORD=1`` at commit ``1a7e9d2`` with 8 threads and took 2,976 s; the
final and GDS stages then took 211 s and 14 s. The figures are the stage's
own log lines, the sign-off run of the same command, and the project's
own checks of that command.

Why
---

Route 05 left two of the project's own checks failing, and one weakness
that no check judged:

* Flat shift hold at FF, -16.8 ps (TNS -394.1 ps, 32 endpoints), at the
  partitions' clk_core to clk_ring synchronizer first stages, worst
  ``u_group1/u_ring.line_active[2]`` to
  ``u_group1/u_ring.u_status_sync.stage1_q[2]``. Its clock paths (flat,
  shift FF)::

      launch, early:  rsi_clk_core_part_e/Y 132.0 ps -> line_active[2]/CLK 243.9 ps
      capture, late:  rsi_pad_clk_ring_part_e_1/Y 132.2, _2/Y 149.0,
                      rsi_clk_ring_part_e/Y 161.1 ps -> six clk_ring_delay buffers
                      inside the partition -> stage1_q[2]/CLK 327.2 ps

  The partition's ring tree is 54.2 ps longer than its core tree at these
  registers (its clock tree stage delays the ring tree to the core tree's
  mean late arrival at placement), and the top delivered the ring pin
  29.1 ps after the core pin. The top's clock tree stage balances the
  partition's ring pins with the partition's clk_core latency, which its
  views give; the ring latency is not in them, so it padded each ring
  branch (``rsi_pad_clk_ring_part_w_1`` to ``_4``, ``part_e_1`` and
  ``_2``) as if the ring tree were as short as the core tree. The
  partition's own sign-off gives both pins one arrival and passes (+3.1 ps
  at FF); the top's sign-off reads the partition's model, which has no
  path between the two pins.
* The partitions' pins saw up to 669.5 ps of slew at SS in route 05 (60
  partition pins over 320 ps in the final ECO's report of route 05:
  ``ring_in_data`` and ``ring_in_valid`` of ``u_group0`` and ``u_group3``,
  ``scan_in`` of all four, ``qb_data`` and ``qb_line`` of ``u_group1``,
  resets and ``test_mode``). Flat timing with a new slew check (below) on
  route 05 found 65 standard-cell pins over 320 ps inside the partitions,
  worst 688.7 ps at ``u_group0/hold5774/A``. On the ECO stage's result,
  where the final ECO stage starts, its own report counts 70 partition
  pins over 320 ps.

What changed (commit ``1a7e9d2``)
---------------------------------

* ``flow/rsi_top/eco_final.tcl``, repair step: before the repeaters, the
  gap between each partition's clk_ring pin (late) and clk_core pin
  (early) is read in shift mode at FF, worst partition of each side, and
  the last delay buffers of that side's ring branch are taken out, each
  counted with its own cell delay, until the gap is at most zero.
* ``find_long`` now takes the nets whose partition pins are over 272 ps at
  SS, as it takes standard-cell pins; the SRAMs' pins stay out. The
  reports count cell, partition and SRAM pins apart.
* ``flow/rsi_top/eco_final.sh``: repeaters go in over up to three rounds,
  each on a new extraction, since one repeater halfway can leave a half
  over the margin.
* ``scripts/flat_timing.tcl``: the func SS session judges slew at every
  standard-cell pin of both levels against 320 ps (the SRAMs' pins left
  out, as sign-off leaves them). On route 05 it failed::

      FAIL func SS slew: 65 standard-cell pins over 320 ps, worst 688.7 ps at u_group0/hold5774/A; by level: u_group0 16, u_group1 22, u_group2 13, u_group3 14

The stage
---------

======================  ===========================================================================
Step                    Result, as the stage's own sessions read it
======================  ===========================================================================
Before                  shift hold -17.0 ps, ring gap w +25.7 ps, e +27.7 ps, slow setup +50.7 ps,
                        16 cell pins and 70 partition pins over 320 ps at SS
Round 1, ring branches  w: ``rsi_pad_clk_ring_part_w_4`` (16.5 ps) and ``_3`` (16.5 ps) out;
                        e: ``rsi_pad_clk_ring_part_e_2`` (16.7 ps) and ``_1`` (22.6 ps) out
Round 1, repeaters      126 pins over 272 ps at SS on 97 nets, one BUFx6f each
Round 1, shift hold     39 endpoints under the 10 ps margin, 78 hold buffers
Round 1, routing        354 nets rerouted, 0 violations at the end
After round 1           fast hold +7.8 ps, shift hold +9.3 ps, ring gaps w -3.7 ps, e -3.3 ps,
                        slow setup +49.5 ps, 3 cell pins and 3 partition pins over 320 ps
Round 2                 19 pins over 272 ps on 15 nets, 15 repeaters, 1 hold buffer,
                        32 nets rerouted, 0 violations
After round 2           fast hold +7.8 ps, shift hold +10.1 ps, slow setup +49.4 ps,
                        0 cell pins and 0 partition pins over 320 ps
Round 3                 no net over 272 ps; the loop ended
======================  ===========================================================================

The ring gaps after the stage, per partition (late ring pin, early core
pin, shift FF): ``u_group0`` and ``u_group3`` 125.7 against 129.4 ps,
``u_group1`` and ``u_group2`` 131.5 against 134.8 ps.

Sign-off and own checks of the same run
---------------------------------------

``make signoff RECORD=1`` at commit ``1a7e9d2``:

* ``rsi_line_group``: ``SIGNOFF PASS rsi_line_group: 28 passed`` (its
  stages all kept; same GDS as sign-off 06).
* ``rsi_top``: ``SIGNOFF PASS rsi_top: 30 passed``. Setup func SS / TT /
  FF +49.4 / +328.5 / +382.3 ps; hold func +21.1 / +15.5 / +7.8 ps; hold
  shift +13.3 / +15.5 / +10.1 ps; clock slew 29.8 ps; IR drop 1.36%;
  power 201.7 mW.
* Own checks: 11 passed, 2 failed. Flat timing::

      PASS shift FF hold: WNS 1.3 ps, limit 0.0 ps, TNS 0.0 ps
      PASS shift SS hold: WNS 13.3 ps, limit 0.0 ps, TNS 0.0 ps
      PASS func SS slew: 0 standard-cell pins over 320 ps
      FAIL func FF hold: WNS -1.1 ps, limit 0.0 ps, TNS -3.5 ps
      FAIL func FF partition->top hold: worst -1.1 ps, limit 0.0 ps, at map1_valid

  The clock report still fails skew within a clock (SS 110.3 / 141.6 /
  140.3 ps, FF clk_div4 112.0 ps). Exit criteria: 37 met, 4 not met.

Two findings:

* The worst flat shift hold is now the other direction, clk_ring to
  clk_core: ``u_group2/u_ring.enable[1]`` to
  ``u_group2/u_ring.u_enable_sync.stage1_q[1]``, +1.3 ps at FF. Taking the
  ring pin to the core pin moved both directions by the same amount; a
  gap of about -7 ps would centre them, and the rule stops at zero or
  below, with one buffer as its step.
* Functional hold at FF at the mapper outputs: the ECO's session, through
  the partition's model, read +8.2 ps at ``map1_valid`` where flat timing
  read -1.1 ps. The model's arc from the clk_core pin to ``map_valid`` is
  144.6 ps, and the flat path from the same pin about 138 ps. Route 05
  had +2.0 ps flat there; the rerouting added about 1.6 fF to the core
  spine and 2.4 ps to ``rsi_clk_core_west``, which feeds the top's
  clk_div4 capture registers. Route 07 puts a delay buffer ahead of each
  partition-driven output that has less than the hold margin plus 10 ps
  through the model.
