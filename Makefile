# SEASPRAY-CGR implementation: synthesis and layout of seaspray_tile and seaspray_top
# Stages restart when the hash of their inputs changes (flow/lib/stamp.sh).

include tools/tools.mk

PLATFORM = $(FLOW_HOME)/platforms/asap7
STAMP = flow/lib/stamp.sh
RTL = $(sort $(wildcard rtl/*.sv))
TILE_RTL = rtl/seaspray_pkg.sv rtl/seaspray_clock_gate.sv $(sort $(wildcard rtl/seaspray_tile*.sv))
MACRO_LIBS = $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

TILE = build/seaspray_tile
TOP = build/seaspray_top
TILE_SYNTH = build/synth/seaspray_tile
TOP_SYNTH = build/synth/seaspray_top

.PHONY: all tile top FORCE
.PHONY: synth-tile floorplan-tile pdn-tile place-tile cts-tile groute-tile route-tile eco-tile final-tile views-tile
.PHONY: picture-tile route-picture-tile check-tile signoff-tile
.PHONY: synth-top floorplan-top pdn-top place-top route-trial-top cts-top check-clock-top route-trial-cts-top
.PHONY: drop-estimate-top groute-top route-top eco-top ports-top hold-top final-top bumps-top picture-top route-picture-top check-top grid-trial-top views-top handoff-top
.PHONY: early-tile early-top ci-layout ci-equivalence

all: tile top
tile: place-tile picture-tile check-tile
top: place-top picture-top check-top

# Tile synthesis
synth-tile: $(TILE_SYNTH)/seaspray_tile.v
$(TILE_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ $(TILE_RTL) tools/synth_block.tcl tools/tools.mk constraints/seaspray_tile.func.sdc constraints/seaspray_tile.ports.sdc
$(TILE_SYNTH)/seaspray_tile.v: $(TILE_SYNTH)/inputs.stamp
	$(call synthesize,seaspray_tile,constraints/seaspray_tile.func.sdc,$(TILE_SYNTH),$(TILE_RTL))

# Tile layout
TILE_SETUP = flow/lib/common.tcl $(LAYOUT_HOOKS) flow/seaspray_tile/setup.tcl constraints/seaspray_tile.func.sdc constraints/seaspray_tile.ports.sdc

floorplan-tile: $(TILE)/floorplan.odb
$(TILE)/floorplan.stamp: $(TILE_SYNTH)/seaspray_tile.v FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/lib/scan.tcl flow/seaspray_tile/floorplan.tcl
$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call layout,flow/seaspray_tile/floorplan.tcl,$(TILE)/floorplan.log)

pdn-tile: $(TILE)/pdn.odb
$(TILE)/pdn.stamp: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/floorplan.def $(TILE_SETUP) flow/seaspray_tile/pdn.tcl
$(TILE)/pdn.odb: $(TILE)/pdn.stamp
	$(call layout,flow/seaspray_tile/pdn.tcl,$(TILE)/pdn.log)

place-tile: $(TILE)/place.odb
$(TILE)/place.stamp: $(TILE)/pdn.odb FORCE
	@$(STAMP) $@ $(TILE)/pdn.def $(TILE_SETUP) flow/lib/scan.tcl flow/seaspray_tile/place.tcl
$(TILE)/place.odb: $(TILE)/place.stamp
	$(call layout,flow/seaspray_tile/place.tcl,$(TILE)/place.log)

cts-tile: $(TILE)/cts.odb
$(TILE)/cts.stamp: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $(TILE)/place.def $(TILE_SETUP) flow/seaspray_tile/cts.tcl
$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call layout,flow/seaspray_tile/cts.tcl,$(TILE)/cts.log)

groute-tile: $(TILE)/groute.odb
$(TILE)/groute.stamp: $(TILE)/cts.odb FORCE
	@$(STAMP) $@ $(TILE)/cts.def $(TILE_SETUP) flow/seaspray_tile/groute.tcl
$(TILE)/groute.odb: $(TILE)/groute.stamp
	$(call layout,flow/seaspray_tile/groute.tcl,$(TILE)/groute.log)

route-tile: $(TILE)/route.odb
$(TILE)/route.stamp: $(TILE)/groute.odb FORCE
	@$(STAMP) $@ $(TILE)/groute.def $(TILE_SETUP) flow/seaspray_tile/route.tcl
$(TILE)/route.odb: $(TILE)/route.stamp
	$(call layout,flow/seaspray_tile/route.tcl,$(TILE)/route.log)

# Timing ECO on the routed tile
eco-tile: $(TILE)/eco.odb
$(TILE)/eco.stamp: $(TILE)/route.odb FORCE
	@$(STAMP) $@ $(TILE)/route.def $(TILE_SETUP) flow/seaspray_tile/eco.tcl
$(TILE)/eco.odb: $(TILE)/eco.stamp
	$(call layout,flow/seaspray_tile/eco.tcl,$(TILE)/eco.log)

# Database, DEF, netlist, parasitics and GDS for sign-off
final-tile: $(TILE)/final.gds
$(TILE)/final.stamp: $(TILE)/eco.odb FORCE
	@$(STAMP) $@ $(TILE)/eco.def $(TILE_SETUP) flow/seaspray_tile/final.tcl flow/lib/stream_gds.py
$(TILE)/final.gds: $(TILE)/final.stamp
	$(call layout,flow/seaspray_tile/final.tcl,$(TILE)/final.log)
	$(STAGE_TIME) -o $(TILE)/gds.log klayout -zz -r flow/lib/stream_gds.py -rd def=$(TILE)/final.def -rd out=$@ > $(TILE)/gds.log 2>&1 \
	  || { tail -5 $(TILE)/gds.log; rm -f $@; exit 1; }
$(TILE)/final.odb $(TILE)/final.def: $(TILE)/final.gds ;

# Tile views for the top, one corner a session, from the final layout (VIEW_SOURCE=cts
# gives early views from the clock tree stage)
VIEW_SOURCE ?= final
views-tile: $(TILE)/views/seaspray_tile.lef
$(TILE)/views.stamp: $(TILE)/$(VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ $(TILE)/$(VIEW_SOURCE).def $(TILE_SETUP) flow/seaspray_tile/abstract.tcl
$(TILE)/views/seaspray_tile.lef: $(TILE)/views.stamp
	$(call layout_with,VIEW_CORNER=fast VIEW_SOURCE=$(VIEW_SOURCE),flow/seaspray_tile/abstract.tcl,$(TILE)/views_fast.log)
	$(call layout_with,VIEW_CORNER=typical VIEW_SOURCE=$(VIEW_SOURCE),flow/seaspray_tile/abstract.tcl,$(TILE)/views_typical.log)
	$(call layout_with,VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE),flow/seaspray_tile/abstract.tcl,$(TILE)/views_slow.log)

picture-tile: runs/seaspray_tile_place.png
runs/seaspray_tile_place.png: $(TILE)/place.odb flow/checks/picture.tcl
	BLOCK=seaspray_tile STAGE=place IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/checks/picture.tcl > $(TILE)/picture.log 2>&1

route-picture-tile: runs/seaspray_tile_final.png
runs/seaspray_tile_final.png: $(TILE)/final.gds flow/checks/picture.tcl
	BLOCK=seaspray_tile STAGE=final RESOLUTION=0.25 IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/checks/picture.tcl > $(TILE)/picture_final.log 2>&1

check-tile:
	BLOCK=seaspray_tile openroad -no_init -exit flow/checks/check_layout.tcl

# Whole sign-off of the routed tile (20 to 40 minutes, up to 20 GB)
signoff-tile: $(TILE)/final.gds
	signoff run signoff/seaspray_tile.toml --out build/signoff/tile -j 4

early-tile:
	signoff run signoff/seaspray_tile.toml --early $(TILE)/place.def

# Top synthesis, with the tile as a hardened block by its slow view
synth-top: $(TOP_SYNTH)/seaspray_top.v
$(TOP_SYNTH)/inputs.stamp: $(TILE)/views/seaspray_tile.lef FORCE
	@$(STAMP) $@ $(RTL) tools/synth_block.tcl tools/tools.mk constraints/seaspray_top.func.sdc constraints/seaspray_top.ports.sdc $(TILE)/views/seaspray_tile_slow.lib
$(TOP_SYNTH)/seaspray_top.v: $(TOP_SYNTH)/inputs.stamp
	$(call synthesize,seaspray_top,constraints/seaspray_top.func.sdc,$(TOP_SYNTH),$(foreach lib,$(MACRO_LIBS) $(TILE)/views/seaspray_tile_slow.lib,-lib $(lib)) -blackbox seaspray_tile $(RTL))

# Top layout
TOP_SETUP = flow/lib/common.tcl $(LAYOUT_HOOKS) flow/seaspray_top/setup.tcl constraints/seaspray_top.func.sdc constraints/seaspray_top.ports.sdc $(TILE)/views/seaspray_tile.lef $(TILE)/views/seaspray_tile_slow.lib $(TILE)/views/seaspray_tile_fast.lib $(TILE)/scan_chains.txt

floorplan-top: $(TOP)/floorplan.odb
$(TOP)/floorplan.stamp: $(TOP_SYNTH)/seaspray_top.v FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/lib/scan.tcl flow/seaspray_top/floorplan.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,flow/seaspray_top/floorplan.tcl,$(TOP)/floorplan.log)

pdn-top: $(TOP)/pdn.odb
$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.def $(TOP_SETUP) flow/seaspray_top/grid.tcl flow/seaspray_top/pdn.tcl
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call layout,flow/seaspray_top/pdn.tcl,$(TOP)/pdn.log)

place-top: $(TOP)/place.odb
$(TOP)/place.stamp: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP)/pdn.def $(TOP_SETUP) flow/lib/scan.tcl flow/seaspray_top/chains.tcl flow/seaspray_top/broadcast.tcl flow/seaspray_top/place.tcl
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout,flow/seaspray_top/place.tcl,$(TOP)/place.log)

# Trial global routes of the placement and of the clock tree: reports only
route-trial-top: $(TOP)/reports/place_groute_broadcast.txt
$(TOP)/reports/place_groute_broadcast.txt: $(TOP)/place.odb flow/seaspray_top/route_trial.tcl
	$(call layout_with,STAGE=place,flow/seaspray_top/route_trial.tcl,$(TOP)/place_groute.log)

cts-top: $(TOP)/cts.odb
$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.def $(TOP_SETUP) flow/lib/scan.tcl flow/seaspray_top/broadcast.tcl flow/seaspray_top/clock.tcl flow/seaspray_top/cts.tcl
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call layout,flow/seaspray_top/cts.tcl,$(TOP)/cts.log)

# Skew of clk across the compute domain, tiles' insertion delay included; fails over 100 ps
# Trial of the power grid with other strap pitches on a finished top database, with the
# layout tool's own static drop solver: make grid-trial-top GRID_NAME=N GRID_PITCHES="M5 M6 M7 M8/M9"
GRID_STAGE = final
GRID_PITCHES = 5.4 7.2 14.4 12.6
GRID_NAME = trial
# Macros' power in mW, by master, for the solver (the tile's timing view has none)
GRID_MACRO_MW =
# Pads of VDD for the solver (bumps.py's third file); empty feeds it over the M9 straps
GRID_VSRC =
# File for the DEF with the trial grid, for drop-estimate-top; empty writes none
GRID_DEF =
grid-trial-top:
	mkdir -p $(TOP)/grid_trial/$(GRID_NAME)
	$(call layout_with,GRID_STAGE=$(GRID_STAGE) GRID_PITCHES="$(GRID_PITCHES)" GRID_OUT=$(TOP)/grid_trial/$(GRID_NAME) GRID_MACRO_MW="$(GRID_MACRO_MW)" GRID_VSRC="$(GRID_VSRC)" GRID_DEF="$(GRID_DEF)",flow/checks/grid_trial.tcl,$(TOP)/grid_trial/$(GRID_NAME)/trial.log)
	$(PYTHON_EXE) flow/checks/grid_map.py $(TOP)/grid_trial/$(GRID_NAME)/vdd.csv 0.7 > $(TOP)/grid_trial/$(GRID_NAME)/map.txt
	rm -f $(TOP)/grid_trial/$(GRID_NAME)/vdd.csv
	head -1 $(TOP)/grid_trial/$(GRID_NAME)/map.txt

# Static drop on VDD by OpenROAD at the planned bumps, on the final DEF or a grid trial's:
# make drop-estimate-top DROP_NAME=N DROP_DEF=FILE (about 30 minutes and 27 GB at six threads)
DROP_NAME = final
DROP_DEF = $(TOP)/final.def
DROP_THREADS = 6
# The tile's power is its own sign-off run's, the SRAMs' the specification's
DROP_MACRO_MW = seaspray_tile 25.51 fakeram_256x128 2.5 fakeram7_256x256 4.0 fakeregfile_128x64 1.5
DROP_DIR = $(TOP)/drop/$(DROP_NAME)
drop-estimate-top:
	mkdir -p $(DROP_DIR)
	python3 flow/seaspray_top/bumps.py $(DROP_DEF) $(DROP_DIR)/bumps.toml $(DROP_DIR)/vdd.vsrc
	env DEF=$(DROP_DEF) LEFS="$(TOP_GDS_LEFS)" VSRC=$(DROP_DIR)/vdd.vsrc MACRO_MW="$(DROP_MACRO_MW)" OUT=$(DROP_DIR) \
	  $(STAGE_TIME) -o $(DROP_DIR)/estimate.log openroad -no_splash -threads $(DROP_THREADS) -exit flow/checks/drop_estimate.tcl \
	  > $(DROP_DIR)/estimate.log 2>&1 || { tail -20 $(DROP_DIR)/estimate.log; exit 1; }
	$(PYTHON_EXE) flow/checks/grid_map.py $(DROP_DIR)/vdd.csv 0.7 > $(DROP_DIR)/map.txt
	rm -f $(DROP_DIR)/vdd.csv
	head -1 $(DROP_DIR)/map.txt

check-clock-top: $(TOP)/cts.odb
	$(call layout_with,STAGE=cts,flow/checks/clock_skew.tcl,$(TOP)/cts_clock_skew.log)

route-trial-cts-top: $(TOP)/reports/cts_groute_broadcast.txt
$(TOP)/reports/cts_groute_broadcast.txt: $(TOP)/cts.odb flow/seaspray_top/route_trial.tcl
	$(call layout_with,STAGE=cts,flow/seaspray_top/route_trial.tcl,$(TOP)/cts_groute.log)

groute-top: $(TOP)/groute.odb
$(TOP)/groute.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(TOP)/cts.def $(TOP_SETUP) flow/seaspray_top/broadcast.tcl flow/seaspray_top/routing.tcl flow/seaspray_top/groute.tcl
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call layout,flow/seaspray_top/groute.tcl,$(TOP)/groute.log)

route-top: $(TOP)/route.odb
$(TOP)/route.stamp: $(TOP)/groute.odb FORCE
	@$(STAMP) $@ $(TOP)/groute.def $(TOP_SETUP) flow/seaspray_top/broadcast.tcl flow/seaspray_top/routing.tcl flow/seaspray_top/route.tcl
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,flow/seaspray_top/route.tcl,$(TOP)/route.log)

# Timing ECO on the routed top
eco-top: $(TOP)/eco.odb
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.def $(TOP_SETUP) flow/seaspray_top/broadcast.tcl flow/seaspray_top/routing.tcl flow/seaspray_top/clock.tcl flow/seaspray_top/clock_spread.tcl flow/seaspray_top/eco.tcl
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call layout,flow/seaspray_top/eco.tcl,$(TOP)/eco.log)

# Database, DEF, netlist, parasitics and GDS for sign-off. The GDS takes the tile's own,
# and draws the SRAMs from their LEF views, since the kit has no layouts of them.
TOP_MACROS = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(TILE)/views/seaspray_tile.lef
TOP_GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE)/final.gds
# Port buffers that the repairs left out, mended on the routed layout
ports-top: $(TOP)/ports.odb
$(TOP)/ports.stamp: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $(TOP)/eco.def $(TOP_SETUP) flow/seaspray_top/broadcast.tcl flow/seaspray_top/routing.tcl flow/seaspray_top/ports.tcl
$(TOP)/ports.odb: $(TOP)/ports.stamp
	$(call layout,flow/seaspray_top/ports.tcl,$(TOP)/ports.log)

# Parasitics of the port stage's layout from OpenROAD's extraction, the one that sign-off
# runs (OpenROAD reads the DEF, not the flow's database)
RCX_THREADS = 4
$(TOP)/ports_rcx.stamp: $(TOP)/ports.odb FORCE
	@$(STAMP) $@ $(TOP)/ports.def $(TOP_GDS_LEFS) flow/seaspray_top/extract.tcl
$(TOP)/ports_rcx.spef: $(TOP)/ports_rcx.stamp
	env DEF=$(TOP)/ports.def SPEF=$@ LEFS="$(TOP_GDS_LEFS)" RULES=$(PLATFORM)/rcx_patterns.rules \
	  $(STAGE_TIME) -o $(TOP)/ports_rcx.log openroad -no_splash -threads $(RCX_THREADS) -exit flow/seaspray_top/extract.tcl \
	  > $(TOP)/ports_rcx.log 2>&1 || { tail -20 $(TOP)/ports_rcx.log; rm -f $@; exit 1; }

# Hold repair on those parasitics, on the routed layout
hold-top: $(TOP)/hold.odb
$(TOP)/hold.stamp: $(TOP)/ports.odb $(TOP)/ports_rcx.spef FORCE
	@$(STAMP) $@ $(TOP)/ports.def $(TOP)/ports_rcx.stamp $(TOP_SETUP) flow/seaspray_top/broadcast.tcl flow/seaspray_top/routing.tcl flow/seaspray_top/hold.tcl
$(TOP)/hold.odb: $(TOP)/hold.stamp
	$(call layout,flow/seaspray_top/hold.tcl,$(TOP)/hold.log)

final-top: $(TOP)/final.gds
$(TOP)/final.stamp: $(TOP)/hold.odb $(TILE)/final.gds FORCE
	@$(STAMP) $@ $(TOP)/hold.def $(TILE)/final.def $(TOP_SETUP) flow/seaspray_top/broadcast.tcl flow/seaspray_top/final.tcl flow/lib/stream_gds.py
$(TOP)/final.gds: $(TOP)/final.stamp
	$(call layout,flow/seaspray_top/final.tcl,$(TOP)/final.log)
	$(STAGE_TIME) -o $(TOP)/gds.log klayout -zz -r flow/lib/stream_gds.py -rd def=$(TOP)/final.def -rd out=$@ \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" -rd lef_macros="$(TOP_MACROS)" > $(TOP)/gds.log 2>&1 \
	  || { tail -5 $(TOP)/gds.log; rm -f $@; exit 1; }
$(TOP)/final.odb $(TOP)/final.def: $(TOP)/final.gds ;

# Hand-off views of the top from the final layout: LEF abstract, a timing model for each
# corner of the tile's views (one session a corner) and the functional SDC as read.
# handoff-top copies them into views/, where sign-off's rebuilt check compares the
# committed files with the ones just built.
TOP_VIEWS = seaspray_top.lef seaspray_top_slow.lib seaspray_top_typical.lib seaspray_top_fast.lib seaspray_top.sdc
views-top: $(TOP)/views/seaspray_top.lef
$(TOP)/views.stamp: $(TOP)/final.gds FORCE
	@$(STAMP) $@ $(TOP)/final.def $(TOP_SETUP) $(TILE)/views/seaspray_tile_typical.lib flow/seaspray_top/views.tcl
$(TOP)/views/seaspray_top.lef: $(TOP)/views.stamp
	$(call layout_with,VIEW_CORNER=fast,flow/seaspray_top/views.tcl,$(TOP)/views_fast.log)
	$(call layout_with,VIEW_CORNER=typical,flow/seaspray_top/views.tcl,$(TOP)/views_typical.log)
	$(call layout_with,VIEW_CORNER=slow,flow/seaspray_top/views.tcl,$(TOP)/views_slow.log)

handoff-top: views-top
	mkdir -p views
	cp $(addprefix $(TOP)/views/,$(TOP_VIEWS)) views/

# Feed points of the top's drop analysis under the planned bumps, for sign-off's [power]
bumps-top: $(TOP)/final.gds
	python3 flow/seaspray_top/bumps.py $(TOP)/final.def signoff/seaspray_top.bumps.toml $(TOP)/bumps_vdd.vsrc

picture-top: runs/seaspray_top_place.png
runs/seaspray_top_place.png: $(TOP)/place.odb flow/checks/picture.tcl
	BLOCK=seaspray_top STAGE=place IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/checks/picture.tcl > $(TOP)/picture.log 2>&1

route-picture-top: runs/seaspray_top_final.png
runs/seaspray_top_final.png: $(TOP)/final.gds flow/checks/picture.tcl
	BLOCK=seaspray_top STAGE=final RESOLUTION=2.0 IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/checks/picture.tcl > $(TOP)/picture_final.log 2>&1

check-top:
	BLOCK=seaspray_top openroad -no_init -exit flow/checks/check_layout.tcl

early-top:
	signoff run signoff/seaspray_top.toml --early $(TOP)/place.def

# Flat timing of the routed top with every tile by its own netlist and parasitics, one
# session for each mode and corner, then a one-page summary. In a SPEF path % stands for
# the corner. A session takes about 19 min and 16 GB, so FLAT_JOBS (at most 4) is kept
# at what the machine's free memory allows.
.PHONY: flat-timing-top
FLAT = $(TOP)/flat
FLAT_TOP_NETLIST = $(TOP)/final.v
FLAT_TOP_SPEF = $(TOP)/final_%.spef
FLAT_TOP_DEF = $(TOP)/final.def
FLAT_TILE_NETLIST = $(TILE)/final.v
FLAT_TILE_SPEF = $(TILE)/final_%.spef
FLAT_TILE_DEF = $(TILE)/final.def
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_REPORTS = $(foreach session,$(FLAT_SESSIONS),$(TOP)/reports/flat_$(session).txt)
FLAT_JOBS = 1
# Fillers and taps have no timing view and no connection, so they leave the netlists.
FLAT_PHYSICAL = '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$'

flat-timing-top:
	mkdir -p $(FLAT) $(TOP)/reports
	rm -f $(TOP)/reports/flat_*.txt
	LC_ALL=C grep -v -E $(FLAT_PHYSICAL) $(FLAT_TOP_NETLIST) > $(FLAT)/seaspray_top.v
	LC_ALL=C grep -v -E $(FLAT_PHYSICAL) $(FLAT_TILE_NETLIST) > $(FLAT)/seaspray_tile.v
	python3 flow/checks/def_routes.py $(FLAT_TOP_DEF) $(FLAT)/routes.txt --block seaspray_tile=$(FLAT_TILE_DEF)
	$(MAKE) -k -j $(FLAT_JOBS) $(FLAT_REPORTS)
	python3 flow/checks/flat_summary.py $(TOP)/reports/flat_summary.txt $(FLAT_REPORTS)

$(TOP)/reports/flat_%.txt: FORCE
	env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_THREADS=1 \
	  FLAT_TOP_NETLIST=$(FLAT)/seaspray_top.v FLAT_TILE_NETLIST=$(FLAT)/seaspray_tile.v FLAT_ROUTES=$(FLAT)/routes.txt \
	  FLAT_TOP_SPEF=$(subst %,$(word 2,$(subst _, ,$*)),$(FLAT_TOP_SPEF)) \
	  FLAT_TILE_SPEF=$(subst %,$(word 2,$(subst _, ,$*)),$(FLAT_TILE_SPEF)) FLAT_REPORT=$@ \
	  /usr/bin/time -o $(FLAT)/$*.log -a -f "session wall %e s, peak %M kB" \
	  sta -no_init -no_splash -exit flow/checks/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	  || { grep -h "^Error\|^flat timing" $(FLAT)/$*.log | tail -5; tail -1 $(FLAT)/$*.log; rm -f $@; exit 1; }
	tail -2 $(FLAT)/$*.log

# Own checks
.PHONY: slvt-tile slvt-top reset-x reset-x-gates scan-tile scan-top own-checks
own-checks: slvt-tile slvt-top reset-x reset-x-gates scan-tile scan-top

# SLVT share of a level's layout; the top's second count takes in every tile's cells
CHECK_STAGE = place
slvt-tile:
	python3 flow/checks/slvt_share.py $(TILE)/$(CHECK_STAGE).def
slvt-top:
	python3 flow/checks/slvt_share.py $(TOP)/$(CHECK_STAGE).def
	python3 flow/checks/slvt_share.py $(TOP)/$(CHECK_STAGE).def --block seaspray_tile=$(TILE)/$(CHECK_STAGE).def

# Reset check of the RTL; SIM_RTL can point at a changed copy of rtl/
SIM_RTL = rtl
CHECKS = build/checks
reset-x:
	mkdir -p $(CHECKS)
	tools/simulate.sh rtl reset_x_tb $(CHECKS)/reset_x.log $(SIM_RTL)/seaspray_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(SIM_RTL)/*.sv))) $(SIM_RTL)/macros/*.sv tb/models/icg_cell.sv tb/models/inv_cell.sv tb/models/ao22_cell.sv tb/reset_x_tb.sv
	grep -v "^ *$$" $(CHECKS)/reset_x.log | tail -11
	grep -q "^RESET X PASS" $(CHECKS)/reset_x.log

# Netlists of the placed levels and the kit's cell models for gate-level runs
GATES = build/gates
CELL_MODELS = $(GATES)/asap7_cells.v
$(CELL_MODELS): flow/checks/cell_models.py
	mkdir -p $(GATES)
	python3 $< $(PLATFORM)/verilog/stdcell $@
$(GATES)/seaspray_tile.v: $(TILE)/place.odb flow/checks/write_netlist.tcl
	mkdir -p $(GATES)
	$(call layout_with,ODB=$< NETLIST=$@,flow/checks/write_netlist.tcl,$(GATES)/seaspray_tile.log)
$(GATES)/seaspray_top.v: $(TOP)/place.odb flow/checks/write_netlist.tcl
	mkdir -p $(GATES)
	$(call layout_with,ODB=$< NETLIST=$@,flow/checks/write_netlist.tcl,$(GATES)/seaspray_top.log)

# Reset check of the placed top with its placed tiles, scan held off
TOP_GATES = $(CELL_MODELS) $(GATES)/seaspray_tile.v $(GATES)/seaspray_top.v
reset-x-gates: $(TOP_GATES)
	mkdir -p $(CHECKS)
	tools/simulate.sh gates reset_x_tb $(CHECKS)/reset_x_gates.log $(TOP_GATES) rtl/macros/*.sv tb/reset_x_tb.sv +netlist
	grep -v "^ *$$" $(CHECKS)/reset_x_gates.log | tail -11
	grep -q "^RESET X PASS" $(CHECKS)/reset_x_gates.log

# Scan shift through every chain. The expected flop count is every SDFH instance in
# the netlists, the tile's counted once for each instance of the tile in the top.
SCAN_TILE_NETLIST = $(GATES)/seaspray_tile.v
scan-tile: $(CELL_MODELS) $(SCAN_TILE_NETLIST)
	mkdir -p $(CHECKS)
	flops=$$(grep -c "^ *SDFH" $(SCAN_TILE_NETLIST)); \
	SIM_DEFINE=SCAN_TILE tools/simulate.sh gates scan_shift_tb $(CHECKS)/scan_tile.log $(CELL_MODELS) $(SCAN_TILE_NETLIST) tb/scan_shift_tb.sv +flops=$$flops +element=1
	grep "^chain\|^chains\|^longest\|ERROR\|SCAN SHIFT" $(CHECKS)/scan_tile.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_tile.log

scan-top: $(TOP_GATES)
	mkdir -p $(CHECKS)
	flops=$$(( $$(grep -c "^ *SDFH" $(GATES)/seaspray_top.v) + \
	  $$(grep -c "^ *seaspray_tile " $(GATES)/seaspray_top.v) * $$(grep -c "^ *SDFH" $(GATES)/seaspray_tile.v) )); \
	tools/simulate.sh gates scan_shift_tb $(CHECKS)/scan_top.log $(TOP_GATES) rtl/macros/*.sv tb/scan_shift_tb.sv +flops=$$flops +element=$$(sort -n $(TILE)/scan_chains.txt | tail -1)
	grep "^chain\|^chains\|^longest\|ERROR\|SCAN SHIFT" $(CHECKS)/scan_top.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_top.log

# CI: both levels through placement, each with its layout check. The top needs the
# tile's views, which place-top builds from the tile's clock tree stage.
ci-layout:
	$(MAKE) place-tile
	$(MAKE) check-tile
	$(MAKE) place-top
	$(MAKE) check-top

# CI: the tile's placed netlist against its RTL
ci-equivalence: $(TILE)/place.odb
	$(call prove,seaspray_tile,$(TILE)/place.odb,build/equivalence/seaspray_tile,$(TILE_RTL))
