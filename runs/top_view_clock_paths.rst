Clock tree paths of the top's views
===================================

The Liberty views of run C7 gave ``clk`` a minimum rise clock tree path
longer than the maximum at every corner (4.444 against 3.195 ns at slow).
The fall paths and ``pclk`` looked sane. We traced it on the release build of
C7 and S8, writing the views again with ``flow/scripts/write_views.tcl`` into
a scratch folder, one corner to a session as ``make views-cluster`` does.

Cause
-----

``write_timing_model`` takes each bound from the clock latency search, which
ranks the sinks by their whole latency. At a macro with its own clock tree
path, such as a track, that latency is the arrival at the macro's clock pin
plus the macro's path from its own view. The writer then puts the pin
arrival alone into the view (``makeClkTreePaths`` in OpenSTA's timing model
writer). The tool's own report, on the session that writes the slow view,
with the derates off as the view has them::

   report_clock_latency -clocks clk -include_internal_latency -digits 3
   rise -> rise
       min     max
     0.000   0.000 source latency
     4.444         network latency u_capture_ram0.u_macro/A_CLK
             3.195 network latency u_track0/clk
     0.000   2.259 internal clock latency
   ---------------
     4.444   5.454 latency
   fall -> fall
       min     max
     0.000   0.000 source latency
     2.570         network latency u_track2/clk
             3.343 network latency u_track0/clk
     1.953   2.442 internal clock latency
   ---------------
     4.523   5.785 latency

The view got 4.444 and 3.195 for rise and 2.570 and 3.343 for fall. Only the
minimum rise was right, because its sink is the capture SRAM, which has no
path of its own. The fall values were wrong too, but ranked the right way
round by chance. The same report without ``-include_internal_latency`` gives
a skew of -1.619 ns. ``pclk`` reaches only the top's registers and was right.

We checked what else could set the bounds. The input driver was ruled out
before. No generated clock is defined. Clock gates are not sinks of the
search. The track's root gate sees its clock at 0.206 ns, and the track's
bounds (2.013 and 2.259 ns rise at slow) are both registers. The track's
views have no macro with a clock tree path below them, so they were right.

Fix
---

``write_views.tcl`` now writes the model to a scratch file, takes the
derates off, reads ``report_clock_latency -include_internal_latency`` for
every clock port, and writes each clock tree path again as the latency less
the source latency. A report line that it cannot read, or a path in the
model without a latency, stops the session and leaves no view behind. A
probe with the report stripped of its source latency line stopped with::

   Error: write_views_bad.tcl, 89 clock tree paths of clk: unexpected line in the latency report: 4.44362 5.45390 latency

Result
------

.. list-table:: ``clk`` clock tree paths, no derate, C7 database
   :header-rows: 1

   * - Corner
     - Rise before (min, max)
     - Rise after
     - Fall before
     - Fall after
   * - slow
     - 4.444, 3.195
     - 4.444, 5.454
     - 2.570, 3.343
     - 4.523, 5.785
   * - typ
     - 2.851, 2.066
     - 2.851, 3.517
     - 1.692, 2.195
     - 2.955, 3.789
   * - fast
     - 1.985, 1.453
     - 1.985, 2.478
     - 1.175, 1.520
     - 2.042, 2.615

In the top's views only these three values per corner changed. The track's
views, written again from S8, and both abstracts are equal byte for byte to
those of the release build.

Against the flat clock report (``make clock-report`` of the release run,
late arrivals divided by the 1.05 derate), the slow view is still early by
0.086 ns at the minimum (4.444 against 4.530 ns) and by 0.167 ns at the
maximum (5.454 against 5.621 ns). The views are written without an input
driver. With ``sg13g2_buf_2`` on the clock pins, as the flat session has it,
the same session gives 4.530 to 5.540 ns for ``clk`` and 0.615 to 0.630 ns
for ``pclk``, which matches the flat report except at the ``clk`` maximum.
The remaining 0.081 ns lies inside ``u_track0``. Its view holds one clock
tree path for an ideal edge at its pin, while the top's tree delivers
0.158 ns of slew there. The track's session with that input transition on
``clk`` gives 2.343 ns instead of 2.259 ns. The integration notes tell the
chip to add 0.1 ns to the maximum at slow.

Not done
--------

The views of the release build were not replaced. The hand-off of release
1.0 still carries the old values until ``make views-cluster`` runs with this
script. Sign-off was not run on the new views, and the fast and typical
corners were not compared with a flat report of their own.
