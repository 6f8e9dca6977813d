SIGNOFF ?= signoff
CONFIG  := signoff/cse.toml

.PHONY: all bench mutants coverage function ci signoff clean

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

# The function checks and the flow through placement use separate tools, so
# they run side by side.
ci:
	$(MAKE) --no-print-directory --output-sync=target -j2 function flow-ci

clean:
	rm -rf build/signoff build/flow
