Drift of the top, traced to global route
========================================

Run C7 drifted 1.192 ns from placement and 0.890 ns from the clock tree to
sign-off, against margins of 1.10 and 0.50 ns, and the drift had grown with
the margin since C4. We read the worst endpoints of C7 stage by stage to find
where the slack went, and changed the top's flow at the cause. The track's
flow is unchanged.

Where the slack went
--------------------

On C7's global-route database the placement estimate and the global-route
estimate differ by only 0.18 ns (mean) on the 100 endpoints that are worst at
sign-off. Between the clock tree database and the global-route database,
timed with the same placement estimate, the register bus loses 1.08 ns. The
netlist had changed, not the estimate. The write data of ``u_reg_bus`` runs
down the east column in a chain of buffers about 280 um apart, and global
route's repair put a new buffer into almost every link::

   [WARNING RSZ-0065] max wire length less than 1352u increases wire delays.
   [INFO RSZ-0037] Found 1110 long wires.
   [INFO RSZ-0038] Inserted 1162 buffers in 1115 nets.

Repair measures a wire on its global route there, and the routes ran longer
than the Steiner trees that placement had buffered to 300 um. The link from
``wire4420`` (x = 1333.9 um) to ``wire4419`` (x = 1334.9 um), 283 um apart in
y, was routed east on Metal5 to x = 1480 um, down Metal4 and back. The
vertical room next to the tracks' east edges was taken by the other buses of
the column, because the top held back 0.65 of Metal2, and the router found
free Metal4 only at the east edge of the die. No gcell overflowed, so the
congestion report stayed empty.

Global route alone, on C7's clock tree database
-----------------------------------------------

Each variant ran the global route stage of the flow on a copy of C7's
``5_cts.odb``. Loss is the slack that ``u_reg_bus.reg_wdata[*]`` lose from the
clock tree stage to global route, in ns.

.. list-table::
   :header-rows: 1

   * - Global route
     - Long wires re-split
     - Wire length (m)
     - Worst setup slack (ns)
     - Loss, mean and worst
   * - as C7 (limit 300 um, Metal2 0.65)
     - 1,110
     - 1.635
     - +0.222
     - 0.467, 1.298
   * - routed limit 390 um
     - 507
     - 1.635
     - +0.240
     - 0.329, 1.049
   * - and 10% critical nets first
     - 507
     - 1.635
     - +0.240
     - 0.329, 1.049
   * - routed limit 390 um, resistance-aware
     - 516
     - 1.635
     - +0.360
     - 0.271, 0.873
   * - routed limit 390 um, Metal2 0.35
     - 250
     - 1.550
     - +0.365
     - 0.292, 0.927
   * - routed limit 390 um, Metal2 0.35, resistance-aware
     - 245
     - 1.548
     - +0.391
     - 0.283, 0.858

The routed limit is 1.25 times the placement limit of 300 um, plus a little,
because on C7 the global route's wire capacitance was 1.04 times the Steiner
estimate's at the median and 1.25 times at the 90th percentile, on the same
database. Critical nets first changed nothing. The last row went into the
flow.

Full trials
-----------

Each trial ran the top's stages from placement to the final database with the
stage scripts at 8 threads, on copies of C7's synthesis, floorplan and grid
and on the track views of S8. The flow was commit ``6fa3a5f`` with the
changes listed. Drift is what ``make margin-table`` computes, on the 100
endpoints that are worst at sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes against C7
     - Margins (ns)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Drift place, tree, route (ns)
   * - C7
     - none
     - 1.10, 0.50, 0.15
     - +0.219
     - +0.070
     - 1.192, 0.890, 0.003
   * - C8a
     - Metal2 0.35, resistance-aware, routed limit 390 um
     - 1.20, 0.90, 0.15
     - +0.857
     - +0.035
     - 1.760, 1.016, 0.416
   * - C8b
     - as C8a
     - 2.00, 1.20, 0.50
     - +0.619
     - +0.039
     - 1.775, 1.031, 0.503
   * - C8c
     - as C8a, slew repaired to 0.5 ns
     - 2.00, 1.20, 0.60
     - +0.615
     - +0.057
     - 1.119, 0.451, 0.182

Slack figures of the trials are the flow's own final report on the extracted
SPEF. C8a closed with 0.64 ns more slack than C7, and the worst endpoints at
sign-off became others that had never been critical. Their drift was larger,
for two reasons that the trials showed.

* The capture engine's ``stamp`` bits start at ``u_global_regs.cap_start``, whose
  inverted copy a ``nor2_1`` (``_5697_``) drove into 0.17 pF at 2.15 ns of
  slew. Its delay was 1.33 ns on the global-route estimate and 1.71 ns on the
  extraction, so the stage's error on a 25% capacitance error was 0.38 ns.
  ``u_capture_engine.data_q[12]`` had the same pattern (``_3970_``, slew 0.75
  to 1.10 ns). With the Liberty's 2.5 ns limit nothing repaired such drivers,
  because their paths had slack. The top now repairs slew to 0.5 ns from
  placement on (``max_transition`` in ``flow/rdc_cluster/settings.tcl``, 621
  pins of C8b's final database were above it).
* Placement times with ideal clocks, while the built tree spreads the top's
  registers over about 1.1 ns at the slow corner. The ``stamp`` paths launch
  at 5.31 ns and capture at 4.28 ns, so 1.03 ns of their placement drift is
  skew. This part is carried by the placement margin.

The margins were set from C8b's drift, which was the largest, and kept for
C8c. The script never lowers a committed margin, so the needed line of each
stage stays the worst drift over every run, now 1.80, 1.05 and 0.55 ns from
C8b. C8a and C8b are in ``flow/stage_drift.txt`` with the commit they started
from, because they were full runs of the top.

The make of commit ``75b3bba`` from a clean clone (runs S9 and C8) built
C8c's flow. Its track equals S8 to the byte, and its top gave exactly C8c's
final report and drift. Sign-off of C8 with ``--record`` passed every check
but ``rebuilt`` (the drift row, the top's RC fit and picture were not yet
committed)::

   margin_table rdc_cluster place: PASS margin 2.000 ns, drift 1.119 ns (wns +0.096, endpoint p90 +1.119, ...)
   margin_table rdc_cluster cts: PASS margin 1.200 ns, drift 0.451 ns (wns +0.077, endpoint p90 +0.451, ...)
   margin_table rdc_cluster grt: PASS margin 0.600 ns, drift 0.182 ns (wns -0.008, endpoint p90 +0.182, ...)
   margin_table rdc_cluster place: PASS table margin 2.00 ns, needed 1.80 ns, worst drift 1.775 ns over 5 runs

Against C7, sign-off of C8 reads +0.615 ns of setup at slow (was +0.219),
+0.086 ns of hold at fast (was +0.075), 245.34 mW (was 246.54 mW), a top
cell area of 276,134 um2 (was 269,222 um2) and 1.367 m of top wire (was
1.437 m).

Flat hold of the outputs
------------------------

``make flat-timing`` on S9 and C8, first run in the second ``--record``
sign-off, misses hold at the slow corner::

   flat_timing func slow hold: FAIL wns -0.049 ns tns -0.298 ns, crossing wns 0.184 ns (...)
   flat_timing func fast hold: PASS wns 0.002 ns tns 0.000 ns, crossing wns 0.009 ns (...)

The five failing endpoints are output ports (``out_data_0[0]``, ``[1]``,
``[6]``, ``out_valid_0`` and ``out_data_2[7]``). Their minimum output delay of
zero counts from the pin that ``at_mean_arrival`` picks, the register nearest
the mean clock arrival. In the flat session the tracks' registers count, and
the pin is ``u_track0/u_delay_ram.u_macro/A_CLK`` at 4.788 ns. In the top's
own session the reference arrives at 4.49 ns, so the top's flow and sign-off
see +0.30 and +0.249 ns on the same ports, and nothing repaired them. C7
passed the check with +0.164 ns. In C8 the stream registers launch at about
4.29 ns and reach the port 0.50 ns later.

A trial ECO on a copy of C8's routed database, not committed, held the
``out_*`` ports to a minimum output delay of -0.30 ns against the top's
reference. The ECO put in 137 hold buffers, and a flat session on the result
read::

   flat_timing func slow hold: PASS wns 0.128 ns tns 0.000 ns, crossing wns 0.197 ns (...)
   flat_timing func fast hold: FAIL wns -0.002 ns tns -0.002 ns, crossing wns -0.002 ns (top -> u_track0, u_reg_bus.reg_wdata[14]$_DFFE_PP_/Q ...)

The rerouting moved the register bus crossing into ``u_track0`` from +0.009
to -0.002 ns at fast. That crossing has the same cause, since the top times
the track's input against its view. The flat session of the trial also read
+0.645 ns of setup at slow against the make run's +0.438 ns on the same
track, which was not explained, so its figures are indicative only. The fix
needs an allowance for the crossings as well, and is open.

What was not checked
--------------------

The trials C8a and C8b were not signed off, and their area, power and drop
were not measured beyond the flow's reports. Modelling the tree's arrivals at placement, which
would shrink the placement drift at its cause, was not tried.
