Slice run 15 and top run 31: the patch stages and the guided route
==================================================================

Slice run 15 starts from slice run 14's swapped database (``eco_again_swap``,
kept in the build folder) and adds the stages ``eco_patch`` and
``eco_patch_swap`` (663077d). Top run 31 starts from top run 30's swapped
database (``eco_swap``) and adds the top's ``eco_patch`` stage, a swap-only
patch, on slice run 15's views; its final stage, GDS and sign-off follow.

Causes read before the runs
---------------------------

Read on slice run 14's final database with the sign-off SPEF of each corner,
one corner a session (``probe15``, not committed):

- Scan-input hold at FF (-8.9 ps on ``g_lane[1].u_triplet/addr_s3[8]``'s
  SI, four more alike). The launch flop's QN goes straight to the SI pin. The
  capture flops hang on ``eco_clock_120989``, a leaf buffer of the second
  repair, whose input net runs about 90 um on M2 to M6 from its driver: 47.6
  ps from the leaf to the flops at FF against 30.2 ps on the launching side.
  Only a delay before the SI pins mends it.
- Port skew (``corr_data[28]``, 54.4 ps after the mean at SS). The register
  lies at (20.7, 114.2) um, 82 um north of its output-clock leaf
  ``clkbuf_4_2__f_output_clk`` at y = 32 um, whose other nine loads lie
  below y = 33 um; the leaf net carries 106 um of M3 to reach the buffer that
  the second repair put beside the register (``eco_clock_020988``, 73.3 ps
  from the leaf at SS). ``balance_routed_port_registers`` moves no register
  behind a clock gate.
- Slew at SS (36 pins, worst 395 ps). The same pins read 373 ps at FF: the
  slew is the wire's, not the driver's (``place11142/A`` sits on a 194 um
  net into two table macros).
- Top setup (-2.6 ps at SS on ``soft_in_valid``). The path's six LVT cells
  have 50 to 103 ps of hold slack, so a swap to SLVT was open, but the swap
  stage never took the endpoint for an input path: ``endpoint_from_port``
  tested the first point with ``get_cells``, which gives the top instance for
  a port's pin, not nothing, so no port margin was ever applied (slice run
  14's ``eco_again`` also added no port hold buffer for this reason). The
  test now compares the first point's name with the data input ports; on
  top run 30's database it then reads the path as from a port.
- Top slew at SS (22 pins, worst 345 ps). Most are outputs of LVT inverters
  in ``g_strip[0].u_bus`` and ``g_strip[7].u_bus`` that drive a slice's
  input pins along the strip's edge.

A first patch: the held route (not kept)
----------------------------------------

The first ``eco_patch`` made the edits below and routed the changed nets
alone with every other net held (``repair_routed``). With every slow load
buffered, the router kept 76 violations after six passes, 63 of them shorts
of the new nets of the buffers with 12 to 27 loads against the supply and
held nets on M2 and M3, and the session was killed by the kernel at 25 GB
beside a top session. With those buffers left out it ended with 4
violations, and its checks then found 23, 15 and 25 markers on the nets it
had routed in three rounds: each round's new wires met corner-spacing and
end-of-line rules against other held wires, which the router does not apply
to them. This is what slice run 11 showed (``flow/common/eco_full.tcl``); it
was stopped.

A first top patch with slew buffers, routed in the same way, put the
buffers for a slice's input pins at the slice's center (``pin_location``
takes an instance's center), 80 um inside the slice, whence legalization
moved them to the strip's edge; its route kept 26 violations and its check
78 markers. It was stopped too, and the top's patch made swaps only.

Slice run 15: ``eco_patch`` (663077d)
-------------------------------------

The guided route (``flow/common/eco_guided.tcl``) keeps the global route:
an incremental global route gives the changed nets new guides, and every
signal net is then routed again by the detailed router inside its guides,
so that every rule applies between all wires while each net keeps its
course.

================================= ===========================================
Step                              Result
================================= ===========================================
Extracted start (eco_again_swap)  setup +1.4 ps, hold -8.9 ps (flow, three corners)
Late gated port registers         ``corr_data[28]`` to ``clkbuf_4_9__f_output_clk``, 56.6 ps after the mean to about 23.2 ps before it; ``eco_clock_020988`` removed
Hold buffers (under 10 ps)        20 RVT BUFx2 before 16 endpoints (two each on the four SI pins at -8.9 to -8.5 ps, which rose to +14.0 ps, as the flow read them)
Slew buffers (over 290 ps)        22 BUFx4, 1 to 27 loads each
Nets changed                      40; 76,587 signal nets routed inside their guides
Incremental global route          every signal net has guides after it
Detailed route                    0 violations after 17 passes (27,847 after the first), 1 h 45 min on ten threads, peak 35.0 GB
Extracted result                  setup +1.1 ps, hold +5.3 ps
Stage time                        6,655 s
================================= ===========================================

The full routes of slice runs 12 and 14 moved setup by about 50 ps from
what their repairs saw; this one moved it by 0.3 ps.

``eco_patch_swap``: 60 hold swaps and 5 setup swaps with port hold paths
now taken to 15 ps plus the reference register's offset (13.0 ps at FF);
no pin over 310 ps of slew, so no slew swap. Setup +5.0 ps, hold +8.2 ps.
Views: insertion 367.7 ps at SS, 282.2 ps at TT, 232.8 ps at FF.

Sign-off of slice run 15 (``signoff run signoff/nlc_slice.toml -j 6 --record``,
out ``build/signoff/nlc_slice_run15``, 19 minutes)::

    SIGNOFF PASS nlc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

A first whole run on the same database (-j 8, 16 minutes) had ended SIGNOFF
FAIL only because the pending rows of slack, clocks and electrical had
nothing left under them; they were removed and the run repeated.

================= ========================================= =========================================
Item              Slice run 14                              Slice run 15
================= ========================================= =========================================
Setup at SS       +1.35 ps                                  +5.03 ps
Hold at FF        -8.9 ps, 5 endpoints (scan inputs)        +8.18 ps (``corr_data[13]`` into a scan input)
Port skew at SS   54.4 ps, 1 of 518 over 50                 31.3 ps, none over
Clock-pin slew    passes                                    57.4 ps at TT against 60
Slew at SS        36 pins, worst 395 ps                     none over; worst 285.8 ps
IR drop           0.58 % (VDD), 0.56 % (VSS)                0.58 % (VDD), 0.56 % (VSS), against 0.7 %
drc, lvs, routing pass                                      pass (drc on 58 of 288 windows)
Power             147.1 mW                                  147.1 mW
================= ========================================= =========================================

The flow's own reading after ``eco_patch_swap`` (+5.0 ps, +8.2 ps) equals
sign-off's. The scan shift of the final netlist passes on all 8 chains
(``make checks-scan-slice CHECKS_STAGE=final``). The deck's further windows
were drawn with ``--seed 2`` and ``--seed 3`` (``--only drc``):
both pass, with no judged marker
(``build/signoff/nlc_slice_run15_drc2`` and ``_drc3``, 58 windows each).

Top run 31: ``eco_patch`` on slice run 15's views (663077d)
-----------------------------------------------------------

From top run 30's ``eco_swap`` database and its ECO extraction; no wire
changes. Setup +26.1 ps and hold -0.4 ps at the start on slice run 15's
views; 1 setup swap (input ports now at 5 ps plus the reference register's
lag at SS, 9.1 ps); 0 hold swaps; 44 slew swaps (LVT to SLVT) of drivers of
pins over 310 ps, after which 2 pins stay over 310 ps (317.4 and 312.3 ps,
under the limit of 320). The nets of ``test_mode`` and ``scan_en``, which
sign-off's modes hold by case analysis, take no slew swap (the flow read 956
ps at a slice's ``test_mode`` pin, which sign-off does not report). The hold
miss that is left, -0.4 ps at SS, is a slice output (``u_slice_4``'s
``corr_data[37]``, 457.2 ps from its clock pin) into a strip register on a
gated branch; the path holds no top cell to slow down.

Final stage and GDS with slice run 15's views and GDS. Sign-off of top run
31 (``signoff run signoff/nlc.toml -j 10 --record``, out
``build/signoff/nlc_run31``, 64 minutes, drc most of it)::

    SIGNOFF OPEN nlc (not signed off): 27 passed; open: ir, slack;
    not applicable: frozen, antenna, rebuilt, faults, record

================= ========================================= =========================================
Item              Top run 30                                Top run 31
================= ========================================= =========================================
Setup at SS       -2.6 ps (``soft_in_valid``)               +15.5 ps (the same path)
Hold              met at every corner                       -0.4 ps at SS on 3 endpoints (slice outputs); +9.1 ps at TT, +6.3 ps at FF
Slew at SS        22 pins, worst 345 ps                     none over; worst 308.1 ps
Port skew         met                                       31.5 ps
IR drop (VSS)     1.83 %                                    1.83 %
drc               no judged marker (570 of 2,850 windows)   the same
levels            the slice's run OPEN                      passes (slice run 15 PASS)
================= ========================================= =========================================

The hold miss at SS is new with slice run 15's views: the slice outputs'
clock-to-output changed with the patch, and the capture registers sit on
gated strip branches. The project's checks on the final databases: the scan
shift passes on all 76 chains of the top and on the slice's 8
(``make checks-scan-top``, ``make checks-scan-slice``, ``CHECKS_STAGE=final``);
flat timing meets setup (+5.0 ps at SS) and misses hold by 0.1 ps at FF on
``u_slice_7/corr_data[34]`` into ``g_strip[7].u_strip/corr_out_data[34]`` in
both modes; the targets pass but the cell count over all levels (643,898
against at most 633,600).

A probe of the top's supply sources
-----------------------------------

With nine source points on each M9 strap under a bump, in place of five,
sign-off's ir on top run 30 read VSS 1.826 % against 1.8316 %
(``build/signoff/nlc_irprobe``, ``--only ir``). The drop does not come from
the bumps' contact; the source file was left as it was.

What these runs decided: the patch routed inside the first route's guides
keeps slack within a few ps of what its repair saw and leaves no marker, so
the slice's last misses closed in one round; the held route of changed nets
does not converge here; the swap stages' port margins had never applied.
