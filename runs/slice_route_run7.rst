Slice run 7: clock tree, routing and hand-off views
==================================================

Run 7 of the slice flow (RTL of 9cade25, eight threads) rebuilt the slice from
its power grid, whose M5 straps had moved, through the clock tree, global and
detailed routing, the routed ECO, fill, GDS and the views.

Clock tree
----------

Two faults of run 4's tree were found before routing and fixed in
``flow/nlc_slice/cts.tcl``.

Registers on port paths. Sign-off holds them within 5 % of the period of the
registers' mean clock arrival. On run 4's tree, 402 of the 521 such registers
(func mode) were 50 to 75 ps early and 32 were 75 to 100 ps late at SS. The
tree step now gives each group of early port registers on one leaf a BUFx4 of
its own and moves each late one a level up (behind a clock gate, the gate's
clock pin moves), in rounds, until all are within 25 ps of the mean at SS. In
run 7 that took 9 rounds, 9 delay buffers and 17 moves for 518 registers, with
the worst at -23.7 ps.

Macro clocks. Run 4 hung each macro's 50 fF of clock pins on a tree buffer, and
the first try of run 7 widened the search for an early one. One macro then
hung on a buffer far away, and its wire made its clock 163 ps later than that
buffer's output (slew 388 ps at FF). Hold at its write data missed by 63 ps
after repair::

    final |  0 |  242 |  0 |  +3.7% | -63.426 | -2387.144 | ...ram_y_t1_l3.u_ram/u_macro/wdata_in[44]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Two other structures were tried and dropped: measuring each candidate buffer
at the macro pin (30 minutes, and the last macros found only late buffers) and
a branch of its own from the clock pin (root, trunk, four group buffers and a
driver a macro), which reached the macros only at 346 to 362 ps against a
target of 245 ps. Each macro now has a BUFx8 driver beside its clock pins, fed
from the latest tree buffer within 60 um that leads the registers feeding the
macro. The drivers land every macro 35 to 154 ps ahead of its feeding
registers at SS, and hold repair makes up the rest.

============ ======= ======= ========= ======== ======= ====== ===========
Stage        WNS ps  TNS ps  Hold ps   Overflow Cells   Util % Macro lead
============ ======= ======= ========= ======== ======= ====== ===========
cts_repair   -23.3   -28.3   9.9 (FF)  -        73,477  46.9   110.5 ps
grt          -43.4   -355.2  4.6 (FF)  1        74,401  47.1   114.8 ps
============ ======= ======= ========= ======== ======= ====== ===========

Hold buffers: 4,542 at ``cts_repair`` and 322 at ``grt``, against 6,481 and
864 in run 4. Macro hold at FF is +10.0 ps after ``cts_repair`` and +5.7 ps
after ``grt``.

Global route
------------

With 0.5 of M2, 0.35 of M3 and 0.15 above held back, one overflow was left
on M3 (M2 41.9 %, M3 53.8 %, M4 18.4 %, M5 46.3 %, M6 2.4 % used, 749,680 um
of wire). The worst setup paths are the triplet former's sum in lane 2
(``g_lane[2].u_triplet/sum_s2[7]``, -43.4 ps), the same adder tree that bound
run 4.

Detailed route
--------------

The first pass ended with 21,536 violations (run 4: 25,927), most of them
end-of-line keep-out on M2, and the following passes brought them down
quickly::

    pass             1       2      3     4    5    6    7
    violations  21,536   3,148  2,291   74   11    7    6

The first three passes took 35, 55 and about 40 minutes on eight threads at
up to 24 GB, and the passes over the remaining stubborn tiles about 15 minutes
each.

Routed ECO
----------

The ECO stage (``flow/nlc_slice/eco.tcl``) extracts the routed wires and reads
them at each corner::

    routed: setup -25.1 ps, hold -9.4 ps

It resized 10 cells, added 103 hold buffers and took the wires off the 615
nets that they touch, which detailed routing then routes again. The
incremental detailed route walks the whole slice again (about 3 minutes for
each tenth on eight threads).

The incremental route reported 1,002,759 violations at 30 % of its first pass
and was stopped (``build/nlc_slice/runs/eco-run7-stopped.log``). Taking the
wires off the touched nets in a session that has no global routes of the
other nets appears to make the router rebuild far more than those nets; that
is not yet understood. The ECO stage's repair is therefore off, and the final
database is the detailed route's, with its -25.1 ps setup and -9.4 ps hold at
FF.

Fill, GDS and views
-------------------

Fill stopped first with ``DPL-0050 No fillers found for SLVTN``, since repair
had placed SLVT cells; the final stage now fills with SLVT fillers too. The GDS
has no orphan cells, and the table macro is left empty because the kit gives
it no layout. The first timing views were written from the extraction without
reading it back, so the timer used ideal wires: ``corr_data[0]`` came out at
334 ps from the clock at SS against 629 ps in the global-route view, and the
top read -300.9 ps setup and -346.0 ps hold against them. With the SPEF read
back in each corner's session the arc is 635 ps.
