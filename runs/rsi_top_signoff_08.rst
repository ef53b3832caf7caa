rsi_top sign-off 08
===================

``signoff run signoff/rsi_top.toml -j 8 --record``, started on 2026-12-28
with the repository at commit ``ff38b2c``, judged route 10
(``runs/rsi_top_route_10.rst``) as its final ECO stage left it, over the
partition of sign-off 11. signoff 1.6d; the run took 4,904 s to its last
check (mutants), beside the project's own checks and the closing ECO
stage's first steps.

Verdict::

    SIGNOFF FAIL rsi_top (not signed off): 27 passed; failed: crossings, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

The three failures::

    FAIL  crossings    4 of 6 items passed, 1305 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.u_status_sync.q[9] (clk_ring) to scan_out[3] (clk_core). [...]
            fail other/u_group*.scan_out: u_ring.ring_out_data[15]: matches no crossing that an earlier entry has not taken [...]
    FAIL  electrical   9 of 13 items passed, 2718 s
            fail slew/func/SS: 2 pins over; worst rsi_long_r3_020547/A 0.3517 ns (at most 0.32), rsi_long_r3_120548/A 0.3357 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst rsi_long_r3_020547/A 0.3268 ns (at most 0.32)
            (and the same two in shift mode)
    FAIL  clocks       17 of 19 items passed, 3767 s
            fail slew/func/TT: 130.83 ps (at most 60), u_transmit.qb_data[122]$_DFF_P_/CLK; 12 of 8826 pins over
            fail slew/shift/TT: 130.83 ps (at most 60), u_transmit.qb_data[122]$_DFF_P_/CLK; 12 of 8826 pins over

What each one was:

* Crossings. Scan stitching follows placement, and on the repaired RTL
  the chain that ended on the clk_ring register ``u_ring.ring_out_data[15]``
  now ends on ``u_ring.u_status_sync.q[9]`` (the second stage of the ring
  node's status synchronizer, clocked by clk_ring). The scan-output
  crossing entry of ``signoff/rsi_top.toml`` named the old chain end; it
  now names the new one, with the same reason (scan_out carries a chain
  only in shift mode).
* Electrical. Two nets from the queue controller's ``qb_line`` drivers
  (``place11127``, ``place11101``, BUFx3) to the column channel run 27 um
  down, 150 um east along the channel between the partition rows on M2,
  and 25 um up. The final ECO stage put their repeaters in the channel
  beside the partition nearest the nets' midpoint, which for a net whose
  ends lie west and east of one partition is at its far end, in three
  rounds (``rsi_long_r1/r2/r3`` at x = 335 um), so the 150 um run stayed
  behind the BUFx3.
* Clocks. The tree builder's local tree below the clk_div2 branch buffer
  ``rsi_div2_branch_7`` drives twelve queue bus registers that placement
  put in the channel between the partition columns (x = 331 to 336 um,
  y = 4 to 220 um) from level-4 buffers at (290, 128) and (332, 93) um,
  up to 132 um away. Their clock pins saw 92 to 135 ps at SS and up to
  130.8 ps at TT, against 60 ps at TT.

Figures from its report (``build/signoff/rsi_top/report.json``, which the
next run emptied):

==========================  ================================================================
Check                       Figure
==========================  ================================================================
Setup, func SS / TT / FF    +20.9 / +307.9 / +375.2 ps
Hold, func SS / TT / FF     +28.9 / +18.9 / +10.0 ps
Setup, shift SS / TT / FF   +1,894.0 / +1,930.3 / +1,948.4 ps
Hold, shift SS / TT / FF    +5.1 / +7.3 / +10.0 ps
Clock slew                  130.8 ps (limit 60 ps at TT), 12 of 8,826 pins over
IR drop                     1.36% (9.5 mV) on the worst rail, the partitions counted
Power                       202.0 mW, of which 186.6 mW in the SRAMs as their views state
Size                        50,716 logic cells, 56,492 cells from synthesis
DRC, routing                0 judged markers; 0 router violations
Mutants                     29 of 30 (all), 19 of 20 (control)
Coverage                    100% of lines, 98.9% of branches
==========================  ================================================================

The own checks of the same layout (``scripts/own_checks.sh``, run beside
it): 11 passed, 2 failed. Flat timing failed in shift mode at FF with
-10.8 ps of hold at the partitions' clk_ring to clk_core synchronizers
(``u_group1`` and ``u_group2``, ``u_ring.enable`` into
``u_ring.u_enable_sync.stage1_q``), and on the same two slew pins. The
clock report failed on the skew within clk_div2 (113.3 ps at SS) and on
two ratio-crossing pairs (105.4 and -103.5 ps at SS), all set by the same
queue bus registers.

The closing ECO stage (``flow/rsi_top/eco_close.sh``, in
``runs/rsi_top_route_10.rst``) was written for these faults; sign-off 09
judged its result.
