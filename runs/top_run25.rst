Top run 25: routed ECO with full routes, swaps, sign-off
========================================================

Top run 25 starts from top run 24's detailed route (``runs/top_run24.rst``,
+8.3 ps setup, no marker), whose build folder was kept. Its routed ECO ran on
slice run 11's final views (the copies in ``build/nlc/slice``), beside slice
run 12's ECO, with make told to take those copies as they were (``make -o``)
so that it would not start the slice's ECO a second time; its sign-off read
the slice's final views, abstract and GDS of slice runs 12 and 13. The
top's ECO therefore repaired against views that differ from the signed
ones by about 2 ps of insertion delay (368.2 ps at SS in slice run 12
against 370.5 ps), and a plain ``make`` now runs the top's ECO again on the
new views.

``eco_clock`` (c0ed7cb)
-----------------------

The stage now routes the whole top again after its edits
(``flow/common/eco_full.tcl``), with the timing-driven global route of
c0ed7cb, in place of the held rounds that left 25, 12, 11 and 15 markers in
top run 24.

=============================== ==========================================
Step                            Result
=============================== ==========================================
Routed start                    setup +66.9 ps, hold -22.2 ps (slice run 11 views); abstract covered
Edits                           16 leaf buffers for slow clock pins, 73 port delay buffers, no port move
Global route                    timing-driven, 1,472 clock nets, no overflow
Detailed route                  0 violations after 4 passes, 44 minutes on five threads, peak 12.4 GB
Extracted result                setup +73.6 ps, hold -72.1 ps (``g_strip[1].u_strip/valid_t0``)
Stage time                      3,005 s
=============================== ==========================================

``eco`` (c0ed7cb)
-----------------

=============================== ==========================================
Step                            Result
=============================== ==========================================
Routed start                    setup +97.8 ps, hold -72.1 ps
repair_design                   21 slew nets, 8 buffers
repair_timing -hold, margin 8   878 endpoints, 871 hold buffers (HB cells freed)
Nets changed                    880 (39,952 signal nets routed)
Detailed route                  0 violations after 4 passes, 43 minutes on five threads
Extracted result                setup +4.1 ps (``soft_in_valid`` into ``g_strip[2].u_strip/u_gate_t0``), hold -7.2 ps at FF
Stage time                      2,907 s
=============================== ==========================================

The final stage (fill, 81 s) of this database went to sign-off as top run
25 below; the swap stage and the rebuilt final database came after it.

Sign-off of the ECO database
----------------------------

``signoff run signoff/nlc.toml -j 7``, out ``build/signoff/nlc_run25``, on
the GDS merged with slice run 12's:

- rtl, lvs and clocks: nothing fails under their pending rows any more, so
  the rows ``nlc:rtl``, ``nlc:lvs`` and ``nlc:clocks`` are removed. Port skew
  and clock-pin slew pass at the top for the first time; lvs passes on the
  GDS with the renamed slice vias and no supply in the old margins.
- slack: setup -2.1 ps at SS (1 of 22,703 endpoints, ``soft_in_valid`` into
  ``g_strip[2].u_strip/u_gate_t0/u_icg/ENA``); hold in ``func`` -6.5 ps at SS
  (21 endpoints, ``u_slice_0/corr_data[26]`` into a strip register) and
  -7.2 ps at FF (1); hold in ``shift`` -108.1 ps at SS, -79.7 ps at TT and
  -64.0 ps at FF, worst ``sym_rst_n`` into
  ``u_reset/u_sym_sync/first_stage`` (23 endpoints at SS).
- electrical: 18 pins over the 320 ps slew limit at SS, worst
  ``g_strip[0].u_bus/_433_/Y`` at 362 ps (75 in top run 20).
- macros: the abstract in the database differs from the handed-off one in 10
  places (obstructions on LVTN, LVTP, SLVTN, SLVTP, M1 and five more): the
  database still holds the slice's early abstract, on which the top was
  placed and routed.
- ir: VSS 1.83 % against 1.8 % at ``u_slice_5`` (509.22, 210.56 um), as in
  top run 20; the grid has not changed.

Top runs 26 and 27: swaps, final database, sign-off
---------------------------------------------------

``eco_swap`` (33ed788) on the ECO database, with the swap code of e715854:
2,419 hold swaps and 1 setup swap in four rounds, setup +22.2 ps and hold
-4.6 ps on the extraction with slice run 11's views (624 s). The final stage
then read its DEF back with the slice's abstract (``flow/nlc/final_db.tcl``),
and the GDS merged slice run 13's. Sign-off of that database (top run 26,
out ``build/signoff/nlc_run26``) still found 2 differences in ``macros``:
the obstructions on RVTN and RVTP, which slice run 13's swapped cells add to
its abstract, since the copy that the final stage read was slice run 11's.
That run was stopped in its drc.

Top run 27 (``make -o build/nlc/eco/eco.odb build/nlc/final/nlc.gds``,
which copied slice run 13's views and ran the swap stage of d3e0b1f again on
them, then the final stage and the GDS): 2,419 hold swaps and 1 setup swap,
setup +22.2 ps and hold -6.3 ps on the extraction. The ECO's own routing is
top run 25's, repaired against slice run 11's views.

Sign-off of top run 27 (``signoff run signoff/nlc.toml -j 12``, out
``build/signoff/nlc_run27``, 50 minutes, drc most of it)::

    SIGNOFF FAIL nlc (not signed off): 24 passed; failed: record;
    open: ir, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

- Passed for the first time at the top: macros (the database now holds the
  final abstract), lvs, rtl and clocks (port skew and clock-pin slew), with
  routing, parasitics, equiv, gatesim, power, mutants and the rest.
- slack: setup met at every corner (+16.1 ps); hold in ``func`` -6.3 ps at
  SS on 1 of 22,648 endpoints (``u_slice_0/corr_data[37]`` into
  ``g_strip[0].u_strip/corr_out_data[37]``); hold in ``shift`` -109.9 ps at
  SS (3 endpoints), -81.5 at TT and -65.2 at FF, ``sym_rst_n`` into
  ``u_reset/u_sym_sync/first_stage``. The constraints' own mode sets a
  false path for hold from ``sym_rst_n``, as ``func`` does, so the flow
  never repaired a path that ``shift`` times.
- electrical: 18 pins over the 320 ps slew limit at SS, worst
  ``g_strip[0].u_bus/_433_/Y`` at 362 ps.
- ir: VSS 1.83 % against 1.8 % at ``u_slice_5``.
- drc (570 of 2,850 windows): 9,190 markers of ``M4.W.3`` (a vertical M4
  width of an even multiple of the minimum), all over the slices' macro
  columns (3.4 to 8.8 um and 72.8 to 77.1 um from each slice's west edge).
  One at (204.02, 77.02) um is the M4 pad of the slice's own
  ``VIA45_1_2_58_58`` (0.12 x 0.096 um, four minimum widths tall), a via of
  the slice's grid over a table macro, and the slice's GDS holds the same
  shape. The slice's own drc found no ``M4.W.3`` in its 58 windows, which
  likely left the macro columns out (not checked). The M4 markers of top run
  20 in the strip are gone.
- levels: slice run 13 is OPEN.
- record: the core area read 38,319 um2 against the recorded 275,252: read
  back from its DEF, the database's core became the rows' box, which is the
  strip only. The final stage now carries the core outline over
  (``flow/nlc/final.tcl``, ``flow/nlc/final_db.tcl``); setup and hold moved
  from the figures recorded on top run 20.

Top run 28: the mended final stage (1d8f772) on top run 27's swap database,
its GDS the same as run 27's but for the time stamps, then
``signoff run signoff/nlc.toml --only
size,design,structure,placement,macros,routing,parasitics,slack,electrical,clocks,ir,levels,record
--record`` (out ``build/signoff/nlc_run28``, 30 minutes): SIGNOFF PARTIAL,
8 passed; core area 275,252 um2; slack, electrical, ir and levels as in run
27; the 8 figures written to ``runs/signoff.csv`` (setup +16.1 ps, hold
-109.9 ps, the ``shift`` miss above). drc, lvs and the netlist checks were
not run again, since the GDS and the netlist are run 27's.
