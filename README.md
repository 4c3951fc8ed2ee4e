# DARKHAN-RDC

DARKHAN-RDC is a four-track data detection cluster for a tape drive read chip, on IHP SG13G2 at 133 MHz. Each track equalizes 8-bit samples from the analog front end, recovers timing by interpolation and detects bits with a 16-state noise-predictive Viterbi detector, while asperity and dropout detectors freeze its loops ahead of a defect. The top holds the APB registers, the cross-track defect correlator, four byte streams and a capture engine; `rdc_track` is hardened once and placed four times inside `rdc_cluster`.

<img src="doc/images/rdc_cluster_eco_routed.png" alt="rdc_cluster of release 1.3 after routing" width="240">

**Release 1.3 (commit `81249b5`) is the signed-off release: a fresh-clone `make -k -j3 signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS on all four of its configurations in 1 h 29 min 23 s, and every project check passes but the RC correlation (`doc/release_1_3.rst`, `runs/release_1_3.rst`).** Release 1.4, the same function laid out again on the flow's own RC fit with a planned clock, signs off at both levels but still misses three of its own targets (`doc/release_1_4.rst`). The picture is release 1.3's top; release 1.4's are `doc/images/rdc_cluster_14_routed.png` and `doc/images/rdc_track_14_routed.png`.

## Targets and measured results

Release 1.3 is the ECO's track E1 under release 1.2's top C9, from the release make of `81249b5`; release 1.4 is S13 and C11 (commit `9e6f6b9`, `runs/release_1_4_second_layout.rst`). Setup is at the slow corner with 5% OCV, hold at the fast corner. `runs/README.rst` lists every run.

| Target | Specification | Release 1.3 | Release 1.4 | Status |
|---|---|---|---|---|
| Core clock | 7.5 ns, setup and hold | track +0.206 / +0.034 ns, top +0.745 / +0.081 ns, flat +0.206 / +0.038 ns | track +0.072 / +0.069 ns, top +0.476 / +0.095 ns, flat +0.072 / +0.080 ns | met |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | met |
| Static IR drop | 3% per rail, 1.5% a level | VDD 0.337%, VSS 0.437% (`ir-split`) | VDD 0.312%, VSS 0.401% | met |
| Idle power | at most 15% of full load | 10.23% (`idle-power`), 0 of 88 gated clocks toggle | 8.77%, 0 of 58 toggle | met |
| Workload | 120 Mb/s per track | 120.33 Mb/s (bench) | 120.33 Mb/s | met in simulation |
| ACS recursion, timing loop | 1 cycle, at most 8 | 1 and 6 cycles (`loop-latency`) | 1 and 6 | met |
| Partitions | 52% start, channels at most 25 um | 52.1%, 22.68 um | 52.5%, 22.68 um (`channel-width`) | met |
| RC correlation | 90% of nets within 10%, 1,000 paths within 5% | track 46.4% and 928, top 39.1% and 876 | track 47.5% and 951, top 39.0% and 798 | missed, three attempts |
| Stage margins | cover the drift of every full run | covered (`doc/margins.rst`) | track 0.499 / 0.35 ns and top 1.350 / 1.00 ns at placement | met on 1.3, missed on 1.4 |
| Flat clk arrivals at slow (release 1.4's target) | spread 0.50 ns, latest 4.50 ns | 1.527 ns, 5.764 ns | 0.891 ns, 3.607 ns | spread missed |
| Cells, die | about 79,000 cells, 1,420 x 3,200 um | 122,918 logic cells, 1512.96 x 3840.48 um | the same outline | over the estimate |

The cell estimate assumes 20 um2 a cell; with `EQ_TAPS` at 8, the lowest allowed, each track is still about twice its planned 17,000 cells. The design is neither padded nor cut.

## Building

The project needs OpenROAD, OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit and the sign-off command `signoff`, which is the project's sign-off. `build/` may be a link to a cache folder; each stage is redone when the content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run`): function, coverage and mutant checks, the track through global placement with its checks, and `signoff run --early` on every level of releases 1.3 and 1.4 |
| `make signoff` | releases 1.3 and 1.4 from the sources to GDS, `signoff run` on all six configurations, every project check on each layout, then the hand-off |
| `make r14`, `make signoff-14`, `make r14-checks` | release 1.4 alone, in `build/r14` (`release_1_4.mk`) |
| `make handoff` | release 1.4's views, netlists, SPEF, SDC, set-up, RC fit and margin table, once both of its levels have SIGNOFF PASS (`doc/handoff.rst`) |

## Open items

Every miss stands in `signoff/pending` with its figure and cause.

- RC correlation, missed after three attempts on release 1.3 and again on release 1.4: coupling is known only after detailed routing (`doc/rc_correlation.rst`).
- Release 1.4: the flat clock spread (second of three attempts), its margin table and the top's RC input; its fresh-clone release make has not been run.
- Release 1.3: design review E3 (minor, model only); the acquisition run's gain-ratio bound at read level 0.6; the top's clock tree stage is not bit-repeatable; the flat port offset is one figure for both corners; 9 mutant survivors outside the ECO's logic (`doc/release_1_3.rst`).
