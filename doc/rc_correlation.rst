RC correlation
==============

The flow estimates wire parasitics from global routes, and sign-off extracts
them with OpenRCX from the detailed routes. The requirements ask for an RC fit
of the estimate (per-layer and via values) and a report of how well the two
agree: 90% of the nets above 10 fF within 10% in capacitance, and every one of
the 1,000 worst paths within 5% in delay. ``make rc-fit`` fits each level and
writes ``scripts/checks/rc_fit_rdc_track.tcl`` and
``scripts/checks/rc_fit_rdc_cluster.tcl``. ``make rc-correlation`` compares
the estimate on those values with the extraction, both at the slow corner
(1.12 times the capacitance, as sign-off times it). The hand-off collects the
fits and the report.

Release 1.4 estimates on the fit. Every stage of its flow, at every corner
that the stage loads, takes the per-layer and via values and the signal and
clock wire values of its level's input fit, ``flow/release_1_4/LEVEL/rc_estimate.tcl``,
with capacitance scaled by sign-off's corner factors as before
(``flow/scripts/corner_rc.tcl``), and nothing of the platform's. The input
is a fit that ``make rc-fit`` wrote from an earlier routed layout, and its
header names that run. The fit covers every layer that carries estimated
wire, TopMetal1 included at the top, and a session stops if the level routes
a signal or clock layer that the fit lacks. Metal1 carries no estimated wire
at either level, since the global router starts at Metal2, so it has no value in the
fit and none is used.

The fit measured on release 1.4's own routed databases (``make -C build/r14
rc-fit``) is kept apart, as ``flow/release_1_4/LEVEL/rc_fit.tcl``, and
sign-off compares it with the copy just built. ``make -C build/r14
rc-fit-input`` compares the input with the measured fit, value by value, and
fails above a difference of 5%. The tolerance is half the correlation bar's
10%: an input that far off would move the estimate of a typical net by less
than half the bar, while a larger difference means the layout was estimated
on values that its own routes no longer give. Where the check fails, the
measured fit becomes the next input and both levels are laid out again. The
input of a finished layout is never overwritten, so each run names the input
it was built with. ``make -C build/r14 rc-correlation`` measures the
correlation of release 1.4 on the input fit, which is the estimate its flow
used.

Results
-------

.. list-table:: Correlation of the global-route estimate with OpenRCX, slow corner
   :header-rows: 1

   * - Values
     - Level and run
     - Nets within 10%
     - Paths within 5%
     - Net error, 5th to 95th percentile
   * - release 1.4's input fit (from C10), the flow's own estimate
     - top, C13
     - 38.7% (2,191 of 5,655)
     - 849 (-9.74% to +20.27%)
     - -31.2% to +48.5%
   * - release 1.4's input fit (from S11), the flow's own estimate
     - track, S15
     - 47.6% (3,288 of 6,912)
     - 908 (-5.25% to +9.44%)
     - -24.7% to +30.1%
   * - release 1.4's input fit (from C10), the flow's own estimate
     - top, C12
     - 39.2% (2,252 of 5,750)
     - 857 (-10.60% to +20.38%)
     - -31.9% to +47.0%
   * - release 1.4's input fit (from S11), the flow's own estimate
     - track, S14
     - 47.1% (3,230 of 6,851)
     - 896 (-4.58% to +8.07%)
     - -26.0% to +30.4%
   * - release 1.4's input fit (from C10), the flow's own estimate
     - top, C11
     - 39.0% (2,242 of 5,744)
     - 798 (-10.99% to +18.77%)
     - -31.0% to +48.8%
   * - release 1.4's input fit (from S11), the flow's own estimate
     - track, S13
     - 47.5% (3,256 of 6,851)
     - 951 (-3.93% to +8.28%)
     - -25.3% to +28.7%
   * - per-layer fit (release 1.2)
     - top, C9
     - 39.1% (2,308 of 5,899)
     - 876 (-7.41% to +13.07%)
     - -28.8% to +49.6%
   * - per-layer fit (releases 1.1 and 1.2)
     - track, S9 and S10 (equal to S8)
     - 46.7% (3,119 of 6,676)
     - 967 (-5.54% to +7.27%)
     - -26.1% to +29.7%
   * - per-layer fit (release 1.1)
     - top, C8
     - 37.3% (2,205 of 5,918)
     - 859 (-12.01% to +13.32%)
     - -29.9% to +49.8%
   * - per-layer fit (release 1.0)
     - top, C7
     - 34.8% (2,179 of 6,254)
     - 900 (-8.78% to +16.38%)
     - -31.1% to +45.1%
   * - per-layer fit
     - track, S5
     - 46.9%
     - 929
     - 
   * - fit on nets whose route agrees (attempt 2)
     - track, S5
     - 44.5%
     - 548
     - 
   * - per-layer fit and density term (attempt 3)
     - track, S5
     - 52.6%
     - 982
     - -23.4% to +25.8%
   * - per-layer fit and density term (attempt 3)
     - top, C4
     - 45.5%
     - 941
     - -28.8% to +32.3%

The release rows come from ``make rc-correlation`` in each release run, and
release 1.4's from ``make -C build/r14 rc-correlation`` on S13 and C11, on
S14 and C12 and on S15 and C13. The fits measured on S15 and C13 lie within
5% of their inputs (largest -2.48% on the track and -4.59% on the top, both
in clock wire resistance, ``make -C build/r14 rc-fit-input``), so the inputs
stand. On S14 and C12 the fits differed by -8.55% and by up to -13.76%, and
on S13 and C11 by 2.71% and 7.53%. The
others are the recorded attempts on the databases of S5 and C4
(``runs/rc_attempt2.rst`` and ``runs/rc_attempt3.rst``).

Why the bar is missed
---------------------

About 39% of a net's extracted capacitance is coupling (median, track of S5).
An isolated Metal5 wire extracts at about 0.08 fF/um and one between two
neighbours at about 0.26 fF/um, so one value per layer must sit between them.
Even on the detailed route's exact lengths, per-layer values bring only 51% of
the nets within 10%, while adding the length of adjacent tracks that other nets
take brings 96%. That information exists only after detailed routing. The
density term of attempt 3 estimates it from global-route usage and gains about
six points, but OpenROAD's estimator takes per-layer values only, so the term
lives in the check and not in the flow.

Release 1.3's flow keeps the platform's values, scaled to sign-off's corner
RC, and reads none of the fits. Release 1.4's flow estimates on the fit. The
miss stands in ``signoff/pending``.
