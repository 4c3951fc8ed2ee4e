Wire buffers over the tracks
============================

After the 8-tap track views were read, detailed placement of the top stopped:

::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire1190
   [INFO DPL-0035]  wire1199
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` places wire buffers along long nets, and two landed over a
track, farther from a free row than the default search of 500 sites. Detailed
placement now allows 3,000 sites across and 200 rows, a track's width. The run
then completed at WNS +0.302 ns and TNS 0.
