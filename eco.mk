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
