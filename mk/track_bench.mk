# Track testbench at the ports of rdc_track

TRACK_BENCH := build/track_bench
TRACK_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TRACK_BENCH_SOURCES := tests/rdc_track_tb.sv $(sort $(wildcard rtl/common/*.sv rtl/track/*.sv)) scripts/checks/idle_clock_gates.v
TRACK_BENCH_RUNS := enable dropout_start long_window,seed=1 long_window,seed=2
TRACK_BENCH_JOBS ?= 6

# Acquisition runs as EQ_TAPS:corner:seed, TRACK_BENCH_TONES tones each. The
# corners low (25 LSB, +-6 LSB, +0.90% to +1.00%) and high (60 LSB, -6 LSB,
# +0.70% to +0.80%) get the most tones, range draws over the whole
# acquisition range, and cases runs four fixed settings at the corners. A
# seed gives the same tones at every EQ_TAPS.
TRACK_BENCH_TONES ?= 1000
TRACK_BENCH_ACQUISITION := \
	$(foreach seed,1 2 3 4 5 6,14:low:$(seed) 14:high:$(seed)) \
	$(foreach taps,11 8,$(foreach seed,1 2 3,$(taps):low:$(seed) $(taps):high:$(seed))) \
	14:range:1 14:range:2 14:range:3 $(foreach taps,11 8,$(taps):range:1 $(taps):range:2) \
	14:cases:1

.PHONY: track-bench ci-track-bench

# One bench for each EQ_TAPS, the default build at 8. Each build takes two
# jobs, so that the three builds side by side stay within six.
define track_bench_build
	mkdir -p $(dir $@)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
		--top-module rdc_track_tb $(1) -Mdir $(dir $@) -o bench \
		$(TRACK_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(TRACK_BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(TRACK_BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		scripts/checks/idle_clock_gates.v $(sort $(wildcard rtl/common/*.sv rtl/track/*.sv)) tests/rdc_track_tb.sv \
		> $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }
endef

$(TRACK_BENCH)/obj/bench: $(TRACK_BENCH_SOURCES)
	$(call track_bench_build,)

$(TRACK_BENCH)/obj_taps%/bench: $(TRACK_BENCH_SOURCES)
	$(call track_bench_build,-GEQ_TAPS=$*)

# Every run must end on BENCH PASS. The runs go TRACK_BENCH_JOBS at a time,
# the long ones first, each line of the list being a log name, a bench and
# its plusargs. The summary gives for each EQ_TAPS the tones, the failed
# ones and the largest |BASELINE - dc| read near a tone's end.
track-bench: $(TRACK_BENCH)/obj/bench $(TRACK_BENCH)/obj_taps11/bench $(TRACK_BENCH)/obj_taps14/bench
	rm -rf $(TRACK_BENCH)/runs
	mkdir -p $(TRACK_BENCH)/runs
	{ \
		for run in $(TRACK_BENCH_ACQUISITION); do \
			IFS=: read -r taps corner seed <<< "$$run"; \
			bench=obj_taps$$taps/bench; \
			[ $$taps -eq 8 ] && bench=obj/bench; \
			echo "acquisition_t$${taps}_$${corner}_$$seed $$bench +test=acquisition +corner=$$corner +seed=$$seed +tones=$(TRACK_BENCH_TONES)"; \
		done; \
		for run in $(TRACK_BENCH_RUNS); do \
			echo "$$(echo $$run | tr ',=' '__') obj/bench $$(echo +test=$$run | sed 's/,/ +/g')"; \
		done; \
	} > $(TRACK_BENCH)/runs/list.txt
	xargs -P $(TRACK_BENCH_JOBS) -L 1 sh -c 'name=$$0; bench=$$1; shift; \
		$(TRACK_BENCH)/$$bench "$$@" > $(TRACK_BENCH)/runs/$$name.log 2>&1 || true' < $(TRACK_BENCH)/runs/list.txt
	status=0; \
	while read -r name _; do \
		last=$$(grep -v '^- ' $(TRACK_BENCH)/runs/$$name.log | tail -1); \
		echo "$$name: $$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(TRACK_BENCH)/runs/list.txt; \
	grep -h '^TONE FAIL' $(TRACK_BENCH)/runs/acquisition_*.log | sed 's/; GAIN .*//'; \
	for taps in 14 11 8; do \
		cat $(TRACK_BENCH)/runs/acquisition_t$${taps}_*.log | awk -v taps=$$taps \
			'/^ACQUISITION / { for (i = 2; i < NF; i++) { \
				if ($$i == "tones,") tones += $$(i - 1); \
				if ($$i == "failed,") failed += $$(i - 1); \
				if ($$i == "dc|" && $$(i + 1) + 0 > largest) largest = $$(i + 1) + 0 } } \
			END { printf "acquisition at EQ_TAPS %d: %d tones, %d failed, largest |BASELINE - dc| %.4f LSB\n", taps, tones, failed, largest }'; \
	done; \
	exit $$status
