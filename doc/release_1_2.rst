Release 1.2
===========

Release 1.2 of DARKHAN-RDC is the layout of runs S10 (``rdc_track``) and C9
(``rdc_cluster``). The track is the one of releases 1.0 and 1.1 to the byte
(S10 equals S9 and S8), but its timing views changed: each input's setup and
hold constraint now carries the track's own 5% derates and the slew of the
top's clock at ``clk``. The top was built again with its port budgets counted
as flat timing counts them, from the mean clock arrival over the tracks'
registers too (``runs/flat_port_budget.rst``). Flat timing across both levels
now passes.

The layout is ``make signoff`` of commit ``9b152c5`` from a clean clone into
an empty build folder (``--record``, 79 min). Its sign-off failed only
``rebuilt``, because the top's drift row, RC fit and picture were not yet
committed, and commit ``f58cc65`` added them. ``make -j3 signoff
SIGNOFF_FLAGS=--release`` at ``f58cc65`` on the same build then redid no flow
stage and took 28 min 48 s. As a fresh-clone confirmation, ``make -k -j3
signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``1f527ee``
into an empty build folder built both levels again to the same layout (the
DEF of each level identical) and gave the same verdicts in 78 min 14 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Setup at slow, typical, fast (ns)
     - Hold at fast, typical, slow (ns)
   * - ``rdc_track`` (S10)
     - SIGNOFF PASS, 31 checks
     - +0.438, +2.326, +3.151 (``shift`` +25.842)
     - +0.032, +0.084, +0.170
   * - ``rdc_cluster`` (C9)
     - SIGNOFF PASS, 32 checks
     - +0.745, +1.787, +2.255 (``shift`` +8.051)
     - +0.081, +0.146, +0.246

Every project check of that run passed except the RC correlation, which is
missed after three recorded attempts, so the design is not fully signed off
for that reason alone. Flat timing gives setup +0.438 ns at slow and hold
+0.170 ns at slow and +0.033 ns at fast, each the track's own worst path.
Power at full load is 242.44 mW (top, tracks included) and idle power 10.26%
of full load. The drop split is 0.337% (VDD) and 0.437% (VSS), and sign-off's
drop is 0.123% on the track and 0.258% on the top.

Closed in this release
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Flat hold of the top's outputs at slow
     - +0.170 ns worst in the flat session (was -0.049 ns on five output
       ports of C8); the top's flow counts its port budgets from the flat
       mean arrival
     - C9 (``runs/flat_port_budget.rst``)
   * - Views' input constraints
     - measured with the track's derates and the top's clock slew; the
       register bus crossing at fast read +0.104 ns at the top against
       +0.009 ns flat on C8, and +0.080 ns flat on C9
     - S10 and C9 (``runs/flat_port_budget.rst``)
   * - Acquisition after a core reset
     - diagnosed: the timing loop can hold the preamble tone half a bit off,
       and the burst after the tone can give a false sync or loops that do
       not recover; the core reset plays no part
     - ``runs/acquisition_after_reset.rst``
   * - Stricter antenna deck (a probe run by hand, not a sign-off)
     - no violation on C9's GDS in 12.7 minutes (C8: two nets into the
       capture SRAMs at 222.7 and 202.2 against 200)
     - C9

Open in this release
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - RC correlation (bar 90% of nets within 10%, all 1,000 paths within 5%)
     - per-layer fit on the release layout: track 46.7% of nets and 967
       paths, top 39.1% and 876; best attempt 52.6% and 982 (track, S5)
     - Coupling depends on which neighbouring tracks are taken, known only
       after detailed routing. Three attempts are recorded in ``runs/``. The
       flow keeps the platform's values.
   * - Acquisition at a half-bit lock
     - 10 failures in 569 probe runs, all on the +0.3% track after locking
       half a bit off on the tone
     - Allowed by the specification, which has no rule that clears it. A fix
       belongs in the specification and the frozen RTL, and none was tried.
   * - Placement margin of the top
     - 2.00 ns, of which about 1 ns carries the skew of the built tree
     - Placement runs with ideal clocks; modelling the tree's arrivals at
       placement was not tried.
   * - Mutant survivors
     - 5 at the top, 4 at the track
     - Each changes nothing that a port can show within the specification
       (``runs/mutants_fourth.rst``).
   * - Cell count
     - 120,994 logic cells against about 79,000
     - The track is about twice its estimate at ``EQ_TAPS`` 8; nothing was
       padded or cut.
   * - Incremental build of the top
     - the top's stages after synthesis do not take the track's fast and
       typical views or their arrival files as inputs
     - A make that changes only those files redoes no stage of the top. A
       clean build, as for every release, is not affected.
