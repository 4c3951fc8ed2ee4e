Taps held through acquisition (release 1.4)
===========================================

An issue filed against release 1.4 reported unerased detection errors in the
first data bits after the preamble tone, at the corners of the acquisition
range: 25 LSB with offsets of +-6 LSB at +0.9% to +1.0%, and 60 LSB with
-6 LSB at +0.7% to +0.8%, about one tone in 350 at ``EQ_TAPS`` 14. Each
event was 1 to 5 bits of one interleave within the first 130 data bits, and
the probe of ``runs/acquisition_gain.rst`` had caught one of them.

Cause
-----

The equalizer held its taps on a tone only once the slicer's tone run reached
15 bits. While the timing loop pulls in, the integrator has to reach up to
+1.0%, and at 25 LSB with a 6 LSB offset the samples lie near the slicer's
+-40 threshold. The decisions then flicker between 0 and +-1 and the run
keeps breaking, so sign-data LMS adapted on the tone's single frequency in
the first few hundred cycles. The taps were then held at those values for the
rest of the tone and the gain loop made up for them, so the data started with
taps and a gain that suited only the tone. In the failing tones the largest
held side tap was 44 to 59 (main tap 1,024), and ``GAIN`` on the tone read up
to 1.25 of its value on data.

Holding the taps while acquiring alone (the tone flag also set while the
track is acquiring) removed the events but moved ``BASELINE`` in the tone's
last 230 cycles to more than 0.6 LSB from the offset at 60 LSB, -6 LSB,
``EQ_TAPS`` 14. The equalizer's sum adds a constant for the truncated
partial products, one unit of bit 6 for each adapted tap plus the rounding
half. With every adapted tap at 0 nothing is truncated, and at ``EQ_TAPS`` 11
and 14 the constant (18 and 21 sixteenths) turned each sample x into x + 1
half LSB, an offset that the baseline loop took up on the tone.

Mend
----

Commit ``68e5b22`` changes two lines of function:

* ``timing_recovery``: ``error_tone`` is set while the track is acquiring as
  well as after 15 tone bits, so no error updates the taps from the enable
  until the tone is held at the correct phase.
* ``fir_equalizer``: the compensation counts only the adapted taps whose
  12-bit value is not 0, from a 5-bit register that follows the accumulators
  one cycle late.

The timing loop keeps its 6 cycles and the detector its one-cycle recursion.
At ``EQ_TAPS`` 8 the old constant (15 sixteenths) gave no offset at zero
taps, and on data with every tap non-zero the sum is as before.

Tests
-----

The track testbench gained an acquisition test (commit ``8609fb2``, ``make
track-bench``) that runs tones at the ports of ``rdc_track`` at ``EQ_TAPS`` 8,
11 and 14: each tone from a core reset, a drawn ``DELAY``, the sinc PR4
read-back of the issue with 1 LSB rms of noise, 2,400 tone bits, then data.
Every one of the first 2,000 data bits must be right and not erased, the
tone must be held at its phase, and ``BASELINE`` read once in the last 230
cycles before the tone's last sample reaches the loops must lie within 0.6
LSB of the offset (commit ``1ab9fa3``).

.. list-table::
   :header-rows: 1

   * - Run
     - ``EQ_TAPS`` 14
     - ``EQ_TAPS`` 11
     - ``EQ_TAPS`` 8
   * - ``make track-bench`` at ``8609fb2`` on ``rtl/`` of ``e68d17c`` (before)
     - 9 of 16,000 tones with errors
     - 0 of 8,000
     - 0 of 8,000
   * - ``make track-bench`` at ``9eb2563`` on ``rtl/`` of ``68e5b22`` (after)
     - 0 of 16,000
     - 0 of 8,000
     - 0 of 8,000

Of the 16,000 tones at ``EQ_TAPS`` 14, 12,000 lie at the corners, 3,000 over
the whole range and 1,000 at the issue's four fixed settings. The nine
events before the mend, each in one interleave and none erased:

::

   25 LSB, +6 LSB, +0.965%   bits 9 11 13 15 17
   25 LSB, +6 LSB, +0.999%   bit 2
   25 LSB, -6 LSB, +0.950%   bits 27 29 31 33 35
   60 LSB, -6 LSB, +0.784%   bit 22
   60 LSB, -6 LSB, +0.774%   bit 58
   60 LSB, -6 LSB, +0.712%   bit 10
   60 LSB, -6 LSB, +0.717%   bits 76 78
   25 LSB, +6 LSB, +1.00%    bits 7 9        (the issue's case d)
   25 LSB, +6 LSB, +1.00%    bits 509 to 517 (the issue's case d)

The corners gave 7 events in 12,000 tones, one in about 1,700 against the
issue's one in 350; the issue's tapes and noise are not known, so its exact
bits (case a at 67 to 75) were not matched. The target took 4 min 39 s before
the mend and 5 min 12 s after, next to a layout run. With the ``BASELINE``
read added it passed every tone at ``1ab9fa3`` in 4 min 05 s, with
``BASELINE`` at most 0.4375 LSB from the offset at each tap count. On a
scratch copy of ``rtl/`` with only the compensation half of the mend undone,
all 1,000 tones of a high-corner run at ``EQ_TAPS`` 14 failed that read,
with ``BASELINE`` 0.81 to 1.06 LSB from the offset, as the issue found for
the taps' hold alone.

The cluster's acquisition test (commit ``d212bc5``) now allows no wrong or
erased bit. The tone of its checked enable is followed by the sync pattern,
and on every track the stream's first 250 bytes must equal the 2,000 tape
bits after it. Before the mend, 1,200 runs of it at ``EQ_TAPS`` 14 at the
corners (4,800 tones, ``DELAY`` 512) failed this check on 3 tracks (bits 25
and 27, 147 to 151, and 125), none of them the capture track, so the earlier
test would have passed them. After the mend (commit ``32b5002``), 600 such
runs (2,400 tones: 250 at 25 LSB, -6 LSB, +0.98%, 200 at 60 LSB, -6 LSB,
+0.75%, 150 at 25 LSB, +6 LSB, +1.0%) all passed, every bound of the test
included; before it, 927 of the 1,200 had failed, most on the gain-ratio
bound.

Holding the taps while acquiring also held them in the capture run's
constant-input checks, which enabled the tracks straight onto a constant
level that never ends acquisition. Their checks then held trivially, and
mutant 22 of the track (a tap's data sign stuck at 1) survived the sign-off
run of S15. Since commit ``a47ebbf`` each track reads 2,000 cycles of its
preamble tone first, and the taps must have moved; a scratch copy of the
bench that waits 20 cycles instead failed on every track.

Acquisition figures after the mend
----------------------------------

``PROBE_JOBS=5 tests/probes/acquisition_gain.sh`` on ``rtl/`` and ``tb/`` of
``68e5b22``, the same 9,888 runs and 39,552 tracks as the run before the mend
(``runs/acquisition_gain.rst``, commit ``6f27b86`` on ``016c42f``), in 39
minutes (9 minutes of builds) next to a layout run.

.. list-table::
   :header-rows: 1

   * - Figure, every ``EQ_TAPS``
     - Before the mend
     - After
   * - ``GAIN`` in the tone's last 400 cycles over ``GAIN`` on data
     - 0.810 to 1.275
     - 0.857 to 0.972
   * - Largest held tap beside the main tap, 400 cycles before the end
     - 0 to 93, median 9
     - 0 to 15, median 0
   * - ``BASELINE`` minus offset, every cycle of the last 230, offsets up to
       +-6 LSB
     - -0.38 to +0.56 LSB
     - -0.44 to +0.44 LSB
   * - The same, +-8 LSB
     - -0.31 to +0.50 LSB
     - -0.31 to +0.38 LSB
   * - ``BASELINE`` minus offset 1,400 cycles before the end, up to +-6 LSB
     - -1.12 to +1.31 LSB
     - -1.06 to +1.12 LSB
   * - Tracks outside the bench's gain-ratio bound (0.86 to 1.04)
     - 6,853
     - 0
   * - Tracks outside the bench's 1 LSB ``BASELINE`` bound
     - 41
     - 0
   * - Checked tracks with data errors after the tone
     - 1
     - 0

By tap count, ``BASELINE`` in the last 230 cycles read -0.44 to +0.44 LSB at
``EQ_TAPS`` 8 and -0.38 to +0.44 LSB at 11 and at 14, with offsets up to +-6
LSB, so the track specification's 0.6 LSB holds at all three. ``GAIN`` read
0.860 to 0.972 at 8, 0.867 to 0.971 at 11 and 0.857 to 0.970 at 14, lowest at
25 to 28 LSB (0.857 to 0.926) and highest at 52 to 60 LSB (0.939 to 0.972).

Every checked track held the tone at its phase and read its 2,000 data bits
without error. Two runs failed the bench's check that ``BASELINE`` holds on
data at a baseline shift of 5, one move in 12 reads each, on track 0 of
``t14_l25_a_v0.0081_s7`` and track 3 of ``t14_l25_j_v0.0048_s25`` (both 25
LSB, ``EQ_TAPS`` 14). The first probe run before the mend had two such
moves at the same read level and tap count. A move needs a slicer error of 32
half LSB or more on data, where the shift of 5 gives a step of 1. Both runs
were repeated on the probe's bench with a trace of the track's baseline error
(a copy of the bench, not committed): each had exactly one error of that
size in the 6,000 cycles, -32 at cycle 32,729 on track 0 and +32 at cycle
35,883 on track 3, a sample of 48 decided as +1 and one of -48 decided as -1.
The data bits were right in both. So the bench's premise that the slicer
error on data stays under 32 fails by the smallest step at 25 LSB and
``EQ_TAPS`` 14 (``GAIN`` near 0x6C0, so one LSB of input is about 3.4 half
LSB there). Why those samples lay 32 from their level was not traced, and the
weakness stays listed.

Layout and sign-off
-------------------

The mended RTL was laid out with S14's and C12's settings (``make r14`` at
``68e5b22`` into an empty build folder, 8 threads: the track in about 20
minutes and the top in about 30). The routed ECO stage of the track repaired
a setup miss of -0.222 ns at the slow corner, as its settings expect. Both
levels then signed off with ``--record``:

::

   SIGNOFF PASS rdc_track_14: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rdc_cluster_14: 31 passed; not applicable: frozen, faults, record
   setup/func/slow_1p08V_125C  0.1466 ns  u_equalizer.step[10]$_DFF_PN0_/Q to u_equalizer.tap_msbs[30]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C   0.063609 ns  reg_addr[2] to u_regs.address[2]$_DFFE_PN0P_/D
   acs_recursion: PASS 1 cycle, u_detector.metric feeds itself through logic alone
   timing_loop: PASS 6 cycles from the interpolator input register to mu (limit 8), 7 around the loop

.. list-table::
   :header-rows: 1

   * - Figure
     - S14 and C12 (``e3dae03``)
     - S15 and C13 (``68e5b22``)
   * - Track setup, hold (ns)
     - +0.206, +0.068
     - +0.147, +0.064
   * - Top setup, hold (ns)
     - +0.663, +0.091
     - +0.337, +0.092
   * - Track, top power (mW)
     - 57.333, 242.955
     - 57.741, 244.516
   * - Track cell area (um2)
     - 525,468
     - 529,054
   * - Flat clk spread at slow (ns)
     - 0.644
     - 0.667
   * - RC input against the measured fit
     - 8.55% and 13.76%
     - 2.48% and 4.59%

A fresh-clone ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` of commit
``3fa7312`` (the final testbench) rebuilt both levels with the same DEF,
gave SIGNOFF PASS at both levels under the release bars with the same
figures (track mutants 27 of 30 and 19 of 20 control, top 27 of 30 and 20 of
20), and wrote the hand-off in 1 h 52 min 55 s. Its project checks failed on
``full-load-power``, ``margin-table``, ``rc-correlation`` and
``clock-targets`` only.

The worst setup path of the track runs from the equalizer's scaled error to a
tap accumulator. The rest of the project's checks and release 1.4's targets
are in ``doc/release_1_4.rst``.

CI
--

``.ci/run`` on a clean clone with an empty HOME printed "ci: 7 passed, 0
failed" at ``3fa7312`` in 613 s, at ``48b2a60`` in 841 s (next to the release
make) and at ``1c84e11`` in 639 s. Its track testbench step runs the 32,000
tones above, and its function checks catch track mutant 22 again (27 of 30
and 19 of 20 control).

Not checked
-----------

* A tone that starts after acquiring is cleared still updates the taps in
  its first 15 bits, as before the mend. No test runs a second tone without
  an enable.
* The issue's exact bits of cases a to c were not reproduced (see above).
