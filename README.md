# Blushet-RSI

The RSI block Reed-Solomon encodes the downstream DTUs of 16 VDSL2 lines
(GF(256), N up to 255, R of 0 to 16), keeps them in a retransmission queue
of 128 slots in eight 256x256 SRAMs until the far end acknowledges them,
replays them on request, and interleaves them for four constellation
mappers. It is built in ASAP7 at 1.0 GHz as one top level, `rsi_top`, and
four copies of one hardened partition, `rsi_line_group`, which serves four
lines with its staging buffer, four convolutional interleavers in 256x64
SRAMs and an output framer.

![rsi_line_group routed](runs/rsi_line_group_final.png)

The picture is the routed partition `rsi_line_group` (metals M2 to M6 of
its GDS, run `rsi_line_group_signoff_02`): the four interleaver SRAMs along
the north edge with their pin channels, the staging buffer and framer below.
The block is not signed off.

## Targets and results

The partition's figures come from its sign-off run 02 on the flow of commit
`0eb9054` and RTL frozen at `badbd77` (`runs/signoff.csv`,
`runs/rsi_line_group_signoff_02.rst`). The top's figures come from the runs
named in the table: the routed top of `runs/rsi_top_route_01.rst` (flow of commit `b80f563`), signed off in separate `--only` groups, and the project's own scripts on the routed netlists and SPEF of both levels. Timing is at SS (0.63 V, 100 C) and FF
with 5% OCV and extracted parasitics. The SRAM views are typical-only, so
every figure that rests on them is an estimate.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, sustained workload | at least 99% | 100.00% (bench run `workload`) | met in RTL simulation |
| Same, a 16-entry DTU beside 8-entry ones | outside the full-rate condition | 92.04% (`workload +deep`) | recorded, see the specification |
| Setup, rsi_line_group | slack at least 0, func and shift, SS and FF | +76.4 ps (func SS), +6.9 ns (shift SS) | met |
| Hold, rsi_line_group | slack at least 0 | func +35.2 / +9.0 ps (SS / FF); shift -20.0 ps at 2 scan inputs | open |
| Setup, rsi_top | slack at least 0, func and shift, SS and FF | -690.8 ps (func SS, 1,160 endpoints), +26.5 ps (func FF), +1.9 ns (shift SS) | open |
| Hold, rsi_top | slack at least 0 | -487.5 ps (SS), -450.9 ps (FF), up to 2,303 endpoints; no hold repair at the top in this pass | open |
| Flat timing across the hierarchy | slack at least 0 | func SS setup -690.8 ps, hold -487.5 ps; FF setup +6.9 ps (`scripts/flat_timing.sh`) | open |
| Insertion delay | 600 ps to clk_core sinks, 700 ps to divided sinks | partition 237 ps mean clk_core arrival from its own pin (signoff, SS); from the top's pin, without derate: top clk_core registers 939 ps mean, partition registers 561 to 1,065 ps, top clk_div2 registers 1,160 ps mean (`scripts/clock_report.sh`) | open |
| Skew within a clock and across ratios | 100 ps | partition 86 ps (signoff); top 703 ps (signoff clock skew), clk_core sinks of both levels spread 656 ps, ratio crossings up to 406 ps (clock report, SS) | open |
| SLVT share | at most 25% of cells, each level and overall | 15.7% partition, 3.6% top, 12.4% overall (routed, `scripts/check_vt_share.tcl`) | met |
| Partition utilization | 53% as placed | 53.5% placed (57.1% routed, with the trees and 3,833 hold buffers) | met |
| Outlines | top 2:1, partition 1.5:1 | 500 x 250 um (2:1), 146.826 x 97.2 um die, 1.52:1 core | met |
| Channels between partitions | at most 12 um | 11.72 and 11.88 um | met |
| Layers | partition M1 to M6, top M1 to M7 | partition routed on M1 to M6 (`scripts/check_layers.py`), top on M1 to M7 | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.52%; top 2.02% on VSS (VDD within 2%), fed at 552 points of each rail | open (top VSS) |
| DRC, LVS | clean | partition clean (signoff); top LVS and DRC clean (signoff) | met |
| Size, estimated | 25,000 cells per partition, 18,000 top | 28,942 and 47,131 logic cells, buffers and ties aside (signoff) | recorded |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93% and 90%, top 90% and 90% | met |
| Coverage | 90% of lines and branches | partition 100% and 97.0%, top 100% and 98.9% | met, in CI |
| STAGE_DEPTH | 16 planned, 8 to 32 | 16 | set, see below |

## Status

The RTL is frozen at commit `badbd77`. The design is not signed off. This
landing takes both levels from placement through clock trees, routing, the
ECO stage, fill and GDS, and writes the partition's views for each corner.

Closed:

* The partition's sign-off run passes 25 checks: setup and hold in `func`
  at SS, TT and FF, setup in `shift`, clocks, electrical, equivalence with
  the scan chains held off, LVS, DRC, IR drop (0.52%), power, gate-level
  simulation, bench, coverage and mutants. Its crossings passed once listed
  (`--only crossings`).
* The four-state reset bench (`make xprop`, in CI) passes at both levels
  from a warm and a cold start. It found that the phase counters stayed
  unknown after a power-on reset; they now load 0 in the last reset cycle
  too (review row 21).
* The scan shift simulation (`make scan-shift`) traces 4 chains in the
  partition and 20 at the top and flushes a pattern through them; the
  routed partition passes with its 12 synchronizer pairs consecutive, and a
  broken chain fails.
* The partition routes with no router marker and no global-route overflow.
* `make own-checks` on the routed levels: 11 passed, 2 failed (flat timing
  and the clock report, listed as open; `runs/flat_timing_01.rst`).

Open:

* The top is routed to GDS with no router marker, but it is not closed.
  Its clock trees are the tree builder's, not the plan's: the clk_div2 tree
  (6,414 registers over the west half) ends about 260 ps after the top's
  clk_core tree, and insertion from the top pin reaches 939 ps (clk_core) and
  1,160 ps (clk_div2) at SS, against 600 and 700 ps. Setup misses by 690.8 ps
  at SS on the clk_div2 to clk_core paths, and hold, which the top's flow
  does not repair in this pass, by 487.5 ps. Every miss stands in
  `signoff/pending` with its figure (`runs/rsi_top_route_01.rst`).
* Top electrical: `test_mode` is unbuffered to the division gates and test
  muxes (slew 2.74 ns), 4 clk_ring register clock pins see 662 ps of slew,
  and the 16 scan inputs of the partition chains have no port buffer.
* Top IR drop on VSS is 2.02% against its 2% share.
* The top's sign-off ran as four `--only` groups in parallel, not as one
  run; `goals` needs the bench figure of the function group and so errored
  in its group, and `make signoff` has not yet run end to end at the top.
* Partition shift-mode hold at `scan_in[1]`: -20.0 ps at 2 endpoints. The
  clock tree stage now times the scan inputs for hold repair, but the
  partition was not rebuilt with that change.
* The ECO stage ran on both levels but has not been seen to repair a path:
  the slack it reads after `read_spef` differs from that of its own
  extraction, and `repair_timing` found no violation to mend.
* Surviving mutants at the top: `div4_seen` in the output framer, a
  partition phase counter's reset value, the ring reset synchronizer's
  second stage.

STAGE_DEPTH stays at 16. Each staging entry costs about 1,050 cells, so a
depth of 8 would come nearer the 25,000-cell estimate, but at 8 entries the
workload reaches only 89.20% (`scripts/sim_stage_depth.sh 8`), below the
99% goal.

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off
command, which this repository configures in `signoff/` but does not
contain), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and the ASAP7 kit. The queue models
need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at both levels, the phase and four-state simulations, the partition flow through global placement with its checks, the floorplan check, and `signoff run --early` at both levels (about 20 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on the partition and then the top, and the own checks (hours, outside CI); `RECORD=1` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks of the routed levels: SLVT share per level and overall, utilization, outlines, channels and pins as placed, routing layers, supply feed points, phase, four-state and scan shift simulations, flat timing and clock trees |
| `make rsi_line_group-views`, `make rsi_top-gds` | each level's flow up to its views or GDS, stage by stage (`flow/flow.mk`) |
| `make xprop`, `make scan-shift`, `make phase` | the four-state reset simulation, the scan shift simulation of the final netlists, the divider phase simulation |
| `scripts/flat_timing.sh`, `scripts/clock_report.sh` | flat timing and the clock insertion and skew report across the hierarchy |
| `make units` | the unit testbenches in `tb/units/` (not in CI) |
| `make model` | the queue protocol models in `model/` (outside CI, about 10 minutes) |
| `scripts/sim_stage_depth.sh DEPTH` | the workload at another staging depth |

The test command is `make ci`. The documents are in `doc/`: the
specification (`specification.rst`), the port and register interface
(`interface.rst`), the unit connections (`units.rst`), the queue models
(`queue_models.rst`), the verification plan (`verification.rst`), the
integration notes (`integration.rst`) and the review table
(`design_review.rst`). Run records are in `runs/`.
