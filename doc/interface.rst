Interface and behaviour
=======================

Uturuncu-NLC takes one group of 32 soft DP-16QAM symbols per cycle of
``sym_clk``, subtracts a learned estimate of the Kerr nonlinearity from each
symbol and returns the corrected group a fixed number of cycles later. The
estimates are held in tables that are addressed by quantized triplets of
first-pass decisions and adapted by LMS on the residual after a second
decision. This page gives everything that you can see at the ports of ``nlc``
and of its partition ``nlc_slice``, exactly enough to build a cycle-accurate
model from it.

Ports of ``nlc``
----------------

All ports are on the south edge. Inputs and outputs of the symbol path are
timed to ``sym_clk``, the configuration streams to ``cfg_clk``. Every data
input is registered before any logic, and every output comes from a register.

================== ===== === ========= ==============================================
Port               Width Dir Clock     Use
================== ===== === ========= ==============================================
``sym_clk``        1     in            symbol clock, 1.0 ns
``cfg_clk``        1     in            configuration clock, 2.5 ns, asynchronous
``sym_rst_n``      1     in  (async)   symbol domain reset, active low
``cfg_rst_n``      1     in  (async)   configuration domain reset, active low
``soft_in_valid``  1     in  sym_clk   a group is presented
``soft_in_data``   1024  in  sym_clk   32 soft symbols, position p at bits 32p+31:32p
``corr_out_valid`` 1     out sym_clk   a corrected group is presented
``corr_out_data``  1024  out sym_clk   32 corrected symbols, same format
``ovl_lo_in``      64    in  sym_clk   decisions of the lower neighbour's positions 24 to 31
``ovl_hi_in``      64    in  sym_clk   decisions of the upper neighbour's positions 0 to 7
``ovl_lo_out``     64    out sym_clk   decisions of own positions 0 to 7
``ovl_hi_out``     64    out sym_clk   decisions of own positions 24 to 31
``cfg_in_valid``   1     in  cfg_clk   a configuration word is offered
``cfg_in_data``    32    in  cfg_clk   configuration word
``cfg_in_ready``   1     out cfg_clk   the word is taken when valid and ready are both high
``cfg_out_valid``  1     out cfg_clk   a configuration word is offered downstream
``cfg_out_data``   32    out cfg_clk   configuration word
``cfg_out_ready``  1     in  cfg_clk   downstream takes the word
``scan_en``        1     in  (static)  scan shift enable, 0 in functional mode
``test_mode``      1     in  (static)  bypasses the reset synchronizers, 0 in functional mode
``scan_in``        76    in  (shift)   chain inputs
``scan_out``       76    out (shift)   chain outputs
================== ===== === ========= ==============================================

Scan chains 8s to 8s+7 belong to slice s (s = 0 to 7), and chains 64 to 75
to the top level's own flops (64 to 74 on ``sym_clk``, 75 on ``cfg_clk``). In
the RTL every ``scan_out`` bit is driven low, and the chains are stitched
during implementation.

Data formats
------------

A soft symbol holds four signed 8-bit components, from the least significant
byte: X real, X imaginary, Y real, Y imaginary. Position 0 is the earliest
symbol of a group. ``corr_out_data`` has the same format.

The 16QAM levels are -48, -16, +16 and +48. A decision is a 2-bit level index
per component, 0 to 3 for the levels -3, -1, +1 and +3 (in units of 16). For a
component value v (soft or corrected):

========================= ===== =========
Condition                 Index Level
========================= ===== =========
v < -32                   0     -48
-32 <= v < 0              1     -16
0 <= v < 32               2     +16
v >= 32                   3     +48
========================= ===== =========

A position's decision is 8 bits, from the least significant pair: X real, X
imaginary, Y real, Y imaginary. An overlap bus carries eight positions in
position order, position 0 of the bus in bits 7:0.

Symbol path
-----------

Groups and windows
~~~~~~~~~~~~~~~~~~

A group is taken at every rising edge of ``sym_clk`` at which
``soft_in_valid`` is high and the symbol domain is ready (see `Resets`_).
Groups may arrive in every cycle or with gaps of any length.

Each of the eight slices corrects four positions, slice s the positions 4s to
4s+3. It sees a window of 20 positions, 4s-8 to 4s+11, of the group that it
corrects. Window positions below 0 and above 31 come from the overlap inputs,
so a window needs decisions of the neighbouring instances and, at the ends of
the carrier, of the previous or next group. For this reason group g is
corrected only once group g+1 has arrived. Every overlap input passes a delay
line of its own that advances once per group:

=============== ============================ =================================
Register value  ``ovl_lo_in`` positions used  ``ovl_hi_in`` positions used
=============== ============================ =================================
0               of group g+1                  of group g+1
1 (reset)       of group g                    of group g
2               of group g-1                  of group g-1
=============== ============================ =================================

An interior instance uses delay 1 on both sides. The instance that holds
carrier positions 0 to 31 takes ``ovl_lo_in`` from the instance holding 96 to
127 with delay 2, and the instance that holds 96 to 127 takes ``ovl_hi_in``
from the first one with delay 0. Window position -8+i (i = 0 to 7) is
``ovl_lo_in`` position i, and window position 32+i is ``ovl_hi_in`` position
i. The delay lines load only the overlap sampled for a taken group (edge k+2),
so the overlap pins are ignored while the symbol domain is in reset. Entries
that have not been loaded since the symbol domain's reset read as zero
(decision index 0 on every component).

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Let group g+1 be taken at rising edge k of ``sym_clk``.

* ``ovl_lo_out`` and ``ovl_hi_out`` are loaded at edge k+1 with the decisions
  of group g+1 and hold them until the next group's edge. They are zero from
  edge b+4 of a symbol reset (see `Symbol domain reset`_) until the first group
  after the reset is loaded.
* The overlap inputs for group g+1 are sampled at edge k+2. The neighbouring
  instances take the same groups at the same edges, so a neighbour's
  ``ovl_*_out`` arrives in time.
* ``corr_out_valid`` is high, and ``corr_out_data`` holds group g corrected,
  in the cycle that follows edge k+13 (the output registers are loaded at edge
  k+13). ``corr_out_valid`` is low in every other cycle.

``corr_out_data`` holds its value while ``corr_out_valid`` is low, once a
first group has been output. The latency is therefore 13 cycles counted from
the arrival of the next group.
A group that is followed by no other stays in the window stage and is not
output. In a sustained workload with a group in every cycle, one corrected
group leaves in every cycle, which is 32 symbols per cycle.

Triplets and table addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has eight lanes: lane l (l = 0 to 3) of polarization X corrects the
X components of position 4s+l, and lane l of Y the Y components. Each
polarization has ``TABLES_PER_LANE`` (T, 2 in this design) logical tables, and
every lane sums one estimate from each. Table t of a lane is addressed by the
sum of four triplets. For lane position p and polarization P, with Q the other
polarization, and decisions taken as complex levels (index 0 to 3 read as -3,
-1, +1, +3 on each component):

* even t (intra-polarization): ``P[p+m] * P[p+n] * conj(P[p+m+n])``
* odd t (cross-polarization): ``P[p+m] * Q[p+n] * conj(Q[p+m+n])``

The four offset pairs (m, n) of each table are configuration registers shared
by all lanes and both polarizations of the slice. The real and imaginary parts
of the four-triplet sum are each shifted right arithmetically by the table's
quantizer shift q (0 to 7, rounding toward minus infinity) and saturated to
-4 to +3. The table address is ``{real[2:0], imag[2:0]}``, the real part in
address bits 5:3.

Correction, second decision and residual
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table word is 64 bits. Bits 31:0 hold the real accumulator and bits 63:32
the imaginary one, each a signed 32-bit number. The estimate of a part is its
upper 12 bits (bits 31:20 of the accumulator), a signed number in units of
1/16 of the soft symbol's LSB. For each component the lane adds the estimates
of its T tables as signed numbers and rounds:

``e = (sum_of_estimates + 8) >>> 4``

The corrected component is ``c = sat8(s - e)``, where s is the soft component
and sat8 saturates to -128 to +127. The second decision applies the thresholds
above to c, and the residual is ``r = c - level`` (a signed 9-bit number).

Table update
~~~~~~~~~~~~

Every replica of a logical table holds the same words. A lookup of a lane at
read edge R is the read of its own replica at the address above. The LMS step
of a lane is its residual aligned with the soft LSB at accumulator bit 24 and
shifted right arithmetically by the slice's step size u (0 to 24):

``step = (r * 2^24) >>> u``

The step is formed at full width, so no bit is lost. The leading lane of the
slice advances 0, 1, 2, 3, 0 and so on with every group that the slice
corrects, starting at lane 0 with the first group after the symbol domain's
reset. For each logical table, the group's update is made only when the
leading lane's lookup carries the update-valid bit, which is the lookup's
valid bit and the slice's adaptation enable, both at the read edge. The update
adds, for the real and imaginary parts separately, the sum of the steps of
every lane of that polarization whose address in that table equals the leading
lane's, the leading lane included. Steps of lanes that read other entries are
dropped. The sum is kept at full width and added to the entry's current value,
and each part of the result saturates to the signed 32-bit range. The new word
is written to all four replicas at write edge R+7.

Visibility of an update. The entry's current value includes every update
started at an earlier read edge, so no step is ever lost, even when two
leading lanes hit one entry in consecutive groups. For the estimate that a
lookup uses, an update started at read edge R is seen by every lookup at read
edge R+6 or later and by no lookup before R+6. Lookups of one group are at the
same read edge, and the read edge of group g is edge k+8 when group g+1 is
taken at edge k. So in a sustained workload a group uses the updates of groups
up to six groups earlier and not of the five groups before it.

Statistics
~~~~~~~~~~

Each slice keeps, for each polarization, the sum of squared residuals
``r_real^2 + r_imag^2`` and the count of symbols whose second decision differs
from the first-pass decision in either component, over all four lanes and all
corrected groups of a window. The window is a number of groups set by the
register ``STATS_WINDOW``. When the group that completes a window has been
added, both figures are copied to the readable result and the sums restart
from zero. The sum saturates at 40 bits and the count at 24 bits. Results read
as zero until the first window completes. A write to ``STATS_WINDOW`` restarts
the window and clears the running sums but not the result.

Configuration network
---------------------

The four instances of a carrier form a chain on the configuration streams.
Each instance has a 32-bit stream in (``cfg_in_*``) and out (``cfg_out_*``),
with the usual valid and ready handshake. Bit 31 marks a header word. A data
word carries 31 bits of payload in bits 30:0.

Header word
~~~~~~~~~~~

======= ============= ====================================================
Bits    Field         Meaning
======= ============= ====================================================
31      header        1
30      type          0 request, 1 response
29:27   hops          request: instances still to pass; response: instances passed
26:24   opcode        0 register write, 1 register read, 2 table word read,
                      3 statistics read, 4 to 7 reserved
23:20   slice         0 to 7 a slice, 15 the instance's own registers
19:10   address       register, table entry or statistics address
9:1     (zero)        sent as 0, ignored on input and forwarded unchanged
0       error         responses only: the request was refused
======= ============= ====================================================

Packets
~~~~~~~

=================================== ================= ===================================
Packet                              Words             Data words
=================================== ================= ===================================
request, opcode 0                   2                 value in bits 30:0
request, other opcodes              1
response, opcode 0 or 4 to 7        1
response, opcode 1                  2                 register value
response, opcode 2 or 3             4                 a 64-bit value D: D[30:0], D[61:31],
                                                      D[63:62] in bits 1:0 of the last,
                                                      bits 30:2 zero
=================================== ================= ===================================

``cfg_out_data`` is zero while ``cfg_out_valid`` is low. Every instance takes
words on ``cfg_in`` and checks them in packets. A packet
is complete when the number of words given by its header has arrived. A header
that arrives before the current packet is complete ends that packet, which is
dropped, and starts a new one. A data word that arrives with no packet open is
dropped. After a configuration reset an instance therefore drops words until a
header arrives. A packet that a reset cuts is lost and gets no response.

A complete packet is handled as follows:

* a request with hops 0 is executed by this instance, which then sends a
  response with hops 0, the same opcode, slice and address, and the error bit;
* a request with hops above 0 is sent on with hops decreased by one;
* a response is sent on with hops increased by one (held at 7).

Packets leave ``cfg_out`` whole: no word of another packet comes between the
words of one packet. Forwarded packets leave in the order in which they were
completed, and responses in the order of their requests. Where a forwarded
packet and a response are both waiting, the order between them is free.
Requests for this instance are executed one at a time and in order.
``cfg_in_ready`` may be low for any number of cycles while a packet waits.

Execution
~~~~~~~~~

A register write checks its value first. The following requests are refused:
a write of an illegal value or to an address that is not listed below, a
request with a slice number from 8 to 14 or a reserved opcode, a read of an
unlisted register, a table word read with a table number of T or more or with
address bit 9 set, a statistics read at an address above 1, and a table word
or statistics read of slice 15. Every refused request, reads included, sets
the sticky error bit ``STATUS.error``, changes nothing else and returns a
response with the error bit set. A refused read returns zero data. The
response to a write is sent after the register holds the new value.

Registers of slice s (slice field s = 0 to 7), with t from 0 to T-1:

======= =============== ====== ======= ==========================================
Address Name            Bits   Reset   Legal values and meaning
======= =============== ====== ======= ==========================================
0x000   STEP            4:0    8       step size u, 0 to 24
0x001   ADAPT           0      0       adaptation enable
0x002   STATS_WINDOW    15:0   1024    groups per statistics window, 1 to 65535
0x010+  TRIPLET_t_k     9:0    below   m in 4:0, n in 9:5, both signed, for triplet
4t+k                                   k (0 to 3) of table t; m, n and m+n
                                       within -8 to +8
0x020+t QSHIFT_t        2:0    5       quantizer shift q of table t
======= =============== ====== ======= ==========================================

The reset offsets of every table are (m, n) = (1, 1), (-1, -1), (1, 2) and
(-2, -1) for triplets 0 to 3. Bits above those listed read as zero and must be
written as zero.

Registers of the instance (slice field 15):

======= =============== ====== ======= ==========================================
Address Name            Bits   Reset   Legal values and meaning
======= =============== ====== ======= ==========================================
0x000   OVL_DELAY       3:0    0x5     bits 1:0 delay of ``ovl_lo_in``, bits 3:2 of
                                       ``ovl_hi_in``, each 0 to 2
0x001   STATUS          0      0       sticky error bit; writing 1 clears it,
                                       writing 0 leaves it
======= =============== ====== ======= ==========================================

Table word read (opcode 2): the address is ``{polarization, table, entry}``,
with the polarization (0 X, 1 Y) in bit 8, the table in bits 7:6 and the entry
in bits 5:0. The read takes the read port of lane 0's replica of that table
for one cycle, at a read edge R of the slice's choosing. The 64-bit word
returned is the entry after every update started at read edge R-6 or earlier.
In that cycle:

* lane 0 of that polarization leaves that table's estimate out of its sum;
* lane 0 of that polarization adds no step to any table and is left out of the
  statistics;
* if lane 0 leads in that cycle, no table of that polarization is updated in
  that cycle, and the steps of lanes 1 to 3 are dropped.

If the read edge carries no group, no lane leads and nothing is dropped.

Statistics read (opcode 3): address 0 is X and 1 is Y. The 64-bit value holds
the squared sum in bits 39:0 and the count in bits 63:40. It is the last
result at one read edge of the slice's choosing between the request's arrival
and its response, as for a register write below.

A register write under traffic takes effect at one read edge of the slice's
choosing between the request's arrival and its response. The arrival is the
``cfg_clk`` edge that takes the request's last word, and the response is the
``cfg_clk`` edge at which its header is first offered on ``cfg_out``. Every
lookup at the chosen edge or later uses the new value, and none before it.
Offsets and quantizer shifts apply from the lookup's address, the step size and
adaptation enable from the lookup's read edge.

Resets
------

The two domains reset independently. ``sym_rst_n`` and ``cfg_rst_n`` are
asynchronous and must be held low for at least four cycles of their own
clock. Each passes a two-stage synchronizer in its own domain, and the
registers behind it take the synchronized reset synchronously. In
``test_mode`` the synchronizers are bypassed.

Symbol domain reset
~~~~~~~~~~~~~~~~~~~

Let edge b be the first rising edge of ``sym_clk`` that samples ``sym_rst_n``
low, and edge a the first that samples it high after the reset. After the
reset, every slice clears all its table entries to zero through the write
ports, which takes 64 cycles. The symbol domain counts as in reset until the
first group can be taken:

* Groups presented at edges b to b+2 are still taken as far as the overlap
  outputs, which show their decisions until edge b+4 and are zero from it.
  Groups presented from edge b+3 to edge a+79 are ignored, and a group
  presented at edge a+80 or later is taken.
* ``corr_out_valid`` is low from edge b+4 until the first group after the
  reset is output. A group whose output register is loaded before edge b+4
  still leaves with ``corr_out_valid``, and every later group in flight is
  lost. ``corr_out_data`` holds its value through the reset.
* All symbol-domain registers return to their reset values (the register map
  above, ``STATUS`` included), the window delay lines to zero, the leading lane
  to 0 and the statistics to zero.
* No configuration request is executed while the domain is in reset.

A symbol reset leaves the configuration domain running, and forwarded packets
keep moving. The configuration port closes as soon as ``sym_rst_n`` falls,
before the symbol registers take the reset. A flag in the ``cfg_clk`` domain is
set within 1 ns of ``sym_rst_n`` falling, and the port's ready register takes it
at the first ``cfg_clk`` edge after that, so ``cfg_in_ready`` is low at every
``cfg_clk`` edge that comes 3.5 ns or more after ``sym_rst_n`` falls. It stays
low until the symbol domain has left its reset, and a request is taken again
only after that. A word may therefore still be taken at the ``cfg_clk`` edges
of the first 3.5 ns after ``sym_rst_n`` falls, two edges at most:

* a request whose last word is taken at one of those edges is discarded without
  a response;
* a request that was waiting for the symbol domain or being executed when
  ``sym_rst_n`` fell is answered only if its result reaches the port within
  those 3.5 ns, and is otherwise discarded without a response. With
  ``cfg_out_ready`` high, such a response is offered on ``cfg_out`` from a
  ``cfg_clk`` edge within 6 ns of the fall;
* a packet that is still incomplete when the port closes keeps its words, takes
  the rest once the port opens again after the reset, and is then handled
  normally.

Every request whose last word is taken after the reset is executed and
answered as usual.

Configuration domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_in_ready`` and ``cfg_out_valid`` fall at the third ``cfg_clk`` edge that
samples ``cfg_rst_n`` low. At that edge the reset empties the packet buffers
and discards every packet in them, a packet whose word is taken at that edge
included. A request being executed is discarded as well, and its result is
dropped without a response. A write being executed may still take effect, and
the registers in the symbol domain otherwise keep their values. The symbol path
runs on unchanged. Both signals stay low for the rest of the reset, and
``cfg_in_ready`` stays low until the instance can take a packet again, which is
at most 40 ``cfg_clk`` cycles after the reset ends while the symbol domain is
out of reset. The first word accepted after that is handled normally.

Partition ``nlc_slice``
-----------------------

The eight slices are identical and take no parameter. Every data port is
registered inside the slice, and every net between the top level's strip and a
slice is registered in the strip.

================ ===== === ======================================================
Port             Width Dir Use
================ ===== === ======================================================
``sym_clk``      1     in  symbol clock
``rst_n``        1     in  synchronous reset from the strip, active low
``scan_en``      1     in  scan shift enable
``test_mode``    1     in  test mode
``scan_in``      8     in  chain inputs
``scan_out``     8     out chain outputs
``win_valid``    1     in  a window is presented
``win_dec``      160   in  decisions of window positions 4s-8+i at bits 8i+7:8i
``win_soft``     128   in  soft symbols of positions 4s to 4s+3
``corr_valid``   1     out a corrected window is presented
``corr_data``    128   out corrected symbols of positions 4s to 4s+3
``reg_valid``    1     in  one-cycle register request
``reg_op``       2     in  0 write, 1 read, 2 table word read, 3 statistics read
``reg_addr``     10    in  address as in the header
``reg_wdata``    31    in  write value
``rsp_valid``    1     out one-cycle response, at most 16 cycles after the request
``rsp_data``     64    out read value (zero for a write)
================ ===== === ======================================================

A window taken at edge x gives ``corr_valid`` and ``corr_data`` from the
output register loaded at edge x+8, and its lookups have read edge x+4. The
slice clears its tables after ``rst_n`` rises and is ready within 72 cycles.
The top level checks register values before a request reaches a slice, so the
slice executes every request that it gets.
