# ECO 1: the erasure mask, as a functional ECO on the routed top of release 1.0.1
#
# The released RTL, bench and flow stay as they are. eco1-source applies the
# patch to a copy of the sources and writes that copy's design description,
# which the ECO's sign-off configuration reads; its synthesis is the
# reference from which eco/cones.py takes the changed cones.

ECO_SOURCE ?= build/eco1
ECO_OUT ?= build/decoder_top-eco1
ECO_START ?= build/decoder_top
ECO_PATCH_FILES := eco/erase_mask.patch
ECO_THREADS ?= 12
ECO_HANDOFF ?= build/handoff-eco1
ECO_CHECKS ?= build/checks-eco1
eco_sources := $(shell git ls-files rtl model tb design.json 2>/dev/null || find rtl model tb design.json -type f)
eco_settings := flow/scripts/settings.tcl $(wildcard flow/decoder_top/*.tcl) constraints/decoder_top.sdc
eco_env = LEVEL=decoder_top OUT=$(ECO_OUT) DESIGN_JSON=$(ECO_SOURCE)/design.json THREADS=$(ECO_THREADS) TILE_VIEWS=$(TILE_VIEWS)
eco_openroad = $(eco_env) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
kit_liberty := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*

.PHONY: eco1-source eco1-synth eco1-patch eco1-edit eco1 eco1-gds eco1-record eco1-paths eco1-picture eco1-handoff eco1-signoff eco1-checks

eco1-source: $(ECO_SOURCE)/design.json
eco1-synth: $(ECO_SOURCE)/synth/1_synth.v
eco1-patch: $(ECO_SOURCE)/patch.txt
eco1-edit: $(ECO_OUT)/7_route.odb
eco1: $(ECO_OUT)/final.odb
eco1-gds: $(ECO_OUT)/final.gds

# Patched copy of the sources, and its design description with the copy's paths
$(ECO_SOURCE)/design.json: $(ECO_PATCH_FILES) $(eco_sources)
	rm -rf $(ECO_SOURCE)/src
	mkdir -p $(ECO_SOURCE)/src
	cp --parents $(eco_sources) $(ECO_SOURCE)/src
	for patch in $(ECO_PATCH_FILES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE)/src < $$patch || exit 1; done
	jq --arg dir $(ECO_SOURCE)/src/ '.files |= map($$dir + .) | .bench.files |= map($$dir + .) | .model = $$dir + .model' \
	  $(ECO_SOURCE)/src/design.json > $@

$(ECO_SOURCE)/synth/1_synth.v: $(ECO_SOURCE)/design.json $(eco_settings)
	mkdir -p $(ECO_SOURCE)/synth
	LEVEL=decoder_top OUT=$(ECO_SOURCE)/synth DESIGN_JSON=$(ECO_SOURCE)/design.json \
	  $(YOSYS) -c flow/decoder_top/stage_synth.tcl > $(ECO_SOURCE)/synth/1_synth.log 2>&1 \
	  || { tail -30 $(ECO_SOURCE)/synth/1_synth.log; exit 1; }

$(ECO_SOURCE)/patch.txt: $(ECO_SOURCE)/synth/1_synth.v $(ECO_START)/final.v eco/cones.py
	python3 eco/cones.py --new $< --routed $(ECO_START)/final.v --liberty '$(kit_liberty)' --patch $@ \
	  | tee $(ECO_SOURCE)/cones.log

# The routed top with the patch, its scan and its new cells placed and routed
$(ECO_OUT)/7_route.odb: $(ECO_SOURCE)/patch.txt $(ECO_START)/final.odb $(ECO_START)/scan_chains.txt eco/edit.tcl $(eco_settings)
	mkdir -p $(ECO_OUT)
	ECO_START=$(ECO_START)/final.odb ECO_PATCH=$(ECO_SOURCE)/patch.txt ECO_CHAINS=$(ECO_START)/scan_chains.txt \
	  $(eco_openroad) eco/edit.tcl 2>&1 | tee $(ECO_OUT)/edit.log

$(ECO_OUT)/7_route.spef: $(ECO_OUT)/7_route.odb flow/scripts/extract.tcl
	$(eco_openroad) flow/scripts/extract.tcl 2>&1 | tee $(ECO_OUT)/extract.log

# Timing repair on the extracted wires, fill and GDS by the release's own
# stage scripts, in the ECO's folder
$(ECO_OUT)/8_eco.odb: $(ECO_OUT)/7_route.spef flow/scripts/eco.tcl $(eco_settings)
	$(eco_openroad) flow/scripts/eco.tcl 2>&1 | tee $(ECO_OUT)/eco.log
	$(call eco_markers,$(ECO_OUT),$(eco_openroad))
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  grep -q '^eco: misses remain' $(ECO_OUT)/eco.log || break; \
	  mv $(ECO_OUT)/eco.log $(ECO_OUT)/eco_$$((round - 1)).log; \
	  cp $(ECO_OUT)/8_eco.odb $(ECO_OUT)/8_eco_in.odb; cp $(ECO_OUT)/8_eco.spef $(ECO_OUT)/8_eco_in.spef; \
	  ECO_INPUT=8_eco_in $(eco_openroad) flow/scripts/eco.tcl 2>&1 | tee $(ECO_OUT)/eco.log || exit 1; \
	  $(call eco_markers,$(ECO_OUT),ECO_INPUT=8_eco_in $(eco_openroad)); \
	done

$(ECO_OUT)/final.odb $(ECO_OUT)/final.v $(ECO_OUT)/final.spef &: $(ECO_OUT)/8_eco.odb flow/scripts/finish.tcl $(eco_settings)
	$(eco_openroad) flow/scripts/finish.tcl 2>&1 | tee $(ECO_OUT)/finish.log

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/scripts/gds.py $(TILE_VIEWS)/final.gds
	$(KLAYOUT) -zz -rd out=$(ECO_OUT) -rd flow_home=$(FLOW_HOME) -rd level=decoder_top \
	  -rd macros="$(TILE_VIEWS)/final.gds" -rd macro_lefs="$(TILE_VIEWS)/decoder_tile.lef" \
	  -r flow/scripts/gds.py 2>&1 | tee $(ECO_OUT)/gds.log

# The cells that the edit removed, as the committed [frozen] exceptions of
# the ECO's sign-off configuration, refreshed when a release is recorded
eco1-record:
	cp $(ECO_OUT)/frozen.toml signoff/decoder_top-eco1.frozen.toml

# Hand-off views of the ECO'd top
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP=$(ECO_OUT) HANDOFF_OUT=$(ECO_HANDOFF)

eco1-paths:
	$(eco_openroad) eco/new_paths.tcl 2>&1 | tee $(ECO_OUT)/new_paths.log | grep '^eco1 paths:'

# Where the ECO's cells went and what it removed, over the die
eco1-picture:
	mkdir -p $(PICTURE_OUT)
	$(KLAYOUT) -zz -rd base_def=$(ECO_START)/final.def -rd eco_def=$(ECO_OUT)/final.def \
	  -rd tile_lef=$(TILE_VIEWS)/decoder_tile.lef -rd image=$(PICTURE_OUT)/eco1_cells.png -r eco/picture.py

# The sign-off run takes the [frozen] exceptions that the edit wrote for this
# build. Cells named by the top's synthesis must be those of the committed
# list (eco/frozen_names.py); the base's repair buffers may be named otherwise.
eco1-signoff:
	python3 eco/frozen_names.py --build $(ECO_OUT)/frozen.toml --committed signoff/decoder_top-eco1.frozen.toml \
	  --synth $(ECO_START)/1_synth.v | tee $(ECO_OUT)/frozen_names.log
	signoff run signoff/decoder_top-eco1.toml -D frozen=$(ECO_OUT)/frozen.toml -j $(TOP_SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/decoder_top-eco1

# The project's own checks on the ECO's build: scan shift through every
# chain, four-state on the patched RTL, flat timing, clock pairs, the loop
# report, the view check of the ECO's hand-off views and the slack of the new
# paths
eco_checks := \
  "scan-shift LEVEL=decoder_top OUT=$(ECO_OUT) CHECKS_OUT=$(ECO_CHECKS)" \
  "four-state CHECKS_OUT=$(ECO_CHECKS) FOUR_STATE_DESIGN=$(ECO_SOURCE)/design.json FOUR_STATE_BENCH=$(ECO_SOURCE)/src/tb/four_state_tb.sv" \
  "flat-timing FLAT_TOP=$(ECO_OUT) FLAT_OUT=$(ECO_CHECKS)/flat" \
  "clock-pairs FLAT_TOP=$(ECO_OUT) FLAT_OUT=$(ECO_CHECKS)/flat" \
  "loop-report FLAT_TOP=$(ECO_OUT) FLAT_OUT=$(ECO_CHECKS)/flat" \
  "check-views FLAT_TOP=$(ECO_OUT) VIEW_DIR=$(ECO_HANDOFF) VIEWS_OUT=$(ECO_CHECKS)/views" \
  "eco1-paths"

eco1-checks:
	$(call run_checks,ECO checks,$(eco_checks))
