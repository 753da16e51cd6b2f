Slice runs 17 and 18, top runs 36 to 39: the symbol reset flag and the kit margin
=================================================================================

Both levels are rebuilt from an empty build folder with the RTL of 182445a, in
which a symbol reset closes the configuration port through a flag in the
``cfg_clk`` domain, and with the kit-update margin in the repair stages. The
slice's RTL is unchanged, so its synthesis is the same as slice run 16's
(64,508 cells at the floorplan).

Kit margin
----------

The plan keeps at least 25 ps of setup slack in the update loop and on the
strip's long nets, because the kit update raises their wire capacitance. Slice
run 15 was signed off at +5.0 ps, and the kit update cost slice run 16's route
about 12 ps (-20.9 to -33.0 ps). The repair and swap stages now read the
constraints with 25 ps more setup uncertainty on the clock pins of the margin
registers (``flow/common/kit_margin.tcl``): in the slice every register of
``u_update`` and the 16 table macros, 2,526 clock pins, and in the top every
register of the strips. The final stage, the views and the kit stage read the
constraints as sign-off does.

Slice run 17 read -50.5 ps at global route, on the output ``rsp_data[1]``::

    u_regs/rsp_data[1]$_DFF_P_ ... rsp_data[1] (out)                  904.6
    g_pol[0].u_update/write_word[64]$_SDFF_PP0_/CLK                   1459.1
                      -55.0 1404.1   clock uncertainty
                     -550.0  854.1   output external delay
                             -50.5   slack (VIOLATED)

The port budgets count from a reference register's clock pin
(``at_mean_arrival``), and the register chosen lay in the update loop, so every
output of the slice took the margin too. The reference pins now keep the
clock's own uncertainty (9c919d4), and slice run 18 starts again from the
floorplan. Top run 36 had reached its repair stage on slice run 17's early
views and was stopped with it.

Slice
-----

=========================== ============ ============ ============
Figure                      Slice run 16 Slice run 17 Slice run 18
=========================== ============ ============ ============
Cells after the tree repair 71,274       70,253       70,253
Setup after the tree repair not recorded -0.4 ps      -0.4 ps
Hold after the tree repair  not recorded +10.0 ps     +10.0 ps
Cells after global route    72,196       72,715       71,503
Cell area, global route     9,417.8 um2  9,467.4 um2  9,377.0 um2
SLVT share, global route    not recorded 1.9 %        1.4 %
Global route overflow       0            0            0
Setup, global route (SS)    +1.0 ps      -50.5 ps     -64.6 ps
Hold, global route (FF)     +5.0 ps      +5.1 ps      -5.5 ps
=========================== ============ ============ ============

Slice runs 17 and 18 match to the last digit through the tree repair, though
slice run 18 left one reference pin out of the margin there (2,525 pins). At
global route they part. In
slice run 18 the repair of each round ends with setup met in its own reading
(+3.9 ps and +5.1 ps), and the reading after the incremental route and
legalization drops to -64.6 ps. All the violating endpoints listed are the
statistics counters of ``u_stats``, reached from the slice's own reset
register, which is a port register and is clocked 42 ps after them::

      430.4 ^ reset$_DFF_P_/CLK            (13 port delay buffers ahead of it)
      488.7 v reset$_DFF_P_/QN
      709.6 v hold16841/Y                  (8 hold buffers from the tree repair)
      944.5 ^ wire15597/Y                  (BUFx24, fanout 32)
     1190.2 v u_stats/_05739_/Y            (NOR3x1, fanout 19, 177 ps slew)
     1413.0 v u_stats/count_last$_DFF_P_/D
     1387.8 ^ u_stats/count_last$_DFF_P_/CLK
                             -64.6   slack (VIOLATED)

The late reset register needs hold buffers towards its earlier loads, and the
buffers and the slow fanout then cost setup. These endpoints carry no kit
margin. The outputs, which failed in slice run 17, meet with +5.6 ps. The
routed ECO repairs on extracted wires, so slice run 18 went on into detailed
routing with this miss; it is the first thing for the ECO stages to mend.

Top
---

Top run 37 was placed and given its tree on the early views of slice run 18's
global route (insertion 363.3 ps at SS, 277.4 ps at TT and 227.6 ps at FF).
Its synthesis holds the flag's two flops as ``DFFASRHQNx1_ASAP7_75t_L``
(``u_reset.sym_flag_stages[0]`` and ``[1]``), which scan insertion leaves out of
the chains (10,007 flops swapped, 5 synchronizer first stages and 2 flops with
an asynchronous set kept). The tree stage trailed the slices by 385.8 ps with
13 delay buffers, and read -167.7 ps on both set pins of the flag::

      715.5 ^ g_strip[7].u_strip/corr_out_data[10]$_DFF_P_/CLK  (reference pin)
      400.0 1115.5 ^ input external delay
     1178.5 ^ u_reset/sym_flag_stages[1]$_DFF_PN1_/SETN
     1000.0 max_delay, cfg_clk arriving at 72.8 ps
                             -167.7   slack (VIOLATED)

In the flow's own mode ``sym_rst_n`` has an input delay at ``sym_clk``, counted
from a reference register deep in the top's tree, while the set pins are
clocked by ``cfg_clk``, whose short tree gives nothing back. No repair can mend
that. Top run 38 left out both clocks' latencies in the flow's mode
(``-ignore_clock_latency``, 7b8b124) and read the same miss (-165.5 ps), since
the reference register's arrival is part of the input delay, not a clock
latency. From b1e16c9 the bound to the ``cfg_clk``-clocked set pins is two
``sym_clk`` periods in the flow's mode, which read +824.3 ps on top run 38's
tree database; the input delays, on which the ECO's reset hold repair relies,
and sign-off's modes are unchanged. Top runs 37 and 38 were stopped in their
tree repair, and top run 39 started again from synthesis.

Checks tried on the placed databases
------------------------------------

The flat check's new parts were run on the placed databases of slice run 18
and top run 37 (``scripts/checks/flat_timing.tcl`` by hand, func at SS and FF,
ideal clocks, the slice's wires from a placement estimate and the top's left
out, since the top's placed netlist has scan-out buffers named like nets and
``make checks-flat CHECKS_STAGE=dpl`` fails on their missing parasitics)::

    flat_timing: setup at SS in func: worst slack -5.3 ps
    flat_timing: hold at SS in func: worst slack 7.2 ps
    flat_timing: symbol reset flag: 3 paths, the latest 201.1 ps to u_cfg_port/cfg_in_ready$_SDFF_PN0_/D
    flat_timing: kit margin: setup into the update loop (20080 registers) 101.7 ps
    flat_timing: kit margin: setup into the strip (8264 registers) 421.6 ps
    flat_timing: hold at FF in func: worst slack -0.8 ps

With ``KIT_MARGIN_PS=2000``, and on a copy of the top's netlist with the flag's
set pins tied high, the check fails with the kit margin and with "no path from
sym_rst_n through the symbol reset flag" (the two new cases of
``tests/checks/bad_inputs.sh``, run by hand here, since ``make checks-bad``
needs routed netlists).

Sign-off's ``crossings`` check was run on a copy of top run 37's placed
database with its 12 clashing nets renamed, from a configuration outside the
repository that names that copy and the slice's early views. It passes with 8
items, the flag among them as a reset crossing of its own::

    func  sym_rst_n  asynchronous  u_reset.sym_flag_stages[0]  cfg_clk  reset/sym_rst_n#2
    func  sym_rst_n  asynchronous  u_reset.sym_flag_stages[1]  cfg_clk  reset/sym_rst_n#2
    PASS  crossings    8 of 8 items passed, 66 s

The top's view script (``flow/nlc/views.tcl``) was tried on a copy that reads
top run 37's placed database with placement estimates in place of the ECO's
extraction: at FF and SS it wrote ``nlc_FF.lib`` and ``nlc_SS.lib`` (2,534
pins each, 44 s a corner) and at SS the abstract ``nlc.lef``. The views of a
routed top have not been written.

What has not been run
---------------------

Top run 39's tree stage matches top run 37's (385.8 ps of lead, 13 delay
buffers, 29,516 cells) but for the flag's set pins, and reads -69.5 ps at SS,
on the strips' clock gate enables, before its repair.

When this record was written, slice run 18 was in its fifth pass of detailed
routing (39,116, 12,466, 11,272 and 1,450 violations after its first four passes) and top
run 39 in its tree repair. Neither level's ECO, GDS, views or
sign-off, the project's checks on the routed databases (flat timing at both
corners with the kit margin and the flag's path, scan shift, targets), the
top's new views or the kit update has been run on these databases.
