Top run 20: routed on early slice views
=======================================

Run 20 of the top flow (commit 9364bc7's flow, RTL of the freeze, three
pinned threads) took the top from synthesis through detailed routing on early
views of the slice, written by ``flow/nlc_slice/views.tcl`` with ``SOURCE =
grt`` from slice run 9's global-route database, with the wires estimated from
the placement, one corner a session. Their insertion delays are 417.3 ps at
SS, 331.7 ps at TT and 281.9 ps at FF. The run went beside slice run 9's
detailed route, on the three cores that it left.

Figures
-------

=========== ======= ======== ========= ======== ======= ======
Stage       WNS ps  TNS ps   Hold ps   Overflow Cells   Util %
=========== ======= ======== ========= ======== ======= ======
floorplan   +376.4  0.0      -14.5     -        23,598  76.4
dpl         +6.2    0.0      +10.3     -        27,283  76.8
cts         -89.4   -352.5   -133.8    -        29,577  76.9
cts_repair  +9.0    0.0      +9.2 (FF) -        37,222  77.2
grt         +1.8    0.0      +5.0 (FF) 0        37,592  77.2
drt         +1.7    0.0      -40.3 (FF) 0 (DRC) 37,592  77.2
=========== ======= ======== ========= ======== ======= ======

WNS is ``sym_clk`` at SS; ``cfg_clk`` had 887.1 ps to spare at global route.
Utilization counts the slices as macros. Hold at ``drt`` is read from the
global router's wire estimates on the routed database, and its worst path is
an input (``ovl_lo_in[25]`` into ``u_overlap_lo``); the routed ECO stage
times the extracted wires.

Clock tree
----------

The slice clock pins were within 1.7 ps of each other, and the top's
registers trail them by 427.3 ps at SS behind 15 delay buffers, against the
early view's 417.3 ps. ``cts_repair`` inserted 7,644 hold buffers for 7,522
endpoints at FF (9,112 in top run 19's trial, 7,206 in top run 18).

Routing
-------

Global route used 532 mm of wire with no overflow. The detailed route took
3.3 hours on three threads at up to 8.6 GB, in seven passes::

    pass            1      2      3     4     5    6    7
    violations 12,657  1,763  1,274    65     6    2    0
    minutes        73     83     25    11     3    0.3  2.5

The first pass's markers lay mostly on M2 (1,608 shorts, 2,178 end-of-line
keep-out and 2,409 rechecks) and M3, in the strip. The routed top holds
470 mm of wire: M2 114 mm, M3 126 mm, M4 119 mm, M5 50 mm, M6 60 mm and M7
0.1 mm. Top run 18, in the 15 um strip, needed ten passes and 3.05 hours on
five threads.

Routed ECO and hand-off
-----------------------

The ECO stage and the final stage read slice run 9's final views, whose
insertion delays (373.4 ps at SS, 236.9 ps at FF) lie 44 to 45 ps under the
early ones that the tree was balanced to. With the extracted wires, setup is
+53.6 ps at SS on ``sym_clk`` and +901.9 ps on ``cfg_clk``, and hold is
-13.5 ps at FF. The repair is off at both levels (f405178), so the misses
stand at sign-off. ``abstract_match`` is 0: the final abstract's obstructions
run from 0.037 um to 80.993 um across the slice, the early one's from 0.54 um
to 80.46 um, on every layer from LVTN to M6. The top's wires were routed
against the early one, so any of them in those 0.5 um strips beside a slice
meets the final obstruction; sign-off's routing check is to show whether any
does. The final stage filled the rows, and ``flow/nlc/gds.sh`` merged slice
run 9's GDS into the top's (278 MB).
