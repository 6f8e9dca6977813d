FLOW_DIR  ?= build/flow
VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_MODELS = func_SS shift_SS func_FF shift_FF
VIEWS_MODES = func shift
VIEWS_THREADS = 2
VIEWS_RUN = FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_TIME = /usr/bin/time -f "%e s, %M kB"
VIEWS_COMPARE = STEP=compare DATABASE=$(FLOW_DIR)/6_final.odb $(VIEWS_RUN)
VIEWS_CHECK = openroad -threads 1 -no_splash -exit scripts/check_views.tcl

.PHONY: views views-check views-bad

# Hand-off views of the final database, built first where it is missing or
# out of date. ASAP7 has one set of extraction rules, so the final stage's
# SPEF serves both corners. The netlists come first, since the SDC views are
# resolved on the timing netlist. Two model sessions run at a time, one
# corner and mode each, since with two corners loaded the fast model gets
# the slow latencies. Each writes a late and an early model.
views: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	@for file in 6_final.odb 6_final.gds 6_final.spef lib/views.done lib/views_ff.done; do \
	  test -f $(FLOW_DIR)/$$file || { echo "views: no $(FLOW_DIR)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_LOGS) $(VIEWS_DIR)/check $(VIEWS_DIR)/bad $(VIEWS_DIR)/cse.* $(VIEWS_DIR)/cse_*
	mkdir -p $(VIEWS_LOGS)
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/cse.gds
	for corner in SS FF; do cp $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/cse_$$corner.spef; done
	pids=""; \
	for script in netlist abstract; do \
	  $(VIEWS_RUN) $(VIEWS_TIME) -o $(VIEWS_LOGS)/$$script.time openroad -threads $(VIEWS_THREADS) -no_splash -exit \
	    flow/views_$$script.tcl > $(VIEWS_LOGS)/$$script.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { echo "views: a netlist or abstract session failed, see $(VIEWS_LOGS)"; exit 1; }; done
	pids=""; \
	for mode in $(VIEWS_MODES); do \
	  MODE=$$mode $(VIEWS_RUN) $(VIEWS_TIME) -o $(VIEWS_LOGS)/sdc_$$mode.time sta -no_splash -exit scripts/views_sdc.tcl \
	    > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { echo "views: an SDC session failed, see $(VIEWS_LOGS)"; exit 1; }; done
	set -- $(VIEWS_MODELS); \
	while [ $$# -gt 0 ]; do \
	  pids=""; \
	  for model in $$1 $$2; do \
	    CORNER=$${model#*_} MODE=$${model%_*} $(VIEWS_RUN) $(VIEWS_TIME) -o $(VIEWS_LOGS)/model_$$model.time \
	      openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views_model.tcl > $(VIEWS_LOGS)/model_$$model.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "views: a model session failed, see $(VIEWS_LOGS)"; exit 1; }; done; \
	  shift 2; \
	done
	$(views_check)
	@for file in $(VIEWS_LOGS)/*.time; do echo "$$(basename $$file .time): $$(cat $$file)"; done
	@ls -l $(VIEWS_DIR)

# The timing netlist with its SPEF is timed in sta: one corner and mode a
# session for the models, and one mode a session with both corners for the
# SDC views, once under the constraints and once under the view alone. The
# sessions run four at a time on one thread each. The check then holds the
# LEF to the database, each model to the derated figures, each SDC view to
# the constraints and the netlists to the database's cells.
define views_check
	mkdir -p $(VIEWS_LOGS)
	pids=""; \
	for model in $(VIEWS_MODELS); do \
	  STEP=flat CORNER=$${model#*_} MODE=$${model%_*} $(VIEWS_RUN) $(VIEWS_TIME) -o $(VIEWS_LOGS)/flat_$$model.time \
	    sta -no_splash -exit scripts/check_views.tcl > $(VIEWS_LOGS)/flat_$$model.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { echo "views: a flat timing session failed, see $(VIEWS_LOGS)"; exit 1; }; done
	pids=""; \
	for mode in $(VIEWS_MODES); do \
	  for reader in constraints view; do \
	    STEP=sdc READER=$$reader MODE=$$mode $(VIEWS_RUN) $(VIEWS_TIME) -o $(VIEWS_LOGS)/sdc_$${mode}_$$reader.time \
	      sta -no_splash -exit scripts/check_views.tcl > $(VIEWS_LOGS)/sdc_$${mode}_$$reader.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || { grep -h "^check views" $(VIEWS_LOGS)/sdc_*_*.log; echo "views: an SDC timing session failed, see $(VIEWS_LOGS)"; exit 1; }; \
	done
	LEF=$(VIEWS_DIR)/cse.lef MODELS="$(VIEWS_MODELS)" $(VIEWS_COMPARE) $(VIEWS_TIME) -o $(VIEWS_LOGS)/check.time $(VIEWS_CHECK) \
	  > $(VIEWS_LOGS)/check.log 2>&1 || { tail -30 $(VIEWS_LOGS)/check.log; exit 1; }
	grep "^check views\|^  " $(VIEWS_LOGS)/check.log
endef

views-check:
	$(views_check)

# The check must reject each broken input below, each for its own reason: a
# LEF with one pin moved, a model with one arc changed, an SDC view that
# sources the sign-off helper, an SDC view with one port delay changed, a
# model with a wrong forwarded clock arc, a model with one arc left without
# derates, and a timing netlist with a filler cell.
views-bad:
	@test -f $(VIEWS_DIR)/cse.lef -a -f $(VIEWS_DIR)/check/flat_func_SS_underated.txt \
	  -a -f $(VIEWS_DIR)/check/sdc_func_constraints.txt || { echo "views-bad: run make views first"; exit 1; }
	rm -rf $(VIEWS_DIR)/bad
	for case in arc forwarded underated; do \
	  mkdir -p $(VIEWS_DIR)/bad/$$case; \
	  cp $(VIEWS_DIR)/cse_func_SS_early.lib $(VIEWS_DIR)/bad/$$case/; \
	done
	python3 tests/cases/views_move_pin.py $(VIEWS_DIR)/cse.lef $(VIEWS_DIR)/bad/cse.lef
	LEF=$(VIEWS_DIR)/bad/cse.lef MODELS=func_SS $(VIEWS_COMPARE) $(VIEWS_CHECK) > $(VIEWS_DIR)/bad/pin_moved.log 2>&1; test $$? -eq 1
	grep -m 1 "check views: pin cmd_valid: LEF" $(VIEWS_DIR)/bad/pin_moved.log
	python3 tests/cases/views_change_arc.py $(VIEWS_DIR)/cse_func_SS.lib $(VIEWS_DIR)/bad/arc/cse_func_SS.lib
	LEF=$(VIEWS_DIR)/cse.lef LIBERTY_DIR=$(VIEWS_DIR)/bad/arc MODELS=func_SS $(VIEWS_COMPARE) $(VIEWS_CHECK) > $(VIEWS_DIR)/bad/arc_changed.log 2>&1; test $$? -eq 1
	grep -m 1 "check views: func_SS: rx_data0\[5\] rx_clk0 setup_rising rise model" $(VIEWS_DIR)/bad/arc_changed.log
	python3 tests/cases/views_source_helper.py $(VIEWS_DIR)/cse_func.sdc $(VIEWS_DIR)/bad/cse_func_helper.sdc
	STEP=sdc READER=view MODE=func SDC=$(VIEWS_DIR)/bad/cse_func_helper.sdc OUT=$(VIEWS_DIR)/bad $(VIEWS_RUN) \
	  sta -no_splash -exit scripts/check_views.tcl > $(VIEWS_DIR)/bad/sdc_helper.log 2>&1; test $$? -eq 1
	grep -m 1 "check views: cse_func_helper.sdc line [0-9]* names /opt/signoff" $(VIEWS_DIR)/bad/sdc_helper.log
	python3 tests/cases/views_change_delay.py $(VIEWS_DIR)/cse_func.sdc $(VIEWS_DIR)/bad/cse_func_delay.sdc
	STEP=sdc READER=view MODE=func SDC=$(VIEWS_DIR)/bad/cse_func_delay.sdc OUT=$(VIEWS_DIR)/bad $(VIEWS_RUN) \
	  sta -no_splash -exit scripts/check_views.tcl > $(VIEWS_DIR)/bad/sdc_delay_timing.log 2>&1
	LEF=$(VIEWS_DIR)/cse.lef MODELS= SDC_MODES=func SDC_FIGURES=$(VIEWS_DIR)/bad $(VIEWS_COMPARE) $(VIEWS_CHECK) > $(VIEWS_DIR)/bad/sdc_delay.log 2>&1; test $$? -eq 1
	grep -m 1 -E "check views: cse_func.sdc: cmd_(valid|data\[[0-9]+\]) setup slack at SS" $(VIEWS_DIR)/bad/sdc_delay.log
	python3 tests/cases/views_change_forwarded_clock.py $(VIEWS_DIR)/cse_func_SS.lib $(VIEWS_DIR)/bad/forwarded/cse_func_SS.lib
	LEF=$(VIEWS_DIR)/cse.lef LIBERTY_DIR=$(VIEWS_DIR)/bad/forwarded MODELS=func_SS SDC_MODES= $(VIEWS_COMPARE) $(VIEWS_CHECK) \
	  > $(VIEWS_DIR)/bad/forwarded_clock.log 2>&1; test $$? -eq 1
	grep -m 1 "check views: func_SS: tx_clk0 core_clk rising_edge rise model" $(VIEWS_DIR)/bad/forwarded_clock.log
	python3 tests/cases/views_underate_arc.py $(VIEWS_DIR)/cse_func_SS.lib $(VIEWS_DIR)/check/flat_func_SS_underated.txt \
	  $(VIEWS_DIR)/bad/underated/cse_func_SS.lib
	LEF=$(VIEWS_DIR)/cse.lef LIBERTY_DIR=$(VIEWS_DIR)/bad/underated MODELS=func_SS SDC_MODES= $(VIEWS_COMPARE) $(VIEWS_CHECK) \
	  > $(VIEWS_DIR)/bad/underated.log 2>&1; test $$? -eq 1
	grep -m 1 "check views: func_SS: rec_ready core_clk setup_rising rise model .* the arc carries no derate" $(VIEWS_DIR)/bad/underated.log
	python3 tests/cases/views_add_filler.py $(VIEWS_DIR)/cse.v $(VIEWS_DIR)/bad/cse.v
	LEF=$(VIEWS_DIR)/cse.lef NETLIST=$(VIEWS_DIR)/bad/cse.v MODELS= SDC_MODES= $(VIEWS_COMPARE) $(VIEWS_CHECK) > $(VIEWS_DIR)/bad/filler.log 2>&1; test $$? -eq 1
	grep -m 1 "check views: cse.v: 1 physical-only cells, first" $(VIEWS_DIR)/bad/filler.log
