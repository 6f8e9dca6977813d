ECO_CONFIG := signoff/cse_eco.toml
ECO_PATCH  := eco/once.patch
ECO_SOURCE := build/eco/src
ECO_FROM   := .

.PHONY: eco-patch eco-patch-bad eco-diff eco-bench eco-function

# The frozen RTL, model and bench stay as released, so that make rebuilds the
# release database from them. The ECO is applied to a copy, and a hunk that
# does not apply exactly fails the target.
eco-patch:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_FROM)/rtl $(ECO_FROM)/model $(ECO_FROM)/tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_PATCH)

# The patch must refuse frozen sources whose lines around a hunk have changed.
eco-patch-bad:
	rm -rf build/eco/stale build/eco/stale_src
	mkdir -p build/eco/stale
	cp -r rtl model tb build/eco/stale/
	patch -d build/eco/stale -p1 --batch -i $(CURDIR)/tests/cases/eco_stale_injector.patch
	$(MAKE) --no-print-directory eco-patch ECO_FROM=build/eco/stale ECO_SOURCE=build/eco/stale_src > build/eco/stale.log 2>&1; test $$? -ne 0
	grep -m 1 "FAILED at" build/eco/stale.log

# Writes the patch again from an edited copy. Run eco-patch first, edit the
# files under build/eco/src, then run this.
eco-diff:
	rm -rf build/eco/base
	mkdir -p build/eco/base
	cp -r rtl model tb build/eco/base/
	cd build/eco && { LC_ALL=C diff -ruN base src > changes.diff; test $$? -le 1; }
	{ printf '%s\n' \
	    'One-shot fault descriptors (DESC_STAGE0 bit 26) on the frozen RTL, model and bench.' \
	    'Written by make eco-diff from the edited copy in build/eco/src. make eco-patch applies it.' \
	    ''; \
	  sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' build/eco/changes.diff; } > $(ECO_PATCH)

eco-bench: eco-patch
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/eco/bench

# bench, mutants and coverage share one build of the bench
eco-function: eco-patch
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/eco/function

# physical ECO on the release database
# The patched copy is synthesised with the frozen script in a folder of its
# own, and only compared. The ECO script changes a copy of the release
# database (build/flow/6_final.odb) and writes each stage into build/eco/flow.
ECO_SYNTH   := build/eco/synth
ECO_FLOW    := build/eco/flow
ECO_START   := $(FLOW_DIR)/6_final.odb
ECO_THREADS := 4
# The detailed route visits the whole die in each iteration, as the flow's
# route does, and runs at the flow's route thread count.
ECO_ROUTE_THREADS := 8
ECO_ENV      = FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_FLOW)/once_plan.tcl
ECO_RUN      = $(ECO_ENV) openroad -threads $(ECO_THREADS) -no_splash -exit
# The enable flops keep their cells and take the names of the new registers.
ECO_RENAME  := u_fault_injector.match[*].enable=u_fault_injector.descriptor[*].enabled
# Detailed routing waits for this much free memory, in GB. Even with only the
# touched nets guided, the router's workers cover the whole die, and a trial
# held 18.6 GB at a fifth of its first iteration.
ECO_MEMORY_GB := 30

.PHONY: eco-synth eco-flow eco-check eco-check-bad eco-signoff eco-checks eco-views eco-paths eco-paths-bad eco-picture

eco-synth: $(ECO_SYNTH)/1_synth.v
eco-flow: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds

$(ECO_SYNTH)/1_synth.v: $(ECO_PATCH) eco/design.json flow/synth.tcl flow/cse/setup.tcl $(RTL_FILES)
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_SYNTH) $(ECO_SYNTH)/lib/views.done
	FLOW_DIR=$(ECO_SYNTH) RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")" \
	  yosys -q -l $(ECO_SYNTH)/1_synth.log -c flow/synth.tcl

# The GDS rule below runs make again on the ECO folder, which must not see
# the ECO stages as rules for its own flow folder.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

# the release flow's run-time views at SS and FF
$(ECO_FLOW)/views.done:
	test -f $(FLOW_DIR)/lib/views.done -a -f $(FLOW_DIR)/lib/views_ff.done
	mkdir -p $(ECO_FLOW)
	rm -rf $(ECO_FLOW)/lib
	cp -a $(FLOW_DIR)/lib $(ECO_FLOW)/lib
	touch $@

# the cells that the ECO adds, planned on the release netlist
# The release database is taken as it is and never rebuilt from here.
$(ECO_FLOW)/once_plan.tcl: $(ECO_SYNTH)/1_synth.v eco/cones.py $(ECO_FLOW)/views.done
	test -f $(ECO_START) -a -f $(FLOW_DIR)/6_final.v
	python3 eco/cones.py --lib-dir $(ECO_FLOW)/lib --new $(ECO_SYNTH)/1_synth.v --old $(FLOW_DIR)/6_final.v \
	  --rename '$(ECO_RENAME)' --plan $@ --work $(ECO_FLOW)/cones > $(ECO_FLOW)/once_plan.log || { cat $(ECO_FLOW)/once_plan.log; rm -f $@; exit 1; }
	grep -v "^cones: .*\(moves to\|new register\|next state of\)" $(ECO_FLOW)/once_plan.log

$(ECO_FLOW)/7_1_eco_grt.odb: $(ECO_FLOW)/once_plan.tcl eco/once.tcl $(ROUTE_COMMON)
	ECO_STEP=logic $(ECO_RUN) eco/once.tcl > $(ECO_FLOW)/7_1_eco_grt.log 2>&1 || { tail -30 $(ECO_FLOW)/7_1_eco_grt.log; rm -f $@; exit 1; }
	grep "^eco" $(ECO_FLOW)/7_1_eco_grt.log | grep -v "stitched\|renamed\|on leaf"

# Another run on this machine routes in detail at near 25 GB, so the route
# waits until enough memory is free. The wait looks once, before the first
# attempt: a route that starts elsewhere at that time, still small, is not
# seen (in eco-12 both then grew and the kernel killed the ECO's route).
# A pin that the router finds without an access point (DRT-1231) is written
# to reroute_pins.txt, and the next attempt routes its net again from its
# guides, as far as ECO_ATTEMPTS attempts.
ECO_ATTEMPTS := 4
$(ECO_FLOW)/7_2_eco_route.odb: $(ECO_FLOW)/7_1_eco_grt.odb
	until [ "$$(free -g | awk '/^Mem:/ {print $$7}')" -ge $(ECO_MEMORY_GB) ]; do sleep 60; done
	rm -f $(ECO_FLOW)/reroute_pins.txt $(ECO_FLOW)/7_2_eco_route_*.log
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  ECO_STEP=route $(ECO_ENV) openroad -threads $(ECO_ROUTE_THREADS) -no_splash -exit eco/once.tcl > $(ECO_FLOW)/7_2_eco_route.log 2>&1 && exit 0; \
	  cp $(ECO_FLOW)/7_2_eco_route.log $(ECO_FLOW)/7_2_eco_route_$$attempt.log; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_FLOW)/7_2_eco_route.log | head -1); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(ECO_FLOW)/reroute_pins.txt 2>/dev/null; then break; fi; \
	  echo "eco: attempt $$attempt of the detailed route stopped at pin $$pin (DRT-1231)"; \
	  echo "$$pin" >> $(ECO_FLOW)/reroute_pins.txt; \
	done; \
	tail -30 $(ECO_FLOW)/7_2_eco_route.log; rm -f $@; exit 1

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/7_2_eco_route.odb
	ECO_STEP=final $(ECO_RUN) eco/once.tcl > $(ECO_FLOW)/6_final.log 2>&1 || { tail -30 $(ECO_FLOW)/6_final.log; rm -f $@; exit 1; }

# GDS by the flow's own rule, run on the ECO folder with its database taken as
# made. That rule sees the database as old (-o), so a GDS from an earlier
# database would stand: it is removed first.
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds

# Hand-off views of the ECO's database, by the release's rules and check, in
# a folder of their own
ECO_VIEWS := build/eco/views
eco-views: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
	  -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.gds views

# Picture of the ECO's placement: cell density as in the release's picture,
# with the ECO's added cells and once registers marked in red
eco-picture: runs/eco_layout.png
runs/eco_layout.png: $(ECO_FLOW)/6_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_FLOW)/6_final.def $@ 800 '^eco_once_|[.]once[$$]|stage_once[$$]'

# Worst setup and hold paths through the ECO's cells, at SS and FF in each
# mode, one session each
eco-paths: $(ECO_FLOW)/6_final.odb
	mkdir -p $(ECO_FLOW)/reports
	pids=""; \
	for corner in SS FF; do for mode in func shift; do \
	  DATABASE=$(ECO_FLOW)/6_final.odb SPEF=$(ECO_FLOW)/6_final.spef CORNER=$$corner MODE=$$mode \
	    OUT=$(ECO_FLOW)/reports/eco_paths_$${corner}_$$mode.rpt openroad -threads 1 -no_splash -exit eco/paths.tcl \
	    > $(ECO_FLOW)/eco_paths_$${corner}_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(ECO_FLOW)/eco_paths_SS_*.log $(ECO_FLOW)/eco_paths_FF_*.log | grep "^eco paths\|^ERROR"; exit $$status

# The report must refuse the release database, which has no cell of the ECO.
eco-paths-bad: $(FLOW_DIR)/6_final.odb
	DATABASE=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef CORNER=SS MODE=func OUT=$(ECO_FLOW)/eco_paths_bad.rpt \
	  openroad -threads 1 -no_splash -exit eco/paths.tcl > $(ECO_FLOW)/eco_paths_bad.log 2>&1; test $$? -eq 1
	grep -m 1 "eco paths: no cell of the ECO" $(ECO_FLOW)/eco_paths_bad.log

# The ECO netlist must match the patched copy at every register, port and
# macro pin over the same random patterns. Equivalence in sign-off proves it.
eco-check: $(ECO_FLOW)/6_final.odb
	python3 eco/cones.py --check --plan $(ECO_FLOW)/once_plan.tcl --work $(ECO_FLOW)/check \
	  --lib-dir $(ECO_FLOW)/lib --new $(ECO_SYNTH)/1_synth.v --old $(ECO_FLOW)/6_final.v

# The check must refuse the release netlist, which lacks the ECO.
eco-check-bad: $(ECO_FLOW)/once_plan.tcl
	python3 eco/cones.py --check --plan $(ECO_FLOW)/once_plan.tcl --work $(ECO_FLOW)/check_bad \
	  --lib-dir $(ECO_FLOW)/lib --new $(ECO_SYNTH)/1_synth.v --old $(FLOW_DIR)/6_final.v > $(ECO_FLOW)/check_bad.log; test $$? -eq 1
	grep -m 1 "^cones: check FAIL" $(ECO_FLOW)/check_bad.log

eco-signoff: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds
	$(SIGNOFF) run $(ECO_CONFIG) --out build/eco/signoff

# The project's own checks on the ECO database. The reset simulation runs on
# RTL, so it takes the RTL part of the patch.
eco-checks: $(ECO_FLOW)/6_final.odb
	status=0; \
	OUT=build/eco/checks/scan_shift scripts/scan_shift.sh $(ECO_FLOW)/6_final.odb || status=1; \
	DATABASE=$(ECO_FLOW)/6_final.odb openroad -threads 1 -no_splash -exit scripts/cell_report.tcl || status=1; \
	python3 -c "import re,sys; parts=re.split(r'(?m)^(?=diff )', open('$(ECO_PATCH)').read()); \
	  sys.stdout.write(''.join(part for part in parts if part.startswith('diff ') and ' src/rtl/' in part.splitlines()[0]))" \
	  > build/eco/once_rtl.patch; \
	OUT=build/eco/checks/reset_xcheck scripts/reset_xcheck.sh build/eco/once_rtl.patch || status=1; \
	DATABASE=$(ECO_FLOW)/6_final.odb SPEF=$(ECO_FLOW)/6_final.spef openroad -threads $(ECO_THREADS) -no_splash -exit \
	  scripts/hold_report.tcl > $(ECO_FLOW)/hold_report.log 2>&1 || status=1; \
	grep "^hold report\|^mode\|^func\|^shift" $(ECO_FLOW)/hold_report.log; \
	exit $$status

endif
