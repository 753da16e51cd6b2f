Slice run 9: routed ECO
=======================

The routed ECO of slice run 9 starts from its detailed route (no router
marker) and runs in two stages, each on the extracted wires of the one
before it, on eight pinned threads. ``eco_clock`` balances the registers on
port paths and gives slow clock leaves a buffer of their own; ``eco``
repairs slew, setup and hold. Each stage legalizes only the cells that it
added or resized, and routes only the nets whose pins changed, with every
other routed net held as a special net of its own shapes
(``hold_routed_nets`` in ``flow/common/eco.tcl``).

Why the reroute changed
-----------------------

The first repair of slice run 9 moved neighbours during legalization and
rerouted 1,706 nets with the router's default, which takes up every net: its
first pass stood at 60 % after 17 minutes. A second trial, with unchanged
cells locked, rerouted 12 nets and still ran the whole die: 10 % of its
first pass in 5.4 minutes on four threads, at 13 to 25 GB. With the other
nets held, the router routes only the new nets, and the whole stage took 17
minutes on eight threads, extraction included. Two faults were found on
the way: the router dropped the wires of the special nets (75,980 nets
without wires in the first database, so they now stay detached while it
runs), and it crashed writing access points over the first route's
(``odb::dbITerm::setAccessPoint``), so those are cleared first.

eco_clock
---------

Sign-off had found one port register 90.5 ps behind the mean arrival at SS
(``u_regs/rsp_valid``) and 20 clock pins over the 60 ps slew limit at TT.
Both came from leaf nets that the tree builder stretched 50 to 110 um from
their buffer. A first trial split the slow leaves first, which put
``rsp_valid`` behind a buffer of its own at 137 ps late. The stage now moves
late port registers first: ``rsp_valid`` joined the leaf of
``port_clock_delay_73``, whose loads lie 13.7 ps ahead of the mean. Then 17
buffers took 65 clock pins over 50 ps at TT.

====================== ========= ==========
Figure                 Routed    eco_clock
====================== ========= ==========
Setup at SS            -6.4 ps   -21.1 ps
Hold                   -8.0 ps   -26.0 ps
Nets routed again      -         13
Router markers         0         0 (301, 45, 24, 12, 12, 0)
====================== ========= ==========

The new clock buffers move their pins' arrival, which costs setup and hold
until the next stage repairs them.

eco
---

On the extraction of ``eco_clock``, repair_design mended 10 slew misses (six
buffers, one resize), repair_timing found 10 setup endpoints and 107 hold
endpoints and inserted 130 hold buffers at a 4 ps margin, and the 171 nets
that changed were routed again. ``corr_data[28]`` is 74.4 ps behind the
mean: its leaf lies behind the output clock gate, so it cannot move, and the
buffer that ``eco_clock`` gave its slow clock pin made it late. Nothing in
the stage brings a late gated register earlier.

====================== ========= ========== =========
Figure                 Routed    eco_clock  eco
====================== ========= ========== =========
Setup at SS            -6.4 ps   -21.1 ps   +0.5 ps
Hold                   -8.0 ps   -26.0 ps   +3.2 ps
Nets routed again      -         13         171
Router markers         0         0          20
Cells                  75,124    75,141     75,277
====================== ========= ========== =========

The router ended its 20 passes on 20 markers (585, 144, 119, 36, 30, 30, 8
for seven passes, then 22 and 20) at five places on M2, each between a held
net and a new hold buffer's net (``net20536`` beside
``g_pol[0].u_update/_01329_`` at (18.24, 166.27) um, for example). The held
nets cannot move, so these stay until the router may also take up the held
nets next to each marker, which the stage does not yet do.

Sign-off
--------

``signoff run signoff/nlc_slice.toml`` on this result (folder
``build/signoff/nlc_slice_run9eco``, eight cores):

=================== =============================== ===============================
Check               Before the ECO (run 9)          After the ECO
=================== =============================== ===============================
Setup               -6.4 ps at SS, 3 endpoints      met
Hold                -11.1 ps at FF, 39 endpoints    -3.9 ps at FF, 5 endpoints
Port skew           90.5 ps (``rsp_valid``)         71.1 ps (``corr_data[28]``)
Clock-pin slew      170 ps at TT, 20 pins           met
Slew                18 pins, worst 426 ps           4 pins, worst 427 ps
lvs                 pass                            20 shorts, 16 opens
parasitics          pass                            16 nets partial
drc                 pass                            5 corner-to-corner markers
                                                    (M2.S.6, M3.S.6)
=================== =============================== ===============================

equiv, rtl, gatesim, power, ir, mutants, sdc, macros and the other checks
that had passed still pass. The drc markers were not traced; the first lies
at (49.06, 15.26) um on M3. The run ended ``SIGNOFF FAIL nlc_slice (not
signed off): 21 passed; failed: routing, drc, lvs, parasitics; open: slack,
clocks, electrical``.

The routing check's own router checker found 69 markers (38 Corner_Spacing
on M3, 12 Lef58EolKeepOut on M2, 8 Corner_Spacing on M2 and 11 others),
against the 20 that the ECO's router reported. Each pairs a rerouted net with
another net, for example ``clknet_0_g_lane[0].u_triplet/clk_s2`` and the new
``u_regs/net20482`` at (44.811, 132.090) um. While the other nets are held
as special nets, the router does not apply these rules between them and the
nets that it routes, so the held route must end with a check and repair of
the whole database, which it does not yet have.

The shorts and opens lie on nets whose cells repair_timing gave swapped
input pins (``g_lane[0].u_triplet/_03262_`` to ``_03263_``, for example).
``destroy_changed_wires`` compared each cell's nets as a set, so a swap
changed nothing there and the old wires stayed on the swapped pins. It now
compares pin by pin: on ``drt.odb``, a swap of a NAND2's two inputs now
takes both nets' wires off, where the set comparison took none. The ECO of
slice run 9 was started again with that fix.

The remaining slew pin, ``u_regs/_1778_/A``, is a 123 um wire from the
placement buffer ``u_regs/place12218`` at the top of the slice to an
inverter by the south pins, which repair_design did not split.

Second ECO: the check and its rounds
------------------------------------

The second version of the stage (0e9dd29, 152f3a0) added three things:
``destroy_changed_wires`` pin by pin; ``buffer_slow_routed_loads``, which
puts a BUFx4 halfway between the driver and the loads of each net still over
the slew limit after repair_design (10 buffers on the ``eco_clock``
database, ``u_regs/net12218`` among them); and a check of the routed
database with the router's checker (``drt::check_drc -box``) in strips of
40 um cut to the span of the rerouted nets' pins, with up to four rounds that
route the nets of each new marker again. The checker took 57 s on one strip
of 81 by 40 um and had not ended after 25 minutes on the whole slice, hence
the strips.

On the ``drt`` database, ``eco_clock`` routed 10 nets with no router
violation after 7 passes, and check 1 then found 5 markers on them: 4
end-of-line markers on M5 on ``clknet_3_2_0_g_lane[0].u_triplet/clk_s2`` and
one corner-spacing marker between ``pick_select[300]`` and that clock net.
The second route of the session then stopped::

    [ERROR DRT-0218] Guide is not connected to design for net pick_select\[300\].

with many ``DRT-0215`` (pin not covered by guide) before it. The router keeps
the design that ``drt::check_drc`` loaded, with every net regular, and
OpenROAD has no command that clears it. Leaving port nets out of the rounds
(152f3a0) did not help: the next marker net failed the same way. So every
check, and every route after the first, now runs in an OpenROAD session of
its own (``flow/common/eco_round.tcl``, e074e17); the stage's database is
the last round's file, and its timing comes from that file's extraction.
``make eco-test`` shows the loop on the kit's gcd design (check 1: 3 of 8
markers on the 27 nets routed; route 1: 6 nets; check 2: none on them).

The first slice run of this version, ``eco_clock`` on slice run 10's
detailed route (the same database as slice run 9's, ``runs/slice_run10.rst``),
went as far as one round. The route of the 10 changed nets ended with no
router violation after 14 minutes; check 1 found 966 markers in its two
strips, 9 of them on the nets routed here, and route 1 took the 10 nets of
those 9 markers up again and ended with no router violation after 19 minutes
(its passes cover the whole die, about 7 minutes each, though only 10 nets
move). The kernel then killed the stage for want of memory: its own session
still held the router's design from the first route (about 20 GB) beside the
round's session (17 GB) and the top's detailed route. The first route now
runs in a session of its own as well, and the stage was started again.
The check now also covers the edits' new nets (the 12 new leaf buffers'
outputs), 22 nets in all: the first route ended with no router violation,
and check 1 found 12 of 969 markers on those nets, whose 16 nets route 1
takes up. The stage had not ended when this record was written.

The other 957 markers lie on nets that no ECO touched, in a database that the
router had ended with no marker, and they cluster on a few lines (x = 27.90,
31.93, 51.84 and 55.87 um; y = 111.69 and 211.48 um among others), and
the sign-off command's manual says that a bare ``drt::check_drc`` reports
false markers at its tiles' edges; whether these are such markers was not
traced. The loop leaves them, since it takes up only markers
that touch a net that it routed.
