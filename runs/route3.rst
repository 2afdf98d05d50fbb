route3: make signoff from a clean checkout
==========================================

route3 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit ``9163f67``, in an empty build folder, in one go. It built
every stage from the RTL to GDS, ran the whole sign-off run and then the own
checks. It is the first run whose tree moves registers that the tree builder
hangs far from their branch buffer onto a leaf, and whose design repair at
global route keeps two fifths of each slew and capacitance limit in reserve
(both from the sign-off runs on route2).

Time
----

From the stage logs' times (8 threads, beside a sign-off run of 7 jobs for
the first 30 minutes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 3
   * - floorplan, scan, placement and the placement checks
     - 16
   * - clock tree and repair
     - 5
   * - global route and repair
     - 17
   * - detailed route with the antenna rounds
     - 64
   * - ECO (finds one hold endpoint under 0.05 ns, patches nothing), finish, GDS
     - 7
   * - sign-off run and own checks
     - 49
   * - all, ``make signoff``
     - 157 (9,436 s)

``make`` ended with an error, as it should when a check fails: sign-off said
SIGNOFF FAIL and the trunk report failed. The clone lay outside the
project's usual folder, so the sign-off run found no locked limits to
compare (``lock`` N/A there; the run ``signoff7`` on route2 compared them).

What changed against route2
---------------------------

The tree step moved 21 registers (``rehang_far_clock_sinks``), among them
``u_burst_ctrl.sova_slot[2]`` from 670 um to 44 um from its buffer. The
worst clock slew at typ fell from 151.1 ps to 118.4 ps, and all seven SRAM
clock pins now arrive ahead of the mean register arrival (0.013 to
0.106 ns), where two were behind it in route2. Design repair at global route
with 40% in reserve found 216 slew and 8 capacitance violations and inserted
123 buffers. At sign-off the SRAM output capacitance miss is gone (worst
47.9 fF against 64) and the slew misses fell from six pins up to 1.139 ns to
two pins at 1.005 ns (``_247395_`` Y and ``_247396_`` A2, slow corner).

Setup at the slow corner in functional mode now misses: -0.091 ns at 6 of
21,509 endpoints (TNS -0.177 ns), on a trellis path from
``u_trellis.g_acs[0].u_feedback.pair[16]`` to ``u_trellis.feedback[253]``
through a ``sg13g2_buf_1`` driving 96 fF and an ``sg13g2_nand2b_1`` driving
61 fF. The flow's own extraction of the same file read +0.184 ns. Sign-off
notes that the kit's extraction rules are nominal and takes the slow corner's
wires at 1.12 times their capacitance; the flow repaired against nominal
wires. The next run (commit ``c3bd9ed``) gives the flow's estimates the same
scaling at both corners; on route3's global route it reads -0.270 ns where the
nominal estimate read +0.013 ns.

Sign-off
--------

From ``route3/make_signoff.txt``::

    OPEN  electrical   17 of 19 items passed, 374 s
    FAIL  slack        38 of 39 items passed, 390 s
    FAIL  clocks       16 of 17 items passed, 866 s
            fail pending/*: nothing fails under the pending row monteria_eq:clocks: remove the row
    PASS  lvs          14 of 14 items passed, 2045 s
    SIGNOFF FAIL monteria_eq (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks check itself passes; it fails only because its pending row was
still there (removed in ``666c25c``). DRC found 0 markers in 590 rules, LVS
14 of 14, IR drop 0.14%.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - -0.091 / +1.465 / +2.223
     - +0.205 / +0.107 / +0.044
   * - shift
     - +0.470 / +3.177 / +4.705
     - +0.233 / +0.113 / +0.045

Own checks on the same database: clock tree PASS (skew 0.418 ns slow,
0.263 ns fast; insertion 1.947 and 0.958 ns), idle ratio 11.39% PASS, scan
shift PASS (chains 1,501 to 1,503 and 67), floorplan and reset PASS; the
trunk report FAILS with 14 Metal3 segments on 10 of 483 trunk nets (the
same 136.8 um segment on ``clknet_3_5_0_clk_regs`` as in route2), excerpt
in ``route3/trunk.txt``.

Die 2,203.2 x 1,478.0 um, core 2,183.0 x 1,455.3 um, 58.7% utilization,
standard-cell area 1,435,011 um2, global-route overflow 0, router violations 0.

.. image:: route3/final.png
   :width: 480
