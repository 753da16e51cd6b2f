Slice run 8: the slice at 53 %, through routing
================================================

Run 8 of the slice flow (RTL of 9cade25 with the write-back assertion armed at
the first reset, ad20c43) rebuilt the slice from synthesis in the outline that
53 % utilization implies. Synthesis and the floorplan ran on eight threads.
The first placement and tree (target density 0.60, below) ran on eight; the
placement that the run kept (0.65) ran on four and its tree and global route
on seven; detailed routing ran on twelve.

What changed from run 7
-----------------------

- Outline: 9,700 um2 of cells planned (9,601 um2 after global route in run 7),
  core 79.92 x 317.52 um, die 81.0 x 318.6 um (run 7: 81.0 x 355.3 um).
- Grid: core M5 straps 0.312 um wide (0.12 in run 7) and the macros' M5 straps
  at a pitch of 1.08 um (2.16), against the 0.80 % drop of run 7
  (``runs/slice_ir.rst``).
- Clock tree: a port register that the tree clocks late gets a buffer of its
  own from the leaf net nearest the mean arrival, in place of hanging on the
  upper net, whose far end had 193 ps of slew at TT in run 7.
- Scan: every ``scan_out`` gets a buffer at its pin.
- Routed ECO: the routed database is extracted in a session of its own
  (``flow/common/extract.tcl``), and the repair is on again, with a hold margin
  of 8 ps. Run 7's runaway incremental route came from extracting inside the
  session, which dropped the router's patches from the database in memory.

The clock-tree stages were run twice at the same commit and thread count, the
first time on another machine that stopped during global route; both gave the
same figures to the last digit (74,716 cells, 9,591.7 um2, setup -1.3 ps, hold
+9.1 ps after ``cts_repair``).

Clock tree
----------

On the first placement (target density 0.60), the registers on port paths took 51 delay buffers and 101 moves, with the worst
at -24.5 ps from the mean arrival at SS. The macros lead their feeding
registers by 115.3 ps, and macro hold at FF is +74.0 ps before repair and
+10.5 ps after it.

============ ======= ========= ========= ======== ======= ====== ===========
Stage        WNS ps  TNS ps    Hold ps   Overflow Cells   Util % Macro lead
============ ======= ========= ========= ======== ======= ====== ===========
floorplan    +69.1   0.0       -14.5     -        64,508  46.7   -
gpl          -61.1   -397.2    17.2      -        67,132  49.6   -
dpl          -3.8    -8.7      16.9      -        67,138  49.6   -
cts          -380.2  -56,569.8 -419.5    -        68,606  50.8   115.3 ps
cts_repair   -1.3    -2.1      9.1 (FF)  -        74,716  52.6   115.3 ps
============ ======= ========= ========= ======== ======= ====== ===========

``cts_repair`` added 6,037 hold buffers (run 7: 4,542) and 67 repair buffers.

Global route
------------

The first global route, with run 7's adjustments (0.5 of M2, 0.35 of M3 and
0.15 above held back), did not converge. It ran its 50 extra iterations
(56 minutes), then began taking the clock nets' non-default rules off::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_lane\[3\].u_triplet\/clk_s1

and was stopped after 110 minutes. Global routes of the same ``cts_repair``
database in scratch sessions, with ``-verbose``, showed the cause:

- With three extra iterations and 0.35, 0.2 and 0.1 held back, 19 overflows
  remained, all vertical (6 on M3, 13 on M5), in a band across the slice at
  y = 100 to 106 um, where the table macros' read data and the triplet
  formers' picks cross::

      M3   722918   460559   63.71%   0 /  1 /  6
      M5   616049   318842   51.76%   0 /  1 / 13

- With the full 50, the same adjustments cleared every overflow in 17 extra
  iterations (12 minutes on four threads); M2 39.6 %, M3 64.3 %, M4 19.5 %,
  M5 51.1 % and M6 1.9 % used. With 0.5 kept on M2 and 0.2 and 0.1 on the
  rest, overflow remained after 22 extra iterations.

The slice is four times as tall as it is wide, so most of its wiring runs on
the vertical layers, M3 and M5, while M4 and M6 carry a fifth and a fiftieth of
theirs. The smaller outline raised the wire density by about 14 %, and the
wider M5 straps take about 7 % of M5. ``flow/nlc_slice/grt.tcl`` now holds back
0.35, 0.2 and 0.1, and the run was restarted from global route.

Second global route
-------------------

With the new adjustments the global route converged, but the repair that
follows it stopped in its first setup iteration::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -241.932 |   -31981.8 |   -10178.8 |    416 | g_lane\[2\].u_triplet/sum_s2\[78\]$_DFF_P_/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (90, 248) usage=65535 limit=3300

A usage of 65535 is an unsigned count that has gone below zero: the router's
books on an edge went wrong while ``repair_timing`` worked inside an open
incremental route. The flow's own ``global_route.tcl`` repairs with no
incremental route open, and opens one only around the detailed placement that
follows; ``flow/nlc_slice/grt.tcl`` now does the same.

The setup figure is the second finding. In a scratch session on the same
database, the global route gave -182.2 ps at SS (TNS -8,406 ps), against
-1.25 ps from placement estimates. The worst paths end at the triplet former's
sums in lane 3, and one net carries most of the loss: ``_02818_`` joins an
XNOR at y = 48.1 um to its two loads at y = 77.8 and 78.3 um, and its global
route of 73 guides gives it 22.6 fF and a slew of 288 ps. The placement set
the two ends 30 um apart, and the congestion made the route longer still.
The same paths launch from the lane's first-stage clock gate about 100 ps
later than they capture.

The global placement of this run diverged and was rolled back::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  382 overflow: 0.163 HPWL: 488921264

With the cells padded by one site on each side, the placer's utilization is
55.0 % against a target density of 0.60 (0.63 after its timing-driven
resizing), and it stopped with 16 % of the cell area still overlapping.

The estimated congestion (RUDY) of the placed slice shows where the vertical
layers go: besides the logic between the macro columns, it is highest along
the M5 supply straps, whose via stacks down to the M2 rails also take M3
tracks under them. About 5 % of the core's height, at the north end, has no
cells. ``doc/pictures/nlc_slice_run8_rudy.png`` shows the map of the placed
slice at a target density of 0.60 (left) and 0.65 (right), drawn by
``scripts/slice_picture.tcl`` and reduced with ImageMagick.

Placement at a target density of 0.65
-------------------------------------

A scratch copy of the flow placed the slice again with a target density of
0.65 (on four threads) and built its tree and global route (on seven), with
the repair outside the incremental route. Congestion probes on the placed
databases (global route with three extra iterations, nets of over 64 pins
left out) read 891 overflows and 708 mm of wire at 0.60, and 765 and 678 mm at
0.65. Through global route:

=========================== ============== ==============
Global route                density 0.60   density 0.65
=========================== ============== ==============
placement                   diverged       converged
first route                 11.4 min       5.2 min
wire                        782 mm         738 mm
M3 / M5 use                 64.3 / 51.1 %  59.7 / 49.8 %
overflow                    0              0
setup before repair         -241.9 ps      -60.3 ps
setup after first repair    -67.6 ps       +5.0 ps
=========================== ============== ==============

The second column's tree: 43 port delay buffers with the worst port register
35.2 ps after the mean arrival at SS, macro lead 98.0 ps, and after
``cts_repair`` 73,847 cells, 9,519.6 um2 (52.3 %), setup -0.9 ps and hold
+9.9 ps at FF.

``flow/nlc_slice/gpl.tcl`` now places at 0.65. Run 8 goes on from the scratch
copy's placement and tree, which are carried into the build unchanged;
``flow/slice.mk`` pins the thread counts that made them (four for placement,
seven for the tree and global route), so that ``make`` repeats them. The
wider M5 straps stay, since the slice routes without overflow with them.

The global route that followed, at the pinned seven threads, ended with no
overflow, setup +4.6 ps at SS and hold +5.0 ps at FF after two repair rounds
(round 1: +2.9 and -18.1 ps; round 2 added 5 hold buffers), with 74,682 cells,
9,593.5 um2 of them (52.6 %), 0.4 % SLVT and the macros 103.6 ps ahead of
their feeding registers with +7.2 ps of hold at FF.

Detailed route
--------------

Detailed routing runs on twelve threads. Its first passes, against run 7's::

    pass               1        2        3
    run 8         35,237   11,089   10,655
    run 7         21,536    3,148    2,291

The first pass took about 25 minutes and the second and third about 32 each,
at up to 27 GB. After the third, the violations lie mostly on M3, the lower
vertical layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0    185      0    125      0      9
    EOL                  0    454      0    224      0     68      0     43      0
    Metal Spacing       37    149      0   1187      0     40      0     46      0
    Recheck              4     74      0     46      0      4      0      0      0
    Short                0    386     24   4003      6     53      4     39      0
    eolKeepOut           0   2316      0    650      0    327      0    152      0

M3 carries 253 mm of the 605 mm of wire. Under each M5 supply strap the grid
drops a via stack to the M2 rail of every other row, whose M3 landings are as
wide as the strap; at 0.312 um a strap pair so closes about 13 % of the M3
tracks to long vertical wires, while the global router counts those small
landings as only a part of a track. That is the likely cause of the M3 shorts,
not yet shown: the markers' positions come with the route's final report.

Later passes brought the count down steadily (1,441 after the fourth, 409,
169, 94, 71, 59 and 57 after the tenth).

Gated registers moved to ungated clocks
---------------------------------------

While the slice was in detailed routing, ``signoff``'s ir check was run in a
scratch folder on the global-route database, to see the grid's drop before the
GDS. It could not read the netlist written from that database, since the
scan-out buffers share their names with their nets (the ECO stage renames such
nets), and with them renamed its workload run failed::

    response word 1: 00000000, expected 000000000000c00000
    response word 2: 00000000, expected 000000000000f80000
    BENCH FAIL: response to request with header c2300000 differs (run workload, ...)

That is a table word read from slice 3 answered with zeros. ``equiv`` on the
same database then failed on 64 registers::

    fail registers: 64 of 6156 registers' next states differ from the synthesised netlist: u_regs.rsp_data[0], ...

and, stage by stage, passed on ``scan``, ``gpl`` and ``dpl`` and failed first
on ``cts``. The tree step moves a port register that the tree clocks late onto
a nearby ungated tree buffer's net, and behind a clock gate it is to move the
gate's clock pin instead. It looked for the gate only as the driver of the
register's own net; the tree builder had put buffers below the gate of
``u_regs.rsp_data``, so the 64 registers were moved off their gated clock and
loaded in every cycle. ``flow/nlc_slice/cts.tcl`` now finds the gate through
the tree's buffers (``clock_gate_above``).

Slice run 8's layout from the tree on is therefore wrong in function, and the
run stops after its detailed route, which is kept in this record for what it
shows of the routing. Slice run 9 starts again from the tree. The check that
caught the fault is ``signoff``'s own; the flow runs no equivalence check of
its own between stages, so such a fault shows only at sign-off.

The detailed route was stopped after its twelfth pass with 56 violations left.

With the fix, the tree step on the same placed database (seven threads) gave
74 port delay buffers and 5 moves, with the worst port register 33.4 ps from
the mean arrival at SS (the limit in the step is 40 ps, sign-off's 50 ps),
the macros 97.5 ps ahead, and ``equiv`` passed on its database (6 of 6 items,
with clashing nets renamed as the ECO stage does). Slice run 9 continues from
that tree database.

Slice run 9's ``cts_repair`` gave 74,497 cells, 9,568.0 um2 (52.5 %), setup
-0.7 ps at SS, hold +9.3 ps at FF and macro hold +10.0 ps at FF.
``equiv`` passes on that database too (6 of 6 items, run in a scratch folder
with clashing nets renamed).

Slice run 9's global route (8.4 minutes for the first route, one repair round)
ended with no overflow, setup +2.9 ps at SS and hold +3.7 ps at FF, 75,124
cells, 9,623.8 um2 (52.7 %), 0.5 % SLVT, and the macros 104.9 ps ahead with
+5.6 ps of hold at FF; ``equiv`` passes on its database (6 of 6 items). Its
detailed route was started at commit a1d77e1's flow, stopped when the
machine's runs were ended, and started again from the same global-route
database at commit 9364bc7 (the detailed-route stage unchanged). The second
start ran to the end.

Slice run 9's detailed route
----------------------------

Seventeen passes on twelve threads took 4.1 hours at up to 28 GB and left no
violation, against run 8's 56 after twelve passes::

    pass          1       2       3      4     5     6     7    8    9
    run 9    36,745  11,066  10,962  1,349   353   110    56   33   31
    minutes      33      47      44     35    17    10     6    8    4

    pass         10      11      12     13    14    15    16   17
    run 9        31      29      28     28     3     2     2    0
    minutes       4       4       4      2    26     1     1    2

The fourteenth pass, one of the router's passes with a wider search, took
26 minutes and cleared 25 of the 28 markers left (26 of them on M3). The third pass's
markers lie as in run 8 (M3 4,101 shorts, 1,175 spacing and 717 end-of-line
keep-out; M2 2,388 end-of-line keep-out), so the first three passes are
still slowed by the M3 landings under the M5 straps described above; the
hypothesis is still not shown, since the final marker report is empty.

The routed database holds 612 mm of wire (M2 86 mm, M3 253 mm, M4 91 mm, M5
174 mm, M6 8 mm). With wires estimated from the global route, setup is
+3.3 ps at SS and hold +3.7 ps at FF, as after global route.

Slice run 9's routed ECO, hand-off and sign-off
-----------------------------------------------

The ECO stage times the extracted wires: setup -6.4 ps at SS (total -9.2 ps)
and hold -8.0 ps at FF, with the macros' hold at +4.1 ps. Its repair, on for
the first time since slice run 7, added 6 buffers for 10 slew misses, sized
3 cells for 3 setup endpoints and inserted 288 hold buffers for 253 hold
endpoints, and took the wires off the 1,706 nets that they touched. The
detailed route of those nets stood at 5,048 markers 60 % through its first
pass after 16.5 minutes, a pace like that of the slice's first route, which
took 4.1 hours. The stage was stopped there, and the repair is now off at
both levels (f405178), so the routed misses stand at sign-off. Why the
reroute of 1,706 nets meets the markers of a full route is not traced.

The final stage filled the rows, and the views, one corner a session from
the extraction read back, give insertion delays of 373.4 ps at SS, 286.8 ps
at TT and 236.9 ps at FF, 44 to 45 ps less than the early views from the
global-route database (417.3, 331.7 and 281.9 ps). The final abstract's
obstructions reach 0.037 um from the west and east edges, the early one's
0.54 um.

``signoff run signoff/nlc_slice.toml -j 8 --record`` on the routed slice
(commit f405178's flow, 32 minutes)::

    PASS  lvs          7 of 7 items passed, 486 s
    OPEN  electrical   7 of 13 items passed, 575 s
    OPEN  slack        29 of 36 items passed, 581 s
    OPEN  clocks       5 of 10 items passed, 1107 s
    FAIL  ir           2 of 3 items passed, 1724 s
            fail pending/*: nothing fails under the pending row nlc_slice:ir: remove the row
    PASS  routing      6 of 6 items passed, 1825 s
    PASS  drc          3 of 3 items passed, 1917 s
    SIGNOFF FAIL nlc_slice (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical

=============== ================================================ ============================
Class           Slice run 9                                       Fix
=============== ================================================ ============================
slack           setup -6.4 ps at SS on 3 endpoints (lane-3        the routed ECO's repair, once
                triplet sum); hold -11.1 ps at FF on 39           its reroute is brought to a
                endpoints, worst from ``scan_in[0]``              few passes
clocks          port skew 90.5 ps at SS on ``u_regs/rsp_valid``   move that register in the
                (1 of 518); clock-pin slew 170 ps at TT on 20     tree step; repeat the lane-0
                pins of the lane-0 triplet sum                    triplet's leaf net
electrical      18 pins over 320 ps at SS, worst 426 ps           the ECO's repair_design
ir              passes: 0.56 % on VDD and VSS against 0.7 %       row removed
=============== ================================================ ============================

The supply drop is 3.55 mV (0.56 %) on each rail, against slice run 7's
0.80 %, with the macro grid's straps at 1.08 um. The ``nlc_slice:ir`` row is
removed from ``signoff/pending``. Equivalence, RTL (528 of 21,132 compare
points on 20,000 random cycles), LVS, routing and DRC pass on this GDS.
