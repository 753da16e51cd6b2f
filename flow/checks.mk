# Project checks outside sign-off

CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_OPENROAD := openroad -no_init -exit -threads $(CHECKS_THREADS)

# Databases of one stage at both levels. The flow places both levels today, so dpl is
# the default. Give CHECKS_STAGE=final once both are routed.
CHECKS_STAGE ?= dpl
CHECKS_SLICE_DATABASE ?= build/nlc_slice/$(CHECKS_STAGE)/$(CHECKS_STAGE).odb
CHECKS_TOP_DATABASE ?= build/nlc/$(CHECKS_STAGE)/$(CHECKS_STAGE).odb
# Clocks propagate through the trees once the stage has them
CHECKS_CLOCK_TREES := $(if $(filter floorplan pins gpl repair dpl,$(CHECKS_STAGE)),0,1)
CHECKS_SLICE_CHAINS ?= build/nlc_slice/cts/scan_chains.txt
CHECKS_TOP_CHAINS ?= build/nlc/cts/scan_chains_sym_clk.txt build/nlc/cts/scan_chains_cfg_clk.txt

# Parasitics of each level for flat timing: a folder with SS.spef and FF.spef. A placed
# database gets a placement estimate; the final ones get the flow's extractions, the slice's
# from its views and the top's from its ECO stage (the kit's extraction rules have one
# corner, so one file serves both).
CHECKS_ROUTED := $(filter final,$(CHECKS_STAGE))
CHECKS_SLICE_PARASITICS ?= $(if $(CHECKS_ROUTED),$(CHECKS_BUILD)/routed/nlc_slice,$(CHECKS_BUILD)/parasitics/nlc_slice)
CHECKS_TOP_PARASITICS ?= $(if $(CHECKS_ROUTED),$(CHECKS_BUILD)/routed/nlc,$(CHECKS_BUILD)/parasitics/nlc)

CHECKS_SLICE_NETLIST := $(CHECKS_BUILD)/netlist/nlc_slice.v
CHECKS_TOP_NETLIST := $(CHECKS_BUILD)/netlist/nlc.v

.PHONY: checks-slice checks-top checks-bad checks-scan-slice checks-scan-top checks-flat checks-targets

checks-slice: checks-scan-slice
checks-top: checks-scan-top checks-flat checks-targets

# Chain lists are written by the stitching in global placement, and again by the clock
# tree stage, which orders the chains by clock leaf
$(CHECKS_SLICE_CHAINS): build/nlc_slice/cts/cts.odb
	@test -f $@ || { echo "FAIL: the clock tree stage wrote no $@"; exit 1; }

$(CHECKS_TOP_CHAINS): build/nlc/cts/cts.odb
	@test -f $@ || { echo "FAIL: the clock tree stage wrote no $@"; exit 1; }

# Netlists without taps, fill or decap
$(CHECKS_SLICE_NETLIST): $(CHECKS_SLICE_DATABASE)
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@.tmp' \
	    | $(CHECKS_OPENROAD) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

$(CHECKS_TOP_NETLIST): $(CHECKS_TOP_DATABASE)
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@.tmp' \
	    | $(CHECKS_OPENROAD) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

# Placement estimates of parasitics, one corner a session
$(CHECKS_BUILD)/parasitics/nlc_slice/%.spef: $(CHECKS_SLICE_DATABASE) scripts/checks/estimate_parasitics.tcl
	mkdir -p $(@D)
	CORNER=$* DATABASE=$< SPEF=$@ $(CHECKS_OPENROAD) scripts/checks/estimate_parasitics.tcl > $@.log 2>&1 \
	    || { rm -f $@; tail -20 $@.log; exit 1; }

$(CHECKS_BUILD)/parasitics/nlc/%.spef: $(CHECKS_TOP_DATABASE) scripts/checks/estimate_parasitics.tcl
	mkdir -p $(@D)
	CORNER=$* DATABASE=$< SPEF=$@ $(CHECKS_OPENROAD) scripts/checks/estimate_parasitics.tcl > $@.log 2>&1 \
	    || { rm -f $@; tail -20 $@.log; exit 1; }

# Extracted parasitics of the final databases
$(CHECKS_BUILD)/routed/nlc_slice/%.spef: build/nlc_slice/final/nlc_slice_%.spef
	mkdir -p $(@D)
	rm -f $@
	cp $< $@

$(CHECKS_BUILD)/routed/nlc/%.spef: build/nlc/eco_slew/eco_slew.spef
	mkdir -p $(@D)
	rm -f $@
	cp $< $@

# Scan shift through every chain
checks-scan-slice: $(CHECKS_SLICE_NETLIST) $(CHECKS_SLICE_CHAINS)
	set -o pipefail; python3 scripts/checks/scan_shift.py --top nlc_slice --netlist $(CHECKS_SLICE_NETLIST) \
	    --chains $(CHECKS_SLICE_CHAINS) --out $(CHECKS_BUILD)/scan_slice 2>&1 | tee $(CHECKS_BUILD)/scan_slice.log

checks-scan-top: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_CHAINS) $(CHECKS_SLICE_CHAINS)
	set -o pipefail; python3 scripts/checks/scan_shift.py --top nlc --netlist $(CHECKS_TOP_NETLIST) \
	    $(foreach list,$(CHECKS_TOP_CHAINS),--chains $(list)) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	    --slice-chains $(CHECKS_SLICE_CHAINS) --timeout 7200 --out $(CHECKS_BUILD)/scan_top \
	    2>&1 | tee $(CHECKS_BUILD)/scan_top.log

# Flat timing of the top with every slice copy, setup and hold at SS and FF, in both modes
checks-flat: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) \
    $(foreach corner,SS FF,$(CHECKS_SLICE_PARASITICS)/$(corner).spef $(CHECKS_TOP_PARASITICS)/$(corner).spef)
	set -o pipefail; status=0; for run in func_SS func_FF shift_SS shift_FF; do \
	    MODE=$${run%_*} CORNER=$${run#*_} CLOCK_TREES=$(CHECKS_CLOCK_TREES) \
	        TOP_NETLIST=$(CHECKS_TOP_NETLIST) SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) \
	        TOP_PARASITICS=$(CHECKS_TOP_PARASITICS) SLICE_PARASITICS=$(CHECKS_SLICE_PARASITICS) \
	        REPORTS=$(CHECKS_BUILD)/flat timeout 3600 sta -no_init -threads $(CHECKS_THREADS) -exit \
	        scripts/checks/flat_timing.tcl 2>&1 | grep --line-buffered -v '^Warning 1212' | tee $(CHECKS_BUILD)/flat_$$run.log \
	        || status=1; \
	done; exit $$status

# Utilization, channels, SLVT share, cell count and the write-back bound
checks-targets: $(CHECKS_SLICE_DATABASE) $(CHECKS_TOP_DATABASE)
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; SLICE_DATABASE=$(CHECKS_SLICE_DATABASE) TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	    REPORTS=$(CHECKS_BUILD)/targets timeout 1800 $(CHECKS_OPENROAD) scripts/checks/targets.tcl \
	    2>&1 | tee $(CHECKS_BUILD)/targets.log

# Each check on bad inputs, which it must fail
checks-bad: $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_CHAINS) $(CHECKS_TOP_CHAINS) \
    $(CHECKS_SLICE_DATABASE) $(CHECKS_TOP_DATABASE) $(CHECKS_SLICE_PARASITICS)/SS.spef $(CHECKS_TOP_PARASITICS)/SS.spef
	set -o pipefail; CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_SLICE_DATABASE=$(CHECKS_SLICE_DATABASE) \
	    CHECKS_TOP_DATABASE=$(CHECKS_TOP_DATABASE) CHECKS_SLICE_CHAINS=$(CHECKS_SLICE_CHAINS) \
	    CHECKS_SLICE_PARASITICS=$(CHECKS_SLICE_PARASITICS) CHECKS_TOP_PARASITICS=$(CHECKS_TOP_PARASITICS) \
	    bash tests/checks/bad_inputs.sh 2>&1 | tee $(CHECKS_BUILD)/bad.log
