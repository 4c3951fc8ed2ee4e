# Timing and extraction checks that the sign-off command does not make

.PHONY: flat-timing clock-report rc-fit rc-correlation rc-correlation-bad margin-slacks margin-slacks-rdc_track \
	margin-slacks-rdc_cluster margin-table margin-table-bad

CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA := sta -exit -no_init -threads $(CHECK_THREADS)
TIMING_CHECKS := build/checks_timing

# Newest database of a level among the named stages, empty if none
newest = $(firstword $(foreach stage,$(2),$(wildcard build/$(1)/$(stage))))

# Flat timing
# FLAT_SOURCE=signoff reads the netlists and parasitics that a whole sign-off
# run of each level wrote; CORNER in a path stands for the corner's name. Add
# -o signoff-rdc_track -o signoff-rdc_cluster to read earlier runs' outputs
# without running them again.
FLAT_SOURCE ?= build
ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= build/signoff/rdc_cluster/layout/final.v
FLAT_TRACK_NETLIST ?= build/signoff/rdc_track/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/rdc_cluster/parasitics/CORNER.spef
FLAT_TRACK_SPEF ?= build/signoff/rdc_track/parasitics/CORNER.spef
else
FLAT_TOP_NETLIST ?= $(CLUSTER)/final.v
FLAT_TRACK_NETLIST ?= $(TRACK)/final.v
FLAT_TOP_SPEF ?= $(CLUSTER)/final.spef
FLAT_TRACK_SPEF ?= $(TRACK)/final.spef
endif
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TRACK_NETLIST=$(FLAT_TRACK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TRACK_SPEF=$(FLAT_TRACK_SPEF)

# Builds that the flat sessions read
ifeq ($(FLAT_SOURCE),signoff)
FLAT_BUILDS := signoff-rdc_track signoff-rdc_cluster
else
FLAT_BUILDS = $(sort $(call built_by,$(FLAT_TOP_NETLIST) $(FLAT_TRACK_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TRACK_SPEF)))
endif

# Each mode and corner runs in a session of its own, as sign-off times them.
# Every session runs even when an earlier one fails.
flat-timing: $(FLAT_BUILDS)
	mkdir -p $(TIMING_CHECKS)/flat
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
				$(CHECK_STA) scripts/checks/flat_timing.tcl > $(TIMING_CHECKS)/flat/$${mode}_$${corner}.log 2>&1 || status=1; \
			grep -q "^flat_timing $$mode $$corner hold:" $(TIMING_CHECKS)/flat/$${mode}_$${corner}.log || \
				{ echo "flat_timing $$mode $$corner: FAIL session did not finish, see $(TIMING_CHECKS)/flat/$${mode}_$${corner}.log"; \
				  grep -m3 -E "^Error|FAIL" $(TIMING_CHECKS)/flat/$${mode}_$${corner}.log; status=1; }; \
			sed -n '/^mode /,/^$$/p' $(TIMING_CHECKS)/flat/$${mode}_$${corner}.log; \
		done; \
	done; \
	grep -h "^flat_timing " $(TIMING_CHECKS)/flat/*.log; \
	exit $$status

# Clock report: each level from its newest database with a tree, then flat
CLOCK_STAGES := final.odb 7_route.odb 6_grt.odb 5_cts.odb

clock-report: $(FLAT_BUILDS) $(TRACK)/final.odb $(CLUSTER)/final.odb $(TECH)/margins.tcl
	mkdir -p $(TIMING_CHECKS)/clock
	status=0; \
	for level in rdc_track rdc_cluster; do \
		case $$level in \
			rdc_track) database="$(call newest,rdc_track,$(CLOCK_STAGES))";; \
			rdc_cluster) database="$(call newest,rdc_cluster,$(CLOCK_STAGES))";; \
		esac; \
		if [ -z "$$database" ]; then \
			echo "clock_report $$level: FAIL no database with a clock tree"; status=1; continue; \
		fi; \
		DESIGN=$$level STAGE_INPUT=$$(basename $$database) $(CHECK_OPENROAD) scripts/checks/clock_level.tcl \
			> $(TIMING_CHECKS)/clock/$$level.log 2>&1 || status=1; \
		grep -q "^clock_report $$level:" $(TIMING_CHECKS)/clock/$$level.log || \
			{ echo "clock_report $$level: FAIL session did not finish, see $(TIMING_CHECKS)/clock/$$level.log"; status=1; }; \
	done; \
	for corner in slow fast; do \
		$(FLAT_INPUTS) FLAT_MODE=func FLAT_CORNER=$$corner \
			$(CHECK_STA) scripts/checks/clock_flat.tcl > $(TIMING_CHECKS)/clock/flat_$$corner.log 2>&1 || status=1; \
		grep -q "^clock_report flat func $$corner:" $(TIMING_CHECKS)/clock/flat_$$corner.log || \
			{ echo "clock_report flat func $$corner: FAIL session did not finish, see $(TIMING_CHECKS)/clock/flat_$$corner.log"; \
			  grep -m3 -E "^Error" $(TIMING_CHECKS)/clock/flat_$$corner.log; status=1; }; \
	done; \
	cat $(TIMING_CHECKS)/clock/*.rpt 2>/dev/null; \
	grep -h "^clock_report " $(TIMING_CHECKS)/clock/*.log; \
	exit $$status

# RC fit and correlation on each routed level
RC := $(TIMING_CHECKS)/rc
RC_DATABASE ?= final.odb
RC_LEVELS := rdc_track rdc_cluster
RC_SPEFS := $(foreach level,$(RC_LEVELS),$(RC)/$(level).spef)
RC_FITS := $(foreach level,$(RC_LEVELS),$(RC)/rc_fit_$(level).tcl)
RC_LOGS := $(foreach level,$(RC_LEVELS),$(RC)/correlation_$(level).log)

$(RC)/%_extract.stamp: build/%/$(RC_DATABASE) FORCE
	@$(STAMP) $@ $< scripts/checks/rc_extract.tcl

$(RC_SPEFS): $(RC)/%.spef: $(RC)/%_extract.stamp
	mkdir -p $(RC)
	DESIGN=$* STAGE_INPUT=$(RC_DATABASE) $(CHECK_OPENROAD) scripts/checks/rc_extract.tcl \
		2>&1 | tee $(RC)/extract_$*.log | grep "^rc_extract"

# Each level's fit is written here and committed as
# scripts/checks/rc_fit_LEVEL.tcl, the copy that the correlation reads. The
# sign-off of each level compares the two. The flow reads neither.
$(RC_FITS): $(RC)/rc_fit_%.tcl: $(RC)/%.spef FORCE
	DESIGN=$* STAGE_INPUT=$(RC_DATABASE) $(CHECK_OPENROAD) scripts/checks/rc_fit.tcl \
		2>&1 | tee $(RC)/fit_$*.log | grep -E "^(set |    |}|#|rc_fit|capacitance|layers)"

rc-fit: $(RC_FITS)

# The correlation reports are kept for hand-off whether they pass or not,
# with both levels' verdicts in correlation.log. A session that ends without
# both verdicts fails. EST-0026 is the tool's own count of pins that the
# restored routes miss, once for each corner, before the check builds the
# global routes again.
$(RC_LOGS): $(RC)/correlation_%.log: $(RC)/%.spef FORCE
	DESIGN=$* STAGE_INPUT=$(RC_DATABASE) $(CHECK_OPENROAD) scripts/checks/rc_correlation.tcl \
		> $(RC)/correlation_$*_session.log 2>&1 || true
	test $$(grep -cE "^rc_correlation .*: (PASS|FAIL) " $(RC)/correlation_$*_session.log) -eq 2 || \
		{ echo "rc_correlation $*: FAIL session did not finish, see $(RC)/correlation_$*_session.log"; exit 1; }
	{ echo "rc_correlation $*: $$(grep -c "EST-0026" $(RC)/correlation_$*_session.log) EST-0026 warnings on restored routes"; \
		grep "^rc_correlation" $(RC)/correlation_$*_session.log; } > $@

$(RC)/correlation.log: $(RC_LOGS)
	cat $^ > $@

rc-correlation: $(RC)/correlation.log
	cat $<
	! grep -q "^rc_correlation.*: FAIL" $<

# The correlation must fail on layer values that are off.
rc-correlation-bad: $(RC)/rdc_track.spef
	if DESIGN=rdc_track STAGE_INPUT=$(RC_DATABASE) RC_FILE=tests/cases/rc_bad_layers.tcl \
		$(CHECK_OPENROAD) scripts/checks/rc_correlation.tcl > $(RC)/correlation_bad.log 2>&1; then \
		echo "rc_correlation passed wrong layer values"; exit 1; \
	else \
		grep "^rc_correlation.*FAIL" $(RC)/correlation_bad.log; \
	fi

# Margin table
# Each level's placed, clock tree and global route databases are timed as
# their stage saw them, and the final database on its extracted SPEF at
# sign-off's corner RC.
MARGIN := $(TIMING_CHECKS)/margin
MARGIN_STAGES := place:4_place.odb cts:5_cts.odb grt:6_grt.odb final:final.odb

margin-slacks: margin-slacks-rdc_track margin-slacks-rdc_cluster

margin-slacks-rdc_track margin-slacks-rdc_cluster: margin-slacks-%: build/%/4_place.odb build/%/5_cts.odb \
		build/%/6_grt.odb build/%/final.odb
	mkdir -p $(MARGIN)/$*
	for entry in $(MARGIN_STAGES); do \
		stage=$${entry%%:*}; database=$${entry#*:}; \
		DESIGN=$* STAGE_INPUT=$$database MARGIN_STAGE=$$stage \
			$(CHECK_OPENROAD) scripts/checks/margin_slacks.tcl > $(MARGIN)/$*/$$stage.log 2>&1 || \
			{ echo "margin_table: FAIL $* $$stage timing did not finish, see $(MARGIN)/$*/$$stage.log"; exit 1; }; \
		grep "^margin_slacks" $(MARGIN)/$*/$$stage.log; \
	done

# The table adds this build's drift to the committed runs. A run whose drift
# is not in flow/stage_drift.txt yet is named by TRACK_RUN or CLUSTER_RUN
# (run and commit, as in "S7 1a2b3c4").
TRACK_RUN ?=
CLUSTER_RUN ?=

# The table is kept for hand-off, and compared with the committed one by the
# sign-off of rdc_cluster, whether the margins cover or not. A run that ends
# without every verdict fails.
$(MARGIN)/stage_drift.txt: margin-slacks $(TECH)/margins.tcl FORCE
	MARGIN_RUN_rdc_track="$(TRACK_RUN)" MARGIN_RUN_rdc_cluster="$(CLUSTER_RUN)" \
		tclsh scripts/checks/margin_table.tcl > $(MARGIN)/margin_table.log 2>&1 || true
	test $$(grep -cE "^margin_table rdc_(track|cluster) (place|cts|grt): (PASS|FAIL) margin " $(MARGIN)/margin_table.log) -eq 6 || \
		{ echo "margin_table: FAIL table not written, see $(MARGIN)/margin_table.log"; exit 1; }

margin-table: $(MARGIN)/stage_drift.txt
	cat $(MARGIN)/margin_table.log
	! grep -q "^margin_table.*: FAIL" $(MARGIN)/margin_table.log

# The table must fail on margins below the measured drift, and must not take
# this build as a committed run when every committed row is 0.003 ns off, more
# than the 0.002 ns by which one run's clock tree stage may differ from the
# next (scripts/checks/margin_table.tcl, same_run_ns).
margin-table-bad: margin-slacks
	if MARGINS=tests/cases/margin_below_drift.tcl MARGIN_OUT=$(MARGIN)/bad tclsh scripts/checks/margin_table.tcl \
		> $(MARGIN)/margin_table_bad.log 2>&1; then \
		echo "margin_table passed margins below the drift"; exit 1; \
	else \
		grep "^margin_table.*FAIL" $(MARGIN)/margin_table_bad.log; \
	fi
	mkdir -p $(MARGIN)/rows_off
	awk '$$1 == "drift" {for (i = 5; i <= 7; i++) $$i = sprintf("%.3f", $$i + 0.003)} {print}' flow/stage_drift.txt \
		> $(MARGIN)/rows_off/committed.txt
	DRIFT_TABLE=$(MARGIN)/rows_off/committed.txt MARGIN_OUT=$(MARGIN)/rows_off tclsh scripts/checks/margin_table.tcl \
		> $(MARGIN)/margin_table_rows_off.log 2>&1 || true
	test $$(grep -cE "^margin_table rdc_(track|cluster): note the drift of this build is no committed run's" \
		$(MARGIN)/margin_table_rows_off.log) -eq 2 || \
		{ echo "margin_table took this build as a committed run 0.003 ns off, see $(MARGIN)/margin_table_rows_off.log"; exit 1; }
	grep -E "^margin_table rdc_(track|cluster): note" $(MARGIN)/margin_table_rows_off.log
