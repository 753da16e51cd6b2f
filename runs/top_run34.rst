Top runs 32 to 34: capture-register swaps and the slices' straps moved
=======================================================================

Top runs 32, 33 and 34 start from top run 31's swapped database (``eco_swap``,
kept in the build folder) on slice run 15's views, and run the top's
``eco_patch`` stage again with two additions (5d0f6b7, then 1c69266 and
a97f470 for the straps), then the final stage, GDS and sign-off. Nothing in
the slice changed.

Causes read before the runs
---------------------------

Top run 31 ended SIGNOFF OPEN on two items.

- Hold at SS, -0.4 ps on three endpoints (and -0.1 ps at FF in flat
  timing on one of them). Read on top run 31's patched database with the
  extraction and one corner a session (``explore``, not committed; at SS it
  reads the same -0.4 ps as sign-off): each path runs from a slice's output
  pin straight into a strip register (``u_slice_4/corr_data[37]`` into
  ``g_strip[4].u_strip/corr_out_data[37]``), so the hold swaps, which slow
  cells on a path's data part, had no cell to take. Two swaps were tried on
  each of the eight worst endpoints, then undone:

  =========================  =========================  ====================
  Swap                       Endpoint hold at SS        Around it
  =========================  =========================  ====================
  capture SDFHx1 L to R      +1.7 to +4.4 ps            setup through the
                                                        register 360 ps or
                                                        more
  capture SDFHx1 L to SL     -3 to -5 ps                -
  leaf BUFx12 L to SL        +5 to +6 ps                the leaf's other
                                                        loads lose as much;
                                                        setup -261 ps on one
                                                        leaf's loads in the
                                                        flow's own mode
  =========================  =========================  ====================

  At FF the capture register in RVT gained 3.7 ps on
  ``g_strip[7].u_strip/corr_out_data[34]``. The register swap changes only
  that register, so it was taken (``flow/common/eco_capture.tcl``).

- VSS drop 1.83 % against 1.8 %, worst at the middle of ``u_slice_5``. Read
  in sign-off's own files (``ir/VSS.current.csv`` of top run 31): sign-off
  feeds each slice at the middle of its M6 supply pins, and 2 mA ran along
  each VSS pin 1.1 um to either side before meeting a via, since the top's
  M7 straps over the slices put a VDD strap on that line and the VSS straps
  1.08 um from it (VDD read 1.51 %). A probe moved every strap over the
  slices 0.54 um west on top run 31's final database and ran sign-off's IR
  script on it (``irx``, not committed): VDD 1.71 %, VSS 1.74 %.

Runs
----

**Top run 32** (5d0f6b7). The patch kept top run 31's swaps (1 setup, 44
slew, 0 hold), added 33 capture-register swaps to RVT (hold under 15 ps at
any corner; worst after them +1.3 ps at SS on
``g_strip[4].u_strip/corr_out_data[37]``) and moved 37 VDD and 37 VSS straps
over each slice 0.54 um west, removing the westmost VSS strap, which would
have left its slice's pins. Sign-off (``build/signoff/nlc_run32``, 69
minutes, recorded): SIGNOFF FAIL. Hold +1.3 ps at SS, +9.5 ps at FF; setup
+15.5 ps; IR 1.744 % (VSS); slack and ir failed only on their pending rows,
which then had nothing under them. Failed on the move:

- lvs and routing: two VSS straps, which reached 0.12 um below their slices,
  shorted ``request_in_wdata[64]`` and ``request_wdata[22]``, strip signals
  that climb on M7 to the slices' pins just below their lower edge;
- drc: 16 M7.AUX.3, 6 M7.W.2 and 12 V7.S.1-2-3 markers at y = 52.8 um, where
  a moved slice strap came to overlap a strip strap that ends at the slice's
  edge: the two made one bent M7 shape 0.88 um wide with V7 cuts too close.

**Top run 33** (1c69266): the move leaves out vias within 0.1 um of a
signal's M7 shape, and each strap runs from its lowest via to its highest
(2 vias left out). Its sign-off was stopped after 5 minutes, since run 32's
drc showed the overlap with the strip's straps, which this run kept.

**Top run 34** (a97f470): the strip's own straps and their vias count as
obstacles too; 39 vias left out, every
strap moved, no signal or fixed supply shape on M7 within 0.1 um of a moved
strap, both grids connected (``check_power_grid``). Sign-off
(``build/signoff/nlc_run34``, 66 minutes, recorded): **SIGNOFF PASS**, 29
checks pass:

- setup +15.5 ps at SS (``soft_in_valid``), +169.4 ps at TT, +244.8 ps at FF;
- hold +1.3 ps at SS (``u_slice_4/corr_data[37]`` into
  ``g_strip[4].u_strip/corr_out_data[37]``), +11.8 ps at TT, +9.5 ps at FF,
  the same in both modes;
- IR 1.74 % on VSS and 1.71 % on VDD (limit 1.8 %), an estimate;
- slew: no pin over 320 ps (worst 308.2 ps at SS); clock-pin slew 56.5 ps;
  port skew 31.5 ps at SS;
- drc with no judged marker in 570 of 2,850 windows, the windows in which top
  run 32's drc found the markers of the first move; lvs and routing with no
  short and no router violation.

Pending rows ``nlc:slack``, ``nlc:ir`` and ``flat_timing`` were removed
before this run; ``cells_all_levels`` stays.

A drc run with ``--seed 2`` (``--only drc``) on top run 34 stopped after 13
minutes when the build disk filled (``No space left on device`` while it
wrote a window's GDS); it was not repeated, so the top's drc covers the
default seed's 570 windows only. Those are the windows of top run 32's drc:
the counts of markers of rules that the move cannot touch (V2.M3.AUX.2 and
V4.M5.AUX.2, not judged) are the same in both runs.

The final netlists of top runs 32 and 34 are the same file (``cmp``), so
the project's checks on top run 32's final database stand for top run 34:
flat timing (``make checks-flat CHECKS_STAGE=final``) setup +5.0 ps at SS
and hold +3.4 ps at FF in func (-0.1 ps in top run 31); the 76 chains shift
(``make checks-scan-top``); the targets pass but the cell count over all
levels, 643,898, which stays in ``signoff/pending``.

Tests
-----

``make straps-test`` (``tests/eco/straps.sh``) runs the move on the routed
top before its patch: 37 VDD and 37 VSS straps move on each slice and one VSS
strap is removed, the clearance check finds the wire under top run 32's
shorted strap, and on a grid whose VSS vias from M7 to M8 over ``u_slice_0``
were removed the move fails on the grid's connectivity (PSM-0069).
