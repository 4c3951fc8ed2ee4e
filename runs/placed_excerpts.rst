Placed timing of both levels
============================

Runs P6 and P7 placed the RTL of commit ``c2175bb`` (``make place-track
views-track place-cluster``, 6 threads, 3 min 52 s for all stages). The top
reads the track's Liberty written from its placed database, one corner a
session, so paths inside the tracks are not in the top's figures. Clocks are
ideal and parasitics come from placement.

From the track's reports:

::

   setup at slow: worst slack 0.105 ns, total negative slack 0.000 ns
   hold at fast: worst slack -0.184 ns, total negative slack -6.024 ns
   hold at slow: worst slack -0.429 ns, total negative slack -13.660 ns
   Startpoint: u_defect.u_window_fifo.write_pointer[0]$_DFFE_PN0P_
   Endpoint: u_defect.u_window_fifo.window_start[45]$_DFFE_PN0P_

From the top's reports:

::

   setup at slow: worst slack 0.427 ns, total negative slack 0.000 ns
   hold at fast: worst slack -0.194 ns, total negative slack -7.205 ns
   Startpoint: u_global_regs.cap_start$_DFF_PN0_
   Endpoint: u_capture_engine.stamp[27]$_DFFE_PN0P_

Hold has not been repaired in either run, because hold repair belongs after
the clock tree. The worst hold paths end at the SRAMs' ``A_DIN`` pins, which
need about 0.78 ns at the slow corner. The placement pictures are
``doc/images/rdc_track_placed.png`` and ``doc/images/rdc_cluster_placed.png``.
