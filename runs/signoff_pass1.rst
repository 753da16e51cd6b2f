First whole sign-off pass
=========================

``signoff run signoff/nlc_slice.toml -j 8 --record`` ran on slice run 7's
final database and GDS, and ``signoff run signoff/nlc.toml -j 6 --record`` on
top run 18's. Both are the first whole runs, and both show every class of
miss at once. Each miss stands in ``signoff/pending`` with its figure.

Slice
-----

Passed: lock, size, design, bench, crossings, coverage, parasitics, corners,
grid, placement, gatesim, macros, power, exceptions, constrained, sdc and
mutants. The misses, by class:

=========== ================================================================ ===========================================
Check       Miss                                                             Fix
=========== ================================================================ ===========================================
structure   16 unread inputs: ``reg_wdata[16]`` to ``[30]`` and              ``[[allow]]`` with the reason (done)
            ``test_mode``
equiv, rtl  8 ``scan_out`` and all 6,156 registers differ from the            ``[[inserted]]`` holding ``scan_en`` and
            synthesised netlist and the RTL; 8 table macros' ``wen_in``       ``test_mode`` at 0 (done, see below)
lvs         6 M2 wires or vias of the database are missing from the GDS       find why the DEF-to-GDS step drops them
            (``Joining path ... short-edged`` in the GDS log)
electrical  one pin at 332 ps against the 320 ps slew limit; 7              repair the slew at the ECO stage, and put a
            ``scan_out`` ports with no buffer                                 buffer at every ``scan_out``
slack       setup -25.1 ps at SS (16 endpoints, the lane-2 triplet sum),      a routed ECO stage that works (below), or
            hold -10.0 ps at FF (16 endpoints into ``corr_data``)             more margin at global route
clocks      clock-pin slew 193 ps at TT against 60 (17 pins behind the        size the port delay buffers by load, or
            port delay buffers); port skew 52.4 ps at FF against 50           leave fewer registers on one
            (2 of 518)
ir          0.80 % on VDD and 0.78 % on VSS against 0.7 %, at                 more M5 and M6 strap over the macro
            ``ram_x_t0_l1`` on the west edge                                   columns
drc         M2.S.6 251, M3.S.6 1,252, V1.M2.EN.2 18,633, V1.S.3 7             find which router or via pattern makes
                                                                             them (stock blocks have none)
=========== ================================================================ ===========================================

The routed ECO stage that was to mend setup, hold and slew had its repair
turned off in this run, because its incremental detailed route reported a
million violations (``runs/slice_route_run7.rst``).

Two faults of the flow showed in this run and are fixed for the next one. The
ECO stage saved its database after ``extract_parasitics``, which drops the
router's patches, so the routing check found 15,707 M2 and 769 M3 min-area
markers and 6,510 corner-spacing ones ("no wire has a patch"); the DRC
markers above likely share that cause. With ``[[allow]]`` for the unread
inputs and ``[[inserted]]`` for the scan, structure, equiv and rtl pass on the
same database (run ``slice-equiv-1``).

Top
---

The top's run was stopped once the slice's showed that the routed databases
had lost their patches. Before that it passed lock, placement, size, design,
structure, grid, parasitics and corners, and found:

=========== ================================================================ ===========================================
Check       Miss                                                             Fix
=========== ================================================================ ===========================================
equiv       every register differs with ``scan_en`` free                      ``[[inserted]]`` (done, not run again)
crossings   118 crossings with no ``[[crossing]]`` entry (reset              one entry for each synchronizer and the
            synchronizers, bridge handshake and others)                      bridge's handshake
electrical  65 pins over 320 ps at SS, worst the slice clock branch's         drive the 180 um branch segments with a
            ``slice_clock_2_4`` at 395 ps; 3 ``scan_out`` ports unbuffered    repeater, and buffer every ``scan_out``
slack       setup -19.3 ps at SS (``soft_in_valid`` to a strip clock gate);   hold margin at global route, or a routed
            hold -31.8 ps at FF on 586 endpoints, most into the slices'       ECO stage that works
            ``scan_in``
macros      the slice's final abstract differs from its global-route          build the top's last stages on the final
            abstract, on which the top was routed, in its obstructions        abstract, or write both from one database
            (LVTN, LVTP, M1 to M6)
=========== ================================================================ ===========================================

Not run at the top: routing, drc, lvs, power, ir, clocks, levels and the
function checks.

Second slice run
----------------

On the database that keeps the router's patches, with the unread inputs and
the inserted scan declared, the second whole run of the slice passed 20
checks, routing, drc and lvs among them (the deck judged 65 of the die's 324
windows). Its verdict still read SIGNOFF FAIL, because routing, drc and lvs
had pending rows that nothing failed under; those rows are removed. The open
misses are slack, clocks, electrical and ir, with the figures above.

::

    SIGNOFF FAIL nlc_slice (not signed off): 20 passed; failed: routing, drc, lvs;
    open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

The top's second run covered every check but drc and the function group
(``build/signoff/nlc-pass1``). Equiv passed with the scan declared, and clocks
found port skew of 133.9 ps at SS on 9 of 2,313 port registers and clock-pin
slew of 153 ps at TT on 72 pins.

The top's rtl check found 2 of 9,986 registers that differ from the RTL
(``bus_valid`` and ``u_cfg_port.cfg_in_ready``) and 15 registers of the final
netlist with no partner (among them each strip's ``corr_out_valid``), which
points to registers that synthesis merged or split. That is not traced yet.

The rest of the top's second run: ir passed at 1.20 % (7.57 mV) against 1.8 %,
fed at the 1,290 VDD and 1,275 VSS points under the bumps, with the slices'
power taken from their Liberty and the macros' stated 2 mW, so it is an
estimate. Routing found 8 shorts of VSS to each slice's obstruction on M2 at
the slices' south edge (y 16.204 um, beside each slice's clock pin), and lvs
one VDD-to-VSS short through ``u_slice_0`` and ``u_slice_1``, likely the same
contact. Levels found no run of the slice's own that judged this GDS::

    SIGNOFF FAIL nlc (not signed off): 8 passed; failed: equiv, rtl, routing,
    lvs, clocks; open: crossings, macros, slack, electrical, levels

Equiv is in that list only because its pending row was still there when the
run began. Not run at the top: drc, and the function group that CI runs.
