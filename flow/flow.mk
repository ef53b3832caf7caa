# Physical flow targets for rsi_line_group and rsi_top

RSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RSI_BUILD ?= $(RSI_ROOT)/build
RSI_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is
# passed on the command line.
RSI_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run ORFS targets for one block: $(call rsi_orfs,BLOCK,WORK,TARGETS,SETTINGS)
# ABC writes its temporary files under TMPDIR, which must be /tmp here.
rsi_orfs = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(RSI_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) \
  RSI_ROOT=$(RSI_ROOT) NUM_CORES=$(RSI_THREADS) DONT_USE_CELLS='$(RSI_DONT_USE)' $(4) $(3)

rsi_results = $(2)/results/asap7/$(1)/base

# Run one stage when the content of its inputs has changed:
# $(call rsi_stage,BLOCK,WORK,STAGE,PREVIOUS,RESULT,INPUTS,TARGETS,SETTINGS)
# The key names the build folder as BUILD, so that another checkout with the
# same results in its build folder keeps them.
rsi_stage = $(RSI_ROOT)/flow/lib/stage.sh $(2)/stamps $(3) $(4) $(call rsi_results,$(1),$(2))/$(5) \
  '$(RSI_DONT_USE) $(subst $(RSI_BUILD),BUILD,$(8))' $(6) -- $(call rsi_orfs,$(1),$(2),$(7),$(8))

# Read a block's RTL list from its flow configuration
rsi_rtl = $(addprefix $(RSI_ROOT)/rtl/,$(shell sed -n '/^RSI_RTL *=/,/[^\\]$$/p' \
  $(RSI_ROOT)/flow/$(1)/config.mk | sed 's/^RSI_RTL *=//; s/\\//g'))

# Stage inputs of both blocks
rsi_synth_inputs = $(call rsi_rtl,$(1)) $(RSI_ROOT)/constraints/$(1).func.sdc \
  $(RSI_ROOT)/flow/$(1)/config.mk
rsi_floorplan_inputs = $(addprefix $(RSI_ROOT)/flow/$(1)/,floorplan.tcl pins.tcl pdn.tcl) \
  $(addprefix $(RSI_ROOT)/flow/lib/,macros.tcl pins.tcl scan.tcl)
rsi_gp_inputs = $(RSI_ROOT)/flow/$(1)/place.tcl $(RSI_ROOT)/flow/$(1)/setup.tcl \
  $(RSI_ROOT)/flow/lib/scan.tcl
rsi_place_inputs = $(RSI_ROOT)/flow/lib/repair_placed.tcl
rsi_cts_inputs = $(addprefix $(RSI_ROOT)/flow/lib/,cts_prepare.tcl cts_finish.tcl)
rsi_grt_inputs = $(RSI_ROOT)/flow/$(1)/route.tcl
rsi_eco_inputs = $(addprefix $(RSI_ROOT)/flow/lib/,eco.sh eco.tcl)

# ORFS steps of each stage
rsi_synth_steps = do-yosys-canonicalize do-yosys do-1_synth
rsi_floorplan_steps = do-floorplan
rsi_gp_steps = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
rsi_place_steps = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
rsi_cts_steps = do-4_1_cts do-4_cts
rsi_grt_steps = do-5_1_grt
rsi_route_steps = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
rsi_final_steps = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
rsi_gds_steps = do-gds

# Flow checks and the floorplan check on a database, LEGAL=0 before legalization:
# $(call rsi_checks,BLOCK,ODB,REPORT_DIR,LEGAL) and $(call rsi_floorplan_check,BLOCK,ODB,LEGAL)
rsi_checks = $(RSI_ROOT)/flow/lib/ci_checks.sh $(1) $(2) $(3) $(4)
rsi_floorplan_check = LEGAL=$(3) BLOCK=$(1) ODB=$(2) \
  openroad -exit -no_init -no_splash -threads 1 $(RSI_ROOT)/scripts/check_floorplan.tcl

# Partition
lg_work = $(RSI_BUILD)/rsi_line_group
lg_results = $(call rsi_results,rsi_line_group,$(lg_work))
lg_views = $(lg_work)/views

.PHONY: rsi_line_group-synth rsi_line_group-floorplan rsi_line_group-gp \
  rsi_line_group-place rsi_line_group-cts rsi_line_group-grt rsi_line_group-route \
  rsi_line_group-eco rsi_line_group-final rsi_line_group-gds rsi_line_group-views rsi_line_group-checks \
  rsi_line_group-timing rsi_line_group-floorplan-check rsi_line_group-clean

rsi_line_group-synth:
	$(call rsi_stage,rsi_line_group,$(lg_work),synth,-,1_synth.odb, \
	  $(call rsi_synth_inputs,rsi_line_group),$(rsi_synth_steps))

rsi_line_group-floorplan: rsi_line_group-synth
	$(call rsi_stage,rsi_line_group,$(lg_work),floorplan,synth,2_floorplan.odb, \
	  $(call rsi_floorplan_inputs,rsi_line_group),$(rsi_floorplan_steps))

rsi_line_group-gp: rsi_line_group-floorplan
	$(call rsi_stage,rsi_line_group,$(lg_work),gp,floorplan,3_3_place_gp.odb, \
	  $(call rsi_gp_inputs,rsi_line_group),$(rsi_gp_steps))

rsi_line_group-place: rsi_line_group-gp
	$(call rsi_stage,rsi_line_group,$(lg_work),place,gp,3_place.odb, \
	  $(rsi_place_inputs),$(rsi_place_steps))

rsi_line_group-cts: rsi_line_group-place
	$(call rsi_stage,rsi_line_group,$(lg_work),cts,place,4_cts.odb, \
	  $(rsi_cts_inputs),$(rsi_cts_steps))

rsi_line_group-grt: rsi_line_group-cts
	$(call rsi_stage,rsi_line_group,$(lg_work),grt,cts,5_1_grt.odb, \
	  $(call rsi_grt_inputs,rsi_line_group),$(rsi_grt_steps))

rsi_line_group-route: rsi_line_group-grt
	$(call rsi_stage,rsi_line_group,$(lg_work),route,grt,5_route.odb,,$(rsi_route_steps))

rsi_line_group-eco: rsi_line_group-route
	$(RSI_ROOT)/flow/lib/stage.sh $(lg_work)/stamps eco route $(call rsi_results,rsi_line_group,$(lg_work))/5_4_eco.odb \
	  '$(RSI_DONT_USE)' $(rsi_eco_inputs) -- env RSI_DONT_USE='$(RSI_DONT_USE)' RSI_THREADS=$(RSI_THREADS) RSI_ECO_HOLD_MARGIN=5 \
	  $(RSI_ROOT)/flow/lib/eco.sh rsi_line_group $(lg_work) 

rsi_line_group-final: rsi_line_group-eco
	$(call rsi_stage,rsi_line_group,$(lg_work),final,eco,6_final.odb,,$(rsi_final_steps))

rsi_line_group-gds: rsi_line_group-final
	$(call rsi_stage,rsi_line_group,$(lg_work),gds,final,6_final.gds,,$(rsi_gds_steps))

# Write the views in sessions of their own, from the abstract constraints
rsi_line_group-views: rsi_line_group-gds
	$(RSI_ROOT)/flow/lib/stage.sh $(lg_work)/stamps views gds $(lg_views)/rsi_line_group_WC.lib '' \
	  $(RSI_ROOT)/flow/lib/write_views.sh $(RSI_ROOT)/flow/lib/write_views.tcl -- \
	  $(RSI_ROOT)/flow/lib/write_views.sh rsi_line_group $(lg_results)/6_final.odb $(lg_views)

rsi_line_group-checks:
	$(call rsi_checks,rsi_line_group,$(or $(ODB),$(lg_results)/3_3_place_gp.odb),$(lg_work)/checks)

rsi_line_group-timing:
	$(RSI_ROOT)/flow/lib/timing_report.sh rsi_line_group \
	  $(or $(ODB),$(lg_results)/3_place.odb) $(lg_work)/timing

rsi_line_group-floorplan-check:
	$(call rsi_floorplan_check,rsi_line_group,$(or $(ODB),$(lg_results)/3_place.odb),$(or $(LEGAL),1))

rsi_line_group-clean:
	rm -rf $(lg_work)

# Top
top_work = $(RSI_BUILD)/rsi_top
top_results = $(call rsi_results,rsi_top,$(top_work))
top_stub = $(top_work)/rsi_line_group_stub.v
top_settings = RSI_PARTITION=views RSI_PARTITION_STUB=$(top_stub)
top_synth_inputs = $(call rsi_synth_inputs,rsi_top) $(top_stub) \
  $(addprefix $(lg_views)/rsi_line_group,_WC.lib _BC.lib .lef)

.PHONY: rsi_top-stub rsi_top-synth rsi_top-floorplan rsi_top-gp rsi_top-place \
  rsi_top-cts rsi_top-cts-hold rsi_top-grt rsi_top-route rsi_top-eco rsi_top-eco-final rsi_top-eco-close rsi_top-final rsi_top-gds \
  rsi_top-checks rsi_top-timing rsi_top-floorplan-check rsi_top-clean

rsi_top-stub:
	mkdir -p $(dir $(top_stub))
	TMPDIR=/tmp RSI_ROOT=$(RSI_ROOT) RSI_STUB=$(top_stub) \
	  yosys -q -c $(RSI_ROOT)/flow/lib/partition_stub.tcl

rsi_top-synth: rsi_top-stub rsi_line_group-views
	$(call rsi_stage,rsi_top,$(top_work),synth,-,1_synth.odb, \
	  $(top_synth_inputs),$(rsi_synth_steps),$(top_settings))

rsi_top-floorplan: rsi_top-synth
	$(call rsi_stage,rsi_top,$(top_work),floorplan,synth,2_floorplan.odb, \
	  $(call rsi_floorplan_inputs,rsi_top),$(rsi_floorplan_steps),$(top_settings))

rsi_top-gp: rsi_top-floorplan
	$(call rsi_stage,rsi_top,$(top_work),gp,floorplan,3_3_place_gp.odb, \
	  $(call rsi_gp_inputs,rsi_top),$(rsi_gp_steps),$(top_settings))

rsi_top-place: rsi_top-gp
	$(call rsi_stage,rsi_top,$(top_work),place,gp,3_place.odb, \
	  $(rsi_place_inputs) $(RSI_ROOT)/flow/rsi_top/repair_placed.tcl,$(rsi_place_steps),$(top_settings))

rsi_top-cts: rsi_top-place
	$(call rsi_stage,rsi_top,$(top_work),cts,place,4_cts.odb, \
	  $(rsi_cts_inputs) $(addprefix $(RSI_ROOT)/flow/rsi_top/,cts_prepare.tcl clock_tree.tcl cts_finish.tcl) \
	  $(lg_views)/rsi_line_group_WC.latency,$(rsi_cts_steps),$(top_settings))

# Hold is repaired after the tree in a session with the fast corner alone,
# which rewrites 4_cts.odb
rsi_top-cts-hold: rsi_top-cts
	$(call rsi_stage,rsi_top,$(top_work),cts_hold,cts,4_2_cts_hold.odb, \
	  $(addprefix $(RSI_ROOT)/flow/rsi_top/,cts_hold.tcl hold.tcl),run,$(top_settings) CORNERS=fast \
	  RUN_SCRIPT=$(RSI_ROOT)/flow/rsi_top/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_hold)

rsi_top-grt: rsi_top-cts-hold
	$(call rsi_stage,rsi_top,$(top_work),grt,cts_hold,5_1_grt.odb, \
	  $(call rsi_grt_inputs,rsi_top) $(RSI_ROOT)/flow/rsi_top/global_route.tcl $(RSI_ROOT)/flow/rsi_top/global_route_post.tcl \
	  $(RSI_ROOT)/flow/rsi_top/setup.tcl,$(rsi_grt_steps),$(top_settings))

rsi_top-route: rsi_top-grt
	$(call rsi_stage,rsi_top,$(top_work),route,grt,5_route.odb,,$(rsi_route_steps),$(top_settings))

# The top's ECO stage (flow/rsi_top/eco.sh) repairs hold with the fast
# corner alone, in func and in shift mode, and setup with the slow corner alone on the extracted
# parasitics, in report sessions that read exactly sign-off's figures. A
# repair step that fails leaves the database from before it, and says so.
rsi_top-eco: rsi_top-route
	$(RSI_ROOT)/flow/lib/stage.sh $(top_work)/stamps eco route $(top_results)/5_4_eco.odb \
	  '$(RSI_DONT_USE)' $(addprefix $(RSI_ROOT)/flow/rsi_top/,eco.sh eco.tcl) \
	  $(RSI_ROOT)/constraints/rsi_top.shift.sdc -- \
	  env RSI_DONT_USE='$(RSI_DONT_USE)' RSI_THREADS=$(RSI_THREADS) RSI_ECO_HOLD_MARGIN=10 \
	  $(RSI_ROOT)/flow/rsi_top/eco.sh $(top_work)

.PHONY: rsi_top-eco-script
rsi_top-eco-script:
	env RSI_DONT_USE='$(RSI_DONT_USE)' RSI_THREADS=$(RSI_THREADS) RSI_ECO_HOLD_MARGIN=10 \
	  $(RSI_ROOT)/flow/rsi_top/eco.sh $(top_work)

# The final ECO (flow/rsi_top/eco_final.sh) reads the parasitics before the
# constraints, as sign-off does, puts repeaters on the nets that run around
# a partition, and repairs hold in shift mode at the fast corner.
rsi_top-eco-final: rsi_top-eco
	$(RSI_ROOT)/flow/lib/stage.sh $(top_work)/stamps eco_final eco $(top_results)/5_5_eco.odb \
	  '$(RSI_DONT_USE)' $(addprefix $(RSI_ROOT)/flow/rsi_top/,eco_final.sh eco_final.tcl) \
	  $(addprefix $(RSI_ROOT)/constraints/rsi_top.,func.sdc shift.sdc) -- \
	  env RSI_DONT_USE='$(RSI_DONT_USE)' RSI_THREADS=$(RSI_THREADS) RSI_ECO_HOLD_MARGIN=10 \
	  $(RSI_ROOT)/flow/rsi_top/eco_final.sh $(top_work)

# The closing ECO (flow/rsi_top/eco_close.sh) gives top registers with more
# than 60 ps of clock slew at SS a leaf buffer of their own, puts a repeater
# halfway along each net with a pin over 272 ps at SS, and delays a
# partition column's clk_ring branch where flat timing of the partitions'
# synchronizers between clk_core and clk_ring misses hold in shift mode.
rsi_top-eco-close: rsi_top-eco-final
	$(RSI_ROOT)/flow/lib/stage.sh $(top_work)/stamps eco_close eco_final $(top_results)/5_6_eco.odb \
	  '$(RSI_DONT_USE)' $(addprefix $(RSI_ROOT)/flow/rsi_top/,eco_close.sh eco_close.tcl eco_close_flat.tcl route.tcl) \
	  $(RSI_ROOT)/scripts/flat_load.tcl $(addprefix $(RSI_ROOT)/constraints/rsi_top.,func.sdc shift.sdc) \
	  $(addprefix $(lg_results)/6_final.,v spef) -- \
	  env RSI_DONT_USE='$(RSI_DONT_USE)' RSI_THREADS=$(RSI_THREADS) \
	  $(RSI_ROOT)/flow/rsi_top/eco_close.sh $(top_work) $(lg_results)

rsi_top-final: rsi_top-eco-close
	$(call rsi_stage,rsi_top,$(top_work),final,eco_close,6_final.odb,,$(rsi_final_steps),$(top_settings))

rsi_top-gds: rsi_top-final
	$(call rsi_stage,rsi_top,$(top_work),gds,final,6_final.gds, \
	  $(lg_views)/rsi_line_group.gds,$(rsi_gds_steps),$(top_settings))

rsi_top-checks:
	$(call rsi_checks,rsi_top,$(or $(ODB),$(top_results)/3_place.odb),$(top_work)/checks,1)

rsi_top-timing:
	$(RSI_ROOT)/flow/lib/timing_report.sh rsi_top \
	  $(or $(ODB),$(top_results)/3_place.odb) $(top_work)/timing

rsi_top-floorplan-check:
	$(call rsi_floorplan_check,rsi_top,$(or $(ODB),$(top_results)/3_place.odb),$(or $(LEGAL),1))

rsi_top-clean:
	rm -rf $(top_work)

# CI
# CI has no time to place the partition fully, so the top is synthesized
# with the stub as its black box, in a work folder of its own.
ci_lg = $(lg_work)/ci
ci_top = $(top_work)/ci
ci_top_stub = $(ci_top)/rsi_line_group_stub.v
ci_top_settings = RSI_PARTITION=stub RSI_PARTITION_STUB=$(ci_top_stub)

.PHONY: ci-place-rsi_line_group ci-check-floorplan-rsi_line_group ci-synth-rsi_top

ci-place-rsi_line_group: rsi_line_group-gp
	mkdir -p $(ci_lg)
	cp $(lg_results)/3_3_place_gp.odb $(ci_lg)/3_3_place_gp.odb
	$(call rsi_checks,rsi_line_group,$(ci_lg)/3_3_place_gp.odb,$(ci_lg)/checks)

ci-check-floorplan-rsi_line_group:
	$(call rsi_floorplan_check,rsi_line_group,$(ci_lg)/3_3_place_gp.odb,0)

ci-synth-rsi_top:
	mkdir -p $(ci_top)
	TMPDIR=/tmp RSI_ROOT=$(RSI_ROOT) RSI_STUB=$(ci_top_stub) \
	  yosys -q -c $(RSI_ROOT)/flow/lib/partition_stub.tcl
	$(call rsi_stage,rsi_top,$(ci_top),synth,-,1_2_yosys.v, \
	  $(call rsi_synth_inputs,rsi_top) $(ci_top_stub),do-yosys-canonicalize do-yosys,$(ci_top_settings))
	cp $(call rsi_results,rsi_top,$(ci_top))/1_2_yosys.v $(ci_top)/1_synth.v

# Placement pictures
.PHONY: rsi_line_group-picture rsi_top-picture

rsi_line_group-picture:
	$(RSI_ROOT)/flow/lib/picture.sh rsi_line_group $(lg_results)/3_place.odb \
	  $(RSI_ROOT)/runs/rsi_line_group_place.png

rsi_top-picture:
	$(RSI_ROOT)/flow/lib/picture.sh rsi_top $(top_results)/3_place.odb \
	  $(RSI_ROOT)/runs/rsi_top_place.png
