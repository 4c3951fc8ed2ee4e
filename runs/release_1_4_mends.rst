Function mends of release 1.4 (S14, C12)
=========================================

Release 1.3's function was simulated at the ports of ``rdc_cluster`` and
``rdc_track`` and broke six rules of the specification with legal input. All
six were mended in ``rtl/`` and laid out again at both levels as one new
layout (S14 and C12) with release 1.4's flow, whose settings are those of S13
and C11. Each case has a test in the project's testbench that fails on the
RTL of commit ``13f174e`` (release 1.3's function) and passes on the mended
RTL.

Before the mends, ``eco/acquisition.patch`` was applied to ``rtl/`` and
``tb/`` (commit ``13f174e``), so the sources hold the function that ships.
Release 1.2's layout and release 1.3's routed ECO (``eco/eco.mk``,
``eco/scripts``, ``eco/acquisition.patch``) are no longer part of the build or
CI. They run at commit ``96c0335``.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
     - Mend
     - Test
   * - A stop writes one more word at the next address
     - ``write_now`` in ``capture_engine.sv`` was true in the cycle of the stop
     - ``write_now`` is off in the cycle of a start or a stop
     - ``+test=capture +seed=6``, a stop after a wrap with all 512 words read
       back from the next address
   * - A restart while running writes a word of the old settings and takes
       the old trigger
     - the input stage loaded ``valid_q`` and ``trigger_q`` in the start cycle
       with the old track and trigger
     - both are cleared in a start cycle
     - ``+test=capture +seed=6``, a restart while triggered on another track
       with a defect trigger and no defect
   * - ``cap_valid`` before the first sample after an enable, and with the
       reset value after a disable
     - the capture strobe was tied to 1 for sources 0 and 1, and ``cap_valid``
       took the enable from before the edge that registers a disable
     - a ``sample_valid`` flop beside the input register is the strobe, and
       ``cap_valid`` also takes ``track_enable``
     - ``make track-bench``, ``+test=enable``; ``+test=enable +seed=4`` at the
       cluster, a capture across an enable
   * - The dropout detector counts two samples that were never taken
     - magnitude, history and ``below`` ran from the datapath's first edge on
       the input register's reset value
     - ``valid_1``, ``sample_valid`` a stage later, qualifies ``below`` and
       ``asperity`` (the asperity detector had the same cause)
     - ``make track-bench``, ``+test=dropout_start``
   * - A window longer than 32,767 samples loses its window bit
     - ``before_start`` and the FIFO's start merge were signs of 16-bit
       differences
     - ``head_entered`` in ``lookahead_delay.sv`` holds the window once its
       start has been reached, and ``newest_far`` in ``window_fifo.sv`` stops
       the start moving once it lies 16,384 samples behind a merged push
     - ``make track-bench``, ``+test=long_window`` seeds 1 and 2 (40,000
       samples); ``+test=defects +part=main`` at the cluster, a dropout of
       75,000 samples
   * - With a DC offset the preamble tone stays unacquired
     - while the tone is held off its phase, the decision-directed baseline
       loop took the error of samples decided as 0 for an offset
     - the baseline loop steps on the sample itself while ``acquiring`` is set
       (``baseline_error`` in ``timing_recovery.sv``)
     - ``+test=acquisition +seed=57``, tracks at 30 LSB with -6 LSB and at 41
       LSB with +6 LSB, each at its own phase

Lines of the failing runs on the RTL of ``13f174e``::

   ERROR 253273.3 ns: after the stop at next address 111 its word has stamp 624 and the word before it 623, expected the oldest word
   ERROR 257856.5 ns: CAP_STATUS 00190003 after a restart on track 3 with a defect trigger and no defect, expected running alone
   ERROR 261459.0 ns: word 0 of the restarted capture has stamp 0, expected 1
   source 0: cap_valid 1 after edge a + 1, cap_data 0x00000000
   source 0: cap_valid 1 after the disable edge d with cap_data 0x00000000, the last word is 0x00c60069
   capture across the enable of track 2: word 1 holds 00000000 (stamp 49), expected sample index 1
   defect_flag[1] first 1 after edge E0 + 20, expected E0 + 22
   defect_flag[0] first 1 after edge E0 + 2, expected E0 + 4
   116 of 35723 bits inside the dropout not erased, the first after edge E0 + 34844
   byte at tape bit 63840 not erased ... inside a window (samples 70392..70400, window 38620..71400)
   track 0 BASELINE reads 3.12 LSB near the tone's end, the DC offset is -6.00 LSB (1.0 LSB allowed)
   track 0 held the tone half a bit off: 141 of the last 256 detected tone bits follow the tone
   track 0: 692 of the first 2000 detected bits after the tone differ from the tape

On the mended RTL every run ends with BENCH PASS. In the acquisition run
BASELINE reads -5.69, -5.62, -5.69 and +5.50 LSB near the tone's end, the
tone is held at its phase (256 of 256 bits) and the first 2,000 bits after
the tone have no error.

Outside the bench, all four tracks at one setting, seeds 1 to 60, tracks held
half a bit off:

.. list-table::
   :header-rows: 1

   * - Setting
     - RTL of ``13f174e``
     - Mended
   * - 30 LSB, -6 LSB, +0.12%
     - 31 of 240
     - 0 of 240
   * - 41 LSB, +6 LSB, +0.12%
     - 7 of 240
     - 0 of 240

Read levels of 25 to 60 LSB with offsets up to 6 LSB, at -0.12%, +0.12% and
the channel's +0.3% to +1.0%, 8 to 10 seeds each, all held the tone at its
phase with BASELINE within 1 LSB of the offset, still taps and no data error.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on release 1.4's
configurations, before and after the mends:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``rdc_track_14``, RTL of ``13f174e``
     - 100%
     - 98.84%
     - 27 of 30
     - 19 of 20
   * - ``rdc_cluster_14``, RTL of ``13f174e``
     - 99.76%
     - 98.80%
     - 27 of 30
     - 18 of 20

Listed weaknesses
-----------------

* The cluster's 75,000-sample dropout leaves the timing loop 2 bits off, and
  the stream then missed the first sync pattern after the window. Neither the
  specification nor the model gives a re-acquisition time after a window that
  long, so the test disables and enables the track after the window, and the
  search that a ``RESYNC_LENGTH`` above 32,000 starts is not checked past it.
* The FIFO half of the long-window mend (``newest_far``) cannot be seen at
  the ports: with ``head_entered`` in place, a wrong FIFO start only moves a
  window that the output has already entered.
* The long-window test checks erasure from D + 300 samples after the
  dropout's start to its end, not the lead and trail edges. The track bench
  runs ``EQ_TAPS`` 8, while the issue's edges were measured at 14.
* A stop in the cycle of the last post-trigger word now writes nothing and
  leaves done at 0. Only a stop of an untriggered capture is tested.
* GAIN near the tone's end, against GAIN on data: at 25 LSB with a 6 LSB
  offset it reads 0.84 to 0.87, and the acquisition run's 0.86 bound fails in
  4 to 10 of every 8 to 10 seeds; at 50 and 60 LSB with +6 LSB one seed each
  reads over the 1.04 bound (60 LSB fails the same way before the mend). The
  gain loop is unchanged and slow to settle there.
* The phase and the first 2,000 data bits after the tone are checked on track
  0 alone; tracks 1 to 3 are judged by BASELINE, the taps, the GAIN ratio and
  their output streams.

Layout
------

The mended RTL was laid out with release 1.4's flow and S13's and C11's
settings (``make r14``). The first build failed two electrical checks that
S13 and C11 had passed, both on clock nets:

* In the track, a gate in the detector clocks 63 registers in a region about
  150 by 85 um. The tree builder drew four H-tree levels there but put no
  buffer on segments shorter than its 100 um spacing, so the gate's root
  buffer drove all 16 leaf buffers (fanout 16, limit 8). The clock tree stage
  now splits such nets at both levels (``split_clock_fanout``, which only the
  top ran before, now in ``flow/scripts/clock_repair.tcl``); this net went
  over two buffers.
* At the top, seven registers of output stream 3 lie near track 3's pins, 1.2
  mm south of the stream's other registers, and one of them hung on a leaf
  1.2 mm from its buffer: 166.9 ps of slew at the typical corner (limit 150).
  Release 1.3 put repeaters on every clock net over 300 um, which at release
  1.4's 400 um spacing added 25 buffers to the trial's tree. The top now puts
  a repeater only where a register or macro clock pin lies more than twice
  the buffer spacing (800 um) from its driver: three nets in C12.

::

   clock net clknet_1_1_0_clock_top: 1 loads 1586 um away, repeater at (1104.7, 3186.3)
   clock net clknet_3_0__leaf_ram_clk_regs: 1 loads 829 um away, repeater at (124.8, 3333.1)
   clock net clknet_3_4__leaf_u_output_stream3.gated_clk: 6 loads 1054 um away, repeater at (1469.3, 1374.2)
   clock net clknet_3_5__leaf_u_output_stream3.gated_clk: 1 loads 1459 um away, repeater at (1427.1, 1572.7)

S14 and C12 (commit ``e3dae03``) then signed off with ``--record``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Power (mW)
   * - S14
     - SIGNOFF PASS, 30 checks
     - +0.206 (S13 +0.072)
     - +0.068 (S13 +0.069)
     - 57.333 (S13 57.142)
   * - C12 on S14
     - SIGNOFF PASS, 31 checks
     - +0.663 (C11 +0.476)
     - +0.091 (C11 +0.095)
     - 242.955 (C11 241.934)

The project's checks and release 1.4's target checks on S14 and C12
(``make -C build/r14 -k FLAT_SOURCE=signoff``) pass but for the RC
correlation, the margin table, the clock spread (0.644 ns), the RC inputs and
full-load power, which is 0.053 mW over release 1.3's 242.902 mW. A rebuild of
S13's sources on this machine before the mends gave S13's flow figures again
(setup +0.072 ns, hold +0.069 ns).

Function checks on the final sources
------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``rdc_track_14``, commit ``e3dae03``
     - 100% (890 of 890)
     - 98.87% (350 of 354)
     - 27 of 30
     - 19 of 20
   * - ``rdc_cluster_14``, commit ``3d8e4fb``
     - 99.76%
     - 99.01%
     - 27 of 30
     - 20 of 20

Control mutant 99 of the top (``older_sign`` never updated) survived the
mended sources at ``e3dae03`` and is caught by the capture run since
``3d8e4fb`` (``mutants_fifth.rst``).

Release make and CI
-------------------

``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
``5fc2c0a`` into an empty build folder took 1 h 13 min 38 s. Both levels
were rebuilt with the DEF of S14 and C12 to the byte, and both sign-off runs
gave SIGNOFF PASS under the release bars with the recorded setup, hold and
power figures. The make then failed only in ``clock-targets``,
``margin-table``, ``rc-fit-input``, ``full-load-power`` and
``rc-correlation``, with the figures of the work folder's checks, and wrote
the hand-off.

``.ci/run`` on a clean clone with an empty HOME printed "ci: 7 passed, 0
failed": at commit ``c35a6af`` in about 13 minutes and at ``ae9c6de`` in 558
s, with coverage and mutants of both release 1.4 configurations and the track
testbench among its steps. The same at ``016c42f`` in 497 s and, after
``eco/eco.mk`` left the Makefile, at ``524c1a7`` in 556 s, and after the
probe of ``acquisition_gain.rst`` was widened, at ``bf2794a`` in 561 s.
