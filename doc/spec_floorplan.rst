Floorplan and clocking
----------------------

The cluster is one column of four tracks with the top's logic wrapped around
it: a narrow west strip for the clock root, an east column for the interface
registers and streams, and a north band for the capture SRAMs and the APB
side. Samples enter the tracks straight from the west edge and bytes leave
from the east column, so the data flows west to east through every track.
The figures below are the layout of runs S10 (track, identical to S9 and S8)
and C9 (top), both the make of commit ``9b152c5``, read from their final
databases. The floorplan scripts find every block by query and derive each
size from the netlist and the settings, so the sums below are the ones the
scripts make.

.. figure:: images/rdc_cluster_routed.png
   :width: 30%

   The routed top of run C9 (commit ``9b152c5``), north up.

Sites are 0.48 um wide and rows 3.78 um tall. Every outline is snapped up to
whole sites and rows, and the core sits 5.28 um (11 sites) from the die edge
on the west and east and 7.56 um (2 rows) on the south and north, at both
levels.

Track
~~~~~

The two SRAMs form one strip along the north edge of the track, the delay
SRAM at the west end, both in R0 with their pins facing south into the
datapath. The strip blocks Metal1 to Metal4, so no track pin sits on the
north edge and no track wire crosses it. The strip sets the width, and the
height gives the planned 52% start utilization over the rows that the strip
and its keep-out leave.

.. list-table:: Track outline (runs S8 and S9, commits ``6d482a8`` and ``75b3bba``)
   :header-rows: 1
   :widths: 30 45 25

   * - Size
     - Derivation
     - um
   * - strip width
     - 416.64 (delay SRAM) + 10.08 (gap) + 784.48 (snapshot SRAM)
     - 1211.20
   * - core width
     - 1211.20 + 50 (east band), up to whole sites
     - 1261.44
   * - area lost to the strip
     - (1211.20 + 10.08 / 2) x (118.78 + 40 keep-out)
     - 193,115 um2
   * - core height
     - (438,871 um2 of scan-inserted cells / 0.52 + 193,115) / 1261.44
       = 822.16, up to 218 rows
     - 824.04
   * - die
     - core plus margins
     - 1272.00 x 839.16

The start utilization measured by ``make channel-width`` is 52.1%, because the
core height is rounded up to a whole row. The sign-off figure
``utilisation_pct`` counts the SRAMs too and reads higher.

Both SRAMs sit flush with the north and west core edges (y = 712.82 to
831.60 um, the delay SRAM from x = 5.70 and the snapshot SRAM from
x = 432.42). Rows are cut under the strip, in the gap and in a 40 um band
south of the pins, and the same area, x = 5.28 to 1221.94 and y = 672.82 to
the core top, carries a hard placement blockage, because the global placer
and the repair buffers ignore cut rows. About 45 um of rows remain east of
the strip for the datapath's east end.

``sample_in`` is on the west edge and every other pin on the east edge, all
on Metal3 and all between the core bottom and the keep-out (y = 7.98 to
644.28 um as built). ``clk`` sits exactly at the middle of the east edge
(y = 419.58 um), where the top's clock spine arrives, with no other pin within
5 um of it.

Cluster
~~~~~~~

.. list-table:: Cluster outline (run C9, commit ``9b152c5``)
   :header-rows: 1
   :widths: 30 45 25

   * - Size
     - Derivation
     - um
   * - core width
     - 30.24 (west strip) + 1272.00 (track) + 200.16 (east column)
     - 1502.40
   * - track pitch
     - 839.16 + 20.16 (channel), up to 228 whole rows
     - 861.84
   * - channel between tracks
     - 861.84 - 839.16
     - 22.68
   * - north band
     - 2 x 118.78 (capture SRAMs) + 4 x 40 (two keep-outs, two logic
       heights)
     - 397.56
   * - core height
     - 4 x 839.16 + 3 x 20.16 + 10.08 (margin) + 397.56 = 3824.76, up to
       1012 rows
     - 3825.36
   * - die
     - core plus margins
     - 1512.96 x 3840.48

The channels are 22.68 um against the limit of 25 um (``make channel-width``).
They are plain channels: every row there is cut and covered by a placement
blockage, because a cell in a channel could reach no strap.

.. list-table:: Areas of the top as built (run C9, commit ``9b152c5``)
   :header-rows: 1
   :widths: 22 28 50

   * - Area
     - Extent (um)
     - Holds
   * - west strip
     - x 5.28 to 35.52
     - the clock root buffer
   * - track column
     - x 35.52 to 1307.52
     - ``u_track0`` at y 2593.08 to 3432.24, ``u_track1`` at 1731.24 to
       2570.40, ``u_track2`` at 869.40 to 1708.56, ``u_track3`` at 7.56 to
       846.72, all R0
   * - east column
     - x 1307.52 to 1507.68
     - the register bus stages and capture stages opposite each track, the
       output streams, the correlator, ``global_regs``, the clock spine and
       the core reset synchronizer
   * - north band
     - y 3432.24 to 3832.92
     - the capture SRAMs and the capture engine at the west, the APB slave
       and bridge at the north east corner

The east column is 200.16 um wide because the 100 um of the first plan gave
25,987 global-route overflows (run P2). The placer puts the east column's
units by their connections, with no region, so the plan's arrangement holds
only where the pins pull. In run C4 the logic of streams 2 and 3 spread
north of its tracks, and the correlator and ``global_regs`` sat at the height
of track 0 rather than at mid-height. The mean positions of these units have
not been measured again since, and not for run C9.

The capture SRAMs face each other across their logic. ``u_capture_ram0``
sits on the north core edge in R0 with its pins down (y = 3714.14 to
3832.92), and ``u_capture_ram1`` is mirrored (MX) with its pins up
(y = 3435.36 to 3554.14), both from x = 35.94 to 820.42. Each has a 40 um
keep-out with a placement blockage in front of its pins, which leaves an
80 um strip of rows between them for the capture engine's read and write
registers.

The outline counts the channel as 20.16 um, while the column is placed on the
row-snapped pitch of 861.84 um. The column is therefore 7.56 um taller than
counted, and the margin between ``u_track0`` and the lower capture SRAM is
3.12 um rather than 10.08 um.

The core reset synchronizer feeds every track's ``rst_n`` pin, the east
column and the north band. Its cells are fixed in the east column beside the
channel between tracks 1 and 2 (from x = 1347.36 um, y = 1719.90 um in run C9), where
``rst_n`` enters, so that no reset wire runs more than about half the column.
Placed by wire length it went to the north band, and track 3's ``rst_n``
missed setup by 0.206 ns (run C2).

Pins of the top are placed on Metal3 (west and east) and Metal4 (north and
south) by ``flow/rdc_cluster/pins.tcl``. Each sample bus and each byte
stream is held to the span of its track, ``clk`` and ``rst_n`` sit at the
middle of the channel between tracks 1 and 2 (y = 1719.90 and 1724.10 um),
and the APB, test and northern flag pins take the north edge. Within those
spans the pin placer orders the bits by their registers' placement. The
integration notes list every pin as built.

Power grid
~~~~~~~~~~

Both levels run from one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins match no stock connect pattern, so both
levels connect them explicitly, the array supply to ``VDD``.

.. list-table:: Power grid as built (runs S8 to S10 and C9, commit ``9b152c5``)
   :header-rows: 1
   :widths: 12 12 14 10 12 10 30

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Where
   * - track
     - Metal1
     - horizontal
     - 0.44
     - one row
     - on the rows
     - rails over every row, VDD and VSS alternating
   * - track
     - Metal5
     - horizontal
     - 1.0
     - 22.68
     - 0 (VSS), 11.34 (VDD)
     - over the cells, each strap centred on a rail of its own net
   * - track
     - Metal5
     - horizontal
     - 2.0
     - 15.0
     - 5.0
     - over the SRAMs
   * - track
     - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - 13.6
     - whole core to the die edge, 17 straps of each net, also the block's
       supply pins
   * - top
     - Metal1
     - horizontal
     - 0.44
     - one row
     - on the rows
     - rails in the west strip, east column and north band
   * - top
     - Metal5
     - horizontal
     - 2.0
     - 15.0
     - 5.0
     - over the capture SRAMs only
   * - top
     - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - 13.6
     - the top's own areas
   * - top
     - TopMetal2
     - horizontal
     - 4.0
     - 60.0
     - 20.0
     - whole die from the west to the east edge, 63 VDD and 64 VSS straps,
       also the cluster's supply pins

The pitch is that of one net. The two nets alternate, so a VSS strap lies
half a pitch from each VDD strap. Vias join Metal1 to TopMetal1 at every
crossing (stacked through the layers between), Metal4 (the SRAMs' upright
supply pins) to Metal5 over the SRAMs, Metal1 to Metal5 by rail stacks under
the straps over the cells, Metal5 to TopMetal1, and TopMetal1 to TopMetal2.

The sizes follow from the layers and the blocks:

* TopMetal1 repeats every 20 rows (75.6 / 3.78), and its two nets take
  2 x 2.2 / 75.6 = 5.8% of the Metal5 to TopMetal1 routing area of the track.
* The Metal5 straps over an SRAM lie 15 um apart for each net, so that each
  upright Metal4 supply pin of the periphery (``VDD!``) and of the array
  (``VDDARRAY!``) is crossed by several straps.
* A track is 839.16 um tall, so 14 TopMetal2 straps of each net cross it. At
  each crossing the strap drops onto all 17 TopMetal1 pins of its net, which
  feeds every track at 14 x 17 = 238 points per net.
* TopMetal2 takes 2 x 4 / 60 = 13.3% of the top layer. Horizontal TopMetal2
  alone would cross no horizontal rail of the top's own rows, so the top's own
  areas get their vertical TopMetal1 straps as well.

Over the track's standard cells each Metal5 strap lies exactly over a Metal1
rail of its own net and is narrower than a row (3.78 um), so the vias under
it land on that rail only. Rails alternate from row to row and the first rail
of the core is VSS. The VSS straps therefore sit on that rail and on every
sixth rail above it (22.68 um), and the VDD straps three rows (11.34 um) above
each VSS strap. The straps join TopMetal1 where they cross a strap of their
own net, and the rails below through stacks of Via1 to Via4.

pdngen joins a rail and the strap above it with one via array along their
whole overlap, which would close Metal2 to Metal4 across that row edge for the
full width of the core. The power grid script cuts each such array into
stacks of three cuts every 10.08 um, kept 2 um clear of the TopMetal1 stacks,
so vertical routes pass between them.

The sizes of the Metal5 grid over the cells:

* Signal room. Metal5 tracks lie 0.42 um apart. A 1.0 um strap with 0.21 um
  of spacing on each side closes 4 tracks, so the two nets close 8 of the 54
  tracks in each 22.68 um, or 15%. The global router takes the same 15% off
  Metal5 (layer adjustment 0.15), so no new setting was needed.
* Rail stacks. Three cuts are needed because the Metal3 landing of a stack is
  0.2 um tall, and with two cuts its area (0.14 um2) would fall below the
  0.144 um2 minimum. A three-cut stack is 1.11 um wide, so it closes about 2
  of the 21 vertical tracks (0.48 um apart) in each 10.08 um along a strap
  row.
* Current and drop. The track draws 57.03 mW at 1.2 V in runs S8 and S9,
  about 48 mA, spread over 37 straps of each net, or about 1.3 mA a strap.
  That is below
  the Metal5 limit of 1.4 mA for a 1.0 um strap even if one strap fed a whole
  row band alone, and each strap is fed by 16 or 17 TopMetal1 crossings. A
  three-cut Via4 stack carries 1.2 mA (0.4 mA a cut), against a few
  microamperes per stack at 125 stacks a strap. The track's share of the drop
  budget is 1.5% of the 3% per rail (see the drop table below), and the drop
  was already 0.128% without these straps (run S5) against 0.123% with them
  (run S8), so the width is set by the signal
  room and by the current limit, not by the drop.

.. list-table:: Static drop in percent of 1.2 V (run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Analysis
     - Feed
     - VDD
     - VSS
     - Limit
   * - ``signoff``, track (runs S8 and S9)
     - the track's own pins
     - 0.123%
     - 0.123%
     - 1.5%
   * - ``signoff``, top (run C9)
     - the top's own pins
     - 0.148%
     - 0.258%
     - 1.5%
   * - ``make ir-split``, worst track (S10)
     - where the top's TopMetal2 crosses its pins
     - 0.127%
     - 0.127%
     - 1.5%
   * - ``make ir-split``, top (C9)
     - both ends of every TopMetal2 strap
     - 0.210%
     - 0.310%
     - 1.5%
   * - sum of the two levels
     -
     - 0.337%
     - 0.437%
     - 3%

The 3% per rail is split 1.5% to each track and 1.5% to the top, because the
top's drop at a track's pins adds to the track's own. ``make ir-split`` uses
the workload's activity at the typical corner, and feeds the top where the
chip's grid will meet it.

Clock structure
~~~~~~~~~~~~~~~

Release 1.4 distributes ``clk`` by plan. The registers of both levels are
clocked together, the track pins get one arrival and one slew, and the
insertion delay that the chip sees is about 3.5 ns at slow instead of the
4.2 to 5.8 ns of release 1.3.

``clk`` stays on the west edge at the middle of the channel between tracks
1 and 2 (y = 1719.90 um), which is also the middle of the track column. The
pin does not move, because the chip brings the front end's sample clock in
from the west beside the samples, and from this point the four tracks lie at
equal distances north and south. The distribution has four parts:

* Root and trunk. ``clock_trunk_root`` (``sg13g2_buf_16``) sits in the west
  strip beside the pin and drives the trunk east through the channel on
  Metal5, about 1,310 um, to the west edge of the east column. The trunk
  carries no repeater. Its wire has about 576 ohm and 0.15 pF at the slow
  corner, so its own delay is about 0.06 ns and the slew at its end about
  0.17 ns, well below the 0.5 ns that a repeater would be wanted for.
* Track spine. At the trunk's end ``clock_spine_centre`` drives two branches
  north and south on TopMetal1 in the east column, each about 864 um to a
  branch buffer in the middle of the channel between tracks 0 and 1
  (``clock_spine_north``) or tracks 2 and 3 (``clock_spine_south``). Each
  branch buffer (``clock_branch_north`` and ``_south``) drives two taps
  (``clock_tap_u_track0`` and so on, ``sg13g2_buf_8``), 431 um away on either side, each beside its track's clk
  pin at the middle of the track's east edge. Every track pin thus sees the
  same five buffers and about 1,295 um of TopMetal1, whose resistance (about
  0.011 ohm/um) makes the wire's own delay negligible, so the spine needs no
  repeaters. The spine's buffers are ``sg13g2_buf_16``, because their load is
  wire. A track's clk pin is not a light load: its view gives 0.12 pF at slow,
  most of it the track's own 628 um of wire from the pin to its first buffer
  (``clkbuf_0_clk``, near the middle of the track). A tap of ``sg13g2_buf_8``
  drives that at 0.12 ns of slew at slow, the slew that the track views carry.
* Track tree. Inside the track the pin feeds ``clkbuf_0_clk`` and
  ``clkbuf_1_0__f_clk``, then the root clock gate (``u_root_gate``,
  ``sg13g2_slgcp_1``) for the datapath beside the always-on branch for
  ``track_regs`` and the register bus slave. Below them the track's stock tree
  balances the gated and always-on branches with delay buffers (18 of them
  lead the always-on branch). Its view gives a mean latency of 2.25 ns at slow
  from the pin.
* The top's own tree. ``clock_top_root`` sits beside the spine centre on the
  trunk's end. Below it the tree builder makes the top's tree for every
  register, clock gate and capture SRAM of the top: the east column (the
  interface registers of each track, the four ``output_stream`` units, the
  correlator and the byte stream port registers), the north band (``reg_bus``,
  ``global_regs``, the clk half of the APB bridge, the capture engine and its
  SRAMs, and the northern flag port registers) and the southern flag port
  registers. The top's sinks span 3.8 mm, so its buffers stand up to 400 um
  apart instead of release 1.3's 100 um. At 100 um the tree builder strung up
  to six repeaters on one H-tree segment and the top's registers arrived
  4.4 ns after their root. A ``sg13g2_buf_16`` drives 400 um of the estimate's
  clock wire (0.06 pF) with under 0.01 ns of wire delay.
* Clock gates. Placement puts each of the top's ten clock gates where its
  enable logic pulls it, and a gate has a drive of 1. Before the tree is
  built, each gate is moved to the centre of its sinks, where the tree
  builder starts its subtree, so the gate drives a short net to the
  subtree's first buffer. In the first layout the capture engine's gate stood
  about 600 um from its registers, its output reached 0.67 ns of slew at
  slow, and that branch ended 0.4 ns early once extracted
  (``runs/release_1_4_first_layout.rst``).
* Balance. After the stock tree, buffers go ahead of the capture engine's gate
  until its registers arrive within 0.10 ns of the top's other registers,
  and ahead of each capture SRAM's clock pin if it arrives more than 0.25 ns
  before the top's mean (a later SRAM clock costs hold buffers on its inputs).
  Last, a chain of ``sg13g2_buf_16`` goes ahead of the later side's root,
  ``clock_top_root`` or ``clock_spine_centre``, until the top's mean late
  arrival at slow lies within 0.05 ns of the tracks' (each track pin's
  arrival plus 1.05 times its view's mean latency, since the view's figure
  carries no derate). Each chain buffer adds about 0.095 ns at slow and
  0.048 ns at fast.

The budget below is derived from the kit's Liberty tables (``sg13g2_buf_16``
and the ``sg13g2_buf_2`` that drives every input port), the RC estimate of
the top (Metal5 1.04e-4 pF/um and 0.44 ohm/um, TopMetal1 2.0e-4 pF/um and
0.011 ohm/um) with sign-off's capacitance factors of 1.12 at slow and 0.88 at
fast, and the track view's clk pin capacitance of 0.12 pF at slow.

.. list-table:: Planned clock budget, ``clk`` rising, without derate
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Segment
     - Load (pF, slow)
     - Slow (ns)
     - Fast (ns)
     - Slew at its end, slow / fast (ns)
   * - port driver to ``clock_trunk_root``
     - 0.02
     - 0.14
     - 0.07
     - 0.08 / 0.04
   * - ``clock_trunk_root`` and the trunk
     - 0.19
     - 0.23
     - 0.12
     - 0.17 / 0.13
   * - ``clock_spine_centre`` and two spine branches
     - 0.42
     - 0.29
     - 0.12
     - 0.18 / 0.07
   * - ``clock_spine_north`` or ``_south`` and two spine stubs
     - 0.23
     - 0.24
     - 0.09
     - 0.11 / 0.05
   * - tap ``sg13g2_buf_8`` to the track pin
     - 0.12
     - 0.16
     - 0.07
     - 0.12 / 0.05
   * - arrival at each track's clk pin
     -
     - 1.06
     - 0.48
     -
   * - track's own tree, pin to registers (release 1.3's tree)
     -
     - 2.2 to 2.5
     - 0.95 to 1.1
     -
   * - registers of both levels
     -
     - 3.3 to 3.6
     - 1.4 to 1.6
     -

The top's registers are aimed at the tracks' mean, so the spread over every
register is set by the track's own tree (0.29 ns at slow in release 1.3) and
the top tree's spread around the mean, and the latest arrival lies about
1 ns inside the 4.50 ns target. The chain and the track trees are made of
the same buffers, so their delays move alike from corner to corner and the
balance made at slow holds roughly at fast. The track views carry the slew
that the taps deliver: 0.12 ns at slow, 0.09 ns at typical and 0.07 ns at
fast, and ``make track-clock-slew`` holds each built track pin within
0.03 ns of it at slow and fast.

Placement times the plan with ideal clocks. With an ideal clock OpenSTA
takes a block view's internal clock delay off its arcs (the "macro clock
tree delay" of the view), so the tracks' registers are timed at the same
instant as the top's ideal registers, which is the balance that the tree
stage builds. What placement cannot see is the top tree's own spread around
that instant, and the margin table measures it as drift.

The tree stage (``flow/scripts/cts.tcl`` with
``flow/release_1_4/rdc_cluster/clock_trunk.tcl``) moves the gates, builds the
trunk and the top's root before the stock tree, and holds the track pins off the clock net
while the tree builder runs, so that it neither buffers the spine nor
balances the tracks' view latency. Afterwards it puts a repeater in front of
any register or macro clock pin more than 800 um (twice the builder's
spacing) from its driver, splits clock nets over the fanout limit, adds the
spine and its taps, and makes the three balances. The trunk is kept from
repair while it is built and released afterwards, since global route joins a
guard diode to each track pin's net. Release 1.3's repeaters on every clock
net over 300 um are not used, since at the 400 um spacing they would go into
the designed segments too.

.. list-table:: Clock as built, late with the 5% derate (``make -C build/r14 clock-report``, C13 on S15, commit ``68e5b22``)
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - every register and SRAM clock pin, flat
     - 2.882 to 3.550
     - 1.298 to 1.616
   * - the top's registers and SRAMs
     - 2.882 to 3.550
     - 1.298 to 1.616
   * - a track's registers, in the track alone
     - 2.448 to 2.847
     - 1.045 to 1.224
   * - slew at the track pins
     - 0.117 to 0.119
     - 0.052 to 0.055

The latest arrival is 0.95 ns inside its target, but the spread is not: the
capture engine's registers lie at both ends of the top's window, and the
track's own tree spans 0.399 ns at slow (0.276 ns in S14, 0.498 ns in S13). Both are open
(``signoff/pending``, ``runs/release_1_4_second_layout.rst``).

Release 1.3 (built at commit ``96c0335``) clocks the top differently: its trunk ends at a
spine buffer in the east column, below which the stock tree balances the
track pins, by their view latency, together with the top's registers. Its
registers of both levels arrive between 4.236 and 5.764 ns at slow.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 24 14 62

   * - Level
     - Count
     - Gates
   * - track
     - 3
     - the root gate ``u_root_gate`` (enabled by ``track_enable``) and two
       gates inferred by synthesis on groups of at least 8 registers
   * - top
     - 10
     - one for each ``output_stream``, the correlator, the capture engine and
       each of the four capture stages

Every gate is ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. In the
track, ``track_regs``, the register bus slave and the ``det_valid``,
``cap_valid`` and ``defect_flag`` port flops sit on the always-on branch
beside the root gate, so a disabled track can still be programmed. The tree
builder balances the gated and always-on branches to the same number of
levels.

In release 1.3 three steps follow the stock tree at the top. Clock nets longer than 300 um
get repeaters. Clock nets over the kit's fanout limit of 8 are split. In run
C9 the root of ``pclk`` (16 loads) went over two buffers. The capture
engine's gate opens a branch that the tree builder balances only against its
own sinks, so buffers go in front of that gate's clock pin until the engine's
registers arrive within 0.10 ns of the mean of the others. In run C9 the
branch was 0.387 ns early, and three ``sg13g2_buf_16`` brought it to 0.075 ns
(placement parasitics, slow corner).

The table below is the flat clock report (``make clock-report``) of the
build of C9 on S10. Sign-off of run C9 gives mean ``clk`` arrivals of
4.792 ns at slow and 2.158 ns at fast, mean ``pclk`` arrivals of 0.609 and
0.265 ns, and a clock skew of 1.131 ns. Sign-off of runs S8 to S10 gives a
mean ``clk`` arrival in the track alone of 2.572 ns at slow and 1.094 ns at
fast.

.. list-table:: Clock arrivals, late with the 5% derate (``make clock-report``, run C9 on S10, commit ``9b152c5``)
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - track registers, in the track alone
     - 2.492 to 2.777
     - 1.072 to 1.202
   * - first clock buffer of ``u_track0`` to ``u_track3`` in the top
     - 2.657, 2.603, 2.750, 2.870
     - 1.206, 1.190, 1.240, 1.285
   * - all registers, flat
     - 4.236 to 5.764
     - 1.894 to 2.601
   * - mean of each track's registers against the top's
     - -0.065, -0.107, +0.031, +0.145
     - -0.040, -0.048, -0.003, +0.038
   * - ``pclk`` registers
     - 0.635 to 0.644
     - 0.273 to 0.285

Timing budget
~~~~~~~~~~~~~

At the slow corner a ``clk`` cycle of 7.5 ns loses 0.225 ns of uncertainty,
about 0.35 ns of 5% derate and about 0.6 ns of clock-to-output and setup, so
about 6.3 ns are left for logic and wire. A scan flop costs about 0.18 ns
more.

Every track port is a flop beside its pin, and the top keeps 2.5 ns of each
cycle at the track pins: 0.3 ns for up to 120 um of buffered wire across the
channel and the east column to its interface register, 0.5 ns for that
register's clock-to-output or setup with its scan mux, and 1.7 ns for the
skew between the track's tree and the top's. The track keeps the rest of
the cycle, about 4.4 ns after uncertainty and derate. In run C9 on S10 the
track means lie within 0.145 ns of the top's at slow, so about 1.5 ns of the
1.7 ns is unused. The samples get the cluster's 3.4 ns plus 0.2 ns for the
30 um of wire from the west pins, so ``sample_in`` has a 3.6 ns input delay.

Flat timing across both levels (``make flat-timing``, run C9 on S10) passes
in ``func`` and ``shift`` alike, with setup at slow by +0.438 ns, hold at
slow by +0.170 ns and hold at fast by +0.033 ns. The tightest crossing
between the levels is the register bus read from a track into
``u_reg_bus``, with +0.080 ns of hold at fast. In run C8 hold at slow missed
by 0.049 ns on five byte stream outputs, because flat timing counts the zero
minimum output delay from the mean arrival over every register, the tracks'
among them, which the top's own flow could not see. The top's flow now reads
the tracks' mean arrivals from the files beside their views and tightens
input setup and output hold by the offset of that flat mean from the SDC's
reference pin (+0.226 ns at slow on the routed top of run C9). Sign-off
still reads the SDC unchanged.

Paths between the east column and the north band run from flop to flop over
up to about 4 mm of repeated wire, about 2 ns at the slow corner. The capture
sources of each track pass a register stage in the east column on their way
to the capture engine, because track 3's ``cap_data`` missed setup by
0.561 ns without it (run C1).

.. list-table:: Setup and hold at sign-off, mode ``func`` (commit ``9b152c5``)
   :header-rows: 1

   * - Level
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - track (runs S8 to S10)
     - +0.438
     - +0.032
   * - top (run C9)
     - +0.745
     - +0.081
