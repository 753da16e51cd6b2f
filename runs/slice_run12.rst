Slice runs 12 and 13: timing-driven full route, threshold-voltage swaps
=======================================================================

The build folder of slice run 11 was kept, so both runs start from its
``eco_clock`` database (setup -9.4 ps, hold -25.4 ps on its extraction; see
``runs/slice_run11.rst``) and redo only the stages after it.

Cause of slice run 11's setup miss
----------------------------------

Slice run 11's ``eco`` stage routed the whole repaired slice again in a
session of its own (``flow/common/eco_full_route.tcl``). That session read
only the database: its log shows ``GRT-0300`` (timing not available, critical
nets at 0 %) and ``Found 0 clock nets``. The global route was therefore not
timing-driven, and the clock nets lost the M4 floor that
``set_routing_layers -clock M4-M6`` gives them. The guides of net
``net9316`` (``place9316/Y`` at (66.9, 16.2) um into
``g_lane[0].u_triplet/sum_s2[29]`` at (66.4, 110.2) um) show it: in the
detailed-route database they run straight up the column on M5; after the
full route they detour to x = 41 um on M2 and M3. That net was the -56.7 ps
endpoint, and the clock leaves on M2 and M3 gave the 79.5 ps clock-pin slew at
TT.

Fix (c0ed7cb): the full-route session reads the slow corner and the SDC before
its global route, as the stages do, and stops if the router prints GRT-0300 or
finds no clock net. Both tests fail on slice run 11's log (GRT-0300 present,
0 clock nets). The same commit sets a setup margin of 10 ps in the slice's
ECO repair, routes the top's ``eco_clock`` whole too (its held rounds did
not converge, ``runs/top_run24.rst``), and runs the slice's ECO on ten
threads beside the top's on five.

Slice run 12: ``eco`` (c0ed7cb)
-------------------------------

================================= ===========================================
Step                              Result
================================= ===========================================
Extracted start (eco_clock)       setup -9.4 ps, hold -25.4 ps
repair_design                     10 slew nets: 6 buffers, 1 resize; 4 slew buffers on routed loads
repair_timing -setup, margin 10   27 endpoints, WNS -9.4 to +10.2 ps (48 resized, 43 of them Vt, 16 pin swaps)
repair_timing -hold, margin 10    425 endpoints, 506 hold buffers
Nets changed                      648 (76,504 signal nets routed)
Global route                      timing-driven, 1,103 clock nets, no overflow
Detailed route                    0 violations after 18 passes, 1 h 41 min on ten threads, peak 33.6 GB
Extracted result                  setup -3.3 ps (TNS -5.6 ps), hold -16.0 ps at FF
Stage time                        6,691 s
================================= ===========================================

The 94 um net is gone from the worst paths; setup fell by only 13.6 ps from
the margin that the repair left, against 66.9 ps in slice run 11. Hold moved
the other way: the repair left +10 ps on its wires and the full route gave
-16.0 ps (``reg_addr[1]`` into ``u_regs/request_addr[1]``).

Final views of run 12: insertion 368.2 ps at SS, 282.4 ps at TT and 232.8 ps
at FF (370.5, 284.7 and 235.1 in slice run 11).

Sign-off of run 12 (``signoff run signoff/nlc_slice.toml -j 8``, out
``build/signoff/nlc_slice_run12``, 19 minutes)::

    SIGNOFF OPEN nlc_slice (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Routing, drc, lvs, parasitics, ir, equiv, rtl, gatesim, power, mutants and
``record`` pass. Open:

- slack: setup -3.3 ps at SS (2 of 13,617 endpoints,
  ``g_lane[1].u_triplet/.../cr[1]`` into ``g_lane[1].u_triplet/sum_s2[68]``);
  hold -26.8 ps at FF (17 endpoints) and -13.1 ps at TT (5), worst
  ``reg_addr[1]`` into ``u_regs/request_addr[1]``, in both modes. Sign-off
  reads that port path 10.8 ps below the flow's extraction (-16.0 ps).
- clocks: port skew 66.1 ps at SS against 50 (5 of 518 port registers,
  ``u_regs/stats_value[14]`` late); clock-pin slew 84.1 ps at TT against 60
  on 13 pins (``corr_data[28]``).
- electrical: 34 pins over the 320 ps slew limit at SS, worst
  ``place11157/A`` at 487 ps.

Slice run 13: ``eco_swap`` (e715854, RVT fill added after)
--------------------------------------------------------

A cell's LVT, RVT and SLVT versions in the kit share outline and pins, so a
swap between them needs no new wire and leaves the extraction valid. The new
stage ``eco_swap`` (``flow/common/eco_swap.tcl``) takes each endpoint under
its margin, worst first, and along its worst path swaps one cell at a time:
on a hold miss towards RVT (SLVT to LVT, LVT to RVT), kept where the cell's
worst setup slack stays at 5 ps or more; on a setup miss towards SLVT, kept
where its hold slack stays at 15 ps or more; a swap that does not raise the
endpoint's slack is undone. The hold margin is 15 ps, since sign-off read the
port path 10.8 ps below the flow. RVT is read only from this stage on, and
the fill, the views and the GDS take it too (``DPL-0050`` stopped the first
final stage without RVT fill).

A first version of the stage converted slack read by ``get_property`` as if
it were in seconds, so its margins stood at 0; it made 37 hold swaps and left
three endpoints under 0. With the units mended:

======= ============ ============= =========== ==========
Round   Hold swaps   Setup swaps   Setup (ps)  Hold (ps)
======= ============ ============= =========== ==========
1       1,559        17            +5.3        -6.9
2       126          0             +5.3        -6.9
3       9            0             +5.3        -6.9
4       2            0             +5.3        -6.9
======= ============ ============= =========== ==========

The stage took 515 s. The three endpoints left under 0 (-6.9, -4.7 ps) are
scan inputs, such as ``g_lane[1].u_triplet/.../cr[0]/SI``, fed straight from
a flop in another lane whose own functional paths leave no setup room for a
slower flop; only a hold buffer, which needs a route, would mend them.

The swap stage cannot mend the slew, clock-pin slew and port-skew misses,
which need buffers and so new wires.

Final views of run 13: the same insertion delays as run 12 (368.2, 282.4 and
232.8 ps), since no clock cell was swapped. Flow figures of its final stage:
setup +5.3 ps, hold -6.9 ps.

Sign-off of run 13 (out ``build/signoff/nlc_slice_run13``, 22 minutes)::

    SIGNOFF OPEN nlc_slice (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack: setup met at SS, TT and FF in both modes (-3.3 ps in run 12); hold
  met at TT; hold -12.8 ps at FF on 7 of 13,617 endpoints in both modes
  (-26.8 ps on 17 in run 12), worst ``reg_addr[1]`` into
  ``u_regs/request_addr[1]``.
- clocks: unchanged from run 12 (port skew 66.2 ps at SS, 61.5 at TT and
  56.8 at FF on 5 of 518 port registers, ``u_regs/stats_value[14]`` late;
  clock-pin slew 84.0 ps at TT on 13 pins).
- electrical: unchanged (34 pins over 320 ps at SS, 12 at TT, 11 at FF,
  worst ``place11157/A`` at 487 ps).
- drc (58 of 288 windows), lvs, routing (0 router violations), parasitics
  and ir (0.56 %, 3.6 mV) pass with the RVT cells in the layout; equiv, rtl,
  gatesim, power (147.1 mW), mutants and record pass.

``make checks-slice CHECKS_STAGE=final``: all 8 chains of run 13's final
netlist shift (with the RVT models).

Why the input port still misses at FF: with several corners loaded,
``at_mean_arrival`` in the constraints picks the register nearest the mean at
all three corners at once; sign-off's FF session picks the one nearest the FF
mean, which is clocked 11.8 ps earlier there, so inputs launch earlier in
sign-off. d3e0b1f repairs hold from input ports to 15 ps plus that offset;
run again on run 12's ECO it made no further swap, and the database came out
byte for byte the same, since the cells on those paths (six hold buffers on
``reg_addr[1]``) are RVT already. Mending it needs hold buffers and a route.

What is left open at the slice, and why
----------------------------------------

All three open classes came with the full route of the ECO stage and need
new buffers and wires, which the swap stage cannot give:

- Port skew: ``u_regs/stats_value[14]`` and four other port registers are
  clocked up to 66 ps after the mean (28.2 ps in slice run 11, when the clock
  nets were routed without their M4 floor and the port balance had been
  judged on the same wires).
- Clock-pin slew at TT and data slew at SS on 13 and 34 pins.
- Input-port hold at FF (above).

The next step is a repair of the fully routed slice with the edits of
``eco_clock`` and ``eco`` judged on its own wires, followed by one more full
route or a held route of the few changed nets checked by sign-off's routing.
