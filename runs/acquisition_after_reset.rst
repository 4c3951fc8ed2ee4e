Acquisition after a core reset
==============================

The resets run ends with a core reset 1,500 cycles after the four tracks were
enabled, enables them again on a fresh 2,400-bit tone and requires sync on
every track. A sweep of that run over ``pclk`` phases, with the last wait
raised to 16,000 cycles, failed in 6 of 148 runs on the track at +0.3%
(``mutants_fourth.rst``, Other runs and probes). We traced both failure modes
to the timing loop's lock on the preamble tone. The core reset plays no part,
and the RTL does what the specification says. The RTL and the bench were not
changed.

Cause
-----

A 1100 tone is a sine at a quarter of the bit rate. Sampled at the bit
instants the equalized signal reads +80, +80, -80, -80 (half LSB). Half a bit
later it reads 0, +113, 0, -113, which the equalizer section of the track
specification already names as the tone's second sampling phase. At that phase
the slicer decides the samples near 0 as 0, so every Mueller-Muller error
``t_k = y_k d_(k-1) - y_(k-1) d_k`` is minus a small sample times its
neighbour's decision, and that pulls the phase back to the half-bit point. The
specified loop therefore has two stable points on the tone, and the tone's
phase at the first strobes picks one. At the half-bit point the gain loop
drives the peaks of 113 toward 80, so GAIN falls toward 0.71 (0x332 at the end
of the tone for track 3 at seed 29 and 11.5 ns, against 0x427 for track 0 at
the correct phase).

When data follows, such a track starts half a bit off, where the phase
detector has no restoring force on random data (design review R2), with its
gain 20% low. It normally recovers after a burst of about 500 to 2,000 cycles
with a mean slicer error of 8 to 17 half LSB, in which up to a quarter of the
detected bits are wrong. A track that held the tone at the correct phase shows
no such burst. Two things can go wrong in the burst:

- The sync search runs inside the burst, misses the pattern there, and matches
  one made by detection errors. At seed 29 and 11.5 ns, track 3 matched 16
  unerased bits 57 bits after the first pattern on tape, where the tape reads
  1010001011100011, four bits away from 0xA5C3. Matches are ignored once
  aligned and no bit is erased, so the stream keeps the false alignment.
- The decision-directed loops do not recover. At seed 5 and 3.9 ns the slicer
  error of track 3 stayed near 20 half LSB for 16,000 cycles, GAIN rose from
  0x405 to 0x593 and the taps kept moving, so the stream found no pattern.

The first case in the bench's own words, with the probe's lines::

    PROBE enable at cycle 20543
    PROBE tone lock cHcH at cycle 23343 (c correct phase, H half a bit off)
    PROBE track 3 sync found at cycle 24009
    ERROR 285142.5 ns: track 3 found no sync after the core reset
    ERROR 285142.5 ns: track 3: first bytes 02 f5 75 94 at 191130.0 ns follow no sync pattern written after enable
    ERROR 285142.5 ns: track 3: diagnosis of 128 bits delivered by 191857.5 ns: best match 42 bit errors at tape bit 22475, inverted 47

Verdict
-------

This is loop behaviour that the specification allows, but no specified rule
clears it. A resync needs an erasure run longer than ``RESYNC_LENGTH``, and
bits in the burst are not erased. Nothing in the specification restarts loops
that have settled on a wrong solution.

It is not an RTL defect. The slicer, the phase detector, the loop filter, the
gain update and the sync search follow the track and top specifications, and
the run below that compares ``FREQUENCY`` with the reference model passes at
the reset Kp on a full tone. It is not an artefact of the bench either. The
offset of +0.3% lies inside the +0.3% to +1% that the bench's channel uses,
and the specification names no acquisition time, preamble length or offset
range that the run would exceed. A plain disable at the same instant gives the
same result as the core reset, and a longer tone does not help because the
half-bit point is stable.

A fix belongs in the specification, for example a phase detector with no
stable point half a bit off on the tone, or a sync search that waits for a
second pattern one frame later before it aligns. Neither was tried, and either
one changes frozen RTL.

Runs
----

All figures come from ``tests/probes/acquisition_after_reset.sh`` at commit
``956c761``, which patches a copy of the bench (``tests/probes/acquisition_probe.patch``)
and runs it two at a time on Verilator. The probe is not part of ``make ci``,
and it runs at that commit: its patch no longer applies to the bench of
later commits, and the script then stops with a failure.
It adds run options for the ``pclk`` phase, the final wait, the tape length,
the enable instant and a disable in place of the final core reset, and prints
the phase at which each track's timing loop holds the tone and its slicer
error 5,000 to 7,000 cycles after the enable. The GAIN values, the burst
lengths and error rates, and the bit comparison at the false match above come
from a scratch copy of the same sweep with a trace of the loop registers, the
slicer error every 500 cycles and the detected bits, which is not part of the
probe.

.. list-table:: Tone lock of the final enable and its outcome (148 runs over seeds 5, 11, 29, 31 and ``pclk`` phases 1 to 19 ns in 0.5 ns steps, 181 runs of seed 5 in 0.1 ns steps)
   :header-rows: 1

   * - Offset
     - Locks half a bit off
     - Failures
     - No recovery in 16,000 cycles
   * - +0.3%
     - 149 of 329
     - 10, all half a bit off
     - 4
   * - +0.53%
     - 144 of 329
     - 0
     - 0
   * - +0.77%
     - 98 of 329
     - 0
     - 0
   * - +1%
     - 0 of 329
     - 0
     - 0

.. list-table:: Cases (the lock column gives tracks 0 to 3; track 3 is at +0.3%)
   :header-rows: 1

   * - Seed
     - ``pclk`` phase (ns)
     - Lock
     - Track 3 slicer error after (half LSB)
     - Result
   * - 29
     - 4.5, 6.5, 17.5
     - HccH
     - 5.8 to 5.9
     - false sync at cycle 24,005 or 24,009
   * - 29
     - 11.5, 16.5, 17.0
     - cHcH
     - 5.9 to 6.0
     - false sync at cycle 24,009
   * - 29
     - 12.0, 19.0
     - HccH, cHcH
     - 19.9
     - false sync at cycle 24,009, loops not recovered
   * - 5
     - 3.9, 4.3
     - HccH
     - 20.4
     - no sync, loops not recovered
   * - 29
     - 5.0, 11.0
     - HccH
     - 5.9, 6.0
     - pass
   * - 5
     - 11.0
     - HccH
     - 5.8
     - pass

The two settings named in the earlier sweep (seed 29 at 5.0 ns, seed 5 at
11.0 ns) pass in this copy, although both put track 3 half a bit off. Its
phase option is not recorded, so we took the phase as the delay before the
first ``pclk`` half period. The same two failure modes appear at other phases.
The false sync comes at cycle 24,005 or 24,009, 3,464 to 3,476 cycles
after the enable, where the earlier sweep saw the first bytes 3,490 cycles
after it, and the gain of a track that does not recover keeps rising.

Further runs of the probe:

- Core reset against a disable. At seeds 5 and 29, with the final enable moved
  to 60 instants 20.014 ns apart, all 120 pairs agree on the enable cycle, the
  tone lock of every track, the result and the byte counts. Each variant
  failed in 4 of its 120 runs.
- The reference model alone (``tests/probes/tone_lock_tb.sv``). The bench's
  timing loop model, at gain 1.0 with the taps in their reset state and the
  reset Kp and Ki, held a tone half a bit off in 29, 30, 21 and 0 of 64 tone
  phases at +0.3%, +0.53%, +0.77% and +1%. After 8,000 bits of tone the same
  runs were still half a bit off.
- The capture case's exact timing loop run at Kp shift 2 (the reset value)
  with a 2,400-bit tone, at seeds 5, 6, 11 and 29. ``FREQUENCY`` matched the
  model after each of the four segments on all 16 tracks, and the model held
  the tone half a bit off on three of them.

Not checked
-----------

- Why only the +0.3% track failed. Tracks at +0.53% and +0.77% also lock half
  a bit off (144 and 98 of 329), with bursts of similar length. A loop that never
  recovered was seen only at +0.3%, and the false sync needs a near pattern
  on tape within the burst, which we found only on track 3 at seed 29.
- Gate-level runs, other seeds for the reset against disable pairs, and other
  preamble types or ``RESYNC_LENGTH`` settings.
- The RTL against the model with the gain, baseline and LMS loops running,
  which the model does not predict. The comparison with them running is by
  the statistics above only.
- The bench's eleven runs were not repeated, since neither the bench nor the
  RTL changed.
