# DARKHAN-RDC

DARKHAN-RDC is a four-track data detection cluster for a tape drive read chip, on IHP SG13G2 at 133 MHz. Each track takes 8-bit samples from the analog front end, equalizes them, recovers timing by interpolation and detects bits with a 16-state noise-predictive Viterbi detector. Asperity and dropout detectors watch the samples ahead of a look-ahead delay, so the loops freeze before a defect arrives and the bits read through it are marked as erasures. The top holds the APB registers, the cross-track defect correlator, four byte streams and a capture engine. `rdc_track` is hardened once and placed four times inside `rdc_cluster`.

<img src="doc/images/rdc_cluster_eco_routed.png" alt="rdc_cluster of release 1.3 after routing" width="240">

The picture is the routed top of release 1.3, C9 with the ECO's tracks: the four tracks in a column, the capture SRAMs in the north band, the top's logic in the east column, and the clock trunk along the channel between tracks 1 and 2. `doc/images/rdc_track_eco_routed.png` is the ECO's track (E1), and `doc/images/rdc_cluster_routed.png` and `doc/images/rdc_track_routed.png` are release 1.2's C9 and S10. All are drawn by `scripts/gds_image.py` from the final GDS; sign-off of release 1.2 compares its two pictures with the ones each build draws. The ECO's two were copied from build/eco/build by hand at commit `8a6e748`, and the release make of commit `81249b5` drew them again equal to the byte.

**Release 1.3 is commit `81249b5`. `make -k -j3 signoff SIGNOFF_FLAGS=--release` on a fresh clone of it, into an empty build folder, gave SIGNOFF PASS under the release bars on all four configurations (release 1.2's track and top, and both levels of the ECO) in 1 h 29 min 23 s, and every project check passes on both layouts except the RC correlation, which is missed after three recorded attempts. The design is not fully signed off for that reason alone.** Release 1.3 is a functional ECO on the layout of release 1.2 (`doc/eco.rst`, `doc/release_1_3.rst`). During acquisition on the preamble tone the track's phase detector takes the sign of each sample as its decision, so that no track holds the tone half a bit off (design review W8, E1 and E2). The top's netlist and layout are unchanged. `make eco` applies `eco/acquisition.patch` to a copy of the sources and runs the ECO's stages on the released track database, as make rebuilds it (run E1, `runs/eco_track.rst`). It was first made at commit `391022e` on the build folder of the release 1.2 confirmation below and signed off at commit `8a6e748`. The release make of `81249b5` (`runs/release_1_3.rst`) made it again from the sources and gave the same figures to the last recorded digit: `signoff run signoff/rdc_track_eco.toml --release` SIGNOFF PASS on the track (31 checks) and `signoff run signoff/rdc_cluster_eco.toml --release` SIGNOFF PASS on the top against the ECO's track (32 checks), frozen tables and goals included. The ECO added 241 cells to the track and removed 120, moved and resized no released cell, and routed 576 nets again. The probe's ten failing cases fail on release 1.2 and pass on 1.3, and its sweep of 569 runs gives no half-bit lock and no failure on 1.3 (`runs/eco_acquisition.rst`).

Release 1.2 (runs S10 and C9, `doc/release_1_2.rst`) stays buildable from `rtl/` and `tb/`, and `make signoff` builds and signs it off before the ECO. Its own configurations still give SIGNOFF PASS under the release bars in the release make of `81249b5` (31 and 32 checks). Its layout is the make of commit `9b152c5` from a clean clone, and `make -k -j3 signoff SIGNOFF_FLAGS=--release` from a clean clone of commit `1f527ee` into an empty build folder gave SIGNOFF PASS at both levels in 78 min 14 s. `doc/release_1_1.rst` and `doc/release_1_0.rst` are the notes of the earlier releases.

## Targets and measured results

Figures are from the runs named in each row. E1 is the ECO of release 1.3 on the track, and the top is C9, unchanged, signed off against E1's views; their figures come from the release make of commit `81249b5` from a fresh clone (`runs/release_1_3.rst`), the release runs and the project's checks on the ECO's layout (`make eco-checks`), and equal those of the first release runs at commit `8a6e748`. S10 (`rdc_track`, equal to S9 and S8) and C9 are the release 1.2 layout, the make of commit `9b152c5` from a clean clone into an empty build folder. Setup is at the slow corner (1.08 V, 125 C, 1.12 times the extracted capacitance) with 5% OCV and 225 ps setup uncertainty, hold at the fast corner (0.88 times the capacitance), unless stated. `runs/README.rst` lists every run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, track | 7.5 ns | sign-off setup +0.206 ns at slow, +2.322 at typical, +3.148 at fast in `func`; `shift` +25.837 ns (run E1; release 1.2: +0.438 ns at slow) | met |
| Hold, track | 50 ps uncertainty | +0.034 ns at fast, +0.089 at typical, +0.176 at slow, both modes (run E1) | met |
| Core clock and hold, top | 7.5 ns, 20 ns APB | sign-off setup +0.745 ns at slow, +1.637 at typical, +2.110 at fast in `func`, +8.051 in `shift`; hold +0.081 ns at fast, +0.146 at typical, +0.246 at slow (C9 on E1's views) | met |
| Flat timing across both levels | as above | flat timing on sign-off's netlists and SPEF of E1 and C9: setup +0.206 ns at slow, hold +0.176 ns at slow and +0.038 ns at fast, each inside a track; crossings between the levels +1.056 ns setup, +0.291 ns and +0.080 ns hold; port budgets count from the mean arrival of every register including the tracks' | met |
| DRC and LVS, track | no violation | DRC 0, LVS clean, router violations 0, antennas clean (run E1) | met |
| DRC and LVS, top | no violation | DRC 0, LVS clean with the track taken as E1's signed-off run, router violations 0, antennas clean (C9 on E1) | met |
| Static IR drop | 3% per rail, 1.5% per level | sign-off 0.123% on the track and 0.258% on the top (E1 and C9), each fed over its own pins. `ir-split` with the kit's layer resistances, each track fed where the top's TopMetal2 crosses its pins and the top at its strap ends: VDD 0.127% + 0.210% = 0.337%, VSS 0.127% + 0.310% = 0.437% (E1 and C9) | met |
| Power grid of the partition | Metal5 and TopMetal1 | Metal5 straps over the cells on rails of their own net, 1.0 um every 22.68 um per net, with rail stacks every 10.08 um, and over the SRAMs; TopMetal1 straps 2.2 um every 75.6 um (`runs/metal5_grid.rst`) | met |
| Idle power | at most 15% of full load | 24.66 mW with every track idle, 10.23% of the 241.03 mW of full load, standard cells at the typical corner (`idle-power`, E1 and C9); none of the 88 gated clocks of a disabled track toggles (`idle-clocks`) | met |
| Sustained workload | 120 Mb/s per track | 120.33 Mb/s (`bench_track_mbps` of E1's release run) | met in RTL simulation |
| ACS recursion | one cycle | 1 cycle (`make loop-latency`, and an RTL assertion) | met |
| Timing loop | at most 8 cycles | 6 cycles on the patched RTL (`loop-latency`, and an RTL assertion) | met |
| Preamble acquisition | no half-bit lock on the tone | 0 half-bit locks and 0 failures in the probe's 569 runs on 1.3 (release 1.2: 149 locks in 329 runs at +0.3%, 10 failures); the 10 failing cases fail on 1.2 and pass on 1.3 (`runs/eco_acquisition.rst`) | met in RTL simulation |
| Track start utilization | 52% | 52.1% in each of the four instances (`make channel-width`) | met |
| Channels between tracks | at most 25 um | 22.68 um (`make channel-width`) | met |
| Outline at RTL freeze | track 1272.00 x 839.16 um, top 1512.96 x 3840.48 um | die_area_um2 1,067,411.5 and 5,810,492.6 (runs S10 and C9) | met |
| RC correlation | 90% of nets above 10 fF within 10%; 1,000 worst paths within 5% | per-layer fit of the release 1.2 layout: track 46.7% of nets and 967 of 1,000 paths, top 39.1% and 876 (`make rc-correlation`, S10 and C9); on the ECO's layout the same fits give track 46.4% and 928, top 39.1% and 876 (E1 and C9); best attempt, with a density term: track 52.6% and 982, top 45.5% and 941 (S5 and C4) | missed, after three attempts |
| Stage margins | cover the drift to extracted sign-off on every full run | track: place 0.35 against 0.273 ns, clock tree 0.30 against 0.145 ns, global route 0.15 against -0.130 ns (worst of S5 and S7, which S8 to S10 repeat); top: place 2.00 against 1.775 ns, clock tree 1.20 against 1.031 ns, global route 0.60 against 0.503 ns (worst of C4, C7, C8, C9 and the trials C8a and C8b); C9 itself drifted 1.261, 0.475 and 0.144 ns, again in the release make of `81249b5`, and 0.474 ns at the clock tree in the make of `51fdc7a` before it (`doc/margins.rst`) | met |
| Cell count | about 79,000 with ten SRAMs | 122,918 logic cells in all levels (sign-off's `all_levels_cells`, C9 on E1: 4 x 29,509 + 4,882); 153,316 placed cells with buffers, ties, clock trees and antenna diodes (4 x 34,873 + 13,824) | over the estimate, see below |
| Die | about 1,420 x 3,200 um | 1512.96 x 3840.48 um (5.81 mm2) | larger, from the track size and a 200 um east column |
| Track outline | about 1,260 x 680 um at 52% | 1272.00 x 839.16 um | larger, from the cell area |

The cell estimates assume 20 um2 a cell. With `EQ_TAPS` set to 8, the lowest the architects allow, each track is still about twice the planned 17,000 cells, mostly in the equalizer, the Viterbi detector and the interpolator. The multipliers already use truncated Booth products. The design is not padded and no function was cut, so the estimate is simply off at this level.

## RTL freeze

The RTL was frozen at commit `01c0892` and has changed three times since, each time for a failing run or test:

- commit `5b8cb77`: every track's capture sources pass a register stage in the east column (`capture_stage`), as design review R8 provides for a path between the east column and the north band that misses. Track 3's `cap_data` missed setup by 0.561 ns in run C1.
- commit `8509241`: the track's three RTL assertions start from the first reset. At the top the tracks run as RTL from random starts, and the timing loop's assertion fired before any reset (run C1b). Simulation only; the logic is unchanged.
- commit `2337f85`: the APB bridge holds a new request until its `clk` half is seen free (design review W1). A `presetn` of the minimum length with `clk` stopped handed the old response to the next access in the new `test=resets` case of commit `ae16a62`, which failed before the fix and passes after it.

## Using the repository

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit, and the sign-off command `signoff`, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it on a clean clone and counts the steps that passed): `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --only lock,design,bench` on both ECO configurations, the track through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), the floorplan check and its bad-input test, and `signoff run --early` on both levels |
| `make signoff` | release 1.2 of both levels from the sources to GDS, then the ECO of release 1.3 on its databases (`make eco`), `signoff run` on all four configurations, every project check below on release 1.2 and again on the ECO's layout (`make eco-checks`), and the hand-off; each part names the builds it reads, so `-j` may be given |
| `make eco` | the functional ECO (`doc/eco.rst`): the patches in `eco/` applied to a copy in `build/eco/src`, its synthesis, the ECO stages on the released track database, and the views of both levels in `build/eco/build/` |
| `make handoff` | `build/handoff/`: each level's GDS, LEF, Liberty, netlist with and without supply pins, SPEF at each corner and SDC of each mode, of the ECO's layout, which is the one that ships, and the set-up's cell lists, RC fit, correlation report and margin table of this build (`doc/handoff.rst`) |
| `make views-track views-cluster` | hand-off views of each level: LEF, Liberty at slow, typical and fast (one corner a session), GDS, netlist, SPEF and SDC |
| `make clean` | removes the build |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes. Stages: synthesis (ORFS), floorplan, power grid, global placement with scan stitching, detailed placement, clock tree with setup and hold repair, global route with repair and antenna diodes, detailed route, routed ECO on extracted parasitics, finish (netlist, SPEF, timing) and GDS through KLayout.

Project checks, each with a bad-input test that must fail:

| Target | Checks |
|---|---|
| `scan-flush` | a pattern through every chain of both levels, on the final netlists |
| `reset-x-check` | four-state Icarus run, no control output unknown after reset |
| `loop-latency` | ACS recursion and timing loop latencies |
| `channel-width` | channels between tracks and each track's start utilization |
| `ir-split` | static drop of each level and their sum |
| `idle-power` | standard-cell power with every track idle against full load |
| `idle-clocks` | no gated clock of a disabled track toggles in the idle run, on the final netlists |
| `flat-timing`, `clock-report` | timing across both levels, skew and insertion delay per level and flat |
| `rc-fit`, `rc-correlation`, `margin-table` | RC fit of each level against OpenRCX and its correlation, and stage margins against the drift of both levels, with the table of every full run's drift (`flow/stage_drift.txt`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.2, `common/` wrappers for SRAMs, clock gates and synchronizers, `track/` and `top/` |
| `eco/` | the functional ECO of release 1.3: the patch to `rtl/` and `tb/`, its make rules and its stages |
| `tb/` | cluster testbench, reference model and channel generator |
| `flow/` | ORFS synthesis configuration, SDC by level and mode, and the team's own OpenROAD stages |
| `scripts/` | technology set-up, stamps, GDS, pictures, and the project checks in `checks/` |
| `mk/` | make rules of the project checks |
| `signoff/` | sign-off configurations (release 1.2 and the ECO of each level), the locked limits and the pending list |
| `doc/` | specification (with floorplan and clocking as built), interface, design review, integration notes for the chip team, hand-off, stage margins, RC correlation, release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every miss stands in `signoff/pending` with its figure and cause.

- RC correlation, missed after three attempts (`doc/rc_correlation.rst`, `runs/rc_attempt2.rst`, `runs/rc_attempt3.rst`). On the release layout (S10 and C9) the per-layer and via fit of each level (`scripts/checks/rc_fit_rdc_track.tcl` and `scripts/checks/rc_fit_rdc_cluster.tcl`, written by `make rc-fit`) places 46.7% of the track's nets above 10 fF within 10% of OpenRCX and 967 of its 1,000 worst paths within 5% (top 39.1% and 876 on C9). A coupling term on the global routes' density reached 52.6% and 982 on S5 (top 45.5% and 941 on C4), but OpenROAD's estimator cannot take such a term. The fits are not used by the flow, which keeps the platform's values scaled to sign-off's corner RC. Moving the flow to the per-layer fit needs a full rebuild and a new closure of both levels, and that is open. What limits the correlation is coupling to adjacent tracks, which is known only after detailed routing: per-layer values on the detailed route's exact lengths reach 51% of the track's nets.
- The flat hold miss of release 1.1 is closed (`runs/flat_port_budget.rst`). The top's flow now counts its port budgets from the flat mean arrival, which it computes from the arrival files beside the track's views. That offset is one figure for both corners, because an SDC delay has no corner, so the fast corner is held to the slow corner's offset. The views take the slew that C8's tree delivered at `u_track0/clk` (0.20 ns at slow, 0.13 ns at fast). C9's tree delivers less, so the views' hold constraints err on the safe side, by about 0.06 ns inside the tracks at slow (`doc/integration.rst`).
- Mutant survivors on the ECO's release runs in the release make of `81249b5`: 5 at the top (27 of 30 draws and 18 of 20 control draws caught: 7, 18, 23, 99, 110) and 4 at the track (27 of 30 and 19 of 20: 14, 20, 25, 97). They are the same mutations that survive release 1.2's runs in the same make, where they are numbered 7, 18, 23, 98, 109 and 14, 19, 25, 95 (`runs/mutants_fourth.rst`). None is in the ECO's logic, and none of them changes what the specification lets a port show. The two clock gates held open change only power. The bench may not probe inside the design, so they are checked on the netlists by `make idle-clocks`, which is not part of the mutant score.
- The track is about twice its planned size, and the die about 30% over its planned area. The plan's 100 um east column gave 25,987 global-route overflows at the top, so it is 200 um wide here.
- The top's clock tree stage does not write the same database twice: its last command, `optimize_mirroring`, flips a few trunk buffers differently from run to run. The routed databases of two makes were identical by checksum, and the drift it measures moved by 0.001 ns (0.474 against C9's 0.475 ns). The margin table takes a drift within 0.002 ns of a committed row as that run, and `make margin-table-bad` checks that rows 0.003 ns off are not taken.
- The half-bit lock of release 1.2 (`runs/acquisition_after_reset.rst`) is fixed by release 1.3. Design review E3 stays open: the sign rule still acts on the first two data bits after each tone, which triples the small phase step there in the model (minor, no bench run fails on it).
- The top draw's mutant in the new logic (the older sign of `u_track0` never updated, mutant 98) survived the first release runs at `8a6e748`. The design files' twelfth run is now the acquisition run at seed 3 with track 0 at +1% and read level 0.8, which fails on release 1.2 and catches it (release make of `81249b5`).
- The acquisition run fails at a read level of 0.6 on release 1.3 as well, where the workload run passes at that level, on its gain-ratio limit alone, which was chosen at the bench's own level: in a probe of five runs at 0.6 the patched loop holds the tone at the correct phase with 0 errors of 2,000 after it, and the gain ratios are 0.84 to 0.87 against the limit's 0.86 (release 1.2: half a bit off in all five, ratios 0.71 to 0.72; `runs/release_1_3.rst`).
- The stricter antenna deck of `signoff help closing` (the kit's antenna deck with diodes on a higher metal not counted), run by hand on the top's GDS of C9 in 12.7 minutes, reports no violation, and none on the hand-off GDS of release 1.3 (C9 with E1's tracks) in 10 min 5 s (`runs/release_1_3.rst`). On C8 it had reported two nets into the capture SRAMs at cumulative ratios of 222.7 and 202.2 against 200, and on C7 none. The kit's own deck, which sign-off runs, passes on every run. It is a probe without a bad-input test, not a sign-off, and no diode was added for it.
- The static drop split of `make ir-split` rose from 0.733% (VDD) and 0.963% (VSS) on S5 and C4 to 1.146% and 1.307% on S8 and C7. The check read the estimation resistances that the flow saves into the database, ten times the kit's on Metal1, and the drop model joins the pin fingers of cells in adjacent rows through slivers of a few nanometres. With the kit's resistances the split reads 0.306% and 0.367% on S5 and C4 and 0.342% and 0.359% on S8 and C7 (`runs/ir_split_rise.rst`). The slivers stay in the model and keep the figure pessimistic. On the release layout (S10 and C9) the fixed check reads VDD 0.127% + 0.210% = 0.337%, VSS 0.127% + 0.310% = 0.437%.
- Under `make -j signoff` a check that reads a failed part's output is not run, and `make` names it as not remade. The release run used `-j3`.
