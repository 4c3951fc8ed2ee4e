Cluster top logic
-----------------

The top's own logic runs on ``clk``, except ``apb_slave`` and the APB half of
``apb_bridge``, which run on ``pclk``. Every output port comes from a flop on
the free-running clock, so a clock gate that closes never leaves a port stuck.
Cycle numbers below count ``clk`` rising edges unless ``pclk`` is named.

.. list-table:: Port registers
   :header-rows: 1

   * - Ports
     - Register
     - Clock
     - Value in reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - ``u_apb_slave``
     - ``pclk``
     - 0
   * - ``apb_paddr`` [15:2], ``apb_pwdata``
     - ``u_apb_slave``, no reset
     - ``pclk``
     - follows the pins
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``u_apb_slave``
     - ``pclk``
     - 0
   * - ``out_data_N``, ``out_valid_N``, ``out_erasure_N``
     - ``u_output_streamN``
     - ``clk``
     - 0, and 0 while track N is disabled
   * - ``nbr_north_in``, ``nbr_south_in``
     - ``u_defect_correlator``
     - ``clk``
     - 0
   * - ``nbr_north_out``, ``nbr_south_out``
     - ``u_defect_correlator``, one set at each edge
     - ``clk``
     - 0

``apb_paddr`` bits 1:0 are not registered because the register map ignores
them. ``scan_out`` [31:0] are the tracks' chains. ``scan_out`` [35:32] are tied
to 0 in the RTL and are connected when scan is inserted into the top.

APB slave
~~~~~~~~~

The slave acts on the registered pins, so it sees each APB phase one
``pclk`` cycle late and every transfer has wait states. A transfer starts when
the registered ``apb_psel`` is 1 in either phase. After ``apb_pready`` the
registers still show the finished access phase for two cycles, and the slave
ignores an access phase until it has seen ``apb_psel`` or ``apb_penable``
low. A transfer that started while the slave was leaving reset is therefore
still taken.

``apb_pready`` is 1 for exactly one cycle per transfer. ``apb_prdata`` and
``apb_pslverr`` are valid with it and hold until the next transfer ends. A
write returns read data 0.

While the core is in reset, a transfer ends in its first access cycle with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0. For this case the setup phase is
judged from ``apb_psel`` and ``apb_penable`` before their pin flops, and the
result goes straight into the ``apb_pready`` flop. With both clocks running, a
normal transfer ends after about nine ``pclk`` cycles (setup phase included).
The exact count varies by one or two cycles with the phase of the two clocks,
so a testbench must not rely on it.

Bridge handshake
~~~~~~~~~~~~~~~~

One access at a time crosses from ``pclk`` to ``clk`` by a four-phase
handshake. Request and acknowledge each pass a ``sync_2ff``.

#. The slave starts an access only when request is 0, the synchronized
   acknowledge is 0 and the ``clk`` half is seen free. In that ``pclk``
   cycle the bridge loads the held address, write bit and write data, and
   raises request.
#. The ``clk`` half sees request two or three cycles later. If it is idle, it
   copies the held registers into its command registers and pulses
   ``cmd_valid`` for one cycle.
#. The response returns five cycles after ``cmd_valid`` (see the register bus
   below). The ``clk`` half loads the held read data and error bit and raises
   acknowledge in the same cycle.
#. The ``pclk`` half sees acknowledge, the slave loads ``apb_prdata`` and
   ``apb_pslverr`` from the held response and raises ``apb_pready``, and
   request falls.
#. The ``clk`` half drops acknowledge when it sees request low.

The ``clk`` half is free from the edge at which it sees request low with no
access in the core, and stays occupied from taking a request until then. Its
``occupied`` flag reaches the ``pclk`` half through ``u_occupied_sync``.

The held address, write data and response registers have no reset and change
only in the steps above, while the other side is not sampling them. Only
request, acknowledge, the synchronizers and the ``clk`` half's busy and
occupied state are reset. Both synchronizers into ``pclk`` are reset to 1, so
after ``presetn`` the slave waits until it has seen acknowledge low and the
``clk`` half free before it raises request.

If request falls while the ``clk`` half is busy (because of ``presetn``), the
access still completes in the core, but it is not acknowledged and its
response is discarded. A new request after that is a new access. With ``clk``
stopped during the ``presetn`` the ``clk`` half misses the fall of request and
may acknowledge that access once ``clk`` runs. We hold the next request back
until the ``clk`` half is free, which needs it to see request low, so such an
acknowledge never answers a new access.

Resets
~~~~~~

``rst_n`` reaches the core through ``u_core_reset_sync`` and the APB side
through ``u_core_reset_pclk_sync`` followed by two more flops
(``u_core_alive_sync``). The extra flops keep the APB state machine away from
the asynchronous assertion of the synchronizer output. ``presetn`` reaches the
APB side through ``u_apb_reset_sync``.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted, no access
     - The core, the tracks and the bridge's ``clk`` half are cleared. Every
       core output port goes to 0 at once.
   * - ``rst_n`` asserted while an access waits for the core
     - Within four ``pclk`` cycles the access ends with ``apb_pslverr`` = 1
       and read data 0, and request falls. If the acknowledge had already
       reached the first flop of its ``pclk`` synchronizer, the access ends
       normally instead, and a read returns the value that the core read
       before the reset. A write that the core had taken may or may not have
       landed before the reset.
   * - ``rst_n`` asserted, new access
     - It ends in its first access cycle with ``apb_pslverr`` = 1 and read
       data 0.
   * - ``rst_n`` released
     - Number the ``pclk`` rising edges after the release from 1. An access
       whose setup phase starts before edge 4 ends with ``apb_pslverr``. One
       that starts at edge 4 is served if the release met the synchronizer's
       setup time and fails otherwise. From edge 5 on every access is served.
   * - ``presetn`` asserted
     - The slave and the bridge's ``pclk`` half are cleared and
       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` go to 0. The core
       keeps running. An access that the core had taken completes there
       without an answer, so a write lands. Register contents are kept.
   * - ``presetn`` released
     - An access that starts in the first cycle after the release is served
       normally, with its own response. It takes about two ``pclk`` cycles
       longer than usual, because the ``clk`` half must first be seen free,
       and longer still while an access taken before the reset is running
       there (until ``clk`` runs, if it is stopped).

Both minimum lengths (100 ns) cover what the top needs: the ``pclk`` side sees
an ``rst_n`` within four ``pclk`` cycles, and the bridge needs no length of
``presetn``, because the next request waits until the ``clk`` half is seen
free, with ``clk`` running or stopped. In test mode
all three synchronizers hold their outputs inactive.

Register bus
~~~~~~~~~~~~

``reg_bus`` decodes the command and returns every response, whatever the
target, exactly five cycles after ``cmd_valid``. Track accesses pass one
register stage opposite the track on the way out and one on the way back, so
the wires between the north band and the east column run from flop to flop
with no logic. Every track gets the same stages.

.. list-table:: Register bus timing
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``cmd_valid``, address decode
   * - 1
     - global register written, global read data registered, ``reg_req`` at
       the track pin, capture read registered
   * - 2
     - track registers the request, capture RAM read
   * - 3
     - ``reg_ack`` and ``reg_rdata`` at the track pin, capture RAM data in its
       flop
   * - 4
     - track read data in the return stage, capture word selected
   * - 5
     - ``rsp_valid`` with read data and error

The return stage takes ``reg_rdata`` only in the cycle of ``reg_ack`` and
holds 0 otherwise. A track read with no ``reg_ack`` in cycle 3 returns 0. The
only error is a capture read while the capture engine runs, decided from its
state in cycle 0. Unmapped addresses read 0 and writes to them are dropped.

Defect correlator
~~~~~~~~~~~~~~~~~

Each track gives one flag, the OR of its two ``defect_flag`` bits, masked with
the top's copy of its ``track_enable``. The same four flags leave on
``nbr_north_out`` and ``nbr_south_out`` one cycle after they leave the track,
whether or not the correlator is enabled.

In every cycle the correlator counts the registered own flags, plus
``nbr_north_in`` if ``CORR_CTRL`` [1] is set and ``nbr_south_in`` if
``CORR_CTRL`` [2] is set (0 to 12 flags). The count hits when ``CORR_CTRL``
[0] is set and the count is at least the threshold. A threshold of 0 hits in
every cycle while the correlator is enabled.

If the count hits in cycles a to b, ``xtrack_hold`` is 1 in cycles a + 1 to
b + 1 + E, where E is the hold extension. Clearing ``CORR_CTRL`` [0] drops the
hold in the next cycle. The one ``xtrack_hold`` goes to all four tracks. It
rises two cycles after a ``defect_flag`` at a track pin or an ``nbr_*_in`` at
a cluster pin that makes the count hit.

Output streams
~~~~~~~~~~~~~~

An ``output_stream`` takes one bit in each cycle where ``det_valid`` and its
track enable are both 1. After enable it searches for sync and sends nothing.
A match needs the 16 newest bits equal to ``SYNC_PATTERN``, with the oldest
bit first, and none of the 16 erased. An erased bit is likely wrong, and a
false match would misalign every later byte. The bit after the match is bit 7
of the first byte.

Once aligned, the stream sends one byte per eight bits and ignores matches. A
byte leaves on ``out_data_N`` with ``out_valid_N`` one cycle after the
``det_valid`` of its last bit, and ``out_erasure_N`` is 1 if any of its bits
was erased.

The stream counts consecutive erased bits. When a bit makes the run longer
than ``RESYNC_LENGTH`` (and ``RESYNC_LENGTH`` is not 0), the stream searches
again. It keeps sending bytes at the old alignment, each with
``out_erasure_N`` = 1, until a match. The byte at the match is dropped, also
when the match's last bit completes it, and the bit after the match is bit 7
of the next byte. For example, with ``RESYNC_LENGTH`` = 12, a run of 12 erased
bits keeps the alignment and a run of 13 starts the search.

Disabling a track clears the stream's output flops in the next cycle. The
stream's clock runs one more cycle after the disable, so its state is cleared
and the next enable starts a new sync search.

Capture engine
~~~~~~~~~~~~~~

Writing ``CAP_CTRL`` with bit 8 set starts a capture. The engine latches the
track, the trigger and ``CAP_POST``, clears the stamp, the status bits and the
next write address, and sets running. Bit 9 stops a running capture at once
and leaves triggered, done and the address as they are. If both bits are set,
stop wins and nothing starts.

While running, each ``cap_valid`` of the chosen track (masked with its enable)
writes one 64-bit word at the next address and moves the address on by one,
from 511 back to 0. Bits 31:0 hold ``cap_data`` and bits 63:32 the stamp,
which counts ``clk`` cycles from the start, so stamps of two words differ by
the cycles between their ``cap_valid``. The word of the first running cycle
has stamp 1. Word w is in ``u_capture_ram0`` at w for w below 256 and in
``u_capture_ram1`` at w - 256 otherwise.

.. list-table:: Trigger (``CAP_CTRL`` [3:2])
   :header-rows: 1

   * - Value
     - Trigger
   * - 0
     - the first running cycle
   * - 1
     - either ``defect_flag`` bit of the chosen track
   * - 2
     - ``xtrack_hold``
   * - 3
     - never, the capture runs until stopped

The trigger is sampled in the same cycle as ``cap_valid``. The word written in
the trigger cycle is the first of the ``CAP_POST`` words, and the engine stops
with done set after the last of them. So with the trigger on word 150 and
``CAP_POST`` = 500, the capture ends with next address 138. ``CAP_POST`` = 0
stops at the trigger without writing, and values above 512 overwrite the
oldest words of the same capture.

The engine takes its sources one cycle after the track's pins: each track's
``cap_data``, ``cap_valid`` and ``defect_flag`` pass a register stage in the
east column (``g_capture_stage[N].u_capture_stage``), and ``xtrack_hold`` a
register of its own, so the trigger keeps its cycle against ``cap_valid``.
The stage splits the wire of up to about 3.9 mm from track 3 to the north
band into two register-to-register paths (design review R8).

When the engine is not running, a read of a capture word goes through the RAM
in cycles 1 to 4 of the register bus. Reading a word while it runs ends with
``apb_pslverr`` = 1 and read data 0, and the RAM is not touched. Words that
were never written read whatever the RAM holds.

Clock gating
~~~~~~~~~~~~

Each gate is a ``clock_gate`` with ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
   * - ``u_output_streamN/u_clock_gate``
     - sync search and byte packing of stream N
     - track N enabled, and one cycle after, or the core reset asserted
   * - ``u_defect_correlator/u_clock_gate``
     - ``xtrack_hold`` and the extension counter
     - the count hits or the hold is up
   * - ``u_capture_engine/u_clock_gate``
     - the capture engine and both capture RAMs
     - running, a start or stop, a capture read in flight, or the core reset
       asserted
   * - ``g_capture_stage[N].u_capture_stage/u_clock_gate``
     - the capture register stage of track N
     - running or a start, or the core reset asserted
