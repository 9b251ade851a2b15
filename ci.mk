# Continuous integration (make ci), run by .ci/run on a clean checkout

CI_OUT := build/ci
CI_CORES ?= 12
CI_TILE ?= build/decoder_tile
CI_TOP ?= build/decoder_top

.PHONY: ci ci-function ci-tile ci-top ci-top-floorplan

ci:
	mkdir -p $(CI_OUT)
	passed=0; failed=0; \
	for step in ci-function ci-tile ci-top ci-top-floorplan; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI: $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, bench, coverage and mutants on the RTL, and the reset skew bench
ci-function:
	signoff run signoff/decoder_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/top_function
	signoff run signoff/decoder_tile.toml --only lock,design -j $(CI_CORES) --out $(CI_OUT)/tile_function
	$(MAKE) --no-print-directory reset-skew CHECKS_OUT=$(CI_OUT)/checks

# The tile through placement, its floorplan and scan check, and the early sign-off run
ci-tile:
	$(MAKE) --no-print-directory ci-place LEVEL=decoder_tile OUT=$(CI_TILE)
	signoff run signoff/decoder_tile.toml -D build=$(CI_TILE) --early $(CI_TILE)/4_place.odb -j $(CI_CORES) --out $(CI_OUT)/tile_early

# The top's synthesis (tiles as black boxes) and its early sign-off run
ci-top:
	mkdir -p $(CI_TOP)
	LEVEL=decoder_top OUT=$(CI_TOP) DESIGN_JSON=design.json THREADS=$(THREADS) \
	  $(YOSYS) -c flow/decoder_top/stage_synth.tcl > $(CI_TOP)/1_synth.log 2>&1 \
	  || { tail -30 $(CI_TOP)/1_synth.log; exit 1; }
	signoff run signoff/decoder_top.toml -D build=$(CI_TOP) --early $(CI_TOP)/1_synth.v -j $(CI_CORES) --out $(CI_OUT)/top_early

# The top's floorplan and its check, on an abstract and timing views written
# from the placed tile of ci-tile. The outline and pins of the tile are fixed
# at its floorplan, so the abstract is the routed tile's. These views serve
# this check only and stay apart from the flow's.
ci_tile_views := $(CI_OUT)/tile_placed_views
ci_top_floorplan := $(CI_OUT)/top_floorplan

ci-top-floorplan:
	mkdir -p $(ci_tile_views) $(ci_top_floorplan)
	for corner in SS FF; do \
	  LEVEL=decoder_tile OUT=$(CI_TILE) DESIGN_JSON=designs/decoder_tile.json DB=$(CI_TILE)/4_place.odb \
	    VIEWS=$(ci_tile_views) VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init scripts/placed_views.tcl \
	    > $(ci_tile_views)/views_$$corner.log 2>&1 || { tail -20 $(ci_tile_views)/views_$$corner.log; exit 1; }; \
	done
	cp $(CI_TOP)/1_synth.v $(ci_top_floorplan)/1_synth.v
	$(MAKE) --no-print-directory floorplan LEVEL=decoder_top DESIGN_JSON=design.json \
	  OUT=$(ci_top_floorplan) TILE_VIEWS=$(ci_tile_views) TILE_EARLY=$(ci_tile_views)
	$(MAKE) --no-print-directory check-floorplan LEVEL=decoder_top DESIGN_JSON=design.json \
	  OUT=$(ci_top_floorplan) STAGE=floorplan
