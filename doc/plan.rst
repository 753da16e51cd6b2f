Implementation plan
===================

Uturuncu-NLC corrects the Kerr nonlinearity left on 32 of the 128 parallel
symbol positions of a DP-16QAM carrier, so four instances serve one 128 GBd
carrier. Each instance takes one 32-symbol group per cycle of a 1.0 GHz clock
(32 GBd). The design has two levels. The top level ``nlc`` registers the
symbols, makes the first-pass decisions, builds the decision windows and runs
the configuration network in a strip along the south edge. Eight instances
``u_slice_0`` to ``u_slice_7`` of the hardened partition ``nlc_slice`` stand
in a row above the strip, and each corrects four positions on both
polarizations. The slice is implemented and signed off once, so one slice
ECO serves all eight. What the ports do is specified in :doc:`interface`.

Sizes
-----

============================ ========= ========= ====================================
Item                         First     Corrected Note
                             estimate
============================ ========= ========= ====================================
``nlc_slice`` cells          26,000    66,500    eight lanes, 16 table macros
``nlc`` own cells            14,000    23,500    registers, decisions, windows,
                                                 configuration
All placed cells             222,000   576,000   8 slices and the top, placed
Table macros                 128       128       ``fakeregfile_64x64``, 16 a slice
``TABLES_PER_LANE``          2         2         accepted range 1 to 3
============================ ========= ========= ====================================

``TABLES_PER_LANE`` (in ``rtl/nlc_pkg.sv``) is the only sizing parameter. It
sets how many tables a lane sums and therefore the macro count, 8 slices x 8
lanes x ``TABLES_PER_LANE``. Throughput does not depend on it. The corrected
sizes come from synthesis and placement of the whole RTL (`Cell count`_).

Pipeline
--------

Group g is corrected when group g+1 arrives, because the window of the outer
slices needs the next group's overlap. With group g+1 taken at edge k, the
stages are loaded at these edges:

======== ======= ===== ===============================================================
Stage    Level   Edge  Work
======== ======= ===== ===============================================================
T0       top     k     input registers beside the pins
T1       top     k+1   first-pass decisions, ``ovl_*_out``
T2       top     k+2   decision and overlap delay lines, advanced on valid
T3       top     k+3   window register of each slice, in the strip below it
SI       slice   k+4   slice input registers
S1-S3    slice   k+7   triplet former; S3 is the address register at the macro pins
S4       slice   k+8   read edge R: the macro samples the address
S5       slice   k+9   read data and forwarding select
S6       slice   k+10  sum of estimates, subtraction
S7       slice   k+11  second decision, residual
SO       slice   k+12  slice output register (Y half pipelined down)
T4       top     k+13  output registers beside the pins
U1-U3    slice   R+6   LMS step, merge of lanes, add to the carried word
W        slice   R+7   write edge of the update
======== ======= ===== ===============================================================

Stage budgets at SS (0.63 V, 100 C) are 1,000 ps less 30 ps of uncertainty,
5 % of late derate on cells and nets, and about 80 ps of flop overhead, which
leaves about 840 ps of logic and wire per stage. The read stage S5 holds the
macro's clock-to-output of 218 ps, derated by 10 % to 240 ps because the macro
has a typical view only, then a three-way select and the register setup, which
leaves about 500 ps for the wire from the macro to the lane. The forwarding
compares use addresses known one cycle before the read edge, so that no compare
sits in the read cycle.

Update loop
~~~~~~~~~~~

An update started at read edge R is written at edge R+7, the bound that the
adaptation sets. The write register of a logical table drives the write ports
of its four replicas with no logic between. A lookup at read edge R takes the
word being written at edge R+1 (the write register), else the word written at
edge R, else the macro's data, so it sees every update started at R-6 or
earlier. The leading lane's word and address are carried through S5 to U3,
and in each of these stages the word is replaced by the write register's word
when the addresses match. The word that U3 adds to therefore holds every
earlier update, and no step is lost. An assertion in ``nlc_update`` checks the
7-cycle bound on every write in every simulation.

Floorplan
---------

Slice
~~~~~

The slice outline follows from a utilization of 53 % on the routed slice,
counting standard cells (taps, clock tree and repair buffers included, fill
and decap excluded) and macros over the core area. The first synthesis of the
whole RTL gave 9,369 um2 of cells (see `Cell count`_), about three times the
first estimate. The outline was first sized from it, and then from the cell
area of the first routed pass:

=============================================== ==============
Item                                            Area (um2)
=============================================== ==============
16 macros of 8.36 x 28.0 um                     3,745
Cells at the first synthesis                    9,369
Cells after global route (slice run 7)          9,601
Cells planned, with room for more hold buffers  9,700
Core at 53 %                                    25,376
=============================================== ==============

The core is 79.92 x 317.52 um and the die 81.00 x 318.60 um, with a margin of
0.54 um. The width is a multiple of the 0.432 um M5 pitch and the height of
the 2.16 um row pair. The tall outline lets eight slices stand in a row over
the strip and still make a 2:1 die. The outline was fixed at RTL freeze from
the routed cell area of the first full pass: the first outline, a core of
79.92 x 354.24 um sized for 11,300 um2 of cells, routed at 47.1 % (slice run 7).

The 16 macros stand in two columns of eight along the west and east edges,
with their pins (all on the macro's west edge, M4) facing the logic between
the columns, so the west column is mirrored. The X polarization uses the lower
four rows of macros and the Y polarization the upper four. In each half the
west column holds the four replicas of table 0 and the east column those of
table 1, and each lane's logic lies between its two replicas. The eight
macros of a column stand at a pitch of 38.88 um over the 318 um core, which
leaves about 11 um between macros for the supply straps, the halo and the
hold buffers at the macro pins. The Y half's outputs are
pipelined down to the south edge.

Every slice port is on M5 along the south edge, in the order of the top
level's pins below it: the soft and corrected data interleaved by position,
then the window decisions, the register bus and the scan ports.

Top level
~~~~~~~~~

The die is a rectangle of 2:1 with the long side south, 745.2 x 372.6 um.
Eight slices of 81.0 um with seven plain channels of 10.152 um (the
specification allows at most 12) take 719.1 um, which leaves side margins of
12.96 um, and the strip of 51.84 um runs along the south edge under all
slices. The strip's top row, directly under the slices, holds no cells, so
that its rails stay off the slices' edge. Every slice stands directly above its own pins, so no symbol bus
crosses another slice. Window data moves sideways in the strip by at most two
slice widths, because a window reaches eight positions (two slices) beyond its
own. Only the configuration bus, the clock trunk and the overlap ends run the
length of the die, and they are pipelined.

Pins run west to east in this order: ``ovl_lo_in``, ``ovl_lo_out``, then for
slices 0 to 7 the ``soft_in_data`` and ``corr_out_data`` bits of that slice's
positions interleaved by position and that slice's scan ports, then
``ovl_hi_out`` and ``ovl_hi_in``. Clocks, resets, the configuration streams,
the two valids, ``scan_en``, ``test_mode`` and the top level's own scan ports
sit under the channel between slices 3 and 4, where the clock trunk starts.

Layers
~~~~~~

============== ================== ================================
Level          Signals            Supply
============== ================== ================================
``nlc_slice``  M1 to M6           M1 to M6, pins on M6 straps
``nlc``        M1 to M7           M7 to the slices, M8 and M9 mesh
============== ================== ================================

Clocks and modes
----------------

============ ======== ===============================================
Clock        Period   Domain
============ ======== ===============================================
``sym_clk``  1.0 ns   the slices and the top level's symbol path
``cfg_clk``  2.5 ns   the configuration packet network (top only)
============ ======== ===============================================

The clocks are asynchronous. Every crossing between them is in the top
level's configuration bridge, a four-phase request and acknowledge through
two-stage synchronizers in the wrapper ``nlc_sync``, with the request data held
stable while the request is up and the response data while the acknowledge is
up. The resets enter their domains through the reset synchronizers, and
``sym_rst_n`` also enters the ``cfg_clk`` domain through the symbol reset flag
(see `Resets`_).

====== =========== ============= ========================================
Mode   ``scan_en`` ``test_mode`` Clocks
====== =========== ============= ========================================
func   0           0             ``sym_clk`` 1.0 ns, ``cfg_clk`` 2.5 ns
shift  1           1             both 10 ns
====== =========== ============= ========================================

Every flop except the synchronizers' first stages and the two flops of the
symbol reset flag (below) is a scan flop. Chains are
stitched by location within one clock domain and hold at most 1,000 flops
each: eight in each slice, eleven on ``sym_clk`` and one on ``cfg_clk`` at the
top. Once the clock tree is built, each chain is ordered again by clock leaf,
keeping its flops and its first and last flop. A shift hop from one leaf to a
later one needs hold buffers at the fast corner, so the chain moves from each
leaf to a nearby leaf that is clocked no more than 2 ps later, wherever one
exists. In the slice this cut the hold buffers after the tree from 5,926 to
2,240 (slice run 16), for 9 mm more wire between scan flops. ``test_mode`` bypasses the reset synchronizers so that resets are
controlled from the pins.

Resets
~~~~~~

The synchronized symbol reset is registered in the strip below each slice and
again inside the slice, so that it reaches the slices' flops through a
pipelined tree that is timed in the ``func`` mode at 1.0 ns. Only ``scan_en``
and ``test_mode`` are left to the ``shift`` mode. Data-path registers take no
reset, which keeps the reset tree to the control registers.

The configuration port must close before the symbol registers take the reset,
four ``sym_clk`` edges after the synchronizer first samples ``sym_rst_n`` low,
and a path through two ``cfg_clk`` stages takes longer than that. A flag of two
flops in the ``cfg_clk`` domain (``DFFASRHQNx1``, which has no scan twin) is
therefore set at once by ``sym_rst_n`` at its asynchronous set pins and released
through both stages. The port's ready register and the bridge each sample it,
and the bridge holds the symbol side busy until the synchronized status has
shown it in reset. The constraints bound the path from ``sym_rst_n`` to the set
pins to 1 ns, and the flat timing check times it through the set pins to the
ready register, which sign-off does not. ``test_mode`` holds the set off.

Clock tree
~~~~~~~~~~

Each macro's clock pins are driven by a buffer of their own beside the macro,
which hangs on a nearby buffer of the register tree that is early enough. The
macro has one timing view, so it needs its 50 ps of hold at FF too, where
buffer delays are about 0.55 of those at SS. The lead over the registers that
feed each macro is therefore sized at FF: 50 ps of hold plus 8 ps of
uncertainty at FF needs about 58 / 0.55, or about 90 ps at SS. The address and
write registers feed the macros with no logic between, and the macro's 50 ps
setup leaves about 800 ps to spare on those paths, so setup can afford the
lead. Hold buffers make up what a macro's lead falls short of. The driver
keeps the 50 fF of the macro's two clock pins off the register tree.

Sign-off holds the registers on port paths to within 5 % of the period of the
registers' mean clock arrival. After the tree is built, the slice's flow gives
each group of early port registers on one leaf a delay buffer and moves each
late one to a nearby ungated leaf whose buffer is nearer the mean (for a
register behind a clock gate, however many tree buffers lie between, the
gate's clock pin moves, so that gating is kept), until every one is within
25 ps of the mean at SS, or within 40 ps where nothing more can move.

At the top level the slices' clock pins are fed by a binary tree of three
levels in the strip, from the clock pin under the channel between slices 3
and 4. Each of its buffers stands at the mean position of the pins that it
feeds, so every slice pin is the same wire length from the clock pin, and a
segment longer than 100 um gets a repeater at its middle. Each slice pin has
a driver of its own 4 um below it, so that the wire up the strip to the pin
carries one slice's clock load. The top's own
registers are delayed behind that branch until they trail the slices' pins
by the slices' insertion delay, which is the mean clock arrival at the
slices' registers in the slice's timing view. The slices' port
registers and the strip's registers are then clocked at about the same time.

The top is placed, given its tree and routed on early views of the slice,
written from the slice's global-route database with wires estimated from the
placement, so that it need not wait for the slice's detailed route. Clock
wires are estimated on M5, as in the slice's own stages. The early insertion
delay at SS is then 360.0 ps in slice run 16, against 367.7 ps in the final
views of slice run 15; the platform's clock-wire estimate gave 417.3 ps in
slice run 9, whose routed views read 373.4 ps. The delay buffers of the top's register tree add
up to one buffer's delay beyond that target (26.3 ps at SS in top run 35). Its
routed ECO stage and its final stage read the routed slice's views: the ECO
repairs what the difference in the slice's timing leaves, and sign-off
compares the final abstract. The early abstract's obstructions cover the
whole die on every layer that the slice uses, since the routed slice's wires
reach into the margin outside its core, and the ECO stage checks that they
cover the final ones (``abstract_covered``).

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice data port is registered in the slice and in the strip, and the
strip register sits directly below the slice pin. Each side therefore gets
half of the period: at least 500 ps outside the slice for inputs and outputs,
which the sign-off configuration holds the constraints to. The constraints
leave 550 ps outside, because the skew between the top level's tree and the
slice's mean arrival is not known before the top level has its tree. Inside
the slice, an input pin then has 450 ps less setup and uncertainty, about
390 ps, to reach its register beside the pin, and an output register has the
same to reach its pin.

Vt use
~~~~~~

Flops and the clock tree are LVT, other cells RVT where slack allows and SLVT
only in timing repair. SLVT stays at most 32 % of cells before and after the
kit update. Sign-off keeps at least 25 ps of setup slack in the update loop
and on the strip's long nets, because the kit update raises their wire
capacitance. The repair and swap stages therefore time the registers of the
update loop, the table macros and the strips' registers with 25 ps more setup
uncertainty, and the flat timing check holds the margin at SS.

Power
-----

Static IR drop is at most 2.5 % per rail over both levels, shared as 1.8 % for
the top level and 0.7 % for the slice, at the slow corner and counting 2 mW
for each table macro. The whole block is planned at 2.5 W/mm2 of die, about
690 mW, of which the 128 macros draw 256 mW. On a 40 um grid of alternating
VDD and VSS bumps, 86 of each, that is about 13 mA a bump, so the M8 and M9
straps are sized for that current,
about twice the metal of a stock grid. Sign-off gets each bump as a 16 um pad
of source points on M9, because one source point per bump overstates the drop
about twofold on the thin M9.

Over each slice the top's M7 straps stand every 2.16 um, VDD and VSS
alternating, down to the slice's M6 supply pins. Sign-off feeds a slice at the
middle of those pins, so the top's patch moves the straps 0.54 um west on the
routed database, which puts a strap of each net 0.54 um from that line
(``flow/nlc/slice_straps.tcl``); in the grid as built, a VDD strap stood on it
and the VSS straps 1.08 um to either side.

Kit update
----------

After sign-off the foundry's kit update is taken as an ECO on the routed
databases. ``eco/kit/derive_kit.py`` derives the updated kit in the build
folder from the installed one. It removes every SLVT sequential cell and the
smallest drive of each SLVT inverter and buffer family (40 cells), and scales
wire capacitance by 1.10 on M1 to M4 and 1.06 on M5 to M7, in the extraction
rules and in the layer RC that the flow's estimates use.

The ECO swaps each banned instance for its LVT twin, which has the same
outline and pins, extracts the routed wires with the updated rules, and
mends timing by threshold-voltage swaps with the banned cells barred, so that
no wire moves. Only a miss that swaps cannot mend would need a buffer and an
incremental route. The slice's outline, pins and macro placement stay
unchanged, so one slice ECO serves all eight copies.

Cell count
----------

Cells are counted after synthesis with ``TABLES_PER_LANE`` = 2, without the
table macros, by ``flow/common/cells.tcl`` for the slice and by Yosys for the
top level (the slices as black boxes). The first synthesis is run 0 of the
slice flow and run 1 of the top flow; the second slice column is run 4, after
the triplet former, the update merge and the statistics were restructured
(each proven equal to the first RTL by ``scripts/rtl/equiv.tcl``).

========================== ========= ========= ==========
Unit                       Run 0     Run 4     Flops
========================== ========= ========= ==========
``nlc_triplet_former`` x4  37,213    31,613    1,152
``nlc_update``             17,004    14,976    2,494
``nlc_correct``            11,024    7,376     792
``nlc_stats``              7,280     8,033     414
``nlc_slice_regs``         2,209     2,209     191
``nlc_slice`` own and
wrappers                   2,320     2,322     1,113
``nlc_slice`` total        77,050    66,529    6,156
``nlc`` own cells          23,326              10,017
========================== ========= ========= ==========

The slice is 2.6 times and the top level 1.7 times the first estimate, mostly
because each of the four lanes forms 16 triplet products a cycle and because
every stage of the 1.0 GHz pipeline is registered at full width. At
``TABLES_PER_LANE`` = 1 a generic mapping of the slice gave 0.59 of its count
at 2, so the whole design would be near 400,000 cells with only 64 macros;
at 3 it would be near 850,000 cells with 192 macros. Only 2 gives the 128
macros of the specification, so the parameter stays at 2 and the planned size
is corrected: about 66,500 cells a slice and 23,500 at the top level after
synthesis, about 556,000 in all, and about 576,000 placed with taps and
repair (68,525 a slice in placed run 4, 27,352 at the top in placed run 9),
before the clock trees and hold repair add a few percent. The sign-off configuration allows 1.5 times its cell settings of
52,000 and 28,000, which are twice the first estimates, so synthesis is held
to 78,000 and 42,000 cells, and meets them at 66,529 and 23,462.
