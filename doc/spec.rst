DARKHAN-RDC specification
=========================

DARKHAN-RDC is one cluster of a tape drive read chip on IHP SG13G2. It holds
four data detection channels, one per track, and runs at 133 MHz from the
analog front end's sample clock. The read chip stacks eight clusters north to
south for its 32 tracks. Samples enter on the west edge, detected byte streams
leave on the east edge, the APB port is on the north edge, and defect flags are
exchanged with the clusters above and below.

The cluster has two levels. ``rdc_track`` is hardened once and placed four
times (``u_track0`` in the north to ``u_track3`` in the south, all R0, no
parameter override). ``rdc_cluster`` is the top. It holds the APB registers,
the cross-track defect correlator, the four output streams and a capture engine
with two SRAMs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``clk``
     - 7.5 ns (133.3 MHz)
     - front end sample clock, west edge
     - every track and the top's core logic
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - north edge
     - ``apb_slave`` and the APB half of ``apb_bridge``

In the ``shift`` mode both clocks run at 40 ns (25 MHz) with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` holds every asynchronous reset inactive.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``rst_n`` is synchronized into
``clk`` (for the core and all tracks) and separately into ``pclk`` (so that the
APB side knows that the core is in reset). ``presetn`` is synchronized into
``pclk`` only.

Reset lengths and the outcome of a reset of one domain alone are given in
:doc:`interface`.

Ports
-----

The ports of ``rdc_cluster`` and ``rdc_track`` are listed in :doc:`interface`.

Track datapath
--------------

A track takes one sample per ``clk`` cycle and delivers at most one bit per
cycle. At 120 Mb/s it delivers 0.9 bits per cycle, so the detector runs on a
bit strobe from timing recovery and skips about one cycle in ten.

Every sample gets a 16-bit sample index when it enters the track, counted from
0 after reset or enable and wrapping. Index comparisons are modulo 2^16 (the
sign of the 16-bit difference). The delay, the lead, the trail and a dropout's
count keep both sides of every such compare within about 4,200 samples, but a
merged window can last any number of samples. Its start is therefore compared
only until the delay output has entered the window, and only until it lies
16,384 samples behind a merged push in the window FIFO. A flag records each of
these, and the start is not compared again while it is set.

.. list-table::
   :header-rows: 1

   * - Stage
     - Function
   * - input flop
     - ``sample_in`` registered, index assigned
   * - ``defect_detect``
     - asperity and dropout detection on the undelayed samples, window FIFO
   * - ``lookahead_delay``
     - delay D, output carries sample, index and window bit
   * - ``gain_baseline``
     - baseline subtraction and gain
   * - ``fir_equalizer``
     - ``EQ_TAPS`` taps at the sample rate, sign-data LMS
   * - ``interpolator``
     - 4-point cubic Farrow interpolator at phase mu
   * - ``timing_recovery``
     - Mueller-Muller phase detector, PI loop filter, NCO (mu and the bit
       strobe)
   * - ``npml_viterbi``
     - 16-state detector, PR4 target with a 2-tap noise predictor
   * - ``snapshot``
     - loop-state ring in SRAM and reseed on exit

Defect detection and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Asperity: ``|x| >= ASP_THRESHOLD``. The flag is set for that sample.
* Dropout: the envelope (the largest ``|x|`` over the last 4 samples) stays
  below ``DROP_THRESHOLD`` for ``DROP_COUNT`` samples in a row. The dropout
  starts at the first of those samples and lasts until the envelope rises to the
  threshold again. ``defect_flag[1]`` is set from the sample that completes the
  count until the dropout ends.
* A defect with first index ``f`` and last index ``l`` gives the window
  ``[f - L, l + T]``. A window that starts at or before the end of the previous
  window plus one is merged with it. ``xtrack_hold`` opens a window at
  ``i - L`` for the current input index ``i`` and keeps it open while asserted.
* The FIFO holds 8 windows. If it is full, the newest entry is extended to
  cover the new window.
* The window is compared with the sample index once, at the delay output. The
  resulting window bit travels with the sample through every later stage, so
  each loop, error and detected bit is judged with the window of the sample it
  came from. The head is popped when the delay output passes its end.

L must cover the dropout count and detector latency (up to 70 samples), the
``xtrack_hold`` round trip (12 cycles), the freeze pipeline and the target's
4-bit memory, so the default L is 96. A window keeps its whole lead only if
``D >= L + 3``, or ``D >= L + N + 2`` for a dropout, whose window opens N - 1
samples before the sample that completes the count. With a smaller D a window
starts one sample late for each step below that bound. The default trail T is
16.

Look-ahead delay
~~~~~~~~~~~~~~~~

The delay packs four samples into a 32-bit word of the 256x32 SRAM, sample 4k
in bits 7:0. A word is written on cycle 0 of every four and the word that holds
the oldest samples is read on cycle 2, so D runs from 7 to 1,024 (``DELAY``).
Until D samples have been written after reset or enable, the output sample is
0 with its erasure bit set. D is written only while the track is disabled.
A change while enabled is ignored until the next enable.

Loops
~~~~~

Every loop update is gated by the window bit of the sample or error that drives
it, so an error computed from a defective sample never reaches a loop state.
The gain, baseline and tap updates, and the timing-loop frequency integrator,
are frozen while that bit is set. The NCO keeps running at its held frequency,
and the phase is never reseeded.

* ``gain_baseline``: ``y = ((x - baseline) * gain)``, gain unsigned Q2.10 (reset
  1.0), baseline signed 12 bits in 1/16 LSB (reset 0). Decision-directed updates
  from the detector's slicer error, with step sizes ``2^-GAIN_SHIFT`` and
  ``2^-BASE_SHIFT``. While the track acquires on the preamble, the baseline
  takes the interpolated sample itself in place of the slicer error.
* ``fir_equalizer``: ``EQ_TAPS`` taps (8 in this cluster), 16-bit tap
  accumulators, tap value the 12 most significant bits. The main tap is fixed at
  1.0 and the others adapt by sign-data LMS with step ``2^-LMS_SHIFT``, because
  the gain loop already sets the amplitude. The error is registered and copied
  once for each group of taps, and reaches the taps 3 cycles after the
  interpolator's output register (the LMS delay).
* ``interpolator`` and ``timing_recovery``: 4-point cubic Farrow, mu in 8 bits.
  Mueller-Muller phase error on the slicer decisions, PI filter (``KP_SHIFT``,
  ``KI_SHIFT``), NCO with a 24-bit step (nominal bit period over sample period).
* Latency from the interpolator's input register to the mu register is at most
  8 cycles. The plan was Farrow sub-filters 1, three Horner steps 3, phase
  detector 1, loop filter 1, NCO 1 and a spare. Serial Horner steps missed
  7.5 ns, so mu squared and cubed are formed ahead of the data and the
  interpolator takes 3 cycles, which makes the loop 6 cycles.

Detector
~~~~~~~~

The detector is a 16-state noise-predictive Viterbi with a PR4 target
(1 - D^2) and a 2-tap noise predictor (``PRED_1``, ``PRED_2``). The state is
the last four bits. Branch metrics for all 32 branches are computed in a
feed-forward pipeline ahead of the recursion. The add-compare-select recursion
closes in one cycle, with 12-bit state metrics and modulo normalization, so no
normalization sits in the loop. Survivors are kept by register exchange, 32
bits deep, and the bit leaves from the best state's path. A bit is marked
erased (``det_erasure``) when the interpolated sample it came from carries the
window bit. The exact reach of an erasure around a window is given in the
track datapath section below.

Snapshot ring
~~~~~~~~~~~~~

Every S bit strobes outside a window (``SNAP_PERIOD``, default 64), the track
writes a snapshot of the loop state into the 256x64 SRAM as four 64-bit words,
so the ring holds 64 snapshots. The snapshot holds gain, baseline, the timing
loop's frequency and the 14 most significant bits of each tap. A count of valid
snapshots is cleared on reset and enable.

At a freeze the newest snapshots written since the last reseed are dropped, up
to K of them (``SNAP_SKIP``, default 2). On exit, once the last in-window error
has drained, the loops are reseeded from the newest valid snapshot. If none is
left they keep their held values. A snapshot that served a reseed stays valid,
so closely spaced defects reuse it rather than eat through the ring. Reseed
reads take the SRAM port ahead of snapshot writes, and the S count restarts
after a reseed.

Register map
------------

The register map is given in :doc:`interface`.

Output streams
--------------

Each ``output_stream`` shifts in the track's detected bits and searches for the
16-bit ``SYNC_PATTERN`` after enable. The bit after the pattern's last bit is
bit 7 of the first byte. Bytes leave on ``out_data_N`` with a one-cycle
``out_valid_N``, and ``out_erasure_N`` is set if any of the byte's bits was
erased. Sync matches are ignored once aligned. After an erasure run longer than
``RESYNC_LENGTH`` bits the stream searches again, and the bytes it sends until
the pattern is found carry ``out_erasure_N`` = 1. The ``out_valid_N`` flops are
on the ungated clock and are cleared while the track is disabled.

Capture
-------

The capture engine takes the chosen track's ``cap_data`` on each ``cap_valid``
and writes the 64-bit word {cycle stamp [31:0], ``cap_data``} into a ring of
512 words across its two SRAMs (word w in RAM w/256). After the trigger it
records ``CAP_POST`` more words and stops. Reading a capture word while the
engine runs ends with ``apb_pslverr``.

Register bus
------------

``reg_bus`` carries one access at a time from the bridge to a track, on the
track's ``reg_req`` line. A track answers with ``reg_ack`` two cycles after its
``reg_req``. The top adds the same register stages for every track, so the
bridge sees a fixed latency set by the farthest track.

.. include:: spec_track.rst

.. include:: spec_top.rst

.. include:: spec_floorplan.rst
