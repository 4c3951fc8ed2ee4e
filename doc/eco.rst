Release 1.3 functional ECO
==========================

Release 1.3 changes one rule of the track's timing loop on the released
layout of release 1.2. On the 1100 preamble tone the loop could settle half a
bit off, where the three-level slicer decides every other sample as 0 and the
Mueller-Muller error pulls the phase back to that point. A track that held the
tone there started its data half a bit late with its gain about 20% low, and
in the error burst that followed it could align on a false sync or fail to
recover (runs/acquisition_after_reset.rst, design review W8). In release 1.3
the phase detector takes the sign of each sample as its decision while a tone
is being acquired, which leaves the half-bit point no restoring force. The
rule and its figures are in the track specification, under Phase detector on
a tone. The first form of the rule, sign decisions whenever a tone was
running, failed the design review of the change on data of 1000 repeated and
on pull-in range (design review E1 and E2), so the rule now ends once the
tone is held and keeps going through a flicker at the slicer edge.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.2
   * - Track RTL
     - ``timing_recovery``: the phase detector's decisions come from the sample
       signs while acquiring on a tone. Ten registers are added (synthesis
       merges one of them with an equal register of the detector). No port
       or setting is added.
   * - Reference model
     - ``timing_loop_model`` follows the same rule, bit for bit.
   * - Track netlist and layout
     - the next-state cone of the phase error register, by the ECO stages
       below
   * - Top RTL and netlist
     - unchanged
   * - Top layout
     - unchanged; signed off again against the ECO's track views, and its GDS
       merged again with the ECO's track GDS
   * - Ports, pins, pin order, outline, power grid
     - unchanged at both levels
   * - Clock tree
     - unchanged at the top. In the track the nine added registers hang on
       existing leaf nets of their clock with room under the fanout limit of
       8, and no clock buffer is added or moved.
   * - Scan
     - the added registers are scan flops, stitched into one chain after a
       register of the timing loop, which grows by nine

The sync search at the top keeps its single pattern. The false syncs and the
loops that did not recover were both met only inside the burst that follows a
half-bit lock, and a track that held the tone at the correct phase showed no
burst in the 569 runs of the release 1.2 probe. With the rule no track holds
the tone half a bit off, so no burst follows the tone, and a second pattern
one frame later would only add latency to every acquisition and change the
top's netlist. The probe's whole sweep on the patched design checks this
(runs/eco_acquisition.rst).

Sources
-------

eco/acquisition.patch holds the RTL, model and testbench changes. make
applied it (``patch -p1``) to a copy in build/eco/src, which the ECO's
synthesis, its sign-off configurations and its checks read. rtl/ and tb/ now
hold the patch and release 1.4's mends, so the ECO's rules (``eco/eco.mk``,
``eco/scripts``) and release 1.2's layout build and sign off at commit
``96c0335``, where ``make signoff`` runs them.

ECO stages
----------

The stages run in build/eco, a work folder whose flow/, scripts/ and
build/tech are links to the project's and whose rtl/ and tb/ are the patched
copy. The released flow scripts therefore run there unchanged and write the
ECO's databases under build/eco/build/.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Synthesis of the patched copy, with the release's settings
     - ORFS synth and flow/scripts/synth.tcl
     - 1_synth.v
   * - Changed registers and their new cones
     - eco/scripts/cone_diff.py
     - eco_cones.tcl
   * - New cones into the released database, dead gates swept
     - eco/scripts/netlist.tcl
     - eco_1_netlist.odb
   * - New cells legalized, every released cell locked
     - eco/scripts/place.tcl
     - eco_2_place.odb
   * - Incremental global route of the touched nets, detailed route,
       antennas, fill
     - eco/scripts/route.tcl
     - eco_3_route.odb
   * - Extraction, and repair confined to the new cells and their nets
     - flow/scripts/eco_extract.tcl, eco/scripts/repair.tcl
     - 7_eco.odb
   * - Final database, netlist, parasitics, GDS, views
     - flow/scripts/finish.tcl, scripts/write_gds.sh,
       flow/scripts/write_views.tcl
     - final.odb

Synthesis restructures the whole netlist after a small change, so the
changed registers are found by function rather than by structure.
cone_diff.py gives every register output, macro output and port the same
random 4,096-bit word in the released and the patched netlist, evaluates
every cell's Liberty function on those words, and compares the words at
each register's inputs. An added register with the same inputs as a
removed one is the same register under another name, which synthesis gives
when it merges equal registers. The phase error's bits 0 to 10 differ, nine
registers are added, and no other register changes. The added registers'
and the changed registers' cones in the patched netlist, without
synthesis' buffers, are copied into the released database (cone cells under
names that begin with ``eco_``, registers under their RTL names), and the
released cells that fed only the old cones are removed. A released net that
would drive more than 8 loads hands the new loads to a buffer. Equal words
are no proof, so the sign-off's equivalence check proves the final netlist
against the patched synthesis.

The new registers take their clock leaf, reset and scan enable from a
released register on the same clock and reset in the patched netlist whose
net has room under the fanout limit, and are stitched into that register's
scan chain. Repair may size the new cells and buffer the nets between them.
Released cells and every net with a released pin are held, so no released
cell is resized or moved.

Sign-off
--------

signoff/rdc_track_eco.toml and signoff/rdc_cluster_eco.toml include the
same locked limits as release 1.2. Their ``[frozen]`` tables start from the
released databases as make rebuilds them.

.. list-table::
   :header-rows: 1

   * - Level
     - Kept
     - Goals
   * - Track
     - ports, pins, pin order, outline, clock tree and placement, except the
       120 swept cells and the nine added registers, which
       eco/scripts/frozen_except.py lists from the netlist stage's report
     - cells added at most 300, removed at most 156, moved 0, nets rerouted
       at most 600 (planned at 450; run E1 rerouted 576, because the router
       also rewires neighbours)
   * - Top
     - everything: ports, netlist, logic, clock tree, placement, base layers,
       pins, pin order, outline and the wires on every layer
     - no cell added, removed or moved, no net rerouted

``equiv`` compares each final netlist with its synthesis (the patched one for
the track, the released one for the top, whose RTL is unchanged), and ``rtl``
with the patched copy. The project's checks run on the ECO's layout as well
(``make eco-checks`` at commit ``96c0335``).
