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

Second round
------------

The bench gained checks of every register after a core reset taken from a
written state, a capture with ``CAP_POST`` 0, the spacing of detected-bit
capture words, the first sample index after an enable, and the loops on a
constant input (no tap moves at an LMS shift of 15, all adapted taps stay
equal, and the captured equalizer output matches the truncated Booth sum of
the specification bit for bit).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - rdc_track
     - 24 of 30 (was 22)
     - 18 of 20
   * - rdc_cluster
     - 24 of 30 (was 19)
     - 15 of 20

Both stay below the bar of 26 and are listed in the pending list. The
survivors are flops without reset that copy a reset flop in every cycle (the
logic behind them stays in reset until they are overwritten), clock gates
held open, which only change power, the low product bit of the fixed main tap,
and detector arithmetic that only a bit-exact detector model would expose. The
specification does not yet say which state wins a tie for the smallest metric,
which such a model would need.
