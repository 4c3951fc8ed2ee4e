Mutants of the held-tone sign rule
==================================

The function run of release 1.4's top at commit ``e3dae03`` left two
survivors that had no reason on record: control mutant 99, which stops
``older_sign`` of ``u_track0.u_timing`` from updating, and mutant 7, which
removes the reset of ``u_track3.u_gain.hold_2``. The RTL, the draw and the
sign-off configuration were not changed.

Mutant 99
---------

``older_sign`` keeps the sign of the sample two bits back, which lets the
phase detector's sign rule stay on through a bit that breaks the slicer's tone
rule while the signs still alternate (track specification, phase detector on
a tone). With the mutant the rule stays on only when that bit's sample is
negative. The timing loop check of the capture run compared ``FREQUENCY``
with the model on tape data only, and its tone ended before any bit broke the
slicer's rule, so the sign half of the rule was never used.

The check now starts with a tone on every track, from 40 cycles after the
enable while the tracks still acquire, at +0.2% and a peak of 29 LSB, with
each track at its own phase. At the correct phase its samples sit 1 LSB above
the slicer's threshold, so rounding and the loop's jitter break the slicer's
tone rule often. ``FREQUENCY`` is read after the tone as a fifth segment, and
the model must count at least one bit where the signs alone kept the rule on.
It counts 96, 99, 101 and 97 on tracks 0 to 3. The tone runs while the
capture of the sample index is read back, so the run's simulated length is
unchanged (627,663 cycles).

A placement of the same tone after the capture read-back found no such bit on
tracks 0 and 3, because 127 tone bits had already ended acquisition there
about 300 edges after the enable. The level that follows the tone must be a
constant above the dropout threshold: with the tone's last sample held, a
dropout window held the loop, which the model does not follow, and
``FREQUENCY`` differed on every track.

A scratch copy of the RTL with ``older_sign`` never updated (in all four
tracks) fails the capture run::

    ERROR 773637.3 ns: track 0 FREQUENCY 00000194 after segment 0, the edge tone (715 strobes), model fffffb84
    ERROR 773637.3 ns: track 1 FREQUENCY fffff59c after segment 0, the edge tone (716 strobes), model fffff2d0

Mutant 7
--------

No input sequence in the functional mode shows it, for the reason given for
top 7 in ``mutants_fourth.rst``. ``hold_2`` copies ``hold_1``, which is reset
with the rest of the datapath. The datapath reset is released only through
its synchronizer, two edges after the enable or after ``rst_n``, and the root
gate passes both edges, so ``hold_2`` holds 0 when the reset ends. Only with
``test_mode`` raised while a disabled track's clock is stopped would the reset
be released with no edge, and ``test_mode`` is 0 in the functional mode.

Results
-------

``signoff run signoff/rdc_cluster_14.toml --only design,bench,coverage,mutants
-j 4`` at commit ``3d8e4fb``: all four checks pass. Mutant 99 is caught by the
capture run with the same first line as the scratch copy::

    ERROR 773637.3 ns: track 0 FREQUENCY 00000194 after segment 0, the edge tone (715 strobes), model fffffb84

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16, 114 s, the twelve runs 12.1 s together (capture run 4.8 s)
   * - coverage
     - 3 of 3, 158 s
   * - mutants, all
     - 27 of 30 caught (was 27), 4 proved equivalent, 3 set aside
   * - mutants, control
     - 20 of 20 caught (was 19), 1 proved equivalent

The survivors left are 7 (above), 18 and 23, whose reasons are in
``mutants_fourth.rst``.

Not run: ``gatesim``, ``lock`` and the layout checks.
