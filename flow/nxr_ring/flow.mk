# ----------------------------------------------------------------------------
# flow.mk   Hop views and physical stages of the ring top
# ----------------------------------------------------------------------------

TOP_BUILD ?= build/nxr_ring
HOP_ODB   ?= build/nxr_hop/place.odb
HOP_VIEWS ?= build/nxr_hop/views
HOP_BUILD ?= build/nxr_hop
TOP_SETUP  = flow/scripts/common_setup.tcl flow/scripts/top_setup.tcl

# A stage depends on a stamp of its sources, which scripts/stamp.sh rewrites
# only when their content changes, so a new date alone redoes nothing.
.PHONY: stamp-always
$(TOP_BUILD)/stamps/%.sha: stamp-always
	@scripts/stamp.sh $@ $(TOP_SOURCES_$*)

TOP_SOURCES_views     = flow/scripts/top_hop_views.tcl
TOP_SOURCES_floorplan = flow/scripts/top_floorplan.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_scan      = flow/scripts/top_scan.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_pdn       = flow/scripts/top_pdn.tcl $(TOP_SETUP)
TOP_SOURCES_bumps     = flow/scripts/top_bumps.tcl $(TOP_SETUP)
TOP_SOURCES_place     = flow/scripts/top_place.tcl flow/scripts/top_scan_chains.tcl $(TOP_SETUP) \
                        constraints/nxr_ring.func.sdc constraints/nxr_ring.shift.sdc
TOP_SOURCES_cts       = flow/scripts/top_cts.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_groute    = flow/scripts/top_groute.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_final     = flow/scripts/top_route.tcl flow/scripts/trunk_guides.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_eco       = flow/scripts/top_eco.tcl flow/scripts/eco_markers.tcl flow/scripts/top_clock_flavours.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_gds       = $(TOP_LYT)
TOP_SOURCES_picture   = flow/scripts/gds_picture.py
TOP_SOURCES_views_SS  = flow/scripts/top_views.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc constraints/nxr_ring.shift.sdc
TOP_SOURCES_views_TT  = flow/scripts/top_views.tcl $(TOP_SETUP)
TOP_SOURCES_views_FF  = flow/scripts/top_views.tcl $(TOP_SETUP)

# ----------------------------------------------------------------------------
# Early hop views, one corner a session
# ----------------------------------------------------------------------------
# Views of the placed hop let the top be synthesized and placed before the hop
# is routed (continuous integration does so). The routed hop's own views are
# written by the hop flow into $(HOP_VIEWS_DIR), which is the default.
HOP_EARLY_VIEWS = $(HOP_BUILD)/early_views

$(HOP_EARLY_VIEWS)/nxr_hop_slow.lib: $(HOP_ODB) $(TOP_BUILD)/stamps/views.sha
	mkdir -p $(HOP_EARLY_VIEWS)
	HOP_ODB=$(HOP_ODB) HOP_CORNER=SS VIEWS_DIR=$(HOP_EARLY_VIEWS) \
	  openroad -exit flow/scripts/top_hop_views.tcl > $(HOP_EARLY_VIEWS)/views_SS.log 2>&1

$(HOP_EARLY_VIEWS)/nxr_hop_typical.lib: $(HOP_ODB) $(TOP_BUILD)/stamps/views.sha
	mkdir -p $(HOP_EARLY_VIEWS)
	HOP_ODB=$(HOP_ODB) HOP_CORNER=TT VIEWS_DIR=$(HOP_EARLY_VIEWS) \
	  openroad -exit flow/scripts/top_hop_views.tcl > $(HOP_EARLY_VIEWS)/views_TT.log 2>&1

$(HOP_EARLY_VIEWS)/nxr_hop_fast.lib: $(HOP_ODB) $(TOP_BUILD)/stamps/views.sha
	mkdir -p $(HOP_EARLY_VIEWS)
	HOP_ODB=$(HOP_ODB) HOP_CORNER=FF VIEWS_DIR=$(HOP_EARLY_VIEWS) \
	  openroad -exit flow/scripts/top_hop_views.tcl > $(HOP_EARLY_VIEWS)/views_FF.log 2>&1

$(HOP_EARLY_VIEWS)/nxr_hop.lef: $(HOP_EARLY_VIEWS)/nxr_hop_slow.lib

.PHONY: top-views
top-views: $(HOP_VIEWS)/nxr_hop.lef $(HOP_VIEWS)/nxr_hop_slow.lib $(HOP_VIEWS)/nxr_hop_typical.lib $(HOP_VIEWS)/nxr_hop_fast.lib

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
TOP_STAGE = NXR_BUILD=$(TOP_BUILD) NXR_HOP_VIEWS=$(HOP_VIEWS) openroad -exit

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(HOP_VIEWS)/nxr_hop.lef $(TOP_BUILD)/stamps/floorplan.sha
	$(TOP_STAGE) flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/stamps/scan.sha
	$(TOP_STAGE) flow/scripts/top_scan.tcl > $(TOP_BUILD)/scan.log 2>&1

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan.odb $(TOP_BUILD)/stamps/pdn.sha
	$(TOP_STAGE) flow/scripts/top_pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1

$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/stamps/bumps.sha
	$(TOP_STAGE) flow/scripts/top_bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/stamps/place.sha
	$(TOP_STAGE) flow/scripts/top_place.tcl > $(TOP_BUILD)/place.log 2>&1

# The tree stage reads every corner's hop view and the hop's clock latency.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(HOP_VIEWS)/nxr_hop_fast.lib $(TOP_BUILD)/stamps/cts.sha
	$(TOP_STAGE) flow/scripts/top_cts.tcl > $(TOP_BUILD)/cts.log 2>&1

# Global route and its repair are a stage of their own, so that a change to
# detailed routing starts from groute.odb. The route stage writes the DEF,
# the SPEF and the netlist beside the database.
# The stages before routing run on four threads, routing on twelve.
TOP_ROUTE_THREADS ?= 12
$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/stamps/groute.sha
	NXR_THREADS=$(TOP_ROUTE_THREADS) $(TOP_STAGE) flow/scripts/top_groute.tcl > $(TOP_BUILD)/groute.log 2>&1

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/groute.odb $(TOP_BUILD)/stamps/final.sha
	NXR_THREADS=$(TOP_ROUTE_THREADS) $(TOP_STAGE) flow/scripts/top_route.tcl > $(TOP_BUILD)/route.log 2>&1

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# The ECO stage repairs the routed top on its extraction (top_eco.tcl, into
# eco/repaired.odb) and reroutes the nets that it changes (top_eco_route.tcl).
# Detailed route can stop on a pin without an access point (DRT-1231, run
# record "fourth top route"); the route is then tried again with the wires of
# the nets at each such pin destroyed too, three attempts at most. TOP_FINAL
# names the database, DEF, SPEF and netlist that the stages after it read: by
# default the grid stage's below; TOP_FINAL=$(TOP_BUILD)/trim/eco/final,
# $(TOP_BUILD)/finish/eco/final,
# $(TOP_BUILD)/touchup/eco/final,
# $(TOP_BUILD)/clock/eco/final,
# $(TOP_BUILD)/eco/final or $(TOP_BUILD)/final (with signoff's -D stage=...)
# takes another stage's.
TOP_FINAL ?= $(TOP_BUILD)/grid/eco/final
TOP_LYT    = $(dir $(TOP_FINAL))klayout.lyt
TOP_SOURCES_eco_route = flow/scripts/top_eco_route.tcl flow/scripts/trunk_guides.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
$(TOP_BUILD)/eco/repaired.odb: $(TOP_BUILD)/final.odb $(TOP_BUILD)/stamps/eco.sha
	NXR_THREADS=$(TOP_ROUTE_THREADS) $(TOP_STAGE) flow/scripts/top_eco.tcl > $(TOP_BUILD)/eco.log 2>&1

# $(call eco_route,ROOT,LOG[,FREE]): route ROOT/eco/repaired.odb into
# ROOT/eco/final.* with top_eco_route.tcl, whose build folder is ROOT, logs
# LOG_1.log on. FREE names instances to free from the first attempt on.
# TOP_ECO_FREE passes them to the ECO stage's route: the route stage's
# wires are the same at every run with the same inputs and thread count, so
# an instance that a failed attempt named fails the same way again (the SE
# pin of u_control_pipe.g_gather[0].east_fail[10] in the run record "TAP copy
# handshake", which cost an hour's attempt). Names are given as the
# database spells them, with each $ written $$ for make.
TOP_ECO_FREE ?=
eco_route = free='$(strip $(3))'; \
	for attempt in 1 2 3; do \
	  log=$(2)_$$attempt.log; \
	  echo "ECO route attempt $$attempt, freed instances: $${free:-none}"; \
	  if NXR_BUILD=$(1) NXR_HOP_VIEWS=$(HOP_VIEWS) NXR_ECO_FREE="$$free" NXR_THREADS=$(TOP_ROUTE_THREADS) \
	     openroad -exit flow/scripts/top_eco_route.tcl > $$log 2>&1; then \
	    exit 0; \
	  fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then echo "ECO route failed, see $$log" >&2; exit 1; fi; \
	  free="$$free $$pins"; \
	done; \
	echo "ECO route failed three times on pins without access point: $$free" >&2; exit 1

$(TOP_BUILD)/eco/final.odb: $(TOP_BUILD)/eco/repaired.odb $(TOP_BUILD)/stamps/eco_route.sha
	@$(call eco_route,$(TOP_BUILD),$(TOP_BUILD)/eco_route,$(TOP_ECO_FREE))

$(TOP_BUILD)/eco/final.def $(TOP_BUILD)/eco/final.spef $(TOP_BUILD)/eco/final.v $(TOP_BUILD)/eco/route_drc.rpt: \
  $(TOP_BUILD)/eco/final.odb

# The clock round balances the top's ring registers against the hops' on the
# first round's extraction (top_eco_clock.tcl, into clock/eco/repaired.odb),
# and top_eco_route.tcl routes it with clock/ as its build folder.
TOP_SOURCES_clock       = flow/scripts/top_eco_clock.tcl flow/scripts/top_clock_flavours.tcl flow/scripts/top_clock_split.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_clock_route = flow/scripts/top_eco_route.tcl flow/scripts/trunk_guides.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
$(TOP_BUILD)/clock/eco/repaired.odb: $(TOP_BUILD)/eco/final.odb $(TOP_BUILD)/stamps/clock.sha
	NXR_BUILD=$(TOP_BUILD)/clock NXR_ECO_SOURCE=$(TOP_BUILD)/eco/final NXR_HOP_VIEWS=$(HOP_VIEWS) \
	  NXR_THREADS=$(TOP_ROUTE_THREADS) openroad -exit flow/scripts/top_eco_clock.tcl > $(TOP_BUILD)/clock.log 2>&1

$(TOP_BUILD)/clock/eco/final.odb: $(TOP_BUILD)/clock/eco/repaired.odb $(TOP_BUILD)/stamps/clock_route.sha
	@$(call eco_route,$(TOP_BUILD)/clock,$(TOP_BUILD)/clock_route)

$(TOP_BUILD)/clock/eco/final.def $(TOP_BUILD)/clock/eco/final.spef $(TOP_BUILD)/clock/eco/final.v \
  $(TOP_BUILD)/clock/eco/route_drc.rpt: $(TOP_BUILD)/clock/eco/final.odb

# A third round of top_eco.tcl on the clock round's routed database mends the
# setup, hold and router markers that the clock round leaves, with touchup/
# as its build folder.
TOP_SOURCES_touchup       = flow/scripts/top_eco.tcl flow/scripts/eco_markers.tcl flow/scripts/top_clock_flavours.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_touchup_route = flow/scripts/top_eco_route.tcl flow/scripts/trunk_guides.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
$(TOP_BUILD)/touchup/eco/repaired.odb: $(TOP_BUILD)/clock/eco/final.odb $(TOP_BUILD)/stamps/touchup.sha
	NXR_BUILD=$(TOP_BUILD)/touchup NXR_ECO_SOURCE=$(TOP_BUILD)/clock/eco/final NXR_HOP_VIEWS=$(HOP_VIEWS) \
	  NXR_THREADS=$(TOP_ROUTE_THREADS) openroad -exit flow/scripts/top_eco.tcl > $(TOP_BUILD)/touchup.log 2>&1

$(TOP_BUILD)/touchup/eco/final.odb: $(TOP_BUILD)/touchup/eco/repaired.odb $(TOP_BUILD)/stamps/touchup_route.sha
	@$(call eco_route,$(TOP_BUILD)/touchup,$(TOP_BUILD)/touchup_route)

$(TOP_BUILD)/touchup/eco/final.def $(TOP_BUILD)/touchup/eco/final.spef $(TOP_BUILD)/touchup/eco/final.v: \
  $(TOP_BUILD)/touchup/eco/final.odb

# A fourth round of top_eco.tcl on the touchup round's routed database, with
# finish/ as its build folder (make top-finish), is outside the chain: the
# trim stage reads the touchup round's outputs and routes the nets at that
# round's markers again itself. The round last ran at aad1e15, and stays for
# a touchup route that leaves a timing or slew fault, such as a rerouted
# scan net whose slew at SS passes 0.32 ns (run record "trunk on M6").
TOP_SOURCES_finish       = flow/scripts/top_eco.tcl flow/scripts/eco_markers.tcl flow/scripts/top_clock_flavours.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_finish_route = flow/scripts/top_eco_route.tcl flow/scripts/trunk_guides.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
$(TOP_BUILD)/finish/eco/repaired.odb: $(TOP_BUILD)/touchup/eco/final.odb $(TOP_BUILD)/stamps/finish.sha
	NXR_BUILD=$(TOP_BUILD)/finish NXR_ECO_SOURCE=$(TOP_BUILD)/touchup/eco/final NXR_HOP_VIEWS=$(HOP_VIEWS) \
	  NXR_THREADS=$(TOP_ROUTE_THREADS) openroad -exit flow/scripts/top_eco.tcl > $(TOP_BUILD)/finish.log 2>&1

$(TOP_BUILD)/finish/eco/final.odb: $(TOP_BUILD)/finish/eco/repaired.odb $(TOP_BUILD)/stamps/finish_route.sha
	@$(call eco_route,$(TOP_BUILD)/finish,$(TOP_BUILD)/finish_route)

$(TOP_BUILD)/finish/eco/final.def $(TOP_BUILD)/finish/eco/final.spef $(TOP_BUILD)/finish/eco/final.v: \
  $(TOP_BUILD)/finish/eco/final.odb

# The trim stage fits the top's ring registers into the window that the
# hops' own registers leave under the skew limit, by the flavour of the
# clock cells above them, and brings flat setup on the hop inputs up by the
# flavour of the top's hold buffers there, on the touchup round's routed
# database. A flavour keeps its footprint and wires; only a register that
# sits on a branch's own net, too far from the registers below that branch,
# moves to a leaf's net, and those nets are routed again.
# top_hop_window.tcl and top_flat_slacks.tcl read the hops' register
# arrivals and the flat slack through the top's hold buffers from the flat
# ring (both netlists, each level's extraction); top_eco_trim.tcl trims the
# clock at SS into trim/eco/clocked.odb, top_eco_trim_setup.tcl sets the
# hold buffers and moves the registers at SS and FF into
# trim/eco/repaired.odb, with the wires of the nets at the touchup round's
# markers taken off and keep-outs over the supply landings there, and
# top_eco_route.tcl routes it into trim/eco/.
TOP_SOURCES_trim = flow/scripts/top_hop_window.tcl flow/scripts/top_flat_slacks.tcl scripts/flat_design.tcl \
                   flow/scripts/top_eco_trim.tcl flow/scripts/top_eco_trim_setup.tcl flow/scripts/eco_markers.tcl \
                   flow/scripts/top_clock_flavours.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_SOURCES_trim_route = flow/scripts/top_eco_route.tcl flow/scripts/trunk_guides.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
TOP_TRIM_FLAT = FLAT_TOP_NETLIST=$(TOP_BUILD)/touchup/eco/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/touchup/eco/final.spef \
                FLAT_HOP_NETLIST=$(HOP_BUILD)/final.v FLAT_HOP_VIEWS=$(HOP_VIEWS) FLAT_THREADS=1
TOP_TRIM = NXR_BUILD=$(TOP_BUILD)/trim NXR_ECO_SOURCE=$(TOP_BUILD)/touchup/eco/final NXR_HOP_VIEWS=$(HOP_VIEWS) \
           NXR_HOP_WINDOW=$(TOP_BUILD)/trim/hop_window.rpt NXR_FLAT_SLACKS_SS=$(TOP_BUILD)/trim/flat_slacks_SS.rpt \
           NXR_FLAT_SLACKS_FF=$(TOP_BUILD)/trim/flat_slacks_FF.rpt NXR_THREADS=4
$(TOP_BUILD)/trim/hop_window.rpt: $(TOP_BUILD)/touchup/eco/final.odb $(TOP_BUILD)/stamps/trim.sha
	mkdir -p $(TOP_BUILD)/trim
	$(TOP_TRIM_FLAT) FLAT_WORK=$(TOP_BUILD)/trim/flat_window HOP_WINDOW=$@ \
	  sta -no_init -no_splash -exit flow/scripts/top_hop_window.tcl > $(TOP_BUILD)/trim_window.log 2>&1

$(TOP_BUILD)/trim/flat_slacks_%.rpt: $(TOP_BUILD)/touchup/eco/final.odb $(TOP_BUILD)/stamps/trim.sha
	mkdir -p $(TOP_BUILD)/trim
	$(TOP_TRIM_FLAT) FLAT_CORNER=$* FLAT_WORK=$(TOP_BUILD)/trim/flat_$* FLAT_SLACKS=$@ \
	  sta -no_init -no_splash -exit flow/scripts/top_flat_slacks.tcl > $(TOP_BUILD)/trim_slacks_$*.log 2>&1

$(TOP_BUILD)/trim/eco/clocked.odb: $(TOP_BUILD)/trim/hop_window.rpt
	$(TOP_TRIM) openroad -exit flow/scripts/top_eco_trim.tcl > $(TOP_BUILD)/trim.log 2>&1

$(TOP_BUILD)/trim/eco/repaired.odb: $(TOP_BUILD)/trim/eco/clocked.odb $(TOP_BUILD)/trim/flat_slacks_SS.rpt \
  $(TOP_BUILD)/trim/flat_slacks_FF.rpt
	$(TOP_TRIM) openroad -exit flow/scripts/top_eco_trim_setup.tcl > $(TOP_BUILD)/trim_setup.log 2>&1

$(TOP_BUILD)/trim/eco/final.odb: $(TOP_BUILD)/trim/eco/repaired.odb $(TOP_BUILD)/stamps/trim_route.sha
	@$(call eco_route,$(TOP_BUILD)/trim,$(TOP_BUILD)/trim_route)

$(TOP_BUILD)/trim/eco/final.def $(TOP_BUILD)/trim/eco/final.spef $(TOP_BUILD)/trim/eco/final.v \
  $(TOP_BUILD)/trim/eco/route_drc.rpt: $(TOP_BUILD)/trim/eco/final.odb

# The grid stage widens the top's M8 and M9 straps, which carry only power,
# on the trim stage's routed database (top_eco_grid.tcl), so that no signal
# wire changes, and writes the hand-off in grid/eco/.
TOP_SOURCES_grid = flow/scripts/top_eco_grid.tcl $(TOP_SETUP) constraints/nxr_ring.func.sdc
$(TOP_BUILD)/grid/eco/final.odb: $(TOP_BUILD)/trim/eco/final.odb $(TOP_BUILD)/stamps/grid.sha
	NXR_BUILD=$(TOP_BUILD)/grid NXR_ECO_SOURCE=$(TOP_BUILD)/trim/eco/final NXR_HOP_VIEWS=$(HOP_VIEWS) \
	  NXR_THREADS=4 openroad -exit flow/scripts/top_eco_grid.tcl > $(TOP_BUILD)/grid.log 2>&1

$(TOP_BUILD)/grid/eco/final.def $(TOP_BUILD)/grid/eco/final.spef $(TOP_BUILD)/grid/eco/final.v \
  $(TOP_BUILD)/grid/eco/route_drc.rpt: $(TOP_BUILD)/grid/eco/final.odb

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
# The hop's layout is merged from its own GDS. Its SRAMs stay empty cells.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavour,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
           $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(abspath $(HOP_VIEWS))/nxr_hop.lef
TOP_GDS  = $(foreach flavour,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
           $(HOP_BUILD)/final.gds

# The technology file's LEF paths count from the streamed DEF's folder, or
# the GDS loses its vias with only a warning, so it is written into that
# folder.
$(TOP_LYT): $(TOP_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(TOP_LEFS) --reference-dir $(dir $(TOP_FINAL))

# The stamp reads the technology file, so that is made first. The DEF has no
# recipe of its own, so the database is named as well (as in the hop's).
$(TOP_BUILD)/stamps/gds.sha: $(TOP_LYT)
$(TOP_BUILD)/final.gds: $(TOP_FINAL).def $(TOP_FINAL).odb $(HOP_BUILD)/final.gds $(TOP_BUILD)/stamps/gds.sha
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
	  -rd design_name=nxr_ring \
	  -rd in_def=$(TOP_FINAL).def \
	  -rd in_files="$(TOP_GDS)" \
	  -rd seal_file="" \
	  -rd layer_map="" \
	  -rd tech_file=$(TOP_LYT) \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1

$(TOP_BUILD)/layout.png: $(TOP_BUILD)/final.gds $(TOP_BUILD)/stamps/picture.sha
	klayout -zz -rd gds=$< -rd png=$@ -rd height=400 \
	  -r flow/scripts/gds_picture.py > $(TOP_BUILD)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views of the top, one corner a session
# ----------------------------------------------------------------------------
TOP_VIEWS_DIR = $(TOP_BUILD)/views
$(TOP_VIEWS_DIR)/nxr_ring_slow.lib: $(TOP_FINAL).odb $(HOP_VIEWS)/nxr_hop_slow.lib $(TOP_BUILD)/stamps/views_SS.sha
	NXR_FINAL=$(TOP_FINAL) TOP_CORNER=SS $(TOP_STAGE) flow/scripts/top_views.tcl > $(TOP_BUILD)/views_SS.log 2>&1

$(TOP_VIEWS_DIR)/nxr_ring_typical.lib: $(TOP_FINAL).odb $(HOP_VIEWS)/nxr_hop_typical.lib $(TOP_BUILD)/stamps/views_TT.sha
	NXR_FINAL=$(TOP_FINAL) TOP_CORNER=TT $(TOP_STAGE) flow/scripts/top_views.tcl > $(TOP_BUILD)/views_TT.log 2>&1

$(TOP_VIEWS_DIR)/nxr_ring_fast.lib: $(TOP_FINAL).odb $(HOP_VIEWS)/nxr_hop_fast.lib $(TOP_BUILD)/stamps/views_FF.sha
	NXR_FINAL=$(TOP_FINAL) TOP_CORNER=FF $(TOP_STAGE) flow/scripts/top_views.tcl > $(TOP_BUILD)/views_FF.log 2>&1

.PHONY: top-place top-cts top-groute top-route top-eco top-finish top-gds top-handoff top-picture top-signoff
top-place:   $(TOP_BUILD)/place.odb
top-cts:     $(TOP_BUILD)/cts.odb
top-groute:  $(TOP_BUILD)/groute.odb
top-route:   $(TOP_BUILD)/final.odb
top-eco:     $(TOP_FINAL).odb
top-finish:  $(TOP_BUILD)/finish/eco/final.odb
top-gds:     $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/layout.png
top-handoff: $(TOP_BUILD)/final.gds $(TOP_VIEWS_DIR)/nxr_ring_slow.lib $(TOP_VIEWS_DIR)/nxr_ring_typical.lib $(TOP_VIEWS_DIR)/nxr_ring_fast.lib

TOP_SIGNOFF_JOBS ?= 8
top-signoff: $(TOP_BUILD)/final.gds top-views signoff/nxr_ring.bumps.toml
	signoff run signoff/nxr_ring.toml -j $(TOP_SIGNOFF_JOBS)

# The sign-off configuration includes the bump sources, so the generated
# file is committed under signoff/.
signoff/nxr_ring.bumps.toml: $(TOP_BUILD)/bumps.toml
	cp $< $@

.PHONY: top-bumps top-early
top-bumps: signoff/nxr_ring.bumps.toml

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/nxr_ring.toml --early $(TOP_BUILD)/place.odb --out $(TOP_BUILD)/early
