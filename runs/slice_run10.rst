Slice run 10: rebuild from the committed files
==============================================

The machine that held every earlier result was replaced, so ``build/``
started empty. ``make slice-route`` at 152f3a0 rebuilt the slice from its
RTL on the pinned thread counts of ``flow/slice.mk``, beside ``make ci`` in a
fresh clone (three cores) and the top's synthesis. The stages up to detailed
routing have not changed since slice run 9, so this run also shows whether
the flow repeats.

Every stage's figures match slice run 9's to the last digit:

============ ========== ============ ========= ============ ========= =======
Stage        Setup (ps) Setup TNS    Hold (ps) Cell area    Overflow  Time
============ ========== ============ ========= ============ ========= =======
cts          -316.9     -52,411.0    -408.1    9,107.3 um2  -         400 s
cts_repair   -0.7       -1.8         +9.3      9,568.0 um2  -         342 s
grt          +2.9       0.0          +3.7      9,623.8 um2  0         871 s
drt          +3.3       0.0          +3.7      9,623.8 um2  -         3.31 h
============ ========== ============ ========= ============ ========= =======

with the tree's own figures too: 74 port delay buffers, port registers
within 33.4 ps of the mean arrival, macros 104.9 ps ahead with +5.6 ps of
hold at FF, 52.7 % utilization. Synthesis took 5 minutes and the stages from
floorplan to global route 36 minutes. Detailed routing on twelve threads
ended with no marker, like slice run 9's, in 3.31 hours (11,900 s) against
slice run 9's 4.1; its first two passes took 26 minutes each, and from the
tenth on each pass took two minutes or less. The time is the only figure that
differs; run times follow the machine's other load. The extraction of the
routed database at the start of ``eco_clock`` reads -6.4 ps of setup at SS
and -8.0 ps of hold, slice run 9's figures too.
