Integration notes
=================

The RSI block is delivered as one top level, ``rsi_top``, that holds four
placed copies of the partition ``rsi_line_group``. These notes give what
you need to place the block in the access chip: its outline, the order of
its pins, its supply connections and the views that the flow writes. The
figures come from the placement flow, before the clock tree and routing,
and change when the outline is fixed at RTL freeze.

Outlines
--------

==================  ===================  ======================  ==================
Level               Die (um)             Core (um)               Routing layers
==================  ===================  ======================  ==================
``rsi_top``         500.004 x 250.020    2.160 inset             M1 to M7
``rsi_line_group``  146.826 x 97.200     1.080 inset             M1 to M6
==================  ===================  ======================  ==================

The partition's core is 144.666 x 95.040 um, sized for 53% utilization of
its placed cells, taps and SRAMs. The top places the partitions 2 x 2 in
its east half, the upper row R0 and the lower row MX, so that every
partition's pin edge faces the spine at mid-height.

Top pins
--------

Signal pins on the west and east edges are on M4, and those on the south
edge on M5. Positions are pin centres, measured from the die's lower left
corner along the edge.

==================================  ======  ==================  ==========================
Pins, in order                      Edge    Position (um)       Pitch
==================================  ======  ==================  ==========================
``fr_data[0]`` to ``fr_data[15]``,  west    y 55.6 to 68.8      0.576 um, bit 0 lowest
``fr_line[0:3]``, ``fr_sop``,
``fr_eop``, ``fr_valid``,
``fr_ready``
``rrc_data[0]`` to ``[15]``,        west    y 182.9 to 192.1    0.576 um, bit 0 lowest
``rrc_valid``
``map0_ready``, ``_valid``,         east    y 127.0 to 138.8    0.288 um, upward
``_sop``, ``_line``, ``_data``,
then the same for ``map1``
``map2_ready``, ``_valid``,         east    y 123.0 to 111.2    0.288 um, downward
``_sop``, ``_line``, ``_data``,
then the same for ``map3``
``scan_in[0]`` to ``[19]``          south   x 232.7 to 221.8    0.576 um, bit 0 nearest
                                                                the middle
``ring_in_data[0]`` to ``[15]``,    south   x 243.1 to 234.4    0.576 um, westward
``ring_in_valid``, ``clk_ring``,    south   x 243.7 to 247.7    0.576 um, eastward
``scan_clk``, ``scan_en``,
``test_mode``, ``rst_ring_n``,
``rst_core_n``, ``align``
``clk_core``                        south   x 250.0             die middle
``ring_out_valid``,                 south   x 252.3 to 261.5    0.576 um, eastward
``ring_out_data[0]`` to ``[15]``
``scan_out[0]`` to ``[19]``         south   x 263.2 to 274.2    0.576 um, eastward
==================================  ======  ==================  ==========================

Partition pins
--------------

Every partition pin is on its south edge, on M5 at a 0.576 um pitch. In the
lower row the mirror puts the same edge on the north side, facing the
spine, with the pins in the same x order.

===========================================  ================  ========================
Pins, in order                               Position (um)     Note
===========================================  ================  ========================
``qb_data[0]`` to ``qb_data[63]``,           x 3.0 to 42.7     west half, next to the
``qb_line[0:1]``, ``qb_first``,                                staging buffer
``qb_last``, ``qb_valid``, ``cr_valid``
``ring_in_data[15]`` to ``[0]``,             x 56.1 to 71.1    ordered westward from
``ring_in_valid``, ``clk_ring``,                               the clock, so bit 0 of
``rst_ring_n``, ``scan_in[3]`` to ``[0]``,                     each bus is nearest it
``scan_en``, ``test_mode``,
``rst_core_n``, ``align_in``
``clk_core``                                 x 73.4            die middle
``scan_out[0]`` to ``[3]``,                  x 75.7 to 87.2
``ring_out_valid``,
``ring_out_data[0]`` to ``[15]``
``map_ready``, ``map_valid``, ``map_sop``,   x 132.3 to 143.8  east end, next to the
``map_line[0:1]``, ``map_data[0:15]``                          output framer
===========================================  ================  ========================

Supplies
--------

The partition brings VDD and VSS up to horizontal M6 straps (0.288 um wide,
5.4 um pitch), which are its supply pins. The top's vertical M7 straps
(0.544 um wide, 5.4 um pitch) cross the whole die and are joined to the
partition straps and, through the M5 and M6 grid, to the M4 rails of the
queue banks. The M7 straps are the top's supply pins. Feed them where the
chip grid above reaches them, because the 3% static drop is split as 1% in
a partition and 2% in the top, and the top's share is counted from those
feed points.

The top's drop is analysed with the chip grid's horizontal M8 straps taken
every 21.6 um, so each M7 strap is fed at its crossings with them, every
21.6 um along its length (1,104 points on each of VDD and VSS).
``scripts/feed_points.tcl`` writes these points into the top's signoff
configuration from the power grid and checks them against the routed
database. A chip grid with wider M8 spacing must be analysed again.

Views
-----

The flow writes its results under ``build/``, which ``make`` rebuilds from
the checkout:

=======================================================  =========================================
File                                                     Content
=======================================================  =========================================
``build/rsi_line_group/results/asap7/rsi_line_group/``   ``1_2_yosys.v`` synthesized netlist,
``base/``                                                ``3_place.odb`` placed database,
                                                         ``4_cts.odb`` with the clock trees,
                                                         ``6_final.odb``, ``.v``, ``.def`` and
                                                         ``.gds`` routed and filled block
``build/rsi_line_group/views/``                          ``rsi_line_group.lef`` abstract,
                                                         ``rsi_line_group_WC.lib``, ``_BC.lib``,
                                                         ``_TC.lib`` timing models,
                                                         ``rsi_line_group.v`` netlist,
                                                         ``rsi_line_group.spef`` parasitics,
                                                         ``rsi_line_group.gds`` layout and the
                                                         ``func`` and ``shift`` SDC files
``build/rsi_top/results/asap7/rsi_top/base/``            the same stages for the top
``constraints/``                                         ``rsi_top.func.sdc``, ``rsi_top.shift.sdc``
                                                         and the partition's two files
=======================================================  =========================================

Each timing model is written in a session that reads the Liberty of its own
corner only, from the functional constraints without port drivers and
without the divided clocks (``::rsi_abstract`` set). The registers behind the
partition's division gates are then clocked from its ``clk_core`` pin, so
every signal pin of the model has arcs against ``clk_core``: setup and hold
on ``qb_*``, ``map_ready``, ``align_in`` and ``rst_core_n``, and clock to
output on ``cr_valid`` and ``map_*``. The ring pins have their arcs against
``clk_ring``. Note that the models come from the placed partition with ideal
clocks, so they are estimates.

The routed partition's models are written from its extracted parasitics
(OpenRCX) with the clock trees propagated, so their arcs and their
``max_clock_tree_path`` carry the partition's clock insertion.

The top times these pins as clk_core pins. The queue bus and the credit
return then get one clk_core period, which is tighter than their 2 ns and
needs no exception. The partition's map registers launch and capture only on
its own clk_div4 edges, which the alignment and reset pipelines keep in phase
with the top's clk_div4, so the top's functional constraints give the paths
through ``map_*`` and from ``map*_ready`` into the partitions a multicycle
path of 4 clk_core periods for setup and 3 for hold (``-start`` on the
partition's outputs, ``-end`` on ``map_ready``). If you time the top with
another model of the partition, keep these exceptions only for a model whose
mapper arcs are against ``clk_core``.

Flow stages
-----------

You run the flow from the repository's root with ``make``, which reads
``flow/flow.mk``:

=================================  ==============================================
Target                             Result
=================================  ==============================================
``BLOCK-place``                    the block from synthesis to placement
``BLOCK-cts``                      the clock trees and timing repair
``BLOCK-grt``                      global routing with repair
``BLOCK-route``                    detailed routing and filler cells
``BLOCK-eco``                      the timing ECO on the routed database
``BLOCK-final``                    the final database, netlist and DEF
``BLOCK-gds``                      the merged GDS
``rsi_line_group-views``           the partition's abstract and timing views
``rsi_top-...``                    the top's stages, after the partition's
                                   stages and views
``BLOCK-timing``                   placed timing by clock, and at the top the
                                   paths across the partition pins
``BLOCK-checks``                   the flow checks
``BLOCK-floorplan-check``          the floorplan and scan targets
=================================  ==============================================

The check targets take another database as ``ODB=...``, and the floorplan
check takes ``LEGAL=0`` for a database from before legalization.

``flow/flow.mk`` runs each block in stages, and a stage is run again only
when the content of its inputs changes, not their dates. Each stage keeps a
stamp in ``build/BLOCK/stamps/STAGE``: a SHA-256 over the contents of its
input files, a key of flow settings (the cells that synthesis must not use,
and at the top the partition model) and the stamp of the stage before it.
``flow/lib/stage.sh`` computes the hash and runs the ORFS steps of the stage
only if the hash differs from the stamp or the stage's result is missing.
It calls the ``do-`` targets of ORFS, which do not compare dates. A file that
is touched but not changed therefore reruns nothing, and a changed file
reruns its stage and, through the chained stamps, every stage after it. A
stage that fails leaves no stamp.

=========  ============================================  ==============================
Stage      Inputs                                        Result
=========  ============================================  ==============================
synth      the RTL files listed in the block's           ``1_synth.odb``
           ``config.mk``, the functional SDC and
           ``config.mk``; at the top also the
           partition stub and the partition's WC
           Liberty and LEF
floorplan  the block's ``floorplan.tcl``, ``pins.tcl``   ``2_floorplan.odb``
           and ``pdn.tcl``, and ``macros.tcl``,
           ``pins.tcl`` and ``scan.tcl`` of
           ``flow/lib``
gp         the block's ``place.tcl`` and ``setup.tcl``,  ``3_3_place_gp.odb``
           and ``flow/lib/scan.tcl``
place      ``flow/lib/repair_placed.tcl`` (at the top,   ``3_place.odb``
           also ``flow/rsi_top/repair_placed.tcl``)
cts        ``flow/lib/cts_prepare.tcl`` and              ``4_cts.odb``
           ``cts_finish.tcl``; at the top also
           ``cts_prepare.tcl``, ``clock_tree.tcl`` and
           ``cts_finish.tcl`` of ``flow/rsi_top``, and
           the partition's ``rsi_line_group_WC.latency``
grt        the block's ``route.tcl``                     ``5_1_grt.odb``
route      none beyond the stage before                  ``5_route.odb``
eco        ``flow/lib/eco.sh`` and ``eco.tcl``           ``5_4_eco.odb``
final      none beyond the stage before                  ``6_final.odb``
gds        none (at the top, the partition's GDS)        ``6_final.gds``
views      ``flow/lib/write_views.sh`` and               ``views/rsi_line_group_WC.lib``
           ``write_views.tcl`` (partition only)          and the other views
=========  ============================================  ==============================

The clock tree stage takes the SRAM clock pins off their nets before the
tree is built and hangs each on the nearest leaf of its clock's register
tree afterwards, because the tree builder would otherwise clock the SRAMs
on a macro tree of their own, well ahead of the registers around them. It
then reads the constraints again with the tree built, frees ``scan_en`` so
that the shift paths into SI get hold repair, lifts the functional hold
exceptions between ``clk_ring`` and the core clocks (all of them are
scan_clk in shift mode, so those paths are hold paths there), delays the
``clk_ring`` tree to the mean arrival of the ``clk_core`` registers in the
partition, and repairs setup and hold at the slow and the fast corner.

The top builds its own trunks before the tree builder
(``flow/rsi_top/clock_tree.tcl``): each test mux drives a trunk buffer at
the south edge and a spine buffer at mid-height; the spine buffer drives a
branch buffer for each column of partition pins, the two division gates at
the west end of the spine and a root buffer for the top's own registers.
The tree builder then builds only the local trees below the division gates
and the root buffers (``CTS_ARGS``). After the tree, early leaves of each
local tree are delayed to within 40 ps of its latest leaf, and each branch
to the latest branch's mean arrival at SS, a partition's branch counting
the partition's mean clock latency from its views
(``rsi_line_group_WC.latency``). A division gate's branch is delayed
behind the gate, since OpenSTA times a divided clock's source path with the
slow corner's delays at the fast corner too when both corners are loaded.
The top's timing repair after the tree is bounded to 1,000 iterations
(``RSI_REPAIR_MAX_ITERATIONS``), and it does not repair at global route.

The ECO stage extracts the routed block in a session of its own and, where
setup misses or hold is under 5 ps, repairs timing on those parasitics,
legalizes only new and resized cells, takes the wires off every net that
they touch and routes those nets again. It also times the ring inputs
against the core tree's mean arrival, as shift mode does. At the top the
stage keeps the routed database unchanged: the ECO script's repair session
read setup -1,024.8 ps at SS after ``read_spef`` where its own extraction
read +75.6 ps, and it repairs in one session with both corners, so at the
top it would chase misses that sign-off does not see. The top's last
violations are therefore not fixed by an ECO in this pass.

ORFS, the kit and ``flow/flow.mk`` itself are not hashed. After a change to
any of them, remove ``build/BLOCK/stamps`` so that every stage runs again.
``make rsi_top-synth`` first brings the partition's stages and views up to
date, and so starts the partition's flow where its inputs have changed. It
never falls back to the stub when the views are missing.

CI targets
----------

CI has no time to place the partition fully, so it runs the partition up to
global placement and synthesizes the top without the partition's views:

==========================================  ============================================  ===================================
Target                                      Runs                                          Leaves
==========================================  ============================================  ===================================
``make ci-place-rsi_line_group``            the partition's stages synth, floorplan and   ``build/rsi_line_group/ci/``
                                            gp, a copy of the database, then the flow     ``3_3_place_gp.odb``, and the
                                            checks on that copy                           check logs in ``ci/checks/``
``make ci-check-floorplan-rsi_line_group``  ``scripts/check_floorplan.tcl`` on that       nothing
                                            copy, with ``LEGAL=0``
``make ci-synth-rsi_top``                   the partition stub, then the top's            ``build/rsi_top/ci/1_synth.v``
                                            synthesis with ``RSI_PARTITION=stub`` in
                                            ``build/rsi_top/ci``
==========================================  ============================================  ===================================

Before legalization the floorplan check judges the rows in each SRAM halo but
not the cells, which global placement spreads over the halos. It prints
their number as a note. The scan chains are already stitched, so their
count is checked. The top's CI netlist holds the four partitions as black
boxes with the stub's ports, because ``RSI_PARTITION=stub`` names the stub
as a black box and reads no view. Paths into and out of the partitions are
therefore not timed in CI.
