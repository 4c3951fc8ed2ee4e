First routed pass
=================

Both levels went from the placed netlist to GDS through the new stages
(clock tree, global route, detailed route, routed ECO, finish and GDS), and
``signoff run`` ran in full on each. This record covers the runs that decided
the flow and RTL changes of that pass, in the order they happened.

Port budgets and the mean clock arrival
---------------------------------------

The first routed track (run R1, commit ``e6937b3``) read +0.117 ns of setup
slack in the flow and -2.34 ns in sign-off. The SDC sets every port budget
against the registers' mean clock arrival, which it measures when it is read.
The stages read the SDC before the tree existed, so their budgets counted from
zero and sign-off's from about 2.5 ns. The worst path was ``rst_n`` into the
track's root clock gate, whose clock pin sits near the root at about 0.55 ns.
The stages now read the SDC again once the tree is built, and the CTS stage
repairs against the real budgets. Hold buffers at the tree fell from 1,864 to
586 on the track and from 3,663 to 1,030 at the top, because the port paths
no longer looked 2 ns short.

.. code-block:: text

   R1 sign-off   setup/func/slow  -2.3407 ns  rst_n to u_root_gate.u_cell/GATE
   S1 sign-off   setup/func/slow  -0.22664 ns u_equalizer.step[12] to tap_msbs[7]

Slow corner capacitance
-----------------------

Sign-off takes 1.12 times the extracted capacitance at the slow corner,
because the kit's OpenRCX rules are nominal only. On the track this cost
0.32 ns against the flow's own extraction (flow +0.091 ns, sign-off
-0.227 ns, run S1). The routed ECO now repairs setup up to a 0.35 ns margin by
sizing and pin swaps. After it, sign-off read -0.014 ns on one endpoint
(run S2). The ECO's reroute then broke one antenna rule (net360 on Metal3,
ratio 402), so the ECO repairs antennas after its route as well. Run S3 is
the whole track built again by make at commit ``01c0892``, with that ECO.
Its antennas are clean, but setup reads -0.244 ns on 6 endpoints
(``u_equalizer.line`` to ``product``): global route left -0.046 ns in the
flow's own figures, and sizing alone in the ECO does not recover the 1.12
capacitance factor. The track's setup is therefore not closed in a way that
holds from one build to the next.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Flow setup (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Open items
   * - S1
     - track, ECO hold only
     - +0.091
     - -0.227 (50 endpoints)
     - +0.013
     - slack
   * - S2
     - track, ECO with 0.35 ns setup margin
     - +0.236
     - -0.014 (1 endpoint)
     - +0.015
     - slack, one antenna net

Faults found by the runs
------------------------

* The window FIFO's merge test failed global route by 0.84 ns (W5 in the
  design review). The newest entry is now held in registers.
* The scan flush lost chain 7 of every track. The datapath reset synchronizer
  took its clear from a scan flop (W4). The synchronizer now holds its clear
  off in test mode.
* Gate-level simulation from random start states failed on one track's byte
  stream, because the core reset synchronizer can power up low and the
  stream's clock gate stayed shut through reset (W6). The stream and capture
  gates now open while the core reset is asserted. The track's gatesim passes
  from all four starts since.
* The top's scan outputs carried the last flop of each chain across the die
  in functional mode, 2.4 ns over the 1 ns budget. They now pass an AND with
  ``scan_en``.

What did not converge
---------------------

The RC correlation misses both bars on the routed track: 48.0% of the nets
above 10 fF have an estimated capacitance within 10% of OpenRCX (bar 90%), and
937 of the 1,000 worst paths are within 5%. Per-net errors of the global-route
estimate run from -60% to +85%, so no set of per-layer values brings 90% of
the nets inside 10%. One fit was tried (``scripts/checks/rc_layers.tcl``); the
flow still uses the platform's values. The stage margins of placement
(0.30 ns against 0.346 ns of drift) and clock tree (0.20 ns against 0.253 ns)
are short; the measured drift is in ``build/checks_timing/margin`` and is not
yet written to ``flow/stage_drift.txt``.

The top
-------

Run C1 is the first whole sign-off run of the routed top, built on the track
of S2. The clock enters through the trunk (root buffer in the west strip,
spine buffer in the east column) and the tree builder balances the top's
registers against the tracks' insertion delay from their views (2.2 ns at the
slow corner). 609 guard diodes sit at the tracks' pins. Global route had no
overflow. Placement, macros, grid, routing, antennas, power, IR drop,
parasitics, corners, coverage and mutants passed.

.. code-block:: text

   C1 setup/func/slow  -0.56052 ns  u_track3/cap_data[31] to u_capture_engine.data_q[31]; 5 of 2719 endpoints
   C1 hold/func/fast   -0.078986 ns u_capture_engine.data_q[3] to u_capture_ram0.u_macro/A_DIN[3]; 18 endpoints
   C1 port_skew        0.67828 ns (at most 0.5) at u_capture_engine.data_q[3]

The misses and their causes:

* The scan outputs' gates were wired so that each chain net kept its port's
  name, and the written netlist joined every port to its own gate: 32 loops
  and 32 doubly driven ports (structure, equiv, rtl), and a broken scan flush
  at the top. The flow now moves the chain end to a new net; the netlist of
  global placement shows chain end, gate, port buffer and port in that order.
  The top has not been rebuilt to GDS with it.
* The capture engine takes ``cap_data`` from every track and sits in the
  north band, 3 mm from track 3. That path misses setup by 0.56 ns, and
  its SRAM inputs miss hold at the fast corner. The capture engine or a
  pipeline stage on ``cap_data`` belongs next to the tracks' east edge.
* Gate-level simulation from random starts fired the detector's one-cycle
  assertion before the track's first reset edge. The assertion is now checked
  from the second cycle out of reset.
* The APB bridge crossings had no entries. They are now listed.
* LVS takes the track as clean only once the track signs off.
* DRC of the top had not finished after 70 minutes, the kit's extra rules
  each running on one core over 5.8 mm2, when the run was stopped.

Flat timing across both levels (``make flat-timing``, netlists and SPEF of
the flow) reads setup -0.244 ns at the slow corner on the same capture path
and hold -0.048 ns at the fast corner. It fails in every mode and corner on
64 drivers that the stitched parasitics do not reach. The clock report gives
a flat insertion delay of 2.955 to 4.327 ns at the slow corner (skew
1.372 ns), against 0.263 ns inside the track.
