eco_clock: the routed ECO without rerouting the clock trunks
============================================================

The routed ECO used to route every net again after its repair, because an
incremental detailed route on a routed database re-routed about 120 clock
trunk nets by itself (route5, runs ``trunkX`` to ``trunkX3``) and left 101
clock nets open in release1. The runs below start from a copy of release2's
``5_route.odb``, each in a folder of its own under ``ecoK``, pinned to four
cores with four threads.

Cause
-----

Run ``ecoK/x1`` read the routed database, set the clock layers as the ECO
does, and ran ``detailed_route`` with no edit and no fill change, writing the
markers of the first iterations. The router found 212 markers in iteration 0,
every one of them a Metal Spacing marker on Metal4 or Metal5 with a single
trunk net as its only source:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 212.
    Viol/Layer      Metal4 Metal5
    Metal Spacing       90    122

    violation type: Metal Spacing
        srcs: net:clknet_5_10__leaf_clk_regs
        bbox = (88.0800, 1305.8800) - (88.4800, 1306.1000) on Layer Metal5

In the database that net has two Metal5 wires of the ``clock_trunk`` rule,
0.40 um wide on tracks 0.42 um apart (y = 1305.78 and 1306.20 um), joined by
a 0.40 um jog at x = 88.08 to 88.48 um, so the metal is one piece. The marker
is the strip between the two wires if each were 0.20 um wide, 0.22 um high
and exactly as wide as the jog. The router's database reader
(``io::Parser::updateNetRouting`` in ``src/drt``) skips the rule that the
wire stores after each path and gives every path its layer's default width,
so it sees each trunk jog between neighbouring tracks as a same-net spacing
error. On route5's database (``trunkX3``) iterations 0 to 2 kept 192 such
markers, and iteration 3, which rips up, cleared all but two by routing the
nets again. The router also writes back every wire it read, so after ``ecoK/x1``
the wire encoding of all 487 trunk nets differed from the input.

The database holds the rule on all 487 trunk nets (0.40 um width, 0.42 um
spacing on Metal4 and Metal5), and ``ecoK/x1`` changed no fill, so neither
is the cause. The guides were not examined. The detailed-route stage's metal
is correct, and the fault lies in the router's reader, so nothing needs to
change in that stage.

Fix
---

``flow/eco.tcl`` now destroys and routes again only the wires of nets whose
pins changed in the repair. Every other routed wire is written again with
the wire type FIXED before the router runs and set back to ROUTED after
antenna repair. The router neither routes nor writes back a FIXED wire. A
proc in the ECO writes the wire again op for op, and on release2's routed
database it made all 87,755 routed nets FIXED and back, with every wire's
data as before (run ``ecoK/x2``, 86 s). Signal nets on cells
within 2 um of a new or resized cell stay routable, so the router can
move them off a new cell's pins. A diode that antenna repair puts on a held
net stops the stage, because the router would leave it unconnected.

``scripts/check_clock_wires.tcl`` reads two databases and compares every
clock net's vias and wire rectangles, sorted, so that two encodings of the
same metal agree. ``make eco`` runs it on ``5_route.odb`` and the stage's
output and fails on any difference, on a missing net or database, or when
neither database has clock wires. ``tests/cases/clock_wires/extra_wire.tcl``
adds 1 um of Metal4 at the first point of one clock net. On release2's
routed database with ``clknet_5_10__leaf_clk_regs`` changed this way, the
check failed as it must (run ``ecoK/case``, exit status 1):

.. code-block:: text

    clock net clknet_5_10__leaf_clk_regs: 46 shapes against 45
    FAIL clock wires: 1 of 2047 clock nets differ

On release2's own ``5_route.odb`` and ``5_eco.odb`` it reports
``FAIL clock wires: 127 of 2047 clock nets differ``, which is what routing
every net again did to the clock wires.

A round that held its margins or changed nothing ended in ``return`` at the
top level of the script, which the tool refuses (``invoked "return" outside
of a proc``), so such a round was counted as one that stopped in the tool.
The result was the same, because the stage then kept the previous round.
It now ends with ``exit``. Run ``ecoK/stuck`` repeated round 2 below with the
change and wrote ``round2.odb.stuck`` with exit status 0.

The ECO run
-----------

Run ``ecoK`` is the worktree's ``make eco`` rule with ``NUM_CORES=4`` on the
copy of release2's ``5_route.odb`` (the stage stamp was made by hand, so
that make did not rebuild the stages before it).

.. code-block:: text

    ECO round 1: setup func slow -0.194; slew 1.013
    _237624_: sg13g2_xnor2_1 has no larger size, sg13g2_buf_4 put beside it for slew
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    2 cells new or resized
    4 nets changed
    40 signal nets beside the changed cells left routable, 87716 nets held FIXED
    ECO round 1: 0 router violations left
    0 of 2047 clock nets with changed wires
    ECO round 2: slew 0.952
    0 cells new or resized
    PASS clock wires: 2047 clock nets, every shape as in 5_route.odb

The router started from 19 markers (shorts on Metal2, Metal3 and Metal5, and
spacing on Metal2) instead of 212 and ended with none after iteration 3.
Antenna checking found no violation, so no antenna round ran. Round 2 found
only the worst slew of 0.952 ns inside the 5% margin. Design repair changed
nothing there, so round 1's database is the stage's output. This run still
ended round 2 in the top-level ``return``, which make reported as a round
that stopped in the tool.

.. list-table::
   :header-rows: 1

   * - Figure
     - release2
     - ecoK
   * - Stage time
     - 32 min (8 threads, one round)
     - 25.7 min (4 threads, round 1 in 20 min, round 2 only judged)
   * - Detailed route in round 1
     - 22 min, every net, with antenna rounds
     - 13 min, 4 changed and 40 free nets (pin access 5.2, iterations 7.8)
   * - Clock nets with changed shapes
     - 127 of 2047
     - 0 of 2047
   * - Router violations after the round
     - 0
     - 0
   * - Setup func slow / fast (ns)
     - +0.189 / +2.268
     - +0.156 / +2.268
   * - Hold func slow / fast (ns)
     - +0.229 / +0.067
     - +0.212 / +0.069
   * - Setup shift slow / fast (ns)
     - +0.424 / +4.692
     - +0.481 / +4.718
   * - Hold shift slow / fast (ns)
     - +0.267 / +0.067
     - +0.268 / +0.069
   * - Worst slew at slow
     - within every limit
     - 0.952 ns on ``_247654_/A2``

The release2 timing is sign-off's. The ecoK timing is what round 2 of the
ECO printed on the flow's extraction of round 1's database, which agreed
with sign-off to the picosecond in route5. Setup at func slow is 0.033 ns
under release2, which routed every net again after the same repair, and is
above the 0.03 ns margin. The cause of the difference was not looked into.
Hold at fast is as on the routed database before the ECO, since the clock
wires did not move.

Repair without parasitics on new nets
-------------------------------------

The repair prints ``EST-0027 no estimated parasitics. Using wire load
models.``, so the buffer put beside ``_237624_`` is judged without its
wire. Round 2's extraction shows that it did no harm. The slew at slow is
0.127 ns on the xnor's output and 0.102 ns at ``_237631_/A1`` behind the
buffer, against 1.013 ns before. The 0.952 ns that round 2 could not repair
lies on ``_034771_``, a ``sg13g2_nand2_1`` driving one load 333 um away. The
repair did not touch that net, and it is within the 1.0 ns limit.

What is unchecked
-----------------

Sign-off was not run on this database, so LVS, DRC and parasitics are open.
The router still reads the held trunk wires at 0.20 um. A changed net routed
beside a trunk is therefore checked against the narrower metal, and only
sign-off's DRC would show a spacing error there. The 19 markers of
iteration 0 were not examined. Nets that the router reports without pin
access are not collected from its log. The ECO instead leaves the signal
nets within 2 um of each changed cell routable, and a clock net there stays
held. The router still sweeps the whole die in iterations 0 to 2 with 4
changed nets, so most of the route time is pin access and those sweeps.
The typical corner is not timed by the ECO.

In the release build
--------------------

Since run ``ecoK`` the held wires are written from their steps with a patch
of the full rule width over each segment of a rule path while the router
runs (``flow/trunk_wires.tcl``), as the detailed-route stage holds the
trunks, so a changed net is no longer routed against a 0.20 um view of a
trunk. The patches are removed before antenna repair, and the net stays
ROUTED while its paths are FIXED, since the antenna checker treats any other
net as one without detailed routing (``ANT-0016`` in run AG). In run ``rel3``
the ECO ran three rounds in 26.7 minutes on eight threads (round 1 11.0,
round 2 10.7, round 3 only judged), changed 3 and then 1 cells, ended each
routing round with 0 router violations, and the clock wire check passed
(``PASS clock wires: 2047 clock nets, every shape as in 5_route.odb``).
Setup at func slow went from -0.086 to +0.259 ns at sign-off.
