# Functional ECO of release 1.3 on the released layout of release 1.2
#
# The Makefile does not include this file. rtl/ and tb/ now hold
# eco/acquisition.patch and release 1.4's mends, so these rules run at commit
# 96c0335, where the Makefile includes them, rtl/ and tb/ hold release 1.2
# and make rebuilds release 1.2 from them.
#
# At that commit the patches in eco/ are applied to a copy in build/eco/src. The
# ECO's own stages run in build/eco, a work folder whose flow/, scripts/ and
# build/tech are links to the project's and whose rtl/ and tb/ are the
# patched copy, so that the released flow scripts run there unchanged and
# write the ECO's databases under build/eco/build/.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TRACK := $(ECO)/build/rdc_track
ECO_CLUSTER := $(ECO)/build/rdc_cluster
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LINKS := flow scripts tests mk eco designs signoff Makefile design.json
ECO_RELEASE_TRACK := $(CURDIR)/$(TRACK)/final.odb

.PHONY: eco-src eco-root eco-synth-track eco-track eco-views-track eco-cluster eco-views-cluster eco eco-signoff \
	eco-signoff-rdc_track_eco eco-signoff-rdc_cluster_eco eco-checks eco-handoff

eco: eco-views-track eco-views-cluster

# Patched copy of the sources
eco-src: $(ECO_SRC)/applied

$(ECO)/src.stamp: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/model/*.sv)) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

# Work folder
eco-root: $(ECO_SRC)/applied
	mkdir -p $(ECO)/build $(ECO_TRACK)/logs $(ECO_TRACK)/reports $(ECO_CLUSTER)/logs $(ECO_CLUSTER)/reports
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO)/$$link; done
	ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(ECO)/rtl
	ln -sfn $(CURDIR)/$(ECO_SRC)/tb $(ECO)/tb
	ln -sfn $(CURDIR)/$(TECH) $(ECO)/build/tech

# Synthesis of the patched track, with the release's settings
eco-synth-track: $(ECO_TRACK)/1_synth.v

$(ECO_TRACK)/synth.stamp: $(ECO_SRC)/applied $(TECH)/margins.tcl FORCE
	@$(STAMP) $@ $(ECO)/src.stamp flow/rdc_track/config.mk flow/scripts/synth.tcl \
		flow/sdc/rdc_track_func.sdc $(TECH)/dont_use_synth.txt

$(ECO_TRACK)/1_synth.v: $(ECO_TRACK)/synth.stamp | eco-root
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rdc_track/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_TRACK)/orfs PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) clean_synth > /dev/null
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rdc_track/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_TRACK)/orfs PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS="$$(tr '\n' ' ' < $(TECH)/dont_use_synth.txt)" \
		VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/common/*.sv $(CURDIR)/$(ECO_SRC)/rtl/track/*.sv | sort | tr '\n' ' ')" \
		synth 2>&1 | tee $(ECO_TRACK)/logs/1_synth.log > /dev/null
	cp $(ECO_TRACK)/orfs/results/ihp-sg13g2/rdc_track/base/1_2_yosys.v $@

# Registers whose next state changed, and their new cones
ECO_CONE_INPUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(TRACK_MACRO_LEFS)

$(ECO_TRACK)/cones.stamp: $(ECO_TRACK)/1_synth.v $(TRACK)/1_synth.odb FORCE
	@$(STAMP) $@ $(TRACK)/1_synth.v $(ECO_TRACK)/1_synth.v eco/scripts/cone_diff.py

$(ECO_TRACK)/eco_cones.tcl: $(ECO_TRACK)/cones.stamp
	python3 eco/scripts/cone_diff.py $(TRACK)/1_synth.v $(ECO_TRACK)/1_synth.v $(ECO_CONE_INPUTS) > $@

# Stages in the work folder, each on the previous database
define eco_stage
	cd $(ECO) && ECO_START=$(ECO_RELEASE_TRACK) DESIGN=rdc_track STAGE_INPUT=$(1) ECO_OUTPUT=$(3) $(OPENROAD) $(2) 2>&1 \
		| tee build/rdc_track/logs/$(basename $(notdir $(2)))$(if $(3),_$(basename $(3))).log > /dev/null
	! grep -E '\[WARNING STA-0[0-9]{3}\]' $(ECO_TRACK)/logs/$(basename $(notdir $(2)))$(if $(3),_$(basename $(3))).log
endef

$(ECO_TRACK)/netlist.stamp: $(ECO_TRACK)/eco_cones.tcl $(TRACK)/final.odb FORCE
	@$(STAMP) $@ $(ECO_TRACK)/eco_cones.tcl $(TRACK)/final.odb eco/scripts/netlist.tcl

$(ECO_TRACK)/eco_1_netlist.odb: $(ECO_TRACK)/netlist.stamp | eco-root
	$(call eco_stage,final.odb,eco/scripts/netlist.tcl)

$(ECO_TRACK)/place.stamp: $(ECO_TRACK)/eco_1_netlist.odb FORCE
	@$(STAMP) $@ $< eco/scripts/place.tcl flow/rdc_track/settings.tcl

$(ECO_TRACK)/eco_2_place.odb: $(ECO_TRACK)/place.stamp
	$(call eco_stage,eco_1_netlist.odb,eco/scripts/place.tcl)

$(ECO_TRACK)/route.stamp: $(ECO_TRACK)/eco_2_place.odb FORCE
	@$(STAMP) $@ $< eco/scripts/route.tcl $(TRACK_SETUP)

$(ECO_TRACK)/eco_3_route.odb: $(ECO_TRACK)/route.stamp
	$(call eco_stage,eco_2_place.odb,eco/scripts/route.tcl)

# Two rounds of repair, each on the parasitics extracted from the route
# before it; a round with nothing to repair only copies the database.
$(ECO_TRACK)/repair.stamp: $(ECO_TRACK)/eco_3_route.odb FORCE
	@$(STAMP) $@ $< flow/scripts/eco_extract.tcl eco/scripts/repair.tcl $(TRACK_SETUP)

$(ECO_TRACK)/eco_4_repair.odb: $(ECO_TRACK)/repair.stamp
	$(call eco_stage,eco_3_route.odb,flow/scripts/eco_extract.tcl)
	$(call eco_stage,eco_3_route.odb,eco/scripts/repair.tcl,eco_4_repair.odb)

$(ECO_TRACK)/repair_2.stamp: $(ECO_TRACK)/eco_4_repair.odb FORCE
	@$(STAMP) $@ $< flow/scripts/eco_extract.tcl eco/scripts/repair.tcl $(TRACK_SETUP)

$(ECO_TRACK)/7_eco.odb: $(ECO_TRACK)/repair_2.stamp
	$(call eco_stage,eco_4_repair.odb,flow/scripts/eco_extract.tcl)
	$(call eco_stage,eco_4_repair.odb,eco/scripts/repair.tcl,7_eco.odb)

# Final database, GDS, views and netlist by the released scripts
$(ECO_TRACK)/final.stamp: $(ECO_TRACK)/7_eco.odb FORCE
	@$(STAMP) $@ $< flow/scripts/finish.tcl $(TRACK_SETUP)

$(ECO_TRACK)/final.odb: $(ECO_TRACK)/final.stamp
	$(call eco_stage,7_eco.odb,flow/scripts/finish.tcl)

$(ECO_TRACK)/gds.stamp: $(ECO_TRACK)/final.odb FORCE
	@$(STAMP) $@ $(ECO_TRACK)/final.def scripts/write_gds.sh $(TRACK_MACRO_LEFS) $(TRACK_MACRO_GDS)

$(ECO_TRACK)/final.gds: $(ECO_TRACK)/gds.stamp
	cd $(ECO) && scripts/write_gds.sh rdc_track "$(TRACK_MACRO_LEFS)" "$(TRACK_MACRO_GDS)" 2>&1 \
		| tee build/rdc_track/logs/gds.log > /dev/null
	klayout -zz -rd gds=$(ECO_TRACK)/final.gds -rd png=$(ECO_TRACK)/reports/final.png -r scripts/gds_image.py

eco-track: $(ECO_TRACK)/final.gds
eco-views-track: $(ECO_TRACK)/views/rdc_track.lef $(ECO_TRACK)/final_pwr.v

$(ECO_TRACK)/views.stamp: $(ECO_TRACK)/final.odb FORCE
	@$(STAMP) $@ $< $(ECO_TRACK)/final.spef flow/scripts/write_views.tcl $(TRACK_SETUP)

$(ECO_TRACK)/views/rdc_track.lef: $(ECO_TRACK)/views.stamp $(ECO_TRACK)/final.gds
	mkdir -p $(ECO_TRACK)/views
	for corner in slow typ fast; do \
		(cd $(ECO) && DESIGN=rdc_track STAGE_INPUT=final.odb VIEW_CORNER=$$corner \
			$(OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee build/rdc_track/logs/views_$$corner.log > /dev/null) || exit 1; \
	done
	cp $(ECO_TRACK)/final.v $(ECO_TRACK)/final.spef $(ECO_TRACK)/final.gds $(ECO_TRACK)/views/
	cp flow/sdc/rdc_track_func.sdc $(ECO_TRACK)/views/rdc_track.sdc

$(ECO_TRACK)/final_pwr.v: $(ECO_TRACK)/final.odb flow/scripts/write_power_netlist.tcl
	cd $(ECO) && DESIGN=rdc_track $(OPENROAD) flow/scripts/write_power_netlist.tcl > build/rdc_track/logs/power_netlist.log 2>&1

# The top's netlist does not change: its released database, parasitics and
# netlist are taken as they are, and its GDS and views are written again
# with the ECO's track.
ECO_CLUSTER_FILES := final.odb final.def final.v final.spef final_slow.spef final_typ.spef final_fast.spef

# The views sessions write the SPEF copies at each corner, so the released
# files are complete only once the top's views are written.
$(ECO_CLUSTER)/release.stamp: $(CLUSTER)/final.odb $(CLUSTER)/views/rdc_cluster.lef FORCE
	@$(STAMP) $@ $(addprefix $(CLUSTER)/,$(ECO_CLUSTER_FILES))

$(ECO_CLUSTER)/final.odb: $(ECO_CLUSTER)/release.stamp | eco-root
	cp $(addprefix $(CLUSTER)/,$(ECO_CLUSTER_FILES)) $(ECO_CLUSTER)/

$(ECO_CLUSTER)/gds.stamp: $(ECO_CLUSTER)/final.odb $(ECO_TRACK)/views/rdc_track.lef FORCE
	@$(STAMP) $@ $(ECO_CLUSTER)/final.def scripts/write_gds.sh $(ECO_TRACK)/views/rdc_track.lef $(ECO_TRACK)/views/final.gds

$(ECO_CLUSTER)/final.gds: $(ECO_CLUSTER)/gds.stamp
	cd $(ECO) && scripts/write_gds.sh rdc_cluster "$(CLUSTER_MACRO_LEFS)" "$(CLUSTER_MACRO_GDS)" 2>&1 \
		| tee build/rdc_cluster/logs/gds.log > /dev/null
	klayout -zz -rd gds=$(ECO_CLUSTER)/final.gds -rd png=$(ECO_CLUSTER)/reports/final.png -r scripts/gds_image.py

eco-cluster: $(ECO_CLUSTER)/final.gds
eco-views-cluster: $(ECO_CLUSTER)/views/rdc_cluster.lef $(ECO_CLUSTER)/final_pwr.v

$(ECO_CLUSTER)/views.stamp: $(ECO_CLUSTER)/final.odb $(ECO_TRACK)/views/rdc_track.lef FORCE
	@$(STAMP) $@ $(ECO_CLUSTER)/final.odb $(ECO_CLUSTER)/final.spef flow/scripts/write_views.tcl $(CLUSTER_SETUP) \
		$(foreach corner,slow typ fast,$(ECO_TRACK)/views/rdc_track_$(corner).lib $(ECO_TRACK)/views/rdc_track_$(corner)_arrival.txt)

$(ECO_CLUSTER)/views/rdc_cluster.lef: $(ECO_CLUSTER)/views.stamp $(ECO_CLUSTER)/final.gds
	mkdir -p $(ECO_CLUSTER)/views
	for corner in slow typ fast; do \
		(cd $(ECO) && DESIGN=rdc_cluster STAGE_INPUT=final.odb VIEW_CORNER=$$corner \
			$(OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee build/rdc_cluster/logs/views_$$corner.log > /dev/null) || exit 1; \
	done
	cp $(ECO_CLUSTER)/final.v $(ECO_CLUSTER)/final.spef $(ECO_CLUSTER)/final.gds $(ECO_CLUSTER)/views/
	cp flow/sdc/rdc_cluster_func.sdc $(ECO_CLUSTER)/views/rdc_cluster.sdc

$(ECO_CLUSTER)/final_pwr.v: $(ECO_CLUSTER)/final.odb flow/scripts/write_power_netlist.tcl
	cd $(ECO) && DESIGN=rdc_cluster $(OPENROAD) flow/scripts/write_power_netlist.tcl > build/rdc_cluster/logs/power_netlist.log 2>&1

# Sign-off of both ECO levels, each run writing to the work folder, where
# flat timing and the other project checks then read the ECO's layout
ECO_SIGNOFF := $(ECO)/build/signoff

eco-signoff: eco-signoff-rdc_track_eco eco-signoff-rdc_cluster_eco
eco-signoff-rdc_track_eco: eco-views-track $(ECO_SRC)/applied
eco-signoff-rdc_cluster_eco: eco-views-cluster eco-signoff-rdc_track_eco

eco-signoff-rdc_track_eco eco-signoff-rdc_cluster_eco: eco-signoff-%_eco:
	mkdir -p $(ECO_SIGNOFF)
	signoff run signoff/$*_eco.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/$* 2>&1 \
		| tee $(ECO_SIGNOFF)/$*.log

# The project's checks on the ECO's layout, by the same rules run in the work
# folder. The released files named with -o are inputs there, never rebuilt.
ECO_CHECKS ?= flat-timing clock-report ir-split idle-power idle-clocks scan-flush reset-x-check loop-latency \
	channel-width rc-correlation
ECO_INPUTS := $(foreach file,rdc_track/final.odb rdc_cluster/final.odb rdc_track/views/rdc_track.lef \
	rdc_track/2_floorplan.odb,-o build/$(file)) -o signoff-rdc_track -o signoff-rdc_cluster

eco-checks: eco-signoff
	ln -sfn $(CURDIR)/$(TRACK)/2_floorplan.odb $(ECO_TRACK)/2_floorplan.odb
	$(MAKE) --no-print-directory -k -C $(ECO) FLAT_SOURCE=signoff $(ECO_INPUTS) $(ECO_CHECKS)
