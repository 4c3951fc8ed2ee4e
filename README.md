# DARKHAN-RDC

DARKHAN-RDC is a four-track data detection cluster for a tape drive read chip, on IHP SG13G2 at 133 MHz. Each track takes 8-bit samples from the analog front end, equalizes them, recovers timing by interpolation and detects bits with a 16-state noise-predictive Viterbi detector. Asperity and dropout detectors watch the samples ahead of a look-ahead delay, so the loops freeze before a defect arrives and the bits read through it are marked as erasures. The top holds the APB registers, the cross-track defect correlator, four byte streams and a capture engine. `rdc_track` is hardened once and placed four times inside `rdc_cluster`.

![rdc_track after detailed placement](doc/images/rdc_track_placed.png)

The picture is the placed track (the delay and snapshot SRAMs along the north edge, the datapath below). It and `doc/images/rdc_cluster_placed.png` are written by `scripts/layout_image.py` from the placement DEF (`make place-track place-cluster`).

**Status: not signed off.** Both levels are synthesized and placed on their floorplans. No clock tree, routing or GDS exists yet, so the full `signoff run` of either level fails. The open items are listed below and in `signoff/pending`.

## Targets and measured results

Figures are from commit `c2175bb` (runs P6 and P7 in `runs/`) unless stated, `make place-track place-cluster` at 6 threads, placement parasitics and ideal clocks, slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty, scan flops and clock gates in.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 7.5 ns, slow corner | track WNS +0.105 ns, TNS 0; cluster WNS +0.427 ns, TNS 0 (placed) | met at placement; no sign-off timing yet |
| Hold, fast corner | 50 ps uncertainty | track -0.184 ns, cluster -0.194 ns (placed, before hold repair) | open: hold repair comes with the clock tree |
| Sustained workload | 120 Mb/s per track | 120.33 Mb/s (`FIGURE track_mbps`, bench run `test=workload,seed=1`, `signoff run --only bench`) | met in RTL simulation |
| Cell count | about 79,000 with ten SRAMs | 4 x 33,060 + 6,673 = 138,913 placed cells | over the estimate, see below |
| Track size | about 17,000 cells, ceiling 34,000 | 33,060 placed cells (EQ_TAPS 8), 472,245 um2 | over the estimate, under the ceiling |
| Top's own logic | about 11,000 cells | 6,673 placed cells | under the estimate |
| Track outline | about 1,260 x 680 um at 52% | 1272.00 x 842.94 um die at 52% | larger, from the cell area |
| Die | about 1,420 x 3,200 um | 1512.96 x 3855.60 um (5.83 mm2) | larger, from the track size and a 200 um east column |
| Channels between tracks | at most 25 um | 20 um | met |
| ACS recursion | one cycle | one cycle, RTL assertion | met in RTL simulation |
| Timing loop | at most 8 cycles | 6 cycles, RTL assertion | met in RTL simulation |
| Static IR drop, idle power, RC correlation, stage margins | see the specification | not measured | open, needs routing |

The cell estimates assume 20 um2 a cell. With `EQ_TAPS` set to 8, the lowest the architects allow, each track is still about twice the planned 17,000 cells, mostly in the equalizer, the Viterbi detector and the interpolator. The multipliers already use truncated Booth products. The design is not padded and no function was cut, so the estimate is simply off at this level.

## Using the repository

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit, and the sign-off command `signoff`, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it on a clean clone, 10 min 40 s on this machine at commit `372c527`): `signoff run --only lock,design,bench,mutants` on both levels, the track through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), the floorplan check and its bad-input test, and `signoff run --early` on both levels |
| `make place-track place-cluster` | both levels through detailed placement, with reports and pictures in `build/<level>/reports` |
| `make views-track` | abstract LEF and Liberty of the placed track, one corner a session |
| `make clean` | removes the build |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` wrappers for SRAMs, clock gates and synchronizers, `track/` and `top/` |
| `tb/` | cluster testbench, reference model and channel generator |
| `flow/` | ORFS synthesis configuration, SDC by level and mode, and the team's own OpenROAD stages |
| `scripts/` | technology set-up, stamps, floorplan and CI checks, layout pictures |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- No clock tree, routing, GDS, hand-off views of the routed track, power, IR drop, RC fit or margin table yet.
- Mutant scores are 24 of 30 at both levels, below the bar of 26 (see `runs/mutants_first.rst`).
- The track is about twice its planned size and the die about 30% over its planned area.
- The plan's 100 um east column gave 25,987 global-route overflows at the top. It is 200 um wide here.
- Metal5 straps cannot cross the track's standard-cell area without cutting the rails of the other net, so they sit over the SRAMs only and the rails join TopMetal1 directly.
