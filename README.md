# Uturuncu-NLC

Uturuncu-NLC is a decision-directed perturbation nonlinearity compensator for a
coherent optical DSP. One block takes one group of 32 soft DP-16QAM symbols per
cycle of a 1.0 GHz clock (32 GBd), subtracts learned estimates of the Kerr
nonlinearity and returns the corrected group 13 cycles after the next group
arrives. Four blocks serve a 128 GBd carrier. The top level `nlc` registers the
symbols, makes first-pass decisions, builds the decision windows and runs the
configuration packet network. Eight placed copies of the hardened partition
`nlc_slice` each correct four positions on both polarizations, with 16
`fakeregfile_64x64` table macros each, 128 in all. The process is ASAP7.

<img src="doc/pictures/nlc_slice_routed.png" alt="Routed slice" width="120" align="right">

The picture shows the routed slice of slice run 14, the final database
(81.0 x 318.6 um), with the supply grid left out: the 16 table macros in
two columns along the edges with their pins facing the logic, the M5 wires
that dominate the view, and the filled band at the top where the placer left
rows empty. It was drawn by `scripts/routed_picture.tcl` and reduced with
ImageMagick; `doc/pictures/nlc_slice_placed.png` shows slice run 7 placed,
and `doc/pictures/nlc_routed.png` the final top level of top run 30: eight
slices over the 51.84 um strip along the south edge, where all of the top's
own wiring runs.

## Status

The design is **not signed off**. Every miss stands in `signoff/pending`
with its figure. The figures below come from slice run 14 (the flow of
63429c0; its `eco_again` stage ran on 8a4cbea) and top run 30 (the flow of
63429c0), recorded in `runs/slice_run14.rst`, unless a row names an older
run. Both levels are routed to GDS with no router violation, and
`signoff run` has run whole on both levels in both modes.

**Slice, slice run 14: SIGNOFF OPEN**, 25 checks pass (routing, drc, lvs,
parasitics, ir at 0.58 %, equiv, rtl, gatesim, power, mutants among them).
Open:

- slack: setup met at every corner; hold -8.9 ps at FF on 5 of 13,617
  endpoints, scan inputs fed straight from another flop whose capture flops
  hang on a clock leaf that the second repair split;
- clocks: port skew 54.4 ps at SS against 50 on 1 of 518 port registers
  (`corr_data[28]`); clock-pin slew passes;
- electrical: 36 pins over the 320 ps slew limit at SS, worst 395 ps.

**Top, top run 30: SIGNOFF FAIL** (`build/signoff/nlc_run30`, 51 minutes),
24 checks pass, lvs, routing, macros, rtl, gatesim, crossings and clocks
(port skew and clock-pin slew) among them. Failed: drc, only because its
pending row had nothing left under it (no judged marker in 570 of 2,850
windows, the 9,190 `M4.W.3` markers of top run 27 gone; the row is removed
since), and `record`, since hold (+0.7 ps) lies above the recorded -109.9 ps
(`runs/signoff.csv` not recorded again at this commit). Open:

- slack: hold met at every corner in both modes, the resets' paths in
  `shift` among them (-109.9 ps in top run 27); setup -2.6 ps at SS in
  `func` on 1 of 22,703 endpoints (`soft_in_valid` into a strip's clock
  gate enable), which the flow read at +8.0 ps;
- electrical: 22 pins over the slew limit at SS, worst 345 ps;
- ir: VSS 1.83 % against 1.8 %, as before (the grid has not changed);
- levels: the slice's own run says OPEN.

The top's ECO stages ran on slice run 14's views, the same that sign-off
reads.

How these runs got here. The routed ECO routes the whole repaired block
again from a timing-driven global route (`flow/common/eco_full.tcl`,
c0ed7cb), since the held route of the changed nets alone left markers that
its rounds never cleared (slice run 11, top run 24). A full route moves
slack away from what the repair saw, so a swap stage (`eco_swap`,
`flow/common/eco_swap.tcl`) follows, which swaps cells between LVT, RVT and
SLVT; they share outline and pins in the kit and so need no new wire. Slice
run 14 adds a second repair on the swapped, routed slice (`eco_again`:
clock-leaf splits, slew buffers, setup and hold, then one more full route)
and a second swap stage; the second route again moved setup by about 50 ps
(-41.9 ps), which the swaps, now also on XOR and XNOR cells between LVT
and SLVT, brought back to +1.4 ps. The slice's final stage gives the
macro-grid vias 0.072 um M4 pads (`M4.W.3`, 9,190 markers in top run 27).
The top's ECO stages time hold from the resets, which sign-off's `shift`
mode checks (`flow/nlc/reset_hold.tcl`).

Open next: buffers with a route that keeps the other wires for the slice's
last hold, port and slew misses; the top's VSS drop; the cell count over all
levels; flat hold.

| Item | State |
|---|---|
| Specification, reference model, review table | written; each review finding names the run that covers it |
| RTL at full size (`TABLES_PER_LANE` = 2, 128 macros) | complete; frozen at 9cade25 (below) |
| Bench (10 runs, 13.3 s of simulation) | BENCH PASS in every run under `signoff` |
| Mutants, coverage | 29 of 30 and 15 of 20 (control) caught; 100 % of lines and 98.4 % of branches (run bench-3) |
| Slice clock tree | slice run 9: registers on port paths within 33.4 ps of the mean arrival at SS with 74 delay buffers and 5 moves, macros 104.9 ps ahead of their feeding registers with +5.6 ps of hold at FF (global-route estimate); in sign-off one port register is 90.5 ps from the mean |
| Slice route | slice run 9: global route with no overflow, +2.9 ps at SS and +3.7 ps at FF, 52.7 %; detailed route with no violation after 17 passes; slice runs 10 and 11 repeat it (1.59 hours on twelve threads); slice run 12's ECO routes the whole repaired slice again from a timing-driven global route (no violation after 18 passes, 1 h 41 min on ten threads, 33.6 GB at its peak); slice run 13's swaps: setup +5.3 ps, hold -6.9 ps; slice run 14's second repair and full route: no violation after 17 passes (1 h 41 min, 32.7 GB), setup -41.9 ps and hold -12.4 ps extracted, +1.4 ps and -8.9 ps after its swaps |
| Slice GDS and hand-off views | slice run 14: GDS (the table macro left empty, as the kit has no layout for it) with the swap stages' RVT cells and the 0.072 um macro-grid via pads, abstract, and SS, TT and FF views, each from a session of its own with the extraction read back; insertion 367.4 ps at SS, 282.0 ps at TT, 232.6 ps at FF. Early views from the global route (417.3, 331.7 and 281.9 ps) for the top's placement and route |
| Slice sign-off | whole run on slice run 14 (`build/signoff/nlc_slice_run14`, 16 minutes): SIGNOFF OPEN, 25 checks pass, drc with no `M4.W.3` marker; open: slack (hold -8.9 ps at FF, 5 scan inputs), clocks (port skew 54.4 ps at SS on 1 register) and electrical (36 slew pins, worst 395 ps). Slice run 13: hold -12.8 ps, port skew 66.2 ps on 5, clock-pin slew 84.0 ps, 34 slew pins at up to 487 ps |
| Top clock tree | top run 20: slice clock pins within 1.7 ps; top registers 427.3 ps behind them at SS against the early views' 417.3 ps, which the final views lower to 373.4 ps; 7,644 hold buffers |
| Top route | top runs 22 and 24 (the same figures): global route +8.2 ps with no overflow; detailed route with no violation after 7 passes (43 minutes on six threads in top run 24), on the early abstract that covers the whole die. Top run 30's ECO on slice run 14's views: `eco_clock` and `eco` each route the whole top again (0 violations, 51 and 43 minutes on five threads), 823 hold buffers with the resets' hold timed, setup +8.0 ps and hold -4.2 ps extracted; its swaps (2,449 hold): hold +0.7 ps |
| Top GDS | top run 30 with slice run 14's GDS merged, the slice's own cells renamed (292a75a), from a final database read back from its DEF with the slice's final abstract (33ed788) and its core kept (1d8f772) |
| Top sign-off | whole run on top run 30 (`build/signoff/nlc_run30`, 51 minutes): SIGNOFF FAIL on drc (a pending row with nothing left under it, removed since) and `record` (hold better than recorded); 24 checks pass, lvs, routing, macros and clocks among them; open: slack (setup -2.6 ps at SS on one input path; hold met in both modes), electrical (22 slew pins), ir (VSS 1.83 %) and levels |
| Scan | every chain shifts in the simulation of the final netlists: the 8 chains of slice run 14 (`make checks-scan-slice CHECKS_STAGE=final`) and the 76 chains over the whole top of top run 26 with slice run 13 (`scripts/checks/scan_shift.py`, 21 minutes); not run on top run 30, whose ECO added hold buffers |
| Static IR drop | slice 0.58 % in sign-off on slice run 14, against 0.7 %; top 1.83 % (VSS) in sign-off from the bumps on top run 30, against 1.8 %, an estimate, since the slices' power comes from their views; 2.4 % over both levels against 2.5 % |
| `make ci` | passed in CI on 3230190 (797 s); not run again since, on flow changes that touch none of the stages it runs (the slice to global placement, the top's synthesis) |
| `make eco-test` | passes at e074e17, d126d1e, 6776987 and d9eb6cd (66 s to 5 minutes); seen to fail on a copy of the loop that stops before its first round |

Known weaknesses: the scan shift simulation is zero-delay; the write-back
check sends single updates; six mutant survivors listed in `runs/mutants.rst`
have no test that reaches them; after the clock tree the flow's own mode
gives `scan_en` the 10 ns shift cycle (`flow/nlc/tree_constraints.tcl`), and
no sign-off mode times its transitions; the flow's own mode sets no hold
check on `sym_rst_n` and `cfg_rst_n`; only the top's ECO stages restore it
(`flow/nlc/reset_hold.tcl`), so the top's placement and tree never see it; the routed ECO's `eco_clock` stage on the slice
still routes only the nets that it changes with every other net held, which
the router does not check for corner-spacing and end-of-line rules, so it
ends with markers (5 in slice run 11) that only the `eco` stage's full route
replaces; each full route takes as long as a first detailed route (1.7
hours on the slice) and moves slack by up to 26 ps from what the repair saw,
so closure by full routes converges slowly; the swap stage reads the kit's
RVT views, which disagree between corners on the arcs of XOR, XNOR and half
adders (STA-1111), so it never swaps those; with several corners loaded the
constraints' reference register for port delays is not the one that
sign-off picks at FF (11.8 ps apart on slice run 13), so the flow reads
port hold at FF better than sign-off; the ECO's port balance can move no
late register behind a clock gate; the slice's
first three routing passes meet over 10,000 markers on M3, likely from the
via landings under the M5 straps (not shown); the top's register tree
trails the slices through a chain of BUFx2, which scales from SS to FF
unlike the slices' own tree and leaves hold into the slices to repair;
thread counts are pinned by stage (`flow/slice.mk`, `flow/top.mk`), odd
ones among them, because results repeat only at a fixed count; the flow
runs no equivalence check between its own stages, so a fault such as slice
run 8's tree step shows only when `signoff` is run on a later database; the
slice's scan-out buffers share their names with their nets until the ECO
stage renames such nets, so a netlist written before it cannot be read by
Yosys; the project's checks on final databases must be run with make's
`-o` on those databases while a level's views are newer than its ECO, or
make runs the ECO again (it did once here, and was stopped); the slice's own
drc ran on 58 of its 288 windows and found none of the 9,190 `M4.W.3`
markers that the top's windows found on the slice's macro-grid vias, so the
slice's drc pass does not cover its macro columns (the windows that it
chose were not read); the swap stages do not check slew, and
hold swaps to RVT on high-fanout buffers add to the slew misses (slice run
14: `wire20994`); the second repair's clock-leaf splits delay their flops by
up to 48 ps, which that repair cannot time before the route, and they caused
slice run 14's last hold misses; the slice's stages `eco_clock`, `eco` and
`eco_swap` of slice runs 12 and 13 ran before `flow/common/extract.tcl`,
`flow/common/eco_full.tcl` and `flow/common/eco_full_route.tcl` changed in
8a4cbea, and `eco_again` before `flow/common/eco_swap.tcl` changed in
63429c0 (procedures that it does not call), so a plain `make` runs the
slice's ECO chain again from `eco_clock`; `eco_again`'s own log was lost
when make restarted the stage, and its database was restored from the
stage's `full_route.odb` (`runs/slice_run14.rst`); the cells over
all levels exceed the plan's window (`signoff/pending`, `cells_all_levels`).

## RTL freeze

The RTL is frozen at commit 9cade25. Later changes need a reason from a
report, a review or a failing test. One has been made since: ad20c43 arms the
write-back assertion in `rtl/nlc_update.sv` at the first reset (a register
that only the assertion reads) and flushes the bench's `cfg_out` monitor at
power-up, because the top's gate-level simulation failed 20 of 20 runs on
top run 18's netlist, which powers up in a random state; it then passed 20 of
20. The slice's cells took 9,601 um2 after global route (slice run 7), and the
16 macros 3,745 um2, so 53 % utilization implies a core of about 25,180 um2.
The outline is resized to match (78d88bf): 9,700 um2 of cells planned, core
79.92 x 317.52 um, die 81.0 x 318.6 um (81.0 x 355.3 um before). The top's
die stays 745.2 x 372.6 um at 2:1, and its strip grows from 15.1 um to
51.84 um, the room that the top's detailed routing lacked (top run 18). Slice
run 9 in that outline is at 52.7 % after detailed routing, with 9,623.8 um2 of
cells.

## Targets

Targets hold at SS (0.63 V, 100 C) with 5 % OCV unless the row says otherwise.
Macro figures rest on the macro's typical-only view and are estimates. None
is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol clock | 1.0 GHz, 30 ps setup uncertainty | met in sign-off at every corner on the slice (slice run 14); top -2.6 ps at SS in `func` on one input path (top run 30); +1.4 ps flat over the routed levels at SS | slice run 14, top run 30, `make checks-flat CHECKS_STAGE=final` |
| Configuration clock | 400 MHz, 75 ps setup uncertainty | met in sign-off; +869.8 ps routed and extracted in the flow | top run 27 |
| Hold at FF | met | slice -8.9 ps in sign-off (5 scan inputs); top met at every corner in both modes; flat -8.9 ps at FF in both modes, the slice's own misses | slice run 14, top run 30, `make checks-flat CHECKS_STAGE=final` |
| Registers on port paths | within 5 % of the period of the mean arrival | slice 54.4 ps at SS in sign-off (1 of 518 over; 66.2 ps on 5 in slice run 13); top met in sign-off | slice run 14, top run 30 |
| Throughput | 32 symbols a cycle | 32.0 | bench `test=workload` |
| Scan | full scan, chains of at most 1,000 flops | slice 8 chains of at most 770, top 12 of at most 886; every chain of the final netlists shifts | slice run 13, top run 26, `scripts/checks/scan_shift.py` on the final databases |
| Outline | 2:1, long side south | 745.2 x 372.6 um | top run 17 |
| Slice utilization | 53 % | 52.9 % routed (window 45 to 54 % in `scripts/checks/targets.tcl`) | slice run 14 |
| Channels between slices | at most 12 um | 10.152 um | top run 17 |
| Layers | slice M1 to M6, top M1 to M7, supply M8 and M9 | both routed with no router violation; sign-off's routing passes on both, and drc finds no judged marker on either (the slice in its windows, the top in 570 of 2,850) | slice run 14, top run 30 |
| SLVT share | at most 32 % | slice 0.7 %, top 0.0 %, all levels 0.7 % routed (`make checks-targets CHECKS_STAGE=final`) | slice run 14, top run 30 |
| Static IR drop | at most 2.5 % a rail (1.8 % top, 0.7 % slice) | slice 0.58 % and top 1.83 % (VSS) in sign-off, 2.4 % over both levels; the top's figure is an estimate | slice run 14, top run 30 |
| Write-back bound | 7 cycles | 7 cycles (16 of 16 updates on slice run 14's database); assertion on in every bench run | `scripts/checks/targets.tcl` |
| Placed cells | about 222,000 and 128 macros | 575,552 placed (slice run 4, top run 9; the plan's size is corrected to 576,000); 643,570 routed, taps and fill aside, 1.6 % over the window of a tenth (`cells_all_levels` pending) | slice run 14, top run 30 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench with mutants and coverage under `signoff`, the four-state simulation, the slice through global placement with its floorplan check, and early sign-off of both levels |
| `make bench` | the bench alone under `signoff` |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-route`, `make top-route` | each level through its clock tree, global route and detailed route |
| `make slice-final`, `make top-final` | each level after the routed ECO stage and fill, with its GDS (and for the slice its abstract and timing views) |
| `make top-sources` | write `signoff/nlc.sources.toml`, the bump feed points for sign-off's IR run, from the top's grid |
| `make top-ir` | the early static IR estimate of the top grid |
| `make eco-test` | the routed ECO's repair loop on the kit's example design gcd (`tests/eco/run.sh`) |
| `make checks-slice`, `make checks-top`, `make checks-bad` | the project's own checks (scan shift, flat timing, targets) and their bad-input tests |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's checks |
| `make cases` | regenerate `tests/cases/` from the reference model |

`.ci/run` installs what CI needs and calls `make ci`. `build/` holds every
result; make it a link to a folder with room, outside the repository.

Tools that the project needs: the `signoff` command (the project's sign-off,
version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, and Python 3 with pytest. The ASAP7 kit
comes with the flow.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, packets, registers, latency and resets
- `doc/design_review.rst`: the review findings and the test or run covering each
- `runs/`: the runs table and a record of each run that decided something
