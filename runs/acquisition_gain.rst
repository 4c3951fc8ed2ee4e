GAIN and BASELINE near the end of the preamble tone (release 1.4)
=================================================================

These runs are of release 1.4 before the taps were held through acquisition
(commit ``68e5b22``). The same probe on the mended track, and how its figures
moved, are in ``runs/acquisition_mend.rst``.

The track specification (Phase detector on a tone) gives the acquisition range
and what ``GAIN`` and ``BASELINE`` read near the end of the tone. Its earlier
figures, 0.81 to 1.23 of the data's ``GAIN`` in the tone's last 400 cycles and
``BASELINE`` within 1.2 LSB of the offset 1,400 cycles before the tone's end,
were the extremes of a probe that read the registers twice on the tone at a
few sampling phases. An issue filed against release 1.4 reported runs at the
ports of ``rdc_track`` inside the range that read 1.254 to 1.261, and
``BASELINE`` 1.44 LSB short at 41 LSB with an offset of -8 LSB. We widened
the probe so that it takes every cycle of the windows that the sentences name,
draws the tone's sampling phase for each run, and runs more seeds where the
readings lie furthest out.

Run
---

``PROBE_JOBS=12 tests/probes/acquisition_gain.sh`` at commit ``6f27b86``,
summarized again by the script of ``5ae1c35`` (which only lists the error
places with commas). The sources are ``rtl/`` and ``tb/`` as at ``016c42f``,
release 1.4's function. The probe applies ``tests/probes/acquisition_gain.patch``
to a copy of ``tb/`` and builds the cluster bench at ``EQ_TAPS`` 8 (the
sources), 11 and 14 (copies of ``rtl/`` whose ``rdc_track`` takes that
default). Each run is the bench's acquisition test: the resets flow, then an
enable onto a 2,400-bit 1100 tone followed by data, with 1 LSB rms of noise.
The tape of each run is moved by a phase drawn between 0 and 7.5 ns, plus a
quarter clock period for each track, so that every track starts its tone at
another sampling phase. ``DELAY`` is 150, 400 or 700 (seed modulo 3).

.. list-table::
   :header-rows: 1

   * - Set
     - ``EQ_TAPS``
     - Read levels (LSB)
     - DC offsets of tracks 0 to 3 (LSB)
     - Speeds
     - Seeds
   * - a and b
     - 8, 11, 14
     - 25, 27, 30, 35, 41, 45, 50, 55, 57, 60
     - -6, +6, -4, +4 and 0, +6, -6, +2
     - -0.12%, +0.12%, +0.30%, +0.48%, +0.65%, +0.81%, +1.0%
     - 1 to 10
   * - c
     - 8, 11, 14
     - 30 and 41
     - -8, +8, -8, +8
     - +0.12%
     - 1 to 50
   * - d and e
     - 8, 11, 14
     - 52 to 60
     - +6, +6, +4, +5 and -6, -6, -4, -5
     - +0.44%, +0.60%, +0.79%, +0.90%, +1.0%
     - 1 to 6
   * - f and g
     - 8, 11, 14
     - 25 to 28
     - as a and b
     - as a and b
     - 11 to 16
   * - h and i
     - 11, 14
     - 53 to 60
     - as d and e
     - +0.44% to +0.84% in steps of 0.08%
     - 21 to 30
   * - j and k
     - 11, 14
     - 25
     - as a and b
     - as a and b
     - 21 to 50

For every track the patch takes, from the track's loop outputs at the falling
clock edge, ``GAIN`` in every cycle of the last 400 before the tone's last
sample reaches the loops, ``BASELINE`` in every cycle of the last 230 and in
the cycle 1,400 before, and the largest tap beside the main tap 400 cycles
before. ``GAIN`` on data is read through the registers 5,000 and 6,000 cycles
after the first track's tone ends. A ratio's low end is taken against the
higher of the two data reads and its high end against the lower. The bench
checks on every track that the taps beside the main tap read the same 1,400
and 700 cycles before the tone's end and that every stream aligns. On the
track that ``capture_track`` names (seed modulo 4) the captured bits give the
tone's phase and the first 2,000 data bits, against the tape.

9,888 runs, 39,552 tracks, in 20 min 22 s (7 minutes of builds).

Results
-------

Every checked track held the tone at its phase, no tap beside the main tap
moved late in the tone, and every stream aligned. One checked track read data
bits in error: ``t14_l25_j_v0.0081_s37`` (25 LSB, offset +6 LSB, +0.81%),
at bits 2, 4, 6 and 8 after the tone, one error event at the start of the
data and inside the bench's bound of 4. Its cause was not traced. Every other
checked track read its 2,000 bits without error.

``BASELINE`` minus the offset (LSB):

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``, offsets
     - Tracks
     - 1,400 cycles before the end
     - Every cycle of the last 230
   * - 8, up to +-6
     - 9,104
     - -1.06 to +1.19
     - -0.38 to +0.50
   * - 11, up to +-6
     - 14,624
     - -1.06 to +1.25
     - -0.38 to +0.50
   * - 14, up to +-6
     - 14,624
     - -1.12 to +1.31
     - -0.38 to +0.56
   * - 8, +-8
     - 400
     - -1.31 to +1.44
     - -0.25 to +0.44
   * - 11, +-8
     - 400
     - -1.31 to +1.50
     - -0.31 to +0.44
   * - 14, +-8
     - 400
     - -1.31 to +1.50
     - -0.31 to +0.50

At 1,400 cycles the loop is still settling, and the earlier figure of 1.2 LSB
does not hold there. The track specification now gives no figure at that
point, and keeps 0.6 LSB for the last 230 cycles. The bench's own read, a
little later than 1,400 cycles because it follows eight tap reads, missed its
1 LSB bound on 41 tracks, by up to 1.19 LSB.

``GAIN`` in every cycle of the tone's last 400 as a fraction of ``GAIN`` on
data:

.. list-table::
   :header-rows: 1

   * - Read levels
     - ``EQ_TAPS`` 8
     - ``EQ_TAPS`` 11
     - ``EQ_TAPS`` 14
   * - 25 to 28 LSB
     - 0.832 to 0.919
     - 0.823 to 0.920
     - 0.810 to 0.917
   * - 30 to 50 LSB
     - 0.876 to 1.055
     - 0.871 to 1.146
     - 0.862 to 1.149
   * - 52 to 60 LSB
     - 0.949 to 1.141
     - 0.950 to 1.241
     - 0.950 to 1.275
   * - 30 and 41 LSB, +-8 LSB
     - 0.872 to 1.016
     - 0.871 to 1.057
     - 0.870 to 1.061

The highest, 1.263 to 1.275, was track 1 of ``t14_l58_i_v0.0060_s22`` (58
LSB, offset -6 LSB, +0.60%). Its ``GAIN`` on the tone was 0x486 to 0x491
where the other three tracks of the run read 0x2FA to 0x32C, and on data
0x395 against 0x317 to 0x325 (the reads at 5,000 cycles). Run again by hand
on the bench of ``46eb875``'s run with ``+capture_track=1``, it held the tone
at its phase and read its data without error. The tails come with taps
that moved early in the tone and were then held: the largest held tap beside
the main tap (the main tap is 1024) was

.. list-table::
   :header-rows: 1

   * - ``GAIN`` ratio (middle of the window)
     - Tracks
     - Largest held tap, range
     - Median
   * - under 0.85
     - 3,194
     - 18 to 64
     - 41
   * - 0.85 to 1.15
     - 36,285
     - 0 to 93
     - 9
   * - over 1.15
     - 73
     - 37 to 82
     - 51

Large held taps do not always move the ratio (up to 93 inside 0.85 to 1.15),
so they do not bound it, and the tails kept growing as runs were added: the
sets a to g alone reached 1.231. The track specification and the interface
therefore give no bound for ``GAIN`` on the tone. They give the runs' 0.81 to
1.28 as such and say that ``GAIN`` near the tone's end gives the data's
amplitude only roughly. The bench's gain-ratio bound (0.86 to 1.04) is not
changed. It fails on 6,853 of the 39,552 tracks here, and passes at the
acquisition run's own settings. This is listed in release 1.4's note.

First run
---------

The run of commit ``43f14b1`` had sets a to g only (7,128 runs). Its tone
phases at ``EQ_TAPS`` 14 differ from the run above, since sets h to k draw
theirs in between. It read ``GAIN`` 0.813 to 1.231 of its data value and
``BASELINE`` at 1,400 cycles up to 1.56 LSB short with +-8 LSB, and every
checked track read its data without error. The bench's check that
``BASELINE`` holds on data at a baseline shift of 5 failed on two tracks at
25 LSB and ``EQ_TAPS`` 14 (``t14_l25_b_v0.0030_s6`` track 1 and
``t14_l25_g_v0.0048_s12`` track 2, one move in 12 reads each). This was not
traced and is listed in release 1.4's note. The run of ``46eb875``, with sets
h and i added, printed the same summary as the run above, which adds only
the held taps and the error places.

The earlier probe of commit ``524c1a7`` (4,800 runs, ``GAIN`` read twice
through the registers) gave 0.814 to 1.226, the figures that the track
specification gave until this change.

Checks of the probe
-------------------

The summary fails when a run's lines are missing or a window is short. On a
copy of the logs, with one track's window line taken out of
``t8_l25_a_v0.0012_s1``, with ``in 400 cycles`` changed to ``in 399 cycles``
in ``t8_l30_a_v0.0012_s1``, and with one track's held-tap line taken out of
``t11_l41_c_v0.0012_s7``, each in turn, ``tests/probes/acquisition_gain.sh
summary`` printed the run's name with ``lines missing or windows incomplete``
and ``acquisition_gain: FAIL the summary could not be made``.

Summary as printed (``build/probes/acquisition_gain``), abridged::

   acquisition_gain: 9888 runs, 39552 tracks; bench errors other than its gain-ratio and BASELINE bounds: 1
     t14_l25_j_v0.0081_s37: 4 data errors after the tone, at bits 2, 4, 6, 8
   bench's own bounds failed: gain ratio 6853 tracks, BASELINE at its read 41 tracks
   BASELINE minus the offset, LSB | tracks | bench's read | 1,400 cycles before the end | every cycle of the last 230
   every EQ_TAPS, offsets up to +-6 LSB | 38352 | -0.81 to +1.06 | -1.12 to +1.31 | -0.38 to +0.56
   every EQ_TAPS, +-8 LSB | 1200 | -0.94 to +1.19 | -1.31 to +1.50 | -0.31 to +0.50
   GAIN in every cycle of the last 400 / GAIN on data, the lower of the reads at +5,000 and +6,000 cycles for the low end, the higher for the high end | tracks | range
   every EQ_TAPS, 25 to 28 LSB | 10752 | 0.810 to 0.920
   every EQ_TAPS, 30 to 50 LSB | 8400 | 0.862 to 1.149
   every EQ_TAPS, 52 to 60 LSB | 19200 | 0.949 to 1.275
   every EQ_TAPS, 30 and 41 LSB, +-8 LSB | 1200 | 0.870 to 1.061
   every EQ_TAPS, all | 39552 | 0.810 to 1.275
   under 0.85: 4957 tracks
     t14_l25_j_v0.0081_s48 track 0: 0.810 to 0.821, offset -6 LSB, +0.81%
   over 1.20: 24 tracks
     t14_l58_i_v0.0060_s22 track 1: 1.263 to 1.275, offset -6 LSB, +0.60%
     t14_l56_i_v0.0052_s25 track 1: 1.232 to 1.245, offset -6 LSB, +0.52%
     t14_l57_b_v0.0065_s4 track 2: 1.233 to 1.242, offset -6 LSB, +0.65%
   largest held tap beside the main tap, 400 cycles before the tone's end, by GAIN on the tone / GAIN on data | tracks | range | median
   under 0.85 | 3194 | 18 to 64 | 41
   0.85 to 1.15 | 36285 | 0 to 93 | 9
   over 1.15 | 73 | 37 to 82 | 51
