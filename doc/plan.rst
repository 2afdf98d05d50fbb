Monteria-EQ specification
=========================

Monteria-EQ is the noise-predictive 8PSK equalizer of an EDGE telematics
baseband. It is one flat block, ``monteria_eq``, on IHP SG13G2 at 133 MHz
(7.5 ns), closed for AEC-Q100 Grade 1 with a 4% late cell derate for aging.
The synchronizer hands it one normal burst at a time, as derotated samples at
two per symbol, together with the channel taps that it has estimated. The block
fits an order-2 vector noise predictor on the training sequence, whitens the
channel, runs an 8-state reduced-state trellis with per-survivor feedback, and
streams soft bits to the deinterleaver. Ports, registers and resets are in the
interface page. This page gives the algorithm with its number formats, the
units, memories and clocks, and the floorplan.

The bit-exact reference model in ``model/`` is the arithmetic definition of
this page. Where a rounding is not written here, the model's is meant.

Signal model
------------

Symbol period k of a burst holds two complex samples, ``r[k][p]`` for phase
p = 0, 1. The channel seen by the equalizer is::

    r[k][p] = sum over j = 0..5 of h[j][p] * s(x[k-j]) + n[k][p]

where ``x[k]`` is the 8PSK symbol index 0 to 7 and ``s(m) = exp(j*pi*m/4)``.
The symbol index follows 3GPP TS 45.004, clause 3.2, and so does the bit
mapping, listed below with d(3i) as bit 0.

.. list-table:: Symbol bits
   :header-rows: 1

   * - Symbol
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - d(3i), d(3i+1), d(3i+2)
     - 1 1 1
     - 0 1 1
     - 0 1 0
     - 0 0 0
     - 0 0 1
     - 1 0 1
     - 1 0 0
     - 1 1 0

Tail symbols (0 to 2 and 145 to 147) carry bits 1 1 1, which is symbol 0.
Symbols before the burst (k < 0) are taken as symbol 0 too. The 26 training
symbols (61 to 86) are the training sequence code's 26 bits of 3GPP TS 45.002,
clause 5.2.3, with bit 0 sent as symbol 0 and bit 1 as symbol 4, so every
training symbol is +1 or -1. The eight codes are typed into the model and the
RTL from that clause.

Noise-predictive fit
--------------------

The fit runs on the four 16x16+36 multiply-accumulators. Each MAC follows the
MAC of "A series-regulated mixed swing QuadRail 16x16+36-bit MAC" (sections
3.0 and 4.0): a radix-4 Booth-recoded multiplier whose partial products are
reduced by a tree of (3,2) counters to two rows, one pipeline register, and a
36-bit carry-lookahead accumulator. The accumulator is itself split by one
register between its low and high 18 bits, so the MAC takes a new product every
cycle and gives the sum two cycles after the last one. The Booth recoding and
the carry-save tree also follow "Energy-efficient 32x32-bit multiplier in
tunable near-zero threshold CMOS" (section 2).

**Residuals.** For the 21 symbol periods k = 66 to 86, whose six channel symbols
all lie in the training sequence::

    e[k][p] = r[k][p] - sum over j = 0..5 of h[j][p] * t[k-j]

with ``t = +1 or -1``. Each component is exact in 16 bits.

**Covariances.** With ``e[k]`` the 2-vector over both phases::

    R_l = sum over k = 66+l .. 86 of e[k] * e[k-l]^H,   l = 0, 1, 2

Each is a 2x2 complex matrix, exact in the 36-bit accumulators. R0 is
Hermitian, so the fit forms 3 + 4 + 4 = 11 complex sums. Dividing all three by
the same count (21) keeps the block-Toeplitz matrix positive semidefinite, so
the fit leaves the counts out and only scales.

**Scaling and loading.** The fit shifts every R right by the smallest even
``s`` that brings the larger diagonal element of R0 below 2^14, then adds
``d = (trace(R0) >> 7) + 1`` to both diagonal elements of R0. The shifted and
loaded values are 16-bit.

**Solve.** The predictor ``P1, P2`` (2x2 complex) satisfies::

    [P1 P2] * [[R0, R1], [R1^H, R0]] = [R1 R2]

The solver eliminates the 4x4 Hermitian system with its two right-hand sides
``[R1^H; R2^H]`` in place, pivot by pivot, without pivot search. Each pivot is
the real part of the diagonal element, at least 1. Its reciprocal is
normalized: the pivot is shifted left by z until it lies in [2^14, 2^15), and a
16-cycle restoring divider gives ``inv = min(32767, 2^29 / (pivot << z))``.
The elimination factors are 16-bit with 10 fraction bits, the updated elements
stay 16-bit and saturate, and back substitution gives ``P1`` and ``P2`` as
16-bit values with 12 fraction bits (saturating at +/-8).

**Innovation and its factor.** ``Q = R0 - P1 R1^H - P2 R2^H`` is summed
exactly and rounded once by 12 bits, and only ``q00``, ``q10`` and ``q11`` are kept,
the diagonal at least 1. Its Cholesky factor ``L`` is formed with 7 fraction
bits: ``l00 = isqrt(q00 << 14)``, ``l10 = q10 << 14 / l00`` and ``l11 =
isqrt((q11 << 14) - |l10|^2)`` with the argument at least 2^14. The square root
is a 16-cycle restoring square root, and every quotient of the fit comes from
the divider, truncated and saturated to 16 bits.

**Whitening filter.** With ``K = 9385`` (2048 * sqrt(21)), the whitening
matrix is ``A0 = [[a, 0], [b, c]]`` with ``a = K << 11 / l00``,
``c = K << 11 / l11`` and ``b = -(l10 * c rounded by 15 bits) << 15 / l00``, all 16-bit
with 11 fraction bits. Then ``A1 = A0 * P1`` and ``A2 = A0 * P2``, rounded by
12 bits. The common exponent of the three is ``sw = 11 + s/2``, which also
takes out the scaling of the covariances, so the whitened innovation noise is
about 16 units rms on each phase (256 units of power). The whitened taps and
samples are::

    g[j] = A0 h[j] - A1 h[j-1] - A2 h[j-2],   j = 0..7   (h outside 0..5 is 0)
    w[k] = A0 r[k] - A1 r[k-1] - A2 r[k-2],   k = 0..147 (r[-1] = r[-2] = 0)

each summed exactly, rounded by ``sw + e`` bits and saturated to 12 bits per
component. The extra shift ``e`` caps the gain at a high signal-to-noise
ratio: it is the smallest e >= 0 for which the sum, over the eight taps, of
the magnitudes of the real and imaginary sums of ``g`` stays below
``1024 << (sw + e)`` on both phases. Without it the whitened samples clip at
12 bits above about 32 dB, and the decisions fail. With it the noiseless part
of every whitened sample stays below 1024, and the noise is then below 16
units, so the soft values only grow. Every rounding in the fit adds half an LSB and shifts right
(arithmetic), and every saturation clamps to the signed range of its width.

**Modes.** ``fit`` runs all of the above and writes slot ``slot`` of the
predictor store. ``bypass`` leaves the solve out: ``P1 = P2 = 0``, ``Q`` is the
loaded R0, and the slot is written as for ``fit``. ``reuse`` of a valid slot
reads ``A0``, ``A1``, ``A2`` and their exponent ``sw`` from the slot, forms the
whitened taps from the burst's own ``h0`` to ``h5`` with a new cap ``e``, and
writes words 5 to 11 back. The stored predictor therefore carries the noise statistics from frame to
frame, while the channel is always the one that the synchronizer has just
measured. ``reuse`` of an invalid slot runs as ``fit``.

**Predictor store record.** Slot s occupies words 12s to 12s+11 of the 64x64
store.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents (16-bit fields from bit 0 upward)
   * - 0
     - ``A0``: a, b real, b imaginary, c
   * - 1, 2
     - ``A1`` row 0 (re, im of columns 0 and 1), then row 1
   * - 3, 4
     - ``A2`` the same
   * - 5 to 10
     - whitened taps g0 to g7, each 48 bits in the sample format, packed as one
       384-bit string from bit 0 of word 5
   * - 11
     - bits 5:0 the exponent ``sw``, bits 13:8 the shift ``s``, bits 21:16 the
       cap ``e`` of this burst, other bits 0

Every write sequence to a slot clears its valid bit first and sets it with its
last write, so a slot cut off by ``rst_n`` is never reused.

Sample whitening
----------------

Whitening runs on the MAC array once the whitened taps are ready, one symbol
period at a time, about 12 cycles each, and feeds the trellis through a
four-entry queue. It reads the burst buffer once for each symbol period.

Trellis
-------

The trellis has eight states, the state at time k being the symbol ``x[k]``.
Step k (k = 0 to 147) extends every valid source state a (= ``x[k-1]``) to the
destinations b (= ``x[k]``) that step k allows. A tail or training symbol is
known, so its step has the one destination ``c``; every other step has all
eight. Before step 0 only state 0 is valid, with metric 0 and a history of
symbol 0.

**Rotation.** ``rot(v, m)`` turns a complex value ``v = (i, q)`` by ``s(m)``.
For even m it is exact: (i, q), (-q, i), (-i, -q), (q, -i) for m = 0, 2, 4, 6.
For odd m the value is first turned by 45 degrees, to
``(rnd8((i - q) * 181), rnd8((i + q) * 181))`` with ``rnd8(z) = (z + 128) >> 8``
(arithmetic shift), and then by the even m - 1. A turned 12-bit tap is 13 bits.

**Per-survivor feedback.** Each state a keeps the six symbols before it,
``hist[a][0..5] = x[k-2] .. x[k-7]``. For each phase::

    F[a] = rot(g1, a) + sum over j = 2..7 of rot(g[j], hist[a][j-2])

exact in 16 bits.

**Branch metric.** For each phase p and component, ``y = sat12(w[k] -
rot(g0, b) - F[a])``, saturated to -2048 .. 2047. Then::

    BM(a, b) = min(1023, (sum of the four squares) >> 8)

**Add-compare-select.** Path metrics are 14-bit and wrap. ``cand(a, b) =
(PM(a) + BM(a, b)) mod 2^14``, and u is better than v when
``(u - v) mod 2^14 >= 2^13`` (u is smaller). Only valid sources take part.
Ties go to the lower source index. For each destination b the compare finds:

- the best source ``a*``, which gives ``PM'(b)``, the survivor pointer and
  ``hist'[b] = a*, hist[a*][0..4]``,
- the competitor ``c``: the best source other than ``a*``, and
  ``dc = min(31, cand(c, b) - cand(a*, b))``,
- for each bit i of the symbol map, the best source whose bit i differs from
  that of ``a*``, with its difference ``D_i``.

Every destination that the step allows becomes valid, and every other one
invalid. A step with more than one valid source is a comparing step. There are
exactly 116 in a burst (steps 4 to 61 and 88 to 145); the others have one
source.

**Decision word** (two-port 256x32, one word a step): the survivor pointer of
destination b in bits 3b+2 : 3b, 0 for a destination that the step does not
allow, and bits 31:24 zero.

**Metric-difference field** (256x64, two words for each comparing step): 16
bits for each destination b, at bits 16(b mod 4) + 15 : 16(b mod 4) of the
first word for b < 4 and the second for b >= 4:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:13
     - competitor ``c``
   * - 12:8
     - ``dc``
   * - 7:4
     - ``q_lo``
   * - 3:0
     - ``q_hi``

The bits i where ``c`` agrees with ``a*`` are taken in rising order, and the
first gets ``q_lo = min(15, D_i >> 1)``, the second ``q_hi``. An unused field
is 15, and so is a field for a bit with no valid opposite source. A destination
that the step does not allow has field 0. The competitor of each bit that ``c``
changes is ``c`` itself, with difference ``dc``, so only the bits on which the
competitor agrees need their own difference, and 16 bits carry the best
opposite-bit difference of all three bits.

Traceback and soft output
-------------------------

Traceback starts from the known final state (``x[147] = 0``) and goes back one
step a cycle. At step k it reads ``x[k-1]`` from the decision word. Each bit i
of each symbol m has a reliability ``R[m][i]``, starting at 31. At a comparing
step k, with ``(c, dc, q_lo, q_hi)`` read for destination ``x[k]``:

1. For symbol k-1, a bit where ``c`` differs from ``x[k-1]`` takes
   ``R = min(R, dc)``. The agreeing bits, in rising order, take
   ``min(R, 2 q_lo + 1)`` and ``min(R, 2 q_hi + 1)``.
2. A tracer follows the competitor path back from ``c`` through the decision
   words, for at most seven further symbols (m = k-2 down to k-8). At each it
   stops if the competitor symbol equals ``x[m]``; otherwise each bit where the
   two differ takes ``R = min(R, dc)``.

Symbol m is final once step m+1 is done. The soft value of bit i of a data
symbol is its hard decision as the sign and ``R[m][i]`` as the magnitude.

Traceback writes the data symbols backwards into one 116-word region of the
soft memory, and the output reads the region forwards. Each region has its own
register for the burst's slot.

Units
-----

Every unit is one module in its own file. Kit cells and macros are instantiated
only in the wrappers. ``LANES`` (4, 8 or 16) is a parameter of the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``monteria_eq``
     - top: instances, clock gates, memory arbitration
   * - ``eq_sample_in``, ``eq_tap_in``
     - stream input, half states, descriptor and tap holders
   * - ``eq_burst_buffer``
     - two 256x48 halves, write port from input, read port for the fit
   * - ``eq_burst_ctrl``
     - orders bursts through fit, trellis and traceback, raises events
   * - ``eq_mac``, ``eq_booth_mult``, ``eq_cla_acc``
     - 16x16+36 multiply-accumulator
   * - ``eq_fit``, ``eq_solver``, ``eq_whiten``
     - residuals, covariances, solve, whitening matrices, whitened taps,
       sample whitening
   * - ``eq_pred_store``
     - 64x64 store, slot valid bits, host read port
   * - ``eq_trellis``, ``eq_feedback``, ``eq_bm_lane``, ``eq_acs``
     - trellis control, per-survivor feedback, branch-metric lanes,
       add-compare-select
   * - ``eq_sova``
     - traceback, competitor tracers, reliabilities
   * - ``eq_soft_out``
     - soft stream from the soft memory
   * - ``eq_apb_bridge``, ``eq_regs``
     - APB slave in ``pclk``, registers in ``clk``
   * - ``eq_sram_256x48``, ``eq_sram_64x64``, ``eq_sram_2p_256x32``,
       ``eq_sram_256x64``, ``eq_sram_256x32``
     - SRAM wrappers
   * - ``eq_clock_gate``, ``eq_sync``, ``eq_reset_sync``
     - clock gate, two-stage synchronizer, reset synchronizer

Lanes are organized by source state. At eight lanes every lane computes, in
one cycle, the branch from its source state into one destination, so the
compare receives the eight candidates of one destination together, and a
full step issues eight destinations in eight cycles. Feedback for the next
step, lane latency, the two-cycle compare and the survivor update take the
other eight, so a full step takes 16 cycles. A step with one destination
issues one. At 16 lanes two destinations are issued a cycle into two compare
units. At 4 lanes each destination's candidates arrive over two cycles into a
merge stage.

The lane count is 4, chosen by trial synthesis (the count nearest the
32,000-cell estimate). At four lanes a full step takes 24 cycles and a
one-destination step 10, so the trellis of a burst takes 3,127 cycles; the
budget below is the plan at eight lanes. For a burst into an idle block with
``soft_ready`` high, the latency depends only on the mode and on whether the
cap e is 0, since a capped burst makes a second pass over the whitened taps:
fit 4,236 cycles at e = 0 and 4,338 at e > 0, bypass 3,934 and 4,036. Fit
bursts with e = 0 sent back to back at the fastest legal rate leave every
3,957 cycles in steady state, since a fit (about 830 cycles) starts only when
the trellis before it (3,127) has finished. The workload run measures 4,236
cycles of latency (a fit burst, e = 0) and a mean interval of 3,796 over the
case ``backtoback``, six bursts alternating fit and bypass; the testbench
holds it to exactly these two figures, so a change that moves either must
change them here. Every case meets the limit of 4,666 cycles.

.. list-table:: Cycle budget at eight lanes
   :header-rows: 1

   * - Phase of a burst
     - Cycles
   * - residuals and covariances
     - 300
   * - solve, factor, whitening matrices, whitened taps, store writes
     - 600
   * - trellis: 116 full steps at 16, 32 one-destination steps at 9 (11
       where a step waits for the sample whitening)
     - about 2,190
   * - traceback (overlaps the next burst)
     - 200
   * - soft output, 116 beats
     - 120
   * - burst latency, last sample to last soft beat
     - about 3,300 (limit 4,666)

The fit of a burst starts when its buffer half is full and the trellis of the
burst before it has finished. Traceback of burst n runs during the fit and
trellis of burst n+1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Where requests meet
   * - burst buffer A, B
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - one burst each, beat k at word k
     - the half being filled is never the half in work
   * - predictor store
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - five slot records
     - the fit wins; a host read waits for a free cycle
   * - decisions
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - one word a step, circular, 148 words a burst
     - port A writes, port B reads. The trellis stalls before writing into the
       previous burst's words while its traceback runs.
   * - metric differences
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - two words a comparing step, circular, 232 words a burst
     - a trellis write wins and the traceback read waits a cycle. The same
       stall as the decisions.
   * - soft reorder
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - region 0 at words 0 to 115, region 1 at 128 to 243
     - a traceback write wins and the output read waits. Traceback waits for a
       region until the output has drained it.

Every wrapper ties ``A_DLY`` (and ``B_DLY``) to 1 and the BIST inputs
inactive, registers the read data in a flop at the macro's pins with no logic
between, drives the control pins from registers that are reset synchronously
from the synchronized reset, and holds the enables inactive while ``scan_en``
is high. Whole-word writes tie the bit masks high.

Clocks and resets
-----------------

``clk`` clocks everything but the APB side of the bridge. Clock gates
(``sg13g2_slgcp_1`` behind ``eq_clock_gate``, test enable on ``scan_en``) sit
near the root, one each for the fit with the MAC array, the trellis, the
traceback, the soft output and the stream input. With no burst in the block
only the stream handshakes, control, bridge and registers are clocked. The
seven macro clock pins stay on ungated branches.

The tree is built from the clock pin on the south edge, with the five gates
beside it, so every gated branch starts at the root. The SRAM clock pins are
left out of the tree builder's balancing and are fed afterwards, each through
a buffer of its own, from the ungated register branch at the level that
arrives about 0.15 ns ahead of the mean register arrival (0.3 ns is the most
allowed). An SRAM's read takes most of a cycle (5.8 ns from clock to data at
the slow corner), so an early macro clock gives the read path the time that
the write path, whose inputs are registered a cycle ahead, does not need. The
nets from the root to the last buffer level, the nets into the clock gates
included, are trunk nets: they run on Metal4 and Metal5 at twice the minimum
width and spacing (0.40 um, 0.42 um). The tree keeps the kit's fanout limit
of 8 and a 0.4 ns clock slew, and must stay within 0.6 ns of skew and 2.7 ns
of insertion delay over every sink of ``clk``, the macro clock pins
included. Both clock pins are expected to be driven by a clock buffer of the
chip's tree at least as strong as ``sg13g2_buf_8``.

The only crossings are in the APB bridge. The request crosses into ``clk``
with a four-phase handshake while its address, direction and write data are
held in ``pclk`` registers, and the acknowledge and read data cross back the
same way. The interrupt level and the core's reset state cross into ``pclk``
through synchronizers, and ``irq`` is driven from a ``pclk`` flop. Only the
request and acknowledge flops are reset. The held address, data and direction
registers have no reset and load only at handshake points, so that a reset on
one side never changes data that the other side is sampling. After its reset
the core side serves a request only once it has seen the request low, so a
request left high by an access cut off by ``rst_n`` is never served twice.

Scan uses mux-D flops with asynchronous reset. ``test_mode`` bypasses the
reset synchronizers. There are eight chains, stitched by location: seven in
``clk`` and one in ``pclk``. No chain ends on a synchronizer's first stage.

Floorplan
---------

The data flow runs west to east. The core was sized in release 1.1 from the
synthesized cell area with scan flops (1,222,107 um2) and the 431,125 um2 of
the six macros at 52% utilization, at a width of 1.5 times the height::

    core area   = (cell area + 431,125 um2) / 0.52 = 3,177,000 um2
    core height = sqrt(core area / 1.5) = 1,455 um
    core width  = 1.5 x core height      = 2,183 um

That origin left only about 3,000 um2 of headroom before the core would grow by
a row, the pins would move and the die would pass its area limit. From release
2.0 the floorplan therefore sets the frozen outline directly: core 2,183.04 x
1,455.30 um (385 rows of 3.78 um, 4,548 sites of 0.48 um), die 2,203.20 x
1,477.98 um, core offset 10.08 um in x and 11.34 um in y. Cells and spare
cells may grow within it, and the floorplan check fails if the placed die or
core differs.

Buffers A and B take the north-west and south-west corners, with the west-edge
stream pins, input logic and MAC array between them. The predictor store lies
on the north edge east of buffer A, and the APB pins east of it in a gap of
200 um. The decision memory lies on the south edge east of buffer B, with the
clock, reset and scan pins in a 140 um gap between them. Against the east edge
the metric-difference memory (N, pins south) stands above the soft memory
(FS, pins north), with a 100 um traceback band between them and the soft pins
on the east edge beside that band. The north row needs 1,611 um and the south
row 1,439 um of the 2,183 um width. Every macro has a 10 um halo, no macro is
rotated, every channel that macro pins face is at least 80 um wide, and the
mouth of the traceback band carries a soft placement blockage. The scripts
that draw this are in ``flow/``, and ``flow/README.rst`` lists the pins and the
grid.

Spare cells
-----------

Spare cells serve metal-only repair after tape-out. They stand in groups of
one RTL module, ``eq_spare_group``, which instantiates kit cells and is
instantiated ``SPARE_GROUPS`` times in the top, so that the RTL, the
synthesized netlist and the final netlist all hold them.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_2``
     - 2
     - inversion, or a buffer from the pair
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - two-input logic, or an inverter with one input left tied
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - and-or and or-and terms
   * - ``sg13g2_mux2_2``
     - 1
     - a select, or an enable on a held value
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity change, a compare bit
   * - ``sg13g2_buf_4``
     - 1
     - a repeater on a long or heavily loaded net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold padding, since a metal-only fix cannot place a delay cell
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a register on the ungated ``clk`` branch with the core reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3
     - the group's own tie nets

The 24 tied inputs (every gate input and the flip-flop's D) share the group's
three tie nets, at most eight loads each, and every gate output is open. The
flip-flop takes ``clk`` from the ungated register branch and the synchronized
core reset, its D is tied low, and it is stitched into the nearest ``clk`` scan
chain, so that a fix that uses it needs no new clock, reset or scan wiring.

About 105 groups stand as fixed cells on a grid of about 160 um over the
standard-cell rows. A grid point that falls on a macro or its halo moves to the
nearest free row outside it, and one group stands in the south pin gap beside
the clock gates. Every standard cell then lies within 200 um (Manhattan) of a
group. The groups are placed before global placement and marked ``dont_touch``
(the flip-flop aside, since a ``dont_touch`` flip-flop stops the clock tree
builder), and synthesis, buffer removal and tie repair leave them whole. The
flip-flop ends the shorter of the group's two rows, 4.32 um short of the
group's edge, so that repair may size it up to ``sg13g2_sdfrbp_2`` in place.

A metal-only fix changes wires and vias alone:

- You pick the nearest group with free cells of the functions you need, from
  the spare cell list that ``scripts/spare_list.py`` writes from the final
  database (each group's place, its cells with their free pins, its tie nets).
- To use a gate, you cut the wire from its input pin to the tie net, on the
  pin's own Metal1 or at the first via, and route the new net to the pin. The
  other inputs may stay tied when the gate serves as an inverter (a NAND input
  tied high, a NOR input tied low).
- The output pin is open, so you only route the new net from it.
- To take over the flip-flop, you cut D from its tie net and route the new data
  to it. Clock, reset and scan enable are already wired, and the scan chain
  runs through it, so a scan pattern set must be regenerated after such a fix.
- To cut an existing net where the fix needs it, you break the wire on a
  routing layer between the old driver and the loads that move to the spare.

Sign-off counts the spare cells among its logic cells. Their only function is
metal-only repair. Sign-off's structure check finds nothing in them, its
coverage check counts no point in ``eq_spare_group`` and its mutant check's
design holds no instance of it, because a group has no output, so the sign-off
settings need no entry for them (an entry that matches nothing fails).
