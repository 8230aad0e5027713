# USR physical flow

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
FLOW_THREADS  ?= 4
USR_RTL_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))

# Modes of global placement
# The timing mode costs about 50 minutes of single-threaded buffering on this block, and the
# routability mode 6.5 of the 9.4 minutes of global placement, so CI places without both.
USR_GPL_TIMING ?= 1
USR_GPL_ROUTABILITY ?= 1

# Supply check of the power grid stage
USR_PDN_CHECK ?= 1

# Outline
# The final revision's placed cells (28,649 um2) fill 52% of the free area at a core width of
# 233.3 um. The width is rounded up to 234 um, and both revisions use it.
USR_CORE_WIDTH ?= 234
# Context macros by slice: walker, packer, then FCS or the reserved field. The bank is the last
# index in the instance name.
USR_CTX_SLICES ?= *u_group_w* *u_group_p* {*u_group_f* *reserved_bank*}

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so a parallel make runs
# the whole of Yosys once for each of them. Its make therefore runs serially.
flow_orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1)/orfs FLOW_VARIANT=$(1) REV=$(1) NUM_CORES=$(FLOW_THREADS) \
	USR_ROOT=$(FLOW_ROOT) USR_RTL_FILES="$(USR_RTL_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

flow_env = USR_ROOT=$(FLOW_ROOT) USR_REV=$(1) USR_BUILD=$(FLOW_BUILD)/$(1) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 USR_VT="L R SL" \
	USR_CORE_WIDTH=$(USR_CORE_WIDTH) USR_CTX_SLICES='$(USR_CTX_SLICES)' USR_GPL_TIMING=$(USR_GPL_TIMING) USR_GPL_ROUTABILITY=$(USR_GPL_ROUTABILITY) USR_PDN_CHECK=$(USR_PDN_CHECK) \
	USR_FINAL_INPUT=$(call final_input_or_route,$(1))

flow_stage = mkdir -p $(FLOW_BUILD)/$(1)/logs && $(call flow_env,$(1)) bash -o pipefail -c \
	'openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/$(2).tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/$(2).log'

FLOW_CONSTRAINTS = $(FLOW_ROOT)/constraints/usr_func.sdc $(FLOW_ROOT)/flow/setup.tcl

.PHONY: flow-synth-% flow-floorplan-% flow-scan-% flow-pdn-% flow-global-% flow-place-% flow-route-% flow-check-% flow-ci flow-ci-targets flow-outline flow-outline-test \
	flow-cts-% flow-skewed-% flow-routed-% flow-eco-% flow-final-% flow-gds-% flow-views-% flow-views-readback-% flow-views-readback-test flow-skew-% flow-skew-final-%
.NOTINTERMEDIATE: $(FLOW_BUILD)/%/synth.v $(FLOW_BUILD)/%/floorplan.odb $(FLOW_BUILD)/%/scan.odb \
	$(FLOW_BUILD)/%/pdn.odb $(FLOW_BUILD)/%/global.odb $(FLOW_BUILD)/%/legal.odb $(FLOW_BUILD)/%/placed.odb \
	$(FLOW_BUILD)/%/cts.odb $(FLOW_BUILD)/%/global_routed.odb $(FLOW_BUILD)/%/skew_buffered.odb $(FLOW_BUILD)/%/global_skewed.odb $(FLOW_BUILD)/%/route.odb $(FLOW_BUILD)/%/eco_repaired.odb $(FLOW_BUILD)/%/eco.odb $(FLOW_BUILD)/%/final.odb $(FLOW_BUILD)/%/final.gds \
	$(FLOW_BUILD)/%/views/usr.lef $(FLOW_BUILD)/%/views/usr_slow.lib $(FLOW_BUILD)/%/views/usr_fast.lib \
	$(FLOW_BUILD)/%/views/usr_func.sdc $(FLOW_BUILD)/%/views/usr_shift.sdc

# Synthesis
$(FLOW_BUILD)/%/synth.v: $(USR_RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/usr_func.sdc
	$(call flow_orfs,$*) synth
	mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/$*/orfs/results/asap7/usr/$*/1_2_yosys.v $@

# Own stages
# The final revision takes its macros and pins from the base revision's floorplan.
$(FLOW_BUILD)/base/floorplan.odb: $(FLOW_BUILD)/base/synth.v $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_CONSTRAINTS)
	$(call flow_stage,base,floorplan)

$(FLOW_BUILD)/fcs/floorplan.odb: $(FLOW_BUILD)/fcs/synth.v $(FLOW_BUILD)/base/floorplan.odb $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_CONSTRAINTS)
	$(call flow_stage,fcs,floorplan)

$(FLOW_BUILD)/%/scan.odb: $(FLOW_BUILD)/%/floorplan.odb $(FLOW_ROOT)/flow/scan.tcl
	$(call flow_stage,$*,scan)

$(FLOW_BUILD)/%/pdn.odb: $(FLOW_BUILD)/%/scan.odb $(FLOW_ROOT)/flow/pdn.tcl
	$(call flow_stage,$*,pdn)

$(FLOW_BUILD)/%/global.odb: $(FLOW_BUILD)/%/pdn.odb $(FLOW_ROOT)/flow/global_place.tcl
	$(call flow_stage,$*,global_place)

$(FLOW_BUILD)/%/placed.odb: $(FLOW_BUILD)/%/global.odb $(FLOW_ROOT)/flow/detail_place.tcl $(FLOW_ROOT)/flow/vt_swap.tcl
	$(call flow_stage,$*,detail_place)

$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/placed.odb $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/clock_split.tcl $(FLOW_ROOT)/flow/port_skew.tcl
	$(call flow_stage,$*,cts)

$(FLOW_BUILD)/%/global_routed.odb: $(FLOW_BUILD)/%/cts.odb $(FLOW_ROOT)/flow/route.tcl
	$(call flow_stage,$*,route)

# Useful skew on the global routes
$(FLOW_BUILD)/%/skew_buffered.odb: $(FLOW_BUILD)/%/global_routed.odb $(FLOW_ROOT)/flow/skew.tcl
	$(call flow_stage,$*,skew)

$(FLOW_BUILD)/%/global_skewed.odb: $(FLOW_BUILD)/%/skew_buffered.odb $(FLOW_ROOT)/flow/skew_repair.tcl
	$(call flow_stage,$*,skew_repair)

$(FLOW_BUILD)/%/route.odb: $(FLOW_BUILD)/%/global_skewed.odb $(FLOW_ROOT)/flow/detail_route.tcl
	$(call flow_stage,$*,detail_route)

# Timing repair on the routed database
$(FLOW_BUILD)/%/eco_repaired.odb: $(FLOW_BUILD)/%/route.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/scan_ends.tcl $(FLOW_ROOT)/flow/scan_reorder.tcl $(FLOW_ROOT)/flow/clock_split.tcl $(FLOW_ROOT)/flow/clock_repeaters.tcl
	$(call flow_stage,$*,eco)

$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/eco_repaired.odb $(FLOW_ROOT)/flow/eco_route.tcl
	$(call flow_stage,$*,eco_route)

# Second round, on the routes of the first
$(FLOW_BUILD)/%/eco2_repaired.odb: $(FLOW_BUILD)/%/eco.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/scan_ends.tcl $(FLOW_ROOT)/flow/scan_reorder.tcl $(FLOW_ROOT)/flow/clock_split.tcl $(FLOW_ROOT)/flow/clock_repeaters.tcl
	export USR_ECO_ROUND=2; $(call flow_stage,$*,eco)

$(FLOW_BUILD)/%/eco2.odb: $(FLOW_BUILD)/%/eco2_repaired.odb $(FLOW_ROOT)/flow/eco_route.tcl
	export USR_ECO_ROUND=2; $(call flow_stage,$*,eco_route)

# Third round, on the routes of the second
$(FLOW_BUILD)/%/eco3_repaired.odb: $(FLOW_BUILD)/%/eco2.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/scan_ends.tcl $(FLOW_ROOT)/flow/scan_reorder.tcl $(FLOW_ROOT)/flow/clock_split.tcl $(FLOW_ROOT)/flow/clock_repeaters.tcl
	export USR_ECO_ROUND=3; $(call flow_stage,$*,eco)

$(FLOW_BUILD)/%/eco3.odb: $(FLOW_BUILD)/%/eco3_repaired.odb $(FLOW_ROOT)/flow/eco_route.tcl
	export USR_ECO_ROUND=3; $(call flow_stage,$*,eco_route)

# The final stage reads the last ECO round's database
# Each round repairs on the extracted routes of the one before. The databases of run eco15 took
# three rounds on the base and two on the final revision, and a rebuild takes as many. USR_ECO sets
# the rounds of both revisions; 0 leaves the stage out, and the final stage then reads the routed
# database, as runs pass6 to pass14 did.
USR_ECO_base ?= 3
USR_ECO_fcs ?= 2
eco_rounds = $(if $(USR_ECO),$(USR_ECO),$(USR_ECO_$(1)))
final_input = $(if $(filter 1 2 3,$(call eco_rounds,$(1))),$(word $(call eco_rounds,$(1)),eco eco2 eco3))
final_input_or_route = $(if $(call final_input,$(1)),$(call final_input,$(1)),route)

.SECONDEXPANSION:
$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/$$(call final_input_or_route,$$*).odb $(FLOW_ROOT)/flow/final.tcl
	$(call flow_stage,$*,final)

# GDS
# The platform's merge script streams the DEF and pulls in the cells' layouts. The fakeram and
# fakeregfile macros have no layout, so their cells may stay empty.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_CELL_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/$*/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)/$*
	GDS_ALLOW_EMPTY='fake.*' bash -o pipefail -c 'klayout -zz -rd design_name=usr -rd in_def=$(FLOW_BUILD)/$*/final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/$*/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/$*/logs/gds.log'

# Hand-off views
# Each timing view is written in a session of its own corner.
flow_view = $(call flow_env,$(1)) USR_VIEW_CORNER=$(2) bash -o pipefail -c \
	'openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/views_$(2).log'

FLOW_VIEWS = $(FLOW_BUILD)/%/views/usr.lef $(FLOW_BUILD)/%/views/usr_slow.lib $(FLOW_BUILD)/%/views/usr_fast.lib

$(FLOW_VIEWS) &: $(FLOW_BUILD)/%/final.odb $(FLOW_ROOT)/flow/views.tcl $(FLOW_CONSTRAINTS)
	$(call flow_view,$*,slow)
	$(call flow_view,$*,fast)

# The constraints of each mode are written from a session of their own, since a second SDC read
# into one session adds to the first.
flow_view_sdc = $(call flow_env,$(1)) USR_VIEW_MODE=$(2) bash -o pipefail -c \
	'openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/views_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/views_$(2)_sdc.log'

FLOW_VIEW_SDCS = $(FLOW_BUILD)/%/views/usr_func.sdc $(FLOW_BUILD)/%/views/usr_shift.sdc

$(FLOW_VIEW_SDCS) &: $(FLOW_BUILD)/%/final.odb $(FLOW_ROOT)/flow/views_sdc.tcl $(FLOW_CONSTRAINTS) $(FLOW_ROOT)/constraints/usr_shift.sdc
	$(call flow_view_sdc,$*,func)
	$(call flow_view_sdc,$*,shift)

flow-views-%: $(FLOW_BUILD)/%/final.gds $(FLOW_VIEWS) $(FLOW_VIEW_SDCS)
	cp $(FLOW_BUILD)/$*/final.gds $(FLOW_BUILD)/$*/views/usr.gds
	cp $(FLOW_BUILD)/$*/final.v $(FLOW_BUILD)/$*/views/usr.v
	cp $(FLOW_BUILD)/$*/final_slow.spef $(FLOW_BUILD)/$*/views/usr_slow.spef
	cp $(FLOW_BUILD)/$*/final_fast.spef $(FLOW_BUILD)/$*/views/usr_fast.spef
	ls -l $(FLOW_BUILD)/$*/views

# Read-back of the views
# At each corner the block is timed first, then the views in a small top, which compares the two.
# Both corners run, and the target fails if either failed.
flow_readback = $(call flow_env,$(1)) USR_VIEW_CORNER=$(2) USR_READBACK_SIDE=$(3) bash -o pipefail -c \
	'openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/views_readback.tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/readback_$(3)_$(2).log'

flow-views-readback-%: $(FLOW_VIEWS) $(FLOW_ROOT)/flow/views_readback.tcl
	@status=0; \
	for corner in slow fast; do \
	    { $(call flow_readback,$*,$$corner,block) && $(call flow_readback,$*,$$corner,model); } || status=1; \
	done; \
	exit $$status

# Read-back on altered copies of the slow views, outside CI
flow-views-readback-test: $(subst %,base,$(FLOW_VIEWS))
	cd $(FLOW_ROOT) && tests/views/readback_negative.sh $(FLOW_BUILD)/base

flow-synth-%: $(FLOW_BUILD)/%/synth.v ;
flow-floorplan-%: $(FLOW_BUILD)/%/floorplan.odb ;
flow-scan-%: $(FLOW_BUILD)/%/scan.odb ;
flow-pdn-%: $(FLOW_BUILD)/%/pdn.odb ;
flow-global-%: $(FLOW_BUILD)/%/global.odb ;
flow-place-%: $(FLOW_BUILD)/%/placed.odb ;
flow-cts-%: $(FLOW_BUILD)/%/cts.odb ;
flow-skewed-%: $(FLOW_BUILD)/%/global_skewed.odb ;
flow-routed-%: $(FLOW_BUILD)/%/route.odb ;
flow-eco-%: $(FLOW_BUILD)/%/$$(call final_input_or_route,$$*).odb ;
flow-final-%: $(FLOW_BUILD)/%/final.odb ;
flow-gds-%: $(FLOW_BUILD)/%/final.gds ;

# Clock arrival at the port registers of the clock tree stage
flow-skew-%: $(FLOW_BUILD)/%/cts.odb
	$(call flow_stage,$*,port_skew)

# Clock arrival at the port registers of the routed design, with its extracted parasitics
flow-skew-final-%: $(FLOW_BUILD)/%/final.odb
	export USR_SKEW_STAGE=final; $(call flow_stage,$*,port_skew)

# Target checks
# Global route for congestion
flow-route-%: $(FLOW_BUILD)/%/placed.odb
	$(call flow_stage,$*,global_route)

# The targets are judged on the database that is handed over, the output of the final stage,
# whichever stage USR_ECO gives it as input.
flow-check-%: $(FLOW_BUILD)/%/final.odb
	export USR_CHECK_DB=$<; $(call flow_stage,$*,check_targets)

# CI: the base revision through global placement
flow-ci: $(FLOW_BUILD)/base/global.odb
	$(call flow_stage,base,ci_checks)

# CI: the global placement legalized without repair, and its target checks
$(FLOW_BUILD)/%/legal.odb: $(FLOW_BUILD)/%/global.odb $(FLOW_ROOT)/flow/legalize.tcl
	$(call flow_stage,$*,legalize)

flow-ci-targets: $(FLOW_BUILD)/base/legal.odb
	export USR_CHECK_DB=$<; $(call flow_stage,base,check_targets)

# Final revision against the base outline, pins and macros
# FLOW_OUTLINE_STAGE=final compares the routed databases.
FLOW_OUTLINE_STAGE ?= floorplan

flow-outline: $(FLOW_BUILD)/base/$(FLOW_OUTLINE_STAGE).odb $(FLOW_BUILD)/fcs/$(FLOW_OUTLINE_STAGE).odb
	USR_BASE_DB=$(FLOW_BUILD)/base/$(FLOW_OUTLINE_STAGE).odb USR_FINAL_DB=$(FLOW_BUILD)/fcs/$(FLOW_OUTLINE_STAGE).odb \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/check_outline.tcl

# Outline check on altered copies of the base floorplan, checked against itself
flow-outline-test: $(FLOW_BUILD)/base/floorplan.odb
	cd $(FLOW_ROOT) && tests/outline/outline_negative.sh $< $<
