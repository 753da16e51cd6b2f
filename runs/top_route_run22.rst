Top run 22: the end hops' fix, the whole-die early abstract
===========================================================

Run 22 of the top flow starts from synthesis of the RTL with 5fc50b5 (the end
bus hops drop their unread ``request_out_valid`` flops) and places and routes
on the slice's early views of slice run 9 with the abstract whose
obstructions cover the whole die (16764c7). Stages up to global routing ran
on three pinned threads, the detailed route on six (``flow/top.mk``). Run 21,
the same flow on the old RTL, was stopped in its detailed route.

Figures
-------

=========== ======= ======== ========= ======== ======= ======
Stage       WNS ps  TNS ps   Hold ps   Overflow Cells   Util %
=========== ======= ======== ========= ======== ======= ======
floorplan   +376.4  0.0      -14.5     -        23,595  76.4
dpl         +0.6    0.0      +11.7     -        27,246  76.8
cts         -60.2   -278.9   -104.6    -        29,542  76.9
cts_repair  +7.2    0.0      +9.3      -        36,801  77.2
grt         +8.2    0.0      +4.8      0        37,097  77.2
drt         +8.3    0.0      -48.0     0 (DRC)  37,097  77.2
=========== ======= ======== ========= ======== ======= ======

The detailed route cleared every marker in 7 passes (13,058, 1,611, 1,242,
37, 6, 6, 0) in 1.87 hours on six threads. The registers trail the slice
clock pins by 442.5 ps at SS behind 16 delay buffers, and the slice pins lie
within 1.7 ps. Hold at ``drt`` comes from the global router's estimates.

The grid of this run puts no M1 to M6 supply shape inside a slice's
outline, which top run 20's did in the early abstract's margins (read from
``pdn.odb``).
