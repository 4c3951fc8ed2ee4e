Acquisition ECO on the preamble tone
====================================

The ECO in ``eco/acquisition.patch`` changes the timing loop's phase
detector. While the tone run is saturated (the 15 bits before have followed
the tone rule) and at least one of the current and previous slicer decisions
is nonzero, the detector takes the sign of each sample as its decision instead
of the three-level slicer. Half a bit off, the samples near 0 then get a
decision of their own, so the loop is pushed away from that point instead of
held there. The patch also carries the matching change of the reference model
and the bench's part described below. On the probe cases and the probe's
sweep from "Acquisition after a core reset", no track holds the tone half a
bit off any more and no run fails. The ECO has a weakness of its own, though.
Just above the bench's +1% speed offset the loop can lock on a false
frequency, where the release does not (see Pull-in range).

Bench
-----

The patch gives the testbench the probe's run options (``+pclk_phase``,
``+final_wait``, ``+tape_cycles``, ``+enable_at_ns``, ``+disable_instead``),
``+limit_ns`` for the watchdog, ``+offset`` for the speed offset of every
track, and a test ``+test=acquisition``. It is
the resets flow to its end: core reset 1,500 cycles after the enable, enable
again on a fresh 2,400-bit tone, sync required on every track. Its final wait
is 16,000 cycles and its tape 60,000 cycles unless the options say otherwise.
The bench may look only at ports and registers, so the acquisition is judged
by three quantities:

.. list-table:: Acquisition checks (limits from the derivation below and the sweep of 329 runs)
   :header-rows: 1

   * - Quantity
     - Tracks
     - Correct phase
     - Half a bit off
     - Limit
   * - ``GAIN`` in the last 400 cycles of the tone over ``GAIN`` on data
     - all four
     - 0.94 to 0.96
     - 0.64 to 0.79
     - 0.86 to 1.04
   * - detected bits that follow the tone rule, of the 256 that end 32 bits
       before the tone's end
     - slowest
     - 256
     - 128
     - at least 192
   * - detected bits after the tone that differ from the tape or are erased,
       of 2,000
     - slowest
     - 0
     - 44 to 538
     - at most 4

At the correct phase the tone reads +80, +80, -80, -80 (half LSB) at the
strobes, and half a bit later 0, +113, 0, -113. The gain loop drives the peaks
to 80, so half a bit off it settles at 80/113 = 0.71 of its value at the
correct phase. Measured on the tone against data, the correct phase gives 0.95
(taps at their reset value on the tone, adapted on data), and half a bit off
gives 0.77 to 0.79 where the loops recover and 0.64 where they do not. The
lower limit is the geometric mean of 0.79 and 0.94, and the upper one keeps
the same margin above 0.96. The detector turns the tone into 1100 at the
correct phase, where every bit is the complement of the one two before. Half a
bit off it gives 1110 or 0100, in which every other bit repeats, so half the
bits follow the rule and the limit sits midway. The slicer error is not seen
at any port, so the detection errors after the tone stand in for it, and the
bench's messages say so. The captured bits are placed on the tape where they
give the fewest errors over those 2,000 bits. No run at the correct phase had
an error there, and the fewest half a bit off was 44.

The capture engine records the detected bits (``CAP_SOURCE`` 2) of the slowest
track, at +0.3%, which is track 3 at seeds 5 and 29 and track 1 at seeds 11
and 31. It is started 400 cycles
before the tone's last sample leaves the look-ahead delay and takes 192 words.
``GAIN`` is read on data at least 6,000 cycles after the tone. Every register
access comes after the enable, so the enable instant and the tone phase are
those of the resets flow. With the bench's hunks alone on the release RTL and
model, the eleven runs of the design files print exactly the lines of the
release bench.

A run of the patched design, and the same case on the release::

    ACQUISITION track 0 gain ratio 0.94 (GAIN 426 on the tone, 467 on data)
    ACQUISITION track 3 tone phase correct (256 of 256 bits follow the tone), gain ratio 0.95 (GAIN 42f on the tone, 468 on data), errors 0 of 2000 after the tone

    ERROR 251198.2 ns: track 3 held the tone half a bit off: 128 of the last 256 detected tone bits follow the tone, at least 192 expected
    ERROR 251198.2 ns: track 3: 109 of the first 2000 detected bits after the tone differ from the tape, at most 4 allowed (stand-in for the slicer error)
    ERROR 285142.5 ns: track 3 found no sync after the core reset

The run for the ECO's design files is ``+test=acquisition +seed=29
+pclk_phase=11.5``. It takes 0.7 to 0.8 s, and the twelve runs together take
11.1 to 14.6 s one after another, depending on the machine's load (Verilator 5.046, ``+period_ns=7.5`` appended as the
sign-off bench does). The eleven existing runs pass on the patched design.
Seven of them print some lines differently, for example ``track_mbps`` of the
workload at seed 4 moves from 120.321 to 120.323 and its ``power_from_ns``
from 35244 to 30991, because the tracks find sync earlier.

Cases
-----

``tests/eco/acquisition_cases.sh`` builds the bench twice, on the release RTL
and model and on the patched copy, both with the bench's hunks, and runs each
case on both. The ten cases of the probe's table must fail on the release and
pass with the ECO. Three more at speed offsets of +1.03%, +1.15% and -1.15%
must pass on both, because the release passes them. The script prints one
line per case and exits nonzero on any other result. With the patch cut down
to its bench hunks it failed as it should (10 misses). It now exits 1 on the
three offset cases, which fail with the ECO::

    s29_p3.9_o1.03 (kept) | frozen pass, 0 errors: ... | patched fail, 42 errors: ...; first: track 1 found no sync within 7,000 cycles of enable MISS
    acquisition_cases: FAIL 3 results differ from the expected (fixed: fail on frozen, pass on patched; kept: pass on both)

.. list-table:: Cases of ``+test=acquisition`` (track 3 at +0.3%)
   :header-rows: 1

   * - Seed
     - ``pclk`` phase (ns)
     - Release: tone bits, gain ratio, errors
     - Release
     - ECO: tone bits, gain ratio, errors
     - ECO
   * - 29
     - 4.5, 6.5, 17.5
     - 128, 0.77 to 0.78, 93 to 222
     - fail, false sync
     - 256, 0.95, 0
     - pass
   * - 29
     - 11.5, 16.5, 17.0
     - 128, 0.77 to 0.78, 101 to 109
     - fail, false sync
     - 256, 0.95, 0
     - pass
   * - 29
     - 12.0, 19.0
     - 128, 0.64, 498 and 538
     - fail, loops not recovered
     - 256, 0.95, 0
     - pass
   * - 5
     - 3.9, 4.3
     - 128, 0.64, 505
     - fail, no sync
     - 256, 0.95, 0
     - pass

Every case of the probe fails on the release, as in the probe, and passes
with the ECO.
With ``CASES_SWEEP=1`` the script also runs the probe's 329 settings of seed
and phase. On the release 276 of them fail and 53 pass. The slowest track
holds the tone half a bit off in 149 runs, and 391 of 1,316 tracks show a gain
ratio below the limit, which are the probe's own counts. With the ECO all 329
pass, with gain ratios of 0.94 to 0.96 and no error after the tone.

Probe sweep
-----------

``PROBE_SOURCES=build/eco/src tests/probes/acquisition_after_reset.sh`` runs
the probe's bench on the patched RTL and model, with the same 569 runs, the
exact timing loop runs and the model probe (commit ``3e7f376``)::

    exact_s29: 4 tracks match the model, 0 half a bit off on the tone
    runs 569, failed 0
    reset against disable at the same enable instant: 120 of 120 pairs agree
    tone_lock offset 0.0030: 0 of 64 half a bit off

.. list-table:: Tone lock of the final enable over 329 runs, release against ECO
   :header-rows: 1

   * - Offset
     - Half a bit off, release
     - Half a bit off, ECO
     - Failures, release
     - Failures, ECO
     - Slicer error after, ECO (half LSB)
   * - +0.3%
     - 149
     - 0
     - 10
     - 0
     - 5.3 mean, 5.5 max
   * - +0.53%
     - 144
     - 0
     - 0
     - 0
     - 5.4 mean, 5.5 max
   * - +0.77%
     - 98
     - 0
     - 0
     - 0
     - 5.4 mean, 5.6 max
   * - +1%
     - 0
     - 0
     - 0
     - 0
     - 5.2 mean, 5.5 max

The 240 runs of the reset against disable pairs all pass (4 failures in each
variant on the release). In the exact timing loop runs at the reset Kp with a
full tone, ``FREQUENCY`` matches the patched model after each segment on all
16 tracks, which checks the RTL's new rule against the model's, and the model
holds no tone half a bit off (three on the release). The model alone holds no
tone phase of 64 half a bit off at any of the four offsets, after 2,400 or
8,000 bits of tone (release 29, 30, 21 and 0).

Acquisition time of the model
-----------------------------

A scratch copy of the model probe traced every strobe on a 2,400-bit tone at
gain 1.0, with the taps in their reset state, Kp 2 and Ki 10, over 64 tone
phases. The phase of a strobe is the distance of its instant (sample n - 2
plus mu/256, from the interpolator's input register) from the nearest bit
instant on tape. Over the tone's last 200 strobes the mean phase of every
locked run lies within 0.004 bit of 0. The acquisition time runs from the first strobe to the
first strobe after which every strobe of the tone stays within 1/16 bit.

.. list-table:: Acquisition on the tone, model, worst and mean of 64 phases
   :header-rows: 1

   * - Offset
     - Worst (strobes)
     - Worst (cycles)
     - Mean (strobes)
     - Release model
   * - -1%
     - 408
     - 457
     - 345
     - 408 strobes, none half a bit off
   * - -0.3%
     - 198
     - 219
     - 88
     - 28 of 64 half a bit off, the rest within 135 strobes
   * - +0.3%
     - 181
     - 201
     - 73
     - 28 of 64 half a bit off, the rest within 119 strobes
   * - +1%
     - 403
     - 444
     - 337
     - 410 strobes, none half a bit off

Pull-in range
-------------

The ECO narrows the range of speed offsets over which the loop locks on the
tone, and on the RTL its edge now lies just above the bench's +1%. Above it
the frequency integrator runs to the wrong sign during the tone and stays
there. At +1.03% (seed 29, first enable of the resets flow) track 1's
``FREQUENCY`` reaches +75,000 where the other tracks hold -47,500, and at
+1.15% track 1 reaches +93,000 to +106,000 against -53,000 (a scratch copy of
the bench that printed the integrators). Such a track finds no sync, or a
false one. We did not find why the sign decisions drive the
integrator that way.

The bench's hunks add a run option ``+offset`` that sets the offset of every
track, and the scratch trace of the model was run at more offsets. A track counts
as failed below if the run printed an error about it. Runs of one seed share
the first enable, so the counts of the RTL are not independent.

.. list-table:: Pull-in on the tone, ECO against release
   :header-rows: 1

   * - Offset
     - RTL, tracks failed of 48, ECO
     - RTL, release
     - Model, phases locked of 64, ECO
     - Model, release
   * - +1.0%
     - 0
     - 0
     - 64
     - 64
   * - +1.03%
     - 2
     - 0
     - not run
     - not run
   * - +1.1%
     - 1
     - 0
     - 64
     - not run
   * - +1.15%
     - 14
     - 0
     - 64
     - not run
   * - +1.25%
     - 44
     - 0
     - 48
     - 64
   * - +1.5%
     - 48
     - 1
     - 0
     - 64
   * - +2%
     - 48
     - 48
     - 0
     - 0
   * - -1.15%
     - 4
     - 0
     - not run
     - not run
   * - -1.25%
     - 37
     - 0
     - 63
     - 64
   * - -1.5%
     - 48
     - 1
     - 0
     - 64

The RTL runs are ``+test=acquisition`` at seeds 5, 11 and 29 and ``pclk``
phases 3.9, 4.5, 8.0 and 11.5 ns, made on a scratch copy with the same offset
option, whose three kept cases gave the same failures on the committed bench. The model counts a phase as locked when
every strobe of the tone's last 200 stays within 1/16 bit. With 8,000 bits of
tone at +-2%, the release model locks in 47 and 49 of 64 phases and the ECO's
in none. The cases script keeps three of the RTL failures (+1.03%, +1.15% and
-1.15%) as cases that must pass on both designs.

Not checked
-----------

- ``signoff run`` on the ECO's design files, gate-level runs, coverage and
  mutants with the new run. No hierarchical reference or file write was found
  in the bench's hunks by search.
- The tone phase and the errors after the tone are judged on the slowest track
  only, the others by ``GAIN`` alone.
- The acquisition time on the RTL, and the RTL against the model with the
  gain, baseline and LMS loops running.
- The cause of the narrower pull-in range is open, and the acquisition time
  was measured on the model only. Offsets other than the bench's +0.3% to +1%
  were run on 12 settings each, not swept.
- Other preamble lengths, ``RESYNC_LENGTH`` settings, and defects on the tone.
