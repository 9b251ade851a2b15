# Hand-off views of decoder_top, their check against flat timing, and the loop report

HANDOFF_OUT ?= build/handoff
HANDOFF_TOP ?= build/decoder_top
VIEWS_OUT ?= build/views
VIEW_DIR ?= $(HANDOFF_OUT)
VIEW_CORNERS ?= SS FF
VIEW_THREADS ?= 2
# Only record-loop-report names the committed copy, so that no other run
# writes into the checkout
LOOP_RECORD :=
RUN ?=
view_sta = $(STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit
handoff_env = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP=$(HANDOFF_TOP) TILE_VIEWS=$(TILE_VIEWS)
handoff_work = $(HANDOFF_OUT)/work

# An sta log may hold no warning or error but the black boxes that the
# netlists' physical cells make
sta_log_clean = if grep -E '^(Warning|Error)' $(1) | grep -vqE '^Warning 198: .*module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found'; then \
  grep -E '^(Warning|Error)' $(1) | grep -vE '^Warning 198: ' | head -5; echo "$(1): a warning or error that no check expects"; false; fi

.PHONY: handoff check-views loop-report record-loop-report handoff-force

# Nothing here names a file of a build folder as a prerequisite: the flow's
# own rules would then remake the level, so every view is written afresh.
handoff-force:

handoff_files := decoder_top.gds decoder_top.lef $(foreach corner,SS TT FF,decoder_top_$(corner).lib) \
  decoder_top.v decoder_tile.v decoder_top.spef decoder_tile.spef decoder_top_func.sdc decoder_top_shift.sdc

handoff: $(addprefix $(HANDOFF_OUT)/,$(handoff_files))
	cd $(HANDOFF_OUT) && sha256sum $(handoff_files) > SHA256SUMS
	@echo "handoff: $(words $(handoff_files)) views in $(HANDOFF_OUT)"

# Layout: the top's GDS already holds the tile's, which the check confirms
$(HANDOFF_OUT)/decoder_top.gds: handoff-force
	mkdir -p $(handoff_work)
	$(KLAYOUT) -zz -rd gds=$(HANDOFF_TOP)/final.gds -rd netlist=$(HANDOFF_TOP)/final.v -rd top=decoder_top \
	  -rd block=decoder_tile -r scripts/check_gds.py 2>&1 | tee $(handoff_work)/gds.log
	cp $(HANDOFF_TOP)/final.gds $@

$(HANDOFF_OUT)/decoder_top.lef: handoff-force
	mkdir -p $(handoff_work)
	$(handoff_env) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/handoff_abstract.tcl 2>&1 | tee $(handoff_work)/abstract.log

# Liberty from flat timing of both levels, one corner a session (sta), so
# that the tiles' registers and wires stand in the view as they are rather
# than through the tiles' scalar views. Flat timing's reference step first
# names the port budgets' reference pins from the top's own session.
$(HANDOFF_OUT)/decoder_top_%.lib: handoff-force
	mkdir -p $(handoff_work)/liberty_$*
	rm -f $(handoff_work)/liberty_$*/port_reference_func_$*.tcl
	SIGNOFF_MODE=func FLAT_CORNER=$* FLAT_STEP=reference FLAT_OUT=$(handoff_work)/liberty_$* FLAT_TOP=$(HANDOFF_TOP) \
	  TILE_VIEWS=$(TILE_VIEWS) $(view_sta) scripts/flat_timing.tcl > $(handoff_work)/liberty_$*/reference.log 2>&1 \
	  || { tail -n 5 $(handoff_work)/liberty_$*/reference.log; exit 1; }
	$(call sta_log_clean,$(handoff_work)/liberty_$*/reference.log)
	VIEW_CORNER=$* FLAT_TOP=$(HANDOFF_TOP) FLAT_REFERENCE=$(handoff_work)/liberty_$*/port_reference_func_$*.tcl \
	  $(handoff_env) $(view_sta) scripts/handoff_liberty.tcl \
	  > $(handoff_work)/liberty_$*.log 2>&1 || { tail -n 5 $(handoff_work)/liberty_$*.log; exit 1; }
	$(call sta_log_clean,$(handoff_work)/liberty_$*.log)
	tail -n 1 $(handoff_work)/liberty_$*.log

$(HANDOFF_OUT)/decoder_top.v: handoff-force
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_TOP)/final.v $@

$(HANDOFF_OUT)/decoder_tile.v: handoff-force
	mkdir -p $(HANDOFF_OUT)
	cp $(TILE_VIEWS)/final.v $@

# One extraction serves every corner, since ASAP7 has one set of RC rules
$(HANDOFF_OUT)/decoder_top.spef: handoff-force
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_TOP)/final.spef $@

$(HANDOFF_OUT)/decoder_tile.spef: handoff-force
	mkdir -p $(HANDOFF_OUT)
	cp $(TILE_VIEWS)/final.spef $@

# SDC of one mode, written by sta from the project's SDC and then read alone
# in a fresh session, which must give the same slack at every corner
$(HANDOFF_OUT)/decoder_top_%.sdc: handoff-force
	mkdir -p $(handoff_work)
	SIGNOFF_MODE=$* SDC_STEP=write $(handoff_env) $(view_sta) scripts/handoff_sdc.tcl \
	  > $(handoff_work)/sdc_write_$*.log 2>&1 || { tail -5 $(handoff_work)/sdc_write_$*.log; exit 1; }
	$(call sta_log_clean,$(handoff_work)/sdc_write_$*.log)
	SIGNOFF_MODE=$* SDC_STEP=check $(handoff_env) $(view_sta) scripts/handoff_sdc.tcl \
	  > $(handoff_work)/sdc_check_$*.log 2>&1 || { tail -12 $(handoff_work)/sdc_check_$*.log; exit 1; }
	$(call sta_log_clean,$(handoff_work)/sdc_check_$*.log)
	tail -n 1 $(handoff_work)/sdc_check_$*.log

# Liberty of VIEW_DIR against flat timing of both levels, one corner a session
check-views:
	mkdir -p $(VIEWS_OUT)
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_OUT)/check_views_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) CHECK_OUT=$(VIEWS_OUT) FLAT_TOP=$(FLAT_TOP) TILE_VIEWS=$(TILE_VIEWS) \
	    $(view_sta) scripts/check_views.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  $(call sta_log_clean,$$log) || failed=$$((failed + 1)); \
	  tail -n 1 $$log; \
	done; \
	test $$failed -eq 0

# Worst add-compare-select loop path of every tile, flat, into
# FLAT_OUT/acs_loop.rst. RUN names the run whose databases are timed. A
# session with a warning leaves LOOP_RECORD as it was, and a failing loop is
# recorded as such.
loop-report:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/acs_loop.rst
	status=0; \
	LOOP_COMMIT="$$(git describe --always --dirty 2>/dev/null)" LOOP_RUN="$(RUN)" \
	  FLAT_OUT=$(FLAT_OUT) FLAT_TOP=$(FLAT_TOP) TILE_VIEWS=$(TILE_VIEWS) \
	  $(view_sta) scripts/loop_report.tcl > $(FLAT_OUT)/loop_report.log 2>&1 || status=1; \
	if $(call sta_log_clean,$(FLAT_OUT)/loop_report.log); then \
	  if [ -f $(FLAT_OUT)/acs_loop.rst ] && [ -n "$(LOOP_RECORD)" ]; then cp $(FLAT_OUT)/acs_loop.rst $(LOOP_RECORD); fi; \
	else status=1; fi; \
	tail -n 1 $(FLAT_OUT)/loop_report.log; \
	test $$status -eq 0

# The committed copy, runs/acs_loop.rst, refreshed when a release is recorded
record-loop-report:
	test -n "$(RUN)" || { echo "record-loop-report: RUN must name the run whose build is timed"; exit 1; }
	$(MAKE) --no-print-directory loop-report RUN=$(RUN) LOOP_RECORD=runs/acs_loop.rst
