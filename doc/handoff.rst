Hand-off
========

Chip integration gets each level as a hardened block, together with the
technology set-up that built it. ``make handoff`` collects them in
``build/handoff/``. It ships release 1.4, from its work folder
``build/r14/build``, and only once both of its sign-off runs
(``build/r14/build/signoff/LEVEL.log``) end in SIGNOFF PASS; ``make signoff``
runs it after every other part, so the hand-off always comes from the
databases that were signed off. The set-up folder holds release 1.4's cell
lists and margins, the RC input that each level's flow estimated on
(``rc_estimate_LEVEL.tcl``), the fit measured on each routed level and the
correlation report of the input, and release 1.4's margin table. Release 1.3
(the ECO's layout) was the hand-off before it, made by the release make of
commit ``81249b5``; it builds only at commit ``96c0335``. The release make
of commit ``5fc2c0a`` (``doc/release_1_4.rst``) wrote the hand-off of
release 1.4 from S14 and C12, the layout before the taps' hold through
acquisition, and the release make of commit ``3fa7312`` wrote it from S15 and
C13.

Views of each level
-------------------

``build/handoff/rdc_track/`` and ``build/handoff/rdc_cluster/`` hold the
following, with ``LEVEL`` for the level's name:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - layout with the SRAMs (and, at the top, the tracks) merged in
     - ``scripts/write_gds.sh``
   * - ``LEVEL.lef``
     - abstract, occupied layers bloated
     - ``write_abstract_lef`` in ``flow/scripts/write_views.tcl``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model on the extracted parasitics, one corner a session, with
       the input constraints measured on the level's own derated paths
     - ``write_timing_model`` in ``flow/scripts/write_views.tcl``, the
       constraints and clock tree paths written again by the same script
   * - ``LEVEL.v``
     - netlist without supply pins
     - ``flow/scripts/finish.tcl``
   * - ``LEVEL_pwr.v``
     - netlist with ``VDD`` and ``VSS`` on every cell
     - ``flow/scripts/write_power_netlist.tcl``
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX parasitics at sign-off's corner RC (``*C_UNIT`` 1.12, 1.0 and
       0.88 pF)
     - ``read_corner_spef`` in ``flow/scripts/corner_rc.tcl``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as signed off
     - ``flow/sdc/``

The SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places port budgets at the registers' mean
clock arrival. A tool without those procedures needs the budgets rewritten against
the clock at the port.

Technology set-up
-----------------

``build/handoff/setup/`` holds the cell lists and margins of
``scripts/tech_setup.tcl`` as release 1.4's work folder wrote them
(``dont_use_synth.txt``, ``dont_use_repair.txt``, ``cts_buffers.txt``,
``hold_cells.txt``, ``fill_cells.txt``, ``clock_gates.txt``,
``margins.tcl``), the RC input that each level's flow estimated on
(``rc_estimate_rdc_track.tcl``, ``rc_estimate_rdc_cluster.tcl``) with its
correlation report (``correlation_LEVEL_rc_estimate_RUN.rpt`` and the
verdicts of both in ``rc_correlation.txt``), the fit measured on each routed
level (``rc_fit_rdc_track.tcl``, ``rc_fit_rdc_cluster.tcl``), and the margin
table of this build (``stage_drift.txt``, ``margin_table.rst`` and the
verdicts in ``margin_table.txt``). A report is handed off whether its check
passes or not. The committed copies of the measured fits and the table are
compared with these by sign-off, and ``doc/margins.rst`` explains the table.

Release 1.4's flow estimates every stage on the RC input, scaled to
sign-off's corner RC (``flow/scripts/corner_rc.tcl``). The correlation
targets are still missed (``signoff/pending``).
