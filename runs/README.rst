Runs
====

One row for each run that reached a stage. Slack is at the slow corner in
``func`` (setup) and at the fast corner (hold). Rows P1 to P7 are placed runs,
with placement parasitics and ideal clocks. Rows R are the flow's own figures
after routing and extraction, rows S and C are whole ``signoff run`` results
of the track and the top, and rows E are the functional ECO of release 1.3. Area is standard-cell area without macros. A record of each run
that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1, commit ``e8a5c89`` RTL, EQ_TAPS 10
     - rdc_track
     - detailed placement
     - -0.77, then +0.049
     - -24.8, then 0
     - -0.184
     - 0 (trial route)
     - not run
     - 530,761
     - ``track_first_placement.rst``
   * - P2, commit ``e8a5c89``
     - rdc_cluster
     - global placement, 100 um east column
     - not read
     - not read
     - not read
     - 25,987 (trial route)
     - not run
     - not read
     - ``cluster_east_column.rst``
   * - P3, commit ``e8a5c89``
     - rdc_cluster
     - detailed placement, 200 um east column
     - +0.393
     - 0
     - -0.202
     - 0 (trial route)
     - not run
     - 127,360
     - ``cluster_east_column.rst``
   * - P4, commit ``7d6b24e``, EQ_TAPS 8
     - rdc_track
     - detailed placement
     - +0.149
     - 0
     - -0.182
     - not run
     - not run
     - 468,543
     - ``track_eq_taps.rst``
   * - P5, commit ``7d6b24e``
     - rdc_cluster
     - detailed placement (DPL-0036 before the fix)
     - +0.302
     - 0
     - -0.155
     - not run
     - not run
     - 125,576
     - ``cluster_wire_buffers.rst``
   * - P6, commit ``c2175bb``
     - rdc_track
     - detailed placement
     - +0.105
     - 0
     - -0.184
     - not run
     - not run
     - 472,245
     - ``placed_excerpts.rst``
   * - P7, commit ``c2175bb``
     - rdc_cluster
     - detailed placement
     - +0.427
     - 0
     - -0.194
     - not run
     - not run
     - 125,754
     - ``placed_excerpts.rst``

Routed runs and whole sign-off runs. Rows S1 to C1 come from databases
built by the flow of commit ``3361799`` with the ECO and global-route fixes
that the next commit lands. S2's ECO had no antenna repair yet. C1 was built
on the track of S2. From R4 on, the flow times at sign-off's corner RC, and
the commit named is the one whose flow built the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Hold WNS (ns)
     - DRC
     - LVS
     - Record
   * - R1, commit ``e6937b3``
     - rdc_track
     - GDS (flow figures)
     - +0.117 (flow), -2.341 (sign-off)
     - -0.022
     - 0
     - clean
     - ``first_routed_pass.rst``
   * - S1, commit ``3361799``
     - rdc_track
     - whole sign-off run, ECO for hold
     - -0.227
     - +0.013
     - 0
     - clean
     - ``first_routed_pass.rst``
   * - S2
     - rdc_track
     - whole sign-off run, ECO for setup and hold
     - -0.014
     - +0.015
     - 0
     - clean
     - ``first_routed_pass.rst``
   * - S3, commit ``01c0892``
     - rdc_track
     - whole sign-off run, ``make views-track`` from the sources
     - -0.244
     - met in every mode and corner
     - 0
     - clean
     - ``first_routed_pass.rst``
   * - C1
     - rdc_cluster
     - whole sign-off run
     - -0.561
     - -0.079
     - not finished (stopped after 70 min)
     - open (the track is not signed off)
     - ``first_routed_pass.rst``
   * - R4, commit ``c9c396d``
     - rdc_track
     - routed, ECO stopped (RSZ-0074); corner RC, not timing-driven
     - -0.346 before the ECO (flow)
     - +0.014 (flow)
     - not run
     - not run
     - ``timing_driven_pass.rst``
   * - R5 and S4, commit ``5dc6aee``
     - rdc_track
     - whole sign-off run, timing-driven placement
     - +0.178
     - +0.033
     - 0
     - clean
     - ``timing_driven_pass.rst``
   * - C1b, scratch tree on the track of S3
     - rdc_cluster
     - sign-off run without DRC and function checks
     - +0.156
     - -0.046
     - not run
     - open (the track of S3 is not signed off)
     - ``timing_driven_pass.rst``
   * - C2, commit ``5dc6aee`` on the track of R5
     - rdc_cluster
     - sign-off run without DRC, LVS and function checks
     - -0.208
     - +0.062
     - not run
     - not run
     - ``timing_driven_pass.rst``
   * - R6 and S5, commit ``8509241``
     - rdc_track
     - whole sign-off run, SIGNOFF PASS (recorded in ``signoff.csv``)
     - +0.249
     - +0.033
     - 0
     - clean
     - ``timing_driven_pass.rst``
   * - C3, commit ``aeed8c6`` with the cell spacing of ``c4e8b2f``, on the track of S5
     - rdc_cluster
     - whole sign-off run in a scratch tree, not recorded; failed only electrical (pclk root fanout 16)
     - +0.157
     - +0.080
     - 0
     - clean
     - ``timing_driven_pass.rst``
   * - C4, commit ``c4e8b2f`` on the track of S5
     - rdc_cluster
     - whole sign-off run, SIGNOFF PASS (recorded in ``signoff.csv``)
     - +0.193
     - +0.070
     - 0
     - clean
     - ``timing_driven_pass.rst``

   * - Release, commit ``d4726c1``
     - both
     - ``make signoff`` from a clean clone: SIGNOFF PASS at both levels, the figures of S5 and C4 exactly
     - +0.249 and +0.193
     - +0.033 and +0.070
     - 0 and 0
     - clean
     - ``timing_driven_pass.rst``
   * - S6 and C5, commit ``21bf7e1``
     - both
     - whole sign-off runs on the layouts of S5 and C4 with the new bench cases
     - +0.249 and +0.193
     - +0.033 and +0.070
     - 0 and 0
     - clean
     - ``mutants_second.rst``
   * - S7, commit ``17c48b9``
     - rdc_track
     - whole sign-off run with the Metal5 grid over the cells; every check passed but ``record`` (the slack moved from S5's)
     - +0.438
     - +0.032
     - 0
     - clean
     - ``metal5_grid.rst``
   * - C6, commit ``17c48b9`` on the track of S7
     - rdc_cluster
     - stopped in detailed routing, when the top's drift of C4 called for larger margins (``doc/margins.rst``)
     - +0.197 at global route
     - -0.087 at global route
     - not reached
     - not run
     - ``metal5_grid.rst``
   * - S8, make of commit ``6d482a8`` from a clean clone
     - rdc_track
     - whole sign-off run with ``--record``; every check passed but ``rebuilt`` (the committed RC fit and picture were still those of S5)
     - +0.438
     - +0.032
     - 0
     - clean
     - ``metal5_grid.rst``
   * - C7, make of commit ``6d482a8`` from a clean clone, on the track of S8
     - rdc_cluster
     - whole sign-off run with ``--record``; failed ``rebuilt`` (drift table and picture not yet committed) and ``levels`` (S8 not yet a PASS)
     - +0.219
     - +0.075
     - 0
     - clean
     - ``../doc/release_1_0.rst``
   * - Release 1.0, commit ``8bfab33`` on the build of S8 and C7
     - both
     - ``make -j3 signoff SIGNOFF_FLAGS=--release``, no flow stage redone: SIGNOFF PASS at both levels (31 and 32 checks); project checks pass but ``rc-correlation`` and ``margin-table``
     - +0.438 and +0.219
     - +0.032 and +0.075
     - 0 and 0
     - clean
     - ``../doc/release_1_0.rst``
   * - Release 1.0 confirmation, fresh clone of commit ``eb2d1c5``
     - both
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` into an empty build folder, 69 min 22 s: SIGNOFF PASS at both levels, every figure equal to the release run; project checks pass but ``rc-correlation`` and ``margin-table``
     - +0.438 and +0.219
     - +0.032 and +0.075
     - 0 and 0
     - clean
     - ``../doc/release_1_0.rst``
   * - C8a, trial on ``6fa3a5f`` with the new global route, on C7's grid and S8
     - rdc_cluster
     - GDS (flow figures), margins 1.20, 0.90, 0.15; drift 1.760, 1.016, 0.416
     - +0.857 (flow)
     - +0.035 (flow)
     - not run
     - not run
     - ``top_margins.rst``
   * - C8b, trial as C8a
     - rdc_cluster
     - GDS (flow figures), margins 2.00, 1.20, 0.50; drift 1.775, 1.031, 0.503
     - +0.619 (flow)
     - +0.039 (flow)
     - not run
     - not run
     - ``top_margins.rst``
   * - C8c, trial as C8b with slew repaired to 0.5 ns
     - rdc_cluster
     - GDS (flow figures), margins 2.00, 1.20, 0.60; drift 1.119, 0.451, 0.182
     - +0.615 (flow)
     - +0.057 (flow)
     - not run
     - not run
     - ``top_margins.rst``
   * - S9, make of commit ``75b3bba`` from a clean clone
     - rdc_track
     - whole sign-off run with ``--record``, SIGNOFF PASS (30 checks, ``record`` not applicable); layout equal to S8 to the byte
     - +0.438
     - +0.032
     - 0
     - clean
     - ``top_margins.rst``
   * - C8, make of commit ``75b3bba`` from a clean clone, on the track of S9
     - rdc_cluster
     - whole sign-off run with ``--record``; failed ``rebuilt`` only (drift row, RC fit and picture not yet committed); margin table passes
     - +0.615
     - +0.086
     - 0
     - clean
     - ``top_margins.rst``
   * - Release 1.1, commit ``f2ac1f3`` on the build of S9 and C8
     - both
     - ``make -j3 signoff SIGNOFF_FLAGS=--release``, no flow stage redone, 29 min 34 s: SIGNOFF PASS at both levels (31 and 32 checks); project checks pass but ``rc-correlation`` and ``flat-timing`` (slow hold -0.049 ns on five output ports)
     - +0.438 and +0.615
     - +0.032 and +0.086
     - 0 and 0
     - clean
     - ``../doc/release_1_1.rst``
   * - S10, make of commit ``9b152c5`` from a clean clone
     - rdc_track
     - whole sign-off run with ``--record``, SIGNOFF PASS (30 checks, ``record`` not applicable); layout equal to S9 to the byte, views with measured input constraints
     - +0.438
     - +0.032
     - 0
     - clean
     - ``flat_port_budget.rst``
   * - C9, make of commit ``9b152c5`` from a clean clone, on the track of S10
     - rdc_cluster
     - whole sign-off run with ``--record``; failed ``rebuilt`` only (drift row, RC fit and picture not yet committed); margin table passes; flat timing passes (hold +0.033 ns fast, +0.170 ns slow)
     - +0.745
     - +0.081
     - 0
     - clean
     - ``flat_port_budget.rst``
   * - Release 1.2, commit ``f58cc65`` on the build of S10 and C9
     - both
     - ``make -j3 signoff SIGNOFF_FLAGS=--release``, no flow stage redone, 28 min 48 s: SIGNOFF PASS at both levels (31 and 32 checks); every project check passes but ``rc-correlation``
     - +0.438 and +0.745
     - +0.032 and +0.081
     - 0 and 0
     - clean
     - ``../doc/release_1_2.rst``
   * - Release 1.2 confirmation, make of commit ``1f527ee`` from a clean clone
     - both
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` into an empty build folder, 78 min 14 s: layout equal to S10 and C9 (DEF identical), SIGNOFF PASS at both levels (31 and 32 checks); every project check passes but ``rc-correlation``
     - +0.438 and +0.745
     - +0.032 and +0.081
     - 0 and 0
     - clean
     - ``../doc/release_1_2.rst``
   * - E1, ``make eco-views-track`` at commit ``391022e`` on the build of the release 1.2 confirmation
     - rdc_track (ECO)
     - functional ECO on S10: 241 cells added, 120 removed, none moved or resized, 576 nets routed again; ``signoff run --release`` at ``8a6e748``: SIGNOFF PASS (31 checks)
     - +0.206
     - +0.034
     - 0
     - clean
     - ``eco_track.rst``
   * - C9 on E1, commit ``8a6e748``
     - rdc_cluster (ECO)
     - the released top signed off again against E1's views, whole layout kept: ``signoff run --release`` SIGNOFF PASS (32 checks); flat timing, ir-split, idle-power, idle-clocks, scan-flush, reset-x-check, loop-latency, channel-width pass on E1 and C9; ``rc-correlation`` reported and missed
     - +0.745
     - +0.081
     - 0
     - clean
     - ``../doc/release_1_3.rst``
   * - Release 1.3, make of commit ``81249b5`` from a fresh clone (and of ``51fdc7a`` before it, the same but the margin table's new test)
     - both, and both ECO levels
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` into an empty build folder, 1 h 29 min 23 s (``51fdc7a``: 1 h 42 min 15 s): SIGNOFF PASS on ``rdc_track`` and ``rdc_cluster`` (31 and 32 checks) and on ``rdc_track_eco`` and ``rdc_cluster_eco`` (31 and 32); every project check passes on both layouts but ``rc-correlation``; hand-off written; figures equal to S10, C9, E1 and C9 on E1
     - +0.438 and +0.745; ECO +0.206 and +0.745
     - +0.032 and +0.081; ECO +0.034 and +0.081
     - 0
     - clean
     - ``release_1_3.rst``
   * - Acquisition cases and sweep of release 1.3, patch of commit ``e1c64e1``
     - both (RTL)
     - ``tests/eco/acquisition_cases.sh`` and the probe's 569 runs on the patched RTL: the 10 failing cases fail on 1.2 and pass on 1.3, no half-bit lock and no failure on 1.3
     - not run
     - not run
     - not run
     - not run
     - ``eco_acquisition.rst``
   * - Mutant round 4, commit ``dbc22b5``
     - both
     - ``signoff run --only bench,coverage,mutants -j 2``, all three pass: top 27 of 30 and 18 of 20 mutants caught, track 27 of 30 and 19 of 20
     - not run
     - not run
     - not run
     - not run
     - ``mutants_fourth.rst``
   * - Mutant round 5, commit ``3d8e4fb``
     - rdc_cluster
     - ``signoff run --only design,bench,coverage,mutants -j 4``, all four pass: 27 of 30 and 20 of 20 mutants caught, control mutant 99 caught by the edge tone of the capture run
     - not run
     - not run
     - not run
     - not run
     - ``mutants_fifth.rst``
   * - S11a, release 1.4's first track, commit ``cd176ca``
     - rdc_track
     - views, not signed off; estimates on release 1.2's fit, hold repair with buffers
     - +0.130 (flow, final)
     - 0
     - +0.079 (flow)
     - 0
     - not run
     - not read
     - ``release_1_4_first_layout.rst``
   * - S11 and C10, release 1.4's first layout, commit ``10f9a7f``
     - both
     - views, not signed off; hold repair with delay cells; drift 0.834, 0.715, 0.105 (track) and 1.720, 0.901, 0.075 ns (top); flat clk 2.984 to 3.644 ns at slow
     - +0.076 and +0.125 (flow, final)
     - 0
     - +0.094 and +0.054 (flow)
     - 0
     - not run
     - not read
     - ``release_1_4_first_layout.rst``
   * - S12, commit ``9d53572``
     - rdc_track
     - views on estimates fitted to S11; routed ECO left -0.031 ns
     - -0.031 (flow, final)
     - -0.075
     - +0.069 (flow)
     - 0
     - not run
     - not read
     - ``release_1_4_second_layout.rst``
   * - S13 (S12 with the routed ECO of ``9e6f6b9``)
     - rdc_track
     - ``signoff run signoff/rdc_track_14.toml --record``: SIGNOFF PASS, 30 checks
     - +0.072
     - 0
     - +0.069
     - 0
     - clean
     - 522,718
     - ``release_1_4_second_layout.rst``
   * - C11 on S13, commit ``9e6f6b9``
     - rdc_cluster
     - ``signoff run signoff/rdc_cluster_14.toml --record``: SIGNOFF PASS, 31 checks; flat clk 2.716 to 3.607 ns at slow; margin table and clock spread missed
     - +0.476
     - 0
     - +0.095
     - 0
     - clean
     - 257,788
     - ``release_1_4_second_layout.rst``
   * - S14, commit ``e3dae03``, the mended function
     - rdc_track
     - ``signoff run signoff/rdc_track_14.toml --record``: SIGNOFF PASS, 30 checks
     - +0.206
     - 0
     - +0.068
     - 0
     - clean
     - 525,468
     - ``release_1_4_mends.rst``
   * - C12 on S14, commit ``e3dae03``
     - rdc_cluster
     - ``signoff run signoff/rdc_cluster_14.toml --record``: SIGNOFF PASS, 31 checks; flat clk 2.908 to 3.552 ns at slow; clock spread, margin table, RC inputs and full-load power missed
     - +0.663
     - 0
     - +0.091
     - 0
     - clean
     - 257,364
     - ``release_1_4_mends.rst``
   * - S15, commit ``68e5b22``, the taps held through acquisition
     - rdc_track
     - ``signoff run signoff/rdc_track_14.toml --record``: SIGNOFF PASS, 30 checks
     - +0.147
     - 0
     - +0.064
     - 0
     - clean
     - 529,054
     - ``acquisition_mend.rst``
   * - C13 on S15, commit ``68e5b22``
     - rdc_cluster
     - ``signoff run signoff/rdc_cluster_14.toml --record``: SIGNOFF PASS, 31 checks; flat clk 2.882 to 3.550 ns at slow; clock spread, margin table and full-load power missed
     - +0.337
     - 0
     - +0.092
     - 0
     - clean
     - 254,983
     - ``acquisition_mend.rst``
   * - Mutant round 6, commit ``1839ce8``
     - rdc_cluster
     - ``signoff run --only design,bench,coverage,mutants -j 4``, all four pass: 27 of 30 and 20 of 20 mutants caught; the bridge's response line changed in a scratch copy fails the resets and acquisition runs; ``make signoff-14`` at ``534b9db``: SIGNOFF PASS at both levels with S15's and C13's figures
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``mutant_bridge_response.rst``

Function runs of the sign-off command are recorded in ``mutants_first.rst``,
``mutants_second.rst``, ``mutants_third.rst``, ``mutants_fourth.rst``,
``mutants_fifth.rst`` and ``mutant_bridge_response.rst``.

The RC check's attempts on the routed databases of runs S5 and C4 are
recorded in ``rc_attempt2.rst`` and ``rc_attempt3.rst``, the first attempt in
``first_routed_pass.rst``.

The clock tree paths of the top's views, written again from the databases of
C7 and S8, are traced in ``top_view_clock_paths.rst``.

The rise of the drop split from S5 and C4 to S8 and C7, and the fix of the
check's layer resistances, are in ``ir_split_rise.rst``.

The flat timing misses of C8 (the port budgets' reference and the views'
input constraints) and their fix in C9 are in ``flat_port_budget.rst``. The
acquisition probe after a core reset is in ``acquisition_after_reset.rst``,
and the probe of ``GAIN`` and ``BASELINE`` near the tone's end over the
acquisition range (``tests/probes/acquisition_gain.sh``) in
``acquisition_gain.rst``. The unerased errors after the tone, the taps' hold
through acquisition that mends them, the testbench runs before and after, and
the same probe on the mended track are in ``acquisition_mend.rst``.
