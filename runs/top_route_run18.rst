Top run 18: balanced slice clock, routing and hand-off
=====================================================

Run 18 of the top flow (RTL of 9cade25, five threads) placed the top on slice
run 7's placed views and built its tree on slice run 7's global-routed views,
then routed it. Run 17 is its placement (-0.4 ps on ``sym_clk``, +899.9 ps on
``cfg_clk``, 85.4 % with the slices).

Clock tree
----------

Top run 15 clocked the slices through one buffered net from the clock pin, and
their pins spread from 79 ps (``u_slice_4``) to 386 ps (``u_slice_0``), which
cost scan_in setup at slices 3 and 4. ``flow/nlc/cts.tcl`` now feeds the eight
slice pins from a binary tree of three levels of BUFx12 in the strip, each at
the mean position of the pins that it feeds::

    u_slice_0 clock pin at 303.2 ps
    ...
    u_slice_7 clock pin at 301.2 ps
    slice clock pins spread over 1.9 ps

The top's registers are then delayed at their tree's root until they trail the
slice pins by the slices' own insertion delay, 355.6 ps at SS in slice run 7's
view (``insertion_SS.txt`` beside the view), instead of the 530 ps fitted by
hand in run 12. Eleven BUFx2 gave a lead of 356.5 ps.

The flow's mode timed ``scan_en`` at 1.0 ns from the top's pin into each
slice's ``scan_en``, whose view asks for 445 ps of setup (the slice's own
enable tree), and those paths missed by 272 ps at ``cts``. Both sign-off modes
hold ``scan_en`` by case analysis, so after the tree the flow's mode gives it
the 10 ns shift cycle as an input delay of -9 ns
(``flow/nlc/tree_constraints.tcl``). Its hold stays timed.

============ ======= ======= ========= ======== ======= ======
Stage        WNS ps  TNS ps  Hold ps   Overflow Cells   cfg ps
============ ======= ======= ========= ======== ======= ======
cts          -40.7   -103.7  -129.2    -        29,275  810.1
cts_repair   2.0     0.0     9.5 (FF)  -        36,479  803.4
grt          10.3    0.0     4.2 (FF)  0        39,769  762.5
============ ======= ======= ========= ======== ======= ======

``cts_repair`` added 7,206 hold buffers and ``grt`` five more. Global route,
with 8 % of each layer held back, used M2 10.8 %, M4 14.3 % and M6 16.0 %,
with no overflow.

Detailed route
--------------

Pin access took 6 minutes (13 in run 16). The first pass ended with 21,294
violations, most of them on M2 in the strip (2,795 shorts, 3,228 end-of-line
keep-out and 3,197 rechecks on M2), and the passes after it cleared them down
to a few stubborn ones::

    pass            1      2      3     4     5    6    7    8
    violations 21,294  4,314  3,555   299   109   40   19   19
    minutes        43     40     28    15     5    3    5    2

The strip holds the top's 40,700 cells and 7,211 hold buffers in 15.1 um
under eight slices that block M1 to M6, so every horizontal route runs there.
Global route saw no overflow with 8 % of each layer held back, but the
detailed router needed many passes on M2. The strip gets about 54 um once the
slice's outline is resized to 53 % at its present width (README, RTL freeze).

The last passes ran over stubborn tiles (3 violations after the ninth, none
after the tenth). The whole detailed route took 3.05 hours on five threads.
On global-route parasitics and the slice's global-route views it reads +32.5
ps setup and -25.5 ps hold on ``sym_clk`` (both corners in one session).

Routed timing
-------------

The ECO stage extracts the routed wires and times the top against the slices'
routed views, SS and FF in one session::

    routed: setup -17.2 ps, hold -31.9 ps

Two faults were found on the way. The slices' first routed views had been
written on ideal wires and read -300.9 ps setup and -346.0 ps hold. Then the
nets that share a name with an instance (the slice clock branch among them)
were left out of the SPEF annotation, which read -145.1 ps and -153.5 ps with
``u_slice_4``'s clock pin 195 ps early. Both are fixed. The stage's repair is
off (``runs/slice_route_run7.rst``), so these misses stand.
