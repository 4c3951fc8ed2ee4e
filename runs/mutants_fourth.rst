Mutants with a saturating dropout count
=======================================

After the third round, 6 survivors were left at the top and 4 at the track
(``mutants_third.rst``). We read each one against the specification again.
The RTL is frozen and was not changed, and neither was the draw.

What was added
--------------

Only top 103 changes what the ports show within the specification. It removes
the saturation of the dropout counter, so ``DEFECTS`` wraps to 0 after 65,535
dropouts, where the track specification says that it saturates at 0xFFFF. N is
at least 4 and the envelope spans four samples, so the shortest dropout takes
eight cycles (one sample at or above the threshold, then four below it), and
65,536 of them take 524,288 cycles. The capture run now ends with that count
on one track, track seed mod 4, which is track 2 for seed 6. One sample of 40
in every eight is driven with N = 4 for 524,352 cycles, and the dropout count
of ``DEFECTS`` must then read 0xFFFF. The channel models stop and the other
tracks stay disabled during the count, and a run that has already failed skips
it. The model's counters saturate as well. Note that mutant 103 of this draw
sits in ``u_track2``, so a draw that put it in another track would not be
caught by this run. Counting on all four tracks took 5.7 s against 2.1 s for
one, so we kept one.

A copy of the RTL outside the repository, with
``confirm && (dropout_count != 16'hFFFF)`` changed to ``confirm`` in
``defect_detect.sv`` (so in all four tracks), fails the capture run::

    ERROR 4484513.1 ns: track 2 DEFECTS dropout count 10 after 65535 dropouts, expected 65535
    ERROR 4484713.2 ns: track 2 DEFECTS 0 asperities 14 dropouts, model 0 and 65535

The sign-off run below catches mutant 103 itself in the same run, with the
same two lines.

The ``pclk`` phase now follows the seed (``tb/README.md``). The clock
processes used to take their first delay before the run options were read, so
every run started ``pclk`` at 3.1416 ns. With the new phases, and in a sweep
of seeds 8 to 30 over seven of the runs (161 runs), the bench showed two faults
of its own, both fixed:

* ``test=defects,part=drift,seed=3`` failed with
  ``byte at tape bit 11192 not erased ... (samples 12310..12318, window
  11736..12305)``. Runs that did not read the taps kept the erasure reach of
  10 taps (6 samples), so a byte 5 samples from a window had to be erased.
  With 8 taps the reach is 5, and a byte must be erased only within 4. Every
  run that checks bytes now reads the taps after its first reset.
* ``test=enable,seed=10`` gave 52 byte mismatches on track 3. After a resync,
  the first byte at the new alignment equalled the byte at the old alignment
  (0x5B, a 1 in 256 chance), so the model kept the old alignment and failed
  every later byte. The model now also tries the resync one byte later, when
  both bytes follow the same pattern.

After both fixes the sweep's only failure was seed 29 of the resets run, which
is described under other runs below.

Results
-------

``signoff run`` with ``--only bench,coverage,mutants -j 2`` and no ``--seed``,
at commit ``dbc22b5`` (the bench of this change), on a clean tree:

.. list-table::
   :header-rows: 1

   * - Level
     - All draws caught
     - Control draws caught
     - Newly caught
     - Left
   * - rdc_cluster
     - 27 of 30 (was 27)
     - 18 of 20 (was 17)
     - 103
     - 7, 18, 23, 98, 109
   * - rdc_track
     - 27 of 30 (was 27)
     - 19 of 20 (was 19)
     - none
     - 14, 19, 25, 95

From the reports::

    rdc_cluster  PASS  mutants      2 of 2 items passed, 1328 s
                 all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 3 set aside)
                 control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    rdc_track    PASS  mutants      2 of 2 items passed, 490 s
                 all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                 control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

In this run the bridge's request synchronizer is mutant 23 and not 21. Mutants
21 to 23 are the same three changes as in the third round, numbered in another
order.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants
   * - rdc_cluster
     - 15 of 15, 196 s (was 138 s)
     - 3 of 3, 200 s (was 139 s), lines 99.76%, branches 98.76%
     - 2 of 2, 1,328 s (was 1,090 s)
   * - rdc_track
     - 14 of 14, 156 s (was 113 s)
     - 3 of 3, 158 s (was 114 s), lines 100%, branches 98.80%
     - 2 of 2, 490 s (was 335 s)

The runs themselves, one after another on one core with the same Verilator
build options as sign-off, grew from 7.3 s to 9.3 s (+28%) and from 337,736 to
864,497 simulated cycles, almost all of it in the capture run (1.19 s to
3.79 s). The check times above grew more than that. The coverage checks, whose runs
grew by the same 2 s, took 61 s and 44 s longer, so much of the growth is the
machine's load (load average 6 to 7 of 15 cores during both runs). In the
mutant check's own build, which carries every mutant, the capture run takes
8.1 to 8.6 s with no mutant on. Only a mutant that passes every other run and
the capture run's own checks pays for the count, which were the survivors,
mutant 103 at the top and any mutant proved equivalent only after its runs.

Survivors left
--------------

* Top 7 (``u_gain.hold_2``) and top 109 (``u_defect.hold_1``) lose their
  reset. Each copies a register of the datapath that is reset (``hold_1`` of
  the gain stage, and ``hold_request``, the datapath's own copy of
  ``xtrack_hold``). The datapath reset is released two edges after the enable,
  and the root gate passes those edges and every edge of a core reset, so both
  copies are 0 when the reset ends.
* Track 25 (``u_regs.request``) loses its reset. The track's ``rst_n`` is the
  top's synchronized core reset, so even with the sample clock stopped the
  track sees two edges in reset, which load the bus's request, 0.
* Top 23 (bridge request synchronizer, first stage) loses its reset. It
  follows ``request`` through a core reset with the clock running, and the
  minimum reset length has the request low before the release (interface
  specification, minimum reset lengths). With
  ``clk`` stopped and an access already waiting at release, the access is taken
  one cycle sooner. The interface specification gives that case no latency
  (the access waits until ``clk`` runs).
* Top 18 and track 14 hold a clock gate open (``u_output_stream1`` and the
  track's root gate). Every flop behind them has an asynchronous reset that is
  asserted while the gate would be closed, so only power and the SRAMs' idle
  clock change. ``make idle-clocks`` covers the gates on the netlists.
* Track 19 cuts bit 0 of a partial sum in the main tap's product. The main tap
  is the constant 1.0 (0x400 at the multiplier), so in the mutated netlist
  every partial product of that tap is a multiple of 16 after the cut, and bit
  0 of the sum is always 0. The prover stopped at its frame limit
  (``Reached limit on the number of timeframes (8)``), so it stays a survivor.
* Track 95 loads ``bit_erasure`` in cycles without ``det_valid``. The
  interface specification leaves ``det_bit`` and ``det_erasure`` uncleared and
  qualified by ``det_valid``, and every user at the top waits for it.
* Top 98 sets bit 0 of ``clean_bits`` at disable. Every bit among the first 36
  after an enable is erased (interface specification, output streams), and
  the first erased bit clears the count.

Other runs and probes
---------------------

``FIGURE track_mbps`` of the workload run moved from 120.323 to 120.326,
because the run now reads the taps before the enable.

A sweep of the ``pclk`` phase (1 to 19 ns in steps of 0.5 ns) over the resets
run at seeds 5, 11, 29 and 31, with the tape lengthened and the last wait
raised to 16,000 cycles in a scratch copy of the bench, failed in 6 of 148
runs. In each, the track at +0.3% found no sync pattern after the core reset
that interrupts acquisition, or its stream aligned on a false pattern and
stayed there. At seed 29 and a phase of 5.0 ns the first bytes came 3,490
cycles after the enable, in the first data frame after the tone, and no
alignment on tape matched them (46 of 128 bits wrong). With the tracks kept
disabled over the same interval, and the enable at the same instant, the 10
cases tried (5 of which fail otherwise) all passed. ``GAIN``, ``FREQUENCY``,
``BASELINE``, ``STATUS`` and the taps of that track, read every 500 cycles,
followed the same course in both cases within a few LSB. So that case looks
like a false match while the loops settle at the end of the tone, which the
stream never leaves without an erased run, and not like state kept through the
reset. At seed 5 and a phase of 11.0 ns the stream found no pattern in 16,000
cycles, and there the taps and ``GAIN`` of the track settled away from those
of a passing run at the same offset (taps ``fd9 011 027 400 000 005 fd9 004``
and gain 0x45E, still rising, against ``00a fdf ffd 400 016 fcc 019 fea`` and
0x3F7 at seed 29 with the tracks kept disabled), so the loops can also
converge on a wrong solution. Neither was diagnosed further. The eleven runs
of the bench pass, and seed 29 of the resets run is not among them.

The old bench at seed 29 of the resets run also reported
``read of 0010 after rst_n released with the clock stopped served with its
setup at pclk edge 3 after release``. The present bench did not repeat it in
the 148 runs above, and it was not followed up.

Not run: ``gatesim``, ``lock``, ``design`` and the rest of the sign-off checks,
and the project checks.
