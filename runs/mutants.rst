Mutants and coverage
====================

``signoff run signoff/nlc.toml --only lock,design,bench,mutants,coverage`` is
the function part of ``make ci``.

========================= ========= ========== ========== ========= ==========
Run                       Mutants   Control    Lines      Branches  Time
========================= ========= ========== ========== ========= ==========
verif-mut3 (92dfce2)      29 of 30  16 of 20   99.3 %     97.5 %    16.5 min
verif-mut4 (a952232)      29 of 30  15 of 20   99.8 %     98.0 %    15.4 min
ci1 (82ac187)             28 of 30  15 of 20   99.7 %     98.0 %    25 min
ci3 (f711860)             28 of 30  15 of 20   99.7 %     98.0 %    16.5 min
bench-3 (b1ea7a7 + bench) 29 of 30  15 of 20   100 %      98.4 %    39 min
port-1 (182445a)          29 of 30  14 of 20   100 %      98.4 %    about 19 min
port-2 (6985873)          29 of 30  15 of 20   100 %      98.4 %    20 min
========================= ========= ========== ========== ========= ==========

The bars are 26 of 30 and 14 of 20. Before the tests were sharpened, a run on
the RTL with the overlap fix caught 26 of 30 and 14 of 20, with ten survivors.
Three changes caught seven of them: offset sets in ``test=offsets`` that take
every value from -8 to +8 for m, n and m+n, statistics windows of every slice
across valid gaps in ``test=gaps``, and a check that the overlap outputs are
zero after a symbol reset until the first group.

Survivors
---------

The symbol reset flag brought one new control survivor in port-1 (survivor
109): with ``sym_rst_flag`` stuck at 0 in the bridge's ``closing`` register,
the port still closed, but a request already at the symbol side when
``sym_rst_n`` fell was answered up to 12 ns after the fall. The run
``sym_reset_port`` now also takes reads 0.2 to 40 ns before the fall and
checks that any answer is offered within 6 ns of it, which fails the mutant.
port-2 leaves the six survivors below.

The ``long_window`` run catches the ci3 survivor in the statistics window
(bench2-3). Windows of 4,098 and 4,099 groups are the shortest in which bit 12
of the group count enters the compare with the window's end, both while groups
arrive back to back and after a pause. The run fails with that bit stuck at 0
in either compare.

The other survivors of ci3 also survive bench2-3, and no stimulus at the ports
that the specification allows shows them:

* The reset value of the bridge's ``quiet_count``, with bit 2 inverted, starts
  the count at its end. After a configuration reset the link then comes up
  four ``cfg_clk`` cycles earlier, or at the same time where the symbol side
  still acknowledges a dropped request, so ``cfg_in_ready`` rises earlier. The
  specification only bounds that rise at 40 cycles after the reset ends.
  Nothing else changes, because the reset is held for at least four
  ``cfg_clk`` cycles, which is longer than the symbol side takes to see the
  request low.
* The reset value of ``write_enable`` in ``nlc_update``, set to 1, lets the
  write port write while the slice is in reset. The clear that follows every
  reset writes zero to all 64 entries before the first lookup, so the tables
  and the outputs are the same.
* The lost reset of ``valid_square`` in ``nlc_stats`` (survivor 101) leaves the
  flag set for at most the first cycle of the reset, because it follows the
  stage valid bit, which the reset clears. The statistics registers are held in
  reset for at least three more cycles.
* The lost reset of ``response_pending`` in ``nlc_slice_regs`` (survivor 103)
  lets a request that was in the slice when the reset arrived give a
  ``rsp_valid`` pulse just after a reset of four cycles. The pulse reaches the
  instance registers during the 80-cycle clear, when no request is outstanding,
  so no response is sent.
* The lost reset of ``rsp_valid`` in ``nlc_slice_regs`` (survivor 107) changes
  only the first cycle of the slice's reset. The bus hop beside the slice is
  already in reset in that cycle and drops the pulse.
* With ``u_bridge.executing`` inverted, the flag toggles in every cycle in which
  it is not loaded. A request is then taken up to one cycle later, which moves
  a write or a table word read by at most one read edge within the range that
  the specification leaves to the design. The change would show only if a new
  request reached the symbol side while a request that a configuration reset
  dropped was still executing. In ``cfg_reset``, which resets at every cycle of
  a request, the next request arrives at least 18 ``sym_clk`` cycles after the
  dropped one has finished, because the reset, the link's quiet time and a new
  packet take longer than the execution.

Coverage misses
---------------

Four branches are not reached in bench-3 (``coverage/uncovered.txt``): the
``test_mode`` bypass of the two reset synchronizers (functional runs hold
``test_mode`` at 0), and the saturation of the 40-bit squared sum and of the
24-bit count in ``nlc_stats``, which need windows longer than a short run. The
``restart`` branch at line 129 of ``nlc_stats`` is now reached by the short
window that ``test=loop`` writes under traffic.

The bench-3 mutants run took 39 minutes on two cores of a loaded machine,
against about 16 minutes alone.
