Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan added cases S1 to S5. Each row gives the failing case,
its severity, the fix now in the specification and the test or run that
covers it. Bench runs are those of ``tb/nlc_tb.sv`` listed in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two leading lookups of one entry a few cycles apart: the second reads
       the entry before the first update is written, every read port is busy,
       and the first step is lost.
     - serious
     - The leading lane's word and address are carried from the read to the
       adder and replaced by the write register's word on an address match.
       Lookups forward the writes at and after their own read edge.
     - Bench run ``test=loop``: leading lookups of one entry 1 to 7 cycles
       apart, both steps present on read-back.
   * - R2
     - Update stages gated by the adaptation enable alone: held updates are
       written long after the enable returns, a valid gap repeats a step, and
       a clear with the enable low writes nothing.
     - serious
     - An update-valid bit (lookup valid and enable at the read edge) gates
       the update stages and drives the write enable. The clear is not gated
       by the enable.
     - Bench run ``test=loop``: enable toggled and valid gaps of 1 to 8
       cycles against the model; the 7-cycle assertion is on in every run.
   * - R3
     - A configuration reset of one instance between a header and its data
       word makes the next instance misparse every later packet.
     - serious
     - Bit 31 marks headers. An early header drops the partial packet, and
       after a reset words are dropped until a header.
     - Bench run ``test=cfg_reset``: reset mid-packet, then a write and a
       read in the first cycle after the reset ends.
   * - R4
     - A configuration reset while a request is up zeroes the request data
       while the symbol side samples it, and a stale acknowledge completes
       the next request.
     - serious
     - Bridge data and response registers take no reset. After a reset a side
       raises no request until the other side's handshake is low.
     - Bench run ``test=cfg_reset``: each reset alone at every phase of a
       transfer, then a read of the written register.
   * - R5
     - With a valid gap, an end instance takes the next group's overlap one
       cycle after the group, which is the bubble.
     - serious
     - Decision registers and overlap delay lines advance only on valid, and a
       group leaves the window stage when the next group arrives.
     - Bench run ``test=gaps``: random valid gaps with end-instance delays;
       ``test=sym_reset``: delay lines cleared by a reset in traffic.
   * - R6
     - A table read accepted in the first cycle after a symbol reset reaches
       the table before the clear has written it.
     - serious
     - The symbol domain counts as in reset until the clear ends, and no
       request is taken before then.
     - Bench run ``test=sym_reset``: entry 63 read in the first accepted
       cycle returns zero.
   * - R7
     - The top level's share of static IR drop reads 3.8 to 5.4 % with one
       source point per bump.
     - serious
     - Each bump is a 16 um pad of source points on M9, the M8 and M9 straps
       are sized for 13 mA a bump, and the limit is shared as 1.8 % top and
       0.7 % slice.
     - Run: early IR analysis of the top grid (``scripts/ir_estimate.tcl``);
       ``signoff`` ir at both levels, the top's fed at the bump pads listed
       in ``signoff/nlc.sources.toml`` (``scripts/bump_sources.tcl``).
   * - R8
     - A table read leaves one term out of lane 0's correction, but its biased
       residual still steps the tables and enters the statistics.
     - minor
     - Lane 0 adds no step and is left out of the statistics in that cycle.
     - Bench run ``test=table_read``: table read under traffic, tables and
       statistics against the model.
   * - R9
     - A step read literally moves an estimate by 2^-20 LSB, and truncation
       drags entries negative.
     - minor
     - The estimate's LSB is 1/16 of the soft LSB, and the residual is
       aligned at accumulator bit 24 before the shift.
     - Model unit tests; bench run ``test=steps``: step sizes 0, 4 and 24
       with residuals of both signs.
   * - R10
     - A response that leaves with hop count 0 is taken as a request by the
       next instance.
     - minor
     - Headers carry a type. Responses are forwarded with the count raised by
       one.
     - Bench run ``test=network``: local and downstream reads, a response
       forwarded from ``cfg_in`` to ``cfg_out``.
   * - R11
     - Offsets with m+n beyond the window reach the tables as unknowns.
     - minor
     - Writes with m, n or m+n outside -8 to +8, or a delay above 2, are
       ignored and set the sticky error bit.
     - Bench run ``test=network``: illegal writes, value unchanged, error set.
   * - R12
     - Registering ``scan_en`` at the slice boundary would stop every chain
       from shifting.
     - minor
     - Clocks, ``scan_en`` and ``test_mode`` are not registered at the
       boundary and are timed in the shift mode.
     - ``scripts/checks/scan_shift.py``: every chain of both placed levels
       shifts with ``scan_en`` high.
   * - R13
     - A 56 x 253 um slice would be at 56 to 60 % utilization once routed.
     - minor
     - The outline was sized from the first synthesis of the whole RTL, 81.0 x
       355.3 um, and fixed at RTL freeze from the routed area, 81.0 x 318.6 um.
     - ``scripts/check_floorplan.tcl`` on the placed slice; utilization on
       the routed slice by ``scripts/checks/targets.tcl``.
   * - R14
     - A 50 ps early macro clock at SS is about 28 ps at FF, and the macro's
       address registers miss hold by about 11 ps there.
     - minor
     - The lead is sized at FF, about 90 ps at SS, and room for hold buffers
       is kept at the macro pins. Each macro has its own clock driver on a
       nearby tree buffer that leads the registers feeding it.
     - Slice run 7: every macro leads its feeding registers by 35 to 154 ps
       at SS, and macro hold at FF is +5.7 ps after global route;
       ``signoff`` hold at FF on the routed slice.
   * - R15
     - Scan pins of every chain in the centre channel would put 168 pins in
       10 um and run scan nets 270 um through the strip.
     - minor
     - Each slice's scan ports lie on the south edge below that slice.
     - ``scripts/check_floorplan.tcl``: pin sides and order.
   * - S1
     - The synchronized symbol reset reaches the slices unregistered and is
       timed only in the shift mode, where scan flops ignore it, so its
       release can reach two flops of a lane rotation on different edges.
     - serious
     - The reset is registered in the strip and again in each slice, and the
       slice's ``rst_n`` is timed in the functional mode at 1.0 ns.
     - ``signoff run --early`` on both levels (the port is constrained in
       ``func``); placed timing of the reset paths.
   * - S2
     - A symbol reset while a bridge request is up either hangs the chain
       (each side waits for the other) or replays the old write after the
       reset.
     - serious
     - A flag that ``sym_rst_n`` sets in the ``cfg_clk`` domain, and then the
       symbol side's reset status synchronized to ``cfg_clk``, mark the symbol
       side busy. The configuration side then drops the request without a
       response and takes no new one, and the symbol side takes nothing until
       it has seen the request low.
     - Bench run ``test=sym_reset``: resets at 20 phases of a write and of a
       read, and a request while the reset is being synchronized; no hang,
       the old write does not land, the next access is answered. Bench run
       ``test=sym_reset_port``: reads taken from 40 ns before to 15 ns after
       the fall of ``sym_rst_n`` at several phases, each discarded or answered
       as the specification allows.
   * - S3
     - After a short configuration reset, a late acknowledge of the old
       request answers the next one.
     - serious
     - A request that falls during execution is finished and discarded
       without an acknowledge. After a reset the request stays low for at
       least four ``cfg_clk`` cycles and until the acknowledge is low.
     - Bench run ``test=cfg_reset``: 4-cycle resets at 12 phases of a table
       read, the next request at once; each answer is its own request's.
   * - S4
     - The accumulator wraps on legal traffic (step size 2, four lanes on one
       entry), so a correction changes sign.
     - serious
     - The lane sum is kept at full width and each part of the new word
       saturates to the signed 32-bit range.
     - Model unit tests; bench run ``test=steps``: step size 2, four lanes
       at residual +25 (and -25 in a second slice) drive the entry to its
       limit.
   * - S5
     - A table read while lane 0 leads allows two readings of whether the
       other lanes' matching steps are applied.
     - minor
     - When lane 0 leads in a table-read cycle, no table of that
       polarization is updated in that cycle.
     - Bench run ``test=table_read``: every lane on one entry; the run fails
       unless some read lands while lane 0 leads with its entry shared.
