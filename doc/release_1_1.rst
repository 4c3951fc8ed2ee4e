Release 1.1
===========

Release 1.1 of DARKHAN-RDC is the layout of runs S9 (``rdc_track``) and C8
(``rdc_cluster``). The track is the one of release 1.0 to the byte (S9 equals
S8). The top was built again with a global route that keeps the register
bus's detours short, with slew repaired to 0.5 ns and with stage margins that
cover its drift (``runs/top_margins.rst``, ``doc/margins.rst``).

The layout is ``make signoff`` of commit ``75b3bba`` from a clean clone into
an empty build folder. Its first sign-off, with ``--record``, failed only
``rebuilt``, because the top's drift row, RC fit and picture were not yet
committed. Commit ``34fea21`` added them, and with the bench of the fourth
mutant round a second ``--record`` run on the same build rewrote the bench's
figures in ``runs/signoff.csv`` (commit ``f2ac1f3``). ``make -j3 signoff
SIGNOFF_FLAGS=--release`` at ``f2ac1f3`` on the same build then redid no flow
stage and took 29 min 34 s. No fresh-clone confirmation was run for this
release.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Setup at slow, typical, fast (ns)
     - Hold at fast, typical, slow (ns)
   * - ``rdc_track`` (S9)
     - SIGNOFF PASS, 31 checks
     - +0.438, +2.326, +3.151 (``shift`` +25.842)
     - +0.032, +0.084, +0.170
   * - ``rdc_cluster`` (C8)
     - SIGNOFF PASS, 32 checks
     - +0.615, +1.752, +2.196 (``shift`` +7.946)
     - +0.086, +0.144, +0.249

Every project check of that run passed except the RC correlation and flat
timing. Flat hold at the slow corner misses by 0.049 ns on five output ports
of the top, whose zero minimum output delay counts from the mean arrival of
every register, the tracks' included. The top's own session counts it from
its own registers, about 0.30 ns earlier, and its flow and sign-off see
+0.249 ns there. The design is therefore not fully signed off, for those two
reasons. Power at full load is 242.53 mW (top, tracks included) and idle
power 10.32% of full load; the drop split is 0.320% (VDD) and 0.371% (VSS).

Closed in this release
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Stage margins of the top
     - drift 1.119, 0.451 and 0.182 ns at placement, clock tree and global
       route against margins of 2.00, 1.20 and 0.60 ns; needed 1.80, 1.05 and
       0.55 ns over every run
     - C8 (``runs/top_margins.rst``)
   * - Clock tree paths of the top's views
     - written again from the latency report with the track's internal
       latency, slow rise 4.444 to 5.454 ns on C7's database
     - ``runs/top_view_clock_paths.rst``
   * - Rise of the drop split
     - traced to the check's layer resistances, which came from the flow's
       estimation values (Metal1 ten times the kit's); fixed in the check
     - ``runs/ir_split_rise.rst``
   * - Bench ``pclk`` phase
     - follows the seed
     - ``runs/mutants_fourth.rst``
   * - Mutant survivor top 103
     - caught by a dropout count that must saturate
     - ``runs/mutants_fourth.rst``

Open in this release
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - RC correlation (bar 90% of nets within 10%, all 1,000 paths within 5%)
     - per-layer fit on the release layout: track 46.7% of nets and 967
       paths, top 37.3% and 859; best attempt 52.6% and 982 (track, S5)
     - Coupling depends on which neighbouring tracks are taken, known only
       after detailed routing. Three attempts are recorded in ``runs/``. The
       flow keeps the platform's values.
   * - Placement margin of the top
     - 2.00 ns, of which about 1 ns carries the skew of the built tree
     - Placement runs with ideal clocks; modelling the tree's arrivals at
       placement was not tried.
   * - Acquisition after a core reset
     - the +0.3% track found no sync or kept a false one in 6 of 148 probe
       runs of the resets case
     - Not diagnosed; found by a seed and phase sweep outside the bench's
       listed runs (``runs/mutants_fourth.rst``).
   * - Mutant survivors
     - 5 at the top, 4 at the track
     - Each changes nothing that a port can show within the specification
       (``runs/mutants_fourth.rst``).
   * - Flat hold of the top's outputs at slow
     - -0.049 ns on five output ports; +0.002 ns at fast on a register bus
       bit into ``u_track0``
     - The flow times port budgets against the top's own mean register
       arrival. A trial ECO that holds the outputs 0.30 ns harder fixed the
       ports (+0.128 ns) but left the crossing at fast at -0.002 ns
       (``runs/top_margins.rst``).
   * - Cell count
     - 120,994 logic cells against about 79,000
     - The track is about twice its estimate at ``EQ_TAPS`` 8; nothing was
       padded or cut.
   * - Stricter antenna deck
     - two nets into the capture SRAMs at 222.7 and 202.2 against 200 on C8, run by hand; none on C7
     - A probe only, with no bad-input test, so not a sign-off.
