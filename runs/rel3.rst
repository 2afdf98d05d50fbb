rel3: the release 1.1 build
===========================

Run rel3 is the build of release 1.1. It is a clean clone of the repository
in ``/var/cache/monteria_eq/rel3`` with an empty ``build/``, built with
``make views NUM_CORES=8`` on eight cores and then signed off with ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. No stage variable was set on
the command line, so the ECO ran with its default of three rounds.

The build did not run at one commit from start to end:

1. ``make views`` started at ``d7a2f4a`` (06:50 UTC). It was stopped at 07:30
   in trunk routing, after the first try of the new detailed-route stage
   (run AG) had stopped on a diode that antenna repair put on a fixed trunk.
2. The clone was pulled to ``9fe1a4b``, which changes only
   ``flow/trunk_route.tcl`` and ``flow/droute.tcl``, and ``make views`` ran
   again. The stamps of synthesis to global routing were unchanged by
   content, so make kept those stages and began at trunk routing.
3. The Liberty views built there were committed with the trunk row removed
   from ``signoff/pending`` (``cc3e4b2``, which changes no stage input), the
   clone was pulled to it, and ``make signoff`` ran. It rebuilt no stage and
   remade only the views that follow from file dates.

So every result comes from one clean clone and from committed files, and
``cc3e4b2`` rebuilds it, but the build was not one ``make signoff`` at one
commit from an empty folder. Stages up to global routing have the same stamps
as release2's clean build and gave the same reports (placed WNS -0.150 ns,
-0.130 ns at global route, hold +0.100 ns, no overflow).

Verdicts
--------

``make signoff`` at ``cc3e4b2``::

    SIGNOFF PASS monteria_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
    own-clock-tree: PASS
    own-trunk: PASS
    own-idle-ratio: PASS
    own-scan-shift: PASS
    own-floorplan: PASS
    own-reset-x: PASS
    signoff: 1532 s

The clone lies outside ``/work``, so sign-off found no lock to compare there.
The release run (``signoff run signoff/monteria_eq.toml --release``, run
rel3r) read the same build from the working repository, where the lock is
compared, and ended ``SIGNOFF PASS monteria_eq: 31 passed; not applicable:
frozen, levels, faults`` in 20 minutes, the record check included
(``release_run.txt``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.5
   * - Floorplan
     - 0.1
   * - Placement and its checks
     - 5.5
   * - Clock tree
     - 17.8
   * - Global route
     - 11.8
   * - Trunk routing
     - 10.2
   * - Detailed routing
     - 25.7
   * - ECO (three rounds: 11.0, 10.7 and 3.3 with their extractions)
     - 26.7
   * - Finish, GDS and pictures
     - 2.2
   * - Views and their checks
     - 5.2
   * - Sign-off and own checks
     - 25.5
   * - Total
     - 132

The stopped first trunk routing (3.6 minutes) is not counted. Release2's build
took about 142 minutes with one ECO round that routed every net (32 minutes).

ECO
---

The detailed-routed database missed setup at func slow by 0.086 ns, against
0.194 ns in release2 with the same placement and tree. The ECO repaired it in
two rounds, each of which routed only the changed nets and held every other
wire (``eco.txt``)::

    ECO round 1: setup func slow -0.086; slew 0.955
    3 cells new or resized
    5 nets changed
    ECO round 1: 0 router violations left
    0 of 2047 clock nets with changed wires
    ECO round 2: slew 0.979
    1 cells new or resized
    ECO round 3: slew 0.955
    0 cells new or resized
    PASS clock wires: 2047 clock nets, every shape as in 5_route.odb

Rounds 2 and 3 found only a slew within 5% of its limit (0.955 ns on
``_247654_/A2`` against 1.0 ns, a ``sg13g2_nand2_1`` driving one load far
away), which design repair did not change, so round 3 ended the stage with
round 2's database. Sign-off reads that pin at 0.955 ns too, within the limit.

Figures
-------

Sign-off's timing, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +0.259 / +1.553 / +2.273
     - +0.230 / +0.140 / +0.066
   * - shift
     - +0.457 / +3.188 / +4.712
     - +0.260 / +0.142 / +0.066

TNS is 0 in every mode and corner. The worst slew is 0.955 ns against 1.0 ns
and the worst capacitance 40.9 fF on ``u_metrics.u_macro/A_DOUT[40]`` against
64 fF (electrical, 19 of 19). Sign-off's clock skew is 0.322 ns, clock slew
117.1 ps at typ, mean ``clk`` latency 1.716 ns at slow. The own clock-tree
report, now at sign-off's capacitance scaling, gives skew 0.343 ns at slow
(residual +0.021 ns against sign-off) and 0.199 ns at fast, and insertion
delay 1.978 ns and 0.895 ns. The six SRAM clock pins arrive 0.114 to 0.193 ns
ahead of the mean register arrival at slow. The trunk report finds 0 segments
below Metal4 away from a pin on 484 trunk nets, with 49,436.1 um on Metal4
and 56,601.0 um on Metal5, all 0.40 um wide. IR drop is 0.14% (1.63 mV), the
idle ratio 11.45% (12.17 mW against 106.28 mW), the die 3.25629e6 um2 as sign-off records it, 70,601
logic cells after synthesis, and the scan chains 1,501 to 1,503 flops on
``clk`` and 67 on ``pclk``.

What was not checked
--------------------

The kit's extra rule decks and the density rules are not part of sign-off,
as before. The clone was signed off without the lock, which only the release
run compares.
