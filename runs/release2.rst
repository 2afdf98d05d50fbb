release2: the routed ECO with every net routed again
=====================================================

release2 takes release1's build (a clean checkout of ``6cc8e91`` through
detailed routing, every stage stamp unchanged) into a folder of its own and
runs ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record ECO_ROUNDS=1`` at
``41377bb``, whose ECO stage routes every net again from its guides after the
repair. ``make`` was stopped once, after the views were built and before the
sign-off command read them, so that the Liberty views built from this
database could be committed (``199b002``); it then went on from there. The
release run ``signoff run --release`` judged the same build at ``199b002``
alongside the whole run.

Stage times: ECO 32 minutes (extraction 4, checks and repair 6, detailed
route of every net with antenna rounds 22), finish and GDS 2, views and their
checks 6, sign-off 22, own checks about 12.

ECO round
---------

.. code-block:: text

    ECO round 1: setup func slow -0.194; slew 1.013
    _237624_: sg13g2_xnor2_1 has no larger size, sg13g2_buf_4 put beside it for slew
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    2 cells new or resized
    4 nets changed, every net routed again
    [INFO GRT-0015] Inserted 8 diodes.
    841 of 2047 clock nets with changed wires

The repair is the same as in release1's round. The difference is the
routing: every net is routed again from the guides, as the detailed-route
stage routed it, so no trunk net is left open.

Sign-off
--------

The whole run (``runs/release2/make_signoff.txt``) ended ``SIGNOFF PASS
monteria_eq: 29 passed; not applicable: lock, frozen, levels, faults,
record`` (lock is not applicable in a folder without the locked limits beside
it; record, because ``--record`` wrote ``runs/signoff.csv``). Routing, LVS
(14 of 14), DRC and parasitics pass where release1 failed them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - +0.189 / +1.538 / +2.268
     - +0.229 / +0.138 / +0.067
   * - shift
     - +0.424 / +3.154 / +4.692
     - +0.267 / +0.145 / +0.067

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (flow, equal to sign-off in route5)
     - release2 (sign-off)
   * - Setup WNS func slow
     - -0.194 ns
     - +0.189 ns
   * - Hold WNS func fast
     - +0.069 ns
     - +0.067 ns
   * - Worst slew at slow
     - 1.013 ns (2 pins over 1.0)
     - within every limit (electrical 19 of 19)

TNS is 0 in every mode and corner. Skew 0.310 ns at sign-off (own report
0.328 ns at slow, 0.214 ns at fast), insertion delay 1.919 ns at slow and
0.932 ns at fast, clock slew at typ 120.3 ps, IR drop 0.14% (1.62 mV). The
seven SRAM clock pins arrive 0.130 to 0.199 ns ahead of the mean register
arrival at slow (``runs/release2/clock_tree.txt``). Die 3,256,286 um2 against
the goal of 3,257,000; 58.9% utilization; 70,601 cells without buffers and
ties.

Own checks
----------

The clock-tree, idle-ratio, scan-shift, floorplan and reset checks pass. The
trunk report fails (``runs/release2/trunk.txt``): with the 0.90 um
pin-access reach, 891 segments on Metal2 and Metal3 on 292 of 484 trunk nets.

The idle ratio (``runs/release2/idle_ratio.txt``) runs the bench's workload
on the final netlist in Verilator, traces a full-load window (66,618 to
208,976 ns, a burst in flight) and an idle window (210,717 to 230,716 ns, the
clock running and no burst), and times the power of each at the typical
corner in OpenSTA with the extracted parasitics. Idle over full load for the
standard cells is 12.17 over 106.30 mW, 11.45% against 15%. The report gives
each unit's share of the idle window (the top level's clock tree 58%), but
not of the full-load window.

Release run
-----------

``signoff run signoff/monteria_eq.toml --release -j 7`` at ``137cb9f`` on
release2's build, with ``runs/signoff.csv`` from the whole run committed,
took 18 minutes and ended ``SIGNOFF PASS monteria_eq: 30 passed; not
applicable: lock, frozen, levels, faults`` (``runs/release2/release_run.txt``).
It ran at the same time as the whole run's own checks, on other cores. A
first release run, started alongside the whole run before ``runs/signoff.csv``
held its figures, failed only the record check (``setup_slack_ns: 0.18942,
recorded as -0.013227``).

The release is not signed off, because the own trunk report fails.
