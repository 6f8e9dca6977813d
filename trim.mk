# Trim ECO on the routed database of make final (run 18): threshold-voltage
# swaps that keep every cell's footprint and pins, so the placement and the
# wires stay as routed. The release database is written to build/trim under
# the final stage's names, and the sign-off and the own checks judge it.
TRIM_DIR    := build/trim
TRIM_START  := $(FLOW_DIR)/6_final.odb
TRIM_SWAPS  := eco/trim_clock.swaps eco/trim_lanes.swaps
TRIM_PLAN   := $(TRIM_DIR)/plan
TRIM_ENV     = TRIM_START=$(TRIM_START)

.PHONY: trim trim-plan trim-plan-bad trim-bad

trim: $(TRIM_DIR)/6_final.odb $(TRIM_DIR)/6_final.gds

# The rules below build the trim folder from the flow folder. Run on the trim
# folder itself (FLOW_DIR=build/trim), they would name themselves.
ifneq ($(FLOW_DIR),$(TRIM_DIR))

# the flow's run-time views, copied, so that the flow's measurement rules run
# on the trim folder
$(TRIM_DIR)/lib/views.done: $(ROUTE_VIEWS) $(FLOW_LIB)/views_tt.done
	rm -rf $(TRIM_DIR)/lib
	mkdir -p $(TRIM_DIR)
	cp -a $(FLOW_LIB) $(TRIM_DIR)/lib
	touch $@

$(TRIM_DIR)/6_final.odb: $(call flow_inputs,$(TRIM_START) eco/trim.tcl $(TRIM_SWAPS) $(ROUTE_COMMON)) $(TRIM_DIR)/lib/views.done
	FLOW_DIR=$(TRIM_DIR) TRIM_SWAPS="$(TRIM_SWAPS)" $(TRIM_ENV) openroad -threads $(ROUTE_THREADS) -no_splash -exit eco/trim.tcl \
	  > $(TRIM_DIR)/6_final.log 2>&1 || { tail -30 $(TRIM_DIR)/6_final.log; rm -f $@; exit 1; }
	grep "^trim:" $(TRIM_DIR)/6_final.log

# GDS by the flow's own rule, run on the trim folder with its database taken
# as made. That rule sees the database as old (-o), so a GDS from an earlier
# database would stand: it is removed first.
$(TRIM_DIR)/6_final.gds: $(TRIM_DIR)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory FLOW_DIR=$(TRIM_DIR) -o $(TRIM_DIR)/6_final.odb $(TRIM_DIR)/6_final.gds

# The per-pin launch cells of eco/trim_lanes.swaps: the clock swaps are made
# on a copy, each data pin's launch cells are timed as built and in LVT at
# SS, TT and FF, one corner a session side by side, and eco/trim_plan.py
# writes the list. Run by hand after a new make final; the list is committed.
trim-plan: $(TRIM_START) $(ROUTE_VIEWS) $(FLOW_LIB)/views_tt.done
	mkdir -p $(TRIM_PLAN)
	FLOW_DIR=$(FLOW_DIR) TRIM_SWAPS=eco/trim_clock.swaps TRIM_DB_ONLY=$(TRIM_PLAN)/clock.odb $(TRIM_ENV) \
	  openroad -threads 2 -no_splash -exit eco/trim.tcl > $(TRIM_PLAN)/clock.log 2>&1 || { tail -20 $(TRIM_PLAN)/clock.log; exit 1; }
	pids=""; \
	for corner in SS TT FF; do \
	  CORNER=$$corner DATABASE=$(TRIM_PLAN)/clock.odb SPEF=$(FLOW_DIR)/6_final.spef FLOW_DIR=$(FLOW_DIR) \
	    openroad -threads 2 -no_splash -exit eco/trim_measure.tcl > $(TRIM_PLAN)/measure_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h "ERROR" $(TRIM_PLAN)/measure_*.log; exit 1; fi
	python3 eco/trim_plan.py $(TRIM_PLAN)/measure_SS.log $(TRIM_PLAN)/measure_TT.log $(TRIM_PLAN)/measure_FF.log eco/trim_lanes.swaps

endif

# The plan must refuse a log that stops before its end, and the ECO a swap
# list whose old master is not the one in the database.
trim-plan-bad:
	@test -f $(TRIM_PLAN)/measure_TT.log || { echo "trim-plan-bad: no logs of make trim-plan in $(TRIM_PLAN)"; exit 1; }
	head -n 2000 $(TRIM_PLAN)/measure_TT.log > $(TRIM_PLAN)/measure_TT_cut.log
	python3 eco/trim_plan.py $(TRIM_PLAN)/measure_SS.log $(TRIM_PLAN)/measure_TT_cut.log $(TRIM_PLAN)/measure_FF.log \
	  $(TRIM_PLAN)/bad.swaps > $(TRIM_PLAN)/plan_cut.log 2>&1; test $$? -eq 1
	grep -m 1 "trim plan: .*measure_TT_cut.log stops before its end" $(TRIM_PLAN)/plan_cut.log

trim-bad: $(TRIM_START)
	mkdir -p $(TRIM_PLAN)
	FLOW_DIR=$(FLOW_DIR) TRIM_SWAPS=tests/cases/trim_wrong_master.swaps TRIM_DB_ONLY=$(TRIM_PLAN)/wrong.odb $(TRIM_ENV) \
	  openroad -threads 1 -no_splash -exit eco/trim.tcl > $(TRIM_PLAN)/wrong.log 2>&1; test $$? -eq 1
	grep -m 1 "trim: .* is BUFx12_ASAP7_75t_SL, not BUFx12_ASAP7_75t_L" $(TRIM_PLAN)/wrong.log
