Flat timing of the top's ports and crossings
============================================

Flat timing of run C8 on S9 (``make flat-timing``, release 1.1) missed hold
at the slow corner by 0.049 ns on five output ports of the top, and held the
register bus crossing into ``u_track0`` at fast by only +0.009 ns, where the
top's own sign-off read +0.249 and +0.104 ns. Three differences between the
top's session, which sees each track as a timing view, and the flat session
account for this. We fixed each in the flow and rebuilt both levels (runs
S10 and C9).

Port budgets and the mean arrival
---------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``). In the top's session the tracks are views, so
the mean is taken over the top's own registers. The flat session counts the
tracks' 12,924 registers and SRAM clock pins too, and their arrivals lie later.
On C8's extracted database the flat mean stood 0.341 ns (slow) and 0.120 ns
(fast) after the reference pin that the top's flow counts from, so the top
repaired no output port against it.

The top's flow now computes that mean in every session after the tree
(``flow/scripts/port_shift.tcl``). Each track's view carries the number of its
clocked pins and their mean latency at each corner (written by
``flow/scripts/write_views.tcl``), and the session adds the arrival at each
track's ``clk`` pin. The SDC tightens input setup and output hold by the
largest offset over the corners, and sign-off reads it without the offset.
On C8's database the session printed::

   port budgets, clk at slow: own mean 4.680 ns, flat mean 5.010 ns, reference pin 4.668 ns, offset +0.341 ns
   port budgets, clk at fast: own mean 2.106 ns, flat mean 2.233 ns, reference pin 2.113 ns, offset +0.120 ns

and then read -0.04 ns on ``out_data_2[7]`` at slow, against -0.049 ns in
flat timing. The fast corner takes the slow offset, so the outputs get about
0.22 ns more hold than flat timing asks there. Output setup at slow had at
least 0.99 ns to spare on C8.

The views' input constraints
----------------------------

``write_timing_model`` writes nominal values. The reader derates a view's
delay arcs as cell delays, but never its setup and hold constraints, so the
track's own 5% on its clock tree and input logic was lost. On S9 at fast:

=====================================  =========  ==========
``reg_wdata[14]`` hold on ``clk``      view (ns)  check (ns)
=====================================  =========  ==========
model as written (rise, fall)          0.751      0.761
same session, no derates               0.761
same session, 5% derates                          0.820
=====================================  =========  ==========

The clock to output arcs are nominal as well, and the top derates them like
any cell, which agrees with flat timing (``reg_ack`` at 20 fF: 1.242 ns in the
view, 1.245 ns nominal in the track's session). The views now measure each
input's constraint from its own path ends, with the derates: hold as the
capture clock's late latency plus the hold time less the early data delay,
and setup the other way round. All 216 constraints of the track rose, by 0.05
to 0.08 ns at fast and 0.09 to 0.18 ns at slow.

The clock's slew at the track
-----------------------------

The views were written with an ideal edge at ``clk``. At the top, the long
wire into ``u_track0/clk`` had 0.189 ns of slew at slow and 0.126 ns at fast
(the other three tracks 0.044 to 0.103 ns), and the track's first clock
buffer was 0.043 ns slower in flat timing than in the track's session. The
track's settings now give the views that slew (0.20 ns slow and typical,
0.13 ns fast), which put the mean latency inside the track at fast from 0.957
to 0.999 ns. With both changes the top read the ``reg_wdata[14]`` crossing
at fast as 0.00 ns, slightly below flat timing's +0.009 ns.

Results
-------

Both levels were made again from a clean clone of commit ``9b152c5``
(``make -k -j3 signoff SIGNOFF_FLAGS=--record``, 79 min). The track, S10,
equals S9 to the byte, and only its views changed (all 216 input constraints
raised at each corner). The top, C9, printed the offset at each stage::

   cts.log:  port budgets: input setup and output hold tightened by 0.019 ns
   global_route.log:  port budgets: input setup and output hold tightened by 0.227 ns
   eco.log:  port budgets, clk at slow: own mean 4.794 ns, flat mean 4.836 ns, reference pin 4.792 ns, offset +0.044 ns

The offset is small after the tree and after extraction, and large on the
global-route estimate. The tree builder balances the top's registers against
the tracks' clock tree paths, which grew by 0.09 to 0.10 ns at slow with the
slew at ``clk`` (rise maximum 2.259 to 2.359 ns), and that explains part of
the drop from C8's 0.341 ns. The rest was not traced.

.. list-table:: Flat timing (``make flat-timing`` on sign-off's netlists and parasitics)
   :header-rows: 1

   * - Check
     - C8 on S9 (``75b3bba``)
     - C9 on S10 (``9b152c5``)
   * - setup, slow
     - +0.438 (crossing +0.600)
     - +0.438 (crossing +1.059)
   * - hold, slow
     - -0.049 on five output ports (crossing +0.184)
     - +0.170 inside a track (crossing +0.286)
   * - hold, fast
     - +0.002 (crossing +0.009)
     - +0.033 inside a track (crossing +0.080)

The ``shift`` mode gives the same hold figures, and setup +8.051 ns. The
top's own sign-off of C9 reads setup +0.745 ns at slow and hold +0.081 ns at
fast, and its ECO put in 9 hold buffers. The worst hold of the flat session at
both corners is now the track's own, as in the track's sign-off (+0.032 ns
fast, +0.170 ns slow).

Not checked
-----------

The offset is one figure for both corners, because an SDC delay has no
corner. The fast corner is therefore held to the slow corner's offset. The
views' slew is that of C8's top, and a later top whose tree delivers a
steeper edge leaves the views' hold constraints on the safe side. Flat timing
remains the check of the crossings as built.
