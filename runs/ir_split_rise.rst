Rise of the drop split from S5 and C4 to S8 and C7
==================================================

``make ir-split`` gave 0.733% (``VDD``) and 0.963% (``VSS``) for the sum of
the worst track and the top on runs S5 and C4, and 1.146% and 1.307% on S8
and C7. Both are within the 3% and the 1.5% per level, but the top's grid did
not change between the runs, and the track only gained its Metal5 grid
(``metal5_grid.rst``). We ran the check's two analyses again on both pairs of
databases, with the workload activity of the release build for both, and
wrote each worst network out with ``write_pg_spice`` so that ngspice could
give every node voltage and the path from the worst node to its feed point.

Which part rose
---------------

.. list-table:: ``make ir-split`` as it was, same activity for both pairs
   :header-rows: 1

   * - Figure
     - S5 and C4
     - S8 and C7
   * - Worst track, ``VDD``
     - 0.360% (``u_track2``)
     - 0.490% (``u_track2``)
   * - Worst track, ``VSS``
     - 0.423% (``u_track0``)
     - 0.307% (``u_track1``)
   * - Top, ``VDD``
     - 0.372%
     - 0.656%
   * - Top, ``VSS``
     - 0.540%
     - 1.000%
   * - Sum, ``VDD`` and ``VSS``
     - 0.732% and 0.963%
     - 1.146% and 1.307%

Most of the rise is in the top, and the track's ``VSS`` fell. The top's grid
is the same in both databases (equal counts of wires and vias on every layer,
the same TopMetal1 straps), and its power differs by 1% (0.251 and 0.249 W). Every worst node lies on a Metal1 rail,
and Metal1 carries 78% to 98% of its drop. The vias and the upper layers
together never carry more than 1 mV.

.. list-table:: Worst nodes and what carries their drop, as the check had it
   :header-rows: 1

   * - Analysis
     - Worst node (um)
     - Drop
     - Largest single step
   * - C7 top ``VSS``
     - 1324.5, 2676.5 (east column)
     - 12.02 mV
     - 10.96 mV over 237 ohm between two cells' pins
   * - C4 top ``VSS``
     - 1315.3, 1088.6 (east column)
     - 6.48 mV
     - 0.63 mV, the rest spread along 64 um of rail
   * - C7 top ``VDD``
     - 11.0, 1719.9 (west strip)
     - 7.87 mV
     - 4.29 mV along 21 um of rail
   * - C4 top ``VDD``
     - 1383.6, 2612.5 (east column)
     - 4.46 mV
     - 3.13 mV over 183 ohm between two cells' pins
   * - S8 ``u_track2`` ``VDD``
     - 257.4, 71.5
     - 5.88 mV
     - 2.39 and 1.68 mV over 62 and 42 ohm
   * - S5 ``u_track2`` ``VDD``
     - 18.4, 124.4
     - 4.32 mV
     - 3.00 mV over 101 ohm
   * - S8 ``u_track2`` ``VSS``
     - 1266.2, 60.5
     - 3.68 mV
     - 2.47 mV over 88 ohm
   * - S5 ``u_track2`` ``VSS``
     - 217.7, 256.7
     - 5.07 mV
     - 3.59 mV over 104 ohm

Causes
------

The check kept the resistances of the database's technology. Every flow
stage applies the platform's estimation RC with ``set_layer_rc``, which also
rewrites the layer resistances that the database keeps, and the analysis
reads those::

   layer Metal1 resistance 0.135 (database 1.367)
   layer Via1 resistance 20 (database 2)
   layer Metal2 resistance 0.103 (database 0.507)

So every Metal1 rail was ten times its real resistance (3.11 ohm/um in the
network instead of 0.31 for a 0.44 um rail), and every rail drop with it. This
is a defect of the check, not of the layout.

The other cause is in the grid model of the analysis. It meshes a rail
together with the pins of the cells on it, and where a vertical pin finger of
a cell in the row below meets one of a cell in the row above within a few
nanometres, it joins them across the row height through that sliver. In C7
``fanout6339`` (``sg13g2_buf_2``, MX) and ``_5977_`` (``sg13g2_nor2_2``, R0)
touch for 5 nm at x = 1376.46 um, and the network written by the tool holds::

   R157622 Node_Metal1_1376205_2676240 Node_Metal1_1376460_2675867 R=2.000043e+00
   R157833 Node_Metal1_1376460_2675867 Node_Metal1_1376465_2676735 R=2.373670e+02
   R157836 Node_Metal1_1376465_2676735 Node_Metal1_1376720_2676240 R=2.654213e+00

with no rail element between the nodes at x = 1376.205 and 1376.720. The real
rail passes under both fingers with well under 1 ohm. Each network holds 360
to 720 such elements over 100 ohm, about as many in S5 and C4 as in S8 and
C7, and placement decides which of them lands between a busy rail segment and
its via stack. Bridging that one element in C7 moves the top's worst ``VSS``
to the next one (6.83 mV, 5.84 mV of it over 135 ohm). This is a fault of the
tool. It makes the figure pessimistic and noisy from one placement to the
next, and it stays in the check.

The Metal5 grid of S7 did not cause the rise. With both causes in place, the
track's ``VDD`` rose and its ``VSS`` fell by where such elements fell.

Two weak spots of the top's grid show up at the worst nodes of both runs,
and neither is a defect at these figures:

* The east column's ``VSS`` rails west of the strap at x = 1379.7 um are fed
  from that end only, because the next ``VSS`` strap to the west lies over
  the tracks and exists only in the channels. Each of these rail ends
  carries about 70 um of cells.
* The west strip's ``VDD`` strap (x = 11.76 to 13.96 um) stops at
  y = 1712.97 um and starts again at 1726.83 um, around the height of the
  ``clk`` pin, so the rail under ``clock_trunk_root`` reaches its nearest
  stack 45 um east, at x = 56.68 um. In C7 a second ``sg13g2_buf_16``
  (``wire7051``) sits on that rail next to the root buffer, where C4 had a
  ``sg13g2_buf_8``, and the cells of that row in the west strip draw
  0.064 mW against 0.035 mW in C4. Why
  pdngen cut the strap there was not traced.

Fix and figures
---------------

``scripts/checks/ir_layers.tcl`` sets every layer's resistance from the kit's
technology LEF before either analysis, as sign-off's own drop check does (its
generated analysis script of S5 sets the same values). The check fails if the
LEF gives no resistance for a layer of the database, and a LEF without the
Metal1 value stopped it with::

   Error: ir_layers_bad.tcl, 3 build/probe/tech_no_m1_res.lef gives no resistance for Metal1

The bad top of ``make ir-split-bad`` still fails both rails. No layout was
rebuilt.

.. list-table:: ``make ir-split`` with the kit's resistances, same activity for both pairs
   :header-rows: 1

   * - Figure
     - S5 and C4
     - S8 and C7
   * - Worst track, ``VDD`` and ``VSS``
     - 0.112% and 0.134%
     - 0.127% and 0.127%
   * - Top, ``VDD`` and ``VSS``
     - 0.194% and 0.233%
     - 0.215% and 0.232%
   * - Sum, ``VDD``
     - 0.306%
     - 0.342%
   * - Sum, ``VSS``
     - 0.367%
     - 0.359%

The split hardly moved between the runs, and the track's figures now agree
with sign-off's drop on S5 (0.11% and 0.13%) and S8 (0.123%).

With the kit's values the top's worst nodes of C7 are spread differently.
The worst ``VSS`` node (2.78 mV, east column at x = 1310.4 um) loses 1.37 mV
in the five-cut rail stack under the strap at x = 1379.7 um (4 ohm on each of
Via1 to Via4, 0.086 mA), 0.79 mV along TopMetal2 and only 0.11 mV on Metal1.
The worst ``VDD`` node is still under ``clock_trunk_root`` (2.58 mV, 1.99 mV
of it on the Metal1 rail east to the stack at x = 56.68 um), so the gap in
the west strip's strap is now the largest single contributor. The largest
sliver on either path is below 2 ohm.

Not done
--------

The S5 and C4 pair was run with the release build's workload activity and
the S5 track view, so its first sum reads 0.732% where the record of C4 has
0.733%. The sliver elements stay in the model. Their share of the new
figures was read only on the top's two worst paths of C7. The fast and slow corners were not analysed, as
before. The README, the integration notes and the floorplan specification
now give the new figures, and the release note of 1.0 keeps those it was
released with.
