First layout of release 1.4 (S11, C10)
======================================

Runs S11 (track) and C10 (top) were the first full layout of release 1.4,
made with ``make r14-views-cluster`` at commit ``10f9a7f`` into
build/r14. The flow estimated on the fits of release 1.2's layout
(``rc_estimate_S10.tcl`` and ``rc_estimate_C9.tcl``), repaired hold with
delay cells at the stage's setup margin, and built the planned clock with a
``sg13g2_buf_8`` tap at each track pin. Neither level went through
``signoff run``. The run decided three changes, which went into the second
layout (S12 and C11).

An earlier track of the same release (call it S11a), built before hold repair
could take delay cells, reached its views with +0.130 ns of setup at slow and
940 hold buffers (``sg13g2_buf_2``) against release 1.3's 813. With delay
cells allowed at a setup margin of 0.0 the clock tree stage lost 0.27 ns of
setup, so hold repair now keeps the stage's margin. S11 then had 261 hold
cells (all ``sg13g2_dlygate4sd3_1``).

Placement drift
---------------

``make -C build/r14 margin-table TRACK_RUN="S11 10f9a7f" CLUSTER_RUN="C10 10f9a7f"``
gave::

   margin_table rdc_track place: FAIL margin 0.350 ns, drift 0.834 ns (wns +0.292, endpoint p90 +0.834, max +1.029, ...)
   margin_table rdc_track cts: FAIL margin 0.300 ns, drift 0.715 ns (wns +0.232, endpoint p90 +0.715, max +0.843, ...)
   margin_table rdc_track grt: PASS margin 0.150 ns, drift 0.105 ns (wns -0.108, endpoint p90 +0.105, max +0.172, ...)
   margin_table rdc_cluster place: FAIL margin 1.000 ns, drift 1.720 ns (wns +0.848, endpoint p90 +1.720, max +2.622, ...)
   margin_table rdc_cluster cts: FAIL margin 0.800 ns, drift 0.901 ns (wns +0.680, endpoint p90 +0.901, max +1.433, ...)
   margin_table rdc_cluster grt: PASS margin 0.400 ns, drift 0.075 ns (wns +0.075, endpoint p90 +0.056, max +0.141, ...)

Global route was close, and the stages before it were not. The layer values
of the fit were right: the fit measured on S11 lay within 2% of the input on
every layer. The wire values were not. Placement and the clock tree stage
estimate a net on its Steiner tree with one value per um and no via, and the
fit gave them the mean of the layers' values, 0.436 ohm/um for a signal wire.
Fitted on S11 against extraction, a signal net above 10 fF takes 1.86 ohm/um
of Steiner length, because its vias (20 ohm each in OpenRCX) and detours
count. The platform's 2.07 ohm/um, which release 1.3 estimates with, had
covered the same thing by accident. ``scripts/checks/rc_fit.tcl`` now fits
the wire values on the placement estimate itself, and the second layout
estimates on the fit of S11 and C10 (``rc_estimate_S11.tcl``,
``rc_estimate_C10.tcl``).

.. list-table:: Signal wire values of the fits (kohm and pF per um, nominal)
   :header-rows: 1

   * - Fit
     - Track
     - Top
   * - layers' mean (release 1.2's layout, input of S11 and C10)
     - 4.363E-04, 1.312E-04
     - 4.210E-04, 1.602E-04
   * - Steiner fit on S11 and C10 (input of S12 and C11)
     - 1.858E-03, 1.601E-04
     - 1.140E-03, 1.817E-04
   * - platform (release 1.3's flow)
     - 2.073E-03, 1.731E-04
     - 2.073E-03, 1.731E-04

These two runs were built on an estimate that is no longer the flow's, so
their drift is kept as comment lines in ``flow/release_1_4/stage_drift.txt``
and judges no margin.

Clock
-----

``make -C build/r14 clock-report`` (flat, late, 5% derate) on C10 and S11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - all registers and macro pins
     - 2.984 to 3.644 (0.660)
     - 1.376 to 1.692 (0.316)
   * - the top's registers and SRAMs
     - 2.984 to 3.644 (0.660)
     - 1.376 to 1.692 (0.316)
   * - tracks' registers
     - 3.088 to 3.368
     - 1.424 to 1.566
   * - track means against the top's
     - -0.154, -0.154, -0.132, -0.132
     - -0.083, -0.083, -0.061, -0.061

The latest arrival met its target and the spread did not. The earliest top
registers were the capture engine's, whose gate stood about 600 um from them
with a drive-1 output at 0.67 ns of slew, and the latest were the capture
stages' behind their own gates. The tree stage now moves every clock gate to
the centre of its sinks before the tree is built.

Both flat sessions also failed on six drivers without parasitics: the spine's
branch buffers and taps had the names of their nets (``clock_spine_north``
for both), and the SPEF name map then gave the net's parasitics to the
instance. The buffers are now named ``clock_branch_*`` and ``clock_tap_*``,
their nets ``clock_spine_*`` and ``clock_pin_*``.

The flow's own figures: track final setup +0.076 ns at slow and hold
+0.094 ns at fast, top final setup +0.125 ns and hold +0.054 ns, no
global-route overflow at either level.
