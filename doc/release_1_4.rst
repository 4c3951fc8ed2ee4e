Release 1.4
===========

Release 1.4 is release 1.3's function with seven mends, laid out again at
both levels. The mends stop the capture engine from writing a word at a stop
or keeping the old track's word and trigger at a restart, start ``cap_valid``
and the dropout detector at the first sample after an enable, keep the window
bit on windows of any length, and let the baseline loop follow the sample
itself while the preamble tone is acquired, so that a DC offset can no longer
hold the tone off its phase (``runs/release_1_4_mends.rst``). The seventh
holds the equalizer's taps while a track acquires, so that they no longer
adapt on the tone while the timing loop pulls in and the first data bits
after the tone are read without error (``runs/acquisition_mend.rst``). The flow estimates
every stage's parasitics on the project's own RC fit, and the top's clock is
distributed by plan (``doc/spec_floorplan.rst``, clock structure) so that the
registers of both levels are clocked together.

Building it
-----------

``rtl/`` and ``tb/`` hold the function (release 1.3's ECO patch is applied
there), and release 1.4 has its own configurations (``rdc_track_14`` and
``rdc_cluster_14`` in ``signoff/`` and ``designs/``), settings, RC inputs,
clock plan, routed ECO settings and margin table in ``flow/release_1_4``, and
its own build folder, ``build/r14``. The project's make rules run there in a
work folder whose ``flow/`` is ``flow/release_1_4`` (``release_1_4.mk``).
``make signoff`` builds both levels, signs them off, runs every project check
and release 1.4's target checks, and writes the hand-off. ``make r14``,
``make signoff-14`` and ``make r14-checks`` run those parts alone, and
``make r14-TARGET`` runs any other target in the work folder. Each level's
``settings.tcl`` in ``flow/release_1_4`` is a copy of release 1.3's with
release 1.4's changes; the files that do not change are links to release
1.3's. Release 1.2's layout and release 1.3's routed ECO (``eco/eco.mk``,
``eco/scripts``, ``eco/acquisition.patch``) are no longer part of the build
and run at commit ``96c0335``.

The outlines and pin edges are release 1.3's (track 1272.00 x 839.16 um, top
1512.96 x 3840.48 um), held by ``core_height_held``. The track starts at
52.5% (52.2% over the rows that the floorplan plans), within the 1% of
``channel-width``.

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
     - SIGNOFF PASS at both levels (30 and 31 checks) on release 1.3's
       function; clock spread and margin table missed
       (``runs/release_1_4_second_layout.rst``)
   * - S14 and C12, commit ``e3dae03``
     - the mended function; S13's and C11's settings, with clock nets over
       the fanout limit split at both levels and repeaters to registers more
       than 800 um from their clock driver at the top
     - SIGNOFF PASS at both levels (30 and 31 checks)
       (``runs/release_1_4_mends.rst``); the track can read unerased errors
       in the first data bits after a tone
   * - S15 and C13, commit ``68e5b22``
     - the taps held through acquisition; S14's and C12's settings
     - SIGNOFF PASS at both levels (30 and 31 checks)
       (``runs/acquisition_mend.rst``)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Power (mW)
   * - ``rdc_track_14`` (S15)
     - SIGNOFF PASS, 30 checks
     - +0.147
     - +0.064
     - 57.741
   * - ``rdc_cluster_14`` (C13 on S15)
     - SIGNOFF PASS, 31 checks
     - +0.337
     - +0.092
     - 244.516
   * - ``rdc_track_14`` (S14)
     - SIGNOFF PASS, 30 checks
     - +0.206
     - +0.068
     - 57.333
   * - ``rdc_cluster_14`` (C12 on S14)
     - SIGNOFF PASS, 31 checks
     - +0.663
     - +0.091
     - 242.955

S15 and C13 are ``signoff run --record`` runs on the work folder's build of
commit ``68e5b22``. The track's run took the testbench of that commit. The
top's run began on it and overlapped the edit of commit ``a47ebbf`` to the
capture run, so its bench, gate-level and mutant checks may have read either
version of that file. A fresh-clone ``make -k -j3 signoff
SIGNOFF_FLAGS=--release`` of commit ``3fa7312``, which holds the final
testbench, into an empty build folder rebuilt both levels with the DEF of S15
and C13 to the byte, gave SIGNOFF PASS at both levels under the release bars
with the same setup, hold, power, coverage and mutant figures, ran every
project check and release 1.4's target checks, and wrote the hand-off, in
1 h 52 min 55 s next to a CI run. Its checks failed only on the misses listed
below and the RC correlation.

S14 and C12 are the same runs at commit ``e3dae03``. A fresh-clone
``make -k -j3 signoff SIGNOFF_FLAGS=--release`` of commit ``5fc2c0a`` into
an empty build folder rebuilt both levels to the same layout (each level's
DEF equal to the work folder's), gave SIGNOFF PASS at both levels under the
release bars with the same figures, ran every project check and release
1.4's target checks, and wrote the hand-off, in 1 h 13 min 38 s. The clone
lay outside the project's workplace, so its runs had no locked limits to
compare (``lock`` not applicable); ``signoff lock`` passes in the working
checkout.

Function checks of the sign-off command on the sources and testbench of
commit ``3fa7312`` (``make ci`` runs them): the track's configuration reaches
100% of lines and 98.88% of branches, the top's 99.77% and 99.02%. Mutants:
track 27 of 30 and 19 of 20 control caught, top 27 of 30 and 20 of 20. The
survivors and why no test at the ports reaches them are listed below.
The cluster testbench of commit ``1839ce8`` also sweeps ``rst_n`` over the
end of a read, where a response that the core gave before the reset must
still reach the port (``runs/mutant_bridge_response.rst``). The top's
function checks on it gave the same mutant figures, 27 of 30 and 20 of 20,
with lines at 99.766% and branches at 99.022%. ``make signoff-14`` at
commit ``534b9db`` in a new work folder rebuilt both levels and gave SIGNOFF
PASS at both, with S15's and C13's figures and the new bench in ``bench`` and
``gatesim``.

Targets of release 1.4 on S15 and C13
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
     - 0.667 ns (2.882 to 3.550 ns)
     - 1.527 ns
     - missed
   * - latest clk arrival at slow
     - 4.50 ns
     - 3.550 ns
     - 5.764 ns
     - met
   * - the top's own spread at slow
     - 0.50 ns
     - 0.667 ns
     - 1.527 ns
     - missed
   * - top's stage margins
     - 1.00, 1.20, 0.60 ns
     - 1.00, 0.80, 0.40 ns
     - 2.00, 1.20, 0.60 ns
     - met; the margin table over release 1.4's runs misses
   * - cells added after synthesis
     - 30,398
     - 28,565
     - 30,398
     - met
   * - full-load power
     - 242.902 mW
     - 244.516 mW
     - 242.902 mW
     - missed by 1.614 mW
   * - hold buffers
     - 4,449
     - 1,688
     - 4,449
     - met
   * - idle share of full-load power
     - 10.23%
     - 9.26% (22.593 of 244.022 mW, typical corner)
     - 10.23%
     - met
   * - track clock slew against the views
     - 0.03 ns
     - at most 0.018 ns off (0.117 to 0.119 ns at slow, 0.052 to 0.055 ns
       at fast)
     -
     - met
   * - RC input against the measured fit
     - 5%
     - track 2.48%, top 4.59% (clock wire resistance)
     -
     - met

At fast the flat clk arrivals span 1.298 to 1.616 ns. The track's own tree
spans 2.448 to 2.847 ns at slow (0.399 ns, S14 0.276 ns, S13 0.498 ns). The
margin table of S15 and C13 alone is covered at every stage of the top, and
at the track's global route, but the track's placement drifted 0.517 ns
against its 0.35 ns and its clock tree 0.385 ns against 0.30 ns; over every
run the table needs 0.55, 0.40 and 1.35 ns. Other project checks on S15 and
C13 (``make -C build/r14 -k FLAT_SOURCE=signoff``): flat timing passes (func
setup +0.147 ns, hold +0.073 ns at fast, crossings +0.938 and +0.100 ns),
ir-split gives VDD 0.334% and VSS 0.389%, and scan-flush, reset-x-check,
loop-latency (1 and 6 cycles), channel-width (22.68 um, 52.7%) and
idle-clocks (0 of 66 gated clock nets toggle) pass. The RC inputs are within
5% of the fits measured on S15 and C13. The RC correlation is missed as in
every release: track 47.6% and 908 of 1,000 paths, top 38.7% and 849. The
figures of S14 and C12 are in ``runs/release_1_4_mends.rst``.

Still open
----------

* The clock spread (``clock_spread`` in ``signoff/pending``), second of three
  attempts: the track's tree and the capture engine's branch, which spans
  the top's window.
* The margin table over release 1.4's runs (``margin_table``).
* Full-load power (``full_load_power``), 1.614 mW over release 1.3's. The
  mends' registers and clock buffers take part of it; the rise from S14 to
  S15 (0.408 mW a track) was not traced.
* Mutants that no legal input at the ports shows, each with its reason
  (``runs/mutants_fifth.rst`` and the function run records): track 14 (the
  root gate's test enable, open only while the track's datapath is held in
  reset), 20 (bit 0 of the main tap's product, always 0 since that tap is
  fixed at 1,024), 25 (``request`` loaded with 0 by the clock edges inside
  core reset), 98 (``bit_erasure`` outside ``bit_valid``, which no reader
  uses); top 7 (``hold_2`` loaded from a reset register by the edges inside
  the datapath reset), 18 (a stream's gate open only while its state is
  cleared and held) and 23 (the request synchronizer, loaded with 0 by the
  edges inside core reset).
* Weaknesses of the mends' tests (``runs/release_1_4_mends.rst``): the
  75,000-sample dropout at the cluster is followed by a disable and enable,
  so a resync search past such a window is not checked; the FIFO half of the
  long-window mend cannot be seen at the ports; the long-window test checks
  from D + 300 samples after the dropout's start, at ``EQ_TAPS`` 8; a stop
  is tested only on an untriggered capture.
* After the seventh mend the acquisition run's bounds hold over the
  acquisition range (``runs/acquisition_mend.rst``, 9,888 runs of the probe
  at ``EQ_TAPS`` 8, 11 and 14): ``GAIN`` in the tone's last 400 cycles read
  0.857 to 0.972 of its value on data, and no track missed the gain-ratio or
  ``BASELINE`` bound. Two tracks at 25 LSB and ``EQ_TAPS`` 14 failed the
  run's check that ``BASELINE`` holds on data at a baseline shift of 5, one
  move in 12 reads each, as two tracks had in a probe run before the mend.
  Each came from one slicer error of exactly 32 half LSB, the smallest that
  steps the loop at that shift, with the data right; why those samples lay
  that far from their level was not traced.
* A tone that starts after acquiring is cleared updates the taps in its first
  15 bits, as data does. No test runs a second tone without an enable.
* Design review E3 (minor, model only), the top's clock tree stage that is not
  bit-repeatable, and the flat port offset, one figure for both corners, as
  in release 1.3.
