Runs
====

Each row is a run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV, the 4% aging derate and 225 ps setup
uncertainty, with ideal clocks before the tree and propagated clocks after
it. Hold is at the fast corner and is not judged before the tree. Overflow is global-route overflow where a global route was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lanes4, lanes8, lanes16
     - ``0c7e987`` and after
     - trial synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,029,754 / 1,076,188 / 1,356,606
     - ``lane_trial.rst``
   * - place1
     - ``dd5ce80``
     - global placement
     - -0.329
     - -10.6
     - not judged
     - not run
     - not run
     - 1,324,853
     - ``place1.rst``
   * - place2
     - ``d48de8d``
     - global placement, global route estimate
     - -0.573
     - -11.6
     - not judged
     - 33
     - not run
     - 1,318,719
     - ``place2.rst``
   * - place3
     - ``42be5f8``
     - global placement
     - -0.624
     - -32.5
     - not judged
     - not kept
     - not run
     - not kept
     - ``place3_place4.rst``
   * - place4
     - ``c18a677``
     - global placement, global route estimate
     - -0.590
     - -6.4
     - not judged
     - 85
     - not run
     - 1,323,821
     - ``place3_place4.rst``
   * - place5
     - ``2163bfa``
     - global placement, global route estimate
     - -0.150
     - -0.7
     - not judged
     - 16
     - not run
     - 1,315,952
     - ``place5.rst``
   * - cts6, cts7
     - ``d63aaaa``
     - clock tree and repair, placement parasitics
     - +0.025
     - 0.0
     - +0.040
     - not run
     - not run
     - not kept
     - ``cts.rst``
   * - route1
     - ``d63aaaa`` and later
     - detailed routing, extraction, GDS
     - +1.127 (flow's extraction)
     - 0.0
     - -0.229 (flow), -0.023 (sign-off)
     - 0
     - 0 router violations
     - 1,428,655
     - ``route1.rst``
   * - signoff2
     - ``06b8521``
     - whole sign-off run on route1, DRC unfinished
     - +0.029 (sign-off, func slow)
     - 0.0
     - -0.023 (func fast, 2 endpoints)
     - 0
     - router 0, LVS clean, KLayout not finished
     - 1,428,655
     - ``route1.rst``
   * - route2
     - ``fecd323`` (ECO, finish, GDS at ``39635fc``)
     - tree, global and detailed routing, extraction, GDS
     - +0.306 (flow's extraction)
     - 0.0
     - +0.035 (flow)
     - 0
     - 0 router violations
     - 1,433,924
     - ``route2.rst``
   * - signoff3
     - ``39635fc``
     - sign-off on route2 after the ECO patch, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - parasitics failed: 89 clock nets
     - 1,433,946
     - ``route2.rst``
   * - signoff6
     - ``6c1536d``
     - whole sign-off run on route2, ECO not patched
     - +0.132 (sign-off, func slow)
     - 0.0
     - +0.005 (func fast)
     - 0
     - router 0, LVS clean, KLayout two decks unfinished
     - 1,433,924
     - ``route2.rst``
   * - signoff7
     - ``42621c8``
     - whole sign-off run on route2, verdict SIGNOFF OPEN (clocks, electrical)
     - +0.132 (sign-off, func slow)
     - 0.0
     - +0.005 (func fast)
     - 0
     - router 0, LVS clean, KLayout 0 markers (extra rule decks not run)
     - 1,433,924
     - ``route2.rst``
   * - route3
     - ``9163f67``, clean checkout, ``make signoff``
     - every stage to GDS, whole sign-off run (SIGNOFF FAIL: slack, a stale clocks row), own checks; 157 minutes
     - -0.091 (sign-off, func slow; +0.184 flow's extraction)
     - -0.177
     - +0.044 (func fast)
     - 0
     - router 0, LVS clean, KLayout 0 markers (extra rule decks not run)
     - 1,435,011
     - ``route3.rst``
   * - route4
     - ``c3bd9ed``
     - tree to GDS, whole sign-off run (SIGNOFF FAIL: slack), own checks
     - -0.013 (sign-off, func slow; +0.314 flow's extraction)
     - -0.024
     - +0.047 (func fast)
     - 0
     - router 0, LVS clean, KLayout 0 markers (extra rule decks not run)
     - 1,440,312
     - ``route4.rst``
   * - signoff9
     - ``1c97c67``
     - whole sign-off run on route4, verdict SIGNOFF OPEN (slack, electrical)
     - -0.013 (sign-off, func slow)
     - -0.024
     - +0.047 (func fast)
     - 0
     - router 0, LVS clean, KLayout 0 markers (extra rule decks not run)
     - 1,440,312
     - ``route4.rst``
   * - route5
     - ``cb0a44d``
     - synthesis to detailed route in a fresh folder, then ``--only timing``
       (run ``soA``); the flow's own extraction read as sign-off reads it
     - -0.013 (sign-off and flow alike, func slow)
     - -0.024
     - +0.047 (func fast)
     - 0
     - router 0
     - 1,440,312
     - ``route5.rst``
   * - expP1
     - ``cb0a44d`` with design repair at ``-max_wire_length 500``
     - placement
     - -0.568 (against -0.150 without the limit)
     - -7.3
     - not judged
     - not run
     - not run
     - 1,328,469
     - ``route5.rst``
   * - expC1
     - ``6cc8e91`` tree stage on route5's placement
     - tree, SRAM clock taps timed
     - +0.079
     - 0
     - +0.089 (fast)
     - not run
     - not run
     - not measured
     - ``route5.rst``
   * - ecoA
     - ``6cc8e91`` ECO round on route5's routed database
     - routed ECO, one round
     - +0.216 (flow's extraction, func slow)
     - 0
     - +0.042 (func fast)
     - not run
     - router 0
     - not measured
     - ``route5.rst``
   * - trunkX, trunkX2, trunkX3
     - route5's routed database
     - seven trunk nets routed again; the router alone
     - not timed
     - not timed
     - not timed
     - not run
     - router 0
     - not measured
     - ``route5.rst``
   * - release1
     - ``6cc8e91`` to detailed route, ``15c40b5`` from the ECO on
     - clean checkout to GDS, views, whole sign-off run (SIGNOFF FAIL:
       routing, LVS, DRC, parasitics on 101 clock nets the ECO's reroute
       left open)
     - +0.026 (sign-off, func slow)
     - 0
     - +0.016 (func fast)
     - 0
     - router 0 in the ECO; sign-off: 101 opens, 2 Metal4 spacing markers
     - 1,439,559
     - ``release1.rst``
   * - release2
     - release1's build through detailed route; ECO and after at
       ``41377bb``, views ``199b002``
     - ECO with every net routed again, GDS, views, whole sign-off run
       (SIGNOFF PASS, 29 checks), own checks (trunk fails)
     - +0.189 (sign-off, func slow)
     - 0
     - +0.067 (func fast)
     - 0
     - router 0, LVS clean, KLayout clean (extra rule decks not run)
     - 1,439,598
     - ``release2.rst``
   * - ecoK
     - ``820988b`` ECO on release2's routed database
     - routed ECO with every unchanged wire held, two rounds (the second
       only judged), 0 of 2047 clock nets changed
     - +0.156 (flow's extraction, func slow)
     - 0
     - +0.069 (func fast)
     - not run
     - router 0
     - not measured
     - ``eco_clock.rst``
   * - release2r
     - ``137cb9f`` on release2's build
     - ``signoff run --release``
     - as release2
     - 0
     - as release2
     - 0
     - as release2
     - 1,439,598
     - ``release2.rst``
   * - keep0
     - ``939fc09`` with ``-keep_resize_below_overflow 0``
     - placement
     - -8.422
     - -4,325.3
     - not judged
     - not run
     - not run
     - 1,318,702
     - ``select_tree.rst``
   * - trees1
     - ``939fc09`` with the high-fanout trees rebuilt, timing repair buffering
     - placement
     - -0.324
     - -0.4
     - not judged
     - not run
     - not run
     - 1,320,058
     - ``select_tree.rst``
   * - trees2
     - ``3c175f2``
     - placement, tree, global route (flow reverted after it)
     - -0.024 placed, -0.522 after the tree, -0.896 at global route
     - -0.0 / -0.8 / -5.8
     - +0.090 (fast, after the tree and at global route)
     - 0
     - not run
     - 1,319,441 (placed)
     - ``select_tree.rst``
   * - A0, A1, A2, A3
     - ``939fc09`` trunk-only routes on release2's global routes
     - trunk nets routed alone
     - not timed
     - not timed
     - not timed
     - as release2
     - router 0 (A0, A1, A3); A2 stopped (``DRT-0218``)
     - as release2
     - ``trunk_layers.rst``
   * - AG
     - ``d7a2f4a`` on release2's global routes
     - trunk routing, detailed routing
     - not timed
     - not timed
     - not timed
     - as release2
     - router 0; stopped in antenna repair on a fixed trunk
     - as release2
     - ``trunk_layers.rst``
   * - rel3
     - clean clone, flow ``9fe1a4b``, sign-off at ``cc3e4b2``
     - ``make views``, ``make signoff`` (SIGNOFF PASS, 29)
     - +0.259 (-0.086 before the ECO)
     - 0
     - +0.066 (func fast)
     - 0
     - 0 (router, KLayout)
     - 1,439,600
     - ``rel3.rst``
   * - r11
     - ``b20b56f``, empty build folder
     - ``make gds``, ``make signoff`` (SIGNOFF PASS, 30; lock not applicable
       in the clone)
     - +0.259 (-0.086 before the ECO)
     - 0
     - +0.066 (func fast)
     - 0
     - 0 (router, KLayout)
     - 1,439,600
     - ``eco1.rst``
   * - eco1t
     - ECO scripts of ``caf3b9d`` on a copy of r11's final database
     - functional ECO by hand, sign-off (30 passed; views and record not yet
       committed)
     - +0.259
     - 0
     - +0.066 (func fast)
     - not run (incremental)
     - 0 (router, KLayout)
     - 1,440,300
     - ``eco1.rst``
   * - r12
     - ``caf3b9d`` in r11's folder, release 1.1's stages kept
     - ``make eco1-signoff`` (SIGNOFF PASS, 31; own floorplan check failed
       on the hold cells, passed after the tracer fix)
     - +0.259
     - 0
     - +0.066 (func fast)
     - not run (incremental)
     - 0 (router, KLayout)
     - 1,440,285
     - ``eco1.rst``
   * - hfo
     - ``2dd6e3e``, copies of three high-fanout registers in the RTL
     - ``make synth``, ``signoff run --only design,bench,coverage,mutants``
       (4 passed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``hfo.rst``
   * - clkres
     - ``443f99b``, r11's final database
     - own clock-tree report against sign-off's clocks check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``clock_residual.rst``
   * - trial_function
     - ``3380439``, release 2.0 sources
     - ``signoff run --only lock,design,bench,coverage,mutants`` (failed on
       the spare entries only)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``r20.rst``
   * - t20
     - ``256efce`` (global route with ``flow/route.tcl`` of ``5022386``
       without the gate diodes)
     - ``make place``, ``make cts``, ``make route``
     - -0.400 placed, +0.080 tree, +0.100 global route
     - -2.3, 0.0, 0.0
     - +0.100
     - 0
     - not run
     - 1,344,908 (placed)
     - ``r20.rst``
   * - trial_structure, trial_equiv
     - ``256efce``, t20's placed database
     - ``signoff run --only structure,crossings`` and ``equiv,gatesim``
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``r20.rst``
   * - r20
     - ``5e4ddf1``, clean clone, empty folder
     - ``make signoff``, stopped in the trunk stage (antenna)
     - -0.400 placed, +0.080 tree, -1.098 global route
     - -2.3, 0.0, -10.7
     - +0.100
     - 0
     - not run
     - 1,344,908 (placed)
     - ``r20.rst``
   * - t20b
     - ``5022386`` from t20's clock tree
     - ``make droute``, first routed ECO margin check (the ECO and finish
       still running at the landing)
     - +0.100 global route, +0.128 detailed route (shift +0.409)
     - 0.0, 0.000
     - +0.051 (fast, detailed route)
     - 0
     - 0 (router)
     - not kept
     - ``r20.rst``
   * - t21, r21
     - ``203fa6b``, the working folder and a clean clone, both empty
     - ``make droute`` and ``make signoff``, both stopped in placement
       (DPL-0033: design repair sized spare group 1's flip-flop up over the
       fixed tie cell beside it)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - ``r23.rst``
   * - r22
     - ``364f56b``, clean clone, empty folder
     - ``make signoff``, ended by hand in the tree stage once CI showed that
       the design check takes at most 12 bench runs (13 listed)
     - placement passed, figures not kept
     - not kept
     - not judged
     - not run
     - not run
     - not kept
     - ``r23.rst``
   * - r23
     - ``b297693``, clean clone, empty folder
     - ``make signoff``, complete; sign-off FAIL (clock slew at typ at a spare
       flip-flop, a bench watchdog, views); ``r23_rest``: DRC, LVS, power,
       IR, routing, macros pass
     - +0.124 detailed route, +0.410 final (flow)
     - 0.0
     - +0.049 (fast, detailed route)
     - 0
     - 0 (router, DRC)
     - 1,477,471 (final, flow)
     - ``r24.rst``
   * - r24
     - ``6f2d123``, clean clone, empty folder
     - ``make signoff``, complete; SIGNOFF FAIL on clocks (one pin, 190.22
       ps at typ) and rebuilt (views then uncommitted); own checks pass but
       the idle ratio
     - +0.057 sign-off (func; shift +1.350); +0.057 before the routed ECO
     - 0.0
     - +0.057
     - 0
     - 0 (router, DRC)
     - 1,478,529 (sign-off)
     - ``r24.rst``
   * - r24r
     - ``a416121`` with r24's folder
     - ``signoff run --release`` (lock compared): SIGNOFF FAIL on clocks
       alone, 30 passed
     - +0.057 (func; shift +1.350)
     - 0.0
     - +0.057
     - 0
     - 0
     - 1,478,529
     - ``r24.rst``
   * - r25
     - ``4479ef9`` (placement at ``77a23ad``, same stage inputs), views at
       ``004978f``; folder started empty
     - ``make signoff``, complete; SIGNOFF FAIL on slack alone (setup at
       slow, func), 29 passed, lock compared; clock slew met (109.48 ps)
     - -0.078 sign-off (func; shift +0.726); -0.044 before the routed ECO
     - -0.269
     - +0.061
     - 0
     - 0 (router, DRC)
     - 1,478,542 (sign-off)
     - ``r25.rst``
   * - r26
     - routed ECO at ``a91f23c`` on ``r25``'s ``5_route.odb``, views at
       ``eb4ccd5``
     - ``make eco``, ``make views``; ``make signoff`` stopped after its first
       checks: parasitics failed on a split buffer's net left without a wire
     - +0.077 (own extraction, func; shift +0.726)
     - 0.000
     - +0.061
     - 0
     - 0 (router)
     - not read
     - ``r27.rst``
   * - r27
     - routed ECO at ``a50dd97`` on ``r25``'s ``5_route.odb``, views at
       ``e5e72c2``; release run at ``288d312``
     - ``make signoff``, complete; SIGNOFF PASS, 30 passed, lock compared,
       ``signoff/pending`` empty
     - +0.077 sign-off (func; shift +0.726); -0.044 before the routed ECO
     - 0.000
     - +0.061
     - 0
     - 0 (router, DRC)
     - 1,478,576 (sign-off)
     - ``r27.rst``
