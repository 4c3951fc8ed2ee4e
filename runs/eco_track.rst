ECO E1: the acquisition rule on the released track
==================================================

Run E1 is the functional ECO of release 1.3 (doc/eco.rst) on the released
track database of run S10, as make rebuilds it, at commit ``21abc93`` and
later commits that change no stage input. The patched copy adds the sign rule
of the timing loop with its acquisition flag, count and tone flag. Every
stage below ran in build/eco with ``NUM_CORES=8``; the whole ECO of the track
took about 20 minutes, most of it in the three detailed routes.

How it went
-----------

The first attempts found four faults in the flow, each fixed before E1:

- The cones were copied with synthesis' buffers, 40 cells deep, and the new
  cone missed setup by 0.964 ns at the slow corner. The buffers are left out
  now and repair buffers the new nets where their fanout needs it.
- The incremental global router took only nets that changed after its
  start. The new nets, made by the netlist stage, had no guide and stayed
  unrouted (sign-off: 163 nets open). Every touched net is now made again
  after the start.
- The same held for the clock leaves that gained an added register, which
  kept their old guides, and the router left four leaves open. Such nets are
  now made again with their type and non-default rule.
- Repair on the first routes was estimated at +0.125 ns and measured
  -0.175 ns once routed and extracted, and buffering on the routed database
  stopped with RSZ-0074 in a second round. Repair now runs in two rounds on
  extracted parasitics, to a margin of 0.35 ns, sizing first.

The tool's lines
----------------

::

    cone_diff: u_timing.older_sign$_DFF_PN0_ is the released u_detector.sample_1[9]$_DFF_PN0_
    cone_diff: 11 registers changed, 9 added, 0 removed, 220 cone cells
    ECO netlist: 11 registers changed, old cones hold 156 cells
    ECO netlist: 9 registers added, stitched after u_timing.frequency\[18\]$_DFFE_PN0P_
    ECO netlist: 8 fanout buffers on released nets
    ECO netlist: 237 cells added, 120 removed
    ECO place: 237 new cells legalized, 34634 released cells held
    ECO route: 303 nets routed again
    ECO before repair, setup at slow: worst slack -0.702 ns, total negative slack -1.446 ns
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    ECO repair: 13 nets routed again
    ECO before repair, setup at slow: worst slack -0.060 ns, total negative slack -0.079 ns
    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    ECO repair: 6 nets routed again
    final, setup at slow: worst slack 0.187 ns, total negative slack 0.000 ns
    final, hold at fast: worst slack 0.034 ns, total negative slack 0.000 ns

The register that synthesis called ``older_sign`` is the detector's
``sample_1[9]``, which already held the sign of the sample two bits back, so
nine registers are added for the ten of the RTL. Legalization moved the new
cells 12.4 um on average from the mean of their pins (at most 70.8 um), and
no released cell. The detailed routes ended with no violation and the
antenna check with none.

Before and after
----------------

.. list-table:: Flow figures (OpenRCX, sign-off's corner RC); sign-off's are in the run table
   :header-rows: 1

   * - Figure
     - Release 1.2 (S10)
     - E1
   * - Setup at slow, ``func``
     - +0.438 ns
     - +0.187 ns
   * - Hold at fast
     - +0.025 ns
     - +0.034 ns
   * - Setup at fast
     - +3.159 ns
     - +3.148 ns
   * - Phase error path, worst
     - not the worst path
     - +0.187 ns, ``sample_out[1]`` to ``phase_error[10]``
   * - Cells added, removed
     - 
     - 237 by the netlist stage (9 registers, 220 cone cells, 8 fanout
       buffers) and 4 buffers by repair; 120 removed
   * - Cells resized by repair
     - 
     - 14 new cells, no released cell
   * - Nets routed again
     - 
     - 303, then 13 and 6 in the repair rounds

The worst path of the track is now the new phase detector cone: 33 cell
levels from the interpolator output through the slicer, the sign selection,
the two products and the subtraction. Its slack is 0.25 ns below the
release's worst path, inside the 7.5 ns clock.

Not checked
-----------

- A make of the ECO from a clean clone: E1 was built on the build folder of
  the release 1.2 confirmation (a clean-clone make of ``1f527ee``), whose
  release databases are those of S10 and C9.
- The stricter antenna deck of the closing notes on the ECO's GDS.
- Whether a timing-driven placement of the new cells would have met timing
  in one round: they are placed at the mean of their pins and legalized.
