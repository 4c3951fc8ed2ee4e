Hand-off
========

Chip integration gets each level as a hardened block, together with the
technology set-up that built it. ``make handoff`` collects them in
``build/handoff/`` from the build in ``build/``. ``make signoff`` runs it after
both levels are built, so the hand-off always comes from the databases that
were signed off. From release 1.3 the hand-off carries the ECO's layout,
which is the one that ships: it reuses what the ECO's views targets
(``eco-views-track``, ``eco-views-cluster``, in ``build/eco/build/``) wrote,
and adds only the netlist with supply pins. The set-up folder still comes
from release 1.2's build, whose flow the ECO reuses unchanged.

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
``scripts/tech_setup.tcl`` (``dont_use_synth.txt``, ``dont_use_repair.txt``,
``cts_buffers.txt``, ``hold_cells.txt``, ``fill_cells.txt``,
``clock_gates.txt``, ``margins.tcl``), the RC fit of each level of this
build (``rc_fit_rdc_track.tcl``, ``rc_fit_rdc_cluster.tcl``) with its
correlation report (``correlation_rdc_track_rc_fit_rdc_track.rpt``,
``correlation_rdc_cluster_rc_fit_rdc_cluster.rpt`` and the verdicts of both
in ``rc_correlation.txt``), and the margin table of this build
(``stage_drift.txt``, ``margin_table.rst`` and the verdicts in
``margin_table.txt``). A report is handed off whether its check passes or
not. The committed copies of the fits and the table are compared with these
by sign-off, and ``doc/margins.rst`` explains the table.

The fits are not used by the flow. Both levels were built and closed on the
platform's per-layer values scaled to sign-off's corner RC
(``flow/scripts/corner_rc.tcl``). The fits miss the correlation targets
(``signoff/pending``).
