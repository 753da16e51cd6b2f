# nlc_slice flow targets

SLICE_BUILD := build/nlc_slice
SLICE_THREADS := 8
# Detailed routing takes most of the run and scales with threads; it runs on twelve. Results repeat at a fixed thread count, so both counts stay pinned.
SLICE_ROUTE_THREADS := 12
SLICE_THREADS_drt := $(SLICE_ROUTE_THREADS)
# The routed ECO: eco_clock routes only the nets that it changes, on eight threads, beside
# the top's detailed route on six. The full routes that follow (eco, the second repair
# eco_again, and the patch, which routes every net again inside the first route's guides)
# run on fourteen, since the top's ECO stages read the slice's final views and so wait for
# them. Slice runs up to 18 ran these three on ten. Fourteen gained little: slice run 19's
# first full route took 1 h 47 min on fourteen, its detailed route 1 h 49 min on twelve.
SLICE_THREADS_eco_clock := 8
SLICE_THREADS_eco := 14
SLICE_THREADS_eco_again := 14
SLICE_THREADS_eco_patch := 14
# Slice run 8 was placed on four threads and given its tree on seven, beside other runs;
# the counts are kept so that a rebuild repeats it.
SLICE_THREADS_gpl := 4
SLICE_THREADS_repair := 4
SLICE_THREADS_dpl := 4
SLICE_THREADS_cts := 7
SLICE_THREADS_cts_repair := 7
SLICE_THREADS_grt := 7
SLICE_STAGES := floorplan macros pins taps pdn scan gpl repair dpl cts cts_repair grt drt eco_clock eco eco_swap eco_again eco_again_swap eco_patch eco_patch_swap final
SLICE_COMMON := flow/common/platform.tcl flow/common/stage.tcl flow/common/kit_margin.tcl flow/common/derates.tcl \
    flow/nlc_slice/settings.tcl constraints/nlc_slice.sdc
SLICE_INPUTS_pins := flow/nlc_slice/pin_order.tcl
SLICE_INPUTS_scan := flow/common/scan.tcl
SLICE_INPUTS_gpl := flow/common/scan.tcl
SLICE_INPUTS_cts := flow/common/tree.tcl flow/common/scan.tcl
SLICE_INPUTS_cts_repair := flow/common/tree.tcl
SLICE_INPUTS_grt := flow/common/tree.tcl
SLICE_INPUTS_drt := flow/common/tree.tcl
SLICE_INPUTS_eco_clock := flow/common/tree.tcl flow/common/eco.tcl flow/common/eco_round.tcl flow/common/extract.tcl flow/common/cuts.tcl \
    flow/nlc_slice/eco_routing.tcl
SLICE_INPUTS_eco := $(SLICE_INPUTS_eco_clock) flow/common/eco_full.tcl flow/common/eco_full_route.tcl
SLICE_INPUTS_eco_swap := flow/common/tree.tcl flow/common/eco.tcl flow/common/eco_swap.tcl
SLICE_INPUTS_eco_again := $(SLICE_INPUTS_eco) flow/common/eco_swap.tcl flow/common/eco_again.tcl
SLICE_INPUTS_eco_again_swap := $(SLICE_INPUTS_eco_swap)
SLICE_INPUTS_eco_patch := $(SLICE_INPUTS_eco_clock) flow/common/eco_swap.tcl flow/common/eco_patch.tcl \
    flow/common/eco_guided.tcl flow/common/eco_guided_route.tcl
SLICE_INPUTS_eco_patch_swap := $(SLICE_INPUTS_eco_swap) flow/common/eco_patch.tcl
SLICE_INPUTS_final := flow/common/tree.tcl
SLICE_RTL = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/nlc_slice.json)
SLICE_OPENROAD := openroad -no_init -exit -threads $(SLICE_THREADS)
SLICE_VIEWS := $(SLICE_BUILD)/final/nlc_slice.lef \
    $(foreach corner,SS FF TT,$(SLICE_BUILD)/final/nlc_slice_$(corner).lib $(SLICE_BUILD)/final/insertion_$(corner).txt)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: slice-synth slice-gpl slice-place slice-route slice-final slice-check slice-check-bad check-floorplan slice-early FORCE

slice-synth: $(SLICE_BUILD)/synth/nlc_slice.v
slice-gpl: $(SLICE_BUILD)/gpl/gpl.odb
slice-place: $(SLICE_BUILD)/report/figures.txt
slice-route: $(SLICE_BUILD)/drt/drt.odb
slice-final: $(SLICE_BUILD)/final/nlc_slice.gds $(SLICE_VIEWS)

# Synthesis, with the cell count by unit. The netlist does not depend on the SDC, which
# synthesis only copies (the clock period for ABC is set in the configuration).
$(SLICE_BUILD)/synth/inputs.sha: FORCE
	@flow/common/stamp.sh $@ flow/nlc_slice/config.mk designs/nlc_slice.json $(SLICE_RTL) \
	    flow/common/platform.tcl flow/common/cells.tcl

$(SLICE_BUILD)/synth/nlc_slice.v: $(SLICE_BUILD)/synth/inputs.sha
	rm -rf $@ $(SLICE_BUILD)/synth/orfs
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/nlc_slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/synth/orfs \
	    NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)" synth \
	    > $(SLICE_BUILD)/synth/synth.log 2>&1 || { tail -30 $(SLICE_BUILD)/synth/synth.log; exit 1; }
	cp $(SLICE_BUILD)/synth/orfs/results/asap7/nlc_slice/base/1_2_yosys.v $@.tmp
	echo 'set design nlc_slice; set netlist $@.tmp; set report $(SLICE_BUILD)/synth/cells.txt; source flow/common/platform.tcl; source flow/common/cells.tcl' \
	    | $(SLICE_OPENROAD) > $(SLICE_BUILD)/synth/cells.log 2>&1 || { tail -30 $(SLICE_BUILD)/synth/cells.log; exit 1; }
	mv $@.tmp $@

# OpenROAD stages, each from the previous stage's database
define slice_stage
$(SLICE_BUILD)/$(1)/inputs.sha: $(2) FORCE
	@flow/common/stamp.sh $$@ $(2) flow/nlc_slice/$(1).tcl $(SLICE_INPUTS_$(1)) $(SLICE_COMMON)

$(3): $(SLICE_BUILD)/$(1)/inputs.sha
	rm -f $$@
	openroad -no_init -exit -threads $(or $(SLICE_THREADS_$(1)),$(SLICE_THREADS)) flow/nlc_slice/$(1).tcl \
	    > $(SLICE_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/$(1)/$(1).log; exit 1; }
	@cat $(SLICE_BUILD)/$(1)/figures.txt
endef

$(foreach stage,$(SLICE_STAGES),$(eval $(call slice_stage,$(stage),$(if $(filter floorplan,$(stage)),$(SLICE_BUILD)/synth/nlc_slice.v,$(SLICE_BUILD)/$(previous_stage)/$(previous_stage).odb),$(SLICE_BUILD)/$(stage)/$(stage).odb))$(eval previous_stage := $(stage)))
$(eval $(call slice_stage,report,$(SLICE_BUILD)/dpl/dpl.odb,$(SLICE_BUILD)/report/figures.txt))

# GDS, abstract and one timing view per corner, each corner in a session of its own

$(SLICE_BUILD)/final/nlc_slice.gds: $(SLICE_BUILD)/final/final.odb flow/nlc_slice/gds.sh
	flow/nlc_slice/gds.sh > $(SLICE_BUILD)/final/gds.log 2>&1 || { tail -30 $(SLICE_BUILD)/final/gds.log; exit 1; }

$(SLICE_VIEWS) &: $(SLICE_BUILD)/final/final.odb flow/nlc_slice/views.tcl flow/common/cuts.tcl
	rm -f $(SLICE_VIEWS)
	for corner in SS FF TT; do \
	    CORNER=$$corner $(SLICE_OPENROAD) flow/nlc_slice/views.tcl > $(SLICE_BUILD)/final/views_$$corner.log 2>&1 \
	        || { tail -30 $(SLICE_BUILD)/final/views_$$corner.log; exit 1; }; \
	done

# Early views from the global-route database, one corner a session, on which the top is
# placed, given its tree and routed while the slice is in detailed routing
SLICE_EARLY_VIEWS := $(patsubst $(SLICE_BUILD)/final/%,$(SLICE_BUILD)/early/%,$(SLICE_VIEWS))

$(SLICE_EARLY_VIEWS) &: $(SLICE_BUILD)/grt/grt.odb flow/nlc_slice/views.tcl
	rm -f $(SLICE_EARLY_VIEWS)
	mkdir -p $(SLICE_BUILD)/early
	for corner in SS FF TT; do \
	    SOURCE=grt CORNER=$$corner $(SLICE_OPENROAD) flow/nlc_slice/views.tcl > $(SLICE_BUILD)/early/views_$$corner.log 2>&1 \
	        || { tail -30 $(SLICE_BUILD)/early/views_$$corner.log; exit 1; }; \
	done

# Floorplan and scan check of the placed slice, and the check's own test on a bad copy
slice-check: $(SLICE_BUILD)/gpl/gpl.odb
	$(SLICE_OPENROAD) -db $(SLICE_BUILD)/gpl/gpl.odb scripts/check_floorplan.tcl

slice-check-bad: $(SLICE_BUILD)/gpl/gpl.odb
	sh tests/check_floorplan_bad.sh

check-floorplan: slice-check slice-check-bad

# Constraints and taps of the placed slice in every sign-off mode and corner
slice-early: $(SLICE_BUILD)/gpl/gpl.odb
	signoff run signoff/nlc_slice.toml --early $(SLICE_BUILD)/gpl/gpl.odb --out build/signoff/slice-early

FORCE:
