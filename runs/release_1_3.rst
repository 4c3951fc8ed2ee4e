Release 1.3: make of commit 81249b5 from a fresh clone
=======================================================

Release 1.3 was made by one command on a fresh clone of commit ``81249b5``,
whose build folder was an empty folder (a link to it, as the README asks):

::

    git clone <repository> rel13c && cd rel13c && git checkout 81249b5
    ln -s <empty folder> build
    make -k -j3 signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.2 of both levels from the sources, signed it off, made
the ECO of release 1.3 on those databases (``make eco``), signed off both
ECO configurations, ran every project check on release 1.2 and again on the
ECO's layout (``make eco-checks``), and wrote the hand-off of the ECO's
layout. Later commits change only documents and run records, no input of
make or of sign-off.

Time: started 13:11:13 UTC and ended 14:40:36 UTC on 2026-12-25, 1 h 29 min
23 s of wall time (5,363 s), 35,172 s of user time, 684% CPU on average, at
most 4.1 GB resident in one process. The flow ran with ``NUM_CORES=8`` in
each stage and make with three jobs. A KLayout probe (below) ran beside it
for ten minutes.

The make of commit ``51fdc7a`` before it, also from a fresh clone into an
empty build folder (11:16:01 to 12:58:16 UTC, 1 h 42 min 15 s), gave the
same verdicts, figures and hand-off, and the same check lines but the top's
clock tree drift (below). ``81249b5`` only adds the
margin table's test of its same-run tolerance (below), which that make did
not have. The two makes' placed, clock tree, global route, routed and final
databases of both levels (``4_place.odb``, ``5_cts.odb``, ``6_grt.odb``,
``7_route.odb``, ``final.odb``) and the ECO track's ``final.odb`` are
identical by checksum, except the top's ``5_cts.odb`` (below); their four
GDS files differ only in the dates of their library and cell headers.

make ended with status 2, and only for ``rc-correlation``, which failed on
release 1.2 and again on the ECO's layout, as listed (below). ``-k`` let
every other part run, and each of them passed.

Verdicts
--------

.. list-table:: ``signoff run ... --release`` in this make (build/signoff and build/eco/build/signoff)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at slow, typical, fast, ``func`` (ns)
     - Hold at fast, typical, slow, ``func`` (ns)
     - Power, IR drop
   * - ``rdc_track`` (release 1.2, S10)
     - SIGNOFF PASS: 31 passed; not applicable: frozen, levels, faults
     - +0.438013, +2.325713, +3.150516 (``shift`` slow +25.842198)
     - +0.03196, +0.083688, +0.169683
     - 56.339 mW, 0.123%
   * - ``rdc_cluster`` (release 1.2, C9)
     - SIGNOFF PASS: 32 passed; not applicable: frozen, faults
     - +0.744635, +1.636687, +2.110237 (``shift`` slow +8.051122)
     - +0.082533, +0.145804, +0.245968 (``shift`` fast +0.080586)
     - 242.435 mW, 0.258%
   * - ``rdc_track_eco`` (E1)
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults
     - +0.205978, +2.322268, +3.147814 (``shift`` slow +25.837242)
     - +0.03412, +0.089213, +0.175755
     - 56.455 mW, 0.123%
   * - ``rdc_cluster_eco`` (C9 on E1)
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults
     - +0.744635, +1.636687, +2.110237 (``shift`` slow +8.051122)
     - +0.082533, +0.145579, +0.245968 (``shift`` fast +0.080586)
     - 242.902 mW, 0.258%

The ECO figures of sign-off: track 241 cells added, 120 removed, 0 resized,
0 moved, 576 nets routed again; top 0 added, 0 removed, 0 resized, 0 moved,
0 nets routed again. Logic cells 29,509 a track and 4,882 at the top,
``all_levels_cells`` 122,918.

All 74 figures that ``runs/signoff.csv`` records for the four
configurations (E1 and C9 on E1 from commit ``8a6e748``, S10 and C9 from the
release 1.2 runs) equal this make's to the digits recorded. The ECO's stage
log gives the same lines as run E1 (``eco_track.rst``), from ``ECO netlist:
237 cells added, 120 removed`` to ``final, setup at slow: worst slack 0.206
ns``. The two ECO pictures this make drew (build/eco/build/\*/reports/final.png)
equal ``doc/images/rdc_track_eco_routed.png`` and
``doc/images/rdc_cluster_eco_routed.png`` to the byte, and release 1.2's two
equal ``rdc_track_routed.png`` and ``rdc_cluster_routed.png``.

Mutants of the release runs
---------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Caught
     - Survivors
   * - ``rdc_track_eco``
     - 27 of 30 and 19 of 20 control
     - 14, 20, 25, 97: the same mutations as release 1.2's survivors 14, 19, 25, 95 in this make
   * - ``rdc_cluster_eco``
     - 27 of 30 and 18 of 20 control
     - 7, 18, 23, 99, 110: the same mutations as release 1.2's survivors 7, 18, 23, 98, 109 in this make

Mutant 98 of the top's draw (``u_track0``'s older sign never updated, the
ECO's new logic) is caught by the bench's acquisition run
``+test=acquisition +seed=3 +pclk_phase=3.9 +read_level=0.8``. In the run at
commit ``8a6e748`` it had survived, when that run was seed 29 at 11.5 ns.
No survivor lies in the ECO's logic at either level now.

Project checks
--------------

.. list-table:: Lines of the make log
   :header-rows: 1

   * - Check
     - Release 1.2 (S10 and C9)
     - ECO's layout (E1 and C9)
   * - flat timing, ``func``
     - setup +0.438 ns slow; hold +0.033 ns fast, +0.170 ns slow; crossings +1.059, +0.080, +0.286 ns
     - setup +0.206 ns slow; hold +0.038 ns fast, +0.176 ns slow; crossings +1.056, +0.080, +0.291 ns
   * - ir-split
     - VDD 0.127% + 0.210% = 0.337%, VSS 0.127% + 0.310% = 0.437%
     - the same
   * - idle-power
     - 24.6512 mW, 10.26% of 240.3058 mW
     - 24.6622 mW, 10.23% of 241.0284 mW
   * - idle-clocks
     - 88 gated clock nets of disabled tracks, 0 toggle
     - the same
   * - scan-flush
     - 8 track chains of 401 to 404 flops, 36 top chains
     - 8 track chains of 401 to 413 flops, 36 top chains
   * - reset-x-check
     - no unknown output at 1,022 clock edges
     - the same
   * - loop-latency
     - ACS 1 cycle, timing loop 6 cycles
     - the same, on the patched RTL
   * - channel-width
     - 22.68 um, 52.1% in each track
     - the same
   * - margin table
     - passes; drifts track 0.208, 0.043, -0.197 ns (S7), top 1.261, 0.475, 0.144 ns (C9)
     - not part of ``eco-checks`` (the ECO has no placement or clock tree stage of its own)
   * - rc-correlation
     - FAIL: track 46.7% of nets, 967 of 1,000 paths; top 39.1% and 876
     - FAIL: track 46.4% and 928; top 39.1% and 876

Every project check's bad-input test in the make failed on its bad input as
intended (floorplan, scan flush, reset-X, loop latency, channel width, RC
correlation, ir-split, idle power, idle clocks, margin table with margins
below the drift and with rows 0.003 ns off).

The top's clock tree stage drifted 0.475 ns here, as in C9's committed row,
and 0.474 ns in the make of ``51fdc7a``. The clock tree stage's last command,
``optimize_mirroring``, flips a few trunk buffers differently from run to
run, so ``5_cts.odb`` is not the same file twice; the next stage's
legalization undoes the flips, and ``6_grt.odb`` to ``final.odb`` were
identical between the two makes (and between the make of ``1065333`` and the
build before it). The margin table takes a drift within 0.002 ns of a
committed row as that run, which is why ``rebuilt`` passed in both makes.
``make margin-table-bad`` now moves every committed row by 0.003 ns and
requires that neither level is then taken as a committed run; in this make
it printed both levels' note (``margin_table rdc_track: note the drift of
this build is no committed run's`` and the same for ``rdc_cluster``). On the
build of the ``51fdc7a`` make, a copy of the script with the tolerance at
0.005 ns gave no such note, so the test fails on a tolerance that is too
wide.

Earlier attempts at the release make
------------------------------------

- Commit ``c42b653`` added a thirteenth bench run to the ECO's design files;
  CI failed, since sign-off's design check allows at most 12 runs. Commit
  ``1065333`` replaced the twelfth run by seed 3 at read level 0.8.
- A fresh-clone make of ``1065333`` (73 min 27 s, status 2) passed
  ``rdc_track`` and ``rdc_track_eco`` and failed ``rdc_cluster`` on
  ``rebuilt`` alone (clock tree drift 0.474 against 0.475 ns). The ECO top's
  release stamp had also read a missing ``final_typ.spef`` under ``-j3``.
  The ECO top, ``eco-checks`` and the hand-off did not run. Commit
  ``51fdc7a`` fixed both: the stamp waits for the top's views, and the
  margin table has its 0.002 ns tolerance.
- A first fresh-clone make of ``51fdc7a`` was stopped by a machine restart
  after ``rdc_track`` had passed. The second one passed as described above.
  Its figures were recorded first, and the margin table's tolerance was then
  given its test in make (``81249b5``), which is why the release make was
  run once more.

Read level 0.6 (a probe, not part of make)
------------------------------------------

The acquisition run's gain-ratio bound (0.86 to 1.04) was set at the bench's
read level. The frozen and the patched benches were built as
``tests/eco/acquisition_cases.sh`` builds them, from the sources of
``51fdc7a`` (the same as ``81249b5``'s), and five acquisition runs were made on each at
``+read_level=0.6``: seed 3 at ``pclk_phase`` 3.9 ns, seed 29 at 11.5 ns, and
seeds 5, 11 and 31 at the bench's phase.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Track under test
     - Gain ratios, 20 tracks
   * - release 1.2
     - 5 of 5 fail
     - half a bit off in all five (128 of 256 bits follow the tone), 91 to 332 errors of 2,000 after the tone
     - 0.71 to 0.72
   * - release 1.3
     - 5 of 5 fail, on the gain-ratio bound only (17 ERROR lines, all of them the bound)
     - correct phase in all five (256 of 256), 0 errors of 2,000 after the tone
     - 0.84 to 0.87

On release 1.3 at this level the loop holds the tone at the correct phase and
reads the data without error; the bench's bound fails because the gain loop
has not settled as far on the tone at this amplitude. The bound is left as it
is, and the miss stays listed in the README.

Stricter antenna deck (a probe, not part of make)
-------------------------------------------------

The stricter copy of the kit's antenna deck from ``signoff help closing``
(diodes that only a higher metal joins not counted) was run by hand with
KLayout on the hand-off GDS of the ECO's top (the top of C9 with E1's
tracks merged) from the ``51fdc7a`` make, which equals this make's but for
its header dates: no violation in any of its rules, in 10 min 5 s. On C9
with release 1.2's tracks it had reported none either.

Not checked in this make
------------------------

- The databases of the earlier builds (E1 at ``391022e``, the release 1.2
  confirmation) were on a machine that was replaced, so this make was
  compared with them through the recorded figures and the pictures only; it
  was compared by checksum with the make of ``51fdc7a``.
