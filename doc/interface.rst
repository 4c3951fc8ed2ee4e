DARKHAN-RDC interface
=====================

This is what a user of the cluster sees at its pins and registers. The cluster
takes four sample streams on ``clk``, delivers four byte streams and exchanges
defect flags on the same clock, and is programmed over APB on ``pclk``. The
two clocks are asynchronous. Cycle counts below are ``clk`` edges unless
``pclk`` is named, and "edge e" means the rising edge at which a flop takes the
value.

Ports of ``rdc_cluster``
------------------------

Every port is registered in a flop next to its pin, except the clocks, the
resets and the samples. Samples go straight to each track's ``sample_in`` pin,
about 30 um away, where the track's input flop takes them. Budgets are input
or output delays in the ``func`` mode from the mean clock arrival at the port
registers. Every input is driven by ``sg13g2_buf_2`` and every output drives
20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 7 12 35

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - west, channel between tracks 1 and 2
     -
     - 7.5 ns period
     - core clock, the front end's sample clock
   * - ``rst_n``
     - in
     - 1
     - west, beside ``clk``
     - async
     - 7.5 ns max delay
     - core reset, active low
   * - ``afe_sample_0`` .. ``afe_sample_3``
     - in
     - 8
     - west, opposite each track
     - ``clk``
     - 3.4 ns
     - two's complement sample, one per cycle
   * - ``out_data_0`` .. ``out_data_3``
     - out
     - 8
     - east, opposite each track
     - ``clk``
     - 3.0 ns
     - detected byte, first detected bit in bit 7
   * - ``out_valid_0`` .. ``out_valid_3``
     - out
     - 1
     - east
     - ``clk``
     - 3.0 ns
     - one-cycle strobe per byte, no back-pressure
   * - ``out_erasure_0`` .. ``out_erasure_3``
     - out
     - 1
     - east
     - ``clk``
     - 3.0 ns
     - the byte holds at least one erased bit, valid with ``out_valid_N``
   * - ``nbr_north_in``, ``nbr_south_in``
     - in
     - 4
     - north, south
     - ``clk``
     - 4.1 ns
     - the neighbouring cluster's four track defect flags
   * - ``nbr_north_out``, ``nbr_south_out``
     - out
     - 4
     - north, south
     - ``clk``
     - 4.1 ns
     - this cluster's four track defect flags, equal on both edges
   * - ``pclk``
     - in
     - 1
     - north
     -
     - 20 ns period
     - APB clock
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - 7.5 ns max delay
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - ``pclk``
     - 8 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - north
     - ``pclk``
     - 8 ns
     - byte address, bits 1:0 ignored and not registered
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - 8 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``pclk``
     - 8 ns
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - 8 ns
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     -
     - held at 0 in ``func``
     - scan shift enable, test mode (holds every asynchronous reset inactive)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - north
     - ``clk``, ``pclk`` for pair 35 in ``shift``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - chains 8t to 8t+7 run through track t, chains 32 to 35 are the top's
       own, and chain 35 holds the ``pclk`` registers

``apb_psel`` and ``apb_penable`` also feed the ``apb_pready`` flop directly,
for the immediate error response in core reset (see below). That path has the
whole ``pclk`` period after the 8 ns input delay. In ``shift`` both clocks run
at 40 ns.

Ports of ``rdc_track``
----------------------

Every data port is a flop on the track side. ``sample_in`` is on the west edge
and every other pin on the east edge, with ``clk`` at its middle. No pin sits
on the north edge, which the SRAM strip blocks. Every port is on ``clk``. The
budgets are the top's share of the cycle at the track pins.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 8 10 46

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - east, middle
     -
     - core clock, feeds the root gate and the always-on branch
   * - ``rst_n``
     - in
     - 1
     - east
     - 2.5 ns
     - core reset, already synchronized by the top, asserted asynchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - east
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - east
     - 2.5 ns
     - scan chains
   * - ``track_enable``
     - in
     - 1
     - east
     - 2.5 ns
     - opens the datapath's root clock gate and releases its reset
   * - ``sample_in``
     - in
     - 8
     - west
     - 3.6 ns
     - sample, two's complement (the cluster's 3.4 ns and 0.2 ns of wire)
   * - ``det_bit``, ``det_valid``, ``det_erasure``
     - out
     - 1
     - east
     - 2.5 ns
     - detected bit, its strobe and its erasure mark
   * - ``defect_flag``
     - out
     - 2
     - east
     - 2.5 ns
     - bit 0 asperity, bit 1 dropout, on the undelayed samples
   * - ``xtrack_hold``
     - in
     - 1
     - east
     - 2.5 ns
     - hold from the correlator, acts like the track's own defect
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - east
     - 2.5 ns
     - register request strobe (one cycle) and direction
   * - ``reg_addr``
     - in
     - 6
     - east
     - 2.5 ns
     - register word address r
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - east
     - 2.5 ns
     - register data
   * - ``reg_ack``
     - out
     - 1
     - east
     - 2.5 ns
     - response strobe, exactly two cycles after ``reg_req``
   * - ``cap_data``
     - out
     - 32
     - east
     - 2.5 ns
     - diagnostic word chosen by ``CAP_SOURCE``
   * - ``cap_valid``
     - out
     - 1
     - east
     - 2.5 ns
     - ``cap_data`` is new this cycle

``det_valid``, ``cap_valid`` and ``defect_flag`` are flops on the always-on
branch. ``det_valid`` and ``defect_flag`` are 0 from the second edge after
``track_enable`` falls, and ``cap_valid`` from the first, because the disable
clears ``cap_data`` with the datapath. The top masks them with
``TRACK_ENABLE`` as well, so at the cluster pins a disable acts one edge
earlier for ``det_valid`` and ``defect_flag``.

Register map
------------

Addresses are APB byte addresses, and bits 1:0 are ignored. Every register is
32 bits, and unused bits read 0. Writes to read-only registers and to unmapped
addresses are dropped without error, and unmapped addresses read 0. The only
access that ends with ``apb_pslverr`` while the core runs is a capture word read
during a capture.

.. list-table:: Cluster registers
   :header-rows: 1
   :widths: 18 16 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5244_4301
     -
   * - 0x0004
     - ``TRACK_ENABLE``
     - RW
     - 0x0000_0000
     - [3:0] one bit per track
   * - 0x0008
     - ``CORR_CTRL``
     - RW
     - 0x0000_1020
     - [0] enable, [1] count north flags, [2] count south flags, [7:4]
       threshold (2), [15:8] hold extension E in cycles (16)
   * - 0x000C
     - ``SYNC_PATTERN``
     - RW
     - 0x0000_A5C3
     - [15:0] sync pattern, oldest bit in bit 15
   * - 0x0010
     - ``RESYNC_LENGTH``
     - RW
     - 0x0000_0100
     - [15:0] an erasure run longer than this many bits restarts the sync
       search, 0 never
   * - 0x0014
     - ``CAP_CTRL``
     - RW
     - 0x0000_0000
     - [1:0] track, [3:2] trigger (0 at once, 1 the track's defect flag, 2
       ``xtrack_hold``, 3 never), [8] start, [9] stop (both write-only, read 0)
   * - 0x0018
     - ``CAP_POST``
     - RW
     - 0x0000_0100
     - [9:0] words recorded from the trigger on, 0 to 1,023
   * - 0x001C
     - ``CAP_STATUS``
     - RO
     - 0x0000_0000
     - [0] running, [1] triggered, [2] done, [24:16] next write address
   * - 0x0400 + 0x100 t + 4 r
     - track t register r
     -
     -
     - see below, r from 0 to 63
   * - 0x1000 + 8 w
     - capture word w [31:0]
     - RO
     - none
     - w from 0 to 511, ``cap_data``
   * - 0x1004 + 8 w
     - capture word w [63:32]
     - RO
     - none
     - cycle stamp

Only bits 15:0 of a cluster register write are used. ``CAP_POST`` = 0 stops at
the trigger without writing a word, and values above 512 overwrite the oldest
words of the same capture. Capture words never written read whatever the RAM
holds.

.. list-table:: Track registers (word address r)
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - r
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``DELAY``
     - RW
     - 0x0000_0200
     - [10:0] D, clamped to 7 to 1,024, reads back the clamped value
   * - 1
     - ``WINDOW``
     - RW
     - 0x0010_0060
     - [10:0] lead L, [26:16] trail T
   * - 2
     - ``ASPERITY``
     - RW
     - 0x0000_006E
     - [7:0] threshold
   * - 3
     - ``DROPOUT``
     - RW
     - 0x0010_000C
     - [7:0] threshold, [21:16] count N, clamped to at least 4
   * - 4
     - ``SNAPSHOT``
     - RW
     - 0x0002_0040
     - [9:0] S, clamped to at least 16, [17:16] K
   * - 5
     - ``LOOP_SHIFT``
     - RW
     - 0x000A_2222
     - [3:0] gain, [7:4] baseline, [11:8] LMS, [15:12] Kp, [19:16] Ki
   * - 6
     - ``PREDICTOR``
     - RW
     - 0x0000_0000
     - [7:0] ``PRED_1``, [15:8] ``PRED_2``, signed Q1.6
   * - 7
     - ``CAP_SOURCE``
     - RW
     - 0x0000_0000
     - [1:0] 0 samples, 1 equalizer output, 2 detected bits, 3 loop state
   * - 8
     - ``GAIN``
     - RO
     - 0x0000_0400
     - [11:0] gain, Q2.10
   * - 9
     - ``BASELINE``
     - RO
     - 0x0000_0000
     - baseline, sign-extended
   * - 10
     - ``FREQUENCY``
     - RO
     - 0x0000_0000
     - timing loop frequency integrator, sign-extended
   * - 11
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] window bit of the sample at the delay output (while the delay
       fills, 1 only in a window that starts before index 0), [1] delay filled,
       [8:2] valid snapshots, [31:16] reseed count
   * - 12
     - ``DEFECTS``
     - RO
     - 0x0000_0000
     - [15:0] asperities, [31:16] dropouts, saturating
   * - 16 + i
     - ``TAP_i``
     - RO
     - 0x0000_0400 for the main tap, else 0
     - tap i, sign-extended, i below ``EQ_TAPS`` (8)

Registers 13 to 15 and 16 + ``EQ_TAPS`` to 63 are unmapped. The read-only
track registers show the datapath, which is held in its reset state while the
track is disabled, so they read their reset values then.

APB transfers
-------------

The slave acts on registered pins, so it sees each phase one ``pclk`` cycle
late and every transfer has wait states. One access at a time crosses to
``clk`` by a four-phase handshake. Every register access, to any target,
returns exactly five ``clk`` cycles after the command reaches the register bus,
and a track answers on ``reg_ack`` exactly two cycles after its ``reg_req``.
The register bus timing and the bridge steps are in the specification's
sections on the bridge handshake and the register bus.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Response
   * - Normal transfer, both clocks running
     - ``apb_pready`` after 7 wait states, so 9 ``pclk`` cycles with the setup
       phase. The phase of the two clocks can move this by one cycle either
       way, so a testbench must not rely on the exact count.
   * - Every transfer
     - ``apb_pready`` is 1 for exactly one cycle. ``apb_prdata`` and
       ``apb_pslverr`` are valid with it and hold until the next transfer
       ends. A write returns read data 0.
   * - Capture word read while the capture engine runs
     - ``apb_pslverr`` = 1, read data 0, the RAM is not touched. The state is
       taken when the command reaches the register bus.
   * - Unmapped address, write to a read-only register
     - normal response without error, read data 0 for an unmapped read
   * - Back-to-back transfers (setup phase right after ``apb_pready``)
     - taken. The slave ignores the finished access phase that its pin
       flops still show for two cycles.
   * - Transfer while ``rst_n`` is asserted
     - ``apb_pready`` in the first access cycle, with no wait states,
       ``apb_pslverr`` = 1 and read data 0
   * - Transfer while ``presetn`` is asserted
     - not taken. It is served normally once the slave leaves reset, as long
       as the master keeps ``apb_psel`` high.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``rst_n`` reaches the core and all
tracks through a ``clk`` synchronizer, and the APB side through a ``pclk``
synchronizer followed by two more flops (``core_alive``). ``presetn`` reaches
the APB side only. No port accepts a transfer while the logic behind it is in
reset: APB ends at once with an error during a core reset and waits during an
APB reset, and the core ignores ``afe_sample_N`` and ``nbr_*_in`` while it is
in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - The core, the tracks and the bridge's ``clk`` half are cleared. Every
       core output (``out_*``, ``nbr_*_out``) goes to 0 at once. All register
       contents return to their reset values. The APB side keeps running.
   * - ``rst_n`` asserted while an access waits for the core
     - By the fourth ``pclk`` edge after assertion the access ends with
       ``apb_pslverr`` = 1 and read data 0, and the request falls. If the
       response had already crossed back, the access ends normally instead. A
       write that the core had taken may or may not have landed before the
       reset, and never lands after it.
   * - ``rst_n`` released
     - Number the ``pclk`` edges after the release from 1. An access whose
       setup phase starts before edge 4 ends with ``apb_pslverr``. One that
       starts at edge 4 is served if the release met the synchronizer's setup
       time and fails otherwise. From edge 5 on every access is served. Every
       track stays disabled until ``TRACK_ENABLE`` is written.
   * - ``presetn`` asserted
     - The slave and the bridge's ``pclk`` half are cleared, and
       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` go to 0. The core
       keeps running and keeps its registers. An access that the core had
       taken completes there without an answer, so a write lands and a read
       response is discarded. An access that was still crossing may or may
       not be taken.
   * - ``presetn`` released
     - An access whose setup phase is in the first cycle after the release is
       served normally, with its own response. It takes about two ``pclk``
       cycles longer than usual, because the bridge first waits until its
       ``clk`` half is seen free. If an access that the core had taken before
       the reset is still running there, the new one also waits for it to
       end, and with ``clk`` stopped it waits until ``clk`` runs.
   * - Both asserted
     - Both sides are cleared. After release the first accesses may end with
       ``apb_pslverr`` until the ``rst_n`` rule above is met.

The held address, write data and response registers of the bridge have no
reset, so a reset of one side never changes what the other side samples.
Assertion is asynchronous in every flop, so the minimum lengths come from the
handshake, not from clearing flops.

.. list-table:: Minimum reset lengths, both clocks running
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 100 ns
     - A pending access must be aborted and its request must be low before
       the ``clk`` half of the bridge leaves reset, or the core would take
       the request again after the reset. ``core_alive`` falls at the second
       ``pclk`` edge after assertion, or the third if the first edge comes
       too close to the assertion, and the request falls at the next edge,
       so within four ``pclk`` periods (80 ns). The ``clk`` half first samples the request
       at the third ``clk`` edge after release, two edges for
       ``u_core_reset_sync`` and one for ``u_request_sync``, which leaves
       15 ns of margin. The track's datapath ``reset_sync`` is asserted with
       ``rst_n`` and stays asserted until ``TRACK_ENABLE`` is written, so it
       adds nothing. 100 ns gives one more ``pclk`` period.
   * - ``presetn``
     - 100 ns
     - The bridge needs no length here. After release the slave raises no
       request before ``u_apb_reset_sync`` (two ``pclk`` edges) and the
       bridge's synchronizers back from ``clk`` (two more) have run, and then
       only once the ``clk`` half is seen free, which it is only after it has
       seen the request low. So an access that it was still serving is never
       answered to a later request, whatever the length and whether or not
       ``clk`` runs. The same 100 ns is used for both resets so that one
       figure serves the testbench.

With ``clk`` stopped, ``rst_n`` still clears the core, and accesses still end
with ``apb_pslverr`` while it is asserted. After the release an access waits
until ``clk`` runs, because there is no timeout. A ``presetn`` of the same
100 ns with ``clk`` stopped has the outcome given in the table above. An
access that the core had taken before it completes once ``clk`` runs, and
the first access after the release waits for that, then gets its own
response.

Track enable
------------

A track is enabled by its ``TRACK_ENABLE`` bit, which reaches the track pin one
cycle after the register write. The datapath's reset is released two edges
after the track registers the enable, so every enable starts the datapath from
its reset state: sample index 0, empty delay, empty window FIFO and no valid
snapshots. A disable puts the datapath back into reset at the edge at which the
track registers it. Track registers stay on the always-on branch.

.. list-table:: Ports around enable and disable
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour
   * - ``out_*_N``
     - 0 from the first edge after ``TRACK_ENABLE`` [N] falls, and 0 while
       disabled. After enable nothing is sent until sync is found.
   * - ``nbr_*_out`` [N]
     - 0 from the first edge after ``TRACK_ENABLE`` [N] falls, and 0 while
       disabled
   * - ``det_valid``, ``defect_flag``
     - 0 from the second edge after ``track_enable`` falls at the track pin
   * - ``cap_valid``
     - 0 from the first edge after ``track_enable`` falls at the track pin.
       After an enable it is first 1 with the word of sample 0, four edges
       after the track registers the enable (``CAP_SOURCE`` 0 and 1).
   * - ``det_bit``, ``det_erasure``, ``cap_data``
     - not cleared, qualified by their strobes

Acquisition on the preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an enable each track acquires bit timing on the 1100 preamble tone. From
release 1.3 the timing loop holds the tone at the correct phase only (track
specification, Phase detector on a tone). In release 1.2 a track could hold
it half a bit off, then start its data with a burst of detection errors and,
in a few runs, align on a false sync. The change adds nothing to the register
map, changes no field or reset value, and has no setting that turns it off.
In release 1.4 the taps also keep their reset values while a track acquires
and are held for the rest of the tone, so the data after the tone starts with
the equalizer's reset response, and ``TAP_i`` read on that tone shows 0
beside the main tap or close to it (within 15 in the project's runs). Only a
tone ends acquisition, so a track enabled onto data with no preamble keeps
its taps at their reset values until the next enable.
``GAIN`` read near the end of a tone is the gain for the tone through the main
tap. On data the taps adapt and ``GAIN`` moves with them. In the project's
runs over the acquisition range that the track specification gives, it read
0.86 to 0.97 of the value that it takes on the data that follows. ``GAIN``
read on data gives the data's amplitude. Release 1.2 could hold the tone half
a bit off and show about 0.71 of it. While a track is acquiring, its baseline
loop follows the mean of the samples rather than the slicer error, so a DC
offset is removed at any sampling phase. ``BASELINE`` read in the last 230
cycles before a tone's last sample reaches the loops gives the input's offset
to within 0.6 LSB, and earlier in the tone the loop is still settling. The
read levels and offsets over which acquisition holds are given in the track
specification. The sync search is unchanged.

Output streams
--------------

Each stream takes a bit in every cycle in which ``det_valid`` and its enable
are both 1. After enable it searches for ``SYNC_PATTERN`` and sends nothing. A
match needs the 16 newest bits equal to the pattern, oldest bit first, and none
of the 16 erased. The bit after the match is bit 7 of the first byte.

Once aligned, a byte leaves on ``out_data_N`` with a one-cycle ``out_valid_N``
one cycle after the ``det_valid`` of its last bit, and ``out_erasure_N`` is 1
if any of its bits was erased. ``out_valid_N`` is never 1 in two cycles
running. Matches are ignored while aligned.

When an erased bit makes the erasure run longer than ``RESYNC_LENGTH`` (not 0),
the stream searches again. It keeps sending bytes at the old alignment, each
with ``out_erasure_N`` = 1, until a match. The byte at the match is dropped,
also when the match's last bit completes it. For example, with
``RESYNC_LENGTH`` = 12 a run of 12 erased bits keeps the alignment and a run of
13 starts the search.

A bit is erased when a sample within ``EQ_TAPS``/2 + 1 samples of its own (5
with 8 taps) lies in a defect window, and among the 36 bits that leave the
detector first after reset or enable. The exact reach is in the track
specification's detector section.

Defect flags and hold
---------------------

``nbr_north_out`` [t] and ``nbr_south_out`` [t] carry the OR of track t's two
``defect_flag`` bits, masked with ``TRACK_ENABLE`` [t], one edge after they
leave the track and whether or not the correlator is enabled. A sample taken
at edge e that is an asperity, or completes a dropout count, shows on
``defect_flag`` after edge e + 4 and on ``nbr_*_out`` after edge e + 5. The
dropout flag stays up until the envelope reaches the threshold again.

The correlator counts the registered own flags, plus ``nbr_north_in`` and
``nbr_south_in`` when counted, in every cycle. If the count reaches the
threshold while ``CORR_CTRL`` [0] is set in cycles a to b, ``xtrack_hold`` is 1
in cycles a + 1 to b + 1 + E. Clearing ``CORR_CTRL`` [0] drops the hold in the
next cycle, and a threshold of 0 holds in every cycle while enabled.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To, cycles
   * - command on the register bus
     - response, 5 (any target)
   * - ``reg_req`` at a track pin
     - ``reg_ack`` and ``reg_rdata``, 2
   * - register write on the register bus
     - cluster register updated, 1, track register updated, 3
   * - ``TRACK_ENABLE`` write on the register bus
     - ``track_enable`` at the track pin, 1
   * - sample at ``afe_sample_N``
     - interpolator output register of the track, D + 14
   * - interpolated sample j + 36
     - ``det_bit`` of bit j, 7
   * - ``det_valid`` of a byte's last bit
     - ``out_valid_N``, 1
   * - sample at ``afe_sample_N``
     - ``defect_flag`` 4 after its input flop, ``nbr_*_out`` 5
   * - ``defect_flag`` at a track pin, or ``nbr_*_in`` at a cluster pin
     - ``xtrack_hold``, 2

From sample to byte the latency is D + 14 cycles to the interpolator, 36 bit
strobes of survivor depth (about 40 cycles at 0.9 bits a cycle), 7 cycles to
``det_bit`` and one to ``out_valid_N``, so about D + 62 cycles. The strobe
pattern moves it by a few cycles, but two tracks differ by their difference in
D. The per-stage figures are in the track specification's table of pipeline
latencies.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - APB during core reset, and in the first cycle after each reset ends
     - See the reset table above. While ``rst_n`` is asserted every access
       ends with ``apb_pslverr``. After its release the ``pclk`` edge rule
       decides. After ``presetn`` alone the first access is served.
   * - Capture word read while the capture runs
     - ``apb_pslverr``, data 0, capture undisturbed. ``CAP_STATUS`` can be read
       at any time.
   * - ``CAP_CTRL`` start and stop written together
     - Stop wins and nothing starts. The track and trigger fields are still
       written. A stop while idle does nothing.
   * - Start while running
     - The capture restarts with address, stamp and status bits cleared.
   * - Snapshot write against reseed read
     - The reseed read takes the SRAM port and a write waits for it. The case
       cannot arise in practice, because a snapshot needs S (at least 16)
       strobes outside a window, the S count restarts at the reseed, and the
       loops are released ``EQ_TAPS`` + 20 cycles after a window.
   * - Register writes to a disabled track
     - Taken normally, because the track registers are on the always-on
       branch. Read-only registers read their reset values.
   * - ``DELAY`` written while enabled
     - Read back at once (clamped), but the datapath keeps the old D until the
       track is disabled. The new D applies from the next enable.
   * - Track enabled during a defect
     - The datapath starts empty and detects the defect from the first sample
       it takes. Its window may start before index 0, which the modulo index
       compare handles. The delay output is erased until D samples are in.
   * - Track disabled during a defect
     - The window FIFO, flags and counts are cleared with the datapath, and the
       track's flag leaves ``nbr_*_out`` and the correlator count at the next
       edge.
   * - ``xtrack_hold`` during a track's own window
     - Each held cycle adds a window ``[i - L, i + T]``. It merges with the
       track's own window when it starts at or before that window's end plus
       one, so the result is the union.
   * - Two defects whose windows meet in the FIFO
     - A window that starts at or before the end of the newest entry plus one
       is merged with it (earliest start, latest end). Only the newest entry
       is compared.
   * - Window FIFO full (8 entries)
     - A new window is merged into the newest entry whether or not they touch,
       also in a cycle in which the head is popped, so the gap between them is
       treated as defective.
   * - Two APB masters, or APB while an access is in flight
     - Not possible at the port. The slave serves one transfer at a time.
