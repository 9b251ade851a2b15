# Flat timing across the hierarchy and the clock at the tile boundaries (sta)

FLAT_OUT ?= build/flat
FLAT_TOP ?= build/decoder_top
STA ?= sta
flat_sta = FLAT_OUT=$(FLAT_OUT) FLAT_TOP=$(FLAT_TOP) TILE_VIEWS=$(TILE_VIEWS) \
  $(STA) -no_init -no_splash -threads 4 -exit

.PHONY: flat-timing clock-pairs

# Both modes at SS and FF, one corner a session. Every session runs, and
# the target fails if any of them does. Each first takes the port budgets'
# reference pins from a session of the top with the tiles' timing views.
flat-timing:
	mkdir -p $(FLAT_OUT)
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    reference=$(FLAT_OUT)/port_reference_$${mode}_$$corner.tcl; rm -f $$reference; \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_STEP=reference $(flat_sta) scripts/flat_timing.tcl \
	      > $(FLAT_OUT)/port_reference_$${mode}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 2 $(FLAT_OUT)/port_reference_$${mode}_$$corner.log; \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_REFERENCE=$$reference $(flat_sta) scripts/flat_timing.tcl \
	      > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 1 $(FLAT_OUT)/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0

clock-pairs:
	mkdir -p $(FLAT_OUT)
	failed=0; \
	for corner in SS FF; do \
	  SIGNOFF_MODE=func FLAT_CORNER=$$corner $(flat_sta) scripts/clock_pairs.tcl \
	    > $(FLAT_OUT)/clock_pairs_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(FLAT_OUT)/clock_pairs_$$corner.log; \
	done; \
	test $$failed -eq 0
