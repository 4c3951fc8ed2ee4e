# Release 1.4
#
# The function of rtl/ and tb/ laid out at both levels, with the flow's
# estimates on the project's RC fit and a planned clock distribution. Its
# rules are the project's own, run in a work folder, build/r14, whose flow/ is
# flow/release_1_4 (its settings, RC inputs, clock plan and stage margins,
# with the shared stage scripts and constraints). Its databases, set-up and
# checks all lie under build/r14/build.
#
# make r14-TARGET runs TARGET of the Makefile in the work folder, for
# example make r14-place-cluster or make r14-clock-report.

R14 := build/r14
R14_BUILD := $(R14)/build
R14_TRACK := $(R14_BUILD)/rdc_track
R14_CLUSTER := $(R14_BUILD)/rdc_cluster
R14_SIGNOFF := $(R14_BUILD)/signoff
R14_LINKS := rtl tb scripts tests mk eco designs signoff Makefile design.json release_1_4.mk
R14_MAKE = $(MAKE) --no-print-directory -C $(R14)

.PHONY: r14-root r14 signoff-14 signoff-rdc_track_14 signoff-rdc_cluster_14 r14-checks r14-handoff-ready \
	ci-function-rdc_track_14 ci-function-rdc_cluster_14 ci-flow-14 ci-early-track-14 ci-early-cluster-14

r14-root:
	mkdir -p $(R14_BUILD)
	for link in $(R14_LINKS); do ln -sfn $(CURDIR)/$$link $(R14)/$$link; done
	ln -sfn $(CURDIR)/flow/release_1_4 $(R14)/flow

r14-%: r14-root
	$(R14_MAKE) $*

# Both levels to GDS and views
r14: r14-root
	$(R14_MAKE) gds-track views-track gds-cluster views-cluster

# Sign-off of both levels. Each run compares the committed copies of the
# generated files with the ones just built ([[rebuilt]] in signoff/), so
# those are built first.
signoff-14: signoff-rdc_track_14 signoff-rdc_cluster_14

signoff-rdc_track_14: r14-root
	$(R14_MAKE) gds-track views-track build/checks_timing/rc/rc_fit_rdc_track.tcl
	mkdir -p $(R14_SIGNOFF)
	signoff run signoff/rdc_track_14.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF)/rdc_track 2>&1 \
		| tee $(R14_SIGNOFF)/rdc_track.log

signoff-rdc_cluster_14: signoff-rdc_track_14
	$(R14_MAKE) gds-cluster views-cluster build/checks_timing/rc/rc_fit_rdc_cluster.tcl \
		build/checks_timing/margin/stage_drift.txt
	signoff run signoff/rdc_cluster_14.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF)/rdc_cluster 2>&1 \
		| tee $(R14_SIGNOFF)/rdc_cluster.log

# The project's checks on release 1.4's layout, with its own targets, in the
# work folder. The sign-off runs' outputs are inputs there, never rebuilt.
R14_CHECKS ?= $(PROJECT_CHECKS) $(RELEASE_TARGET_CHECKS)

r14-checks: signoff-rdc_cluster_14
	$(R14_MAKE) -k FLAT_SOURCE=signoff -o signoff-rdc_track -o signoff-rdc_cluster $(R14_CHECKS)

# The hand-off ships release 1.4 once both of its levels signed off.
r14-handoff-ready:
	for level in rdc_track rdc_cluster; do \
		grep -q "SIGNOFF PASS" $(R14_SIGNOFF)/$$level.log || \
			{ echo "handoff: release 1.4's $$level has no SIGNOFF PASS in $(R14_SIGNOFF)/$$level.log"; exit 1; }; \
	done

# CI: the function checks of both levels, the track through global
# placement with the flow's checks and the floorplan check, and the early
# constraint check of each level
ci-function-rdc_track_14 ci-function-rdc_cluster_14: ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_$*_function
	$(ci_passed)

ci-flow-14: r14-root
	$(R14_MAKE) ci-check-track check-floorplan check-floorplan-bad
	$(ci_passed)

ci-early-track-14: ci-flow-14
	signoff run signoff/rdc_track_14.toml --early $(R14_TRACK)/4_1_global.odb -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_rdc_track_14_early
	$(ci_passed)

ci-early-cluster-14: ci-flow-14
	$(R14_MAKE) build/ci_cluster/1_synth.v
	signoff run signoff/rdc_cluster_14.toml --early $(R14_BUILD)/ci_cluster/1_synth.v \
		-D track_views=$(R14_TRACK)/views_placed -j $(SIGNOFF_CORES) --out build/signoff/ci_rdc_cluster_14_early
	$(ci_passed)
