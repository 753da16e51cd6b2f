Bench: overlap delay line after a symbol reset
==============================================

Run ``bench0`` (``signoff run signoff/nlc.toml --only lock,design,bench``,
commit e861f1a) passed eight of nine bench runs. ``test=gaps`` failed:

::

    BENCH FAIL: group 218 output at step 3084 has CRC 56cd92a3, expected 582c1a89
    (run gaps, symbol step 3084, cfg edge 1233, time 3084000)

Cause
-----

The first differing value was ``u_overlap_hi.selected`` at edge 3067, which
held ``a0590d7aa5b27f12`` where the model had zero. ``nlc_overlap`` kept its
clock gate open during reset and loaded ``line[0]`` from ``ovl_hi_in`` on every
reset cycle, while only ``line[1]`` and ``line[2]`` were cleared. With a delay
of 2, the first group after the reset took the neighbour word held on the pins
through the reset instead of zero. Slice 7 then looked up entry 7 where the
model looked up entry 23, the first updates of the epoch went to other entries,
and the output first differed four groups later by one LSB at position 31.

The first two sections of ``test=gaps`` had hidden the fault, because the pins
happened to be zero during those resets.

Fix
---

Every delay-line entry is cleared in reset, and ``line[0]`` loads only on a
taken group. The specification now says that the delay lines load only the
overlap of taken groups. A new case in ``test=sym_reset`` resets the design in
traffic with non-zero overlap on the pins.

========================= ============ ==========================
Run                       Commit       Bench runs passed
========================= ============ ==========================
bench0                    e861f1a      8 of 9
run-1                     92dfce2      9 of 9
========================= ============ ==========================
