Track datapath arithmetic
-------------------------

The track datapath runs on the output of the root clock gate and is held in
reset while the track is disabled. Its reset is released through
``reset_sync`` two ``clk`` edges after the registered ``track_enable`` rises,
so every enable starts the datapath from its reset state: the sample index is
0 at the first sample taken, the delay is empty, the window FIFO is empty and
the count of valid snapshots is 0. Registers, the register bus slave and the
``det_*``, ``defect_flag`` and ``cap_valid`` port flops run on the always-on
branch. The root gate is also open while ``rst_n`` is asserted, so every
datapath register takes its reset value on a clock edge as well as through its
asynchronous reset. The datapath synchronizer can power up low, and then its
reset output never falls, which a two-state simulator would not treat as a
reset. Cycle numbers below count ``clk`` edges, and "strobe" means a bit
strobe from the NCO.

Number formats
~~~~~~~~~~~~~~

All values are two's complement unless marked unsigned. An LSB is one step of
``sample_in``.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Unit or format
     - Notes
   * - sample index
     - 16
     - samples, unsigned, wraps
     - 0 for the first sample after reset or enable
   * - baseline
     - 12 (accumulator 16)
     - 1/16 LSB (accumulator 1/256 LSB)
     - reset 0, saturating
   * - gain
     - 12 (accumulator 16)
     - unsigned Q2.10 (accumulator Q2.14)
     - reset 1.0, saturating at 0 and full scale
   * - gain output, equalizer output, interpolator output
     - 10
     - 1/2 LSB
     - rounded and saturated
   * - tap value
     - 12 (accumulator 16)
     - Q1.10, the accumulator's 12 MSBs
     - saturating, ``TAP_i`` reads the 12-bit value sign-extended
   * - mu
     - 8
     - unsigned, 1/256 sample
     - 0 when the NCO value is negative
   * - NCO value, nominal step, frequency integrator
     - 24
     - samples, Q2.22
     - nominal step 0x471C72 (10/9), NCO reset 1.0, frequency reset 0, NCO
       value and frequency wrap
   * - slicer error
     - 11
     - 1/2 LSB
     - interpolated sample minus 80 times the decision
   * - phase error
     - 12
     - 1/2 LSB
     - Mueller-Muller, see below
   * - predictor coefficients
     - 8
     - Q1.6
     - ``PRED_1``, ``PRED_2``
   * - branch metric
     - 8
     - unsigned
     - at most 240
   * - state metric
     - 12
     - unsigned, wraps
     - reset 0

The equalized PR4 levels are 0 and +-80 (half LSB), so an input with levels
0 and +-40 LSB needs unit gain. The slicer decides +1 at 40 and above, -1 at
-40 and below, and 0 between.

Every shift by a ``LOOP_SHIFT`` field rounds toward zero, so an update has no
bias. For the gain, baseline and taps this is a dead zone: an error smaller
than 2 to the power of the shift moves nothing.

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``sample_in`` pin
     - input register
     - 1
   * - input register (sample i)
     - delay output register (sample i)
     - D + 2
   * - delay output register
     - gain output register
     - 3
   * - gain output register (tap 0)
     - equalizer output register
     - 4
   * - equalizer output register
     - interpolator input register (tap 0)
     - 1
   * - interpolator input register
     - interpolator output register
     - 3
   * - interpolator output register
     - slicer error and phase error registers
     - 1
   * - interpolator input register
     - mu register (NCO)
     - 6
   * - interpolator output register
     - gain and baseline registers updated
     - 3
   * - interpolator output register
     - tap registers updated
     - 3
   * - interpolator output register (sample j + 36)
     - ``det_bit`` (bit j)
     - 7
   * - input register
     - window FIFO entry of a defect decided on that sample
     - 4

The interpolator uses the equalizer outputs x(-1) to x(2) in its input
register, and mu places the bit instant between x(0) and x(1). The LMS delay is
fixed in cycles rather than strobes. The error of the sample in the
interpolator output register in cycle c changes the taps from cycle c + 3. The
timing loop of 6 cycles leaves two cycles of the allowed 8 unused. The integral
path of the loop filter registers its step once more before it reaches the
frequency integrator, so a phase error changes the NCO step one cycle after it
changes the phase.

Equalizer
~~~~~~~~~

The output is the sum of ``tap_i`` times the gain output delayed by i samples,
rounded to half an LSB and saturated to 10 bits. The main tap
(``EQ_TAPS/2 - 1``) is the constant 1.0 rather than a register, because the
gain loop already sets the amplitude and two loops on one degree of freedom
drift against each other. Its ``TAP_i`` always reads 0x400.

Each product of an adapted tap is a radix-4 Booth product (five partial
products of the tap value), and every partial product is cut below bit 6 of
the 22-bit product, that is below 1/16 of the output's half LSB, before it is
added. The products are registered as 16 bits. The sum adds back one unit of
bit 6 for each adapted tap whose value is not 0, which is the mean of what the
cut drops, together with the rounding half. A tap at 0 has an exact product,
and counting it would offset every sample by one half LSB while the taps
are at their reset values (``EQ_TAPS`` 11 and 14). The count of such taps is
registered from the accumulators, so it follows them one cycle late. Over
all operand values one cut product lies between -0.104 and +0.063 half LSB
from the exact one (standard deviation 0.035), so
with 8 taps the seven adapted products move the sum by -0.73 to +0.44 half LSB
at worst and by 0.09 half LSB (one standard deviation) in practice, against a
rounding step of 1.

 Every other accumulator takes

``acc_i -= sign(e) * sign(x) * (|e| >> LMS_SHIFT)``

once per strobe outside a window, where e is the slicer error and x is the
gain output that stood at tap i when the error's sample was formed. That is
the sample that served as x(0) in the interpolator, or x(1) when mu is 128 or
more. The error is registered once for each group of four taps.

The taps are also held on a preamble tone. On a single frequency the taps
can shift the phase of the tone as well as the timing loop can, so sign-data
LMS wanders off to taps that suit only the tone, and the data that follows is
then read with a large slicer error. No error updates the taps while the
track is acquiring (Phase detector on a tone), from the enable until the
tone is held at the correct phase, so they keep their reset values through
the pull-in. After that, a 1100 tone makes every
decision the negative of the one two bits before, at either sampling phase
(+, +, -, - or 0, +, 0, -). The slicer counts the bits in a row that follow
this rule, and an error does not update the taps when the 15 bits before it
all followed it. Random data gives such a run with a probability of about 2
to the power of -15 per bit. A run of zero decisions counts as well, which
does no harm. The run alone cannot hold the taps during the pull-in, because
a sample near the slicer's threshold then flickers between 0 and +-1 and
breaks it, and taps that adapt in those gaps suit only the tone. A tone
that starts after acquiring is cleared updates the taps in its first 15
bits, as data does. Only a tone clears acquiring, so on data read without a
preamble after an enable the taps keep their reset values.

Interpolator
~~~~~~~~~~~~

The interpolator is a Catmull-Rom cubic in Farrow form. Its sub-filters give
twice the polynomial coefficients, which need only shifts and adds:

* ``2 c0 = 2 x(0)``
* ``2 c1 = x(1) - x(-1)``
* ``2 c2 = 2 x(-1) - 5 x(0) + 4 x(1) - x(2)``
* ``2 c3 = x(2) - x(-1) + 3 (x(0) - x(1))``

The powers of mu are formed ahead of the coefficients, so that no stage
holds more than one multiply. The input register also takes
``m2 = (mu^2 + 32) >> 6``, the sub-filter stage forms
``m3 = (m2 mu + 128) >> 8`` (both Q0.10), and the next stage registers the
three products. Each is a radix-4 Booth product with mu, m2 or m3 as the
recoded operand, and every partial product is cut before it is added: below
bit 6 for ``p1 = 2c1 mu`` and below bit 7 for ``p2 = 2c2 m2`` and
``p3 = 2c3 m3``. The output stage sums

``y = (2c0 * 1024 + p1 * 4 + p2 + p3 + 1570) >> 11``

and saturates it to 10 bits. The constant is the rounding half (1024) plus the
mean of the cut bits (62 for p1, scaled by 4, and 149 each for p2 and p3).
Over all operand values the result lies between -0.49 and +0.27 half LSB from
the sum of exact products, with a standard deviation of 0.09 half LSB. The window bit of the interpolated sample is the
OR of the window bits of its four inputs, and the equalizer output carries the
OR over all of its taps.

Timing recovery
~~~~~~~~~~~~~~~

The NCO value n is the distance from the current sample to the next bit
instant. A strobe is given in every cycle where n < 1, with mu from the
fraction of n. Each cycle

``n = n - 1 + (strobe ? step + f : 0) + p``

where f is the frequency integrator and p the proportional term of the
previous error. The phase error of strobe k is

``t_k = y_k d_(k-1) - y_(k-1) d_k``

with y the interpolated sample and d the slicer decision, except on a tone
(below). With
``t' = t_k * 4096`` in Q2.22, ``p = t' >> KP_SHIFT`` and
``f += t' >> KI_SHIFT``. Both are 0 or held when either sample carried the
window bit. A reseed loads f and never n.

p is added in one cycle only, the one after the loop filter registers it,
and is 0 in every other cycle. At each edge the interpolator input register
takes the newest equalizer output together with the strobe and mu of the NCO
value that stood before that edge. The NCO leaves reset with the rest of the
datapath, so it holds 1.0 until the edge at which the track's input register
takes sample 0, and its first update is at that edge. With the other loops
held, every strobe, its mu and its interpolated sample, and so ``FREQUENCY``,
then follow from the samples alone.

Phase detector on a tone
~~~~~~~~~~~~~~~~~~~~~~~~

On a 1100 preamble tone the three-level slicer gives the timing loop two
stable phases. Write the equalized tone as ``y_k = A sin(k pi/2 + theta)``
with A = 113 half LSB at unit gain. At the correct phase (theta = pi/4) the
samples read +80, +80, -80, -80 and every decision is +-1. Half a bit later
(theta = pi/2) they read +113, 0, -113, 0, the samples near 0 are decided as
0, and each error becomes ``-A sin(delta)`` for a phase delta away from that
point, which pulls the loop back to it. Release 1.2 follows this rule alone,
and a track can hold the tone there (runs/acquisition_after_reset.rst).

The phase detector therefore takes the sign of the sample as its decision
while a tone is being acquired:

``t_k = y_k s_(k-1) - y_(k-1) s_k``, with ``s = +1`` for ``y >= 0`` and
``s = -1`` below.

The sign rule applies in a strobe when all of the following hold, and the
slicer decisions apply in every other strobe:

* The track is acquiring. Acquiring is set by reset and by every enable, and
  cleared for good once 127 bits in a row have followed the tone rule with no
  zero decision, which only a tone held at the correct phase gives.
* The tone is running. It is on at strobe k when the 15 bits before k all
  followed the tone rule (the same run that holds the taps, see Equalizer),
  or when it was on at strobe k - 1 and the slicer decision or the sample
  sign of bit k - 1 is the negative of that of bit k - 3.
* At least one of ``d_k`` and ``d_(k-1)`` is not 0.

The slicer error, the gain loop and the taps keep the slicer decisions. The
baseline loop takes the interpolated sample itself as its error while the
track is acquiring, and the slicer error once acquiring is cleared. On a tone
held off its correct phase the samples near 0 are decided as 0, so their
slicer error reads as an offset. A baseline driven by it moves away from the
input's offset, and the signs on which the rule works are then biased enough
to hold that phase. A PR4 signal has no DC, so the mean of its samples is
the offset alone at any sampling phase, on the tone (where any four samples
in a row sum to 0) and on data. The gain loop needs no such change, because
at the correct phase an offset adds equal and opposite amounts to its
updates on the positive and negative samples.

With sign decisions the error on the tone is ``A (cos(theta) - sin(theta))``
for every k while theta lies between 0 and pi/2, and the pattern repeats for
each quarter period. Its only zero is the correct phase, and at the half-bit
point the error jumps from -A to +A, so that point repels the loop. Where all
four samples lie at 40 or more (theta between 20.7 and 69.3 degrees for A =
113) the two rules give the same error. Near the edges of that range a
sample flickers between 0 and +-1 and breaks the tone rule for the slicer's
decisions, while the signs still alternate, so the rule is held on by the
signs. Without that, the slicer's rule took over for 15 bits at each flicker
and pulled back toward the half-bit point, which cost pull-in range at a low
read level.

The rule must end once the tone is acquired, because data can look like a
tone. Data of 1000 repeated reads +80, 0, -80, 0 at the correct phase, the
same decisions and the same sine as the tone half a bit off, so a rule that
stayed on would push the loop half a bit away during such data. The count of
127 bits without a zero decision cannot be reached on the tone half a bit
off, where every other decision is 0, nor on that data. It is reached about
127 bits after the loop holds the tone at the correct phase, well inside a
2,400-bit preamble. Two strobes with zero decisions keep the slicer's rule,
so a dropout or an erased gap, which reads as a run of zero decisions, moves
nothing. A window holds the loop under either rule.

The acquisition follows from the reset loop settings (``KP_SHIFT`` 2,
``KI_SHIFT`` 10). The sign rule starts at the 16th bit of the tone. At the
half-bit point the error is at least ``A (sin - cos)`` of 69.3 degrees, that is
66, so p moves the phase by at least 66/4096 of a sample for each strobe, and
the 0.256 samples (20.7 degrees of the tone) to the edge of the slicer's
range take at most 16 strobes. From there both rules pull to the correct
phase with a time constant of about 18 strobes. A tone that starts at the
half-bit point is therefore held within 1/16 bit of the correct phase after
about 60 strobes (67 cycles) when the frequency matches. A frequency offset
takes longer, because the frequency integrator must reach it first. The
figures measured on the reference model over tone phases and offsets are in
runs/eco_acquisition.rst.

With the reset settings and 1 LSB rms of noise, acquisition holds at read
levels (the PR4 levels of +-1) from 25 to 60 LSB with DC offsets of up to
+-6 LSB, at speeds of -0.12% to +1.0%, at ``EQ_TAPS`` 8, 11 and 14. The tone
is held at the correct phase, the taps stay at their reset values through the
pull-in and are held late in the tone, and the data that follows is detected
without error from its first bit. ``BASELINE`` in the last 230 cycles before
the tone's last sample reaches the loops lies within 0.6 LSB of the offset.
Earlier in the tone the baseline loop is still settling, and no figure is
given there. The runs that measured these figures, 32,000 tones at the ports
of ``rdc_track`` and 9,888 runs of the cluster's acquisition test at the
three tap counts, are in runs/acquisition_mend.rst. In them ``BASELINE`` read
within 0.44 LSB of the offset in the last 230 cycles, and offsets of +-8 LSB,
run at 30 and 41 LSB and +0.12% only, gave the same results.

The gain loop is the slowest to settle. On the tone the taps are at or near
their reset values (within 15 of 0 beside a main tap of 1,024 in those runs),
so late in the tone ``GAIN`` is the gain for the tone through the main tap. On
data the taps adapt to the channel and ``GAIN`` moves with them. In the same
runs ``GAIN`` in the last 400 cycles of the tone read 0.86 to 0.97 of its
value on data, lowest at 25 LSB.

The rule adds ten registers to the timing loop (acquiring, the 7-bit count,
the tone flag and the sign of the sample two bits back), and the baseline
error adds eleven. Neither adds a cycle: the phase error and baseline error
registers follow the interpolator output register by one cycle, and the
timing loop keeps its 6 cycles. There is no new setting. Holding the taps
while acquiring adds one gate to the tone flag that the equalizer takes, and
the count of taps that are not 0 adds five registers to the equalizer, off
both loops.

Detector
~~~~~~~~

The state is the last four bits, the newest in bit 0, with 1 for a positive
NRZ level. For a branch with bits ``b(k-4)`` to ``b(k)`` the target
differences are ``d0 = b(k) - b(k-2)``, ``d1 = b(k-1) - b(k-3)`` and
``d2 = b(k-2) - b(k-4)``. The whitened sample, in eighths of an LSB, is

``W = 4 z(k) - (P1 z(k-1) + P2 z(k-2)) >> 4``

with z the interpolated sample and ``P1``, ``P2`` the raw register values.
For each (d1, d2) the predictor part of the target is added and the result
is taken to whole LSB and saturated to 8 bits,

``u = sat8((W + 5 P1 d1 + 5 P2 d2) >> 3)``

and the branch metric is ``min(|u - 40 d0|, 31)^2 >> 2``, at most 240. It is
0 for a sample that carried the window bit, so the best path before a window
survives it. Only 21 distinct metrics exist, and the 32 branches select among
them. The ACS picks the smaller candidate by the sign of the 12-bit difference
(the lower predecessor on a tie). The metric spread stays below
4 x 240 + 240, well inside the 2,048 that modulo comparison allows.

Survivors hold 30 bits behind the four state bits. The search for the state
with the smallest metric takes two strobes, and it carries the oldest survivor
bit of each candidate along with its metric. The bit that leaves at a strobe
is therefore the oldest bit of the best path two strobes earlier, which is the
bit 32 strobes behind the state bits. The search is a tournament of
pairwise compares by the sign of the 12-bit difference: states 4q and 4q+1,
then 4q+2 and 4q+3, then the two winners, and the same again over the four
quarters. At every compare the lower-numbered candidate wins a tie. Note that a state index found two
strobes ago must not be used to read the current survivors, because the
survivors have moved on since and that index then names a different path. A
long run of zeros in one interleave of PR4 keeps two paths apart for more than
30 strobes, and a stale index then picks the worse one.

A bit is erased when the interpolated sample that it was decided from carried
the window bit, and otherwise only among the 36 bits that leave the survivors
first after reset or enable. The registers from the delay output to the
interpolator reset with the window bit clear, so the 6 bits that follow those
36 (bits 37 to 42), which are decided from that reset state, are not erased.
The count is 6 for every ``EQ_TAPS`` from 8 to 14. The window bit of an
interpolated sample is the OR over its four inputs, each of which carries the
OR over the equalizer's taps, so it reaches ``EQ_TAPS/2 + 1`` samples to each
side of the bit's own sample s (the last sample taken at or before the bit
instant). With 8 taps a bit is erased exactly when one of the samples s - 5 to
s + 5 lies in a window, so an erasure run covers its window and 5 samples on
each side.

Verification should allow one more sample for the phase error of the timing
loop. A bit may be erased only if its sample lies within 6 samples before a
window or within 6 samples after its end. A bit whose sample lies inside a
window, or within 4 samples of either edge, is always erased.

Bits after a window or after a reseed are not erased. Every state leaves a
window with the same metric, so the first bits after it are decided from the
samples that follow, as after reset. The reseed lands only after the last
in-window error has drained, and it moves the loops by no more than they drift
between two snapshots. In simulation at offsets of +0.3% to +1%, with dropouts
of up to 1,500 samples, asperities and held windows, neither case gave a
detection error.

Defects and windows
~~~~~~~~~~~~~~~~~~~

``|x|`` of -128 is 128. The dropout envelope of sample i is the largest
``|x|`` of samples i - 3 to i. Every sample of an asperity, every sample of a
dropout from the one that completes the count, and every cycle with
``xtrack_hold`` registered gives a window. The detectors start with sample 0,
and the envelopes of samples 0 to 2 take only the samples taken, so after an
enable the first dropout completes at sample N - 1. For an asperity or a held
cycle with index i it is ``[i - L, i + T]``. For the sample that completes a dropout run
that began at f it is ``[f - L, i + T]``. The window bit is decided at the
delay output for the sample index ``i - D - 2``, where i is the index in the
input register, and the FIFO head is removed in the cycle that the output
reaches its end. ``DEFECTS`` counts the first sample of each asperity run and
each completed dropout, saturating at 0xFFFF. A defect is counted at edge
e + 3 for a sample taken at edge e, one edge before ``defect_flag`` shows it.

Look-ahead delay
~~~~~~~~~~~~~~~~

Sample 4k + j goes to byte j of word k. The word is written to address
``(k mod 256)`` in the cycle after its last sample, which is phase 0 of the
index. On phase 2 the word at address ``(index / 4 + 1 - (D + 1) / 4) mod 256``
is read. Every output sample is taken from that word and the one read four
cycles before. The output is 0 with the window bit set until the sample with
index 0 reaches the output, and ``STATUS[1]`` is set from then on.

Snapshots
~~~~~~~~~

A snapshot is the 256-bit image below, split into four words. Snapshot n of
the ring is at addresses 4n to 4n + 3, word 0 first. The words are written in
four cycles that follow the strobe that completes the count, each with the
loop state of its own cycle.

.. list-table:: Snapshot image
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - gain, Q2.10
   * - 23:12
     - baseline, 1/16 LSB
   * - 47:24
     - frequency integrator
   * - 48 + 14 i + 13 : 48 + 14 i
     - accumulator bits 15:2 of tap i, for i from 0 to ``EQ_TAPS`` - 1
   * - 255 : 48 + 14 ``EQ_TAPS``
     - 0

.. list-table:: Snapshot words
   :header-rows: 1

   * - Word
     - Bits
     - ``EQ_TAPS`` 8
     - ``EQ_TAPS`` 10
     - ``EQ_TAPS`` 12
     - ``EQ_TAPS`` 14
   * - 0
     - 63:0
     - gain, baseline, frequency, tap 0, tap 1 [1:0]
     - same
     - same
     - same
   * - 1
     - 127:64
     - tap 1 [13:2], taps 2 to 4, tap 5 [9:0]
     - same
     - same
     - same
   * - 2
     - 191:128
     - tap 5 [13:10], taps 6 and 7, zero from bit 160
     - tap 5 [13:10], taps 6 to 9, zero from bit 188
     - tap 5 [13:10], taps 6 to 9, tap 10 [3:0]
     - same as 12
   * - 3
     - 255:192
     - 0
     - 0
     - tap 10 [13:4], tap 11, zero from bit 216
     - tap 10 [13:4], taps 11 to 13, zero from bit 244

A freeze is the first cycle in which the delay output carries the window bit,
and the loops are released ``EQ_TAPS`` + 20 cycles after the delay output
leaves the window, which covers the longest path from the delay output to a
loop register. Between freeze and release no strobe is counted towards S. A
snapshot started just before a freeze is written in its first cycles and is the
first that the freeze drops, unless K is 0. At the release the newest valid
snapshot, if any, is read in four cycles and loaded into the loops together two
cycles after the last read: gain and baseline accumulators get the stored value
with four zero fraction bits, the taps get the stored 14 bits with two zero
bits, the main tap keeps 1.0, and the frequency integrator gets all 24 bits.

Capture words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``CAP_SOURCE``
     - ``cap_data``
     - ``cap_valid``
   * - 0
     - [31:16] sample index, [7:0] sample, both of the input register
     - every cycle from sample 0 on
   * - 1
     - [16] window bit, [9:0] equalizer output
     - every cycle from sample 0 on
   * - 2
     - [31:16] erasure marks, [15:0] detected bits, the oldest in bit 15
     - every 16 detected bits
   * - 3
     - [31:20] gain, [19:8] baseline, [7:0] frequency integrator [17:10]
     - at each snapshot

Register defaults
~~~~~~~~~~~~~~~~~

Values written outside a field's range are clamped: D to 7 to 1,024, N to at
least 4 and S to at least 16. ``DELAY`` reads back the clamped value, and the
datapath copies it only while the track is disabled.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Fields
   * - ``DELAY``
     - 0x0000_0200
     - D 512
   * - ``WINDOW``
     - 0x0010_0060
     - L 96, T 16
   * - ``ASPERITY``
     - 0x0000_006E
     - threshold 110
   * - ``DROPOUT``
     - 0x0010_000C
     - threshold 12, N 16
   * - ``SNAPSHOT``
     - 0x0002_0040
     - S 64, K 2
   * - ``LOOP_SHIFT``
     - 0x000A_2222
     - gain 2, baseline 2, LMS 2, Kp 2, Ki 10
   * - ``PREDICTOR``
     - 0x0000_0000
     - ``PRED_1`` 0, ``PRED_2`` 0
   * - ``CAP_SOURCE``
     - 0x0000_0000
     - samples
