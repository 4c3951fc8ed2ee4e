Stage margins
=============

Placement, clock tree synthesis and global route each repair setup against an
estimate of the wires: placement parasitics with ideal clocks, then placement
parasitics with the built tree, then global-route parasitics. Each of these
stages repairs to a setup margin (``repair_timing -setup_margin``), so that the
slack still covers what extraction will take away. The technology set-up
(``scripts/tech_setup.tcl``) writes the margins into ``build/tech/margins.tcl``
from the margin lines of ``flow/stage_drift.txt``.

The specification asks that each stage's margin covers the measured slack
drift to extracted sign-off on every full run. ``flow/stage_drift.txt``
therefore keeps one row of drift for every full run at each level, and the
margins cover the worst row.

Each release keeps its own table. Release 1.3 (release 1.2's layout and the
ECO on it) builds with ``flow/stage_drift.txt``, whose rows are the runs up to
C9. Release 1.4 estimates on the RC fit and builds another clock, so its
drift is not release 1.3's: it builds with ``flow/release_1_4/stage_drift.txt``,
which holds only the full runs of release 1.4, and the margin table in its
work folder (``make -C build/r14 margin-table``) judges its margins against
those runs alone. A margin written for one release never rebuilds the other.

How drift is measured
---------------------

``make margin-table`` times the placed, clock tree and global route databases
of each level as the stage saw them, and the final database on its own
extracted SPEF at sign-off's corner RC (1.12 times the extracted capacitance
at the slow corner, read through ``flow/scripts/corner_rc.tcl``). The final
database's figures are sign-off's: at the track of run S5 the worst setup slack
is +0.249 ns in both. Everything is at the slow corner in the ``func`` mode.

The drift of a stage is its slack less the sign-off slack, so a positive
drift is optimism that the margin must cover. It is taken on the 100 worst
endpoints at sign-off, as the larger of the worst-slack drift and the 90th
percentile of the endpoint drifts. The largest endpoint drift is printed too
but not judged, because the later stages rebuild the few paths that drift
most.

The check fails when a margin that a build used is below that build's drift.
It also writes the table again (``build/checks_timing/margin/stage_drift.txt``)
with the rows committed so far and the drift of this build. A level whose
drift is within 0.002 ns of a committed row at every stage is taken as that
run again. The tolerance is there because the clock tree stage's last
command, ``optimize_mirroring``, flips a few trunk buffers differently from
run to run: the top's clock tree drift of C9 read 0.474 ns in the make of
commit ``1065333`` against the committed 0.475 ns, while the routed databases
of both makes were identical. ``make margin-table-bad`` moves every committed
row by 0.003 ns and fails unless the table then names both levels' drift as
no committed run's; with the tolerance widened to 0.005 ns in a copy of the
script, that test counted no such note and would fail. Any other drift is a
new run, named with ``TRACK_RUN`` or ``CLUSTER_RUN`` (run and commit), for
example::

   make margin-table TRACK_RUN="S7 1a2b3c4" CLUSTER_RUN="C6 1a2b3c4"

The new table keeps the committed margins and gives each stage a needed line,
the worst drift of the stage over every row rounded up to 0.05 ns. The
sign-off of ``rdc_cluster`` compares the committed table with the one just
written, so a full run whose drift is not committed yet, or that needs a larger
margin, fails there until the new table is committed.

Measured drift
--------------

.. list-table:: Slack drift from each stage to extracted sign-off (ns), slow corner, ``func``
   :header-rows: 1

   * - Run
     - Built by
     - Level
     - Margins built with
     - Placement
     - Clock tree
     - Global route
   * - S5
     - make of commit ``8509241``
     - ``rdc_track``
     - 0.35, 0.30, 0.15
     - +0.273
     - +0.145
     - -0.130
   * - S7
     - make of commit ``17c48b9``
     - ``rdc_track``
     - 0.35, 0.30, 0.15
     - +0.208
     - +0.043
     - -0.197
   * - C4
     - make of commit ``c4e8b2f`` on the track of S5
     - ``rdc_cluster``
     - 0.35, 0.30, 0.15
     - +1.090
     - +0.462
     - -0.039
   * - C7
     - make of commit ``6d482a8`` from a clean clone, on the track of S8
     - ``rdc_cluster``
     - 1.10, 0.50, 0.15
     - +1.192
     - +0.890
     - +0.003
   * - C8a
     - trial on ``6fa3a5f`` with the new global route, on C7's grid
     - ``rdc_cluster``
     - 1.20, 0.90, 0.15
     - +1.760
     - +1.016
     - +0.416
   * - C8b
     - trial as C8a
     - ``rdc_cluster``
     - 2.00, 1.20, 0.50
     - +1.775
     - +1.031
     - +0.503
   * - C8
     - make of commit ``75b3bba`` from a clean clone, on the track of S9
     - ``rdc_cluster``
     - 2.00, 1.20, 0.60
     - +1.119
     - +0.451
     - +0.182
   * - C9
     - make of commit ``9b152c5`` from a clean clone, on the track of S10
     - ``rdc_cluster``
     - 2.00, 1.20, 0.60
     - +1.261
     - +0.475
     - +0.144

Runs S8, S9 and S10, the tracks of the makes that built C7, C8 and C9, drifted
exactly as S7 at every stage, so the check takes each as that run again. The trials
C8a and C8b ran the top's stages by hand on copies of C7's synthesis and grid
(``runs/top_margins.rst``). They are kept because they were full runs of the
top, and C8b sets the needed margins.

Margins
-------

.. list-table:: Margins the flow builds with and the margins the drift needs (ns)
   :header-rows: 1

   * - Level
     - Stage
     - Margin
     - Needed
     - Covered
   * - ``rdc_track``
     - placement
     - 0.35
     - 0.30
     - yes
   * - ``rdc_track``
     - clock tree
     - 0.30
     - 0.15
     - yes
   * - ``rdc_track``
     - global route
     - 0.15
     - 0.00
     - yes
   * - ``rdc_cluster``
     - placement
     - 2.00
     - 1.80
     - yes
   * - ``rdc_cluster``
     - clock tree
     - 1.20
     - 1.05
     - yes
   * - ``rdc_cluster``
     - global route
     - 0.60
     - 0.55
     - yes

Each level repairs to margins of its own. The table lines are
``margin LEVEL STAGE NS``, and the technology set-up writes them into
``build/tech/margins.tcl`` for the stage scripts of each level. A needed margin
is the worst drift of the stage over every run of the level, rounded up to
0.05 ns. The check keeps the margins as committed, because changing one is a
flow change that rebuilds both levels, and it fails while a margin is below
its need.

Why the top drifts more than the track
--------------------------------------

Up to C7 the top's drift grew with its margin, and most of it was lost between
the clock tree and global route on the register bus. That loss was not an
estimate error. Global route's repair measured wire length on the routes,
which detoured along the tracks' east edges where the column's buses had
taken the vertical room, and it buffered 1,110 wires a second time. The top
now holds back less Metal2 (0.35 instead of 0.65), routes resistance-aware,
and gives the routes a limit of their own (390 um, against 300 um for
placement). On C7's clock tree database that left 245 wires to re-split and
took the register bus's loss from 0.467 to 0.283 ns on average.

With the register bus fixed, the top closed with about 0.6 ns more slack, and
the endpoints that are worst at sign-off became paths that had never been
critical. Two effects then set their drift:

* a weak driver on a long net turns a small capacitance error into a large
  delay error. A ``nor2_1`` at 2.15 ns of slew gained 0.38 ns from the
  global-route estimate to extraction. The top therefore repairs slew to
  0.5 ns (``max_transition``), which took the global-route drift from 0.503
  to 0.182 ns in the trials.
* placement runs with ideal clocks, while the top's tree spreads its
  registers over about 1.1 ns (the capture branch arrives about 1 ns before
  the port registers behind their delay buffers). About 1 ns of the placement
  drift of the capture engine's paths is that skew, and the placement margin
  carries it.

The track has no such spread and no long buses, so its drift stays within
0.3 ns. Modelling the top's clock arrivals at placement would shrink its
placement margin and has not been tried.

Release 1.4
-----------

Release 1.4 estimates on the RC fit and builds a planned clock, so its drift
starts a table of its own (``flow/release_1_4/stage_drift.txt``). Its top
may carry at most 1.00 ns of placement margin, and at most release 1.3's
1.20 and 0.60 ns at the clock tree and global route. The track's margins
follow its own drift.

.. list-table:: Drift of release 1.4's full runs (ns), slow corner, ``func``
   :header-rows: 1

   * - Run
     - Built by
     - Level
     - Margins built with
     - Placement
     - Clock tree
     - Global route
   * - S11
     - ``make r14-views-cluster`` at commit ``10f9a7f``
     - ``rdc_track``
     - 0.35, 0.30, 0.15
     - +0.834
     - +0.715
     - +0.105
   * - C10
     - as S11, on S11
     - ``rdc_cluster``
     - 1.00, 0.80, 0.40
     - +1.720
     - +0.901
     - +0.075
   * - S13
     - ``make r14-views-cluster`` at commit ``9e6f6b9``
     - ``rdc_track``
     - 0.35, 0.30, 0.15
     - +0.499
     - +0.319
     - +0.057
   * - C11
     - as S13, on S13
     - ``rdc_cluster``
     - 1.00, 0.80, 0.40
     - +1.350
     - +0.604
     - +0.020
   * - S14
     - ``make r14`` at commit ``e3dae03``, the mended function
     - ``rdc_track``
     - 0.35, 0.30, 0.15
     - +0.476
     - +0.300
     - +0.062
   * - C12
     - as S14, on S14
     - ``rdc_cluster``
     - 1.00, 0.80, 0.40
     - +0.924
     - +0.294
     - +0.019
   * - S15
     - ``make r14`` at commit ``68e5b22``, the taps held through acquisition
     - ``rdc_track``
     - 0.35, 0.30, 0.15
     - +0.517
     - +0.385
     - +0.067
   * - C13
     - as S15, on S15
     - ``rdc_cluster``
     - 1.00, 0.80, 0.40
     - +0.956
     - +0.521
     - +0.183

S11 and C10 estimated placement with the mean of the fit's layer values,
0.44 ohm/um for a signal wire, which leaves out the vias and detours that a
Steiner estimate cannot see. The fit now gives the placement estimate values
fitted on it (1.86 ohm/um on the track), and the inputs of S13 and C11 came
from S11 and C10. The table holds S13, C11, S14, C12, S15 and C13, because
S11 and C10 were built on an estimate that the flow no longer makes
(``runs/release_1_4_first_layout.rst``). Fitting the placement values took
the track's placement drift from 0.834 to 0.499 ns and the top's from 1.720
to 1.350 ns.

``make -C build/r14 margin-table`` fails over S13 to S15 and C11 to C13: the
track needs 0.55 ns at placement and 0.40 ns at the clock tree (margins 0.35
and 0.30),
and the top 1.35 ns at placement (margin 1.00, which is also the most the top
may carry). The miss is listed in ``signoff/pending``. The top's worst
endpoints at sign-off have about 1 ns of slack, and their drift lies in the
register bus and the capture engine, half before and half after the tree,
and in the capture gate's enable, which the tree stage moves after placement
(``runs/release_1_4_second_layout.rst``).
