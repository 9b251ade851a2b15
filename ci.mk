# Continuous integration (make ci), run by .ci/run on a clean checkout

CI_OUT := build/ci
CI_CORES ?= 12

.PHONY: ci ci-function ci-tile ci-top

ci:
	mkdir -p $(CI_OUT)
	passed=0; failed=0; \
	for step in ci-function ci-tile ci-top; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI: $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/decoder_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/top_function
	signoff run signoff/decoder_tile.toml --only lock,design -j $(CI_CORES) --out $(CI_OUT)/tile_function

# The tile through placement, its floorplan and scan check, and the early sign-off run
ci-tile:
	$(MAKE) --no-print-directory ci-place LEVEL=decoder_tile
	signoff run signoff/decoder_tile.toml --early build/decoder_tile/4_place.odb -j $(CI_CORES) --out $(CI_OUT)/tile_early

# The top's synthesis (tiles as black boxes) and its early sign-off run
ci-top:
	mkdir -p build/decoder_top
	LEVEL=decoder_top OUT=build/decoder_top DESIGN_JSON=design.json THREADS=$(THREADS) \
	  $(YOSYS) -c flow/decoder_top/stage_synth.tcl > build/decoder_top/1_synth.log 2>&1 \
	  || { tail -30 build/decoder_top/1_synth.log; exit 1; }
	signoff run signoff/decoder_top.toml --early build/decoder_top/1_synth.v -j $(CI_CORES) --out $(CI_OUT)/top_early
