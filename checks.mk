# Own checks beside the sign-off command: scan shift, four-state and reset skew simulations, level figures

CHECKS_OUT ?= build/checks

.PHONY: scan-shift four-state reset-skew level-figures own-checks

# Routed netlist of LEVEL against its chain report; the top also reads the tile's from TILE_VIEWS
scan-shift:
	mkdir -p $(CHECKS_OUT)
	CHECK_OUT=$(CHECKS_OUT)/scan_shift_$(LEVEL) tclsh scripts/scan_shift.tcl 2>&1 | tee $(CHECKS_OUT)/scan_shift_$(LEVEL).log

# The top's RTL in Icarus; FOUR_STATE_ARGS passes plusargs to the bench
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_BENCH ?= tb/four_state_tb.sv

four-state:
	mkdir -p $(CHECKS_OUT)
	CHECK_OUT=$(CHECKS_OUT)/four_state DESIGN_JSON=$(FOUR_STATE_DESIGN) FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) \
	  tclsh scripts/four_state.tcl $(FOUR_STATE_ARGS) 2>&1 | tee $(CHECKS_OUT)/four_state.log

# The register port and counters in Icarus under reg_rst_n, with a model of
# skew on the port's clear nets. RESET_SKEW_PORT runs the bench on another
# register port.
RESET_SKEW_PORT ?= rtl/register_port.sv
reset_skew_out := $(CHECKS_OUT)/reset_skew

reset-skew:
	rm -rf $(reset_skew_out) $(CHECKS_OUT)/reset_skew.log
	mkdir -p $(reset_skew_out)
	iverilog -g2012 -s reset_skew_tb -o $(reset_skew_out)/bench.vvp rtl/decoder_pkg.sv rtl/synchronizer.sv \
	  rtl/reset_synchronizer.sv rtl/erasure_counters.sv $(RESET_SKEW_PORT) tb/reset_skew_tb.sv
	vvp -n $(reset_skew_out)/bench.vvp > $(CHECKS_OUT)/reset_skew.log 2>&1 || { cat $(CHECKS_OUT)/reset_skew.log; exit 1; }
	cat $(CHECKS_OUT)/reset_skew.log
	grep -qx 'RESET SKEW PASS' $(CHECKS_OUT)/reset_skew.log
	! grep -q 'MISMATCH\|RESET SKEW FAIL' $(CHECKS_OUT)/reset_skew.log

# LEVEL's final database, with the IR drop from its sign-off report
level-figures:
	mkdir -p $(CHECKS_OUT)
	$(OPENROAD) -exit -no_init -threads 1 scripts/level_figures.tcl 2>&1 | tee $(CHECKS_OUT)/level_figures_$(LEVEL).log

# Every check at both levels, each level from its own build folder. All run,
# and the target fails when any of them failed.
own_checks := \
  "scan-shift LEVEL=decoder_tile OUT=build/decoder_tile" \
  "scan-shift LEVEL=decoder_top OUT=build/decoder_top" \
  "four-state" \
  "reset-skew" \
  "level-figures LEVEL=decoder_tile OUT=build/decoder_tile" \
  "level-figures LEVEL=decoder_top OUT=build/decoder_top"

# Every make call of a list runs, and the recipe fails if any of them failed
run_checks = failed=0; \
  for check in $(2); do \
    if $(MAKE) --no-print-directory $$check; then echo "$(1): $$check passed"; \
    else failed=$$((failed + 1)); echo "$(1): $$check FAILED"; fi; \
  done; \
  echo "$(1): $$failed failed"; \
  test $$failed -eq 0

own-checks:
	$(call run_checks,own checks,$(own_checks))
