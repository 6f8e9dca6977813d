SIGNOFF ?= signoff
CONFIG  := signoff/cse.toml

.PHONY: all bench mutants coverage function ci signoff release-signoff release-views clean

all: bench

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# bench, mutants and coverage share one build of the bench
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

-include flow.mk
-include flow/route.mk
-include checks.mk
-include lanes.mk
-include views.mk
-include launch.mk
-include trim.mk

# The function checks and the flow through placement use separate tools and
# folders, so they run side by side.
ci:
	$(MAKE) --no-print-directory --output-sync=target -j2 function flow-ci

# The whole level to GDS with the trim ECO, then the sign-off command and the
# project's own checks on the release database (build/trim). Every step runs,
# and any failure fails the target.
RELEASE_DIR := build/trim
RELEASE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(RELEASE_DIR) -o $(RELEASE_DIR)/6_final.odb -o $(RELEASE_DIR)/6_final.gds

signoff: trim
	$(MAKE) --no-print-directory release-signoff

release-signoff: trim
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/cse || status=1; \
	OUT=$(CHECKS_DIR)/scan_shift_final scripts/scan_shift.sh $(RELEASE_DIR)/6_final.odb || status=1; \
	DATABASE=$(RELEASE_DIR)/6_final.odb openroad -threads 1 -no_splash -exit scripts/cell_report.tcl || status=1; \
	$(RELEASE_MAKE) -k reset-xcheck clock-report lane-table pointer-delay hold-report floorplan-picture || status=1; \
	exit $$status

# hand-off views of the release database, by the rules and check of views.mk
release-views: trim
	$(RELEASE_MAKE) views

clean:
	rm -rf build/signoff build/flow build/trim
