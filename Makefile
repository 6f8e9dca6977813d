SIGNOFF ?= signoff
CONFIG  := signoff/cse.toml

.PHONY: all bench mutants coverage ci signoff clean

all: bench

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

-include flow.mk

clean:
	rm -rf build/signoff build/flow
