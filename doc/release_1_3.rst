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

eco/acquisition.patch holds the RTL, model and testbench changes, which make
applies to a copy, and the ECO is a set of stages on the released track
database (run E1, ``runs/eco_track.rst``). rtl/ and tb/ now hold the patch
and release 1.4's mends, so release 1.2's layout and the ECO (``eco/eco.mk``,
``eco/scripts``) build and sign off at commit ``96c0335``, where ``make
signoff`` runs them (doc/eco.rst, Sources).

Verdicts
--------

Release 1.3 is commit ``81249b5``. ``make -k -j3 signoff SIGNOFF_FLAGS=--release``
on a fresh clone of it, into an empty build folder, rebuilt release 1.2 from
the sources, made the ECO on it, signed off all four configurations under the
release bars, ran every project check on both layouts and wrote the hand-off,
in 1 h 29 min 23 s (``runs/release_1_3.rst``). Only ``rc-correlation``
failed, as listed below. Later commits change documents only. The same make
of ``51fdc7a`` before it gave the same verdicts and figures; ``81249b5``
adds the margin table's test of its same-run tolerance.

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
     - +0.083, +0.146, +0.246 (``shift`` +0.081 at fast)
   * - ``rdc_track`` (release 1.2, S10)
     - SIGNOFF PASS, 31 checks
     - +0.438, +2.326, +3.151 (``shift`` +25.842)
     - +0.032, +0.084, +0.170
   * - ``rdc_cluster`` (release 1.2, C9)
     - SIGNOFF PASS, 32 checks
     - +0.745, +1.637, +2.110 (``shift`` +8.051)
     - +0.083, +0.146, +0.246 (``shift`` +0.081 at fast)

These are the figures of run E1 and of the ECO's first release runs at
commit ``8a6e748``, to every digit that ``runs/signoff.csv`` records, and
the layout pictures that the make drew equal the committed ones to the byte.
The stricter antenna deck of ``signoff help closing``, run by hand on the
hand-off GDS of the top, reports no violation.

ECO figures of the track: 241 cells added (nine scan registers, 220 cone
cells, 8 fanout buffers on released nets and 4 repair buffers), 120 removed,
none resized, none moved, 576 nets routed again. Setup at slow went from
+0.438 ns to +0.206 ns, hold at fast from +0.032 ns to +0.034 ns, and the
static drop from 0.123% to 0.123% (0.12275% to 0.12292%). The top: no cell
added, removed or moved, no net rerouted, and its whole layout kept. The ECO
track's LEF equals the released one to the byte.

The project checks on the ECO's layout (``make eco-checks``) pass: flat
timing (setup +0.206 ns at slow, hold +0.038 ns at fast and +0.176 ns at
slow), ir-split (VDD 0.337%, VSS 0.437%), idle-power (10.23% of full load),
idle-clocks, scan-flush, reset-x-check, loop-latency (ACS 1 cycle, timing
loop 6) and channel-width (22.68 um). The RC correlation is reported and
missed (track 46.4% of nets and 928 of 1,000 paths, top 39.1% and 876).

Acquisition
-----------

The probe's failing cases are cases of the ECO's bench. The design files'
twelfth run, ``+test=acquisition +seed=3 +pclk_phase=3.9 +read_level=0.8``
(track 0 at +1%), fails on release 1.2 (track 1 half a bit off) and passes
on 1.3. It replaced seed 29 at 11.5 ns, because the design files allow 12
runs and this one also catches the top draw's mutant in the new logic (below);
seed 29 at 11.5 ns stays a fixed case of the cases script. The 10 failing
cases of the probe fail on release 1.2 and pass on 1.3, and the probe's whole
sweep of 569 runs on 1.3 gives no half-bit lock and no failure
(``tests/eco/acquisition_cases.sh`` and ``runs/eco_acquisition.rst``).

Mutants of the release runs: track 27 of 30 and 19 of 20 control caught,
top 27 of 30 and 18 of 20. The survivors (track 14, 20, 25, 97; top 7, 18,
23, 99, 110) are those of release 1.2's runs; none is in the ECO's logic.

What is still open
------------------

- The RC correlation, missed after three attempts, as in release 1.2.
- Design review E3: the sign rule still acts on the first two data bits after
  each tone (minor, model only).
- The acquisition run fails at a read level of 0.6 on 1.3 too, on its
  gain-ratio bound only: at that level the patched loop holds the tone at
  the correct phase with no error after it, and the gain ratio is 0.84 to
  0.87 against the bound's 0.86 (a probe of five runs, ``runs/release_1_3.rst``).
  The bound was set at the bench's level and is left as it is.
- The top's clock tree stage is not the same file twice (``optimize_mirroring``
  flips a few trunk buffers), though the databases from global route on
  repeat; the margin table takes a drift within 0.002 ns of a committed row
  as that run (tested in make with rows 0.003 ns off).
- The open items of release 1.2 that the ECO does not touch (README).
