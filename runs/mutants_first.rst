First mutant runs
=================

The first bench that passed all its runs (nine runs, 24 s together) was put
through the sign-off command's mutant check at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time at 6 cores
   * - rdc_track
     - 22 of 30 caught
     - passed
     - 143 s
   * - rdc_cluster
     - 19 of 30 caught (5 proved equivalent, 1 set aside)
     - passed
     - 467 s

Survivors included the datapath reset synchronizer stuck at 1, the root clock
gate's test enable inverted, a compare bit of the Viterbi ACS, the low bit of
an equalizer product, registers never reset (``track_regs`` request, the
bridge request synchronizer, ``cap_trigger``), the capture engine's
``post_left`` compare and the output stream's resync condition. Each gets a
better test in the bench. The design is not changed to remove a survivor.
