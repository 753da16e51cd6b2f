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
meets the final obstruction; sign-off's routing check found none (below). The final stage filled the rows, and ``flow/nlc/gds.sh`` merged slice
run 9's GDS into the top's (278 MB).

Sign-off
--------

``signoff run signoff/nlc.toml -j 10 --record`` on the routed top (commit
8190d1a's flow, with slice run 9's GDS and final views), as far as it had
come when this record was written::

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  crossings    7 of 7 items passed, 183 s
    PASS  gatesim      20 of 20 items passed, 224 s
    OPEN  macros       6 of 7 items passed, 1286 s
    OPEN  rtl          5 of 6 items passed, 1326 s
    OPEN  electrical   7 of 13 items passed, 1396 s
    OPEN  slack        24 of 30 items passed, 1402 s
    OPEN  lvs          6 of 7 items passed, 2409 s
    PASS  power        4 of 4 items passed, 2794 s
    OPEN  clocks       11 of 16 items passed, 3300 s
    PASS  sdc          21 of 21 items passed, 3303 s
    FAIL  ir           1 of 2 items passed, 3740 s
            fail drop/VSS: 1.8317 % (at most 1.8), 11.5 mV at u_slice_5 (509.22, 210.56)
    FAIL  routing      6 of 7 items passed, 5584 s
            fail pending/*: nothing fails under the pending row nlc:routing: remove the row

Routing passes on its items: the shorts of VSS to the slices' obstructions at
their south edge (top run 18) are gone, and the ``nlc:routing`` row is
removed. The supply drop reads 1.52 % on VDD and 1.83 % on VSS, from the
bumps, against 1.20 % in top run 18; the slices' power comes from their
views, so it is an estimate, and a row ``nlc:ir`` now lists it.

=============== ================================================ ============================
Class           Top run 20                                        Fix
=============== ================================================ ============================
slack           setup met at every corner; hold -35.4 ps at SS    the routed ECO's repair, or
                (56 endpoints, worst ``scan_in[67]`` into a       hold margin at cts_repair
                strip register's scan input), -16.9 ps at FF      on the input and scan ports
                (222 endpoints, worst ``ovl_lo_in[55]``)
clocks          port skew 126.3 ps at SS on 10 of 2,314 port      the tree's port-register
                registers (strip ``valid_t0``, early);            step, as in the slice; the
                clock-pin slew 147 ps at TT on 64 pins            leaf nets' repeaters
electrical      75 pins over 320 ps at SS, worst 443 ps           the ECO's repair_design
macros          the final abstract differs from the early one     early abstract over the
                that the top was routed on                        whole die (16764c7)
rtl             ``bus_valid`` differs from the RTL, 13 routed     not traced
                registers without a partner
lvs             one short of VDD, VSS, ``bus_wdata[13]`` and a    not traced
                clock net on M4 at (730.380, 49.650) um, 3.3 um
                below ``u_slice_7``, where the database has no M4
=============== ================================================ ============================

Crossings now pass (118 crossings without an entry in top run 18).

Flat timing
-----------

``make checks-flat CHECKS_STAGE=final`` with the slice's extracted SPEF (one
per corner, from its views) and the top's ECO extraction, clocks propagated
through the trees (0dd7ffd; before it, the script timed routed levels with
ideal clocks and read -20.6 ps of setup):

========== ============ ============ =========================================
Mode       Setup at SS  Hold at FF   Worst hold path
========== ============ ============ =========================================
func       -6.4 ps      -13.8 ps     ``g_strip[2].u_strip/rst_n`` to
                                     ``u_slice_2/reset``
shift      +8,447.2 ps  -13.8 ps     the same
========== ============ ============ =========================================

The setup miss is the slice's own (the lane-2 triplet sum, -6.4 ps in each
copy, total -73.1 ps). Hold inside each slice reads -8.0 ps, as in the
slice's ECO stage. Sign-off's worst hold at FF on the top's ports
(-16.9 ps at ``ovl_lo_in[55]``) reads no worse than -13.8 ps here; the flat
run uses the flow's extraction, not sign-off's, and the difference is not
traced.

Scan
----

``scripts/checks/scan_shift.py`` on the netlists of the two final databases
(slice run 9, top run 20): all 76 chains shift, 8 in each slice (769 and 770
flops) and 12 of the top's own (at most 886 flops), in 951 cycles at 10 ns.

The whole run ended after 2.3 hours with ``SIGNOFF FAIL nlc (not signed
off): 19 passed; failed: routing, ir, drc; open: rtl, macros, lvs, slack,
clocks, electrical, levels``. Routing failed only on its removed row. drc
(570 of 2,850 windows) found M4 markers in the strip, 37,126 of M4.W.3,
7,406 of M4.S.1 and 4,424 of M4.AUX.3, the first near (498, 41) um, and six
on M6 over the slices; their cause is not traced (``nlc:drc``).

Causes found after the run
--------------------------

**drc in the strip.** Both grids write vias under the same generated names
(``VIA_VIA45_1_2_58_58``, ``VIA_VIA34_1_2_58_52`` and 15 more) with
different enclosures. KLayout merges cells of the same name when
``flow/nlc/gds.sh`` reads the slice's GDS into the top's, so each of the
top's M4-M5 via stacks took the slice's 0.12 x 0.096 um M4 pad beside its
own 0.104 x 0.024 um one, and the router's wires next to them met it. Read
from the GDS at (730.38, 49.65) um::

    VIA_VIA45_1_2_58_58   40/0 (-0.052,-0.012;0.052,0.012)   the top's
                          40/0 (-0.06,-0.048;0.06,0.048)     the slice's

``flow/nlc/slice_gds.py`` (292a75a) now merges a copy of the slice's GDS
whose own cells carry the prefix ``nlc_slice_``. The run 20 database was
streamed again and ``signoff run --only drc,lvs`` started on it. drc was
stopped after 157 of its 570 windows to free the cores. In those windows
the judged M4 rules went from 3,836 (M4.AUX.3), 6,844 (M4.S.1) and 20,210
(M4.W.3) markers to none. The counts are read from the windows' marker
files, and no verdict was written.

**lvs.** The same run's lvs reports a different short: ``VDD to VSS to the
inside of u_slice_0 to the inside of u_slice_1``. The merged M4 pads caused
the first one. The second comes from the early abstract of this run, whose
obstructions stopped 0.54 um inside the slice's west and east edges. The
top's M5 core straps landed in that margin, for example VDD at x = 104.112
to 104.232 um over the full height of ``u_slice_1``, whose west edge is at
104.112 um, with M5-M6 vias into the top's M6 straps. The M6 markers over
the slices (560.31, 298.62 and 458.13, 179.64 um) lie in the same margins.
The early abstract now covers the whole die (16764c7), and the grid of top
run 22 puts no M1 to M6 supply shape inside a slice.

**rtl (bus_valid).** The end bus hops' ``request_out_valid`` flops are never
read, so the RTL side drops them. Synthesis is hierarchical and keeps them,
and scan links them into chains. Their nets are named ``request_valid[0]``
and ``request_valid[7]``, so the check grouped them with the hops' valids
and ``bus_valid`` as one recoded register, and that group never settled.
The other registers of ``bus_valid``'s next state are the same 47 on both
sides, read from the check's intermediate files. 5fc50b5 holds the end hops'
``request_out_valid`` low in the RTL, so that synthesis drops the flops. Top
run 22 starts from that RTL, and the fix stands unconfirmed until the rtl
check runs on it.
