Slice run 14 and top runs 29 and 30: second routed repair, via pads, reset hold
===============================================================================

Slice run 14 starts from slice run 13's swapped database (``eco_swap``, kept
in the build folder) and adds the stages ``eco_again`` and ``eco_again_swap``
(8a4cbea, 63429c0) and the trimmed via pads of the final stage. Top run 29
repeats the top's ECO stages on slice run 13's views with the reset hold
check; top run 30 repeats them on slice run 14's views and goes on to the
final stage, the GDS and sign-off.

Causes read before the runs
---------------------------

- Port hold at FF (``reg_addr[1]`` into ``u_regs/request_addr[1]``, -12.8 ps
  in sign-off on slice run 13). The flow's session with FF alone, on the same
  database and the ECO's SPEF, read -1.5 ps. Sign-off's path in ``func``
  counts the input delay from ``soft_symbol[744]`` at 225.8 ps; the flow's
  session, in its own mode, from ``g_pol[1].u_update/write_word_prev[52]`` at
  237.1 ps. The 11.3 ps between them is the reference register's offset that
  ``port_reference_offset`` measures (11.8 ps on slice run 13).
- Extraction. Sign-off sets a resistance on each cut layer before it
  extracts; the flow did not. ``flow/common/cuts.tcl`` now sets the
  platform's values (setRC.tcl) before each extraction. The SPEF of the
  routed slice came out the same (3.048e7 ohm over 692,067 resistors in the
  flow's SPEF before and after, and in sign-off's SPEF of slice run 13), so
  the extraction rules carry the vias' resistance and the two extractions
  already agreed.
- Port skew (``u_regs/stats_value[14]`` 66.2 ps late at SS). The five late
  port registers hang on ``port_clock_delay_30`` at (54.1, 11.9) um, fed by
  the leaf ``clknet_1_1__leaf_u_regs/request_clk`` from (48.6, 92.1) um. Its
  route in slice run 13 runs from the driver west to x = 15.9 um, back east on
  M6 at y = 63.6 um to x = 60.7 um and down to the buffer: about 250 um of
  wire for a net whose pins span 116 um, 98 ps from the leaf to the
  registers at FF. The global route of the ECO's full route had no overflow
  at its end, after 12 extra iterations; only one other clock net in the
  slice runs over twice its pins' span
  (``clknet_3_3_0_g_lane[0].u_triplet/clk_s2``, 199.5 um for 87.4 um).
- The M4.W.3 markers of top run 27. pdngen's via between a macro's M4 supply
  pin (0.096 um tall) and an M5 strap of the macro grid,
  ``VIA45_1_2_58_58``, has an M4 pad of the pin's height; the deck bars an
  M4 shape whose vertical width is an even multiple of 24 nm, and the
  macro's GDS is empty, so each pad stands alone. It is the only via of the
  slice with such a pad (4,448 uses). The final stage now replaces it by a
  via whose pad is 0.072 um tall, with its lower edge kept; ``dbBox_destroy``
  on a via's box does nothing, so the stage makes a new via and replaces each
  use. The procedure stops on a via name that the database lacks and on a via
  with other than one M4 box (both seen to fail, on slice run 13's final
  database).
- Reset hold in ``shift`` at the top (-109.9 ps in top run 27). The flow's
  mode sets ``set_false_path -hold`` from ``sym_rst_n`` and ``cfg_rst_n``.
  ``flow/nlc/reset_hold.tcl`` takes those exceptions off in the top's
  ``eco`` and ``eco_swap`` stages and stops if no hold path from a reset is
  then timed: on top run 27's database it reads -113.2 ps from ``sym_rst_n``;
  with the line that takes the exception off removed, it stops with "no hold
  path from sym_rst_n".

Slice run 14: ``eco_again`` (8a4cbea)
-------------------------------------

The stage's own log was overwritten when make restarted the stage after
63429c0 changed ``flow/common/eco_swap.tcl``, which ``eco_again`` sources but
whose changed procedures it does not call; the run was stopped within a
minute and the stage's database restored from its own ``full_route.odb``.
The figures below come from the earlier log's lines, read before, and the
stage's figures file.

================================= ===========================================
Step                              Result
================================= ===========================================
Extracted start (eco_swap)        setup +5.3 ps, hold -6.9 ps (flow, three corners)
Clock-leaf splits                 5 buffers, 26 clock pins (58 ps at TT for every pin, 50 ps for pins off port paths)
Port registers                    no move: the five late ones stay 68.8 ps from the mean, behind their clock gate
repair_design                     13 slew nets, 9 buffers; 5 slew buffers on routed loads
repair_timing -setup, margin 10   16 endpoints, 41 resized (39 of them Vt)
repair_timing -hold, margin 10    21 endpoints, 23 hold buffers
Port hold buffers                 none (no endpoint from a port under 26.8 ps)
Nets changed                      153 (76,546 signal nets routed)
Global route                      timing-driven, no overflow after 12 extra iterations
Detailed route                    0 violations after 17 passes, 1 h 41 min on ten threads, peak 32.7 GB
Extracted result                  setup -41.9 ps (TNS -307.7 ps), hold -12.4 ps
Stage time                        6,771 s
================================= ===========================================

The worst setup path after the route starts at a flop that the split moved
onto ``eco_clock_020991`` (48.4 ps at SS from its former leaf) and ends on
``g_lane[0].u_triplet/sum_s2[26]`` through ten XOR and XNOR cells and a 92 um
wire (97 ps) from the last XNOR to the flop.

Slice run 14: ``eco_again_swap`` (63429c0)
------------------------------------------

With XOR, XNOR and adder cells now swapped between LVT and SLVT (RVT stays
barred for them) and up to eight rounds: 401 hold swaps and 57 setup swaps;
setup -41.9 to +1.4 ps, hold -12.4 to -8.9 ps. Four rounds had stopped at
-5.8 ps, the earlier rule at -24.3 ps. The hold that is left is on scan
inputs fed straight from another flop, whose capture flops hang on the split
leaf ``eco_clock_120989`` (47.6 ps at FF); the launching flops are RVT.

Final stage: 4,448 macro-grid vias given 0.072 um pads. Views: insertion
367.4 ps at SS, 282.0 ps at TT, 232.6 ps at FF (368.2, 282.4 and 232.8 in
slice run 13).

Sign-off of slice run 14 (``signoff run signoff/nlc_slice.toml -j 8``, out
``build/signoff/nlc_slice_run14``, 16 minutes)::

    SIGNOFF OPEN nlc_slice (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

================= ======================================= =========================================
Item              Slice run 13                            Slice run 14
================= ======================================= =========================================
Setup             met                                     met
Hold at FF        -12.8 ps, 7 endpoints (input port)      -8.9 ps, 5 endpoints (scan inputs)
Port skew at SS   66.2 ps, 5 of 518 over 50               54.4 ps, 1 of 518 (``corr_data[28]``)
Clock-pin slew    84.0 ps at TT, 13 pins                  passes
Slew at SS        34 pins, worst 487 ps                   36 pins, worst 395 ps
IR drop           0.56 %                                  0.58 % (VDD), 0.56 % (VSS)
drc, lvs, routing pass                                    pass
================= ======================================= =========================================

The remaining slews sit on high-fanout nets (``place11606``, a BUFx5 into
35 loads over 46 um; ``wire20994``, a BUFx12 that the hold swaps made RVT,
into 40 loads) and on long single wires such as the 92 um net into
``sum_s2[26]``. The swaps do not check slew, which is listed as a weakness.
The scan shift of the final netlist passes on all 8 chains
(``make checks-scan-slice CHECKS_STAGE=final``).

What this run decided: a second full route again moved setup by about 50 ps
from what its repair saw, so each full route leaves a few new misses; leaf
splits mend clock-pin slew but delay their flops by up to 48 ps, which the
repair in the same session cannot time. The slice's remaining misses
(5 hold endpoints, 1 port register, 36 slew pins) need buffers and a route
that keeps the other wires.

Top run 29: ECO stages on slice run 13's views (8a4cbea)
--------------------------------------------------------

``eco_clock`` repeated top run 25 exactly (16 leaf buffers, 73 port delay
buffers, setup +73.6 ps, hold -72.1 ps, 0 violations). ``eco`` timed the
reset paths (``sym_rst_n`` -93.3 ps), placed 832 hold buffers, and the full
route gave setup +14.2 ps and hold -9.2 ps; ``eco_swap`` (2,439 hold swaps)
left hold +0.5 ps. Not signed off: its views were replaced by slice run 14's.

Top run 30: ECO stages, final stage and GDS on slice run 14's views (63429c0)
-----------------------------------------------------------------------------

================= ===============================================
Stage             Result (flow, three corners)
================= ===============================================
eco_clock         setup +73.6 ps, hold -72.1 ps, 0 violations (3,075 s)
eco               828 hold endpoints, 823 hold buffers; ``sym_rst_n`` -93.3 ps before; setup +8.0 ps, hold -4.2 ps, 0 violations (2,577 s)
eco_swap          2,449 hold swaps; setup +8.0 ps, hold +0.7 ps; ``sym_rst_n`` +43.7 ps
final             setup +8.0 ps, hold +0.7 ps
================= ===============================================

Sign-off of top run 30 (``signoff run signoff/nlc.toml -j 12``, out
``build/signoff/nlc_run30``, 51 minutes)::

    SIGNOFF FAIL nlc (not signed off): 24 passed; failed: drc, record;
    open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

- drc: no judged marker in 570 of 2,850 windows; the 9,190 ``M4.W.3``
  markers of top run 27 are gone with the trimmed pads. It failed only
  because the pending row ``nlc:drc`` had nothing left under it; the row is
  removed.
- record: hold (+0.7 ps) lies above the recorded -109.9 ps; not recorded
  again at this commit.
- slack: hold met at every corner in both modes (the resets' ``shift``
  paths among them); setup -2.6 ps at SS in ``func`` on 1 of 22,703
  endpoints, ``soft_in_valid`` into the enable of
  ``g_strip[2].u_strip/u_gate_t0``.
- electrical: 22 pins over 320 ps at SS, worst 345 ps.
- ir: VSS 1.83 % at ``u_slice_5``, as in top runs 20 and 27.

Flat timing of slice run 14 and top run 30 (``make checks-flat
CHECKS_STAGE=final``): setup +1.4 ps at SS in ``func``; hold -8.9 ps at FF in
both modes, the slice's own scan-input misses in every copy (total -299.3
ps). ``make checks-targets CHECKS_STAGE=final``: 643,570 cells over all
levels, above the window's 633,600; the other targets pass.
