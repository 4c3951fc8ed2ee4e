Acquisition ECO on the preamble tone
====================================

The ECO in ``eco/acquisition.patch`` changes the timing loop's phase
detector so that it can no longer hold the 1100 preamble tone half a bit off.
The figures below are for the final rule, which is the RTL and model hunks of
the patch as of commit ``e1c64e1``. The detector takes the sign of each sample
as its decision in place of the three-level slicer while the track is
``acquiring``, the tone run has reached 15 (or the rule has already started,
``tone_held``) and one of the current and previous slicer decisions is
nonzero. Once started, the rule stays on while either the slicer decisions or
the sample signs follow the tone rule, so a sample flickering at the slicer's
40 edge does not end it. ``acquiring`` is set by reset and enable and is
cleared for good after 127 tone bits in a row with no zero decision
(``lock_run``). From then on the detector is the release's.

On every case, sweep and probe run below the final rule passes, and the model
locks every tone phase at every offset from -2.5% to +2.5%. No failure of the
final rule was found.

Bench
-----

The patch gives the testbench the probe's run options (``+pclk_phase``,
``+final_wait``, ``+tape_cycles``, ``+enable_at_ns``, ``+disable_instead``),
``+limit_ns`` for the watchdog, ``+offset`` for the speed offset of every
track, and a test ``+test=acquisition``. Two options change the written
tape and the read signal of every track:

.. list-table:: Channel options of the bench
   :header-rows: 1

   * - Option
     - Effect
   * - ``+data_field=88``
     - frames 6 and 10 carry the byte (hex) 32 times, after 64 random bits of
       data, so ``88`` gives 256 bits of 1000 repeated
   * - ``+read_level=0.7``
     - read amplitude of every track as a fraction of the nominal 20 LSB
       (``level`` of the channel)

The bench prints an ``INFO read level`` line when either option is given and
is otherwise unchanged. The test ``+test=acquisition`` is the resets flow to
its end: core reset 1,500 cycles after the enable, enable again on a fresh
2,400-bit tone, sync required on every track. Its final wait is 16,000 cycles
and its tape 60,000 cycles unless the options say otherwise. The bench may
look only at ports and registers, so the acquisition is judged by three
quantities:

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
at any port, so the detection errors after the tone stand in for it. The
captured bits are placed on the tape where they give the fewest errors over
those 2,000 bits.

The capture engine records the detected bits (``CAP_SOURCE`` 2) of the slowest
track. It is started 400 cycles before the tone's last sample leaves the
look-ahead delay and takes 192 words. ``GAIN`` is read on data at least 6,000
cycles after the tone. Every register access comes after the enable, so the
enable instant and the tone phase are those of the resets flow.

The eleven released runs of the design files, built with the bench's hunks on
the release RTL and model, print exactly the lines of the release bench
(a scratch build of the release bench, compared with the cases script's logs
line by line, Verilator's own closing lines left out). On the
patched design they pass, and seven of them print some lines differently
because the tracks find sync earlier, for example ``track_mbps`` of the
workload at seed 4 moves from 120.321 to 120.323 and its ``power_from_ns``
from 35244 to 30991.

The twelfth run is ``+test=acquisition +seed=3 +pclk_phase=3.9
+read_level=0.8`` since commit ``1065333``; until then it was
``+test=acquisition +seed=29 +pclk_phase=11.5 +read_level=0.8``, which stays
a fixed case of the cases script. The design check allows 12 runs: a
thirteenth run (commit ``c42b653``) failed it in CI with "13 runs (at most
12)". Seed 3 puts track 0 at +1% and track 1 at +0.3%. The run answers the
survivor of the top's mutant draw in the new logic, number 98 of the ECO
top's sign-off on the build of the release 1.2 confirmation: ``u_track0``'s
older sign never updated (its ``sample_valid`` condition stuck at 0). The
mutant bench of that sign-off (``mutants/bench0``, run with
``+signoff_mutant=98``) was run at seeds 3, 7, 11, 27 and 31, the seeds that
put track 0 at +1%, ``pclk`` phases 3.9 and 11.5 ns and read levels 0.7, 0.8
and 1.0:

.. list-table:: Mutant 98 against acquisition runs with track 0 at +1%
   :header-rows: 1

   * - Read level
     - Mutant caught (errors in track 0)
     - Without the mutant
   * - 0.8
     - 10 of 10
     - 10 of 10 pass
   * - 0.7
     - 7 of 10
     - 10 of 10 pass
   * - 1.0
     - 0 of 10
     - 10 of 10 pass

With the mutant, track 0 of the chosen run finds no sync within 7,000 cycles
of enable, and its ``GAIN`` on the tone is 0.75 of its value on data. The
older sign feeds the rule's test that the sample signs follow the tone, so
the rule then rests on the slicer decisions alone, as the first rule did
(E2); the failing track was not traced further than these two lines. The
track draw's two survivors of the first E1 sign-off, the tone flag (mutant 2)
and the older sign (mutant 91) never updated, which only the seed 29 run had
caught, fail the seed 3 run too (in track 0), with the mutant bench of the
ECO track's sign-off on the same build; without a mutant both runs pass.

The seed 3 run also fails on release 1.2 (track 1 holds the tone half a bit
off, 115 of 2,000 bits wrong after the tone), so it is a fixed case of the
cases script as well. In the release make of commit ``81249b5``
(``release_1_3.rst``) the sign-off's own mutant runs caught 98 at the top and
2 and 91 at the track, each with this run.

Cases
-----

``tests/eco/acquisition_cases.sh`` builds the bench twice, on the release RTL
and model and on the patched copy, both with the bench's hunks, and runs
every case on both. It prints one line per case and exits nonzero when a
result breaks the case's rule:

.. list-table:: Rules of the cases script
   :header-rows: 1

   * - Rule
     - Cases
     - Release
     - ECO
   * - fixed
     - the ten failures of the probe, ``+test=acquisition`` at seeds 29 and 5,
       and the acquisition runs of the design files at read level 0.8, the
       present one (seed 3) and the earlier one (seed 29 at 11.5 ns)
     - must fail
     - must pass
   * - kept
     - speed offsets +1.03%, +1.15% and -1.15%, the eleven released runs of
       the design files, the 0x88 field at seeds 1, 4, 8 and 9
     - must pass
     - must pass
   * - level
     - workload at seeds 10 to 29 and read levels 0.6, 0.7, 0.8, 0.9 and 1.0
     - recorded
     - must pass where the release passes

On the final patch the script passed with ``CASES_SWEEP=1`` and
``CASES_OFFSETS=1`` (647 s with six jobs, both builds of about 395 s each
included)::

    s29_p11.5 (fixed) | frozen fail, 47 errors: track 3 tone phase half a bit off (128 of 256 bits follow the tone), gain ratio 0.77, errors 109 of 2000 after the tone; ... | patched pass, 0 errors: track 3 tone phase correct (256 of 256 bits follow the tone), gain ratio 0.95, errors 0 of 2000 after the tone
    s29_p3.9_o1.03 (kept) | frozen pass, 0 errors: track 0 tone phase correct (256 of 256 bits follow the tone), gain ratio 0.94, errors 0 of 2000 after the tone | patched pass, 0 errors: ...
    level0.6_s22 (level) | frozen fail, 17 errors; first: track 2: first bytes aa 44 5f b8 at 33243.8 ns follow no sync pattern written after enable | patched pass, 0 errors
    acquisition_cases: PASS, every fixed case fails on the frozen design, every kept case passes on both, and no level run fails on the patched design alone

At commit ``1065333``, with the two acquisition cases at read level 0.8 (12
fixed cases), the script passed again without the two sweeps (three jobs):
every fixed case fails on the release and passes on the ECO, every kept case
passes on both, and the level sweep gave the figures of the level table
below.

.. list-table:: Cases of ``+test=acquisition`` (track 3 at +0.3%, the offset cases with every track at the offset)
   :header-rows: 1

   * - Case
     - Release: tone bits, gain ratio, errors
     - Release
     - ECO: tone bits, gain ratio, errors
     - ECO
   * - seed 29, ``pclk`` phase 4.5, 6.5, 17.5 ns
     - 128, 0.77 to 0.78, 93 to 222
     - fail, false sync
     - 256, 0.95, 0
     - pass
   * - seed 29, ``pclk`` phase 11.5, 16.5, 17.0 ns
     - 128, 0.77 to 0.78, 101 to 109
     - fail, false sync
     - 256, 0.95, 0
     - pass
   * - seed 29, ``pclk`` phase 12.0, 19.0 ns
     - 128, 0.64, 498 and 538
     - fail, loops not recovered
     - 256, 0.95, 0
     - pass
   * - seed 5, ``pclk`` phase 3.9, 4.3 ns
     - 128, 0.64, 505
     - fail, no sync
     - 256, 0.95, 0
     - pass
   * - seed 29, ``pclk`` phase 11.5 ns, read level 0.8
     - 128, 0.76, 89
     - fail
     - 256, 0.92, 0
     - pass
   * - seed 3, ``pclk`` phase 3.9 ns, read level 0.8 (track 1 at +0.3%,
       track 0 at +1%)
     - 128, 0.76, 115
     - fail
     - 256, 0.92, 0
     - pass
   * - +1.03%, +1.15%, -1.15%
     - 256, 0.94 to 0.95, 0
     - pass
     - 256, 0.94 to 0.95, 0
     - pass

Data of 1000 repeated reads like the tone half a bit off, and the first rule
(below) pushed the loop off during such data. The field cases and the level
sweep were also run on a copy with the first rule's RTL and model hunks
(commit ``a33f725``) and the bench's present hunks, which shows that both
catch it:

.. list-table:: Workload with a 256-bit 0x88 field in frames 6 and 10
   :header-rows: 1

   * - Seed
     - Release
     - First rule
     - Final rule
   * - 1, 4, 8, 9
     - 4 of 4 pass
     - 4 of 4 fail, most field bytes delivered as 0xcc or 0x99
     - 4 of 4 pass

.. list-table:: Workload at seeds 10 to 29 over read level, runs passed of 20
   :header-rows: 1

   * - Read level
     - Release
     - First rule
     - Final rule
   * - 0.6
     - 19
     - 14
     - 20
   * - 0.7
     - 20
     - 6
     - 20
   * - 0.8
     - 19
     - 3
     - 20
   * - 0.9
     - 20
     - 11
     - 20
   * - 1.0
     - 20
     - 20
     - 20

The release's two failures (seed 22 at 0.6 and seed 17 at 0.8) are a track
that aligns on no sync pattern after the enable. They pass with the final
rule, and we did not look further into them.

With ``CASES_SWEEP=1`` the script also runs the probe's 329 settings of seed
and phase. On the release 276 of them fail and 53 pass. The slowest track
holds the tone half a bit off in 149 runs, and 391 of 1,316 tracks show a gain
ratio of 0.64 to 0.79. With the final rule all 329 pass, every tested track
holds the correct phase with no error after the tone, and the gain ratios of
the 1,316 tracks lie between 0.94 and 0.96.

Probe sweep
-----------

``PROBE_SOURCES=<patched copy> tests/probes/acquisition_after_reset.sh`` runs
the probe's bench on the patched RTL and model, with the same 569 runs, the
exact timing loop runs and the model probe (418 s with four jobs)::

    exact_s29: 4 tracks match the model, 0 half a bit off on the tone
    runs 569, failed 0
    reset against disable at the same enable instant: 120 of 120 pairs agree
    tone_lock offset 0.0030: 0 of 64 half a bit off
    tone_lock_long offset 0.0030: 0 of 64 half a bit off

.. list-table:: Tone lock of the final enable over 329 runs, release against final rule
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

The release's columns are those of "Acquisition after a core reset". All 240
runs of the reset against disable pairs pass. In the exact timing loop runs,
``FREQUENCY`` matches the patched model after each segment on all 16 tracks,
which checks the RTL's final rule against the model's, and the model holds no
tone half a bit off. The model alone holds no tone phase of 64 half a bit off
at the four offsets, after 2,400 or 8,000 bits of tone.

Pull-in range and acquisition time
----------------------------------

``tests/probes/tone_pullin.sh`` runs the timing loop model alone on a tone at
gain 1.0, with the taps in their reset state, Kp 2 and Ki 10, over 64 tone
phases, on the release model and on the patched one. The phase of a strobe is
the distance of its instant (sample n - 2 plus mu/256, from the interpolator's
input register) from the nearest bit on tape. A run counts as locked when
every strobe of the tone's last 200 lies within 1/16 bit, and its acquisition
time runs from the first strobe to the first one after which every strobe of
the tone stays within 1/16 bit (58 s, two jobs).

.. list-table:: Model, phases locked of 64 after a 2,400-bit tone (8,000 bits in parentheses)
   :header-rows: 1

   * - Offset
     - Release
     - Final rule
   * - -2.5%
     - 0 (0)
     - 64 (64)
   * - -2%
     - 0 (39)
     - 64 (64)
   * - -1.5%
     - 64 (64)
     - 64 (64)
   * - -1.2%
     - 64 (64)
     - 64 (64)
   * - -1%
     - 64 (64)
     - 64 (64)
   * - +1%
     - 64 (64)
     - 64 (64)
   * - +1.2%
     - 64 (64)
     - 64 (64)
   * - +1.5%
     - 64 (64)
     - 64 (64)
   * - +2%
     - 0 (49)
     - 64 (64)
   * - +2.5%
     - 0 (0)
     - 64 (64)

.. list-table:: Model, acquisition on a 2,400-bit tone, worst and mean of the locked phases
   :header-rows: 1

   * - Offset
     - Final rule, worst (strobes)
     - Final rule, worst (cycles)
     - Final rule, mean (strobes)
     - Release, worst and mean (strobes)
   * - -1%
     - 407
     - 458
     - 346
     - 407 and 349
   * - -0.3%
     - 198
     - 221
     - 84
     - 124 and 52, 28 of 64 half a bit off
   * - +0.3%
     - 201
     - 225
     - 77
     - 128 and 44, 28 of 64 half a bit off
   * - +1%
     - 403
     - 446
     - 338
     - 410 and 340

At +-1.5% the final rule settles within 477 strobes at worst where the
release needs 974 to 1,075, and at +-2.5% within 662. Near zero offset the
final rule takes longer than the release's good phases, because it starts
from every phase, the half-bit ones included.

With ``CASES_OFFSETS=1`` the cases script runs the bench's RTL at more speed
offsets, every track at the offset (``+test=acquisition`` at seeds 5, 11 and
29 and ``pclk`` phases 3.9, 4.5, 8.0 and 11.5 ns, 12 runs and 48 tracks per
offset). A track counts as failed if the run printed an error about it. The
final rule passes every run up to +-2.5%, where the release fails every track
from +-2% on.

.. list-table:: RTL, tracks failed of 48 with every track at the offset
   :header-rows: 1

   * - Offset
     - Release
     - Final rule
   * - -2.5%
     - 48
     - 0
   * - -2%
     - 48
     - 0
   * - -1.5%
     - 1
     - 0
   * - -1.25%
     - 0
     - 0
   * - -1.2%
     - 0
     - 0
   * - -1.15%
     - 0
     - 0
   * - -1%
     - 0
     - 0
   * - +1%
     - 0
     - 0
   * - +1.03%
     - 0
     - 0
   * - +1.15%
     - 0
     - 0
   * - +1.2%
     - 0
     - 0
   * - +1.25%
     - 0
     - 0
   * - +1.5%
     - 1
     - 0
   * - +2%
     - 48
     - 0
   * - +2.5%
     - 48
     - 0

Runs of one seed share the first enable, so the counts of the RTL are not
independent.

First rule
----------

The first version of the patch (commits ``237f83f`` to ``a33f725``) took sign
decisions whenever the tone run was 15, with no end to acquisition. It fixed
the ten probe cases and passed the 329 settings and the probe's 569 runs, and
its model locked within 408 strobes at +-1%. It had two faults. Data of 1000
repeated (bytes 0x88, 0x11, 0x22, 0x44 and their complements) kept the rule
on during data and pushed the loop half a bit off, so bits slipped (the field
and level tables above). A decision flickering at the slicer edge broke the
tone run and so the rule, which narrowed the pull-in range. Its RTL failed 2,
14 and 4 of 48 tracks at +1.03%, +1.15% and -1.15% (a false frequency lock,
``FREQUENCY`` of a failing track near +75,000 to +106,000 against -47,500 to
-53,000 on the others), and its model locked no phase at +1.5%, -1.5% and +2%. The
final rule ends acquisition for good after a clean run of tone and holds the
rule through such flicker.

Not checked
-----------

- ``signoff run`` on the ECO's design files, gate-level runs, coverage and
  mutants with the new runs.
- A data field of 1000 repeated that reaches the loop before acquisition
  ends, as with a preamble shorter than 127 clean tone bits. The field runs
  put it in frames 6 and 10, long after the tone. Bytes other than 0x88 were
  not run.
- The tone phase and the errors after the tone are judged on the slowest track
  only, the others by ``GAIN`` alone.
- The acquisition time on the RTL, and the RTL against the model with the
  gain, baseline and LMS loops running.
- Offsets beyond +-2.5%, read levels below 0.6, other preamble lengths,
  ``RESYNC_LENGTH`` settings, and defects on the tone.
- The cause of the release's two failures in the level sweep.
