select_tree: buffer trees for the high-fanout nets at placement
==================================================================

The worst setup path of release2 before the ECO (-0.194 ns at slow after
detailed routing) starts at ``u_trellis.u_tap_turn.index[0]``. Its net has 168
loads besides buffers, spread over about 770 um, and placement buffered it with
30 ``sg13g2_buf_1`` cells ten levels deep. The runs below change placement so
that such nets get a tree instead. Every run starts from release2's floorplan
(``2_floorplan.odb`` of commit ``939fc09``) on two CPUs: two placements ran
side by side with one thread each, and the tree and routing stages with two
threads. The run folders are under ``/var/cache/monteria_eq/selK``, and the
trials on release2's placement are in its ``scratch`` folder.

Cause
-----

The chain is not built by the design repair that ``flow/place.tcl`` calls. Its
buffers are named ``place<N>``, which is the name that the resizer's full
rebuffering gives them when timing-driven global placement calls it.
``global_placement -timing_driven`` runs design repair and then rebuffers every
net at each timing-driven iteration, and by default it keeps the result
(``-keep_resize_below_overflow`` is 1.0). The log of release2's placement shows
both rounds::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
        final |     +5.0% |     171 |   10823 |          1514 |         0
       Iter   |    Area   | Removed | Inserted |   Pins
        final |     +0.9% |   10823 |    12002 |         0
    ...
        final |     -0.7% |   12432 |    11271 |         0

After scan stitching, design repair found only 106 nets over the fanout limit,
and ``index[0]`` was not among them, because every buffer of its chain already
drives 8 loads or fewer.

The rebuffering keeps the topology of the net's Steiner tree and places buffers
only on it. For loads strung along a band, that tree is a spine, and the
fanout limit of 8 forces a buffer every few loads along the spine. After
buffering for timing, the rebuffering gives up a quarter of the projected
positive slack, and a small share of the path delay, to recover area, so the
smallest buffer is chosen wherever the slack allows it. At placement the
``index[0]`` path had +0.287 ns with ideal clocks, and ten ``sg13g2_buf_1``
stages took 3.30 ns of it:

.. code-block:: text

     3    0.012    0.104    0.350    0.350 ^ u_trellis.u_tap_turn.index[0]$_DFFE_PN0P_/Q
     8    0.058    0.369    0.400    0.750 ^ place32853/X (sg13g2_buf_1)
     ...
     8    0.041    0.264    0.349    3.648 ^ place32841/X (sg13g2_buf_1)

Running the same rebuffering again on release2's final placement
(``rsz::fully_rebuffer`` on that one pin, a trial in ``scratch``) gave eight
``sg13g2_buf_1`` in series and +0.045 ns, so the chain does not come from the
cells having moved after the round that built it.

Design repair's own fanout repair splits the loads by region and builds a
tree, but it places the smallest buffer at the load nearest the driver and
does not look at timing. With ``-keep_resize_below_overflow 0`` (run
``keep0``) every net was buffered that way, and the placed WNS fell to -8.422 ns
(TNS -4,325 ns, 54 slew violators).

The earlier stop of ``repair_design -buffer_gain 4`` with ``EST-0104`` does
not come from a stale estimate, because ``flow/place.tcl`` estimates the
parasitics after scan stitching. In this OpenROAD build ``-buffer_gain`` is deprecated
(``RSZ-0149``) and means ``-pre_placement``, whose early sizing round inserts
its buffers before design repair opens its incremental parasitics, and the
check at that point stops on the pending changes. This was read from the
source and was not tried again.

Fix
---

The change below was committed as ``3c175f2`` and reverted after the results
that follow. After scan stitching, ``flow/place.tcl`` removed the ``place<N>`` buffers
in the tree of every net with more than 64 loads (eight times the fanout
limit), 6,336 buffers on 138 nets. Design repair then built region trees for
those nets, and ``repair_timing -setup -setup_margin 0.1 -skip_buffering``,
with ``test_mode`` held low, sized the new cells before legalization. The
other 4,935 ``place<N>`` buffers stayed as placement made them.

Timing repair at this stage was kept from buffering, since its rebuffering
follows the Steiner tree again. With buffering (run ``trees1``) it put 26
``sg13g2_buf_1`` in series on the worst path, from ``u_burst_ctrl.fit_half``
to ``u_fit.u_whiten.vector[122]``, and the placed WNS was -0.324 ns. Trials
on release2's placement in ``scratch``, with buffering in timing repair,
showed that a threshold of 32 loads (348 nets) does worse than 64 (-0.507 ns
against -0.282 ns).

``remove_buffers`` reported ``RSZ-0026 Removed 29591 buffers`` for the 6,336
instances it was given. The netlist shows that exactly those were removed
(``place<N>`` buffers 11,271 before, 4,935 after), so the message count is
wrong, not the removal. Called without instances, the command removes every
buffer in the design, so the script calls it only with a list.

Results
-------

Run ``trees2`` is the flow of commit ``3c175f2``. It ran ``flow/place.tcl``
with one comment and one step title worded differently, then ``flow/cts.tcl``
and ``flow/route.tcl`` unchanged, with ``FLOW_BUILD`` pointing at its own
folder. The place checks of ``make place`` (``flow/check.tcl`` in func and shift mode,
``scripts/check_floorplan.py``) pass on its placement.

.. list-table::
   :header-rows: 1

   * - Figure at placement (slow, ideal clocks)
     - release2
     - keep0
     - trees1
     - trees2
   * - Setup WNS / TNS (ns)
     - -0.150 / -0.7
     - -8.422 / -4,325.3
     - -0.324 / -0.4
     - -0.024 / -0.0
   * - Worst path
     - ``u_fit.u_whiten.running`` to ``u_fit.mac_b[53]``
     - ends at ``u_fit.mac_a[51]``
     - ``u_burst_ctrl.fit_half`` to ``u_fit.u_whiten.vector[122]``
     - ``u_fit.u_whiten.running`` to ``u_fit.mac_b[51]``
   * - ``index[0]`` tree: buffers, levels
     - 30 ``sg13g2_buf_1``, 10
     - 28 ``sg13g2_buf_1``, 4
     - 30 ``sg13g2_buf_1``, 5
     - 30 ``sg13g2_buf_1``, 5
   * - Worst path through ``index[0]``
     - +0.287 ns (to ``stage_diff[12]``)
     - not examined
     - not examined
     - +0.144 ns (to ``stage_sum[11]``)
   * - Hold WNS at fast
     - -0.26 ns
     - -0.27 ns
     - -0.26 ns
     - -0.26 ns
   * - Slew, capacitance, fanout violators
     - 0
     - 54 (slew)
     - 0
     - 0
   * - Cells
     - 83,697
     - 83,879
     - 84,264
     - 84,204
   * - Standard cell area (um2)
     - 1,315,952
     - 1,318,702
     - 1,320,058
     - 1,319,441

The placed hold figure is the usual miss at the data pins of
``u_burst_buffer.u_half0.u_macro`` with ideal clocks, which the tree stage
repairs.

The tree of ``index[0]`` is half as deep, but its buffers were not upsized,
because the paths through it were not critical at placement. The worst path
from ``index[0]`` now runs through the select decode net behind
``_141565_``, whose rebuilt tree has four levels, and it lost 0.143 ns at
placement. ``u_burst_ctrl.fit_half`` (241 loads, release2's worst path at
global route) still has six levels.

After the tree (``flow/cts.tcl``, slow corner, propagated clocks), trees2 is
worse than release2:

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - release2
     - trees2
   * - Setup WNS / TNS (ns)
     - +0.079 / 0.0
     - -0.522 / -0.8
   * - Hold WNS / TNS at fast (ns)
     - +0.089 / 0.0
     - +0.090 / 0.0
   * - Setup repair
     - 17 buffers, 83 cells resized
     - 206 buffers, 608 cells resized, 5 removed
   * - Hold buffers
     - 1,096
     - 1,122
   * - Cells at legalization
     - 87,477
     - 88,205

The setup repair of the tree stage reported +0.093 ns in its own view, with
``scan_en`` free, and then ``RSZ-0062 Unable to repair all setup
violations``. Its worst path after the stage runs from
``u_burst_ctrl.fit_half`` to ``u_fit.u_cov.u_residual.residual[19]``, and
2.85 ns of its 7.18 ns are a chain that the repair itself built:

.. code-block:: text

     2    0.011    0.216    0.303    6.165 ^ _217151_/Y (sg13g2_xnor2_1)
     1    0.007    0.066    0.203    6.368 ^ rebuffer43278/X (sg13g2_buf_1)
     1    0.004    0.041    0.122    6.490 ^ rebuffer43273/X (sg13g2_buf_1)
     ...
     1    0.006    0.053    0.115    9.011 ^ rebuffer43224/X (sg13g2_buf_1)
     1    0.021    0.331    0.309    9.320 ^ _217546_/Y (sg13g2_xnor2_1)

These are 24 ``sg13g2_buf_1`` in series, each with a fanout of one, the same
pattern as in trees1 at placement. The fan-out part of the path, the rebuilt
tree of ``fit_half`` and the net behind ``_206062_``, was upsized to
``sg13g2_buf_8`` and ``sg13g2_buf_4`` and takes 1.60 ns from the register's
output to the last buffer.

Timed again in a session of its own (``flow/post_place.tcl`` with
propagated clocks, a trial in ``scratch``; port budgets are not counted from
the tree there, so only register paths compare), the worst path through
``index[0]`` after the tree has +0.184 ns in release2 and +0.170 ns in
trees2. The select net now reaches its critical load through two buffers
instead of ten, but the path turns at the select decode net, whose rebuilt
tree is four levels deep, so the path as a whole did not gain.

After global routing (``flow/route.tcl``, run to its end in trees2) the gap
is wider:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - release2
     - trees2
   * - Setup WNS / TNS (ns)
     - -0.130 / -0.1
     - -0.896 / -5.8
   * - Worst path
     - ``u_burst_ctrl.fit_half`` to ``u_fit.u_cov.u_residual.residual[31]``
     - ``u_trellis.token_inject[1]`` to ``u_trellis.g_acs[0].u_feedback.pair[55]``
   * - Hold WNS / TNS at fast (ns)
     - +0.100 / 0.0
     - +0.090 / 0.0
   * - Overflow
     - 0
     - 0
   * - Cells at the last legalization
     - 88,025
     - 88,863

The worst path at global route passes a net that was not rebuilt (a
``place<N>`` tree below 64 loads), where the routing stage's design repair
added ``fanout45123`` (``sg13g2_buf_1``, 0.973 ns slew, 0.859 ns delay).
Detailed routing was not run.

Open items
----------

- The aim is not met. Rebuilding the trees gains 0.126 ns of placed WNS, but
  the tree stage ends 0.601 ns worse than release2, and the path through
  ``index[0]`` does not gain after the tree. At global route
  trees2 has -0.896 ns against -0.130 ns. The flow change is therefore
  reverted on this branch, and ``flow/place.tcl`` is as in ``939fc09``.
- The region trees of design repair are timing-blind. They place the
  smallest buffer at the load nearest the driver and do not put the critical
  loads near the root, so a rebuilt tree can be slower than the one it
  replaces, as on the select decode net behind ``_141565_``.
- Setup repair with buffering built long chains of single-fanout
  ``sg13g2_buf_1`` at placement (26 in trees1) and in the tree stage (24 in
  trees2). ``flow/cts.tcl`` and ``flow/route.tcl`` were not changed here, so
  the tree stage still buffers that way.
- The threshold of 64 loads and the 0.1 ns margin at placement were each
  chosen from two trials, not swept.
- ``RSZ-0026`` reports a wrong count for ``remove_buffers`` with a list of
  instances.
- ``repair_design -pre_placement`` (``-buffer_gain``) was not tried in this
  build, for the reason given under Cause.
- The duplicated select register in the RTL, kept apart through synthesis,
  was not started. It would need a new bench, coverage and mutant run and a
  record in ``runs/rtl_freeze.rst``.
- trees2's placement took 9 minutes on one thread, its tree stage 31
  minutes and its global route 27 minutes on two.
