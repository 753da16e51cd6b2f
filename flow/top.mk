# nlc flow targets

TOP_BUILD := build/nlc
# Pinned, since results repeat at a fixed thread count. Three up to global routing, so that
# the top runs beside the slice's detailed route on twelve; six for its own detailed route,
# which can run beside the slice's last routing passes and its first ECO stage; ten for its
# ECO stages, which read the slice's final views and so run after the slice's whole flow,
# leaving room for the slice's sign-off beside them. Top runs up to 39 ran those on five.
TOP_THREADS := 3
TOP_THREADS_drt := 6
TOP_THREADS_eco_clock := 10
TOP_THREADS_eco := 10
TOP_THREADS_eco_patch := 10
TOP_THREADS_eco_slew := 10
TOP_STAGES := floorplan pins rows pdn scan gpl repair dpl
TOP_TREE_STAGES := cts_repair grt drt eco_clock eco eco_swap eco_patch eco_slew final
TOP_INPUTS_eco_clock := flow/common/eco.tcl flow/common/eco_round.tcl flow/common/extract.tcl flow/common/cuts.tcl flow/nlc/eco_routing.tcl \
    flow/common/eco_full.tcl flow/common/eco_full_route.tcl
TOP_INPUTS_eco := $(TOP_INPUTS_eco_clock) flow/nlc/reset_hold.tcl
TOP_INPUTS_eco_swap := flow/common/eco.tcl flow/common/eco_swap.tcl flow/nlc/reset_hold.tcl
TOP_INPUTS_eco_patch := $(TOP_INPUTS_eco_swap) flow/common/eco_patch.tcl flow/common/eco_capture.tcl flow/nlc/slice_straps.tcl \
    flow/common/eco_guided.tcl flow/common/eco_guided_route.tcl flow/common/extract.tcl flow/common/cuts.tcl flow/nlc/eco_routing.tcl
TOP_INPUTS_eco_slew := flow/common/eco.tcl flow/common/eco_swap.tcl flow/common/eco_guided.tcl flow/common/eco_guided_route.tcl flow/common/extract.tcl \
    flow/common/cuts.tcl flow/nlc/eco_routing.tcl flow/nlc/reset_hold.tcl
TOP_INPUTS_final := flow/nlc/final_db.tcl
TOP_COMMON := flow/common/platform.tcl flow/common/stage.tcl flow/common/kit_margin.tcl flow/common/derates.tcl \
    flow/common/scan.tcl flow/nlc/settings.tcl flow/nlc/bumps.tcl constraints/nlc.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_VIEWS := $(TOP_BUILD)/final/nlc.lef $(foreach corner,SS FF TT,$(TOP_BUILD)/final/nlc_$(corner).lib)
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)
top_openroad = openroad -no_init -exit -threads $(or $(TOP_THREADS_$(1)),$(TOP_THREADS))
# The stages work on copies of the slice's views: its abstract, its timing at each corner
# and its insertion delay, which the top's tree trails. The top is placed, given its tree
# and routed on the early views, written from the slice's global-route database, so that it
# needs no routed slice; the routed ECO and the final stage read the final views, repair
# against the routed slice's own timing, and hand sign-off the abstract that it compares.
TOP_SLICE_VIEWS := $(patsubst $(SLICE_BUILD)/final/%,$(TOP_BUILD)/slice/%,$(SLICE_VIEWS))
TOP_EARLY_SLICE_VIEWS := $(patsubst $(SLICE_BUILD)/final/%,$(TOP_BUILD)/slice_early/%,$(SLICE_VIEWS))
TOP_FINAL_VIEW_STAGES := eco_clock eco eco_swap eco_patch eco_slew final
top_views = $(if $(filter $(TOP_FINAL_VIEW_STAGES),$(1)),$(TOP_SLICE_VIEWS),$(TOP_EARLY_SLICE_VIEWS))
top_view_dir = $(if $(filter $(TOP_FINAL_VIEW_STAGES),$(1)),$(TOP_BUILD)/slice,$(TOP_BUILD)/slice_early)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: top-sources top-eco top-synth top-slice-views top-place top-cts top-route top-final top-ir top-picture FORCE

top-synth: $(TOP_BUILD)/synth/nlc.v
top-slice-views: $(TOP_SLICE_VIEWS)
top-place: $(TOP_BUILD)/report/figures.txt
top-cts: $(TOP_BUILD)/cts/cts.odb
top-route: $(TOP_BUILD)/drt/drt.odb
top-eco: $(TOP_BUILD)/eco/eco.odb
top-final: $(TOP_BUILD)/final/nlc.gds $(TOP_VIEWS)
top-ir: $(TOP_BUILD)/dpl/dpl.odb
	$(TOP_OPENROAD) scripts/ir_estimate.tcl
top-picture: $(TOP_BUILD)/dpl/dpl.odb
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) scripts/top_picture.tcl

# Synthesis with nlc_slice as a black box. The cell count by unit is Yosys's, since the
# netlist cannot be linked before the slice has an abstract.
$(TOP_BUILD)/synth/inputs.sha: FORCE
	@flow/common/stamp.sh $@ flow/nlc/config.mk flow/nlc/canonicalize.tcl $(TOP_RTL) constraints/nlc.sdc

$(TOP_BUILD)/synth/nlc.v: $(TOP_BUILD)/synth/inputs.sha
	rm -rf $@ $(TOP_BUILD)/synth/orfs $(TOP_BUILD)/synth/cells.txt
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/nlc/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/synth/orfs \
	    NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    $(CURDIR)/$(TOP_BUILD)/synth/orfs/results/asap7/nlc/base/1_2_yosys.v \
	    > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	sed -n '/=== design hierarchy ===/,$$p' $(TOP_BUILD)/synth/orfs/reports/asap7/nlc/base/synth_stat.txt \
	    > $(TOP_BUILD)/synth/cells.txt
	test -s $(TOP_BUILD)/synth/cells.txt
	cp $(TOP_BUILD)/synth/orfs/results/asap7/nlc/base/1_2_yosys.v $@

# Copies of the slice's early and final views
$(TOP_SLICE_VIEWS) &: $(SLICE_VIEWS)
	mkdir -p $(TOP_BUILD)/slice
	cp $(SLICE_VIEWS) $(TOP_BUILD)/slice/

$(TOP_EARLY_SLICE_VIEWS) &: $(SLICE_EARLY_VIEWS)
	mkdir -p $(TOP_BUILD)/slice_early
	cp $(SLICE_EARLY_VIEWS) $(TOP_BUILD)/slice_early/

# OpenROAD stages, each from the previous stage's database. The slice's views are an input
# of every stage, since a new view can leave the databases alike but not the timing.
define top_stage
$(TOP_BUILD)/$(1)/inputs.sha: $(2) $(call top_views,$(1)) FORCE
	@flow/common/stamp.sh $$@ $(2) flow/nlc/$(1).tcl $(TOP_COMMON) $(call top_views,$(1))

$(3): $(TOP_BUILD)/$(1)/inputs.sha
	rm -f $$@
	SLICE_VIEW_DIR=$(call top_view_dir,$(1)) $(call top_openroad,$(1)) flow/nlc/$(1).tcl > $(TOP_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/$(1)/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/$(1)/figures.txt
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage),$(if $(filter floorplan,$(stage)),$(TOP_BUILD)/synth/nlc.v $(TOP_EARLY_SLICE_VIEWS),$(TOP_BUILD)/$(top_previous)/$(top_previous).odb),$(TOP_BUILD)/$(stage)/$(stage).odb))$(eval top_previous := $(stage)))
$(eval $(call top_stage,report,$(TOP_BUILD)/dpl/dpl.odb,$(TOP_BUILD)/report/figures.txt))

# Clock tree and the stages after it
$(eval $(call top_stage,cts,$(TOP_BUILD)/dpl/dpl.odb flow/common/tree.tcl flow/common/scan.tcl flow/nlc/tree_constraints.tcl,$(TOP_BUILD)/cts/cts.odb))
top_previous := cts
$(foreach stage,$(TOP_TREE_STAGES),$(eval $(call top_stage,$(stage),$(TOP_BUILD)/$(top_previous)/$(top_previous).odb $(TOP_INPUTS_$(stage)) flow/common/tree.tcl flow/nlc/tree_constraints.tcl,$(TOP_BUILD)/$(stage)/$(stage).odb))$(eval top_previous := $(stage)))

# GDS, with the slice's own GDS once it exists
$(TOP_BUILD)/final/nlc.gds: $(TOP_BUILD)/final/final.odb flow/nlc/gds.sh flow/nlc/slice_gds.py $(wildcard build/nlc_slice/final/nlc_slice.gds)
	flow/nlc/gds.sh > $(TOP_BUILD)/final/gds.log 2>&1 || { tail -30 $(TOP_BUILD)/final/gds.log; exit 1; }

# Abstract and one timing view per corner, each corner in a session of its own
$(TOP_VIEWS) &: $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/eco_slew/eco_slew.odb flow/nlc/views.tcl flow/nlc/abstract.tcl \
    flow/common/annotation.tcl
	rm -f $(TOP_VIEWS)
	for corner in SS FF TT; do \
	    CORNER=$$corner $(TOP_OPENROAD) flow/nlc/views.tcl > $(TOP_BUILD)/final/views_$$corner.log 2>&1 \
	        || { tail -30 $(TOP_BUILD)/final/views_$$corner.log; exit 1; }; \
	done

# Timing by class at each corner, each in a session of its own
top-boundary-%: FORCE
	for corner in SS FF; do \
	    STAGE=$* CORNER=$$corner PARASITICS=$(if $(filter cts cts_repair,$*),placement,global_routing) \
	        $(TOP_OPENROAD) scripts/top_boundary.tcl > $(TOP_BUILD)/$*/boundary_$$corner.log 2>&1 \
	        || { tail -30 $(TOP_BUILD)/$*/boundary_$$corner.log; exit 1; }; \
	    cat $(TOP_BUILD)/$*/boundary_$$corner.txt; \
	done

FORCE:

# Sign-off's supply sources under the bumps, from the top's grid
top-sources: $(TOP_BUILD)/pdn/pdn.odb
	DATABASE=$< SOURCES=signoff/nlc.sources.toml $(TOP_OPENROAD) scripts/bump_sources.tcl
