GAIN and BASELINE near the end of the preamble tone (release 1.4)
=================================================================

The track specification (Phase detector on a tone) gives the acquisition range
and what ``GAIN`` and ``BASELINE`` read near the end of the tone. Its
figures for ``GAIN`` had been measured on a few settings. An issue filed
against release 1.4 reported a run at the ports of ``rdc_track`` (``EQ_TAPS``
14) at 60 LSB with an offset of +6 LSB and a speed of +0.81% in which
``GAIN`` near the tone's end read 1.22 of its value on data, outside the
stated 0.89 to 1.05. This probe measures both readings over the whole stated
range on the sources of commit ``910bad5`` (``rtl/`` and ``tb/`` as at
``016c42f``, release 1.4's function).

Run
---

``PROBE_JOBS=12 tests/probes/acquisition_gain.sh``, on the cluster bench with
``tests/probes/acquisition_gain.patch`` applied to a copy of ``tb/``, at
``EQ_TAPS`` 8 (the sources), 11 and 14 (copies of ``rtl/`` whose
``rdc_track`` takes that default). Each run is the bench's acquisition test:
the resets flow, then an enable onto a 2,400-bit 1100 tone followed by data,
1 LSB rms of noise, every track at its own sampling phase. The runs:

.. list-table::
   :header-rows: 1

   * - Set
     - Read levels (LSB)
     - DC offsets of tracks 0 to 3 (LSB)
     - Speeds
     - Seeds
   * - a and b
     - 25, 27, 30, 35, 41, 45, 50, 55, 57, 60
     - -6, +6, -4, +4 and 0, +6, -6, +2
     - -0.12%, +0.12%, +0.30%, +0.48%, +0.65%, +0.81%, +1.0%
     - 1 to 10
   * - c
     - 30 and 41
     - -8, +8, -8, +8
     - +0.12%
     - 1 to 20
   * - d and e
     - 57 and 60
     - +6, +6, +4, +5 and -6, -6, -4, -5
     - +0.48%, +0.65%, +0.81%, +1.0%
     - 1 to 10

``DELAY`` is 150, 400 or 700 (seed modulo 3). Each run reads, for every
track, ``BASELINE`` 1,400 cycles before the tone's last sample reaches the
loops (the bench's read), ``GAIN`` about 400 cycles before it (the bench's
read), ``BASELINE`` and ``GAIN`` again late on the tone (48 to 228 cycles
before its end), and ``GAIN`` on data 5,000 and 6,000 cycles after the first
track's tone ends (the bench's read is the later). The bench checks, on every
track, that the taps beside the main tap do not move over 700 cycles of the
tone and that every stream aligns; on the track that ``capture_track`` names
(seed modulo 4) the captured bits give the tone's phase and the first 2,000
data bits, against the tape.

4,800 runs, 19,200 tracks: 7 minutes of builds, 10 minutes to write the run
list and 5 minutes of runs.

Results
-------

Every checked track held the tone at its phase and read its first 2,000 data
bits without error; no tap moved on the tone and every stream aligned. The
only bench errors besides its gain-ratio bound are on ``BASELINE`` at the
bench's read, 1,400 cycles before the tone's end: 25 tracks, 1.06 to 1.19 LSB
short of the offset (one at ``EQ_TAPS`` 8, with -8 LSB). Late on the tone
every track is within 0.56 LSB.

``BASELINE`` minus the offset (LSB):

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``, offsets
     - Tracks
     - 1,400 cycles before the end
     - Late on the tone
   * - 8, up to +-6
     - 6,240
     - -0.81 to +1.00
     - -0.31 to +0.50
   * - 11, up to +-6
     - 6,240
     - -0.81 to +1.06 (1 over 1 LSB, 45 LSB, -6 LSB)
     - -0.31 to +0.50
   * - 14, up to +-6
     - 6,240
     - -0.81 to +1.06 (3 over 1 LSB, 45 and 57 LSB, -6 LSB)
     - -0.38 to +0.56
   * - 8, +-8
     - 160
     - -0.88 to +1.12 (1 over 1 LSB, 41 LSB, -8 LSB)
     - -0.31 to +0.44
   * - 11, +-8
     - 160
     - -0.94 to +1.12 (9 over 1 LSB, 41 LSB, -8 LSB)
     - -0.25 to +0.50
   * - 14, +-8
     - 160
     - -0.94 to +1.19 (11 over 1 LSB, 41 LSB, -8 LSB)
     - -0.31 to +0.50

``GAIN`` on the tone as a fraction of ``GAIN`` on data (at the bench's data
read; against the read at 5,000 cycles the late figures move by at most
0.001):

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``, read levels and offsets
     - Tracks
     - Bench's read on the tone
     - Late on the tone
   * - 8, 25 and 27 LSB, +-6 LSB
     - 560
     - 0.834 to 0.890
     - 0.841 to 0.900
   * - 8, 25 and 27 LSB, other offsets
     - 560
     - 0.843 to 0.902
     - 0.846 to 0.915
   * - 8, 30 to 55 LSB
     - 3,360
     - 0.883 to 1.037
     - 0.886 to 1.035
   * - 8, 57 and 60 LSB
     - 1,760
     - 0.957 to 1.141
     - 0.954 to 1.143
   * - 8, 30 and 41 LSB, +-8 LSB
     - 160
     - 0.880 to 1.001
     - 0.892 to 1.005
   * - 11, 25 and 27 LSB, +-6 LSB
     - 560
     - 0.828 to 0.886
     - 0.833 to 0.896
   * - 11, 25 and 27 LSB, other offsets
     - 560
     - 0.834 to 0.902
     - 0.836 to 0.912
   * - 11, 30 to 55 LSB
     - 3,360
     - 0.873 to 1.133
     - 0.878 to 1.137
   * - 11, 57 and 60 LSB
     - 1,760
     - 0.960 to 1.224
     - 0.957 to 1.226
   * - 11, 30 and 41 LSB, +-8 LSB
     - 160
     - 0.881 to 1.030
     - 0.888 to 1.038
   * - 14, 25 and 27 LSB, +-6 LSB
     - 560
     - 0.814 to 0.879
     - 0.818 to 0.887
   * - 14, 25 and 27 LSB, other offsets
     - 560
     - 0.820 to 0.900
     - 0.823 to 0.910
   * - 14, 30 to 55 LSB
     - 3,360
     - 0.864 to 1.158
     - 0.869 to 1.161
   * - 14, 57 and 60 LSB
     - 1,760
     - 0.960 to 1.207
     - 0.958 to 1.209
   * - 14, 30 and 41 LSB, +-8 LSB
     - 160
     - 0.878 to 1.036
     - 0.882 to 1.044
   * - All
     - 19,200
     - 0.814 to 1.224
     - 0.818 to 1.226

94 tracks read above 1.06, at all three ``EQ_TAPS``, from 45 to 60 LSB, with
offsets of either sign and at every speed. The probe reads registers only;
why the tone's reading lies further from the data's at the larger
``EQ_TAPS`` and the higher read levels was not traced. The figures of the
track specification and the interface are these ranges, rounded outward.

The bench's gain-ratio bound (0.86 to 1.04) is not changed: the acquisition
run's own settings (30 and 41 LSB, +0.12%) lie inside it. Over the range it
would fail at 25 and 27 LSB and at 45 to 60 LSB, where the tone is held at
its phase and the data has no error; this is listed in release 1.4's note.

The probe's summary fails when a run's lines are missing: with the line of
one track's late read taken out of one log (``t8_l25_a_v0.0012_s1``),
``tests/probes/acquisition_gain.sh summary`` on a copy printed
``t8_l25_a_v0.0012_s1: lines missing`` and
``acquisition_gain: FAIL the summary could not be made``.

Summary as printed (``build/probes/acquisition_gain``), abridged to its
tables::

   late read: 48 to 228 cycles before the tone's end
   BASELINE minus the offset, LSB | tracks | 1,400 cycles before the end | late read
   EQ_TAPS 8, offsets up to +-6 LSB | 6240 | -0.81 to +1.00 | -0.31 to +0.50
   EQ_TAPS 11, offsets up to +-6 LSB | 6240 | -0.81 to +1.06 | -0.31 to +0.50
     over 1 LSB: 1 tracks (0 at the late read), levels [45], offsets [-6.0]
   EQ_TAPS 14, offsets up to +-6 LSB | 6240 | -0.81 to +1.06 | -0.38 to +0.56
     over 1 LSB: 3 tracks (0 at the late read), levels [45, 57], offsets [-6.0]
   EQ_TAPS 8, +-8 LSB | 160 | -0.88 to +1.12 | -0.31 to +0.44
     over 1 LSB: 1 tracks (0 at the late read), levels [41], offsets [-8.0]
   EQ_TAPS 11, +-8 LSB | 160 | -0.94 to +1.12 | -0.25 to +0.50
     over 1 LSB: 9 tracks (0 at the late read), levels [41], offsets [-8.0]
   EQ_TAPS 14, +-8 LSB | 160 | -0.94 to +1.19 | -0.31 to +0.50
     over 1 LSB: 11 tracks (0 at the late read), levels [41], offsets [-8.0]
   GAIN on the tone / GAIN on data | tracks | bench's read | late read | late read / data at +5000
   EQ_TAPS 8, 25 and 27 LSB, +-6 LSB | 560 | 0.834 to 0.890 | 0.841 to 0.900 | 0.842 to 0.900
   EQ_TAPS 8, 25 and 27 LSB, other offsets | 560 | 0.843 to 0.902 | 0.846 to 0.915 | 0.846 to 0.915
   EQ_TAPS 8, 30 to 55 LSB | 3360 | 0.883 to 1.037 | 0.886 to 1.035 | 0.887 to 1.036
   EQ_TAPS 8, 57 and 60 LSB | 1760 | 0.957 to 1.141 | 0.954 to 1.143 | 0.954 to 1.143
   EQ_TAPS 8, 30 and 41 LSB, +-8 LSB | 160 | 0.880 to 1.001 | 0.892 to 1.005 | 0.892 to 1.005
   EQ_TAPS 8, all | 6400 | 0.834 to 1.141 | 0.841 to 1.143 | 0.842 to 1.143
   EQ_TAPS 11, 25 and 27 LSB, +-6 LSB | 560 | 0.828 to 0.886 | 0.833 to 0.896 | 0.834 to 0.896
   EQ_TAPS 11, 25 and 27 LSB, other offsets | 560 | 0.834 to 0.902 | 0.836 to 0.912 | 0.836 to 0.913
   EQ_TAPS 11, 30 to 55 LSB | 3360 | 0.873 to 1.133 | 0.878 to 1.137 | 0.878 to 1.138
   EQ_TAPS 11, 57 and 60 LSB | 1760 | 0.960 to 1.224 | 0.957 to 1.226 | 0.958 to 1.226
   EQ_TAPS 11, 30 and 41 LSB, +-8 LSB | 160 | 0.881 to 1.030 | 0.888 to 1.038 | 0.889 to 1.038
   EQ_TAPS 11, all | 6400 | 0.828 to 1.224 | 0.833 to 1.226 | 0.834 to 1.226
   EQ_TAPS 14, 25 and 27 LSB, +-6 LSB | 560 | 0.814 to 0.879 | 0.818 to 0.887 | 0.819 to 0.888
   EQ_TAPS 14, 25 and 27 LSB, other offsets | 560 | 0.820 to 0.900 | 0.823 to 0.910 | 0.824 to 0.911
   EQ_TAPS 14, 30 to 55 LSB | 3360 | 0.864 to 1.158 | 0.869 to 1.161 | 0.870 to 1.161
   EQ_TAPS 14, 57 and 60 LSB | 1760 | 0.960 to 1.207 | 0.958 to 1.209 | 0.958 to 1.210
   EQ_TAPS 14, 30 and 41 LSB, +-8 LSB | 160 | 0.878 to 1.036 | 0.882 to 1.044 | 0.882 to 1.044
   EQ_TAPS 14, all | 6400 | 0.814 to 1.207 | 0.818 to 1.209 | 0.819 to 1.210
   every EQ_TAPS, all | 19200 | 0.814 to 1.224 | 0.818 to 1.226 | 0.819 to 1.226
   over 1.06: 94 tracks, EQ_TAPS [8, 11, 14], levels [45, 50, 55, 57, 60], offsets [-6.0, -5.0, -4.0, 0.0, 2.0, 4.0, 5.0, 6.0], speeds [-0.12, 0.12, 0.3, 0.48, 0.65, 0.81, 1.0]
