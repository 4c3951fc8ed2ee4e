# DARKHAN-RDC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# Results repeat exactly only at a fixed thread count; runs S5 and C4 used 8.
NUM_CORES ?= 8
export FLOW_HOME PDK_ROOT

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAMP := scripts/stamp.sh
TECH := build/tech
TRACK := build/rdc_track
CLUSTER := build/rdc_cluster

.PHONY: all tech synth-track floorplan-track pdn-track global-place-track place-track \
	views-track synth-cluster cts-track global-route-track route-track eco-track final-track gds-track \
	cts-cluster global-route-cluster route-cluster eco-cluster final-cluster gds-cluster views-cluster floorplan-cluster pdn-cluster place-cluster \
	ci-flow ci-check-track check-floorplan check-floorplan-bad clean FORCE ci-steps \
	signoff signoff-rdc_track signoff-rdc_cluster handoff handoff-rdc_track handoff-rdc_cluster handoff-setup ci ci-lock

all: gds-track views-track gds-cluster views-cluster

# Technology set-up

TECH_FILES := $(addprefix $(TECH)/,dont_use_synth.txt dont_use_repair.txt cts_buffers.txt \
	hold_cells.txt fill_cells.txt clock_gates.txt margins.tcl)

tech: $(TECH)/margins.tcl

$(TECH)/tech.stamp: FORCE
	@$(STAMP) $@ scripts/tech_setup.tcl $(wildcard flow/stage_drift.txt)

$(TECH)/margins.tcl: $(TECH)/tech.stamp
	tclsh scripts/tech_setup.tcl $(TECH)

# Synthesis through the flow's make, one level at a time

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(TECH)/dont_use_synth.txt)" $(2)

orfs_results = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

define synthesize
	mkdir -p build/$(1)/logs
	$(call orfs,$(1),clean_synth) > /dev/null
	$(call orfs,$(1),synth) 2>&1 | tee build/$(1)/logs/1_synth.log > /dev/null
	cp $(call orfs_results,$(1))/1_2_yosys.v build/$(1)/1_synth.v
	cp $(call orfs_results,$(1))/1_synth.odb build/$(1)/1_synth.odb
	grep -A3 "Chip area" build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt
endef

# Own stages, each an OpenROAD script on the previous database. A stage fails
# on any STA warning, which is how a constraint that matches nothing shows.
define run_stage
	mkdir -p $(dir $@)logs
	DESIGN=$(1) STAGE_INPUT=$(2) $(OPENROAD) $(3) 2>&1 | tee $(dir $@)logs/$(basename $(notdir $(3))).log > /dev/null
	! grep -E '\[WARNING STA-0[0-9]{3}\]' $(dir $@)logs/$(basename $(notdir $(3))).log
endef

COMMON_STAGE_INPUTS := flow/scripts/open.tcl flow/scripts/port_shift.tcl flow/scripts/corner_rc.tcl flow/scripts/buffer_chains.tcl \
	flow/scripts/hold_repair.tcl $(TECH_FILES)

# Placement picture from the DEF, macros' abstracts given by $(2)
define picture
	klayout -zz -rd def_path=$(1)/4_place.def -rd lefs="$(2)" -rd png=$(1)/reports/4_place.png \
		-r scripts/layout_image.py
endef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Stages after placement, the same at both levels: clock tree, global route,
# detailed route, final database with netlist and parasitics, GDS.
# $(1) level, $(2) build folder, $(3) set-up files, $(4) macro LEFs, $(5) macro GDS
define backend
$(2)/cts.stamp: $(2)/4_place.odb FORCE
	@$$(STAMP) $$@ $$< flow/scripts/cts.tcl flow/scripts/clock_repair.tcl $(3)

$(2)/5_cts.odb: $(2)/cts.stamp
	$$(call run_stage,$(1),4_place.odb,flow/scripts/cts.tcl)

$(2)/grt.stamp: $(2)/5_cts.odb FORCE
	@$$(STAMP) $$@ $$< flow/scripts/global_route.tcl $(3)

$(2)/6_grt.odb: $(2)/grt.stamp
	$$(call run_stage,$(1),5_cts.odb,flow/scripts/global_route.tcl)

$(2)/route.stamp: $(2)/6_grt.odb FORCE
	@$$(STAMP) $$@ $$< flow/scripts/detail_route.tcl $(3)

$(2)/7_route.odb: $(2)/route.stamp
	$$(call run_stage,$(1),6_grt.odb,flow/scripts/detail_route.tcl)

$(2)/eco.stamp: $(2)/7_route.odb FORCE
	@$$(STAMP) $$@ $$< flow/scripts/eco_extract.tcl flow/scripts/eco.tcl $$(wildcard flow/$(1)/eco_settings.tcl) $(3)

$(2)/7_eco.odb: $(2)/eco.stamp
	$$(call run_stage,$(1),7_route.odb,flow/scripts/eco_extract.tcl)
	$$(call run_stage,$(1),7_route.odb,flow/scripts/eco.tcl)

$(2)/final.stamp: $(2)/7_eco.odb FORCE
	@$$(STAMP) $$@ $$< flow/scripts/finish.tcl $(3)

$(2)/final.odb: $(2)/final.stamp
	$$(call run_stage,$(1),7_eco.odb,flow/scripts/finish.tcl)

$(2)/gds.stamp: $(2)/final.odb FORCE
	@$$(STAMP) $$@ $(2)/final.def scripts/write_gds.sh $(4) $(5)

$(2)/final.gds: $(2)/gds.stamp
	scripts/write_gds.sh $(1) "$(4)" "$(5)" 2>&1 | tee $(2)/logs/gds.log > /dev/null
	mkdir -p $(2)/reports
	klayout -zz -rd gds=$(2)/final.gds -rd png=$(2)/reports/final.png -r scripts/gds_image.py
endef

SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
TRACK_MACRO_LEFS := $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TRACK_MACRO_GDS := $(SRAM_GDS)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(SRAM_GDS)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
CLUSTER_MACRO_LEFS := $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TRACK)/views/rdc_track.lef
CLUSTER_MACRO_GDS := $(SRAM_GDS)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(TRACK)/views/final.gds

# rdc_track

TRACK_RTL = $(sort $(wildcard rtl/common/*.sv rtl/track/*.sv))
TRACK_SETUP := flow/rdc_track/settings.tcl flow/sdc/rdc_track_func.sdc flow/sdc/rdc_track_shift.sdc $(COMMON_STAGE_INPUTS)

synth-track: $(TRACK)/1_synth.odb
floorplan-track: $(TRACK)/2_floorplan.odb
pdn-track: $(TRACK)/3_pdn.odb
global-place-track: $(TRACK)/4_1_global.odb
place-track: $(TRACK)/4_place.odb

$(TRACK)/synth.stamp: $(TECH)/margins.tcl FORCE
	@$(STAMP) $@ $(TRACK_RTL) flow/rdc_track/config.mk flow/scripts/synth.tcl \
		flow/sdc/rdc_track_func.sdc $(TECH)/dont_use_synth.txt

$(TRACK)/1_synth.odb: $(TRACK)/synth.stamp
	$(call synthesize,rdc_track)

$(TRACK)/floorplan.stamp: $(TRACK)/1_synth.odb FORCE
	@$(STAMP) $@ $< flow/rdc_track/floorplan.tcl flow/rdc_track/pins.tcl $(TRACK_SETUP)

$(TRACK)/2_floorplan.odb: $(TRACK)/floorplan.stamp
	$(call run_stage,rdc_track,1_synth.odb,flow/rdc_track/floorplan.tcl)

$(TRACK)/pdn.stamp: $(TRACK)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/rdc_track/pdn.tcl $(TRACK_SETUP)

$(TRACK)/3_pdn.odb: $(TRACK)/pdn.stamp
	$(call run_stage,rdc_track,2_floorplan.odb,flow/rdc_track/pdn.tcl)

$(TRACK)/global.stamp: $(TRACK)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/scripts/global_place.tcl flow/rdc_track/pins.tcl $(TRACK_SETUP)

$(TRACK)/4_1_global.odb: $(TRACK)/global.stamp
	$(call run_stage,rdc_track,3_pdn.odb,flow/scripts/global_place.tcl)

$(TRACK)/place.stamp: $(TRACK)/4_1_global.odb FORCE
	@$(STAMP) $@ $< flow/scripts/detail_place.tcl flow/scripts/report_timing.tcl scripts/layout_image.py $(TRACK_SETUP)

$(TRACK)/4_place.odb: $(TRACK)/place.stamp
	$(call run_stage,rdc_track,4_1_global.odb,flow/scripts/detail_place.tcl)
	$(call run_stage,rdc_track,4_place.odb,flow/scripts/report_timing.tcl)
	$(call picture,$(TRACK),$(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

$(eval $(call backend,rdc_track,$(TRACK),$(TRACK_SETUP),$(TRACK_MACRO_LEFS),$(TRACK_MACRO_GDS)))
cts-track: $(TRACK)/5_cts.odb
global-route-track: $(TRACK)/6_grt.odb
route-track: $(TRACK)/7_route.odb
eco-track: $(TRACK)/7_eco.odb
final-track: $(TRACK)/final.odb
gds-track: $(TRACK)/final.gds

# Hand-off views of the routed track, one corner to a session
views-track: $(TRACK)/views/rdc_track.lef

$(TRACK)/views.stamp: $(TRACK)/final.odb FORCE
	@$(STAMP) $@ $< $(TRACK)/final.spef flow/scripts/write_views.tcl $(TRACK_SETUP)

$(TRACK)/views/rdc_track.lef: $(TRACK)/views.stamp $(TRACK)/final.gds
	mkdir -p $(TRACK)/views $(TRACK)/logs
	for corner in slow typ fast; do \
		DESIGN=rdc_track STAGE_INPUT=final.odb VIEW_CORNER=$$corner \
			$(OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee $(TRACK)/logs/views_$$corner.log > /dev/null || exit 1; \
	done
	cp $(TRACK)/final.v $(TRACK)/final.spef $(TRACK)/final.gds $(TRACK)/views/
	cp flow/sdc/rdc_track_func.sdc $(TRACK)/views/rdc_track.sdc

# rdc_cluster, with the track as a hardened block

CLUSTER_RTL = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
# The top's stages after synthesis read the track's views at every corner and
# its clock arrival files, so a change of those alone redoes them.
TRACK_VIEW_FILES := $(foreach corner,slow typ fast,$(TRACK)/views/rdc_track_$(corner).lib \
	$(TRACK)/views/rdc_track_$(corner)_arrival.txt)
CLUSTER_SETUP := flow/rdc_cluster/settings.tcl flow/rdc_cluster/clock_trunk.tcl flow/rdc_cluster/clock_balance.tcl flow/sdc/rdc_cluster_func.sdc flow/sdc/rdc_cluster_shift.sdc $(COMMON_STAGE_INPUTS) \
	$(TRACK)/views/rdc_track.lef $(TRACK_VIEW_FILES)

synth-cluster: $(CLUSTER)/1_synth.odb
floorplan-cluster: $(CLUSTER)/2_floorplan.odb
pdn-cluster: $(CLUSTER)/3_pdn.odb
place-cluster: $(CLUSTER)/4_place.odb

$(CLUSTER)/synth.stamp: $(TRACK)/views/rdc_track.lef FORCE
	@$(STAMP) $@ $(CLUSTER_RTL) flow/rdc_cluster/config.mk flow/scripts/synth.tcl \
		flow/sdc/rdc_cluster_func.sdc $(TECH)/dont_use_synth.txt $(TRACK)/views/rdc_track_slow.lib

$(CLUSTER)/1_synth.odb: $(CLUSTER)/synth.stamp
	$(call synthesize,rdc_cluster)

$(CLUSTER)/floorplan.stamp: $(CLUSTER)/1_synth.odb FORCE
	@$(STAMP) $@ $< flow/rdc_cluster/floorplan.tcl flow/rdc_cluster/pins.tcl $(CLUSTER_SETUP)

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/floorplan.stamp
	$(call run_stage,rdc_cluster,1_synth.odb,flow/rdc_cluster/floorplan.tcl)

$(CLUSTER)/pdn.stamp: $(CLUSTER)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/rdc_cluster/pdn.tcl $(CLUSTER_SETUP)

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/pdn.stamp
	$(call run_stage,rdc_cluster,2_floorplan.odb,flow/rdc_cluster/pdn.tcl)

$(CLUSTER)/global.stamp: $(CLUSTER)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/scripts/global_place.tcl flow/rdc_cluster/pins.tcl $(CLUSTER_SETUP)

$(CLUSTER)/4_1_global.odb: $(CLUSTER)/global.stamp
	$(call run_stage,rdc_cluster,3_pdn.odb,flow/scripts/global_place.tcl)

$(CLUSTER)/place.stamp: $(CLUSTER)/4_1_global.odb FORCE
	@$(STAMP) $@ $< flow/scripts/detail_place.tcl flow/scripts/report_timing.tcl scripts/layout_image.py $(CLUSTER_SETUP)

$(CLUSTER)/4_place.odb: $(CLUSTER)/place.stamp
	$(call run_stage,rdc_cluster,4_1_global.odb,flow/scripts/detail_place.tcl)
	$(call run_stage,rdc_cluster,4_place.odb,flow/scripts/report_timing.tcl)
	$(call picture,$(CLUSTER),$(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TRACK)/views/rdc_track.lef)

$(eval $(call backend,rdc_cluster,$(CLUSTER),$(CLUSTER_SETUP),$(CLUSTER_MACRO_LEFS),$(CLUSTER_MACRO_GDS)))
cts-cluster: $(CLUSTER)/5_cts.odb
global-route-cluster: $(CLUSTER)/6_grt.odb
route-cluster: $(CLUSTER)/7_route.odb
eco-cluster: $(CLUSTER)/7_eco.odb
final-cluster: $(CLUSTER)/final.odb
gds-cluster: $(CLUSTER)/final.gds

# Hand-off views of the routed cluster
views-cluster: $(CLUSTER)/views/rdc_cluster.lef

$(CLUSTER)/views.stamp: $(CLUSTER)/final.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER)/final.spef flow/scripts/write_views.tcl $(CLUSTER_SETUP)

$(CLUSTER)/views/rdc_cluster.lef: $(CLUSTER)/views.stamp $(CLUSTER)/final.gds
	mkdir -p $(CLUSTER)/views $(CLUSTER)/logs
	for corner in slow typ fast; do \
		DESIGN=rdc_cluster STAGE_INPUT=final.odb VIEW_CORNER=$$corner \
			$(OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee $(CLUSTER)/logs/views_$$corner.log > /dev/null || exit 1; \
	done
	cp $(CLUSTER)/final.v $(CLUSTER)/final.spef $(CLUSTER)/final.gds $(CLUSTER)/views/
	cp flow/sdc/rdc_cluster_func.sdc $(CLUSTER)/views/rdc_cluster.sdc

# Release 1.4, laid out again on the RC fit with a planned clock
include release_1_4.mk

# Netlists with supply pins
$(TRACK)/final_pwr.v $(CLUSTER)/final_pwr.v: build/%/final_pwr.v: build/%/final.odb flow/scripts/write_power_netlist.tcl
	DESIGN=$* $(OPENROAD) flow/scripts/write_power_netlist.tcl > build/$*/logs/power_netlist.log 2>&1

# The final database writes the netlist and SPEF beside it, so a check that
# reads them depends on the database.
built_by = $(foreach file,$(1),$(if $(filter $(TRACK)/final.% $(CLUSTER)/final.%,$(file)),$(dir $(file))final.odb,$(file)))

# Project checks that the sign-off command does not make, one file per group
include $(sort $(wildcard mk/*.mk))

# Hand-off of release 1.4
# Each level's views as the views targets wrote them, the netlist with supply
# pins, SPEF at each corner (the copies with sign-off's corner RC that the
# views sessions read) and the SDC of each mode; then the set-up, each
# level's RC fit with its correlation report, and the margin table of this
# build. The fits and the table are the ones just built, which sign-off
# compares with the committed copies. Release 1.4 ships only once both of its
# levels signed off.
HANDOFF := build/handoff
CORNERS := slow typ fast
MODES := func shift

handoff: handoff-rdc_track handoff-rdc_cluster handoff-setup

define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/views/$(1).lef $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(2)/views/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/views/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/final_pwr.v $(HANDOFF)/$(1)/$(1)_pwr.v
	$(foreach corner,$(CORNERS),cp $(2)/final_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef
	)
	$(foreach mode,$(MODES),cp flow/sdc/$(1)_$(mode).sdc $(HANDOFF)/$(1)/
	)
endef

handoff-rdc_track: r14-handoff-ready
	$(R14_MAKE) views-track build/rdc_track/final_pwr.v
	$(call handoff_level,rdc_track,$(R14_TRACK))

handoff-rdc_cluster: r14-handoff-ready
	$(R14_MAKE) views-cluster build/rdc_cluster/final_pwr.v
	$(call handoff_level,rdc_cluster,$(R14_CLUSTER))

R14_RC := $(R14_BUILD)/checks_timing/rc
R14_MARGIN := $(R14_BUILD)/checks_timing/margin

handoff-setup: r14-handoff-ready
	$(R14_MAKE) build/tech/margins.tcl $(RC_FITS) $(RC)/correlation.log $(MARGIN)/stage_drift.txt
	rm -rf $(HANDOFF)/setup
	mkdir -p $(HANDOFF)/setup
	cp $(R14_BUILD)/tech/*.txt $(R14_BUILD)/tech/margins.tcl $(HANDOFF)/setup/
	for level in $(RC_LEVELS); do \
		input=$$(sed -n 's|^set rc_estimate flow/|flow/release_1_4/|p' flow/release_1_4/$$level/settings.tcl); \
		cp $$input $(HANDOFF)/setup/rc_estimate_$$level.tcl || exit 1; \
		cp $(R14_RC)/correlation_$${level}_$$(basename $$input .tcl).rpt $(HANDOFF)/setup/ || exit 1; \
	done
	cp $(foreach level,$(RC_LEVELS),$(R14_RC)/rc_fit_$(level).tcl) $(HANDOFF)/setup/
	grep "^rc_correlation" $(R14_RC)/correlation.log > $(HANDOFF)/setup/rc_correlation.txt
	cp $(R14_MARGIN)/stage_drift.txt $(R14_MARGIN)/margin_table.rst $(HANDOFF)/setup/
	grep "^margin_table" $(R14_MARGIN)/margin_table.log > $(HANDOFF)/setup/margin_table.txt

# CI: the track through global placement, its checks, and the floorplan check

ci-flow: ci-check-track check-floorplan check-floorplan-bad

ci-check-track: $(TRACK)/4_1_global.odb
	for mode in func shift; do \
		DESIGN=rdc_track STAGE_INPUT=4_1_global.odb MODE=$$mode $(OPENROAD) scripts/ci_checks.tcl 2>&1 \
			| tee $(TRACK)/logs/ci_checks_$$mode.log > /dev/null || exit 1; \
		! grep -E '\[WARNING STA-0[0-9]{3}\]' $(TRACK)/logs/ci_checks_$$mode.log || exit 1; \
	done
	$(ci_passed)

check-floorplan: $(TRACK)/4_1_global.odb
	DESIGN=rdc_track $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TRACK)/logs/check_floorplan.log
	$(ci_passed)

# The check must fail on a floorplan setting that misses its target.
check-floorplan-bad: $(TRACK)/4_1_global.odb
	if DESIGN=rdc_track SETTINGS_OVERRIDE=tests/cases/floorplan_bad_settings.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(TRACK)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a wrong setting"; exit 1; \
	else \
		grep "FAIL" $(TRACK)/logs/check_floorplan_bad.log; \
	fi
	$(ci_passed)

# Continuous integration: the sign-off command's function checks on the
# sources of both levels, the track through global placement, and the early
# constraint check of each level, all on release 1.4's configurations. The
# function runs and the flow go side by side.
SIGNOFF_CORES ?= 4
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Each step leaves a mark when it passes, and .ci/run counts the marks
# against the list.
CI_STEPS := ci-lock ci-function-rdc_track_14 ci-function-rdc_cluster_14 ci-track-bench ci-flow-14 \
	ci-early-track-14 ci-early-cluster-14
ci_passed = @mkdir -p build/ci && touch build/ci/$@.passed

ci-steps:
	@echo $(CI_STEPS)

ci: ci-lock
	$(MAKE) --no-print-directory -j 4 ci-function-rdc_track_14 ci-function-rdc_cluster_14 ci-track-bench \
		ci-early-track-14 ci-early-cluster-14

ci-lock:
	signoff lock
	$(ci_passed)

ci-track-bench: track-bench
	$(ci_passed)

# The cluster's early check in CI runs on a netlist synthesized against the
# placed track's views, so that CI does not wait for the track's routing.
CI_CLUSTER := build/ci_cluster
PLACED_VIEWS := $(TRACK)/views_placed

$(PLACED_VIEWS)/rdc_track.lef: $(TRACK)/4_place.odb flow/scripts/write_views.tcl
	mkdir -p $(PLACED_VIEWS) $(TRACK)/logs
	for corner in slow typ fast; do \
		DESIGN=rdc_track STAGE_INPUT=4_place.odb VIEW_CORNER=$$corner VIEW_DIR=$(PLACED_VIEWS) \
			$(OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee $(TRACK)/logs/views_placed_$$corner.log > /dev/null || exit 1; \
	done

$(CI_CLUSTER)/1_synth.v: $(PLACED_VIEWS)/rdc_track.lef $(CLUSTER_RTL) flow/rdc_cluster/config.mk flow/scripts/synth.tcl \
		flow/sdc/rdc_cluster_func.sdc $(TECH)/margins.tcl
	mkdir -p $(CI_CLUSTER)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rdc_cluster/config.mk \
		WORK_HOME=$(CURDIR)/$(CI_CLUSTER)/orfs PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
		TRACK_VIEWS=$(CURDIR)/$(PLACED_VIEWS) DONT_USE_CELLS="$$(tr '\n' ' ' < $(TECH)/dont_use_synth.txt)" \
		synth 2>&1 | tee $(CI_CLUSTER)/logs/1_synth.log > /dev/null
	cp $(CI_CLUSTER)/orfs/results/ihp-sg13g2/rdc_cluster/base/1_2_yosys.v $@

# Sign-off of both levels, from the sources to GDS, the project's checks and
# the hand-off. Each part names the builds it reads, so that it runs under -j
# too. Every part runs even when another fails, except those that read a
# failed part's output, and the target fails if any did.
SIGNOFF_RUN_CORES ?= 8
PROJECT_CHECKS ?= check-floorplan check-floorplan-bad scan-flush scan-flush-bad reset-x-check reset-x-check-bad \
	loop-latency loop-latency-bad channel-width channel-width-bad ir-split ir-split-bad idle-power idle-power-bad \
	idle-clocks idle-clocks-bad flat-timing clock-report rc-correlation rc-correlation-bad margin-table margin-table-bad

# Flat timing reads the parasitics that the sign-off runs extracted, at their
# corner RC.
# The hand-off follows once everything else has run, since it ships only a
# release 1.4 that signed off.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-14 r14-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Each run compares the committed copies of generated files with the ones
# just built ([[rebuilt]] in signoff/), so those are built first.
signoff-rdc_track: gds-track views-track $(RC)/rc_fit_rdc_track.tcl
signoff-rdc_cluster: gds-cluster views-cluster signoff-rdc_track $(RC)/rc_fit_rdc_cluster.tcl \
	$(TIMING_CHECKS)/margin/stage_drift.txt

# SIGNOFF_FLAGS=--record writes a new layout's figures to runs/signoff.csv,
# and SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff-rdc_track signoff-rdc_cluster: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$*.log

clean:
	rm -rf $(TECH) $(TRACK) $(CLUSTER)

FORCE:
