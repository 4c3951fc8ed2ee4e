# DARKHAN-RDC

DARKHAN-RDC is a four-track data detection cluster for a tape drive read chip, on IHP SG13G2 at 133 MHz. Each track takes 8-bit samples from the analog front end, equalizes them, recovers timing by interpolation and detects bits with a 16-state noise-predictive Viterbi detector. Asperity and dropout detectors watch the samples ahead of a look-ahead delay, so the loops freeze before a defect arrives and the bits read through it are marked as erasures. The top holds the APB registers, the cross-track defect correlator, four byte streams and a capture engine. `rdc_track` is hardened once and placed four times inside `rdc_cluster`.

<img src="doc/images/rdc_cluster_routed.png" alt="rdc_cluster after routing" width="240">

The picture is the routed top of run C8: the four tracks in a column, the capture SRAMs in the north band, the top's logic in the east column, and the clock trunk along the channel between tracks 1 and 2. `doc/images/rdc_track_routed.png` is the routed track of run S9, which is the layout of S8 to the byte. Both are drawn by `scripts/gds_image.py` from the final GDS, and sign-off compares the committed pictures with the ones each build draws.

**Release 1.1. Both levels give SIGNOFF PASS under the release bars, but the design is not fully signed off, because two project checks are missed: the RC correlation, after three recorded attempts, and flat hold at the slow corner on five output ports of the top (-0.049 ns).** The layout is that of runs S9 (track) and C8 (top), the make of commit `75b3bba` from a clean clone into an empty build folder. C8 closes the top's stage margins at their cause (`runs/top_margins.rst`). The next commits add that build's records, the bench of the fourth mutant round and these documents, and change no input of a flow stage. At commit `f2ac1f3`, `make -j3 signoff SIGNOFF_FLAGS=--release` on the same build redid no flow stage and gave SIGNOFF PASS on `rdc_track` (31 checks) and on `rdc_cluster` (32 checks), in modes `func` and `shift` at the slow, typical and fast corners, goals included, in 29 min 34 s. Every project check passed there except `rc-correlation` and `flat-timing`. No fresh-clone confirmation was run for this release. `doc/release_1_1.rst` is the release note, and `doc/release_1_0.rst` the note of release 1.0.

## Targets and measured results

Figures are from the runs named in each row: S9 (`rdc_track`, equal to S8) and C8 (`rdc_cluster`), the make of commit `75b3bba` from a clean clone into an empty build folder, and the release run on that build. Setup is at the slow corner (1.08 V, 125 C, 1.12 times the extracted capacitance) with 5% OCV and 225 ps setup uncertainty, hold at the fast corner (0.88 times the capacitance), unless stated. `runs/README.rst` lists every run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, track | 7.5 ns | sign-off setup +0.438 ns at slow, +2.326 at typical, +3.151 at fast in `func`; `shift` +25.842 ns (runs S8 and S9) | met |
| Hold, track | 50 ps uncertainty | +0.032 ns at fast, +0.084 at typical, +0.170 at slow, both modes (runs S8 and S9) | met |
| Core clock and hold, top | 7.5 ns, 20 ns APB | sign-off setup +0.615 ns at slow, +1.752 at typical, +2.196 at fast in `func`, +7.946 in `shift`; hold +0.086 ns at fast, +0.144 at typical, +0.249 at slow (run C8) | met |
| Flat timing across both levels | as above | `make flat-timing` on the final netlists and SPEF of S9 and C8: setup +0.438 ns at slow (inside a track), hold +0.002 ns at fast (a register bus bit into `u_track0`), hold -0.049 ns at slow on five output ports (`out_data_0[0]`, `[1]`, `[6]`, `out_valid_0`, `out_data_2[7]`), whose zero minimum output delay counts from the mean arrival of every register including the tracks'; flat clk insertion 4.160 to 5.602 ns at slow and 1.861 to 2.496 ns at fast (`make clock-report`) | missed at slow hold, see open items |
| DRC and LVS, track | no violation | DRC 0, LVS clean, router violations 0, antennas clean (runs S8 and S9) | met |
| DRC and LVS, top | no violation | DRC 0, LVS clean with the track taken as its signed-off run, router violations 0, antennas clean (run C8) | met |
| Static IR drop | 3% per rail, 1.5% per level | sign-off 0.123% on the track and 0.197% on the top (run C8), each fed over its own pins. `make ir-split` with the kit's layer resistances, each track fed where the top's TopMetal2 crosses its pins and the top at its strap ends: VDD 0.127% + 0.193% = 0.320%, VSS 0.127% + 0.244% = 0.371% (S9 and C8) | met |
| Power grid of the partition | Metal5 and TopMetal1 | Metal5 straps over the cells on rails of their own net, 1.0 um every 22.68 um per net, with rail stacks every 10.08 um, and over the SRAMs; TopMetal1 straps 2.2 um every 75.6 um (`runs/metal5_grid.rst`) | met |
| Idle power | at most 15% of full load | 24.81 mW with every track idle, 10.32% of the 240.36 mW of full load, standard cells at the typical corner (`make idle-power`, S9 and C8); no gated clock of a disabled track toggles (`make idle-clocks`) | met |
| Sustained workload | 120 Mb/s per track | 120.33 Mb/s (`bench_track_mbps` of the release run) | met in RTL simulation |
| ACS recursion | one cycle | 1 cycle (`make loop-latency`, and an RTL assertion) | met |
| Timing loop | at most 8 cycles | 6 cycles (`make loop-latency`, and an RTL assertion) | met |
| Track start utilization | 52% | 52.1% in each of the four instances (`make channel-width`) | met |
| Channels between tracks | at most 25 um | 22.68 um (`make channel-width`) | met |
| Outline at RTL freeze | track 1272.00 x 839.16 um, top 1512.96 x 3840.48 um | die_area_um2 1,067,411.5 and 5,810,492.6 (runs S9 and C8) | met |
| RC correlation | 90% of nets above 10 fF within 10%; 1,000 worst paths within 5% | per-layer fit on the release layout: track 46.7% of nets and 967 of 1,000 paths, top 37.3% and 859 (`make rc-correlation`, S9 and C8); best attempt, with a density term: track 52.6% and 982, top 45.5% and 941 (S5 and C4) | missed, after three attempts |
| Stage margins | cover the drift to extracted sign-off on every full run | track: place 0.35 against 0.273 ns, clock tree 0.30 against 0.145 ns, global route 0.15 against -0.130 ns (worst of S5 and S7, which S8 and S9 repeat); top: place 2.00 against 1.775 ns, clock tree 1.20 against 1.031 ns, global route 0.60 against 0.503 ns (worst of C4, C7 and the trials C8a and C8b); C8 itself drifted 1.119, 0.451 and 0.182 ns (`doc/margins.rst`) | met |
| Cell count | about 79,000 with ten SRAMs | 120,994 logic cells in all levels (sign-off's `all_levels_cells`, run C8: 4 x 29,028 + 4,882); 152,448 placed cells with buffers, ties, clock trees and antenna diodes (4 x 34,752 + 13,440) | over the estimate, see below |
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
| `make ci` | the test command (`.ci/run` calls it on a clean clone): `signoff run --only lock,design,bench,coverage,mutants` on both levels, the track through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), the floorplan check and its bad-input test, and `signoff run --early` on both levels |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, every project check below and the hand-off; each part names the builds it reads, so `-j` may be given |
| `make handoff` | `build/handoff/`: each level's GDS, LEF, Liberty, netlist with and without supply pins, SPEF at each corner and SDC of each mode, and the set-up's cell lists, RC fit, correlation report and margin table of this build (`doc/handoff.rst`) |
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
| `rtl/` | SystemVerilog, `common/` wrappers for SRAMs, clock gates and synchronizers, `track/` and `top/` |
| `tb/` | cluster testbench, reference model and channel generator |
| `flow/` | ORFS synthesis configuration, SDC by level and mode, and the team's own OpenROAD stages |
| `scripts/` | technology set-up, stamps, GDS, pictures, and the project checks in `checks/` |
| `mk/` | make rules of the project checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification (with floorplan and clocking as built), interface, design review, integration notes for the chip team, hand-off, stage margins, RC correlation, release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every miss stands in `signoff/pending` with its figure and cause.

- RC correlation, missed after three attempts (`doc/rc_correlation.rst`, `runs/rc_attempt2.rst`, `runs/rc_attempt3.rst`). On the release layout (S9 and C8) the per-layer and via fit of each level (`scripts/checks/rc_fit_rdc_track.tcl` and `scripts/checks/rc_fit_rdc_cluster.tcl`, written by `make rc-fit`) places 46.7% of the track's nets above 10 fF within 10% of OpenRCX and 967 of its 1,000 worst paths within 5% (top 37.3% and 859 on C8). A coupling term on the global routes' density reached 52.6% and 982 on S5 (top 45.5% and 941 on C4), but OpenROAD's estimator cannot take such a term. The fits are not used by the flow, which keeps the platform's values scaled to sign-off's corner RC. Moving the flow to the per-layer fit needs a full rebuild and a new closure of both levels, and that is open. What limits the correlation is coupling to adjacent tracks, which is known only after detailed routing: per-layer values on the detailed route's exact lengths reach 51% of the track's nets.
- Flat hold at the slow corner, missed by 0.049 ns on five output ports of the top (`out_data_0[0]`, `[1]`, `[6]`, `out_valid_0`, `out_data_2[7]`), and held by +0.002 ns at fast on a register bus bit into `u_track0`. The SDC counts port budgets from the mean clock arrival of the registers. In the flat session that mean includes the tracks' registers and lies about 0.30 ns (slow) later than in the top's own session, where the tracks are views, so the top's flow and its sign-off see +0.249 ns on those ports and repaired none. A trial ECO on C8 that held the outputs to a minimum output delay of -0.30 ns against the top's reference put 137 hold buffers in and took flat slow hold to +0.128 ns, but rerouting moved the register bus crossing at fast to -0.002 ns (`runs/top_margins.rst`). The crossings into the tracks need the same allowance, and neither is in the flow yet.
- Mutant survivors: 5 at the top (27 of 30 draws and 18 of 20 control draws caught) and 4 at the track (27 of 30 and 19 of 20), after the capture run gained a dropout count that must saturate at 0xFFFF, which caught the counter without saturation (`runs/mutants_fourth.rst`). None of the nine changes what the specification lets a port show. The two clock gates held open change only power. The bench may not probe inside the design, so they are checked on the netlists by `make idle-clocks`, which is not part of the mutant score.
- The track is about twice its planned size, and the die about 30% over its planned area. The plan's 100 um east column gave 25,987 global-route overflows at the top, so it is 200 um wide here.
- After a core reset that interrupts acquisition, the track at +0.3% found no sync pattern, or aligned on a false one and kept it, in 6 of 148 runs of the resets case over a sweep of seeds and `pclk` phases. In one case its taps and gain settled away from those of a passing run, so the loops can converge on a wrong solution, and a stream leaves a false alignment only after an erased run. The cause was not found. The bench's own eleven runs pass (`runs/mutants_fourth.rst`).
- The stricter antenna deck of `signoff help closing` (the kit's antenna deck with diodes on a higher metal not counted), run by hand on the top's GDS of C8 in 10.6 minutes, reports two nets into the capture SRAMs: cumulative ratios of 222.7 (Metal2, near `u_capture_ram1`) and 202.2 (up to Metal3, near `u_capture_ram0` `A_DIN[7]`), against 200. The help's guide lets a ratio up to 220 stand, so the first is over it by 1%. On C7 the same deck reported none. The kit's own deck, which sign-off runs, passes. It is a probe without a bad-input test, not a sign-off, and no diode was added.
- The static drop split of `make ir-split` rose from 0.733% (VDD) and 0.963% (VSS) on S5 and C4 to 1.146% and 1.307% on S8 and C7. The check read the estimation resistances that the flow saves into the database, ten times the kit's on Metal1, and the drop model joins the pin fingers of cells in adjacent rows through slivers of a few nanometres. With the kit's resistances the split reads 0.306% and 0.367% on S5 and C4 and 0.342% and 0.359% on S8 and C7 (`runs/ir_split_rise.rst`). The slivers stay in the model and keep the figure pessimistic. On the release layout the fixed check reads VDD 0.127% + 0.193% = 0.320%, VSS 0.127% + 0.244% = 0.371%.
- Under `make -j signoff` a check that reads a failed part's output is not run, and `make` names it as not remade. The release run used `-j3`.
