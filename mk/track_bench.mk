# Track testbench at the ports of rdc_track

TRACK_BENCH := build/track_bench
TRACK_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TRACK_BENCH_RUNS := enable dropout_start long_window,seed=1 long_window,seed=2

.PHONY: track-bench ci-track-bench

$(TRACK_BENCH)/obj/bench: tests/rdc_track_tb.sv $(sort $(wildcard rtl/common/*.sv rtl/track/*.sv)) scripts/checks/idle_clock_gates.v
	mkdir -p $(TRACK_BENCH)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
		--top-module rdc_track_tb -Mdir $(TRACK_BENCH)/obj -o bench \
		$(TRACK_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(TRACK_BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(TRACK_BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		scripts/checks/idle_clock_gates.v $(sort $(wildcard rtl/common/*.sv rtl/track/*.sv)) tests/rdc_track_tb.sv \
		> $(TRACK_BENCH)/build.log 2>&1 || { tail -20 $(TRACK_BENCH)/build.log; exit 1; }

# Every run must end on BENCH PASS
track-bench: $(TRACK_BENCH)/obj/bench
	status=0; \
	for run in $(TRACK_BENCH_RUNS); do \
		$(TRACK_BENCH)/obj/bench $$(echo "+test=$$run" | sed 's/,/ +/g') > $(TRACK_BENCH)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(TRACK_BENCH)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
