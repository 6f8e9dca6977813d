CHECKS_DIR := build/checks

.PHONY: checks scan-shift reset-xcheck cell-report hold-report checks-bad scan-shift-bad reset-xcheck-bad cell-report-bad bench-bad hold-report-bad check-bad

checks: scan-shift reset-xcheck cell-report

scan-shift: $(FLOW_DIR)/3_place.odb
	OUT=$(CHECKS_DIR)/scan_shift scripts/scan_shift.sh $<

reset-xcheck:
	OUT=$(CHECKS_DIR)/reset_xcheck scripts/reset_xcheck.sh

cell-report: $(FLOW_DIR)/3_place.odb
	DATABASE=$< openroad -threads 1 -no_splash -exit scripts/cell_report.tcl

# Each check must reject its bad input, and for the expected reason.
checks-bad: scan-shift-bad reset-xcheck-bad cell-report-bad bench-bad hold-report-bad check-bad clock-report-bad tx-breakdown-bad pointer-delay-bad trim-bad trim-plan-bad

scan-shift-bad: scan-shift
	python3 tests/cases/scan_break.py $(CHECKS_DIR)/scan_shift/cse.v $(CHECKS_DIR)/scan_cut.v si
	OUT=$(CHECKS_DIR)/scan_cut scripts/scan_shift.sh $(CHECKS_DIR)/scan_cut.v > $(CHECKS_DIR)/scan_cut.log; test $$? -eq 2
	grep -m 1 "does not reach scan_out" $(CHECKS_DIR)/scan_cut.log
	python3 tests/cases/scan_break.py $(CHECKS_DIR)/scan_shift/cse.v $(CHECKS_DIR)/scan_no_enable.v se
	OUT=$(CHECKS_DIR)/scan_no_enable scripts/scan_shift.sh $(CHECKS_DIR)/scan_no_enable.v > $(CHECKS_DIR)/scan_no_enable.log; test $$? -eq 1
	grep -m 1 "^scan_shift: FAIL 1 chains" $(CHECKS_DIR)/scan_no_enable.log
	python3 tests/cases/scan_break.py $(CHECKS_DIR)/scan_shift/cse.v $(CHECKS_DIR)/scan_head_enable.v head 0
	OUT=$(CHECKS_DIR)/scan_head_enable scripts/scan_shift.sh $(CHECKS_DIR)/scan_head_enable.v > $(CHECKS_DIR)/scan_head_enable.log; test $$? -eq 1
	grep -m 1 "^scan_shift: scan_in reaches chain 0 bit 0 " $(CHECKS_DIR)/scan_head_enable.log
	python3 tests/cases/scan_break.py $(CHECKS_DIR)/scan_shift/cse.v $(CHECKS_DIR)/scan_fanout.v fanout 6
	OUT=$(CHECKS_DIR)/scan_fanout scripts/scan_shift.sh $(CHECKS_DIR)/scan_fanout.v > $(CHECKS_DIR)/scan_fanout.log; test $$? -eq 1
	grep -m 1 "^scan_shift: scan_in\[6\] drives .* besides the SI of its chain head" $(CHECKS_DIR)/scan_fanout.log

reset-xcheck-bad:
	@mkdir -p $(CHECKS_DIR)
	OUT=$(CHECKS_DIR)/reset_lost_reset scripts/reset_xcheck.sh tests/cases/reset_xcheck_lost_reset.patch > $(CHECKS_DIR)/reset_lost_reset.log; test $$? -eq 1
	grep -m 1 "FAIL rec_valid unknown" $(CHECKS_DIR)/reset_lost_reset.log
	OUT=$(CHECKS_DIR)/reset_entry_valid scripts/reset_xcheck.sh tests/cases/reset_xcheck_entry_valid.patch > $(CHECKS_DIR)/reset_entry_valid.log; test $$? -eq 1
	grep -m 1 "FAIL read of 0x031" $(CHECKS_DIR)/reset_entry_valid.log

cell-report-bad: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$< OUTPUT=$(CHECKS_DIR)/slvt_heavy.odb openroad -threads 1 -no_splash -exit tests/cases/cell_report_slvt.tcl
	DATABASE=$(CHECKS_DIR)/slvt_heavy.odb openroad -threads 1 -no_splash -exit scripts/cell_report.tcl > $(CHECKS_DIR)/slvt_heavy.log; test $$? -eq 1
	grep -m 1 "cells FAIL: SLVT share" $(CHECKS_DIR)/slvt_heavy.log

# The floorplan check must refuse a database from outside its build folder.
check-bad: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	cp $< $(CHECKS_DIR)/foreign.odb
	FLOW_DIR=$(FLOW_DIR) DATABASE=$(CHECKS_DIR)/foreign.odb openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/foreign.log 2>&1; test $$? -eq 1
	grep -m 1 "check FAIL flow_dir" $(CHECKS_DIR)/foreign.log

# The bench runs on a copy of the sources with a third stage in each lane's reset synchroniser.
bench-bad:
	rm -rf $(CHECKS_DIR)/bench_sync_depth
	mkdir -p $(CHECKS_DIR)/bench_sync_depth
	cp -r rtl tb model signoff design.json $(CHECKS_DIR)/bench_sync_depth
	patch -p1 --batch -d $(CHECKS_DIR)/bench_sync_depth < tests/cases/bench_lane_sync_depth.patch
	cd $(CHECKS_DIR)/bench_sync_depth && $(SIGNOFF) run signoff/cse.toml --only bench --out run > run.log; test $$? -eq 1
	grep -m 1 "lane 0: first word forwarded after core reset came with rx_clk0 edge 7, expected edge 6" $(CHECKS_DIR)/bench_sync_depth/run/bench/run.test=phases.log
	grep -m 1 "lane 1: first word forwarded after core reset came with rx_clk1 edge 7, expected edge 6" $(CHECKS_DIR)/bench_sync_depth/run/bench/run.test=phases.log

# hold cells of the final database by mode and path class
hold-report: $(FLOW_DIR)/6_final.odb
	DATABASE=$< SPEF=$(FLOW_DIR)/6_final.spef openroad -threads 4 -no_splash -exit scripts/hold_report.tcl \
	  > $(FLOW_DIR)/hold_report.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_report.log; exit 1; }
	grep "^hold report\|^mode\|^func\|^shift" $(FLOW_DIR)/hold_report.log

# The report must refuse a database whose hold cells it cannot find.
hold-report-bad: $(FLOW_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	DATABASE=$< OUTPUT=$(CHECKS_DIR)/hold_renamed.odb openroad -threads 1 -no_splash -exit tests/cases/hold_report_renamed.tcl
	DATABASE=$(CHECKS_DIR)/hold_renamed.odb SPEF=$(FLOW_DIR)/6_final.spef openroad -threads 1 -no_splash -exit \
	  scripts/hold_report.tcl > $(CHECKS_DIR)/hold_renamed.log; test $$? -eq 1
	grep -m 1 "hold report: no hold cells" $(CHECKS_DIR)/hold_renamed.log
