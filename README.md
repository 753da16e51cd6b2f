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

The picture shows the routed slice of slice run 7 (81.0 x 355.3 um) before
its ECO stage, with the supply grid left out: the 16 table macros in two
columns along the edges with their pins facing the logic, the M5 wires that
dominate the view, and the unused band at the top that the outline still has
before it is resized. It was drawn by `scripts/routed_picture.tcl` and reduced
with ImageMagick; `doc/pictures/nlc_slice_placed.png` shows the same slice
placed. `doc/pictures/nlc_routed.png` shows the top level of top run 18 after
detailed routing: eight slices over the 15 um strip along the south edge,
where all of the top's own wiring runs.

## Status

The figures below come from runs started at commits 9fd9030 to 2f70a5b
(records in `runs/`), and those of slice run 8 from 5ef67d0
(`runs/slice_route_run8.rst`), and slice run 9's from e7d146a. The design is **not
signed off**. The slice has been through two whole `signoff run`s, and the
top through most of one. Every miss stands in
`signoff/pending` with its figure, and `runs/signoff_pass1.rst` sorts them by
class with their fixes.

Slice run 8 rebuilt the slice in the outline that 53 % utilization implies
(81.0 x 318.6 um), with the grid, port-clock, scan-output and ECO mends that
slice run 7's sign-off called for. It reached global route with no overflow,
setup +4.6 ps at SS and hold +5.0 ps at FF at 52.6 % utilization, after two
fixes found on the way: the placement now converges (target density 0.65),
and the global-route repair runs outside the incremental route, which had
stopped with a router fault. Its detailed route came down to 56 violations
after 12 passes, but `signoff`'s equiv, run on its databases in a scratch
folder, showed that the tree step had moved 64 gated registers onto ungated
clocks; the step is mended (e7d146a) and its database passes equiv. Slice
run 9 goes on from the mended tree: global route with no overflow, setup
+2.9 ps at SS and hold +3.7 ps at FF at 52.7 %, and `equiv` passing on its
databases through global route; its detailed route has begun. Until a
slice run reaches sign-off again, the slice's sign-off figures below are
slice run 7's, in the old outline, and the top's are those of top run 18,
built on slice run 7. A trial of the top's new floorplan on interim
views of slice run 8 (top run 19, `runs/top_trial_run19.rst`) reached global
route with no overflow, setup +3.4 ps and hold +2.4 ps at FF; it is not a
hand-off, and it put 11,289 hold buffers mostly on the slices' inputs; with
a driver of its own at each slice clock pin (now in `flow/nlc/cts.tcl`),
9,112. The rest comes from the top's register tree trailing the slices
through a chain of small buffers, which scales from SS to FF unlike the
slices' own tree; that is open for the next top run.

| Item | State |
|---|---|
| Specification, reference model, review table | written; each review finding names the run that covers it |
| RTL at full size (`TABLES_PER_LANE` = 2, 128 macros) | complete; frozen at 9cade25 (below) |
| Bench (10 runs, 13.3 s of simulation) | BENCH PASS in every run under `signoff` |
| Mutants, coverage | 29 of 30 and 15 of 20 (control) caught; 100 % of lines and 98.4 % of branches (run bench-3) |
| Slice clock tree | registers on port paths within 23.7 ps of the mean arrival at SS; every macro 35 to 154 ps ahead of its feeding registers (slice run 7); in slice run 9, within 33.4 ps with 74 delay buffers and 5 moves, macros 97.5 ps ahead |
| Slice route | global route -43.4 ps with one overflow; detailed route with no violation after 8 passes (2.75 hours on eight threads); extracted, setup -25.1 ps at SS and hold -10.0 ps at FF (slice run 7). Slice run 8: global route with no overflow, +4.6 ps and +5.0 ps at FF; detailed route 56 violations after 12 passes (3.2 hours on twelve threads), stopped for the tree fault above |
| Slice GDS and hand-off views | GDS (the table macro left empty, as the kit has no layout for it), abstract, and SS, TT and FF views, each from a session of its own with the extraction read back (slice run 7) |
| Slice sign-off | second whole run, on the database that keeps the router's patches: 20 checks passed, among them routing, drc, lvs, equiv, rtl, timing's sdc and constraints, power, gatesim and mutants; open misses: slack (setup -25.1 ps at SS, hold -10.0 ps at FF), clocks (clock-pin slew 193 ps at TT, port skew 52.4 ps at FF), electrical (one pin at 332 ps, 7 unbuffered `scan_out`) and ir (0.80 % against 0.7 %). Its verdict reads SIGNOFF FAIL only because routing, drc and lvs still had pending rows, now removed |
| Top clock tree | slice clock pins within 1.9 ps; top registers 356.5 ps behind them, the slices' insertion delay (top run 18) |
| Top route | global route +10.3 ps with no overflow; detailed route with no violation after 10 passes (3.05 hours on five threads); extracted against the slices' routed views, setup -17.2 ps at SS and hold -31.9 ps at FF (top run 18) |
| Top GDS | written from top run 18 with the slice's GDS; being written again on the database that keeps the router's patches |
| Top sign-off | first whole run stopped part way when the routed databases were found to have lost their patches; a run of every check but drc and the function group (which CI runs) on the fixed database: equiv, structure, grid, placement, power and corners pass; crossings (118 without an entry), electrical, slack (setup -19.3 ps, hold -31.8 ps at FF), clocks (port skew 134 ps), macros (abstract mismatch), rtl (2 registers), routing (8 VSS shorts to the slices' obstructions at their south edge), lvs (one VDD-VSS short through two slices) and levels miss; ir passes at 1.20 % from the bumps (an estimate, since the slices' power comes from their Liberty); drc not run |
| Scan | every chain shifts in the simulation of the routed netlists: 8 slice chains (769 and 770 flops) and 76 chains over the whole top (12 of the top's own and 8 in each slice) |
| Static IR drop | slice 0.80 % (VDD) and 0.78 % (VSS) against 0.7 % in sign-off (slice run 7); top 1.20 % against 1.8 %, fed from its bumps (top run 18, an estimate) |
| `make ci` | last passed in a fresh clone of 6fd058b with an empty HOME (35.7 minutes on three cores, beside a slice run on the other twelve); before that fe4b1fc (32.3 minutes on four cores) and f711860 (20.9 minutes) |

Known weaknesses: the scan shift simulation is zero-delay; the write-back
check sends single updates; six mutant survivors listed in `runs/mutants.rst`
have no test that reaches them; after the clock tree the flow's own mode
gives `scan_en` the 10 ns shift cycle (`flow/nlc/tree_constraints.tcl`), and
no sign-off mode times its transitions; the routed ECO stage's repair was off
in slice run 7 and top run 18, because its incremental route ran away
(`runs/slice_route_run7.rst`), so their routed timing misses stand (the cause,
extraction inside the routing session, is mended, and the repair is on again,
but no run has yet been through it); the top's hold repair put about 7,200
buffers in its 15 um strip, whose detailed route took ten passes (the strip
is now 51.84 um, not yet routed); slice run 8's placement and tree were made
in a scratch copy of the flow on four and seven threads and carried into the
build, so `make` pins those counts for those stages; the flow runs no
equivalence check between its own stages, so a fault such as slice run 8's
tree step shows only when `signoff` is run on a later database; the slice's
scan-out buffers share their names with their nets until the ECO stage
renames such nets, so a netlist written before it cannot be read by Yosys.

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
run 8 in that outline is at 52.6 % after global route.

## Targets

Targets hold at SS (0.63 V, 100 C) with 5 % OCV unless the row says otherwise.
Macro figures rest on the macro's typical-only view and are estimates. None
is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol clock | 1.0 GHz, 30 ps setup uncertainty | slice -3.8 ps placed, -43.4 ps at global route, -25.1 ps routed in sign-off; top -0.4 ps placed, +10.3 ps at global route, -17.2 ps routed and extracted | slice run 7, top runs 17 and 18 |
| Configuration clock | 400 MHz, 75 ps setup uncertainty | +899.9 ps placed, +762.5 ps at global route | top runs 17 and 18 |
| Hold at FF | met | slice -10.0 ps routed in sign-off, top -31.8 ps routed in sign-off; -12.7 ps flat on the placed levels before any tree | slice run 7, top run 18, `make checks-top` |
| Registers on port paths | within 5 % of the period of the mean arrival | slice 52.4 ps at FF in sign-off (2 of 518 over 50 ps) | slice run 7 |
| Throughput | 32 symbols a cycle | 32.0 | bench `test=workload` |
| Scan | full scan, chains of at most 1,000 flops | slice 8 chains of at most 770, top 12 of at most 886; every chain of the routed netlists shifts | slice run 7, top run 18, `make checks-scan-top CHECKS_STAGE=final` |
| Outline | 2:1, long side south | 745.2 x 372.6 um | top run 17 |
| Slice utilization | 53 % | 44.6 % placed, 47.1 % routed in the old outline (slice run 7); 49.5 % placed, 52.7 % at global route in the resized one (slice run 9) | slice runs 7 and 9 |
| Channels between slices | at most 12 um | 10.152 um | top run 17 |
| Layers | slice M1 to M6, top M1 to M7, supply M8 and M9 | both routed with no violation in the flow; sign-off's own check of the slice found markers on a database without router patches | slice run 7, top run 18 |
| SLVT share | at most 32 % | slice 2.2 %, top 0.0 % at global route | slice run 7, top run 18 |
| Static IR drop | at most 2.5 % a rail (1.8 % top, 0.7 % slice) | slice 0.80 % and top 1.20 % in sign-off, 2.0 % over both levels; the top's figure is an estimate | slice run 7, top run 18 |
| Write-back bound | 7 cycles | 7 cycles; assertion on in every bench run | `scripts/checks/targets.tcl` |
| Placed cells | about 222,000 and 128 macros | 575,552 placed and 128 macros; the plan's size is corrected | slice run 4, top run 9 |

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
