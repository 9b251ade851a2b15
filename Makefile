# Valbonne-VD build: one target per flow stage of a level (LEVEL=decoder_tile)

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= decoder_tile
THREADS ?= 8
# A level's design description and build folder follow LEVEL unless they
# are given on the command line: a make that another make calls with a new
# LEVEL must not take the caller's from the environment, which gave the
# top the tile's design description inside make signoff.
ifneq ($(origin DESIGN_JSON),command line)
DESIGN_JSON := $(firstword $(wildcard designs/$(LEVEL).json) design.json)
endif
ifneq ($(origin OUT),command line)
OUT := build/$(LEVEL)
endif
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
export LEVEL THREADS DESIGN_JSON OUT

SIGNOFF_OUT := build/signoff

# Flow inputs
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC := constraints/$(LEVEL).sdc
SETTINGS := flow/scripts/settings.tcl flow/$(LEVEL)/config.tcl
hooks = $(wildcard $(addprefix flow/$(LEVEL)/,$(addsuffix .tcl,$(1))))
stage_script = $(firstword $(wildcard flow/$(LEVEL)/stage_$(1).tcl) flow/scripts/$(1).tcl)
openroad = $(OPENROAD) -exit -no_init $(call stage_script,$(1)) 2>&1 | tee $(OUT)/$(1).log

# The top reads the tile's abstract and timing views. Its stages up to the
# detailed route read the early views of the tile's global route
# (TILE_EARLY), so the top can be built while the tile is routed; its ECO
# stage and everything after it read the finished tile's views, and the ECO
# repairs what the difference leaves.
TILE_VIEWS ?= build/decoder_tile
ifndef TILE_EARLY
TILE_EARLY := $(TILE_VIEWS)/early
endif
export TILE_VIEWS
tile_views = $(1)/decoder_tile.lef $(foreach corner,SS FF,$(1)/decoder_tile_$(corner).lib)
is_top = $(filter decoder_top,$(LEVEL))
level_views := $(if $(is_top),$(call tile_views,$(TILE_EARLY)))
final_views := $(if $(is_top),$(call tile_views,$(TILE_VIEWS)))
level_files = $(wildcard flow/$(LEVEL)/*.tcl)

.PHONY: synth floorplan pdn place cts grt route eco finish gds views early-views images picture density-map ci-place check-floorplan clean-level signoff grid-drc stage-hashes

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb
grt: $(OUT)/6_grt.odb
route: $(OUT)/7_route.odb
eco: $(OUT)/8_eco.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(OUT)/$(LEVEL).lef $(foreach corner,SS TT FF,$(OUT)/$(LEVEL)_$(corner).lib)
early-views: $(OUT)/early/$(LEVEL).lef $(foreach corner,SS TT FF,$(OUT)/early/$(LEVEL)_$(corner).lib)

ifneq ($(is_top),)
$(addprefix $(OUT)/,2_floorplan.odb 3_pdn.odb 4_place.odb 4_place.def 5_cts.odb 6_grt.odb 7_route.odb 7_route.spef): override TILE_VIEWS := $(TILE_EARLY)
endif

# Stages
$(OUT)/1_synth.v: $(RTL) $(DESIGN_JSON) $(call stage_script,synth) $(SETTINGS)
	mkdir -p $(OUT)
	$(YOSYS) -c $(call stage_script,synth) > $(OUT)/1_synth.log 2>&1 || { tail -30 $(OUT)/1_synth.log; exit 1; }
	cat $(OUT)/synth_stat.txt

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(call stage_script,floorplan) flow/scripts/scan.tcl $(SDC) $(SETTINGS) $(level_files) $(level_views)
	$(call openroad,floorplan)

$(OUT)/3_pdn.odb: $(OUT)/2_floorplan.odb flow/scripts/pdn.tcl $(SETTINGS) $(call hooks,grid grid_ir finish)
	$(call openroad,pdn)

$(OUT)/4_place.odb $(OUT)/4_place.def &: $(OUT)/3_pdn.odb $(call stage_script,place) flow/scripts/scan.tcl $(SDC) $(SETTINGS) $(level_files)
	$(call openroad,place)

$(OUT)/5_cts.odb: $(OUT)/4_place.odb flow/scripts/cts.tcl $(SDC) $(SETTINGS) $(call hooks,cts clock_tree session report)
	$(call openroad,cts)

$(OUT)/6_grt.odb: $(OUT)/5_cts.odb flow/scripts/grt.tcl $(SDC) $(SETTINGS) $(call hooks,grt grt_design session report)
	$(call openroad,grt)

$(OUT)/7_route.odb: $(OUT)/6_grt.odb flow/scripts/route.tcl $(SETTINGS) $(call hooks,route)
	$(call openroad,route)

$(OUT)/7_route.spef: $(OUT)/7_route.odb flow/scripts/extract.tcl $(SETTINGS)
	$(call openroad,extract)

# Each ECO round reroutes, which can leave new misses on the extracted
# wires, so a round that ends with misses is followed by another, up to
# ECO_ROUNDS. Misses left after the last round stay for sign-off to judge.
ECO_ROUNDS ?= 3

# A round whose router leaves markers ends in a session of its own
# (ECO_MARKERS in flow/scripts/eco.tcl), which routes their nets again.
# $(1) is the build folder, $(2) the command with its environment.
eco_markers = if grep -q '^eco: router markers remain' $(1)/eco.log; then \
	  ECO_MARKERS=1 $(2) flow/scripts/eco.tcl 2>&1 | tee -a $(1)/eco.log || exit 1; fi

$(OUT)/8_eco.odb: $(OUT)/7_route.odb $(OUT)/7_route.spef flow/scripts/eco.tcl $(SDC) $(SETTINGS) $(call hooks,eco session report) $(final_views)
	$(call openroad,eco)
	$(call eco_markers,$(OUT),$(OPENROAD) -exit -no_init)
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  grep -q '^eco: misses remain' $(OUT)/eco.log || break; \
	  mv $(OUT)/eco.log $(OUT)/eco_$$((round - 1)).log; \
	  cp $(OUT)/8_eco.odb $(OUT)/8_eco_in.odb; cp $(OUT)/8_eco.spef $(OUT)/8_eco_in.spef; \
	  ECO_INPUT=8_eco_in $(OPENROAD) -exit -no_init flow/scripts/eco.tcl 2>&1 | tee $(OUT)/eco.log || exit 1; \
	  $(call eco_markers,$(OUT),ECO_INPUT=8_eco_in $(OPENROAD) -exit -no_init); \
	done

$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef &: $(OUT)/8_eco.odb flow/scripts/finish.tcl $(SDC) $(SETTINGS) $(call hooks,finish session report)
	$(call openroad,finish)

$(OUT)/final.gds: $(OUT)/final.def flow/scripts/gds.py $(if $(level_views),$(TILE_VIEWS)/final.gds)
	$(KLAYOUT) -zz -rd out=$(OUT) -rd flow_home=$(FLOW_HOME) -rd level=$(LEVEL) \
	  -rd macros="$(if $(level_views),$(TILE_VIEWS)/final.gds)" \
	  -rd macro_lefs="$(if $(level_views),$(TILE_VIEWS)/decoder_tile.lef)" \
	  -r flow/scripts/gds.py 2>&1 | tee $(OUT)/gds.log

# The power grid alone, streamed from the grid stage with the tiles' GDS
# and judged by sign-off's DRC before anything is placed. The netlist's
# cells, not yet placed, are left out of that database.
GRID_OUT = $(OUT)/grid_only
grid_only = read_db $(OUT)/3_pdn.odb; \
  foreach inst [[ord::get_db_block] getInsts] { if {![$$inst isPlaced]} { odb::dbInst_destroy $$inst } }; \
  write_db $(GRID_OUT)/final.odb; write_def $(GRID_OUT)/final.def

grid-drc: $(OUT)/3_pdn.odb flow/scripts/gds.py
	mkdir -p $(GRID_OUT)
	$(OPENROAD) -exit -no_init <(echo '$(grid_only)')
	$(KLAYOUT) -zz -rd out=$(GRID_OUT) -rd flow_home=$(FLOW_HOME) -rd level=$(LEVEL) \
	  -rd macros="$(if $(level_views),$(TILE_VIEWS)/final.gds)" \
	  -rd macro_lefs="$(if $(level_views),$(TILE_VIEWS)/decoder_tile.lef)" \
	  -r flow/scripts/gds.py 2>&1 | tee $(GRID_OUT)/gds.log
	signoff run signoff/$(LEVEL).toml -D build=$(OUT) -D layout=$(GRID_OUT) --only drc -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/$(LEVEL)_grid

# Views for the top, each corner in a session of its own
$(OUT)/$(LEVEL).lef: $(OUT)/final.odb flow/scripts/abstract.tcl $(SETTINGS)
	$(call openroad,abstract)

$(OUT)/$(LEVEL)_%.lib: $(OUT)/final.odb flow/scripts/timing_model.tcl $(SDC) $(SETTINGS)
	VIEW_CORNER=$* $(OPENROAD) -exit -no_init flow/scripts/timing_model.tcl 2>&1 | tee $(OUT)/timing_model_$*.log

# Early views of the globally routed level, each corner in a session of its own
$(OUT)/early/$(LEVEL).lef: $(OUT)/6_grt.odb flow/scripts/abstract.tcl $(SETTINGS)
	mkdir -p $(OUT)/early
	VIEW_SOURCE=6_grt $(OPENROAD) -exit -no_init flow/scripts/abstract.tcl 2>&1 | tee $(OUT)/early/abstract.log

$(OUT)/early/$(LEVEL)_%.lib: $(OUT)/6_grt.odb flow/scripts/timing_model.tcl $(SDC) $(SETTINGS)
	mkdir -p $(OUT)/early
	VIEW_SOURCE=6_grt VIEW_CORNER=$* $(OPENROAD) -exit -no_init flow/scripts/timing_model.tcl 2>&1 | tee $(OUT)/early/timing_model_$*.log

# Layout pictures
images: $(OUT)/4_place.png $(patsubst %.def,%.png,$(wildcard $(OUT)/final.def))

$(OUT)/%.png: $(OUT)/%.def flow/scripts/image.py
	$(KLAYOUT) -zz -rd flow_home=$(FLOW_HOME) -rd source=$< -rd image=$@ -r flow/scripts/image.py

# The README's picture: the top's merged GDS, which holds the tiles' layout,
# cropped to the die
PICTURE_GDS ?= build/decoder_top/final.gds
PICTURE_OUT ?= build/pictures

picture:
	mkdir -p $(PICTURE_OUT)
	$(KLAYOUT) -zz -rd gds=$(PICTURE_GDS) -rd image=$(PICTURE_OUT)/decoder_top_routed.png -r scripts/layout_picture.py

# Cell density in 4 um bins of a stage's database (MAP_STAGE=5_cts)
MAP_STAGE ?= 5_cts
density-map: $(OUT)/$(MAP_STAGE).odb scripts/density_map.tcl scripts/density_map.py
	DB=$(OUT)/$(MAP_STAGE).odb BIN=4 CSV=$(OUT)/$(MAP_STAGE)_density.csv $(OPENROAD) -exit -no_init scripts/density_map.tcl
	scripts/density_map.py $(OUT)/$(MAP_STAGE)_density.csv $(OUT)/$(MAP_STAGE)_density.png --pixels 6

# Synthesis through global placement with the floorplan and scan checks.
# The place stage itself stops on unconstrained endpoints, illegal placement
# and open supply pins, and every stage on SDC names that match nothing.
check_floorplan = $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/check_floorplan.log

ci-place: $(OUT)/4_place.odb
	$(check_floorplan)

# DB=build/LEVEL/final.odb checks a later database
check-floorplan:
	$(check_floorplan)

clean-level:
	rm -rf $(OUT)

# sha256 of every stage's database and outputs at both levels, so that the
# record of two builds can name the first stage at which they part
HASHES_OUT ?= build

stage-hashes:
	mkdir -p $(HASHES_OUT)
	python3 scripts/stage_hashes.py build/decoder_tile build/decoder_top \
	  | tee $(HASHES_OUT)/stage_hashes.txt

# Every level from RTL to GDS, its sign-off run and the project's own checks.
# Each step runs even when an earlier one fails, so one run lists every miss.
# The tile's detailed route and the top's stages up to its detailed route run
# side by side, the top on the tile's early views; then the tile's sign-off
# run beside the top's ECO, finish and views.
# The thread counts are pinned, since a stage repeats exactly only at the
# same count: the tile's flow and the top's stages up to the detailed route
# share the 15 cores as 8 and 7, the top's ECO and later stages take 12
# beside the tile's sign-off run on 3, and the top's sign-off run takes 12.
# The hand-off views are written four at a time, each sta session on 2.
TILE_THREADS ?= 8
TOP_THREADS ?= 7
TOP_FLOW_THREADS ?= 12
SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 12

signoff:
	mkdir -p $(SIGNOFF_OUT); failed=""; \
	run() { echo "== $$1"; shift; "$$@" || failed="$$failed $$step"; }; \
	beside() { echo "== $$2 (beside, log in $(SIGNOFF_OUT)/$$1.log)"; shift 2; { "$$@" > $(SIGNOFF_OUT)/$$step.log 2>&1; echo $$? > $(SIGNOFF_OUT)/$$step.rc; } & }; \
	joined() { wait; for done in "$$@"; do tail -5 $(SIGNOFF_OUT)/$$done.log; [ "$$(cat $(SIGNOFF_OUT)/$$done.rc)" = 0 ] || failed="$$failed $$done"; done; }; \
	step=tile-early; run "decoder_tile to global route and early views" $(MAKE) --no-print-directory early-views LEVEL=decoder_tile OUT=build/decoder_tile THREADS=$(TILE_THREADS); \
	step=tile-flow; beside tile-flow "decoder_tile to GDS and views" $(MAKE) --no-print-directory gds views LEVEL=decoder_tile OUT=build/decoder_tile THREADS=$(TILE_THREADS); \
	step=top-route; run "decoder_top to detailed route on the tile's early views" $(MAKE) --no-print-directory route LEVEL=decoder_top OUT=build/decoder_top THREADS=$(TOP_THREADS); \
	joined tile-flow; \
	step=tile-signoff; beside tile-signoff "signoff decoder_tile" signoff run signoff/decoder_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/decoder_tile; \
	step=top-flow; run "decoder_top to GDS and views" $(MAKE) --no-print-directory gds views LEVEL=decoder_top OUT=build/decoder_top THREADS=$(TOP_FLOW_THREADS); \
	joined tile-signoff; \
	step=top-signoff; run "signoff decoder_top" signoff run signoff/decoder_top.toml -j $(TOP_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/decoder_top; \
	step=handoff; run "hand-off views" $(MAKE) -j 4 --no-print-directory handoff; \
	step=own-checks; run "own checks" $(MAKE) -k --no-print-directory own-checks flat-timing clock-pairs loop-report check-views; \
	step=stage-hashes; run "stage hashes" $(MAKE) --no-print-directory stage-hashes; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

include ci.mk checks.mk flat.mk views.mk
