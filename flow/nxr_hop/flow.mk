# ----------------------------------------------------------------------------
# flow.mk   Hop partition from synthesis to sign-off
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HOP_BUILD    ?= build/nxr_hop
HOP_RTL      ?= rtl
HOP_VARIANT  ?= base
HOP_SCRIPTS   = flow/scripts
HOP_SOURCES   = $(HOP_RTL)/nxr_pkg.sv $(wildcard $(HOP_RTL)/nxr_hop*.sv) \
                $(HOP_RTL)/nxr_sram_256x64.sv $(HOP_RTL)/nxr_clock_gate.sv
HOP_SDC       = constraints/nxr_hop.func.sdc constraints/nxr_hop.shift.sdc
HOP_COMMON    = $(HOP_SCRIPTS)/common_setup.tcl

# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# DFFHQx4 to it.
HOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
HOP_ORFS      = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/nxr_hop/config.mk) \
                NXR_RTL=$(abspath $(HOP_RTL)) \
                WORK_HOME=$(abspath $(HOP_BUILD))/orfs \
                FLOW_VARIANT=$(HOP_VARIANT) \
                DONT_USE_CELLS="$(HOP_DONT_USE)"
HOP_RESULTS   = $(HOP_BUILD)/orfs/results/asap7/nxr_hop/$(HOP_VARIANT)
HOP_REPORTS   = $(HOP_BUILD)/orfs/reports/asap7/nxr_hop/$(HOP_VARIANT)
HOP_THREADS  ?= 8
HOP_OPENROAD  = NXR_BUILD=$(HOP_BUILD) NXR_THREADS=$(HOP_THREADS) openroad -no_init -exit
HOP_PLATFORM  = $(FLOW_HOME)/platforms/asap7
HOP_VIEWS_DIR = $(HOP_BUILD)/views

# A stage depends on a stamp of its sources, which scripts/stamp.sh rewrites
# only when their content changes, so a new date alone redoes nothing.
.PHONY: hop-stamp-always
$(HOP_BUILD)/stamps/%.sha: hop-stamp-always
	@scripts/stamp.sh $@ $(HOP_SOURCES_$*)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: hop-synth hop-floorplan hop-scan hop-pdn hop-place hop-cts hop-route hop-eco hop-gds hop-views hop-picture
hop-synth:     $(HOP_BUILD)/synth.v
hop-floorplan: $(HOP_BUILD)/floorplan.odb
hop-scan:      $(HOP_BUILD)/scan.odb
hop-pdn:       $(HOP_BUILD)/pdn.odb
hop-place:     $(HOP_BUILD)/place.odb
hop-cts:       $(HOP_BUILD)/cts.odb
hop-route:     $(HOP_BUILD)/routed.odb
hop-eco:       $(HOP_BUILD)/final.odb
hop-gds:       $(HOP_BUILD)/final.gds
hop-views:     $(HOP_VIEWS_DIR)/nxr_hop_slow.spef $(HOP_VIEWS_DIR)/nxr_hop_typical.spef $(HOP_VIEWS_DIR)/nxr_hop_fast.spef
hop-picture:   $(HOP_BUILD)/hop.png

HOP_SOURCES_synth = $(HOP_SOURCES) flow/nxr_hop/config.mk constraints/nxr_hop.func.sdc
$(HOP_BUILD)/synth.v: $(HOP_BUILD)/stamps/synth.sha
	mkdir -p $(HOP_BUILD)
	$(HOP_ORFS) $(abspath $(HOP_RESULTS))/1_2_yosys.v
	cp $(HOP_RESULTS)/1_2_yosys.v $@
	cp $(HOP_REPORTS)/synth_stat.txt $(HOP_BUILD)/synth_stat.txt

HOP_SOURCES_floorplan = $(HOP_SCRIPTS)/hop_floorplan.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_BUILD)/floorplan.odb: $(HOP_BUILD)/synth.v $(HOP_BUILD)/stamps/floorplan.sha
	$(HOP_OPENROAD) -log $(HOP_BUILD)/floorplan.log $(HOP_SCRIPTS)/hop_floorplan.tcl

HOP_SOURCES_scan = $(HOP_SCRIPTS)/hop_scan.tcl $(HOP_SCRIPTS)/common_scan_replace.tcl $(HOP_COMMON)
$(HOP_BUILD)/scan.odb: $(HOP_BUILD)/floorplan.odb $(HOP_BUILD)/stamps/scan.sha
	$(HOP_OPENROAD) -log $(HOP_BUILD)/scan.log $(HOP_SCRIPTS)/hop_scan.tcl

HOP_SOURCES_pdn = $(HOP_SCRIPTS)/hop_pdn.tcl $(HOP_COMMON)
$(HOP_BUILD)/pdn.odb: $(HOP_BUILD)/scan.odb $(HOP_BUILD)/stamps/pdn.sha
	$(HOP_OPENROAD) -log $(HOP_BUILD)/pdn.log $(HOP_SCRIPTS)/hop_pdn.tcl

HOP_SOURCES_place = $(HOP_SCRIPTS)/hop_place.tcl $(HOP_SCRIPTS)/hop_scan_stitch.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_BUILD)/place.odb: $(HOP_BUILD)/pdn.odb $(HOP_BUILD)/stamps/place.sha
	$(HOP_OPENROAD) -log $(HOP_BUILD)/place.log $(HOP_SCRIPTS)/hop_place.tcl

HOP_SOURCES_cts = $(HOP_SCRIPTS)/hop_cts.tcl $(HOP_SCRIPTS)/hop_clock_balance.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_BUILD)/cts.odb: $(HOP_BUILD)/place.odb $(HOP_BUILD)/stamps/cts.sha
	$(HOP_OPENROAD) -log $(HOP_BUILD)/cts.log $(HOP_SCRIPTS)/hop_cts.tcl

# The route stage writes the DEF and the SPEF beside the database.
HOP_SOURCES_routed = $(HOP_SCRIPTS)/hop_route.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_BUILD)/routed.odb: $(HOP_BUILD)/cts.odb $(HOP_BUILD)/stamps/routed.sha
	$(HOP_OPENROAD) -log $(HOP_BUILD)/route.log $(HOP_SCRIPTS)/hop_route.tcl

# The ECO stage repairs the routed hop on its extraction and balances the
# leaves of its tree there (hop_eco.tcl), in two rounds, each a session: the
# first writes eco_1.*, the second the database, DEF and SPEF that the views
# and the GDS read.
HOP_SOURCES_eco_1 = $(HOP_SCRIPTS)/hop_eco.tcl $(HOP_SCRIPTS)/hop_clock_balance.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_BUILD)/eco_1.odb: $(HOP_BUILD)/routed.odb $(HOP_BUILD)/stamps/eco_1.sha
	HOP_ECO_ROUND=1 $(HOP_OPENROAD) -log $(HOP_BUILD)/eco_1.log $(HOP_SCRIPTS)/hop_eco.tcl

HOP_SOURCES_final = $(HOP_SCRIPTS)/hop_eco.tcl $(HOP_SCRIPTS)/hop_clock_balance.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_BUILD)/final.odb: $(HOP_BUILD)/eco_1.odb $(HOP_BUILD)/stamps/final.sha
	HOP_ECO_ROUND=2 $(HOP_OPENROAD) -log $(HOP_BUILD)/eco_2.log $(HOP_SCRIPTS)/hop_eco.tcl

$(HOP_BUILD)/final.def: $(HOP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
# The technology file's LEF paths count from the DEF's folder, so it is written
# there. The SRAM has no layout and stays an empty cell.
HOP_LEFS = $(HOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavour,L R SL,$(HOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
           $(HOP_PLATFORM)/lef/fakeram_256x64.lef
HOP_GDS  = $(foreach flavour,L R SL,$(HOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(HOP_BUILD)/klayout.lyt: $(HOP_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(HOP_LEFS) --reference-dir $(HOP_BUILD)

# The stamp reads the technology file, so that is made first. The DEF is
# written by the route stage and has no recipe of its own, so make keeps the
# date that it read before the route ran; the database is named as well, so
# that a new route streams a new GDS (a rerun of the route stage alone once
# left the GDS of the route before it).
HOP_SOURCES_gds = $(HOP_BUILD)/klayout.lyt
$(HOP_BUILD)/stamps/gds.sha: $(HOP_BUILD)/klayout.lyt
$(HOP_BUILD)/final.gds: $(HOP_BUILD)/final.def $(HOP_BUILD)/final.odb $(HOP_BUILD)/stamps/gds.sha
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
	  -rd design_name=nxr_hop \
	  -rd in_def=$(HOP_BUILD)/final.def \
	  -rd in_files="$(HOP_GDS)" \
	  -rd seal_file="" \
	  -rd layer_map="" \
	  -rd tech_file=$(HOP_BUILD)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HOP_BUILD)/gds.log 2>&1

HOP_SOURCES_picture = $(HOP_SCRIPTS)/gds_picture.py
$(HOP_BUILD)/hop.png: $(HOP_BUILD)/final.gds $(HOP_BUILD)/stamps/picture.sha
	klayout -zz -rd gds=$< -rd png=$@ -rd height=600 \
	  -r $(HOP_SCRIPTS)/gds_picture.py > $(HOP_BUILD)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views, one corner a session
# ----------------------------------------------------------------------------
# Each session writes the corner's SPEF and Liberty view. The slow one also
# writes the abstract, the final netlist and the constraints.
HOP_SOURCES_nxr_hop_slow = $(HOP_SCRIPTS)/hop_views.tcl $(HOP_COMMON) $(HOP_SDC)
$(HOP_VIEWS_DIR)/nxr_hop_slow.spef: $(HOP_BUILD)/final.odb $(HOP_BUILD)/stamps/nxr_hop_slow.sha
	mkdir -p $(HOP_VIEWS_DIR)
	HOP_CORNER=SS $(HOP_OPENROAD) -log $(HOP_VIEWS_DIR)/slow.log $(HOP_SCRIPTS)/hop_views.tcl

HOP_SOURCES_nxr_hop_typical = $(HOP_SCRIPTS)/hop_views.tcl $(HOP_COMMON)
$(HOP_VIEWS_DIR)/nxr_hop_typical.spef: $(HOP_BUILD)/final.odb $(HOP_BUILD)/stamps/nxr_hop_typical.sha
	mkdir -p $(HOP_VIEWS_DIR)
	HOP_CORNER=TT $(HOP_OPENROAD) -log $(HOP_VIEWS_DIR)/typical.log $(HOP_SCRIPTS)/hop_views.tcl

HOP_SOURCES_nxr_hop_fast = $(HOP_SCRIPTS)/hop_views.tcl $(HOP_COMMON)
$(HOP_VIEWS_DIR)/nxr_hop_fast.spef: $(HOP_BUILD)/final.odb $(HOP_BUILD)/stamps/nxr_hop_fast.sha
	mkdir -p $(HOP_VIEWS_DIR)
	HOP_CORNER=FF $(HOP_OPENROAD) -log $(HOP_VIEWS_DIR)/fast.log $(HOP_SCRIPTS)/hop_views.tcl

$(HOP_VIEWS_DIR)/nxr_hop.lef $(HOP_VIEWS_DIR)/nxr_hop_slow.lib $(HOP_BUILD)/final.v: $(HOP_VIEWS_DIR)/nxr_hop_slow.spef
$(HOP_VIEWS_DIR)/nxr_hop_typical.lib: $(HOP_VIEWS_DIR)/nxr_hop_typical.spef
$(HOP_VIEWS_DIR)/nxr_hop_fast.lib: $(HOP_VIEWS_DIR)/nxr_hop_fast.spef

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
HOP_SIGNOFF_JOBS ?= 8

.PHONY: hop-signoff
hop-signoff: $(HOP_BUILD)/final.gds hop-views hop-picture
	signoff run signoff/nxr_hop.toml -j $(HOP_SIGNOFF_JOBS)
