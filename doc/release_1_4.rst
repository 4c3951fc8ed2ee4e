Release 1.4 (in progress)
=========================

Release 1.4 lays out release 1.3's function again at both levels: the sources
are ``rtl/`` and ``tb/`` with ``eco/acquisition.patch`` applied, as the ECO's
copy is made. Its flow estimates every stage's parasitics on the project's own
RC fit instead of the platform's values, and the top's clock is distributed
by plan (``doc/spec_floorplan.rst``, clock structure) so that the registers of
both levels are clocked together. It is not released yet: its second layout
signs off at both levels, but three of its own targets are still missed.

Building it
-----------

Release 1.4 has its own design names and configurations (``rdc_track_14`` and
``rdc_cluster_14`` in ``signoff/`` and ``designs/``), its own settings, RC
inputs, clock plan, routed ECO settings and margin table in
``flow/release_1_4``, and its own build folder, ``build/r14``. The project's
make rules run there in a work folder whose ``flow/`` is
``flow/release_1_4`` and whose sources are the patched copy
(``release_1_4.mk``). ``make r14`` builds both levels, ``make signoff-14``
signs them off, ``make r14-checks`` runs every project check and release
1.4's target checks in the work folder, and ``make r14-TARGET`` runs any
other target there. Each level's ``settings.tcl`` in ``flow/release_1_4`` is
a copy of release 1.3's with release 1.4's changes, so that release 1.3's
stay frozen; the files that do not change are links to release 1.3's. ``make signoff`` builds and signs off release 1.3 and
then release 1.4, and ``make handoff`` ships release 1.4 once both of its
levels have SIGNOFF PASS. Release 1.3's files are unchanged except where a
shared script gained a branch that only release 1.4's settings take, and
release 1.2's and the ECO's databases built again with those scripts equal
the release 1.3 make's by checksum, the top's clock tree database aside
(``runs/release_1_4_second_layout.rst``).

The outlines and pin edges are release 1.3's (track 1272.00 x 839.16 um, top
1512.96 x 3840.48 um), held by ``core_height_held``. A fresh synthesis of the
patched sources has more cells, so the track starts at 52.5% (52.2% over the
rows that the floorplan plans), within the 1% of ``channel-width``.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - What it changed
     - Outcome
   * - S11 and C10, commit ``10f9a7f``
     - estimates on release 1.2's fits, planned clock, delay cells in hold
       repair
     - placement drift 0.834 ns (track) and 1.720 ns (top): the fit's wire
       values were the layers' mean; flat clk spread 0.660 ns
       (``runs/release_1_4_first_layout.rst``)
   * - S13 and C11, commit ``9e6f6b9``
     - wire values fitted on the placement estimate, inputs from S11 and C10,
       clock gates at their sinks, routed ECO settings of the track
     - SIGNOFF PASS at both levels (30 and 31 checks); clock spread and
       margin table missed (``runs/release_1_4_second_layout.rst``)

Targets of release 1.4 on S13 and C11
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.4
     - Release 1.3
     - Status
   * - flat clk spread at slow
     - 0.50 ns
     - 0.891 ns
     - 1.527 ns
     - missed
   * - latest clk arrival at slow
     - 4.50 ns
     - 3.607 ns
     - 5.764 ns
     - met
   * - the top's own spread at slow
     - 0.50 ns
     - 0.712 ns
     - 1.527 ns
     - missed
   * - top's stage margins
     - 1.00, 1.20, 0.60 ns
     - 1.00, 0.80, 0.40 ns, but placement drifted 1.350 ns
     - 2.00, 1.20, 0.60 ns
     - margins met; the margin table misses
   * - cells added after synthesis
     - 30,398
     - 27,987
     - 30,398
     - met
   * - full-load power
     - 242.902 mW
     - 241.934 mW
     - 242.902 mW
     - met
   * - hold buffers
     - 4,449
     - 1,600
     - 4,449
     - met
   * - idle share of full-load power
     - 10.23%
     - 8.77% (21.050 of 239.890 mW, typical corner)
     - 10.23%
     - met
   * - track clock slew against the views
     - 0.03 ns
     - at most 0.019 ns off
     - 
     - met
   * - RC input against the measured fit
     - 5%
     - track 2.71%, top 7.53%
     - 
     - missed at the top

The clock network takes 87.330 mW of full load (36.10%) against release
1.3's 90.260 mW (37.16%): the top's own clock power fell from 11.091 to
7.485 mW.

Still open
----------

* The clock spread (``clock_spread`` in ``signoff/pending``), second of three
  attempts. The track's own tree widened from 0.258 to 0.498 ns, most of it
  after the clock tree stage, and the capture engine's branch spans the top's
  window.
* The margin table of release 1.4 (``margin_table``): the track's placement
  and clock tree margins are below their drift, and the top's placement drift
  (1.350 ns) is over the 1.00 ns it may carry.
* The top's RC input (``rc_fit_input``): the fit of C11 differs from its input
  by more than 5%, so the next layout takes the fit of C11.
* A trial of the third layout, with the margins that S13 and C11 need and
  the top's input from C11, stopped at the top's global route on congestion
  along the tracks' east edges.
* The release make from a fresh clone has not been run for release 1.4.
* The RC correlation stays missed as in release 1.3 (track 47.5% and 951 of
  1,000 paths, top 39.0% and 798, on the flow's own estimate).
