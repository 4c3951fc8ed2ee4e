Second layout of release 1.4 (S12, S13, C11)
============================================

The second layout estimated on the fits of the first (``rc_estimate_S11.tcl``
and ``rc_estimate_C10.tcl``, whose wire values are fitted on the placement
estimate), moved the top's clock gates to their sinks before the tree, and
named the spine's buffers apart from their nets
(``runs/release_1_4_first_layout.rst``). Both levels were made with
``make r14-views-cluster`` into build/r14 and signed off with
``signoff run signoff/rdc_track_14.toml --record`` and
``signoff run signoff/rdc_cluster_14.toml --record``.

Track: S12 and S13
------------------

S12 (commit ``9d53572``) ended its routed ECO at -0.031 ns of setup at slow on
the equalizer's step to tap paths. The ECO had repaired to its 0.10 ns on the
extracted parasitics with the touched nets estimated, and the rerouted nets
lost the rest::

   before ECO, setup at slow: worst slack -0.009 ns, total negative slack -0.009 ns
   ECO: 10 nets rerouted
   final, setup at slow: worst slack -0.031 ns, total negative slack -0.075 ns

The routed ECO's settings now stand in a file of the level's own
(``flow/release_1_4/rdc_track/eco_settings.tcl``), which only the ECO stage
reads, and the track repairs to 0.25 ns there. That gave +0.069 ns, and
sign-off then failed one check::

   FAIL  electrical   17 of 19 items passed, 237 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_snap_ram.u_macro/A_DOUT[37] 68.15 fF (at most 64)

``repair_design`` judges a net on its own estimate, on which this SRAM output
stayed under its limit, so the ECO stage of release 1.4's track now also
buffers a driver that the extracted parasitics put over its limit (one
``sg13g2_buf_4``). S13 is S12's layout with that ECO (commit ``9e6f6b9``):
SIGNOFF PASS, 30 checks, setup +0.072 ns at slow, hold +0.069 ns at fast,
57.142 mW.

Top: C11
--------

C11 on S13's views (commit ``9e6f6b9``): SIGNOFF PASS, 31 checks, setup
+0.476 ns at slow, hold +0.095 ns at fast, 241.934 mW. The tree stage moved 9
of the 10 clock gates and put no buffer into the spine balance (top 3.609 ns,
tracks 3.589 ns at slow on placement parasitics).

Release 1.4's checks
--------------------

``make -C build/r14 -k FLAT_SOURCE=signoff`` with every project check and
every release target check, on S13 and C11:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (S13, C11)
     - Release 1.3 (E1, C9)
     - Verdict
   * - flat clk spread at slow
     - 0.891 ns (2.716 to 3.607)
     - 1.527 ns (4.236 to 5.764)
     - FAIL, bar 0.50
   * - latest clk arrival at slow
     - 3.607 ns
     - 5.764 ns
     - PASS, bar 4.50
   * - the top's own spread at slow
     - 0.712 ns (2.716 to 3.428)
     - 1.527 ns
     - FAIL, bar 0.50
   * - the same three at fast
     - 0.372, 1.613, 0.325 ns
     - 0.707, 2.601, 0.707 ns
     - no bound
   * - sign-off's own clock figures (top's registers, no derate)
     - mean 3.052 ns slow, 1.381 ns fast, skew 0.678 ns
     - 4.792, 2.158, 1.131 ns
     - no bound
   * - track pin slew against the views (0.12 and 0.07 ns)
     - 0.114 to 0.118 ns slow, 0.051 to 0.057 ns fast
     - 
     - PASS, within 0.03 ns
   * - stage margins, top
     - 1.00, 0.80, 0.40 ns
     - 2.00, 1.20, 0.60 ns
     - PASS
   * - margin table (drift against margin)
     - track 0.499 / 0.35, 0.319 / 0.30, 0.057 / 0.15; top 1.350 / 1.00, 0.604 / 0.80, 0.020 / 0.40
     - all covered
     - FAIL
   * - cells added after synthesis
     - 27,987 = 4 x (34,528 - 29,509) + (12,793 - 4,882)
     - 30,398
     - PASS
   * - full-load power
     - 241.934 mW
     - 242.902 mW
     - PASS
   * - clock network power
     - 87.330 mW = 7.485 + 4 x 19.961, 36.10%
     - 90.260 mW, 37.16%
     - no bound
   * - hold buffers
     - 1,600 = 4 x 292 + 432 (delay cells)
     - 4,449 = 4 x 813 + 1,197
     - PASS
   * - RC input against the measured fit
     - track within 2.71%; top Metal5 capacitance +7.53%, clock resistance -5.27%
     -
     - FAIL, tolerance 5%
   * - RC correlation, nets within 10% and paths within 5%
     - track 47.5%, 951; top 39.0%, 798
     - track 46.4%, 928; top 39.1%, 876
     - FAIL, as listed
   * - flat timing, ``func``
     - setup +0.072 ns slow, hold +0.281 ns slow and +0.080 ns fast, crossings +0.981, +0.496, +0.108 ns
     - +0.206, +0.176, +0.038 ns
     - PASS
   * - ir-split
     - VDD 0.117% + 0.195% = 0.312%, VSS 0.183% + 0.218% = 0.401%
     - 0.337%, 0.437%
     - PASS
   * - idle-power and idle share, idle-clocks
     - 21.050 mW idle, 8.77% of 239.890 mW; 58 gated clock nets of disabled tracks, 0 toggle
     - 10.23%; 88 nets, 0 toggle
     - PASS
   * - scan-flush, reset-x-check, loop-latency, channel-width
     - 8 track chains of 403 to 405 flops and 36 top chains; no unknown output at 1,022 edges; ACS 1 cycle, timing loop 6; channels 22.68 um, start utilization 52.5%
     - the same, 52.1%
     - PASS

The start utilization that ``channel-width`` reads from the placed rows is
52.5%; the floorplan script reports 52.2% over the rows it plans.

Lines of the clock report on sign-off's parasitics::

   clock_report flat func slow: PASS clk insertion 2.716 to 3.607 ns, skew 0.891 ns; pclk insertion 0.538 to 0.559 ns, skew 0.021 ns
   clock_report flat func fast: PASS clk insertion 1.241 to 1.613 ns, skew 0.372 ns; pclk insertion 0.223 to 0.245 ns, skew 0.022 ns
   clock_report rdc_track: PASS 3240 of 3240 registers clocked, clk slow insertion 2.430 to 2.928 ns, skew 0.498 ns; clk fast insertion 1.034 to 1.254 ns, skew 0.220 ns (final.odb, final.spef)
   clock_spread slow: FAIL 0.891 ns, 2.716 to 3.607 ns over 14148 register and SRAM clock pins (at most 0.50 ns; release 1.3 1.527 ns)
   clock_latest slow: PASS 3.607 ns (at most 4.50 ns; release 1.3 5.764 ns)
   clock_top_spread slow: FAIL 0.712 ns, 2.716 to 3.428 ns over the top's 1178 registers (at most 0.50 ns; release 1.3 1.527 ns)

What limits the clock figures
-----------------------------

Two things widen the window. The track's own tree spread 0.258 ns at slow in
S11 and 0.498 ns in S13 (``make clock-report``, track alone), though its tree
settings did not change; the clock wire values that the tree builder
characterizes with went from 0.44 to 2.76 ohm/um with the new fit. And the
capture engine's registers lie at both ends of the top's window (its
``data_q`` registers earliest, its trigger and track selects latest), so its
branch, though balanced in the mean, is wide in itself.

Inside S13's track (final SPEF, slow, no derate) the registers span 2.495 to
2.963 ns, with the 5th and 95th percentiles at 2.627 and 2.951 ns. The latest
are ``track_regs``' registers on the always-on branch, behind 19 delay
buffers (``delaybuf_25_clk`` onward) that the tree builder's latency balance
put ahead of that branch, while a datapath register behind the root gate and
a unit gate arrives at 2.445 ns. At the tree stage, on placement parasitics,
the same registers spanned only 2.763 to 3.030 ns, so most of the width comes
after the tree (repair, routing, extraction). A probe that removed the first
three buffers of that chain from the tree stage's database, one at a time,
moved the 5th percentile and not the latest register, so the chain alone does
not explain it. The same registers on each stage's own parasitics (slow, no
derate):

.. list-table::
   :header-rows: 1

   * - Database
     - All registers: min, median, max (ns)
     - ``track_regs`` (184, always-on branch), mean (ns)
   * - ``5_cts.odb``, placement estimate
     - 2.763, 2.908, 3.030
     - 3.013
   * - ``6_grt.odb``, global-route estimate
     - 2.633, 2.779, 3.059
     - 3.053
   * - ``final.odb``, extracted
     - 2.495, 2.646, 2.963
     - 2.953

The tree stage balances the branches on the placement estimate, where the
wired datapath tree reads about 0.26 ns slower than it routes, while the
always-on branch is mostly a chain of buffers on short wires and reads the
same on every estimate. So the branches part once routed. The clock wire
values of the fit (2.76 ohm/um on S11) are fitted on every clock net against
its Steiner length, leaves included, which overstates the tree's long
segments; balancing on the global-route estimate, or clock wire values fitted
on the tree's own segments, is the fix to try first.

The top's placement drift of 1.350 ns is in the register bus's write data and
address and the capture engine's stamp and data paths, all with about 1 ns of
slack at sign-off, and in the capture gate's enable (2.50 ns), which the tree
stage moved to its sinks after placement had timed it beside its logic. The
next layout should move the gates before placement, take the top's input fit
from C11, and raise the margins that the drift asks for.

Trial of a third layout
-----------------------

A trial in a scratch copy of the work folder took the margins that S13 and
C11 need (track 0.50 and 0.35 ns at placement and clock tree, top 1.35 ns at
placement) and the top's input fit from C11, and changed nothing else. It
was not committed as the flow. Its top stopped at global route::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first global route had no overflow. After repair had added 402 buffers
on long wires and the incremental route had run, gcells along the tracks'
east edges (x = 1303 to 1360 um, y = 1560 to 2720 um) were one track over
their vertical capacity, among them nets of the top's clock tree
(``clock_top``) and of the capture stages. That edge is where release 1.3's
vertical buses already crowded (``doc/margins.rst``). The third layout is
open, with this congestion to resolve first.

Release 1.3 rebuilt
-------------------

The shared scripts changed for release 1.4 (``corner_rc.tcl``, ``open.tcl``,
``eco.tcl``, ``cts.tcl``, ``global_route.tcl``, ``hold_repair.tcl``,
``floorplan.tcl`` of the track), each with a branch that only release 1.4's
settings take. Release 1.2's levels and the ECO were built again with them
(``make views-track views-cluster eco`` at commit ``e6c5306``, whose flow files
equal ``9e6f6b9``'s) and compared by checksum with the release 1.3 make of
``81249b5``: the placed, global-route, routed, ECO and final databases of
both levels and the ECO track's ECO and final databases and GDS are
identical. Only the top's ``5_cts.odb`` differs, as between any two makes
(the clock tree stage's ``optimize_mirroring``), and the routed top built on
it is identical again.
