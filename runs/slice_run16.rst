Slice run 16 and top run 35: scan chains ordered by clock leaf
===============================================================

Both levels are rebuilt from an empty build folder on a new machine, from
commit 2401b0a's flow (a172ea5 for the top, whose tree stage needed the
deeper clock trace). The slice's stages through global route were first
rebuilt unchanged from the flow of dd9e64c, and repeated slice run 9's figures
to the last digit (tree: setup -316.9 ps, hold -408.1 ps, 9,107.3 um2; global
route: +2.9 ps, +3.7 ps at FF, 9,623.8 um2, no overflow). Those databases
were the baseline for the causes below and were then replaced.

Causes
------

The cells over all levels were 1.6 % over the plan's window after slice run 15
and top run 34, and most of the excess was hold buffers. On the rebuilt slice,
the repair after the tree inserted 5,926 hold buffers. Traced to their loads,
4,471 of them ended on scan inputs (SI), 440 on data inputs and the rest on
port buffers and logic.

The chains were stitched by location before the tree. A probe at FF on the
tree's database, one corner loaded, read the hold slack of every scan hop:

==================== ====== ============================ ============
Hop                  Count  Under 10 ps of hold slack    Median slack
==================== ====== ============================ ============
Within one leaf net  1,891  0                            20.5 ps
Between leaf nets    4,254  2,010                        11.0 ps
==================== ====== ============================ ============

A hop between leaves fails where the capturing leaf is clocked later than the
launching one: 447 of the 483 hops clocked 5 to 15 ps later failed, and every
hop from 15 ps on. The chains
are now ordered again once the tree is built (``scan_order_by_leaf`` in
``flow/common/scan.tcl``). Each chain keeps its flops and both end flops, the
registers on its port paths, and moves from leaf to leaf, taking among the
leaves within 10 um of the nearest one the latest that is clocked no more than
2 ps after the current flop. On the same tree, with no reach the chains had
342 late hops and 18.4 mm of wire from flop to flop, with 10 um 98 and 20.5
mm, and with 25 um 56 and 24.8 mm (11.7 mm before).

The top's register tree is made to trail the slices' clock pins by the slices'
insertion delay from their early views. Those views estimated the clock wires
with the platform's clock-wire resistance (51 ohm/um), where every stage of
the flow uses M5's (19 ohm/um), and gave 417.3 ps at SS on slice run 9's
global route against 373.4 ps in the routed slice's final views. With the
stages' estimate (``flow/nlc_slice/views.tcl``), the same global route gives
360.0 ps.

Results
-------

Slice, slice run 9 rebuilt against slice run 16:

=========================== ============ ============
Figure                      Slice run 9  Slice run 16
=========================== ============ ============
Scan hops between leaves    4,254        1,029
Scan wire, flop to flop     11.7 mm      20.8 mm
Hold buffers after the tree 5,926        2,240
Cells after the tree repair 74,497       71,274
Cells after global route    75,124       72,196
Cell area after global route 9,623.8 um2 9,417.8 um2
Utilization                 52.7 %       51.9 %
Global route overflow       0            0
Setup, global route (SS)    +2.9 ps      +1.0 ps
Hold, global route (FF)     +3.7 ps      +5.0 ps
=========================== ============ ============

Of the 2,240 hold buffers left, 596 end on scan inputs. By the first buffer's
driver, 630 of the 1,284 buffer chains start at an input port or its buffer:
the ports' minimum input delay of 0 ps at the registers' mean arrival leaves
hold to the slice.

Early views of slice run 16: insertion 360.0 ps at SS, 274.4 ps at TT and
224.7 ps at FF.

Top, top run 20 (the last run whose record gives these figures) against top run
35:

=========================== ============ ============
Figure                      Top run 20   Top run 35
=========================== ============ ============
Slice insertion (early, SS) 417.3 ps     360.0 ps
Register lead at the tree   427.3 ps     386.3 ps
Tree delay buffers          15           13
Scan late hops (sym_clk)    not counted  72
Hold buffers after the tree 7,644        4,449
Cells after global route    37,592       34,614
Setup, global route (SS)    +1.8 ps      +28.4 ps
Hold, global route (FF)     +5.0 ps      +4.6 ps
=========================== ============ ============

The register lead overshoots its target by one delay buffer (26.3 ps), as the
tree stage adds BUFx2 cells until the lead reaches the slices' insertion
delay. Of the 4,449 hold buffers, about 3,750 lie before the input ports'
buffers (about three a port), 529 before flop data inputs and 146 before scan
inputs. A probe of the tree's database at FF, one corner loaded, shows why
the input ports need them. The minimum input delay of 0 ps counts from the
clock pin of a reference register (``at_mean_arrival``), and the 5 % derate
applies to each side's whole clock path with no credit for the common part,
so ``soft_in_data[100]`` is launched at 392.3 ps (the reference register
``g_strip[0].u_strip/decision_t1[11]``, early) and captured at 452.9 ps
(``g_strip[0].u_strip/soft_t0[100]``, late, behind another clock gate),
60.6 ps apart before the 8 ps of uncertainty. The slice's input ports are
timed the same way.

Detailed routing
----------------

Both levels route with no violation. The slice took 18 passes and 6,046 s on
twelve threads (slice run 9: 17 passes, 1.59 hours on another machine), with
620.7 mm of wire; the top 7 passes and 2,577 s on six threads, with 397.3 mm::

    slice  37,885  11,972  11,338  1,246  347  177  101  57  47  47  47  5  5  1  1  1  1  0
    top    11,056   1,170     686     18    3    3    0

``doc/pictures/nlc_slice_run16_routed.png`` shows the slice's detailed route
(``scripts/routed_picture.tcl`` at 0.1 um a pixel, reduced with ImageMagick),
the supply grid left out. As in slice run 15, the placer left the rows at the
top partly empty.

Timed on the global router's estimate of the routed databases, the slice has
+1.0 ps of setup and +3.8 ps of hold at FF, the top +28.3 ps and -15.8 ps;
the routed ECO stages time the extracted wires.

Routed ECO
----------

The slice's ``eco_clock`` stage added 13 leaf buffers for slow clock pins and
moved one port register, and its held routes of the changed nets ended, as
in slice run 11, with markers that the ``eco`` stage's full route replaces
(9 router violations and 70 check markers after four rounds, 5,340 s). It
read setup -20.4 ps and hold -14.4 ps on the routed wires. The ``eco`` stage
then repaired 7 slew nets (6 buffers, and a slew buffer on 14 routed loads),
22 setup endpoints (25 resized cells, one buffer) and 85 hold endpoints at a
10 ps margin with 94 hold buffers (506 in slice run 12), 165 nets changed,
and began its full route of 73,163 signal nets on ten threads. When this
record was written, after about 95 minutes, that route stood at 45
violations after 13 passes::

    37,839  12,123  11,622  1,684  518  183  99  58  53  52  46  45  45

It was not finished, and the stages after it (``eco_swap``, ``eco_again``,
``eco_again_swap``, ``eco_patch``, ``eco_patch_swap``, final, GDS, views),
the top's ECO stages and both sign-off runs have not been run. With the build
folder kept, ``make signoff`` resumes at ``eco``, since every earlier stage's
inputs are unchanged.

Scan
----

``make checks-scan-slice CHECKS_STAGE=eco_clock``: all 8 chains of the
slice's netlist after ``eco_clock`` shift with the chain list of the tree
stage (769 and 770 flops, alternately inverting). The netlists before
``eco_clock`` cannot be read by Icarus, whose nets and scan-out buffers share
names. For the top, a copy of top run 35's detailed route was written with
those nets renamed (``rename_clashing_nets``, 12 nets) and given to
``scripts/checks/scan_shift.py`` with the slice's netlist after
``eco_clock``: all 76 chains shift (24 minutes; the longest of the top's own
chains holds 886 flops). ``make checks-scan-top`` itself waits for the top's
ECO stages.

Kit update trials
-----------------

The kit update's stages were tried on the routed databases before their ECO,
as the signed-off ones did not exist yet (``make slice-kit`` and ``make
top-kit`` read the final databases):

=============================== ==================== ====================
Figure                          Slice (detailed route) Top (detailed route)
=============================== ==================== ====================
Banned instances swapped to LVT 44 (BUFx2, SLVT)     0
Setup, updated kit              -33.0 ps             +64.7 ps
Hold, updated kit               -1.4 ps              -44.8 ps
Swaps (hold, setup, slew)       800, 82, 11          2,906, 0, 61
Setup after the swaps           +5.1 ps              +64.7 ps
Hold after the swaps            +10.1 ps             -42.0 ps
Pins left over 310 ps of slew   43                   19
Banned instances left           0                    0
=============================== ==================== ====================

The same database of the slice read setup -20.9 ps and hold +1.2 ps on the
installed kit (``eco_clock``'s first timing), so the update cost it about 12
ps of setup. The top's hold misses are those that its ECO's hold buffers
mend; swaps alone do not. The slice's views at the updated kit gave
insertion delays of 376.7, 288.8 and 238.0 ps at SS, TT and FF, both GDS
files streamed, and ``signoff run signoff/nlc_slice_kit.toml --only timing``
read the derived Liberty and rules as given: hold met, setup -1.5 ps on one
output, with the port-skew, clock-slew and slew misses that the slice's ECO
stages mend.

