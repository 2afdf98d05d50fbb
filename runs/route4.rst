route4: wire estimates scaled as sign-off scales its extraction
================================================================

route4 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
``c3bd9ed`` in the project's build folder, from the tree onward (synthesis,
floorplan and placement unchanged, byte for byte the same ``3_place.odb`` as
route3's clean build). Its one change against route3: from the tree on, the
flow's wire estimates take the platform's capacitance times 1.12 at the slow
corner and 0.88 at the fast one, as sign-off reads the kit's nominal
extraction rules ("IHP_rcx_patterns.rules is nominal only: max and min RC
are its capacitance times 1.12 and 0.88"). In route3 the flow's own
extraction had read +0.184 ns of setup where sign-off read -0.091 ns.

Stages: tree 4 minutes, global route and repair 29, detailed route with
antenna rounds 58, ECO (one hold endpoint found under 0.05 ns, no patch),
finish and GDS 5; sign-off run 2,065 s; own checks about 11 minutes.

Global route
------------

With the scaled estimates, setup repair at global route started from
-0.778 ns at 651 endpoints and ended at -0.131 ns at 4 (``Unable to repair
all setup violations``); the stage report reads -0.146 ns. Design repair with
40% in reserve found 373 slew violations and inserted 198 buffers. Overflow 0.

Sign-off
--------

From ``route4/make_signoff.txt``::

    OPEN  electrical   17 of 19 items passed, 360 s
    FAIL  slack        38 of 39 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 703 s
    PASS  lvs          14 of 14 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 2065 s
    SIGNOFF FAIL monteria_eq (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup misses at the slow corner in functional mode by -0.013 ns at 2 of
21,509 endpoints (TNS -0.024 ns), from ``u_trellis.u_tap_turn.index[0]`` to
``u_trellis.u_tap_turn.stage_sum[10]``: an ``sg13g2_nor2_1`` drives 55 fF
(0.72 ns of slew) and an ``sg13g2_buf_1`` 90 fF on the way. Two pins on one
net read 1.003 and 1.004 ns of slew against 1.0 ns (``_247653_`` Y,
``_247654_`` A2). The flow's own (nominal) extraction read +0.314 ns. The
slack row went into ``signoff/pending`` after this run, so its verdict is
FAIL; the run ``signoff9`` judges the same files with the row.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - -0.013 / +1.547 / +2.270
     - +0.232 / +0.140 / +0.047
   * - shift
     - +0.360 / +3.129 / +4.688
     - +0.275 / +0.140 / +0.047

Clock slew at typ 121.8 ps (limit 150); skew at sign-off 0.368 ns; SRAM
output capacitance 39.3 fF at most (limit 64). DRC 0 markers, LVS 14 of 14,
IR drop 0.14% (1.63 mV). Die 2,203.2 x 1,478.0 um, core 2,183.0 x
1,455.3 um, 58.9% utilization, standard-cell area 1,440,312 um2, router
violations 0.

Own checks: clock tree PASS (skew 0.375 ns slow and 0.241 ns fast, insertion
1.972 and 0.965 ns), but the seven SRAM clock pins now arrive 0.000 to
0.095 ns after the mean register arrival (route3: all ahead); idle ratio
11.39% PASS; trunk report FAIL, 10 Metal3 segments (0.4 to 25.9 um) on 6 of
484 trunk nets; scan shift, floorplan and reset as in ``route4/make_signoff.txt``.

Three routed runs against the slack and electrical limits
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func slow (ns)
     - Slew and capacitance at slow
   * - route2
     - 20% reserve at global route, nominal estimates
     - +0.132
     - 6 pins up to 1.139 ns; an SRAM output 66.5 fF against 64
   * - route3
     - 40% reserve at global route, far registers to a leaf
     - -0.091 (6 endpoints)
     - 2 pins at 1.005 ns
   * - route4
     - route3 and estimates scaled as sign-off scales its wires
     - -0.013 (2 endpoints)
     - 2 pins at 1.004 ns

Each miss is on a weak cell driving a long wire that detailed routing made
slower than the global-route estimate, and the flow has no routed ECO that
works on this block (its reroute moved clock trunks and left clock nets
without whole parasitics, ``route2.rst``). Both targets stay pending with
route4's figures.

The sign-off run signoff9
-------------------------

signoff9 (commit ``1c97c67``, 7 jobs, ``--record``) judged route4's files
again with the slack, electrical and trunk rows of that commit, in 2,323 s::

    OPEN  electrical   17 of 19 items passed, 392 s
    OPEN  slack        38 of 39 items passed, 407 s
    PASS  lvs          14 of 14 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 2309 s
    SIGNOFF OPEN monteria_eq (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` and its log in ``route4/signoff9.txt``.

.. image:: route4/final.png
   :width: 480
