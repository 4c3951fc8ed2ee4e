DARKHAN-RDC integration notes
=============================

The read chip places eight ``rdc_cluster`` blocks in a column, north to south,
one for each group of four tracks. Each cluster is a hard block of
1512.96 x 3840.48 um that takes its samples on the west edge, sends its byte
streams from the east edge, is programmed over APB from the north edge, and
trades defect flags with the clusters above and below. These notes say what
the chip team gets, where the pins are, and what the cluster needs from the
chip around it.

Every figure below comes from run C9 for the top on the track of run S10, both
the make of commit ``9b152c5`` from a clean clone. S10 is identical to S9 and
S8 to the byte, so the track's figures of S8 hold for it. Each table names its run
in its caption, and the last section lists the file or command that each
table was read from, so that a rebuilt layout can be read the same way.

Release 1.3
-----------

Release 1.3 ships the layout of a functional ECO on release 1.2 (doc/eco.rst).
Only the track's timing loop changes: during acquisition on the preamble tone
its phase detector takes sample signs as decisions, so a track no longer
holds the tone half a bit off and then reads its first data with a burst of
errors or a false sync. What the chip team sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.2
   * - Ports, pins, pin order, outlines, LEF of both levels
     - unchanged (the ECO track's LEF equals the released one to the byte)
   * - Registers, fields, reset values, software sequence
     - unchanged; no new setting
   * - Behaviour at the ports
     - after an enable, every track acquires the tone at the correct phase;
       ``GAIN`` read near the end of the tone no longer shows the 0.71 of a
       half-bit lock. Data, sync search and every latency are unchanged.
   * - Top database, placement, routing, power grid, clock tree
     - unchanged; signed off again against the ECO's track views
   * - Track layout
     - 237 cells and 4 repair buffers added, 120 cells removed, 303 nets
       routed again, nine scan registers added to one chain; no released cell
       moved or resized
   * - Views to take again
     - the track's Liberty at every corner, its arrival files, netlist, SPEF
       and GDS; the top's GDS (it holds the tracks), Liberty, netlist and SPEF
   * - Track timing
     - setup slack at the slow corner falls from +0.438 to the ECO's figure in
       the README; the worst path is now the new phase detector cone, inside
       the track

The figures in the rest of these notes are release 1.2's. The ECO moves no
pin and no port budget, so they hold for release 1.3 except where the
README's table gives a new figure.

Release 1.4
-----------

Release 1.4 (``doc/release_1_4.rst``) keeps release 1.3's outlines, pins and
pin edges, mends seven function defects, and changes the clock that the chip
sees. Figures are from C13 on S15 (commit ``68e5b22``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against 1.3
   * - ``clk`` pin
     - not moved: west edge, Metal3, y = 1719.90 um, at the middle of the
       channel between tracks 1 and 2
   * - Insertion delay of ``clk``, the top's views (rise, no derate)
     - 2.662 to 3.297 ns at slow, 1.728 to 2.143 ns at typical, 1.205 to
       1.508 ns at fast (release 1.3: 3.949 to 5.403, 2.540 to 3.474 and
       1.772 to 2.445 ns)
   * - Flat ``clk`` arrivals, late with 5% derate (``make clock-report``)
     - 2.882 to 3.550 ns at slow and 1.298 to 1.616 ns at fast (release 1.3:
       4.236 to 5.764 and 1.894 to 2.601 ns)
   * - Track views
     - one clock slew at each corner for all four instances: 0.12 ns at slow,
       0.09 ns at typical, 0.07 ns at fast, the slew of the top's taps. The
       built pins read 0.117 to 0.119 ns at slow and 0.052 to 0.055 ns at
       fast; ``make r14-track-clock-slew`` holds each within 0.03 ns of the
       view's figure.
   * - Ports and registers
     - unchanged
   * - Software-visible behaviour
     - a capture stop writes no word, and a capture restarted while running
       holds only words of its new track, the first with stamp 1, and waits
       for its new trigger; a capture of samples across an enable starts with
       sample 0; the dropout detector counts from the first sample after an
       enable; windows of any length keep their erasures; a DC offset of up
       to 6 LSB is removed during the preamble tone (``runs/release_1_4_mends.rst``);
       the taps keep their reset values while a track acquires, so the first
       data bits after the tone are read without error and ``TAP_i`` reads 0
       or close to it on the tone (``runs/acquisition_mend.rst``)
   * - Views to take again
     - every view of both levels, since both are laid out again

The lower and narrower insertion delay is what the chip's own tree balances
eight clusters against: at the slow corner each cluster now asks for about
2.7 to 3.3 ns behind its pin instead of 3.9 to 5.4 ns.

Views
-----

``make views-track views-cluster`` writes the views of each level from its
routed database, and ``make handoff`` gathers them for the chip team in
``build/handoff/rdc_track/`` and ``build/handoff/rdc_cluster/``.

.. list-table:: Views of one level (``build/<level>/views/``)
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Notes
   * - Abstract
     - ``<level>.lef``
     - outline, signal pins, supply pins, obstructions on every layer the
       level uses
   * - Layout
     - ``final.gds``
     - complete, with the standard cells, the SRAMs and, at the top, the
       track's layout merged in
   * - Timing
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - one corner each, from the extracted parasitics with the built clock
       tree, in mode ``func``
   * - Netlist
     - ``final.v``
     - without power pins. The hand-off adds a netlist with them.
   * - Parasitics
     - ``final.spef``
     - extracted once with the kit's OpenRCX rules. The hand-off adds one file
       for each corner.
   * - Constraints
     - ``<level>.sdc``
     - mode ``func``. The hand-off adds mode ``shift``.

The top's netlist instantiates ``rdc_track`` four times as a block, so a flat
netlist or a flat timing run needs the track's views as well. The cluster's
Liberty views carry the whole cluster, tracks included, and are what a chip
timing run should normally use.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Extracted capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - times 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - times 1.00
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - times 0.88

Resistance is never scaled. The clock tree paths in the Liberty views carry
no OCV derate. The clock report, which applies sign-off's 5% late derate,
gives exactly 1.05 times them, so the chip applies its own derate on top of
the views.

The setup and hold constraints of the inputs are the exception. A reader
derates a view's delay arcs but never its constraints, so from commit
``9b152c5`` on each input's constraint is measured on the level's own path
ends with the 5% derates inside the level (late capture clock and early data
for hold, the reverse for setup). The track's views also take the slew that
the top's tree delivers at ``clk`` (0.20 ns at slow and typical, 0.13 ns at
fast) instead of an ideal edge. Beside each Liberty view,
``<level>_<corner>_arrival.txt`` gives the number of the level's clocked pins
and their mean latency from ``clk``, which the top's flow uses to count its
port budgets as flat timing does. The run record "Flat timing of the top's
ports and crossings" gives the figures.

Only mode ``func`` is in the Liberty views. In that mode ``scan_en`` and
``test_mode`` are held at 0, so ``scan_out`` has no timing arc there, and scan
shift must be timed on the netlist, the parasitics and the ``shift`` SDC.

Placement in the chip
---------------------

The cluster was built and signed off in orientation R0 only. Its abstract
obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes
nothing across a cluster and reaches every pin from outside the outline.

Two clusters must not abut. The north and south edges carry pins on Metal4
at the same x, and with the edges touching, eight pairs of them would short
(run C9 on S10, commit ``9b152c5``):

.. list-table:: Pins that would touch if two clusters abutted (run C9, commit ``9b152c5``)
   :header-rows: 1

   * - North edge of the lower cluster
     - South edge of the upper cluster
     - x (um)
   * - ``nbr_north_in[0]``
     - ``nbr_south_in[0]``
     - 1333.92
   * - ``apb_prdata[19]``
     - ``nbr_south_in[3]``
     - 1441.92
   * - ``apb_prdata[7]``
     - ``nbr_south_out[2]``
     - 1444.32
   * - ``apb_prdata[29]``
     - ``nbr_south_out[3]``
     - 1446.72
   * - ``apb_prdata[17]``
     - ``nbr_south_in[2]``
     - 1449.12
   * - ``apb_prdata[6]``
     - ``nbr_south_in[1]``
     - 1451.52
   * - ``apb_prdata[5]``
     - ``nbr_south_out[1]``
     - 1453.92
   * - ``apb_prdata[22]``
     - ``nbr_south_out[0]``
     - 1456.32

Every cluster but the northernmost also takes its APB port, ``pclk``,
``presetn``, its scan ports and its test controls on the north edge, which
faces the cluster above. The chip therefore leaves a routing channel between
each pair of clusters. It carries the 169 pins of the lower cluster's north
edge, spread from x = 13.92 to 1509.12 um, and the flag wires of the upper
cluster's south edge. The chip team sizes the channel, and the cluster asks
only that the flag wires meet the timing below.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the
north and south edges. The pin placer ordered each bus by the placement of
its register, so the bits of a bus are not in index order along the edge. The
tables below list them as built.

.. list-table:: Pins by edge (run C9, commit ``9b152c5``)
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Pins
     - Position
   * - west
     - ``afe_sample_0`` to ``afe_sample_3``, ``clk``, ``rst_n``
     - each sample bus opposite its track, ``clk`` and ``rst_n`` at the
       channel between tracks 1 and 2
   * - east
     - ``out_data_N``, ``out_valid_N``, ``out_erasure_N``
     - opposite track N
   * - north
     - APB, ``pclk``, ``presetn``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``, ``nbr_north_in``, ``nbr_north_out``
     - ``scan_out`` from the west end, APB towards the east end
   * - south
     - ``nbr_south_in``, ``nbr_south_out``
     - near the east end

.. include:: integration_pins.rst

Defect flags between clusters
-----------------------------

Each cluster sends the same four track flags to both neighbours and counts
the neighbours' flags when ``CORR_CTRL`` [1] (north) or [2] (south) is set.
For clusters k (south) and k - 1 (north) the chip connects:

.. list-table::
   :header-rows: 1

   * - Output
     - Input
   * - ``nbr_north_out`` [3:0] of cluster k
     - ``nbr_south_in`` [3:0] of cluster k - 1
   * - ``nbr_south_out`` [3:0] of cluster k - 1
     - ``nbr_north_in`` [3:0] of cluster k

Bit t carries track t of the sending cluster. The chip ties ``nbr_north_in``
of the northernmost cluster and ``nbr_south_in`` of the southernmost to 0,
and software leaves the matching ``CORR_CTRL`` bit clear there.

A flag leaves and enters the cluster through a flop next to its pin. From the
Liberty views, with 20 fF on each output, the path from one cluster's ``clk``
pin to its neighbour's ``clk`` pin leaves this much room for the chip's wire
and for the skew between the two ``clk`` pins, after the 225 ps setup and
50 ps hold uncertainty:

.. list-table:: Room on the flag paths, worst bit, delays without derate (run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Path
     - Setup at slow
     - Hold at fast
   * - ``nbr_north_out`` to ``nbr_south_in``
     - 3.49 ns (7.5 - 0.225 - 6.615 + 2.832)
     - 0.94 ns (2.738 - 1.753 - 0.05)
   * - ``nbr_south_out`` to ``nbr_north_in``
     - 3.45 ns (7.5 - 0.225 - 6.949 + 3.127)
     - 1.12 ns (3.016 - 1.848 - 0.05)

The setup room must cover the wire delay plus the amount by which the
sending cluster's ``clk`` pin is later than the receiving one. The hold room
must cover the amount by which the receiving pin is later than the sending
one, less the wire delay. Flags run both ways between the same two clusters,
so hold limits the skew between neighbouring ``clk`` pins to about 0.9 ns
either way, before the chip's own derate is counted, and setup then leaves
about 2.5 ns for the wire. The setup and hold arcs of the inputs already
carry the cluster's own 5% derates, as described under Views, so only the
delay arcs take the chip's derate. The specification's budget of 4.1 ns on each side is
the contract. These figures show how much of it the layout uses.

Clocks
------

``clk`` enters on the west edge (Metal3, y = 1719.90 um) and drives one
``sg13g2_buf_16`` in the west strip, about 7 um inside the edge. From there a
trunk on Metal5 runs along the channel between tracks 1 and 2 to a second
buffer in the east column, and the tree below it feeds the four tracks' clock
pins, the capture SRAMs and the top's registers. ``pclk`` enters on the north
edge (Metal4, x = 1489.92 um) and clocks only the APB side.

The cluster's insertion delay is in its Liberty views as the minimum and
maximum clock tree path of each clock pin:

.. list-table:: Clock tree paths of the Liberty views, no derate (views of run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Clock
     - Corner
     - Rise, min to max (ns)
     - Fall, min to max (ns)
   * - ``clk``
     - slow
     - 3.949 to 5.403
     - 4.098 to 5.773
   * - ``clk``
     - typ
     - 2.540 to 3.474
     - 2.668 to 3.772
   * - ``clk``
     - fast
     - 1.772 to 2.445
     - 1.831 to 2.592
   * - ``pclk``
     - slow
     - 0.468 to 0.476
     - 0.490 to 0.498
   * - ``pclk``
     - typ
     - 0.303 to 0.313
     - 0.321 to 0.331
   * - ``pclk``
     - fast
     - 0.213 to 0.225
     - 0.222 to 0.234

A ``clk`` path to a track is the arrival at the track's pin plus the track's
own clock tree path from its views. The latest track is ``u_track3`` at every
corner, for example 2.647 ns to its pin and 2.359 ns inside it at slow, so
5.006 ns. The maximum itself is a register of the top,
``u_global_regs.corr_extension[7]`` (5.403 ns at slow), and the minimum rise
and fall are both the clock pin of ``u_capture_ram0``. The views of commit
``6d482a8`` wrote the pin arrival alone for a track, which put the maximum
rise below the minimum (3.195 against 4.444 ns at slow in run C7). The run
record "Clock tree paths of the top's views" gives the cause.

The views read earlier than the flat clock report below because they are
written without an input driver, and the flat session drives every input with
``sg13g2_buf_2``, which adds 0.086 ns on ``clk`` and 0.137 ns on ``pclk`` at
slow. With that driver on the clock pins the views' session gives 4.035 to
5.489 ns rise on ``clk`` and 0.605 to 0.614 ns on ``pclk``, and both bounds
of each clock then equal the flat report without its derate. The chip's own
clock driver takes the place of this one.

Inside the tracks the views err the other way. A track's view takes the clock
at its pin with 0.20 ns of slew at slow (0.13 ns at fast), while the top's
tree delivers 0.086 ns (``u_track3``) to 0.113 ns (``u_track1``) at slow and
0.041 to 0.062 ns at fast. With the 0.086 ns that ``u_track3`` gets, the
track's own session gives 2.310 ns for its latest register at slow instead
of the view's 2.359 ns. The views therefore put a track's registers about
0.06 ns later than flat timing does (5.092 against 5.035 ns for ``u_track3``
with the driver). The cluster's bounds are set by the top's own registers
and SRAMs, so they are not affected.

.. list-table:: Register clock arrivals, late rising with the 5% derate (``make clock-report``, run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Registers
     - Slow, min to max (ns)
     - Slow, mean (ns)
     - Fast, min to max (ns)
     - Fast, mean (ns)
   * - ``clk``, all 14,102
     - 4.236 to 5.764
     - 5.030
     - 1.894 to 2.601
     - 2.252
   * - ``clk``, top's 1,178
     - 4.236 to 5.764
     - 5.029
     - 1.894 to 2.601
     - 2.264
   * - ``clk``, ``u_track0``
     - 4.814 to 5.076
     - 4.963
     - 2.161 to 2.295
     - 2.224
   * - ``clk``, ``u_track1``
     - 4.772 to 5.035
     - 4.922
     - 2.153 to 2.288
     - 2.216
   * - ``clk``, ``u_track2``
     - 4.910 to 5.172
     - 5.060
     - 2.198 to 2.332
     - 2.261
   * - ``clk``, ``u_track3``
     - 5.025 to 5.287
     - 5.174
     - 2.239 to 2.373
     - 2.302
   * - ``pclk``, all 143
     - 0.635 to 0.644
     - 0.640
     - 0.273 to 0.285
     - 0.279

Against the top's registers, the tracks' means lie from -0.107 ns
(``u_track1``) to +0.145 ns (``u_track3``) at slow, and from -0.048 ns
to +0.038 ns at fast. The top's own registers span the whole range at both
corners.

Every port budget counts from the mean clock arrival at the cluster's port
registers, not from its clock pin. The chip's tree should therefore take each
cluster's ``clk`` pin as a sink with the insertion delay above, as the cluster
does with its tracks, and balance the cluster's registers against the chip's
own, rather than its pins. The tree must balance:

* the eight clusters' ``clk`` pins against each other, within the room on the
  flag paths above
* each cluster against the analog front end's sample launch and against the
  chip's registers that take the byte streams
* ``pclk`` at each cluster against the chip's APB master, which is loose
  because the APB side has 0.6 ns of insertion at slow and 8 ns budgets

For example, the sample inputs must be stable at the cluster's pins in a
window that follows its ``clk`` pin edge by the insertion delay. From the
Liberty views (worst bit of each arc, with the uncertainties), the data must
not change between these times after the ``clk`` edge at the pin:

.. list-table:: Stable window of ``afe_sample_N`` after the ``clk`` pin edge (run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Corner
     - Setup arc
     - Hold arc
     - Stable from, to (ns)
   * - slow
     - -3.286
     - 4.086
     - 3.061 to 4.136
   * - typ
     - -2.141
     - 2.663
     - 1.916 to 2.713
   * - fast
     - -1.516
     - 1.861
     - 1.291 to 1.911

The byte streams leave 5.615 to 5.846 ns after the ``clk`` pin edge at slow
and 2.534 to 2.626 ns at fast, into 20 fF.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own clock domain, so the chip may release them at any
time. The interface specification derives their lengths and the outcome of a
reset of one domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Clears
   * - ``rst_n``
     - west, beside ``clk``
     - 100 ns, both clocks running
     - the top's core logic, all four tracks and the core side of the APB
       bridge. APB accesses end with ``apb_pslverr`` while it is low.
   * - ``presetn``
     - north
     - 100 ns, both clocks running
     - the APB slave and the APB side of the bridge

Inside the cluster each reset input is timed to its synchronizers with a
maximum delay of 7.5 ns in ``func`` and 10 ns in ``shift``. ``test_mode`` = 1
holds every asynchronous reset inactive. After ``rst_n`` rises every track
stays disabled until software writes ``TRACK_ENABLE``.

Power
-----

The cluster has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. Its supply
pins are horizontal TopMetal2 straps, 4 um wide, on a pitch of 60 um for each
net, with ``VDD`` and ``VSS`` alternating every 30 um. The straps of the
pin tables above that run from the west to the east edge are the feed
straps. The four shorter straps in the channels between tracks reach neither
edge and are not for connection.

The chip joins every feed strap at both its west and its east end, because
the cluster's drop was analysed with the supply held at those points. The
straps run over the whole outline at the top layer, so the chip cannot reach
them anywhere else.

The requirements allow 3% static drop per rail, shared out between the levels
of a hierarchy because the drops add. Inside the cluster each track may drop
1.5% and the top 1.5%, which spends the whole 3% with the feed points taken as
ideal. ``make ir-split`` measures each level with the workload's activity at
the typical corner:

.. list-table:: Static drop, workload activity, fed at both strap ends (``make ir-split``, run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Rail
     - Worst track
     - Top
     - Sum
     - Left of 3%
   * - ``VDD``
     - 0.127%
     - 0.210%
     - 0.337%
     - 2.663%
   * - ``VSS``
     - 0.127%
     - 0.310%
     - 0.437%
     - 2.563%

The allocation leaves the chip's grid no share of its own. On the measured
figures, the chip may add up to 2.56% of 1.2 V (31 mV) per rail at the strap
ends, and the sum stays within 3%. That share holds only while the cluster's
own drop stays at the figures above, so it is read again from ``make
ir-split`` whenever the layout changes.

Standard-cell power at the typical corner is 240.31 mW with every track
running the workload and 24.65 mW (10.26%) with every track idle, both
without the SRAMs (``make idle-power``, run C9 on S10, commit ``9b152c5``).

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Supply
   * - ``rdc_track``
     - Metal2 to Metal5
     - Metal2 to Metal5
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps and pins
   * - ``rdc_cluster``
     - Metal2 to TopMetal1
     - Metal4 and Metal5
     - Metal1 rails, TopMetal1 straps over the top's own areas, Metal5 over
       the capture SRAMs, TopMetal2 straps and pins

The cluster keeps every layer from Metal1 to TopMetal2 over its whole outline.
Nothing of the chip crosses it.

Scan
----

Scan is full scan with mux-D flops and 36 chains. In mode ``shift``
``scan_en`` and ``test_mode`` are 1, both clocks run at 40 ns (25 MHz), every
clock gate is open and every asynchronous reset is held inactive.

.. list-table:: Chains (run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Ports
     - Runs through
     - Shift clock
     - Flops per chain
   * - ``scan_in`` / ``scan_out`` [8t + 7 : 8t]
     - track t
     - ``clk``
     - 404, and 401 on the last chain of each track
   * - [32], [33], [34]
     - the top's own logic
     - ``clk``
     - 392, 392, 392
   * - [35]
     - the APB side of the top
     - ``pclk``
     - 143

A load therefore takes 404 shift cycles. Chain 35 shifts on ``pclk``, so the
tester pulses both clocks. Chains never mix clock domains. Each ``scan_out``
passes an AND with ``scan_en``, so it rests at 0 in functional operation. In
``func`` the scan ports keep a 1 ns budget so that their paths stay timed.

Port budgets
------------

Budgets are input and output delays from the mean clock arrival at the port
registers, as set in the SDC of each mode and held by sign-off. Every input is
driven by ``sg13g2_buf_2`` and every output drives 20 fF.

.. list-table:: Port budgets (``flow/sdc/rdc_cluster_func.sdc``, ``flow/sdc/rdc_cluster_shift.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``afe_sample_*``
     - ``clk``
     - input 3.4 ns, 0
     - input 10 ns, 0
   * - ``out_*``
     - ``clk``
     - output 3.0 ns, 0
     - output 10 ns, 0
   * - ``nbr_*_in``, ``nbr_*_out``
     - ``clk``
     - 4.1 ns, 0
     - 10 ns, 0
   * - ``apb_*``
     - ``pclk``
     - 8.0 ns, 0
     - 10 ns, 0
   * - ``scan_in``, ``scan_out`` [34:0]
     - ``clk``
     - 1.0 ns, 0
     - 10 ns, 0
   * - ``scan_in``, ``scan_out`` [35]
     - ``pclk`` in ``shift``
     - 1.0 ns on ``clk``, 0
     - 10 ns, 0
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 7.5 ns to the synchronizers
     - 10 ns to the synchronizers

What the cluster needs from the chip
------------------------------------

* A routing channel between neighbouring clusters, never abutted edges, and no
  wiring over a cluster on any layer.
* Every feed strap of ``VDD`` and ``VSS`` joined at both its west and east
  end, with at most 2.56% drop per rail there on the present figures.
* ``clk`` from a tree that balances the clusters' registers with the
  insertion delay of their views, and ``pclk`` balanced against the APB
  master.
* Input drivers at least as strong as ``sg13g2_buf_2`` and loads of at most
  20 fF on outputs, or a chip timing run with the real drivers and loads.
* Sample inputs that meet the stable window above, and flag wires between
  neighbours within the room given for them.
* ``rst_n`` and ``presetn`` low for at least 100 ns with both clocks running.
* ``nbr_north_in`` of the northernmost cluster and ``nbr_south_in`` of the
  southernmost tied to 0. ``scan_en`` and ``test_mode`` at 0 in functional
  operation.
* In scan shift, both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figures
     - Read from
     - Run (commit ``9b152c5``)
   * - outline, pins, straps, abutting pins, clock and reset pin positions
     - ``build/rdc_cluster/final.odb`` (OpenROAD, ``scripts/pin_table.tcl``
       for the pin tables, run apart from the build's checks)
     - C9
   * - flag room, insertion delay, sample window, byte stream delay
     - ``build/rdc_cluster/views/rdc_cluster_{slow,typ,fast}.lib``, arcs at
       20 fF
     - C9 on S10
   * - track pin arrivals, input driver, slew at the track pins, track paths
       at the delivered slew
     - ``report_clock_latency -include_internal_latency`` in a session set
       up as ``flow/scripts/write_views.tcl`` sets it up, at each level, run
       apart from the build's checks
     - C9 on S10
   * - mean register arrivals, clock skew
     - ``signoff/rdc_cluster`` report (``clock_arrival_*``, ``clock_skew_ns``)
     - C9 on S10
   * - spread of register arrivals, track against top
     - ``make clock-report`` (flat, slow and fast)
     - C9 on S10
   * - static drop per level
     - ``make ir-split``
     - C9 on S10
   * - idle and full-load power
     - ``make idle-power``
     - C9 on S10
   * - chain lengths
     - ``make scan-flush``
     - C9 on S10
   * - budgets, reset lengths, layers
     - the SDC files, the interface specification, ``flow/*/settings.tcl``
     - not measured
