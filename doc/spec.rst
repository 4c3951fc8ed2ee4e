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

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Why
   * - ``rst_n``
     - 100 ns
     - four ``pclk`` periods, so that the ``pclk`` copy of the core reset is seen
       and a pending APB access is aborted, and 13 ``clk`` periods
   * - ``presetn``
     - 100 ns
     - four ``pclk`` periods and four ``clk`` periods, so that the bridge's
       request and acknowledge synchronizers are cleared on both sides

A reset of one domain alone:

* ``rst_n`` alone clears the core and all four tracks. While it is asserted,
  and until its ``pclk`` copy is released, every APB access completes in its
  access phase with ``apb_pslverr`` = 1 and read data 0, and an access that was
  waiting for the core is aborted the same way. Output ports of the core are
  driven low.
* ``presetn`` alone clears the APB slave and the ``pclk`` half of the bridge.
  The core keeps running. A request that the core has already taken completes
  in the core. The held address, write data and response registers have no
  reset, so a reset of one side never changes what the other side samples.

Ports of ``rdc_cluster``
------------------------

Every port is registered in a flop next to its pin, except the clocks, resets and
the samples. Samples go straight to each track's ``sample_in`` pin, where the
track's input flop takes them about 30 um from the cluster pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west, channel between tracks 1 and 2
     - core clock and reset
   * - ``afe_sample_0`` .. ``afe_sample_3``
     - in
     - 8
     - west, opposite each track
     - two's complement samples, one per ``clk`` cycle
   * - ``out_data_0`` .. ``out_data_3``
     - out
     - 8
     - east, opposite each track
     - detected byte, first detected bit in bit 7
   * - ``out_valid_0`` .. ``out_valid_3``
     - out
     - 1
     - east
     - one-cycle strobe per byte, no back-pressure
   * - ``out_erasure_0`` .. ``out_erasure_3``
     - out
     - 1
     - east
     - the byte holds at least one erased bit, valid with ``out_valid_N``
   * - ``pclk``, ``presetn``
     - in
     - 1
     - north
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - APB response
   * - ``nbr_north_in``, ``nbr_south_in``
     - in
     - 4
     - north, south
     - the neighbouring cluster's four track defect flags
   * - ``nbr_north_out``, ``nbr_south_out``
     - out
     - 4
     - north, south
     - this cluster's four track defect flags (same value on both)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - north
     - chains 0 to 31 run through the tracks (eight each, track t has chains
       8t to 8t+7), chains 32 to 35 are the top's own

Budgets in ``func``: samples 3.4 ns input delay, byte streams 3.0 ns output
delay, APB 8 ns input and output delay on ``pclk``, defect flags 4.1 ns input
and output delay, all from the mean clock arrival at the registers. Every input
is driven by ``sg13g2_buf_2`` and every output drives 20 fF.

Ports of ``rdc_track``
----------------------

Every track data port is a flop on the track side. ``sample_in`` is on the
west edge, every other pin on the east edge, with ``clk`` at its middle. No pin
is on the north edge, which the SRAM strip blocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized by the top (asynchronous assertion)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``track_enable``
     - in
     - 1
     - opens the root clock gate of the datapath
   * - ``sample_in``
     - in
     - 8
     - sample from the front end, two's complement
   * - ``det_bit``, ``det_valid``, ``det_erasure``
     - out
     - 1
     - detected bit, its strobe, and its erasure mark
   * - ``defect_flag``
     - out
     - 2
     - bit 0 asperity, bit 1 dropout, as seen on the undelayed samples
   * - ``xtrack_hold``
     - in
     - 1
     - hold from the correlator, acts like the track's own defect
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - register request strobe (one cycle) and direction
   * - ``reg_addr``
     - in
     - 6
     - register word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - register data
   * - ``reg_ack``
     - out
     - 1
     - response strobe, exactly two cycles after ``reg_req``
   * - ``cap_data``
     - out
     - 32
     - diagnostic word chosen by ``CAP_SOURCE``
   * - ``cap_valid``
     - out
     - 1
     - ``cap_data`` is new this cycle

``det_valid``, ``cap_valid`` and ``defect_flag`` are flops on the always-on
clock branch and are cleared while ``track_enable`` is 0. The top also masks
them with its own copy of the enable.

Track datapath
--------------

A track takes one sample per ``clk`` cycle and delivers at most one bit per
cycle. At 120 Mb/s it delivers 0.9 bits per cycle, so the detector runs on a
bit strobe from timing recovery and skips about one cycle in ten.

Every sample gets a 16-bit sample index when it enters the track, counted from
0 after reset or enable and wrapping. Index comparisons are modulo 2^16 (the
sign of the 16-bit difference), which is safe because no window, delay or lead
spans more than 2,048 samples.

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
4-bit memory, so the default L is 96 and ``D >= L`` is required. The default
trail T is 16.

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
  ``2^-BASE_SHIFT``.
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

APB addresses are byte addresses. Every register is 32 bits. An unmapped
address reads 0 and ignores writes without error.

.. list-table:: Cluster registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5244_4301
   * - 0x0004
     - ``TRACK_ENABLE``
     - RW
     - [3:0] one bit per track, reset 0
   * - 0x0008
     - ``CORR_CTRL``
     - RW
     - [0] enable, [1] count north flags, [2] count south flags, [7:4] threshold
       (number of flags, reset 2), [15:8] hold extension in cycles (reset 16)
   * - 0x000C
     - ``SYNC_PATTERN``
     - RW
     - [15:0] sync pattern, reset 0xA5C3
   * - 0x0010
     - ``RESYNC_LENGTH``
     - RW
     - [15:0] an erasure run longer than this many bits restarts the sync
       search, 0 never, reset 256
   * - 0x0014
     - ``CAP_CTRL``
     - RW
     - [1:0] track, [3:2] trigger (0 at once, 1 the track's defect flag, 2 its
       ``xtrack_hold``), [8] start (write 1), [9] stop (write 1)
   * - 0x0018
     - ``CAP_POST``
     - RW
     - [9:0] words recorded after the trigger, 1 to 512, reset 256
   * - 0x001C
     - ``CAP_STATUS``
     - RO
     - [0] running, [1] triggered, [2] done, [24:16] next write address
   * - 0x0400 + 0x100 t + 4 r
     - track t register r
     - see below
     - carried by ``reg_bus``
   * - 0x1000 + 8 w
     - capture word w, bits 31:0
     - RO
     - w from 0 to 511; read while running gives ``apb_pslverr``
   * - 0x1004 + 8 w
     - capture word w, bits 63:32
     - RO
     -

.. list-table:: Track registers (word address r)
   :header-rows: 1

   * - r
     - Name
     - Access
     - Fields
   * - 0
     - ``DELAY``
     - RW
     - [10:0] D, 7 to 1,024, reset 512
   * - 1
     - ``WINDOW``
     - RW
     - [10:0] lead L (reset 96), [26:16] trail T (reset 16)
   * - 2
     - ``ASPERITY``
     - RW
     - [7:0] threshold, reset 110
   * - 3
     - ``DROPOUT``
     - RW
     - [7:0] threshold (reset 12), [21:16] count N, 4 to 63 (reset 16)
   * - 4
     - ``SNAPSHOT``
     - RW
     - [9:0] S, 16 to 1,023 (reset 64), [17:16] K (reset 2)
   * - 5
     - ``LOOP_SHIFT``
     - RW
     - [3:0] gain, [7:4] baseline, [11:8] LMS, [15:12] Kp, [19:16] Ki
   * - 6
     - ``PREDICTOR``
     - RW
     - [7:0] ``PRED_1``, [15:8] ``PRED_2``, signed Q1.6
   * - 7
     - ``CAP_SOURCE``
     - RW
     - [1:0] 0 samples, 1 equalizer output, 2 detected bits, 3 loop state
   * - 8
     - ``GAIN``
     - RO
     - current gain
   * - 9
     - ``BASELINE``
     - RO
     - current baseline
   * - 10
     - ``FREQUENCY``
     - RO
     - timing loop frequency integrator
   * - 11
     - ``STATUS``
     - RO
     - [0] window open, [1] delay filled, [8:2] valid snapshots, [31:16]
       reseed count
   * - 12
     - ``DEFECTS``
     - RO
     - [15:0] asperities, [31:16] dropouts, since enable
   * - 16 + i
     - ``TAP_i``
     - RO
     - tap i, sign-extended

Track registers sit on the always-on branch, so a disabled track can be
programmed and read. Writes to read-only registers are ignored.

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
