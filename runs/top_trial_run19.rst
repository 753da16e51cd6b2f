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
