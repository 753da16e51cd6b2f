Slice run 20 and top run 41: the slice's patch again, the top's patch with buffers
================================================================================

Slice run 20 is slice run 19 (``runs/slice_run19.rst``) from its ``eco_patch``
stage on, with the flow of 973345b: the patch moves a late port register
behind a clock gate only to a leaf buffer of BUFx8 or more, so that
``corr_data[31]``'s register no longer goes to the BUFx4 port delay buffer that
gave its clock pin 68.7 ps of slew at TT in slice run 19's sign-off. Every
stage before the patch is slice run 19's database, unchanged.

Top run 41 is top run 40's ECO (``eco_clock`` onwards) again on slice run 20's
final views, with the flow of 986ba1e. Against top run 40 the top's patch
(``flow/nlc/eco_patch.tcl``) now adds buffers and routes every net again inside
the first route's guides, as the slice's patch does:

- hold buffers (RVT BUFx2) at the pin of each endpoint under its margin:
  10 ps, and on a slice's input pin at each corner 3 ps over 5 % of the
  slice's insertion delay at that corner (21.8 ps at SS, 14.9 ps at FF, 17.4
  ps at TT on slice run 19's views). Top run 40 kept -3.9 ps at FF on
  ``scan_in[50]`` into ``u_slice_6/scan_in[2]`` after its swaps, an input port
  that reaches the slice through one RVT input buffer, so that no swap could
  slow it; sign-off read -7.9 ps there. The slice's timing view holds the
  slice's clock insertion delay in its hold arcs without the 5 % late derate
  that flat timing puts on that clock path, and the flat check below, with
  its port reference corrected, read hold 9 to 12 ps below the views' reading
  on the paths into the slices;
- slew buffers (LVT BUFx4) before every load over 290 ps of slew at any
  corner: top run 40's patch swaps left ``g_strip[6].u_bus/request_out_wdata[5]``'s
  data pin at 326 ps in the flow's own reading (sign-off read 326 ps too,
  against 320), and six slice input pins between 312 and 330 ps.

The top's final stage, its views and the flat check read the patch's
extraction (``eco_patch.spef``) in place of the ECO's.

Probes on top run 40's swapped database, not part of the flow (``/var/cache``,
the patch's edits without its route): with a flat margin of 10 ps, 121 hold
buffers and 44 slew buffers; with 5 % of the slice's largest insertion (375.1
ps at SS) added at every corner, 2,533 hold buffers before the probe's path
search stopped at 5,000 endpoints; with the margin per corner as above, 4,472
endpoints under 21.8 ps at some corner, 309 hold buffers, none left short.

Flat timing's port reference
----------------------------

The flat check (``scripts/checks/flat_timing.tcl``) reads the top's SDC, whose
port budgets count from the register nearest the mean clock arrival. Sign-off
of the top reads each slice as a block and leaves blocks out of that mean, so
its reference is a strip register (top run 40: ``g_strip[5].u_strip/soft_t2_previous[65]``);
the flat check counted every slice register as well, and its reference landed
in a slice (``u_slice_6/soft_symbol[438]``, 391.3 ps at FF against 321.5 ps at
the strip registers). That tightened hold on the outputs (-19.5 ps on
``corr_out_data`` at FF) and loosened it on the inputs by as much. The check
now chooses the reference among the top's own registers and fails if the
reference lands in a slice or if the SDC does not source the helper. On top
run 40 and slice run 19 at FF in the functional mode (a probe run of the
script, 10 minutes on one thread): references ``g_strip[5].u_strip/soft_t2_previous[65]``
and ``u_cfg_port/g_word[0].word[29]`` (sign-off's), setup +247.0 ps, hold
-16.9 ps (total -624.3 ps), the worst paths from ``scan_in[48]``,
``scan_in[50]``, ``scan_in[32]`` and ``scan_in[56]`` into the slices (-16.9 to
-11.5 ps) and from strip registers into ``u_slice_2`` (-11.4 ps); no output
port among the 20 worst.

The top's final database and its parasitics
-------------------------------------------

The top's final database is read back from its DEF with the slice's final
abstract (``flow/nlc/final_db.tcl``) and is flat. The names that the tree
builder gave under a kept module hold escaped slashes
(``clkbuf_0_g_strip\[0\].u_bus\/request_clock``) beside the plain ones of the
netlist's modules (``u_cfg_port/_0989_``), and the SPEF reader takes a slash
either as a hierarchy divider or, with ``|`` as divider, as part of a name,
never both: an extraction of top run 40's final database left 21,665 drivers
unannotated and 10,507 partly annotated with ``/``, and 2,180 and 68 with
``|``. Sign-off, which reads such a layout the same way, makes the escaped
slashes plain. The final database now does so too, and the kit update reads
a flat database's SPEF with ``|`` (``read_block_spef`` in
``eco/kit/kit.tcl``): on top run 40's final database renamed so, 962 drivers
were left unannotated, all without loads, the same as on the patch's
hierarchical database; on the database before renaming the reader stops with
an error.

Slice run 20
------------

``make slice-final`` (14 threads for the patch, alone on the machine for its
guided route): the patch moved 7 registers and 3 clock-slew buffers to
earlier clock nets (``eco_clock_117120``, under ``corr_data[31]``, 64.5 ps
after the mean, to an earlier net of its gate, about 9 ps after it;
``corr_data[31]``, ``[28]`` and ``[29]`` stay on it), removed 3 emptied clock
buffers, added 440 hold and 19 slew buffers, and routed every net again in
its guides with no violation after 17 passes (peak 35.9 GB, 1 h 43 min for
the stage): setup -15.6 ps and hold +8.9 ps extracted (slice run 19: -18.2
and +9.0 ps). ``eco_patch_swap`` (78 hold, 3 setup and 1 slew swap) read
+6.1 ps with the kit margin and +8.9 ps of hold; the final stage +6.1 ps and
+5.6 ps (72,493 cells without taps and fill); views with insertion 375.3,
288.6 and 238.5 ps at SS, TT and FF.

Sign-off of slice run 20
------------------------

``signoff run signoff/nlc_slice.toml -j 4 --record`` (31 minutes, beside the
top's ``eco_clock``): ``SIGNOFF PASS nlc_slice: 27 passed``. Setup +6.1 ps at
SS and hold +5.6 ps at FF (+13.1 ps at SS), port skew 29.1 ps (limit 50),
clock-pin slew 54.2 ps (limit 60; slice run 19: 68.7 ps), IR drop 0.52 %
(limit 0.7 %), no drc marker judged on the deck's 58 windows of the die's 288,
no router violation, lvs, equiv, gatesim, mutants and coverage among the rest.
``make -o build/nlc_slice/final/final.odb CHECKS_STAGE=final checks-slice``
passed first on the checks' netlist of slice run 19, which ``-o`` kept from
being written again from the new final database; with that netlist removed
first, the same command wrote slice run 20's netlist, and every one of its 8
chains shifts.

Kit update of slice run 20
--------------------------

``make -o build/nlc_slice/final/final.odb kit slice-kit``: 128 banned
instances swapped to LVT, none left (the banned-instance report); at the
updated kit the slice read setup -26.2 ps and hold +3.4 ps, and 723 hold, 93
setup and 2 slew swaps brought it to +5.3 ps and +4.3 ps, 23 pins left over 310
ps of slew in the stage's reading; the annotation check passed; GDS and views
at the updated kit followed. The first attempt stopped before its timing: the
rule that chose the SPEF divider for a flat database failed on the slice's
names, which hold both escaped and plain slashes; ``read_block_spef`` now
reads a flat database with '|' only where its names hold plain slashes alone.

``signoff run signoff/nlc_slice_kit.toml -j 3 --record`` (36 minutes):
``SIGNOFF FAIL nlc_slice_kit: 27 passed; failed: frozen``. Setup +5.3 ps at
SS, hold +4.3 ps at FF, port skew 32.8 ps, clock-pin slew 56.2 ps, IR 0.52 %,
drc, lvs, routing, equiv, gatesim and the rest pass at the updated kit. The
one failure is ``frozen``'s logic comparison: 2,528 changes, first
``clear_addr[0]`` from ``_2185_.Y`` on. The two structural netlists that the
check wrote (``frozen/start.v`` and ``frozen/final.v``) differ only in cell
flavors; the check reads the start with the updated kit's Liberty, in which
the banned cells have no function, so every cone through a swapped banned
instance reads as changed. It stands in ``signoff/pending`` as a tool row, and
the project's own check ``eco/kit/vt_only.tcl`` (run by ``make slice-kit`` and
``make top-kit`` after the banned-instance report, and seen to fail on a
drive change, a moved instance, a disconnected pin and a missing database in
``make kit-test``) compares instance names, places, orientations, pins' nets,
ports and every net's wire: on slice run 20's kit update, 465,747 instances,
946 flavor swaps, nothing else changed (40 s).

Top run 41
----------

``make top-final`` (beside the slice's sign-off and kit update): ``eco_clock``
on slice run 20's views read the same figures as top run 40's (33,343 cells,
setup +55.3 ps, hold -85.8 ps before its repair; 28 minutes); ``eco`` routed the
top again with no violation, 34,436 cells, +56.0 ps and -6.3 ps extracted;
``eco_swap`` (1,830 hold swaps) left -3.6 ps at FF. The patch swapped 41
drivers for slew and one capturing register, then put 210 hold buffers at
the pins of the endpoints under their margin (4,348 endpoints under 21.8 ps
at some corner) and 50 slew buffers, and routed every net again in its guides
with no violation after 4 passes (peak 10.3 GB, 29 minutes for the stage):
setup +55.7 ps, hold +11.9 ps on its own extraction. Final stage, GDS and
views followed.

``signoff run signoff/nlc.toml -j 8 --record`` on that top: slack passed (33
items: setup and hold met at every corner in both modes, among them
``scan_in[50]``, which top run 40 missed by 7.9 ps), with clocks, lvs,
routing, ir, gatesim (22 of 22), mutants and the rest, but ``electrical``
failed on five pins over 320 ps of slew at SS::

    patch_slew_010891/Y           402.2 ps
    g_strip[6].u_strip/_1387_/Y   369.2 ps
    g_strip[0].u_bus/_278_/Y      344.7 ps
    g_strip[0].u_bus/_289_/Y      329.5 ps
    place4699/A                   325.8 ps

The flow's own extraction reads the same figures on the patched database (a
probe). ``patch_slew_010891`` is the patch's buffer for the eight slices'
``test_mode`` pins: placed halfway between the input's buffer and the pins'
center, it drives 640 um of strip alone (614 ps at the farthest slice pin).
The three inverters each drive one slice pin 137 to 145 um away; the patch
read those nets under 290 ps before its route, which moved their wires. The
run is to be stopped in its drc (193 of 570 windows done at 19:10, not
judged) once the slew stage below had its result, so that the top's sign-off could
run on the repaired layout.

The slew stage (``flow/nlc/eco_slew.tcl``, after the patch) reads the
patch's extraction, repairs with ``repair_design`` to 10 % under the limit
(288 ps), routes every net again in its guides and fails on any pin over 320
ps on its own extraction. On top run 41 it read 21 pins over 320 ps (the five
above and the slices' pins behind them; the eight ``test_mode`` pins up to
613.8 ps), and ``repair_design`` found 23 nets, resized 6 drivers and put in
31 buffers.

The first slew stage, to 288 ps, left two pins over the limit after its
guided route: ``g_strip[0].u_bus/_283_/Y`` (355.6 ps) into
``u_slice_0/reg_wdata[8]`` (364.1 ps), a net that ``repair_design`` had not
touched and that the route of the whole top moved, and the stage stopped on
them. Run again to 240 ps (25 % under the limit), ``repair_design`` found 99
nets, resized 48 drivers and put in 90 buffers; the guided route ended with no
violation after 4 passes (peak 10.4 GB, 23 minutes for the stage), and the
stage's own extraction reads no pin over 320 ps, setup +55.9 ps and hold +6.1
ps (34,786 cells). The final stage reads +55.9 ps and +4.6 ps; GDS and views
followed.

With the tool row in ``signoff/pending``, the same sign-off run again
(``-j 2``, beside the top's runs) reads ``SIGNOFF OPEN nlc_slice_kit: 27
passed; open: frozen`` (recorded).

Checks over both levels on slice run 20 and top run 41
------------------------------------------------------

``make -o build/nlc_slice/final/final.odb -o build/nlc/final/final.odb -o
build/nlc/eco_patch/eco_patch.odb CHECKS_STAGE=final checks-top four-state``,
with the checks' top netlist removed first so that it was written from the
new final database. Flat timing of both final netlists with the slew stage's
and the slice's own extractions, the port budgets counted from the top's own
registers (``g_strip[5].u_strip/soft_t2_current[34]`` at SS and
``g_strip[0].u_strip/corr_out_data[89]`` at FF for ``sym_clk``):

- SS, functional mode: setup +6.1 ps, hold +12.1 ps; kit margin 36.6 ps in the
  update loop and 206.9 ps on the strip (at least 25 ps); the symbol reset
  flag's set path 285.8 ps to ``cfg_in_ready``'s register, slack 682.2 ps.
  PASS.
- FF, functional mode: setup +243.2 ps, hold -2.7 ps (-4.2 ps in all): from
  ``scan_in[32]`` into ``u_slice_4`` (-2.7 ps), from ``scan_in[26]`` into
  ``u_slice_3`` (-1.2 ps) and from ``g_strip[1].u_strip/win_soft[98]`` into
  ``u_slice_1/soft_symbol[50]`` (-0.2 ps). FAIL. Sign-off, which reads the
  slices' views, meets hold there; the patch's margin on the slices' pins (3
  ps over 5 % of the slice's insertion delay) left these three paths 0.2 to
  2.7 ps short in flat timing, and the slew stage, which came after it, took
  hold from 11.9 ps to 6.1 ps in the flow's own reading.

Kit update of top run 41
------------------------

``make top-kit`` (after the slice's): the top's final database, read back
from its DEF with its names' slashes made plain, took every loaded driver's
parasitics from its extraction at the updated rules (962 drivers without
loads left out). No banned instance; at the updated kit and capacitance the
top read setup +44.6 ps and hold +0.4 ps, and 3,160 hold swaps and 436
capturing-register swaps brought hold to +2.4 ps; one pin left over 310 ps in
the stage's reading. ``eco/kit/vt_only.tcl``: 1,158,236 instances (fill
included), 3,596 flavor swaps, nothing else changed. GDS with the updated
slice merged, abstract and views at the updated kit followed.

The make stopped at the flat check, so ``checks-targets`` and ``four-state``
were run after it with the same ``-o`` options: slice utilization 52.0 %, SLVT
1.6 % in the slice, 0.1 % in the top and 1.5 % over all levels, 614,730
cells over all levels (34,786 + 8 x 72,493), 1.07 of the plan's 576,000 and
inside its window of a tenth, so the pending row of top runs 31 to 34
(643,898 cells) is removed; the write-back bound holds (16 of 16 updates, 7
cycles); ``FOUR-STATE PASS``. Every one of the 76 chains over the whole top
shifts.

Sign-off of top run 41
----------------------

``signoff run signoff/nlc.toml -j 8 --record`` on the final top after the slew
stage (67 minutes, drc 66 of them, beside the flat check and the top's kit
update): ``SIGNOFF PASS nlc: 29 passed``. Setup +58.8 ps at SS, hold +1.2 ps
at FF and +12.1 ps at SS, port registers within 28.3 ps of the mean on
``sym_clk`` (limit 50) and 59.9 ps on ``cfg_clk`` (limit 125), clock-pin slew
46.9 ps, no pin over 320 ps of slew, IR 1.74 % against 1.8 % (an estimate),
no router violation, drc with no judged marker on 570 of 2,850 windows, lvs,
gatesim (22 of 22), crossings, mutants, coverage and ``levels``.

Sign-off of top run 41 at the updated kit
-----------------------------------------

``signoff run signoff/nlc_kit.toml -j 5 --record`` (99 minutes, drc 84 of
them): ``SIGNOFF OPEN nlc_kit: 29 passed; open: levels``. Setup +47.7 ps at
SS, hold +2.2 ps at FF and +24.1 ps at SS, clock-pin slew 50.3 ps, IR 1.75 %,
drc with no judged marker on 570 windows, lvs, routing and ``frozen`` (the
top swapped no banned cell, so its logic comparison reads only flavor
swaps). ``levels`` is open because the slice's own run at the updated kit says
OPEN, on the tool row of its frozen logic comparison.
