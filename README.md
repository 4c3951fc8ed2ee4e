# DARKHAN-RDC

DARKHAN-RDC is a four-track data detection cluster for a tape drive read chip, on IHP SG13G2 at 133 MHz. Each track takes 8-bit samples from the analog front end, equalizes them, recovers timing by interpolation and detects bits with a 16-state noise-predictive Viterbi detector. Asperity and dropout detectors watch the samples ahead of a look-ahead delay, so the loops freeze before a defect arrives and the bits read through it are marked as erasures. The top holds the APB registers, the cross-track defect correlator, four byte streams and a capture engine. `rdc_track` is hardened once and placed four times inside `rdc_cluster`.

![rdc_cluster after routing](doc/images/rdc_cluster_routed.png)

The picture is the routed top: the four tracks in a column, the capture SRAMs in the north band, the top's logic in the east column, and the clock trunk along the channel between tracks 1 and 2. `doc/images/rdc_track_routed.png` is the routed track. Both are drawn by `scripts/layout_image.py` from the final DEF.

**Status: not signed off.** Both levels reach GDS through the project's own stages, and `signoff run` has been run in full on each (runs S2 and C1 in `runs/`). The misses are listed below and in `signoff/pending`. The RTL is frozen at commit `01c0892`.

## Targets and measured results

Figures are from the RTL of commit `3361799` and the flow of commit `01c0892`, at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty, hold at the fast corner, unless stated. The run that gave each figure is named in `runs/README.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, track | 7.5 ns | sign-off setup -0.244 ns on 6 endpoints in the make of commit `01c0892` (run S3); -0.014 ns on one endpoint on an earlier database (run S2), -0.227 ns before the setup ECO (run S1) | open, see `runs/first_routed_pass.rst` |
| Hold, track | 50 ps uncertainty | sign-off +0.015 ns at fast, every mode (run S2) | met |
| Core clock and hold, top | 7.5 ns, 20 ns APB | sign-off setup -0.561 ns on 5 endpoints (`cap_data` of track 3 into the capture engine), hold -0.079 ns at fast on 18 capture SRAM inputs (run C1) | open |
| DRC and LVS, track | no violation | 0 DRC, LVS clean, 0 router violations, antennas clean (run S3) | met |
| DRC and LVS, top | no violation | DRC had not finished after 70 minutes when run C1 was stopped; LVS open because it takes the track as clean only once the track signs off (run C1) | open |
| Static IR drop | 3% per rail, 1.5% per level | sign-off 0.131% on the track (run S2) and 0.13% on the top (run C1), each fed over its own pins. `make ir-split`, each track fed where the top's TopMetal2 crosses its pins and the top at its strap ends: VDD 0.565% + 0.497% = 1.062%, VSS 0.400% + 1.233% = 1.633% | met |
| Idle power | at most 15% of full load | not judged: `make idle-power` stops because the top's SPEF of run C1 has the scan output nets of the naming fault below; idle standard-cell power read 22.6 mW before it stopped | open |
| Sustained workload | 120 Mb/s per track | 120.32 Mb/s (`bench_track_mbps`, run S1) | met in RTL simulation |
| ACS recursion | one cycle | 1 cycle (`make loop-latency`, and an RTL assertion) | met |
| Timing loop | at most 8 cycles | 6 cycles (`make loop-latency`, and an RTL assertion) | met |
| Track start utilization | 52% | 52.0% in each of the four instances (`make channel-width`) | met |
| Channels between tracks | at most 25 um | 22.68 um (`make channel-width`) | met |
| RC correlation | 90% of nets above 10 fF within 10%; 1,000 worst paths within 5% | 48.0% of nets, 937 of 1,000 paths (`make rc-correlation`, routed track) | missed |
| Stage margins | cover the drift to extracted sign-off | place 0.30 against 0.346 ns, clock tree 0.20 against 0.253 ns, global route 0.15 against 0.125 ns (`make margin-table`) | missed at placement and clock tree |
| Cell count | about 79,000 with ten SRAMs | 4 x 33,989 (track, run S2) + 9,455 (top, run C1, with 740 antenna diodes) = 145,411 cells in the final netlists; 29,045 logic cells a track without buffers and ties | over the estimate, see below |
| Die | about 1,420 x 3,200 um | 1512.96 x 3840.48 um (5.81 mm2) | larger, from the track size and a 200 um east column |
| Track outline | about 1,260 x 680 um at 52% | 1272.00 x 839.16 um (die_area_um2 1,067,412) | larger, from the cell area |

The cell estimates assume 20 um2 a cell. With `EQ_TAPS` set to 8, the lowest the architects allow, each track is still about twice the planned 17,000 cells, mostly in the equalizer, the Viterbi detector and the interpolator. The multipliers already use truncated Booth products. The design is not padded and no function was cut, so the estimate is simply off at this level.

## RTL freeze

The RTL is frozen at commit `01c0892`; its logic is that of commit `3361799`, and the later commit only starts two RTL assertions one cycle out of reset. The last logic changes came from runs and tests: the window FIFO's merge path (global route, W5), a scan-safe reset synchronizer (scan flush, W4), and clock gates that open in core reset (gate-level simulation from random starts, W6). Coverage runs in CI from this commit on. The die outline that the 52% start gives is 1512.96 x 3840.48 um (die_area_um2 5,810,527), and the track outline 1272.00 x 839.16 um (die_area_um2 1,067,412).

## Using the repository

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit, and the sign-off command `signoff`, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it on a clean clone): `signoff run --only lock,design,bench,coverage,mutants` on both levels, the track through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), the floorplan check and its bad-input test, and `signoff run --early` on both levels |
| `make signoff` | both levels from the sources to GDS and hand-off views, `signoff run` on each, and every project check below |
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
| `flat-timing`, `clock-report` | timing across both levels, skew and insertion delay per level and flat |
| `rc-fit`, `rc-correlation`, `margin-table` | RC fit against OpenRCX, its correlation, and stage margins against drift |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` wrappers for SRAMs, clock gates and synchronizers, `track/` and `top/` |
| `tb/` | cluster testbench, reference model and channel generator |
| `flow/` | ORFS synthesis configuration, SDC by level and mode, and the team's own OpenROAD stages |
| `scripts/` | technology set-up, stamps, GDS, pictures, and the project checks in `checks/` |
| `mk/` | make rules of the project checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every miss stands in `signoff/pending` with its figure, and `runs/first_routed_pass.rst` gives the causes.

- Track setup: -0.244 ns on 6 endpoints at the slow corner in the make of commit `01c0892` (run S3), -0.014 ns on an earlier database (run S2). Sign-off times that corner with 1.12 times the extracted capacitance, which the flow's own extraction does not, and the routed ECO's sizing does not recover it.
- Top: the scan outputs' chain nets kept their ports' names, so the netlist of run C1 has 32 loops through the scan output gates and the scan flush fails at the top. The flow is fixed at global placement and has not been run to GDS again.
- Top timing: `cap_data` from track 3 reaches the capture engine 0.56 ns late, and the capture SRAM inputs miss hold by 0.079 ns at the fast corner. Port skew at the capture engine is 0.678 ns against 0.5 ns. Slew and capacitance are over their limits on 47 pins of long top-level wires.
- Top gate-level simulation from random starts fired the detector's assertion before the first reset edge; the assertion now starts one cycle out of reset and has not been rerun at the top.
- LVS of the top takes the track as clean only once the track signs off.
- Flat timing fails in every mode and corner: 64 drivers are not reached by the stitched parasitics, and setup reads -0.244 ns on the capture path.
- The RC correlation misses both bars (48.0% of nets, 937 of 1,000 paths), and the placement and clock-tree margins are short of their measured drift. The measured drift is not yet written to `flow/stage_drift.txt`.
- W1 (a `presetn` pulse with `clk` stopped) is not tested.
- The track is about twice its planned size, and the die about 30% over its planned area. The plan's 100 um east column gave 25,987 global-route overflows at the top, so it is 200 um wide here.
- Metal5 straps cannot cross the track's standard-cell area without cutting the rails of the other net, so they sit over the SRAMs only.
- The stricter antenna deck for the tracks' pins at the top, which `signoff help closing` describes, has not been run; 609 guard diodes stand beside those pins.
