Slice run 19 and top run 40: the rebuild on a new machine
=========================================================

The build folder of slice run 18 and top run 39 was lost with the machine they
ran on, before either level reached its ECO. Both levels are built again from an
empty build folder with the RTL of 182445a and the flow of 54c8802, from the
slice's ``eco_clock`` stage on that of 4fb8757. Against slice run 18 (9c919d4)
and top run 39 (b1e16c9) the flow differs by two comments
(``flow/common/kit_margin.tcl``), by the file that the slice's final stage
times (``flow/nlc_slice/final.tcl`` reads the patch's extraction in place of
the second repair's, since the patch routes every net again), by the thread
counts of the ECO's full routes (a4c5f85) and by the check rounds of the
slice's ``eco_clock`` (below); none changes a stage before ``eco_clock``.

Slice
-----

Every stage through global route repeats slice run 18 to the last digit, and the
detailed route's first passes match too (39,116, 12,466 and 11,272 violations
after its first three passes). On this machine, with the top beside it on three
threads and then on six, the slice took 49 minutes from synthesis to the end of
global route and 1 h 49 min for its detailed route, about 34.6 GB resident near its end:

=========================== ============ ============
Figure                      Slice run 18 Slice run 19
=========================== ============ ============
Cells after the tree repair 70,253       70,253
Setup after the tree repair -0.4 ps      -0.4 ps
Hold after the tree repair  +10.0 ps     +10.0 ps
Cells after global route    71,503       71,503
Setup, global route (SS)    -64.6 ps     -64.6 ps
Hold, global route (FF)     -5.5 ps      -5.5 ps
Global route overflow       0            0
Global route stage time     not recorded 21 min
Detailed route violations   not finished 0 after 22 passes
Detailed route time         not finished 1 h 49 min on twelve threads
Setup, detailed route (SS)  not finished -65.0 ps (global-route estimate, not extracted)
Hold, detailed route (FF)   not finished -14.9 ps
Insertion, early views      363.3 ps SS  363.3 ps SS
=========================== ============ ============

The global route's setup miss
-----------------------------

The stage's second round repairs setup on 25 endpoints to +5.1 ps in its own
reading, then hold at ``valid[1]`` from -66.7 ps to -5.5 ps by resizing 16
cells, and the reading after the incremental route of 159 nets reads -64.6 ps
(-4,128 ps in all). Read again on the saved database (global-route parasitics,
one thread), the worst path runs from the slice's reset register, clocked
430.4 ps into the tree behind 13 port delay buffers, through seven hold buffers
on the trunk of the reset net, ahead of its whole fanout, and then through
weak drivers of large fanouts::

      430.4 ^ reset$_DFF_P_/CLK
      488.7 v reset$_DFF_P_/QN
      709.7 v hold16841/Y          (seven BUFx2 hold buffers and one placement buffer)
      769.3 v place13180/Y         (BUFx3, 30.2 fF, 102 ps slew)
      884.4 ^ _2197_/Y             (INVx6, 115 ps)
      944.6 ^ wire15597/Y          (BUFx24, fanout 32)
     1060.5 ^ place10618/Y         (BUFx3, fanout 24, 133 ps slew)
     1190.2 v u_stats/_05739_/Y    (NOR3x1, fanout 19, 177 ps slew)
     1281.9 v u_stats/place9662/Y  (BUFx5, fanout 56)
     1413.0 v u_stats/count_last$_DFF_P_/D
                         -64.7    slack (VIOLATED)

The hold buffers sit ahead of the whole reset tree, so every load pays for the
one that needed them. The routed ECO's repair on extracted wires is the first
stage that sees this path again.

Top
---

Top run 40 was placed, given its tree and globally routed on the early views of
slice run 19's global route, which equal slice run 18's. Its tree stage repeats
top run 39's (385.8 ps of lead, 13 delay buffers, 29,516 cells, -69.5 ps before
repair), and the stages after it, which top run 39 never finished, read:

=========================== ============
Figure                      Top run 40
=========================== ============
Cells after the tree repair 33,121
Setup after the tree repair +11.1 ps (``sym_clk``), +776.2 ps (``cfg_clk``)
Hold after the tree repair  +9.7 ps (``sym_clk``), +10.3 ps (``cfg_clk``)
Cells after global route    33,257
Setup, global route         +6.6 ps (``sym_clk``), +769.5 ps (``cfg_clk``)
Hold, global route          +4.9 ps (``sym_clk``), +9.9 ps (``cfg_clk``)
Global route overflow       0
=========================== ============

The flag's set path, bounded by two ``sym_clk`` periods in the flow's own mode
(b1e16c9), no longer limits the tree repair. The top's detailed route started
on six threads beside the slice's last routing passes, since the top's
routing reads only the early views.

The top's detailed route ended with no violation after 7 passes in 38 minutes
on six threads (hold -47.4 ps at FF on the global-route estimate, which the
routed ECO replaces with extracted wires).

The slice's first ECO stage
---------------------------

``eco_clock`` moved ``u_regs/rsp_valid`` 75.5 ps nearer the mean arrival and
split slow clock leaves with 16 buffers, on extracted wires that read -79.9 ps
of setup and -10.3 ps of hold before the edits. It then routed the changed
nets with every other net held, checked the database around them, and routed
the nets of new markers again, for up to five rounds. The rounds diverged::

    eco: route 0, 15 router violations
    eco: check 1, 39 of 929 markers on nets routed here, 22 nets to route again
    eco: route 1, 20 router violations
    eco: check 2, 61 of 1046 markers on nets routed here, 56 nets to route again
    eco: route 2, 165 router violations
    eco: check 3, 402 of 1384 markers on nets routed here, 238 nets to route again

The next stage, ``eco``, routes every net of the slice again from a
timing-driven global route, so none of these wires outlives it. The stage was
stopped in its third round after 75 minutes and started again with one check
and no further rounds (4fb8757); the markers found are counted in its figures
and left to the full route.

Started again, the stage repeated the first round to the same figures and ended
after 25 minutes: 71,520 cells, 17 clock buffers, one port register moved, 29
nets routed, 15 router violations and 39 markers on them left to the full
route, setup -86.6 ps (-6,066.1 ps in all) and hold -43.3 ps on its own
extraction, with the kit margin in force.

The ``eco`` stage, on fourteen threads, read the same -86.6 ps and -43.3 ps,
mended 3 slew nets, repaired setup to +10.1 ps in its own reading (82 cells
resized, 8 pin swaps, 2 clones; the ``u_stats`` paths behind the reset register
among those mended) and hold to +10.0 ps with 218 buffers, then began its full
route from a timing-driven global route (38,362 and 12,140 violations after its
first two passes, about ten minutes a pass).

The full route ended with no violation after 22 passes (1 h 47 min on fourteen
threads, no faster than the first detailed route on twelve; peak 29.9 GB). On
its own extraction the stage reads setup -20.7 ps (-117.2 ps in all) and hold
-18.4 ps, 71,743 cells: the full route moved slack by about 30 ps from the
repair's reading, as in slice runs 12 and 14. The swap stage ``eco_swap`` then
swapped 743 cells for hold and 41 for setup, which left setup at +5.5 ps, the
kit margin included, and hold at -11.1 ps, with no swap left to make. The second
repair, ``eco_again``, read the same figures, repaired setup to +10.3 ps and
hold to +10.1 ps in its own reading (240 hold buffers, 15 slew buffers), and
was stopped at the start of its full route, which could not have ended before
the machine's runs did; it ran again from its start.

What the second repair is for
-----------------------------

Whether the patch could follow ``eco_swap`` directly, without the second repair
and its full route of nearly two hours, was read on ``eco_swap``'s database with
the ``eco`` stage's extraction at SS, FF and TT, the constraints as sign-off
reads them (no kit margin; ``/var/cache`` probe, not part of the flow)::

    probe: setup 5.5 ps, hold -11.1 ps (no kit margin)
    probe: clock pins over 55 ps at TT: 17, worst 192.88
    probe: port registers over 40 ps from the mean at SS: 6, worst 52.5 ps at u_regs/stats_value[9]$_DFF_P_/CLK

and 90 pins over the 320 ps slew limit at SS, up to 479.4 ps (``place12396/A``),
among them scan hops such as ``soft_symbol[209]`` to ``soft_symbol[212]``
(430.1 ps). The hold misses are the symbol input registers (``soft_symbol``,
-11.1 ps to -7.2 ps at FF), which the second repair's port hold buffers serve.
The full route undid part of ``eco_clock``'s leaf splits and port moves, so the
clock slew (limit 60 ps at TT), port skew (limit 50 ps) and slew misses need the
second repair's leaf splits, port moves and slew buffers; the patch alone does
not split leaves or move port registers. The chain stays as it is.


The second repair and its swaps
-------------------------------

Run again from its start on fourteen threads, ``eco_again`` repeated the repair
to the same counts (240 hold buffers at the first reading of -11.1 ps; 25 clock
pins split, 24 port delay buffers, 4 slew buffers in its figures) and routed
the slice again with no violation after 23 passes (1 h 40 min of detailed route,
peak 46.6 GB with swap beside it; the stage took 1 h 55 min). On its own
extraction it reads setup -106.8 ps (-369.5 ps in all, kit margin included)
and hold -9.3 ps, 72,037 cells, 9,420.4 um2: the full route moved setup by
about 117 ps from the repair's reading. ``eco_again_swap`` then swapped 1,350
cells for hold and 43 for setup in seven rounds, to setup +5.2 ps and hold
+0.3 ps.

The patch on that database (flow of 4fb8757) moved six late port registers of
the request clock gate to the gate's first leaf, and left six
(``u_regs/request_addr[3]`` to ``[8]``) 54.7 ps after the mean arrival, above the
limit of 50 ps, with no leaf of their gate within its 60 um reach: they hang on
``eco_clock_417123``, a buffer that ``eco_clock`` put near them for clock-pin
slew, at the end of a 53.6 fF wire from the gate's second leaf. Its hold
buffers read two of those registers' input paths worse after a buffer than
before it (9.8 ps to -23.0 ps at ``request_addr[5]``), since the annotated
wire of the split net no longer reaches the register's pin; a probe on the
placed patch with the routed extraction at FF alone read -6.3 ps there, the
capture clock 48.8 ps after the input's reference register. A probe on
``eco_again_swap`` with the register reach at 100 um moved all twelve
registers onto the first leaf and read their clock pins at about 92 ps of
slew at TT (placement estimate; limit 60). The patch was stopped 15 minutes
into its guided route and now moves the leaf buffer instead
(``rehang_late_clock_buffers``, 541b8bd): in a probe, ``eco_clock_417123``'s
input moves to the gate's first net (``clknet_0_u_regs/request_clk``), and its
six registers read about -27 ps from the mean with 11.3 ps of slew at TT in a
placement estimate (+30.5 ps in the procedure's own, deliberately long,
estimate of the new wire).

The patch and its swaps
-----------------------

Started again on the flow of 541b8bd, the patch moved ten late port registers
to a leaf of their gate, moved ``eco_clock_417123``'s input to the request
gate's first net (estimated +30.5 ps after the mean for its six registers),
removed five clock buffers left without loads, and put 438 hold buffers before
endpoints under 10 ps (none left under) and 19 slew buffers before loads over
290 ps. The guided route of all 73,372 signal nets ended with no violation
after 17 passes (1 h 33 min of detailed route on fourteen threads, peak 31.4
GB; the stage took 1 h 42 min). On its own extraction the stage reads setup
-18.2 ps and hold +9.0 ps, 72,489 cells, 9,453.4 um2; the swap stage,
``eco_patch_swap``, read -10.8 ps and +6.0 ps with the port reference offset
(1.4 ps) and swapped 82 cells for hold and 7 for setup, to setup +5.1 ps (kit
margin included) and hold +10.2 ps.

Final database, views and sign-off
----------------------------------

The final stage (fill, 462,082 cells with taps and fill) reads setup +5.1 ps
and hold +4.2 ps; the GDS and the three views followed, each view from a
session of its own: insertion 375.1 ps at SS, 288.4 ps at TT and 238.3 ps at
FF, against the early views' 363.3, 277.4 and 227.6 ps on which the top was
placed and routed. ``make CHECKS_STAGE=final checks-slice`` passes (every
chain shifts). ``doc/pictures/nlc_slice_run19_routed.png`` shows the final
database (``scripts/routed_picture.tcl`` at 0.1 um a pixel, reduced to 30 %).

``signoff run signoff/nlc_slice.toml -j 5 --record`` (23 minutes beside the
top's ECO)::

    FAIL  clocks       8 of 10 items passed, 1073 s
            fail slew/func/TT: 68.669 ps (at most 60), corr_data[31]$_DFF_P_/CLK; 1 of 6156 pins over
            fail slew/shift/TT: 68.669 ps (at most 60), corr_data[31]$_DFF_P_/CLK; 1 of 6156 pins over
    SIGNOFF FAIL nlc_slice (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passes: setup +5.05 ps at SS, hold +4.2 ps at FF and +10.8
ps at SS, port skew 29.8 ps at SS (limit 50), IR 0.52 % (VDD) and 0.50 %
(VSS) against 0.7 %, no pin over the slew limit (worst 303 ps), drc, lvs,
routing with no violation, equiv, gatesim, mutants and coverage.

The one miss is the patch's own doing. Its register rehang moved
``corr_data[31]``'s register (64.4 ps after the mean behind ``eco_clock_117120``)
to ``port_clock_delay_30``, a BUFx4 port delay buffer 57 um away whose other
ten loads sit beside it, so that the register's clock pin sits at the end of
a 21.5 fF wire. A probe on the final database read 68.7 ps there at TT, and
66.6 ps with 18.2 ps after the mean at SS; swapping the buffer to SLVT, the
only change that needs no new wire, reads 64.2 ps. The rehang weighs a
leaf's arrival and distance but not its drive.

Top run 40's ECO on slice run 19's views
----------------------------------------

The top's ECO stages read the views of the final slice above (flow of
4fb8757, ten threads for the two full routes). ``eco_clock`` read setup +69.1
ps and hold -39.0 ps on the routed top with those views, put 18 clock buffers
and 68 port delay buffers in, and routed the whole top again with no
violation: 33,343 cells, +55.3 ps and -85.8 ps on its extraction (32
minutes). ``eco`` mended 34 slew misses (8 resized, 6 buffers) and 1,088 hold
endpoints with 1,126 buffers, and routed the top again with no violation
after 7 passes (29 minutes of detailed route, peak 12.1 GB, beside the
slice's patch): 34,476 cells, 5,831.4 um2, +56.0 ps and -6.8 ps extracted.
``eco_swap`` swapped 2,098 cells for hold and left -3.9 ps at FF on
``scan_in[50]`` into ``u_slice_6/scan_in[2]``: the input port reaches the
slice through one RVT input buffer, so no swap can slow it, and the slice's
view asks 177.4 ps of hold at that pin. The top's patch changes no signal
wire, so it adds no buffer there.

Top run 40's patch, final stage and views
-----------------------------------------

The top's patch swapped 44 drivers for slew, 7 cells for hold and one
capturing register (no signal wire changed), and the final stage reads setup
+56.0 ps and hold -3.9 ps (``scan_in[50]`` into ``u_slice_6``, as above). The
GDS with the slice's merged followed. Its first views, written from the final
database (read back from its DEF) with the ECO's extraction, were timed
largely without wires: ``report_parasitic_annotation`` counts 21,665 drivers
unannotated and 10,507 partly annotated there, and the same with that
database's own extraction (a probe, 19 s of extraction), against 962
unannotated drivers, all without loads, on the patch's database with the same
extraction. The views now time the patch's database (491325b) and pass the
new annotation check at each corner; the check failed on the final database
(10,507 drivers partly unannotated). The kit update of the top starts from the
final database, so its timing would read the same unannotated wires; the
check now stops it there, and it has not been run.

Sign-off of top run 40 and the checks over both levels
------------------------------------------------------

``signoff run signoff/nlc.toml -j 7 --record`` on top run 40 with slice run 19
(the final slice of 541b8bd, whose sign-off fails on one clock pin) failed
these checks::

    FAIL  gatesim      20 of 22 items passed, 720 s
            fail synth/test=sym_reset_port: fails from seed1, ones: BENCH FAIL: response header 892557ab, expected c0f00000 (run sym_reset_port, symbol step 113, cfg edge 45, time 113051), ...
            fail final/test=sym_reset_port: fails from seed2, ones: BENCH FAIL: data word 2cd8ec24 on cfg_out outside a packet (run sym_reset_port, symbol step 113, cfg edge 45, time 113051), ...
    FAIL  electrical   11 of 13 items passed, 831 s
            fail slew/func/SS: 1 pins over; worst g_strip[6].u_bus/request_out_wdata[5]$_DFF_P_/D 0.326 ns (at most 0.32)
    FAIL  slack        31 of 33 items passed, 835 s
            fail hold/func/FF: -0.007851 ns (at least 0), scan_in[50] to u_slice_6/scan_in[2]; 3 of 22651 endpoints miss, by 0.01748 ns in all

and ``levels`` (the slice's own run says FAIL), and passed drc (3 items, 90
minutes of its 95), clocks (16 items), crossings, equiv, bench, coverage,
mutants, lvs, routing, ir, power, parasitics, placement, macros, sdc,
constrained and exceptions; setup +59.3 ps at SS. Verdict: ``SIGNOFF FAIL nlc
(not signed off): 25 passed; failed: gatesim, slack, electrical, levels``.

The gatesim misses were the bench's: its symbol-reset port run took
configuration output words from time zero, while the netlists' port
registers still held their power-up values, and its first trial read such a
word as its answer. The monitor now takes words only once the configuration
reset has first been released (e01313e); with it,
``signoff run signoff/nlc.toml --only gatesim`` passes 22 of 22 items on the
same netlists (226 s) and the bench passes on the RTL. The hold miss is the
one that ``eco_swap`` left (-3.9 ps in the flow, -7.9 ps in sign-off): an
input port into a slice through one input buffer, which the top's patch
cannot slow without a wire. The slew miss (326 ps against 320 at SS) is a
strip register's data pin that the flow's patch swaps did not reach (they
act over 310 ps in the flow's own reading).

``make -o build/nlc_slice/final/final.odb -o build/nlc/final/final.odb
CHECKS_STAGE=final checks-top four-state``: every one of the 76 chains over
the whole top shifts; flat timing of both final netlists with their own
extractions meets setup and hold at SS in both modes (setup +5.1 ps, hold
+15.3 ps), holds the kit margin at SS (update loop 34.7 ps, strip 183.8 ps,
against 25 ps), and times the symbol reset flag's set path within its bound
(287.0 ps at SS to ``cfg_in_ready``'s register, slack 680.8 ps), but fails hold
at FF in both modes: -19.5 ps (-7,336.2 ps in all) on the output ports
``corr_out_data``, whose port budget counts from the mean clock arrival over
every register of the flat top, slices included (the reference register lands
in ``u_slice_6``, 391.3 ps at FF, against 321.5 ps at the strip registers that
drive the outputs). The paths across the slice boundary meet hold at FF
(+15.3 ps). Sign-off, which reads the slices as views, met output hold at FF.
The make stopped at the flat check, so ``checks-targets`` and ``four-state``
did not run in it.

The patch of 973345b was started in a copy of the slice's build beside the
top's ECO and sign-off, repeated the probe's moves (``eco_clock_417123``,
``eco_clock_117120`` and ``eco_clock_017119`` to earlier nets of their gates,
the three ``corr_data`` registers left on them; 440 hold buffers), and was
stopped in the third pass of its guided route, which the shared cores had
slowed to about a third of its pace and which could not have ended before the
machine's runs did. Nothing of it is in the build that the figures above come
from.

Kit update of the final slice
-----------------------------

``make -o build/nlc_slice/final/final.odb kit slice-kit`` on the final slice
above (the first kit update of a routed, patched slice): 131 banned instances
swapped to LVT, none left (the banned-instance report); at the updated kit
and its wire capacitance the slice read setup -25.3 ps and hold +2.8 ps, and
the swaps (714 for hold, 108 for setup, 3 for slew) brought setup to +5.0 ps
with hold at +2.8 ps, 6 pins left over 310 ps of slew in the stage's reading.
The annotation check passed (486 drivers without loads). Its GDS and views at
the updated kit followed; ``signoff/nlc_slice_kit.toml`` has not been run on
them.
