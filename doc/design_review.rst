Design review
=============

The plan was read against the requirements by reviewers who had no part in it,
each working concrete cases through it. Every fault they could show is listed
below with its fix and the test or run that covers it. Bench runs are named by
their plusargs (``test=defects`` and so on). A fix marked as open is still
listed in the README's table of misses.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A dropout that starts at sample 1,000 with N = 16 opened the window at
       1,016, so samples 1,000 to 1,015 reached the loops unflagged and their
       bits were not erased. Back-to-back defects inside one delay span also
       closed the window early.
     - serious
     - Window edges are kept as sample indices in a FIFO, the opening is moved
       earlier by the lead L, overlapping windows are merged, and D must be at
       least L + 3, or L + N + 2 for a dropout.
     - ``test=defects``: dropout and asperity at D = L and D = 1,024, two
       defects inside one delay span
   * - R2
     - Reseeding the phase after a 500-bit defect at +1% speed left it 0.8
       sample stale, and near 0.5 UI the loop could settle one bit away and
       slip every later byte.
     - serious
     - The phase is never reseeded. The NCO runs at the held frequency through
       the window.
     - ``test=defects``: defect lengths swept over one UI of phase drift, bit
       count and byte alignment checked after each exit
   * - R3
     - A defect within K x S strobes of reset or enable, or a second defect
       fewer than K snapshots after the first, reseeded from an entry never
       written.
     - serious
     - A count of valid snapshots is cleared on reset and enable. With no valid
       entry the loops keep their held values. The delay output is zero and
       erased until D samples have been written.
     - ``test=defects``: defect just after reset and after enable, two defects
       closer than K snapshots
   * - R4
     - The gain loop took about 11 updates from dropout samples after its own
       stage left the window, because its error comes from the slicer
       downstream.
     - serious
     - Each error carries the window bit of its sample, which gates the update.
       Reseeding waits until the last in-window error has drained.
     - ``test=defects``: gain, baseline and taps read back through a defect
       exit and compared with their values before the freeze
   * - R5
     - A disabled track kept driving ``det_valid``, froze ``defect_*`` into the
       correlator, and sent the previous wrap's samples after enable.
     - serious
     - ``det_valid``, ``cap_valid`` and ``defect_flag`` flops sit on the
       always-on branch and are cleared while disabled. The top masks them too.
       On enable the datapath restarts empty and the stream searches for sync.
     - ``test=enable``: disable mid-stream and inside a defect, then enable,
       checking every output and both neighbour outputs
   * - R6
     - A core reset during an APB write left ``apb_pready`` low for the whole
       reset and replayed the write afterwards. A read could return cleared
       data with no error.
     - serious
     - ``rst_n`` is synchronized into ``pclk``. While the core is in reset every
       access ends at once with ``apb_pslverr`` and a pending one is aborted.
       Held data registers have no reset.
     - ``test=resets``: ``rst_n`` in each cycle of an APB transfer, an access in
       the first cycle after release, the sample clock stopped
   * - R7
     - Horizontal TopMetal2 straps never cross the horizontal Metal1 rails, so
       the top's own cells floated.
     - serious
     - Metal1 rails and vertical TopMetal1 straps over the top's own areas,
       tied to TopMetal2. No cells in the channels. The clock root buffer
       sits in a powered west strip.
     - CI placement run of the top with ``check_power_grid``, and the grid
       check of the sign-off run
   * - R8
     - Track 3's interface is 2.4 to 3.9 mm from the north band, not 1.5 mm.
     - minor
     - The rule is about 4 mm of repeated wire, with a register stage at
       mid-column where a path misses. ``reg_bus`` latency is set by the
       farthest track. The capture path from track 3 missed setup by
       0.561 ns in the first routed top (run C1), so every track's capture
       sources now pass a register stage in the east column
       (``capture_stage``).
     - placed timing of ``rdc_cluster``; the routed top's sign-off run
   * - R9
     - The sign-off ``utilisation_pct`` counts the macros and reads about 56%
       where the plan says 52%.
     - minor
     - The plan's definition (cells over core less macros and keep-outs) is
       stated and the sign-off figure noted beside it.
     - the floorplan check in CI
   * - R10
     - At 14 taps with 16-bit accumulators the snapshot needs 288 bits of 256.
     - minor
     - Taps are stored as their 14 most significant bits, the phase is not
       stored, four words a snapshot, ring of 64.
     - snapshot layout in the track specification for 8 to 14 taps
   * - R11
     - The platform's dont-use list bars both clock gate cells.
     - minor
     - The set-up script writes its own cell lists.
     - synthesis log shows ``sg13g2_slgcp_1`` in the netlist
   * - R12
     - The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` match no stock connect
       pattern.
     - minor
     - Explicit global connects at both levels, ``VDDARRAY!`` to VDD.
     - CI's unconnected-supply check
   * - R13
     - A word is written on cycle 4k+4 and read on 4k+6, so D below 7 reads
       stale data.
     - minor
     - D runs from 7 to 1,024 and must be at least L + 3, or L + N + 2 for a
       dropout.
     - ``test=defects`` at the minimum D
   * - R14
     - A snapshot write and a reseed read both want the single port at a
       defect exit.
     - minor
     - Reads go first, and the S count restarts after a reseed.
     - ``test=defects``: an exit timed onto a due snapshot
   * - R15
     - Waiting for a stop that may never come would hang APB on a capture read.
     - minor
     - A capture read while running ends with ``apb_pslverr``.
     - ``test=capture``: a read during a capture

Second review
-------------

A second reading of the plan and the requirements, with nothing run, gave the
cases below. Each was taken into the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The whole ``output_stream`` was gated by its track's enable, so a gate
       closing while ``out_valid_N`` was 1 left it at 1 and the receiver took
       the same byte every cycle. The same held for ``nbr_*_out`` behind the
       correlator's gate.
     - serious
     - The ``out_*`` and ``nbr_*_out`` flops are on the ungated clock and are
       cleared when their source is disabled.
     - ``test=enable``: ``out_valid_N`` checked low in every cycle after a
       disable, with disables placed on valid cycles
   * - S2
     - One FIFO head cannot serve loops at different pipeline depths: popping
       it for the gain loop strips erasures from bits still in the detector.
     - serious
     - The window is compared once, at the delay output, and its bit travels
       with each sample to every loop, error and detected bit.
     - ``test=defects``: two windows 10 samples apart, erasures checked on
       both
   * - S3
     - A bit slip during a long dropout shifted every later byte by one bit
       with no erasure, because sync was searched only after enable.
     - serious
     - After an erasure run longer than ``RESYNC_LENGTH`` bits the stream
       searches for sync again and marks its bytes erased until it is found.
       Sync matches are ignored at other times.
     - ``test=defects``: a long dropout followed by a resync pattern
   * - S4
     - Closely spaced defects with K = 2 dropped two snapshots at each freeze,
       although no snapshot had been written since the last reseed, and
       emptied the ring after 32 freezes.
     - serious
     - At a freeze only snapshots written since the last reseed are dropped, up
       to K. A snapshot that served a reseed stays valid.
     - ``test=defects``: a burst of closely spaced asperities, valid snapshot
       count read back
   * - S5
     - ``presetn`` clearing the held address and data while the core sampled
       them could write a wrong value. ``rst_n`` could clear read data after
       the acknowledge had started to cross.
     - serious
     - Held address, write data and response flops have no reset and load only
       when the handshake allows. Only the handshake control is reset.
     - ``test=resets``: ``presetn`` asserted in each cycle of a crossing write,
       registers read back afterwards

Found during the work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - With ``clk`` stopped and an access in flight, a ``presetn`` pulse is
       never seen by the core half of the bridge, so the old response can be
       delivered to the next transfer. If ``rst_n`` is released while ``clk``
       is stopped, an access waits for ever, because there is no time-out.
     - minor
     - The ``clk`` half keeps an occupied flag from taking a request until it
       sees request low with no access in the core. The flag reaches
       ``pclk`` through its own synchronizer, reset to 1, and no request goes
       out while it is set. An access after ``rst_n`` released with ``clk``
       stopped waits for ``clk``, as the interface states.
     - ``test=resets``: ``presetn`` of the minimum length with ``clk``
       stopped at 24 points of a read or write and with none in flight, the
       next access in the first ``pclk`` cycle after release, and ``rst_n``
       released with ``clk`` stopped
   * - W2
     - The detector read the current survivor registers with a best-state
       number two strobes old, so after a long null run in one interleave it
       sent a bit from the wrong path (one wrong byte at +1.0%).
     - serious
     - The best-state search carries each candidate's oldest survivor bit with
       its metric.
     - ``test=workload,seed=4``
   * - W3
     - After a core reset and re-enable at +0.77%, the equalizer adapts to the
       preamble tone and misequalizes the first 500 data bits, and the sync
       search matches there.
     - serious
     - Tap adaptation is held while the last 15 decisions follow the tone
       rule d(k) = -d(k-2), which holds at either stable sampling phase of the
       tone. The timing loop can still settle on the tone's other phase,
       which costs a few hundred bits of large slicer error after the tone.
     - ``test=resets,seed=11``
   * - W4
     - The track's datapath reset synchronizer took its clear from
       ``rst_n && enable``, and ``enable`` is a scan flop. In shift, every 0
       that passed through ``enable`` cleared both synchronizer stages, which
       sit on the same chain, so chain 7 of every track lost its pattern.
     - serious
     - ``reset_sync`` holds its own clear off in test mode as well as its
       output.
     - scan flush on the final netlists (``make scan-flush``)
   * - W5
     - The window FIFO's merge test ran from the write pointer through the
       8-way read mux and the pop decision to 256 write enables, 0.84 ns short
       at global route on the slow corner.
     - serious
     - The newest entry is held in registers, and the entries are written
       without waiting for pop. An assertion holds the copy equal to its
       entry.
     - track global route, every bench run
   * - W6
     - From random start states, the synthesized track netlist produced bytes
       from no sync pattern on one track, and a defect flag latency 53 cycles
       off. Some state that reset does not set reaches an output.
     - serious
     - The core reset synchronizer can power up low, so ``core_rst_n`` never
       falls, and stream 2's clock gate stayed shut for the whole reset. A
       flop's clear acts on its level in silicon, so this is a simulation
       hazard more than a silicon fault. The stream and capture gates now also
       open while the core reset is asserted.
     - ``signoff run --only gatesim``, seed 2
   * - W7
     - At the top, where the tracks run as RTL from random start states, the
       track's timing-loop assertion looked back at registers that no reset
       had set yet and stopped every gate-level run from seed 2 before any
       reset (run C1b).
     - minor
     - The track's three RTL assertions are armed by a clock edge in reset and
       start as many edges later as they look back. Simulation only.
     - the top's gate-level runs, 22 of 22 in run C4
   * - W8
     - On the preamble tone the timing loop has a second stable point half a
       bit from the right phase. A track that locks there starts the data half
       a bit off, and in the burst of errors before it recovers it aligned on
       a false sync pattern and kept it, or its loops did not recover, in 10
       of 569 probe runs, all at +0.3%.
     - serious
     - Fixed in release 1.3 by a functional ECO: during acquisition on a tone
       the phase detector takes sample signs as its decisions (track
       specification, Phase detector on a tone). No second sync rule at the
       top, because no burst follows a tone held at the correct phase
       (doc/eco.rst).
     - ECO bench ``test=acquisition,seed=29,pclk_phase=11.5``; the probe's 10
       failing cases and its 569-run sweep (``tests/eco/acquisition_cases.sh``,
       ``runs/eco_acquisition.rst``)

The timing loop change of release 1.3 had the same review, with only the
requirements, the specification change and the ECO plan as its input. It
worked the tone at both phases and between, read levels of 0.6 to 1.5, offsets of both signs
up to the limit of pull-in, defects and silence during the tone, resets and
disables during acquisition, the loop-latency bound and the RTL against the
model (48 cases, 168,000 cycles, no mismatch). The first rule, sign decisions
whenever the tone run stood at 15, gave the three findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Data of 1000 repeated (0x88 and its rotations and inverses) reads +80,
       0, -80, 0 at the correct phase, like the tone half a bit off, so the
       rule pushed the loop away during data. The workload with a 256-bit
       0x88 field failed on all four tracks at seeds 1, 4, 8 and 9 (bit slips,
       250 to 2,000 wrong bytes); release 1.2 passed.
     - serious
     - The rule runs only while acquiring, which ends for good after 127 tone
       bits with no zero decision.
     - 0x88 field cases in ``tests/eco/acquisition_cases.sh``
   * - E2
     - A decision that flickers between 0 and +-1 at the slicer edge broke the
       tone run, and the slicer's rule then pulled toward the half-bit point
       for 15 bits. Pull-in fell from +-1.7% to about +1.1% in the model, and
       at read levels of 0.7 to 0.9 the +1% track failed in up to 17 of 20
       workload runs (release 1.2: at most 1). The bench's own offsets sweep
       found false frequency locks from +1.03% and -1.15%.
     - serious
     - Once started, the rule stays on while either the slicer decision or
       the sample sign follows the tone rule.
     - read-level and offset cases in ``tests/eco/acquisition_cases.sh``;
       model pull-in in ``runs/eco_acquisition.rst``
   * - E3
     - At the end of every tone the rule still acts on the first two data
       bits. On the second one the slicer decision is 0, so its error is
       about +-80 from noise instead of about 0, and the phase step across a
       tone end grew from 0.004 to 0.012 bit on average (at most 0.022) in
       the model.
     - minor
     - Open. Requiring that the current bit also follows the tone rule would
       remove it; this was not tried.
     - model only; no bench run fails on it

The mutants of the ECO's sign-off runs found two survivors in the new logic
of the track (the tone flag and the older sign never updated). The ECO bench's
acquisition run was moved to a read level of 0.8, where both fail and the
patch passes; at the top's draw the older sign of ``u_track0`` still
survived. With the acquisition run at seed 3 and track 0 at +1%, the
sign-off's mutant runs of the release make of commit ``81249b5`` caught all
three (``runs/release_1_3.rst``). In release 1.4 the acquisition run checks
DC offsets at seed 57, and the capture run's tone at the slicer's edge
catches the older sign (``runs/mutants_fifth.rst``).

Release 1.4
-----------

Release 1.4 lays out release 1.3's function again on the flow's own RC fit
with a planned clock distribution. Its job plan was reviewed first (J1 to
J3 below, with the minor findings J4 to J8 folded into the plan), and then
its clock plan (K1 to K8) by a reviewer who had no part in it, working the
farthest and nearest track pins, the capture branch, an idle track's gates,
scan shift, hold at fast across the levels and the balance at each
partition's root through the plan and release 1.3's databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - One margin table per level could not hold release 1.3's rows and a
       1.00 ns top placement margin: with C8b's 1.775 ns in it the table
       fails, and one margin line per level name would rebuild release 1.2's
       top with the new margin.
     - serious
     - Margins, drift rows and RC fits are kept by release
       (``flow/release_1_4/stage_drift.txt`` beside ``flow/stage_drift.txt``),
       each release judged against the full runs built with it.
     - ``make r14-margin-table``; release 1.2's and the ECO's databases
       compared by checksum with the release 1.3 make
   * - J2
     - A goal that misses cannot be both listed and signed off, since
       ``--release`` allows nothing open.
     - serious
     - The job's comparative targets are project checks under keys without a
       colon, power bounded at 242.902 mW.
     - each target's check and its bad-input test (``make r14-checks``)
   * - J3
     - At 52% the patched sources give the track one more row (1,072,220 um2
       against 1,067,420) and the top grows past its outline.
     - serious
     - Release 1.4 holds release 1.3's outlines (``core_height_held``) and
       reports the start utilization.
     - ``channel-width`` and the added-cell check on release 1.4
   * - K1
     - The spine's nets were marked dont_touch and saved so. Global route
       joins a guard diode to every track input pin, clk included, and a
       connection to a dont_touch net stops with ODB-0373.
     - serious
     - Only the trunk is held, and only while the tree stage builds it; every
       clock plan net is released at the end of that stage.
     - global route of C10 and C11 placed their guard diodes with the
       spine released (C11: SIGNOFF PASS)
   * - K2
     - With an ideal clock OpenSTA already takes a view's internal clock
       delay off its arcs. The planned latency of minus 2.25 ns on each track
       pin put the tracks' registers 2.25 ns before the top's: setup at slow
       on release 1.3's placed top fell from +0.920 to -0.114 ns and the
       placement drift rose from 1.261 to 1.553 ns.
     - serious
     - The planned latency was removed; placement times the balanced plan
       with ideal clocks.
     - drift of the release 1.4 runs in ``make r14-margin-table``
   * - K3
     - A track's clk pin loads 0.12 pF at slow (the track's own 628 um to its
       first buffer), not the 0.03 pF of the plan. Two pins on one branch
       buffer got 0.19 ns of slew at slow against the views' 0.12 ns.
     - serious
     - A ``sg13g2_buf_8`` tap beside each pin (0.116 ns at slow in the trial
       tree).
     - ``make r14-track-clock-slew``: 0.114 to 0.118 ns at slow, 0.051 to
       0.057 ns at fast on C11
   * - K4
     - Balancing the capture SRAMs' clocks to the top's mean within 0.15 ns
       would move them about 0.3 ns later at fast against the registers that
       drive their inputs, whose hold at fast was +0.083 ns in release 1.3,
       for about 140 to 300 more hold buffers.
     - serious
     - An SRAM clock gets buffers only if it is more than 0.25 ns before the
       top's mean.
     - ``make r14-hold-buffers``: 1,600 over all levels on S13 and C11
       (release 1.3: 4,449)
   * - K5
     - The top tree's own spread was not budgeted. Release 1.3's top
       registers spanned 1.19 ns at slow, the capture branch alone 0.61 ns.
     - serious
     - Tree trial before the first run: with 400 um between the tree's
       buffers the top's registers and SRAMs spanned 3.381 to 3.730 ns at
       slow on placement parasitics.
     - ``make r14-clock-targets``: the top's own spread read 0.712 ns at
       slow on C11 once extracted, still open (``signoff/pending``)
   * - K6
     - The balance compared derated top arrivals with the view's mean
       without derate, ran before the capture branch's balance, and
       estimates the spine at the clock wire's resistance, so it would leave
       the tracks about 0.11 ns later in the flat report.
     - minor
     - The view's mean is taken times 1.05, and the branch and SRAM balances
       run first. The spine's estimate is left as it is.
     - ``make r14-clock-report``
   * - K7
     - The plan described the track's root gate at its pin. It sits behind
       ``clkbuf_0_clk`` near the middle of the track, and 18 delay buffers
       lead the always-on branch.
     - minor
     - Text corrected.
     - none needed
   * - K8
     - The targets had no checks yet, and the top's register row of
       ``clock_level.tcl`` counts the four track pins.
     - minor
     - The release target checks were written; the flat report's row of the
       top's registers, which the target reads, holds registers and SRAMs
       only.
     - ``make r14-checks``

The cases that pass: the four track pins are equal by construction; an idle
track's gates and its balance are unchanged from release 1.3; scan shift uses
the same tree with the gates open; hold at fast between a track's port flops
and the top's interface registers stays within release 1.3's range, because
the chain and the track trees are made of the same buffers (fast to slow
ratio 0.45 and 0.44).
