# Checks of release 1.4's own targets, each with a test on a bad input

.PHONY: clock-targets clock-targets-bad track-clock-slew track-clock-slew-bad margin-targets margin-targets-bad \
	cells-added cells-added-bad full-load-power full-load-power-bad idle-share idle-share-bad \
	hold-buffers hold-buffers-bad rc-fit-input rc-fit-input-bad

RELEASE_TARGET_CHECKS := clock-targets clock-targets-bad track-clock-slew track-clock-slew-bad \
	margin-targets margin-targets-bad cells-added cells-added-bad full-load-power full-load-power-bad \
	idle-share idle-share-bad hold-buffers hold-buffers-bad rc-fit-input rc-fit-input-bad

RELEASE_CHECKS := build/checks_release

# Bounds
# clock at slow, flat over both levels, release 1.4's targets in ns
CLOCK_SPREAD_BOUND := 0.50
CLOCK_LATEST_BOUND := 4.50
CLOCK_TOP_SPREAD_BOUND := 0.50
# each track's clk slew against the views' slew in ns (doc/integration.rst)
TRACK_CLOCK_SLEW_TOLERANCE := 0.03
# top's stage margins in ns, placement at release 1.4's target and the others at release 1.3's
MARGIN_PLACE_BOUND := 1.00
MARGIN_CTS_BOUND := 1.20
MARGIN_GRT_BOUND := 0.60
# release 1.3's cells added, 4 x (34873 - 29509) + (13824 - 4882) from rdc_track_eco and rdc_cluster_eco
CELLS_ADDED_BOUND := 30398
# full-load power of release 1.3's rdc_cluster_eco in mW
FULL_LOAD_POWER_BOUND := 242.902
# idle share that idle-power gave on release 1.3's ECO layout, in %
IDLE_SHARE_BOUND := 10.23
# instances named holdN in release 1.3's final databases (ECO), 4 x 813 + 1197
HOLD_BUFFERS_BOUND := 4449
# fit that the flow reads against the routed database's fit in % (doc/rc_correlation.rst)
RC_FIT_TOLERANCE_PCT := 5

# Release 1.3's figures printed beside
# clock-report and sign-off of the ECO's layout, slow then fast, ns
R13_CLOCK_SPREAD := 1.527 0.707
R13_CLOCK_LATEST := 5.764 2.601
R13_CLOCK_TOP_SPREAD := 1.527 0.707
R13_SIGNOFF_CLOCK_ARRIVAL := 4.792 2.158
R13_SIGNOFF_CLOCK_SKEW := 1.131
# committed margins, place cts grt, ns
R13_MARGINS_TOP := 2.00 1.20 0.60
R13_MARGINS_TRACK := 0.35 0.30 0.15
# clock network of all levels in mW, and its share of full load in %
R13_CLOCK_POWER := 90.260 37.16

# Inputs, as the work folder holds them. Another build's can be named on the
# command line, with -o clock-report -o idle-power to read those reports as
# they are. LEVEL in an RC fit's path stands for each level.
TARGET_CLOCK_REPORT ?= build/checks_timing/clock
TARGET_TRACK_SIGNOFF ?= build/signoff/rdc_track/report.json
TARGET_TOP_SIGNOFF ?= build/signoff/rdc_cluster/report.json
TARGET_DRIFT_TABLE ?= flow/stage_drift.txt
TARGET_TRACK_SETTINGS ?= flow/rdc_track/settings.tcl
TARGET_IDLE ?= build/checks_physical/idle
TARGET_TRACK_DEF ?= build/rdc_track/final.def
TARGET_TOP_DEF ?= build/rdc_cluster/final.def
RC_FIT_MEASURED ?= build/checks_timing/rc/rc_fit_LEVEL.tcl

# Clock arrivals and slew, flat over both levels

CLOCK_TARGET_SETTINGS = CLOCK_SPREAD_BOUND=$(CLOCK_SPREAD_BOUND) CLOCK_LATEST_BOUND=$(CLOCK_LATEST_BOUND) \
	CLOCK_TOP_SPREAD_BOUND=$(CLOCK_TOP_SPREAD_BOUND) R13_CLOCK_SPREAD="$(R13_CLOCK_SPREAD)" \
	R13_CLOCK_LATEST="$(R13_CLOCK_LATEST)" R13_CLOCK_TOP_SPREAD="$(R13_CLOCK_TOP_SPREAD)" \
	R13_SIGNOFF_CLOCK_ARRIVAL="$(R13_SIGNOFF_CLOCK_ARRIVAL)" R13_SIGNOFF_CLOCK_SKEW=$(R13_SIGNOFF_CLOCK_SKEW) \
	TOP_SIGNOFF=$(TARGET_TOP_SIGNOFF)

clock-targets: clock-report
	CLOCK_REPORT_DIR=$(TARGET_CLOCK_REPORT) $(CLOCK_TARGET_SETTINGS) tclsh scripts/checks/clock_targets.tcl

# The check must fail on a report whose latest register of the top arrives
# later by the bound on the latest arrival, which takes all three figures at
# slow past their bounds.
clock-targets-bad: clock-report
	rm -rf $(RELEASE_CHECKS)/clock_late
	mkdir -p $(RELEASE_CHECKS)/clock_late
	cp $(TARGET_CLOCK_REPORT)/flat_func_fast.rpt $(TARGET_CLOCK_REPORT)/rdc_cluster.rpt $(RELEASE_CHECKS)/clock_late/
	awk -v later=$(CLOCK_LATEST_BOUND) '/^clk (all registers|top registers|registers and macros) / { \
		$$(NF - 2) = sprintf("%.3f", $$(NF - 2) + later); $$(NF - 1) = sprintf("%.3f", $$(NF - 2) - $$(NF - 3)) } {print}' \
		$(TARGET_CLOCK_REPORT)/flat_func_slow.rpt > $(RELEASE_CHECKS)/clock_late/flat_func_slow.rpt
	if CLOCK_REPORT_DIR=$(RELEASE_CHECKS)/clock_late $(CLOCK_TARGET_SETTINGS) tclsh scripts/checks/clock_targets.tcl \
		> $(RELEASE_CHECKS)/clock_targets_bad.log 2>&1; then \
		echo "clock_targets passed a late register"; exit 1; \
	fi
	grep -E "^clock_(spread|latest|top_spread) slow: FAIL [0-9.]+ ns" $(RELEASE_CHECKS)/clock_targets_bad.log
	test $$(grep -cE "^clock_(spread|latest|top_spread) slow: FAIL [0-9.]+ ns" $(RELEASE_CHECKS)/clock_targets_bad.log) -eq 3

# Slew at each track's clk pin against the slew of the track's views

TRACK_SLEW_SETTINGS = TRACK_CLOCK_SLEW_TOLERANCE=$(TRACK_CLOCK_SLEW_TOLERANCE) TRACK_SETTINGS=$(TARGET_TRACK_SETTINGS)

track-clock-slew: clock-report
	CLOCK_REPORT_DIR=$(TARGET_CLOCK_REPORT) $(TRACK_SLEW_SETTINGS) tclsh scripts/checks/track_clock_slew.tcl

# The check must fail on a report in which u_track3's slew at slow is 0.5 ns
# higher, far past any tolerance.
track-clock-slew-bad: clock-report
	rm -rf $(RELEASE_CHECKS)/slew_high
	mkdir -p $(RELEASE_CHECKS)/slew_high
	awk '/^slew clk slow u_track3\/clk / { $$(NF - 1) += 0.5; $$NF += 0.5 } {print}' \
		$(TARGET_CLOCK_REPORT)/rdc_cluster.rpt > $(RELEASE_CHECKS)/slew_high/rdc_cluster.rpt
	if CLOCK_REPORT_DIR=$(RELEASE_CHECKS)/slew_high $(TRACK_SLEW_SETTINGS) tclsh scripts/checks/track_clock_slew.tcl \
		> $(RELEASE_CHECKS)/track_clock_slew_bad.log 2>&1; then \
		echo "track_clock_slew passed a slew 0.5 ns off"; exit 1; \
	fi
	grep -E "^track_clock_slew u_track3 slow: FAIL [0-9.]+ ns at the pin" $(RELEASE_CHECKS)/track_clock_slew_bad.log

# Committed stage margins

MARGIN_TARGET_SETTINGS = MARGIN_BOUNDS="$(MARGIN_PLACE_BOUND) $(MARGIN_CTS_BOUND) $(MARGIN_GRT_BOUND)" \
	R13_MARGINS_TOP="$(R13_MARGINS_TOP)" R13_MARGINS_TRACK="$(R13_MARGINS_TRACK)"

margin-targets:
	DRIFT_TABLE=$(TARGET_DRIFT_TABLE) $(MARGIN_TARGET_SETTINGS) tclsh scripts/checks/margin_targets.tcl

# The check must fail on a table whose three margins of the top each lie
# 0.05 ns above their bounds.
margin-targets-bad:
	mkdir -p $(RELEASE_CHECKS)
	awk -v place=$(MARGIN_PLACE_BOUND) -v cts=$(MARGIN_CTS_BOUND) -v grt=$(MARGIN_GRT_BOUND) \
		'$$1 == "margin" && $$2 == "rdc_cluster" { \
		$$4 = sprintf("%.2f", ($$3 == "place" ? place : $$3 == "cts" ? cts : grt) + 0.05) } {print}' \
		$(TARGET_DRIFT_TABLE) > $(RELEASE_CHECKS)/stage_drift_high.txt
	if DRIFT_TABLE=$(RELEASE_CHECKS)/stage_drift_high.txt $(MARGIN_TARGET_SETTINGS) tclsh scripts/checks/margin_targets.tcl \
		> $(RELEASE_CHECKS)/margin_targets_bad.log 2>&1; then \
		echo "stage_margin passed margins above their bounds"; exit 1; \
	fi
	grep -E "^stage_margin rdc_cluster (place|cts|grt): FAIL [0-9.]+ ns" $(RELEASE_CHECKS)/margin_targets_bad.log
	test $$(grep -cE "^stage_margin rdc_cluster (place|cts|grt): FAIL [0-9.]+ ns" $(RELEASE_CHECKS)/margin_targets_bad.log) -eq 3

# Cells added after synthesis and power, from both sign-off reports

SIGNOFF_TARGET_INPUTS = TRACK_SIGNOFF=$(TARGET_TRACK_SIGNOFF) TOP_SIGNOFF=$(TARGET_TOP_SIGNOFF)

cells-added:
	$(SIGNOFF_TARGET_INPUTS) CELLS_ADDED_BOUND=$(CELLS_ADDED_BOUND) tclsh scripts/checks/cells_added.tcl

# The check must fail when the top's placed cells are raised by the bound.
cells-added-bad:
	mkdir -p $(RELEASE_CHECKS)
	python3 tests/cases/signoff_figure_raised.py $(TARGET_TOP_SIGNOFF) placed_cells $(CELLS_ADDED_BOUND) \
		$(RELEASE_CHECKS)/top_more_cells.json
	if TRACK_SIGNOFF=$(TARGET_TRACK_SIGNOFF) TOP_SIGNOFF=$(RELEASE_CHECKS)/top_more_cells.json \
		CELLS_ADDED_BOUND=$(CELLS_ADDED_BOUND) tclsh scripts/checks/cells_added.tcl > $(RELEASE_CHECKS)/cells_added_bad.log 2>&1; then \
		echo "cells_added passed a top with more placed cells than the bound"; exit 1; \
	fi
	grep -E "^cells_added: FAIL [0-9]+ = " $(RELEASE_CHECKS)/cells_added_bad.log

FULL_LOAD_SETTINGS = FULL_LOAD_POWER_BOUND=$(FULL_LOAD_POWER_BOUND) R13_CLOCK_POWER="$(R13_CLOCK_POWER)"

full-load-power:
	$(SIGNOFF_TARGET_INPUTS) $(FULL_LOAD_SETTINGS) tclsh scripts/checks/full_load_power.tcl

# The check must fail when the top's power is raised by the bound.
full-load-power-bad:
	mkdir -p $(RELEASE_CHECKS)
	python3 tests/cases/signoff_figure_raised.py $(TARGET_TOP_SIGNOFF) power_mw $(FULL_LOAD_POWER_BOUND) \
		$(RELEASE_CHECKS)/top_more_power.json
	if TRACK_SIGNOFF=$(TARGET_TRACK_SIGNOFF) TOP_SIGNOFF=$(RELEASE_CHECKS)/top_more_power.json $(FULL_LOAD_SETTINGS) \
		tclsh scripts/checks/full_load_power.tcl > $(RELEASE_CHECKS)/full_load_power_bad.log 2>&1; then \
		echo "full_load_power passed a top above the bound"; exit 1; \
	fi
	grep -E "^full_load_power: FAIL [0-9.]+ mW" $(RELEASE_CHECKS)/full_load_power_bad.log

# Idle share, from the sessions of idle-power

idle-share: idle-power
	IDLE_DIR=$(TARGET_IDLE) IDLE_SHARE_BOUND=$(IDLE_SHARE_BOUND) tclsh scripts/checks/idle_share.tcl

# The check must fail when the workload's power stands for the idle run.
idle-share-bad: idle-power
	rm -rf $(RELEASE_CHECKS)/idle_busy
	mkdir -p $(RELEASE_CHECKS)/idle_busy
	cp $(TARGET_IDLE)/power_workload.log $(RELEASE_CHECKS)/idle_busy/
	sed 's/^POWER workload /POWER idle /' $(TARGET_IDLE)/power_workload.log > $(RELEASE_CHECKS)/idle_busy/power_idle.log
	if IDLE_DIR=$(RELEASE_CHECKS)/idle_busy IDLE_SHARE_BOUND=$(IDLE_SHARE_BOUND) tclsh scripts/checks/idle_share.tcl \
		> $(RELEASE_CHECKS)/idle_share_bad.log 2>&1; then \
		echo "idle_share passed full load as the idle run"; exit 1; \
	fi
	grep -E "^idle_share: FAIL [0-9.]+%" $(RELEASE_CHECKS)/idle_share_bad.log

# Hold buffers in the final databases

hold-buffers:
	TRACK_DEF=$(TARGET_TRACK_DEF) TOP_DEF=$(TARGET_TOP_DEF) HOLD_BUFFERS_BOUND=$(HOLD_BUFFERS_BOUND) \
		tclsh scripts/checks/hold_buffers.tcl

# The check must fail on a copy of the top's DEF with as many hold buffers
# added as the bound.
hold-buffers-bad:
	mkdir -p $(RELEASE_CHECKS)
	awk -v extra=$(HOLD_BUFFERS_BOUND) '/^COMPONENTS / { $$2 += extra } \
		/^END COMPONENTS/ { for (i = 1; i <= extra; i++) printf "    - hold%d sg13g2_buf_2 ;\n", 900000000 + i } {print}' \
		$(TARGET_TOP_DEF) > $(RELEASE_CHECKS)/top_more_hold.def
	if TRACK_DEF=$(TARGET_TRACK_DEF) TOP_DEF=$(RELEASE_CHECKS)/top_more_hold.def HOLD_BUFFERS_BOUND=$(HOLD_BUFFERS_BOUND) \
		tclsh scripts/checks/hold_buffers.tcl > $(RELEASE_CHECKS)/hold_buffers_bad.log 2>&1; then \
		echo "hold_buffers passed a top with more hold buffers than the bound"; exit 1; \
	fi
	grep -E "^hold_buffers: FAIL [0-9]+ = " $(RELEASE_CHECKS)/hold_buffers_bad.log

# RC fit that the flow reads against the one measured on the routed database

rc-fit-input:
	status=0; \
	for level in rdc_track rdc_cluster; do \
		input=$$(sed -n 's/^set rc_estimate //p' flow/$$level/settings.tcl); measured=$(RC_FIT_MEASURED); \
		RC_FIT_INPUT_FILE=$$input RC_FIT_MEASURED_FILE=$${measured//LEVEL/$$level} \
			RC_FIT_TOLERANCE_PCT=$(RC_FIT_TOLERANCE_PCT) tclsh scripts/checks/rc_fit_input.tcl $$level || status=1; \
	done; \
	exit $$status

# The check must pass the track's input against itself, and fail on a copy
# with Metal3's capacitance 1% past the tolerance and on a copy without
# Metal5.
RC_FIT_TRACK_INPUT = $(shell sed -n 's/^set rc_estimate //p' flow/rdc_track/settings.tcl)

rc-fit-input-bad:
	mkdir -p $(RELEASE_CHECKS)
	RC_FIT_INPUT_FILE=$(RC_FIT_TRACK_INPUT) RC_FIT_MEASURED_FILE=$(RC_FIT_TRACK_INPUT) RC_FIT_TOLERANCE_PCT=$(RC_FIT_TOLERANCE_PCT) \
		tclsh scripts/checks/rc_fit_input.tcl rdc_track
	awk -v tolerance=$(RC_FIT_TOLERANCE_PCT) '!moved && $$1 == "Metal3" { capacitance = $$3; sub(/}/, "", capacitance); \
		$$3 = sprintf("%.5E}", capacitance * (1 + (tolerance + 1) / 100)); moved = 1 } {print}' \
		$(RC_FIT_TRACK_INPUT) > $(RELEASE_CHECKS)/rc_fit_moved.tcl
	grep -v "^ *Metal5 " $(RC_FIT_TRACK_INPUT) > $(RELEASE_CHECKS)/rc_fit_no_metal5.tcl
	if RC_FIT_INPUT_FILE=$(RC_FIT_TRACK_INPUT) RC_FIT_MEASURED_FILE=$(RELEASE_CHECKS)/rc_fit_moved.tcl \
		RC_FIT_TOLERANCE_PCT=$(RC_FIT_TOLERANCE_PCT) tclsh scripts/checks/rc_fit_input.tcl rdc_track \
		> $(RELEASE_CHECKS)/rc_fit_input_moved.log 2>&1; then \
		echo "rc_fit_input passed Metal3's capacitance 1% past the tolerance"; exit 1; \
	fi
	grep -E "^rc_fit_input rdc_track: FAIL .*Metal3 capacitance \+" $(RELEASE_CHECKS)/rc_fit_input_moved.log
	if RC_FIT_INPUT_FILE=$(RC_FIT_TRACK_INPUT) RC_FIT_MEASURED_FILE=$(RELEASE_CHECKS)/rc_fit_no_metal5.tcl \
		RC_FIT_TOLERANCE_PCT=$(RC_FIT_TOLERANCE_PCT) tclsh scripts/checks/rc_fit_input.tcl rdc_track \
		> $(RELEASE_CHECKS)/rc_fit_input_no_metal5.log 2>&1; then \
		echo "rc_fit_input passed a measured fit without Metal5"; exit 1; \
	fi
	grep -E "^rc_fit_input rdc_track: FAIL .*Metal5 resistance only in the input" $(RELEASE_CHECKS)/rc_fit_input_no_metal5.log
