Slice runs 17 and 18, top runs 36 and 37: the symbol reset flag and the kit margin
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

Top run 37 is placed, given its tree and routed on the early views of slice
run 18's global route. Its synthesis holds the flag's two flops as
``DFFASRHQNx1_ASAP7_75t_L`` (``u_reset.sym_flag_stages[0]`` and ``[1]``), which
scan insertion leaves out of the chains.

What has not been run
---------------------

When this record was written, slice run 18 was in detailed routing and top run
37 in its stages before detailed routing. Neither level's ECO, GDS, views or
sign-off, the project's checks on them (flat timing at both corners with the
kit margin and the flag's path, scan shift, targets), the top's new views or
the kit update has been run on these databases. Whether sign-off's
``crossings`` check accepts the flag's asynchronous set as a reset crossing has
not been seen.
