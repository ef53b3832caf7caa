# Blushet-RSI

The RSI block Reed-Solomon encodes the downstream DTUs of 16 VDSL2 lines
(GF(256), N up to 255, R of 0 to 16), keeps them in a retransmission queue
of 128 slots in eight 256x256 SRAMs until the far end acknowledges them,
replays them on request, and interleaves them for four constellation
mappers. It is built in ASAP7 at 1.0 GHz as one top level, `rsi_top`, and
four copies of one hardened partition, `rsi_line_group`, which serves four
lines with its staging buffer, four convolutional interleavers in 256x64
SRAMs and an output framer.

![rsi_top routed](runs/rsi_top_final_small.png)

The picture is the routed top `rsi_top` (metals M2 to M7 of its GDS, route
04, flow of commit `4c1895b`): the four partitions in the east with their
interleaver SRAMs along their outer edges and their pins facing the spine
between the partition rows, and the eight queue banks in two rows in the
west. A larger copy is `runs/rsi_top_final.png`, and the routed partition
is `runs/rsi_line_group_final.png`.

## State

The design is not signed off: the partition is, the top is not.

* `rsi_line_group`: SIGNOFF PASS, 28 passed, in the full run of `make
  signoff RECORD=1` (sign-off 05, `runs/rsi_line_group_signoff_05.rst`),
  and SIGNOFF PASS, 29 passed, in `signoff run --release` (release run 01,
  `runs/rsi_line_group_release_01.rst`), both on the partition routed by
  the flow of commit `75aa158`, unchanged since.
* `rsi_top`: route 04 (`runs/rsi_top_route_04.rst`, flow of commit
  `4c1895b`) and its full `signoff run --record` (sign-off 04,
  `runs/rsi_top_signoff_04.rst`) ended SIGNOFF OPEN (not signed off): 28 passed; open: slack, electrical. Two classes stay
  open, each under a row of `signoff/pending`: hold in shift mode at the
  RRC's input registers (-17.5 ps at FF, 33 endpoints) and signal slew at
  30 pins at SS (worst 431.7 ps against 320 ps). Setup, functional hold,
  output hold, clock slew, insertion and every ratio-crossing skew are
  now met.
* `make signoff` was started end to end; its partition run finished
  (sign-off 05), and the rest was stopped so that the top's ECO could run
  again with a fix. The top's sign-off, the own checks and the
  exit-criteria record then ran one by one on the final database.
* The queue controller's RTL changed after RTL freeze, with its report
  (commit `cc6f6a4`): its window read was restructured, proved equivalent
  to the frozen RTL register for register (`scripts/prove_window_read.sh`).

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and extracted
parasitics. The SRAM views are typical-only, so every figure that rests on
them is an estimate. Partition figures: sign-off 05 and release run 01.
Top figures: route 04 and its sign-off 04, the exit-criteria record
(`runs/exit_criteria.rst`) and the own checks on the routed netlists and
sign-off SPEF of both levels, all on the flow of commit `4c1895b`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, sustained workload | at least 99% | 100.00% (bench run `workload`) | met in RTL simulation |
| Same, a 16-entry DTU beside 8-entry ones | outside the full-rate condition | 92.04% (`workload +deep`) | recorded, see the specification |
| Setup, rsi_line_group | slack at least 0, func and shift, SS and FF | +73.1 ps (func SS), +6.9 ns (shift SS) | met |
| Hold, rsi_line_group | slack at least 0 | func +34.3 / +9.1 ps (SS / FF), shift +28.4 / +3.1 ps | met |
| Setup, rsi_top | slack at least 0, func and shift, SS and FF | func +50.8 / +329.3 / +394.4 ps (SS / TT / FF); shift +1.92 ns at SS | met |
| Hold, rsi_top, func | slack at least 0 | +22.5 / +16.0 / +5.6 ps (SS / TT / FF) | met |
| Hold, rsi_top, shift | slack at least 0 | +6.6 / +0.9 ps (SS / TT); -17.5 ps at FF, 33 endpoints at the RRC's port registers | open |
| Output hold, rsi_top | slack at least 0 | met in both modes at every corner | met |
| Flat timing across the hierarchy | slack at least 0 | func met at SS and FF without the mapper multicycles (setup +50.8 ps SS, hold +22.5 / +1.6 ps SS / FF); shift hold -20.0 ps at FF (`scripts/flat_timing.sh`) | open in shift |
| Insertion delay | 600 ps to clk_core sinks, 700 ps to divided sinks | latest arrival with derate at SS: clk_core 484.8 ps, clk_div2 487.2 ps, clk_div4 465.2 ps; at FF 313.8, 303.4 and 306.7 ps | met |
| Skew within a clock | 100 ps | with the 5% derate, latest late less earliest early arrival: SS 111.6 / 138.6 / 137.1 ps, FF 84.3 / 94.1 / 109.9 ps (clk_core / clk_div2 / clk_div4) | open at SS and for clk_div4 at FF |
| Skew across ratios, launch to capture | 100 ps | every crossing within 100 ps at SS and FF (0 paths over) | met |
| Clock slew | 60 ps at TT | met at every register clock pin (`clocks` check) | met |
| Signal slew, rsi_top | 320 ps | 30 pins over at SS, 5 at TT and FF, worst 431.7 ps | open |
| SLVT share | at most 25% of cells, each level and overall | met at both levels and overall (`scripts/check_vt_share.tcl`, own checks) | met |
| Outlines | top 2:1 at most 125,100 um2, partition 1.5:1 at most 14,410 um2 | 500 x 250 um; partition die 14,271.5 um2, 1.52:1 core | met |
| Channels between partitions | at most 12 um | 11.72 and 11.88 um | met |
| Layers | partition M1 to M6, top M1 to M7 | as specified (`scripts/check_layers.py`) | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.52%; top 1.36% (9.5 mV) on the worst rail with the partitions counted (sign-off 04) | met |
| DRC, LVS | clean | partition clean (sign-off 05); top clean (sign-off 04) | met |
| Size, estimated | 25,000 cells per partition, 18,000 top | 28,942 logic cells in the partition; top 48,508 logic cells; 54,984 cells and 8,694 flip-flops at the top by unit (`scripts/unit_cells.tcl`), accounted for in the specification | recorded |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93% and 90%; top 97% and 90% (29 of 30; `div4_seen` proved to change no output) | met |
| Coverage | 90% of lines and branches | partition 100% and 97.0%, top 100% and 98.9% | met, in CI |
| STAGE_DEPTH | 16 planned, 8 to 32 | 16 | set, see below |

## Status

Closed:

* `rsi_line_group`: SIGNOFF PASS in a full run and in a release run, with
  views that carry its wire delay; its timing models agree with flat timing
  of its boundary paths (`scripts/model_vs_flat.sh`).
* Top setup: the queue controller's window read now lets every line select
  its own entry before the line choice (proved equivalent to the frozen
  RTL), and the top's adders are mapped without the platform's full-adder
  map. The path that missed by 289.9 ps meets, and func setup is +50.8 ps
  at SS.
* Top clocks: global routing's overflow rounds had moved the clock nets to
  M2 to M5; the flow now keeps every tree net's guides from a first pass on
  M6 and M7 (the trunk is routed 127.9 um for a 123 um run, against 305 um).
  Insertion meets at both corners, every ratio crossing is within 100 ps,
  and clock slew meets since each SRAM has a clock buffer of its own.
* Top hold in functional mode and output hold in both modes, after an ECO
  stage that now runs in the flow (hold with the fast corner alone,
  repair_design and setup with the slow corner alone, DRT-1231 retried).
* The exit-criteria record: 37 criteria met, 4 not met (skew within a
  clock). Own checks (`make own-checks` on route 04): 11 passed, 2 failed,
  flat timing (shift hold at FF) and the clock report (skew within a
  clock), both listed below.
* CI (`make ci`, 10 steps, the window-read proof among them) passed on
  clean clones of `ea7d22c` and of `8467659` with an empty HOME, in 21
  minutes each; the commit after `8467659` changes only the specification's
  text.

Open (each with its figure in `signoff/pending`):

* Hold in shift mode at the RRC's port registers, from `rrc_data` and
  `rrc_valid`: shift mode times the functional inputs against scan_clk's
  mean arrival over all registers, and the ECO's hold session against
  clk_core's, about 20 ps later. A hold step with the shift constraints
  themselves was not run.
* Signal slew at 30 pins at SS: the ECO's slew step (repair_design with a
  20% margin) stopped on DRT-1231 in its routing, and its handler looked
  up the named pin without the brackets' escapes, so the step was undone
  and its database before it kept (`5_4_eco_status`). The lookup is fixed
  in commit `5686fbe`; that fix had not been through a sign-off run when this was written. The worst pin's net runs 248 um on M2
  and M3 around the lower west partition from a repeater at the south
  edge.
* Skew within a clock: 111.6 to 138.6 ps at SS with the 5% derate, which
  alone spreads a 450 ps tree by about 45 ps; without derate the tree stage
  put every sink within 67 ps (395.7 to 462.3 ps).
* The partition's ECO script still reports slack in its extraction
  session, where the timer has no parasitics; its decision to repair rests
  on those figures.
* `div4_seen` in the output framer serves no function (proved); its
  removal is an RTL change of the partition left for the next release.
* The planned repeaters for the queue buses and mapper streams along the
  spine were not placed by query; repair places them.
* `make signoff` has not given a result end to end, `make handoff` was not
  run from a clean checkout, and release 1.0 was not made: the top is not
  signed off.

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
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at both levels, the phase and four-state simulations, the window-read proof, the partition flow through global placement with its checks, the floorplan check, and `signoff run --early` at both levels (about 20 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` in full on the partition and then the top every time, the own checks beside them and the exit-criteria record after them (hours, outside CI); `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | the hand-off set of both levels in `build/handoff` with its manifest (`flow/lib/handoff.sh`) |
| `make pin-order-check` | the pin tables of the integration notes against the routed levels and the pin scripts |
| `scripts/clock_budget.sh ODB SDC [SPEF]` | arrival at every point of the top's tree and every branch's sinks, at SS and FF without derate |
| `scripts/exit_criteria.sh` | the exit-criteria record (`runs/exit_criteria.rst`): insertion, skew and ratio-crossing skew from the sign-off parasitics, and the divider phase bench |
| `scripts/prove_window_read.sh` | the queue controller's window read against its serial form at `5b79b1b`, register for register, and a wrong copy that must fail |
| `scripts/model_vs_flat.sh` | the partition's timing models against flat timing of its boundary paths |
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
