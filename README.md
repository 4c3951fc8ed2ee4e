# DARKHAN-RDC

DARKHAN-RDC is a four-track data detection cluster for a tape drive read chip, on IHP SG13G2 at 133 MHz. Each track equalizes 8-bit samples from the analog front end, recovers timing by interpolation and detects bits with a 16-state noise-predictive Viterbi detector, while asperity and dropout detectors freeze its loops ahead of a defect. The top holds the APB registers, the cross-track defect correlator, four byte streams and a capture engine; `rdc_track` is hardened once and placed four times inside `rdc_cluster`.

<img src="doc/images/rdc_cluster_14_routed.png" alt="rdc_cluster of release 1.4 after routing" width="240">

**Release 1.4 is the release that ships: release 1.3's function with seven mends (`runs/release_1_4_mends.rst`, `runs/acquisition_mend.rst`), laid out again at both levels as runs S15 and C13 (commit `68e5b22`). Both levels give SIGNOFF PASS (`doc/release_1_4.rst`), but the design is not signed off: three of release 1.4's own targets (the flat clock spread, the margin table over its runs and full-load power) and the RC correlation are still missed, each listed in `signoff/pending`.** A fresh-clone `make -k -j3 signoff SIGNOFF_FLAGS=--release` of commit `3fa7312` rebuilt both levels to the same layout (each level's DEF equal to that of S15 and C13), gave SIGNOFF PASS at both levels under the release bars with the recorded figures, and wrote the hand-off, in 1 h 52 min 55 s; its project checks failed only on the listed misses. The seventh mend holds the equalizer's taps while a track acquires the preamble tone; before it, the track could read unerased errors in the first data bits after the tone. S14 and C12 (commit `e3dae03`) are the last layout without it. Release 1.3 (commit `81249b5`) was signed off by a fresh-clone release make; its layout and routed ECO now build only at commit `96c0335`. The picture is release 1.4's top; its track is `doc/images/rdc_track_14_routed.png`.

## Targets and measured results

Release 1.4 is S15 and C13 from the work folder's build at commit `68e5b22`; release 1.3 is the ECO's track E1 under release 1.2's top C9, from the release make of `81249b5`. Setup is at the slow corner with 5% OCV, hold at the fast corner. `runs/README.rst` lists every run.

| Target | Specification | Release 1.4 | Release 1.3 | Status |
|---|---|---|---|---|
| Core clock | 7.5 ns, setup and hold | track +0.147 / +0.064 ns, top +0.337 / +0.092 ns, flat +0.147 / +0.073 ns | track +0.206 / +0.034 ns, top +0.745 / +0.081 ns, flat +0.206 / +0.038 ns | met |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | met |
| Static IR drop | 3% per rail, 1.5% a level | VDD 0.334%, VSS 0.389% (`ir-split`) | VDD 0.337%, VSS 0.437% | met |
| Idle power | at most 15% of full load | 9.26% (`idle-power`), 0 of 66 gated clocks toggle | 10.23%, 0 of 88 toggle | met |
| Workload | 120 Mb/s per track | 120.33 Mb/s (bench) | 120.33 Mb/s | met in simulation |
| ACS recursion, timing loop | 1 cycle, at most 8 | 1 and 6 cycles (`loop-latency`) | 1 and 6 | met |
| Partitions | 52% start, channels at most 25 um | 52.7%, 22.68 um (`channel-width`) | 52.1%, 22.68 um | met |
| RC correlation | 90% of nets within 10%, 1,000 paths within 5% | track 47.6% and 908, top 38.7% and 849 | track 46.4% and 928, top 39.1% and 876 | missed, three attempts |
| Stage margins | cover the drift of every full run | C13 covered; S15 but for its placement (0.517 against 0.35 ns) and clock tree (0.385 against 0.30 ns); over every run of release 1.4 the table fails | covered (`doc/margins.rst`) | missed on 1.4 |
| Flat clk arrivals at slow (release 1.4's target) | spread 0.50 ns, latest 4.50 ns | 0.667 ns, 3.550 ns | 1.527 ns, 5.764 ns | spread missed |
| Full-load power (release 1.4's target) | at most release 1.3's 242.902 mW | 244.516 mW | 242.902 mW | missed by 1.614 mW |
| Cells, die | about 79,000 cells, 1,420 x 3,200 um | 122,828 logic cells (`all_levels_cells`), 1512.96 x 3840.48 um | 122,918 logic cells, the same outline | over the estimate |

The cell estimate assumes 20 um2 a cell; with `EQ_TAPS` at 8, the lowest allowed, each track is still about twice its planned 17,000 cells. The design is neither padded nor cut.

## Building

The project needs OpenROAD, OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit and the sign-off command `signoff`, which is the project's sign-off. `build/` may be a link to a cache folder; each stage is redone when the content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks on release 1.4's configurations of both levels, the track testbench (`make track-bench`), the track through global placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | release 1.4 from the sources to GDS in `build/r14`, `signoff run` on both levels, every project check and release 1.4's target checks, then the hand-off |
| `make r14`, `make signoff-14`, `make r14-checks` | those parts alone (`release_1_4.mk`) |
| `make handoff` | release 1.4's views, netlists, SPEF, SDC, set-up, RC fit and margin table, once both of its levels have SIGNOFF PASS (`doc/handoff.rst`) |

## Open items

Every miss stands in `signoff/pending` with its figure and cause.

- RC correlation, missed after three attempts: coupling is known only after detailed routing (`doc/rc_correlation.rst`).
- Release 1.4's own targets: the flat clock spread (second of three attempts), the margin table over its runs, and full-load power, 1.614 mW over release 1.3's. The RC inputs are within 5% of the fits of S15 and C13 (`rc-fit-input`).
- Mutants that no test at the ports reaches: track 14, 20, 25 and 98, top 7, 18 and 23, each with its reason in `doc/release_1_4.rst`.
- Weaknesses of the mends' tests, two BASELINE moves on data at 25 LSB in the probe's runs after the seventh mend, each from one slicer error of exactly 32, whose cause was not traced further, and a tone after acquisition that still updates the taps in its first 15 bits, which no test runs (`runs/acquisition_mend.rst`), design review E3 (minor, model only), the top's clock tree stage that is not bit-repeatable and the flat port offset that is one figure for both corners (`doc/release_1_4.rst`).
