Top run 19: a trial of the new floorplan on interim slice views
===============================================================

Top run 19 took the top level, at commit fe4b1fc's top flow, through its
floorplan, clock tree and global route while the slice of slice run 8 was
still in detailed routing. It tests the top's changes made for its next run
(78d88bf): the 51.84 um strip under the resized slices (81.0 x 318.6 um), no
strip row under the slices, and a repeater on each slice clock branch segment
over 100 um. It is not a hand-off run: its slice views are interim.

The slice's views came from slice run 8's global-route database, written by a
scratch copy of ``flow/nlc_slice/views.tcl`` that reads ``grt/grt.odb`` and
times its wires from placement estimates in place of an extraction, one
corner a session. Their insertion delays are 416.9 ps at SS, 331.4 at TT and
281.7 at FF. The run used three threads in a scratch worktree, not the
pinned five.

Figures
-------

=========== ======= ========= ========= ======== ======= ======
Stage       WNS ps  TNS ps    Hold ps   Overflow Cells   Util %
=========== ======= ========= ========= ======== ======= ======
floorplan   +380.0  0.0       -14.5     -        23,598  76.4
dpl         +12.6   0.0       11.2      -        27,302  76.8
cts         -66.4   -355.5    -124.3    -        29,570  76.9
cts_repair  +2.4    0.0       9.6 (FF)  -        40,859  77.4
grt         +3.4    0.0       2.4 (FF)  0        42,053  77.4
=========== ======= ========= ========= ======== ======= ======

Utilization counts the slices as macros. The strip has 191 rows. The tree
put the top's registers 441.2 ps behind the slices' clock pins at SS, with 17
delay buffers, and the slices' clock pins within 2.4 ps of each other.

The global route used 6.0 % of the top's resources (M2 8.2 %, M3 7.1 %, M4
8.1 %, M5 3.6 %, M6 6.7 %, M7 none), 538 mm of wire, with no overflow, against
a 15 um strip in top run 18 whose detailed route took ten passes.

Hold into the slices
--------------------

``cts_repair`` added 11,289 hold buffers (about 7,200 in top run 18). The
classes of ``scripts/top_boundary.tcl`` on the tree's database, with placement
estimates, show where they go::

    stage cts corner FF min parasitics placement
    into_slices                  worst    -77.7  negative  2472  total   -88741.9  endpoints  2624
    out_of_slices_to_registers   worst     41.0  negative     0  total        0.0  endpoints  1552
    all                          worst    -89.2  negative  6289  total  -161140.3  endpoints 33726

Nearly every input of the slices misses hold at FF before repair. The
slices' views ask for hold at their inputs against their own insertion delay,
and the top's tree is balanced to the SS figure; whether the misses come from
the clock arrivals at FF or from short data paths has not been traced. The
interim views time the slice's clock wires from placement estimates, so the
next top run, on the slice's final views, is to read this class again.

The first path of that class shows the slice's clock pin as the weak point::

     2   67.1   11.5   39.3  158.4 ^ slice_clock_3_6/Y (BUFx12_ASAP7_75t_L)
               289.9   95.9  254.3 ^ u_slice_6/sym_clk (nlc_slice)
                      191.4  453.7   library hold time
                             -77.7   slack (VIOLATED)

The tree's last level sits at the branch's height, 12 um above the core's
south edge, and each of its buffers drives two slice pins at the top of the
strip: 67 fF, 96 ps of wire and 290 ps of slew at FF. ``flow/nlc/cts.tcl`` now
gives each slice pin a BUFx12 of its own, 4 um below it. The trial was taken
again from its tree with that change:

============================== ================ ================
Tree, FF, placement estimates  last level       driver a pin
============================== ================ ================
slew at the slice pins         290 ps           23 ps
into_slices worst hold         -77.7 ps         -49.8 ps
into_slices total              -88,741.9 ps     -24,631.9 ps
into_slices endpoints missing  2,472            1,897
hold buffers (cts_repair)      11,289           9,112
cts_repair setup / hold        +2.4 / +9.6 ps   +2.8 / +9.8 ps
grt setup / hold, overflow     +3.4 / +2.4, 0   +5.5 / +4.1, 0
cells after grt                42,053           39,509
============================== ================ ================

What is left comes from the corners. The top's registers trail the slice pins
by 431 ps at SS, matching the slices' 417 ps insertion delay, but by only
about 124 ps at FF, where the slices' insertion is 282 ps. The trailing delay
is a chain of BUFx2 cells (21 ps a cell at SS, 9.4 at FF), which slows more
from FF to SS than the slices' own tree of large buffers on long wires does.
Balancing at FF in place of SS would move the misses to setup on the paths
into the slices (262 ps of setup slack at SS) and to hold on the paths out of
them (+19 ps at FF); this is left for the next top run to decide on the final
views.
