Top run 23: rebuild from the committed files
============================================

Top run 23 is the top rebuilt at 152f3a0 on a new machine, on the early
views written from slice run 10's global route (``runs/slice_run10.rst``),
on three pinned threads up to global routing. Its stages up to detailed
routing have not changed since top run 22, and their figures match top run
22's (``runs/top_route_run22.rst``):

============ ========== ========== ========= ======== =========
Stage        Setup (ps) TNS (ps)   Hold (ps) Overflow Time
============ ========== ========== ========= ======== =========
dpl          +0.6       0.0        +11.7     -        21 s
cts          -60.2      -278.9     -104.6    -        239 s
cts_repair   +7.2       0.0        +9.3      -        144 s
grt          +8.2       0.0        +4.8      0        251 s
============ ========== ========== ========= ======== =========

Synthesis took under a minute, and the stages from floorplan to global
route 29 minutes. Detailed routing on
six threads started an hour later, once the slice's detailed route was near
its end, so as not to slow it; it had not ended when this record was
written.
