The bridge's held response across a core reset
==============================================

A one-line change of ``rtl/top/apb_bridge.sv``, line 156, passed every
test in CI at commit ``238468e``::

    old: if (finish & request_clk & ~dropped) begin
    new: if (finish & request_clk | ~dropped) begin

The line loads ``held_rdata`` and ``held_error``, the response that the
``pclk`` half takes when the synchronized acknowledge arrives. With the
change they follow ``rsp_rdata`` and ``rsp_error`` in every ``clk`` cycle
in which no request was dropped. ``reg_bus`` changes those registers only
when it answers, and no new command goes out before the ``pclk`` half has
taken the response. So in normal traffic the change shows nothing. It shows
only when ``rst_n`` clears ``rsp_rdata`` and ``rsp_error`` after the
acknowledge has reached the first flop of its ``pclk`` synchronizer, since
from then on the access still ends without ``apb_pslverr`` (top
specification, reset of one domain alone). A read then returns 0 in place of
the value that the core read. The window is about two ``pclk`` cycles wide,
less the ``clk`` edge that must come before the response edge.

The resets run asserted ``rst_n`` once in each ``pclk`` cycle of a transfer,
at one point of the cycle. The reads among those points missed the window at
both of the run's ``pclk`` phases, and the acquisition run repeats the same
points. The RTL, the draw and the sign-off configuration were not changed.

The test
--------

The resets run (``+test=resets`` and the acquisition run, which starts with
the same flow) now sweeps ``rst_n`` over the end of a read
(``test_resets`` in ``tb/rdc_cluster_tb.sv``). A clean read of
``RESYNC_LENGTH`` gives the ``pclk`` edge that registers ``apb_pready``. Sixty
reads follow, each after a write of a new value, with ``rst_n`` falling from
five ``pclk`` cycles before that edge to past it, in steps of 1.7 ns:

* a read that ends with ``apb_pslverr`` must return 0, within four ``pclk``
  cycles of ``rst_n``;
* a read that ends without it must return the value written before it;
* at least one read must be answered without ``apb_pslverr`` after
  ``rst_n`` fell, or the sweep has not reached the window, and the run fails.

The resets run's tape is 34,000 cycles long (26,000 before), for the sweep's
5,800 cycles.

Runs
----

Verilator builds of the cluster bench at commit ``1839ce8`` (the bench's
flags, in a scratch folder), on the RTL of ``238468e`` and on a copy with the
line changed:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``238468e``
     - With the changed line
   * - ``+test=resets +seed=5``
     - BENCH PASS; 36 of 60 reads ended with ``apb_pslverr``, 23 returned
       their data after ``rst_n`` fell
     - BENCH FAIL, 20 errors; 3 reads were still answered across the reset
   * - ``+test=resets +seed=11``
     - BENCH PASS; 47 aborted, 13 answered across the reset
     - BENCH FAIL, 14 errors: 13 reads and the sweep's own check
   * - ``+test=acquisition +seed=57 ...``
     - BENCH PASS; 36 aborted, 23 answered across the reset
     - BENCH FAIL, 20 errors

The first error of the changed copy at seed 5::

    ERROR 134199.0 ns: read with rst_n 121.61 ns into it returned 00000000 without pslverr, the value before reset was 00000634

The three reads at seed 5 that the changed copy still answered correctly
had ``rst_n`` fall less than one ``clk`` period before the response edge, so
no ``clk`` edge cleared the held response in between. With the bench of
``238468e``, the changed copy passed the resets runs at seeds 5 and 11 and
the acquisition run, as the RTL of ``238468e`` did.

``signoff run signoff/rdc_cluster_14.toml --only
design,bench,coverage,mutants -j 4`` at commit ``1839ce8``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14
   * - bench
     - 16 of 16, 148 s; the twelve runs 10.6 s together
   * - coverage
     - 3 of 3, lines 99.766%, branches 99.022%
   * - mutants, all
     - 27 of 30 caught, 4 proved equivalent, 3 set aside
   * - mutants, control
     - 20 of 20 caught, 1 proved equivalent

The sign-off command draws its own mutants, and this change is not among
them, so the scratch copy above is what shows that the bench now catches it.
The survivors of the draw are still 7, 18 and 23, whose reasons are in
``mutants_fourth.rst`` and ``mutants_fifth.rst``.

``make signoff-14`` at commit ``534b9db`` in a new work folder rebuilt
both levels from the sources with S15's and C13's settings and ran the whole
sign-off on the new bench:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - rdc_track_14
     - SIGNOFF PASS, 31 checks; setup +0.147 ns, hold +0.064 ns, 57.741 mW;
       bench 15 of 15, gatesim 24 of 24
   * - rdc_cluster_14
     - SIGNOFF PASS, 32 checks; setup +0.337 ns, hold +0.092 ns, 244.52 mW;
       bench 16 of 16, gatesim 24 of 24, mutants 27 of 30 and 20 of 20

The figures are those of S15 and C13, and the ``rebuilt`` check found the
routed pictures and the RC fits equal to the committed copies. The project's
own checks (``r14-checks``) and the release bars were not run again.
