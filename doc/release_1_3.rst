Release 1.3
===========

Release 1.3 of DARKHAN-RDC is a functional ECO on the released layout of
release 1.2. It fixes the half-bit lock on the preamble tone (design review
W8): during acquisition on the tone the track's phase detector now takes the
sign of each sample as its decision, which leaves the phase half a bit off no
restoring force (track specification, Phase detector on a tone; doc/eco.rst).
The top's RTL and netlist are unchanged. Its released database is signed off
again against the ECO's track views, and its GDS is merged again with the
ECO's track.

rtl/ and tb/ stay as released, so make still rebuilds release 1.2 and signs
it off. eco/acquisition.patch holds the RTL, model and testbench changes,
which make applies to a copy, and the ECO is a set of stages on the released
track database (run E1, ``runs/eco_track.rst``).

Verdicts
--------

The ECO was built by make on the build folder of the release 1.2
confirmation (a clean-clone make of ``1f527ee``, layout of S10 and C9), at
commit ``391022e``, and signed off there with ``signoff run ... --record``
and then ``signoff run ... --release`` at commit ``8a6e748`` (track 31
checks, top 32, goals and frozen tables included). The project checks ran on
the ECO's layout with ``make eco-checks``' rules in build/eco.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under the release bars
     - Setup at slow, typical, fast (ns)
     - Hold at fast, typical, slow (ns)
   * - ``rdc_track_eco`` (E1)
     - SIGNOFF PASS, 31 checks
     - +0.206, +2.322, +3.148 (``shift`` +25.837)
     - +0.034, +0.089, +0.176
   * - ``rdc_cluster_eco`` (C9 on E1)
     - SIGNOFF PASS, 32 checks
     - +0.745, +1.637, +2.110 (``shift`` +8.051)
     - +0.081, +0.146, +0.246

ECO figures of the track: 241 cells added (nine scan registers, 220 cone
cells, 8 fanout buffers on released nets and 4 repair buffers), 120 removed,
none resized, none moved, 576 nets routed again. The top: no cell added,
removed or moved, no net rerouted, and its whole layout kept. The ECO
track's LEF equals the released one to the byte.

Acquisition
-----------

The probe's failing cases are cases of the ECO's bench. The design file's
twelfth run, ``+test=acquisition +seed=29 +pclk_phase=11.5 +read_level=0.8``,
fails on release 1.2 and passes on 1.3. The 10 failing cases of the probe
fail on release 1.2 and pass on 1.3, and the probe's whole sweep of 569 runs
on 1.3 gives no half-bit lock and no failure (``tests/eco/acquisition_cases.sh``
and ``runs/eco_acquisition.rst``).

Release 1.2's own configurations, ``signoff run signoff/rdc_track.toml
--release`` and ``signoff run signoff/rdc_cluster.toml --release`` on the same
build at commit ``8a6e748``, still give SIGNOFF PASS (31 and 32 checks).

What is still open
------------------

- A make of release 1.3 from a fresh clone into an empty build folder was not
  run. The ECO was made on the build of the release 1.2 confirmation, whose
  release databases a clean make rebuilds to the byte.
- The RC correlation, missed after three attempts, as in release 1.2.
- Design review E3: the sign rule still acts on the first two data bits after
  each tone (minor, model only).
- A mutant survivor in the new logic at the top's draw: the older sign of
  ``u_track0`` never updated. The bench's one acquisition run does not catch
  it there; a run with every track at +1% does, but passes on release 1.2,
  and the design file has no thirteenth run.
- The acquisition run fails at a read level of 0.6 on 1.3 too, where the
  workload run passes: its gain-ratio limit was set at the bench's level.
- The open items of release 1.2 that the ECO does not touch (README).
