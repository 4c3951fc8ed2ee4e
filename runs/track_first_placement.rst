First placement of rdc_track
============================

The first placement of the track (RTL of commit ``e8a5c89``, 10 taps) ended
with a worst setup slack of -0.77 ns and a total of -24.8 ns. The worst path
ran through about 30 ``rebuffer`` cells in series on
``u_detector.quarter_metric[47]``, 3.8 ns of buffers that ``repair_timing``
had strung one after another. The global placement stage now removes every
``rebuffer`` cell that only feeds another and repairs again without new
buffers (``flow/scripts/global_place.tcl``).

The same run left ``scan_en`` unbuffered, with a fanout of about 3,400 and a
slew of 79 ns, because repair treats a port under case analysis as a constant.
The stage now releases the case analysis on ``scan_en`` and ``test_mode``
during repair. The reports and CI checks still read the real ``func`` and
``shift`` constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -0.77
     - +0.049
   * - TNS (ns)
     - -24.8
     - 0
   * - slew and fanout violations
     - 3,415
     - 0

The worst remaining paths were ``u_interpolator.product_1`` to
``sample_out[2]`` (+0.049 ns) and the window FIFO's ``window_end`` registers
(+0.15 ns). Hold was not repaired in this run (-0.184 ns at the fast corner,
worst into the SRAMs' ``A_DIN`` pins). Detailed routing was not run.
