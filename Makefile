# Uturuncu-NLC build

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 6

.PHONY: all ci ci-function ci-slice ci-top bench model-test four-state eco-test straps-test top-early signoff clean

all: slice-place top-place

-include flow/slice.mk
-include flow/top.mk
-include flow/checks.mk

# Regenerate test cases from the reference model
cases:
	python3 tests/cases/generate.py

# Unit tests of the reference model
model-test:
	python3 -m pytest -q tests/test_model.py

# Bench on the RTL through the sign-off command
bench:
	signoff run signoff/nlc.toml --only lock,design,bench --out build/signoff/bench

# What CI runs on every landing: the bench and its mutants, and beside them the slice
# through global placement with its floorplan check and both levels' early sign-off
ci: model-test
	$(MAKE) --no-print-directory -j3 ci-function ci-slice ci-top

ci-function:
	signoff run signoff/nlc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory kit-test

# Test of the routed ECO's repair loop on the kit's example design gcd
eco-test:
	bash tests/eco/run.sh

# Test of the slices' strap move on the routed top (needs build/nlc/eco_swap/eco_swap.odb)
straps-test:
	bash tests/eco/straps.sh

# Four-state simulation: no control output unknown after reset
four-state:
	bash scripts/sim/four_state.sh

ci-slice:
	$(MAKE) --no-print-directory slice-gpl
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory slice-early

ci-top:
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-early

# Constraints of the top on its synthesised netlist, the slices as black boxes
top-early: build/nlc/synth/nlc.v
	signoff run signoff/nlc.toml --early build/nlc/synth/nlc.v --out build/signoff/top-early

# Every level from a clean checkout to GDS, then sign-off and the project's own checks,
# then the kit update of both levels (its banned-instance reports fail on any banned
# instance) and its sign-off. A level that fails does not stop the others; the target
# fails at the end.
signoff: slice-final top-final
	status=0; \
	signoff run signoff/nlc_slice.toml --record --out build/signoff/nlc_slice || status=1; \
	signoff run signoff/nlc.toml --record --out build/signoff/nlc || status=1; \
	$(MAKE) --no-print-directory CHECKS_STAGE=final checks-slice checks-top four-state || status=1; \
	if $(MAKE) --no-print-directory kit slice-kit top-kit; then \
	    signoff run signoff/nlc_slice_kit.toml --record --out build/signoff/nlc_slice_kit || status=1; \
	    signoff run signoff/nlc_kit.toml --record --out build/signoff/nlc_kit || status=1; \
	else \
	    status=1; \
	fi; \
	exit $$status


clean:
	rm -rf build/*

# Updated kit for the ECO: banned cells removed, wire capacitance raised
.PHONY: kit kit-test slice-kit top-kit

KIT := build/kit/banned_cells.txt

kit: $(KIT)

$(KIT): eco/kit/derive_kit.py
	python3 eco/kit/derive_kit.py build/kit

kit-test:
	bash eco/kit/test.sh

# Kit update of the signed-off slice: banned cells swapped to LVT, timing mended by swaps,
# then its GDS and its views at the updated kit, one corner a session
SLICE_KIT_VIEWS := build/nlc_slice/kit/nlc_slice.lef \
    $(foreach corner,SS FF TT,build/nlc_slice/kit/nlc_slice_$(corner).lib build/nlc_slice/kit/insertion_$(corner).txt)

slice-kit: build/nlc_slice/kit/kit.odb build/nlc_slice/kit/nlc_slice.gds $(SLICE_KIT_VIEWS)

build/nlc_slice/kit/nlc_slice.gds: build/nlc_slice/kit/kit.odb flow/nlc_slice/gds.sh
	GDS_DIR=$(@D) GDS_DEF=$(@D)/kit.def flow/nlc_slice/gds.sh > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }

$(SLICE_KIT_VIEWS) &: build/nlc_slice/kit/kit.odb eco/kit/slice_views.tcl flow/common/annotation.tcl
	rm -f $(SLICE_KIT_VIEWS)
	for corner in SS FF TT; do \
	    CORNER=$$corner openroad -no_init -exit -threads $(SLICE_THREADS) eco/kit/slice_views.tcl \
	        > build/nlc_slice/kit/views_$$corner.log 2>&1 || { tail -30 build/nlc_slice/kit/views_$$corner.log; exit 1; }; \
	done

build/nlc_slice/kit/kit.odb: build/nlc_slice/final/final.odb $(KIT) eco/kit/nlc_slice.tcl eco/kit/kit.tcl flow/common/annotation.tcl \
    eco/kit/swap_banned.tcl eco/kit/extract.tcl eco/kit/vt_only.tcl
	mkdir -p $(@D)
	openroad -no_init -exit -threads $(SLICE_THREADS) eco/kit/nlc_slice.tcl > $(@D)/kit.log 2>&1 \
	    || { tail -30 $(@D)/kit.log; exit 1; }
	DATABASE=$@ BANNED=$(KIT) REPORT=$(@D)/banned.txt openroad -no_init -exit eco/kit/banned_instances.tcl \
	    > $(@D)/banned.log 2>&1 || { tail -30 $(@D)/banned.log; exit 1; }
	START=build/nlc_slice/final/final.odb FINAL=$@ REPORT=$(@D)/vt_only.txt openroad -no_init -exit eco/kit/vt_only.tcl \
	    > $(@D)/vt_only.log 2>&1 || { tail -30 $(@D)/vt_only.log; exit 1; }
	@cat $(@D)/figures.txt

# Kit update of the signed-off top on the slices' updated views, its GDS with the updated
# slice merged, and its views at the updated kit, one corner a session
TOP_KIT_VIEWS := build/nlc/kit/nlc.lef $(foreach corner,SS FF TT,build/nlc/kit/nlc_$(corner).lib)

top-kit: build/nlc/kit/nlc.gds $(TOP_KIT_VIEWS)

$(TOP_KIT_VIEWS) &: build/nlc/kit/kit.odb eco/kit/top_views.tcl flow/common/annotation.tcl
	rm -f $(TOP_KIT_VIEWS)
	for corner in SS FF TT; do \
	    CORNER=$$corner openroad -no_init -exit -threads $(TOP_THREADS) eco/kit/top_views.tcl \
	        > build/nlc/kit/views_$$corner.log 2>&1 || { tail -30 build/nlc/kit/views_$$corner.log; exit 1; }; \
	done

build/nlc/kit/kit.odb: build/nlc/final/final.odb $(SLICE_KIT_VIEWS) $(KIT) eco/kit/nlc.tcl eco/kit/kit.tcl flow/common/annotation.tcl \
    eco/kit/swap_banned.tcl eco/kit/extract.tcl eco/kit/vt_only.tcl
	mkdir -p $(@D)
	openroad -no_init -exit -threads $(TOP_THREADS) eco/kit/nlc.tcl > $(@D)/kit.log 2>&1 \
	    || { tail -30 $(@D)/kit.log; exit 1; }
	DATABASE=$@ BANNED=$(KIT) REPORT=$(@D)/banned.txt openroad -no_init -exit eco/kit/banned_instances.tcl \
	    > $(@D)/banned.log 2>&1 || { tail -30 $(@D)/banned.log; exit 1; }
	START=build/nlc/final/final.odb FINAL=$@ REPORT=$(@D)/vt_only.txt openroad -no_init -exit eco/kit/vt_only.tcl \
	    > $(@D)/vt_only.log 2>&1 || { tail -30 $(@D)/vt_only.log; exit 1; }
	@cat $(@D)/figures.txt

build/nlc/kit/nlc.gds: build/nlc/kit/kit.odb build/nlc_slice/kit/nlc_slice.gds flow/nlc/gds.sh flow/nlc/slice_gds.py
	GDS_DIR=$(@D) GDS_DEF=$(@D)/kit.def SLICE_GDS=build/nlc_slice/kit/nlc_slice.gds \
	    SLICE_LEF=build/nlc_slice/kit/nlc_slice.lef flow/nlc/gds.sh > $(@D)/gds.log 2>&1 \
	    || { tail -30 $(@D)/gds.log; exit 1; }

