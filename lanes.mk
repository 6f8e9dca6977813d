LANE_TABLE = runs/lane_pins.rst
LANE_LOGS = $(FLOW_DIR)/lanes

.PHONY: lane-table lane-table-bad tx-breakdown tx-breakdown-bad pointer-delay pointer-delay-bad

# pin slack and skew of every lane on the final database, one corner a session
lane-table: $(FLOW_DIR)/6_final.odb $(ROUTE_VIEWS)
	@mkdir -p $(LANE_LOGS)
	for corner in SS FF; do \
	  CORNER=$$corner DATABASE=$< SPEF=$(FLOW_DIR)/6_final.spef $(ROUTE_RUN) scripts/lane_table.tcl > $(LANE_LOGS)/$$corner.log 2>&1 \
	    || { tail -12 $(LANE_LOGS)/$$corner.log; exit 1; }; \
	done
	python3 scripts/lane_table.py $(LANE_TABLE) $(LANE_LOGS)/SS.log $(LANE_LOGS)/FF.log

# The merge must refuse a corner that has lost a lane, and the measurement a
# SPEF that is not there.
lane-table-bad: lane-table
	rm -f $(LANE_LOGS)/lane_missing.rst $(LANE_LOGS)/absent.spef
	python3 scripts/lane_table.py $(LANE_LOGS)/lane_missing.rst $(LANE_LOGS)/SS.log tests/cases/lane_table_FF_lane_missing.txt \
	  > $(LANE_LOGS)/lane_missing.log 2>&1; test $$? -eq 1
	grep -m 1 "misses tx lane 1 device 5" $(LANE_LOGS)/lane_missing.log
	test ! -e $(LANE_LOGS)/lane_missing.rst
	CORNER=SS DATABASE=$(FLOW_DIR)/6_final.odb SPEF=$(LANE_LOGS)/absent.spef $(ROUTE_RUN) scripts/lane_table.tcl \
	  > $(LANE_LOGS)/spef_missing.log 2>&1; test $$? -eq 1
	grep -m 1 "lane table: no SPEF at" $(LANE_LOGS)/spef_missing.log

# launch stage of every transmit pin, case by case, on the final database
TX_BREAKDOWN := runs/tx_breakdown.txt

tx-breakdown: $(FLOW_DIR)/6_final.odb $(ROUTE_VIEWS)
	@mkdir -p $(LANE_LOGS)
	for corner in SS FF; do \
	  CORNER=$$corner DATABASE=$< SPEF=$(FLOW_DIR)/6_final.spef $(ROUTE_RUN) scripts/tx_breakdown.tcl > $(LANE_LOGS)/breakdown_$$corner.log 2>&1 \
	    || { tail -12 $(LANE_LOGS)/breakdown_$$corner.log; exit 1; }; \
	done
	python3 scripts/tx_breakdown.py $(LANE_LOGS)/breakdown_SS.log $(LANE_LOGS)/breakdown_FF.log > $(TX_BREAKDOWN)

# The table must refuse a log that stops before its end.
tx-breakdown-bad:
	python3 scripts/tx_breakdown.py tests/cases/tx_breakdown_cut.log > $(LANE_LOGS)/breakdown_cut.log 2>&1; test $$? -eq 1
	grep -m 1 "tx breakdown: tests/cases/tx_breakdown_cut.log is incomplete" $(LANE_LOGS)/breakdown_cut.log

# delay of the lane write pointers into the read side at SS, against the
# 200 ps that the read-to-transmit budget leaves
POINTER_DELAY := runs/pointer_delay.txt

pointer-delay: $(FLOW_DIR)/6_final.odb $(ROUTE_VIEWS)
	@mkdir -p $(LANE_LOGS)
	CORNER=SS DATABASE=$< SPEF=$(FLOW_DIR)/6_final.spef $(ROUTE_RUN) scripts/pointer_delay.tcl > $(LANE_LOGS)/pointer_SS.log 2>&1 \
	  || { tail -12 $(LANE_LOGS)/pointer_SS.log; exit 1; }
	grep "^pointer delay:" $(LANE_LOGS)/pointer_SS.log > $(POINTER_DELAY)
	cat $(POINTER_DELAY)

# The measurement must refuse a database without routing or parasitics.
pointer-delay-bad: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(LANE_LOGS)
	CORNER=SS DATABASE=$< $(ROUTE_RUN) scripts/pointer_delay.tcl > $(LANE_LOGS)/pointer_unrouted.log 2>&1; test $$? -eq 1
	grep -m 1 "pointer delay: 3_place.odb has no routing that it can measure" $(LANE_LOGS)/pointer_unrouted.log
