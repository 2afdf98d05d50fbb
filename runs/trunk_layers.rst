Trunks on Metal4 and Metal5
===========================

Every trunk segment of the core clock, from the root to the last buffer
level, must lie on Metal4 or Metal5 at twice the minimum width, and only the
via stack at a pin may touch the layers below. The trunk report
(``scripts/trunk_report.tcl``) allows wire below Metal4 only where it lies
wholly within 0.90 um of one pin of its net (one Metal2 and one Metal3 track
pitch). Release 1.0 failed it with 891 segments on Metal2 and Metal3 on 292
of 484 trunk nets (777.6 um and 2,304.1 um).

Cause
-----

The global router holds the trunk nets to Metal4 and Metal5, and its guides
below Metal4 cover only the routing cell of each pin (7.2 um square). On
``clknet_1_0_0_clk`` of release2's global routes, for example, every Metal2
and Metal3 guide is a pin's own routing cell. The detailed router takes the
range only from the guides, and it is free to leave them at a cost. In the
routed database the same net reaches the clock gate ``u_fit_gate.u_gate``
by a Metal3 step of 5.8 um and a Metal2 run of 6.3 um from a Metal4 track
5.8 um to the side, and it leaves its driver on Metal3 for 13 um, outside
the driver's routing cell. Each such step replaces a Metal5 run and two via
stacks, which the router's cost counts as dearer than a few microns of
Metal2 and Metal3.

Attempts
--------

Each attempt was judged on a trunk-only route: release2's global routes
(``5_1_grt.odb`` of ``939fc09``), the guides of every other net removed, the
trunk nets routed alone on 3 threads, and the trunk report run on the
result. The experiment folders are under ``/var/cache/monteria_eq/tr``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk segments below Metal4 away from a pin
     - Metal2 / Metal3 away from a pin (um)
   * - A0
     - none (the flow's routing layers, Metal2 to Metal5, clock range
       Metal4 to Metal5)
     - 828
     - 697.4 / 2,225.1
   * - A2
     - trunk guides on Metal2 and Metal3 removed (4,916 guides)
     - no route: the router stopped with ``DRT-0218 Guide is not connected
       to design`` on the first trunk nets
     - none
   * - A3
     - pin access with vias up to Metal4 (``-via_access_layer Metal4``)
     - 829
     - 696.6 / 2,227.9
   * - A1
     - routing layers Metal4 to Metal5 for the trunk pass
       (``set_routing_layers -signal Metal4-Metal5``)
     - 0
     - 0 / 0

A2 cuts the guides to the via stack, but the router will not route a guide
set that does not reach the pin's own layer, and below a routing cell there
is nothing left to cut. A3 gives the pins access points with vias up to
Metal4, but the router still prefers the steps on the lower layers. A1
closes the lower layers to the router altogether for the trunk pass. It then
reaches each Metal1 pin by a stacked ``Via1``, ``Via2`` and ``Via3`` on the
access point and routes on Metal4 and Metal5 only, for example on
``clknet_1_0_0_clk``::

    PATH Metal1 (1077.12 863.94) Via1_XY
    PATH Metal2 (1077.12 863.94) Via2_YX
    PATH Metal3 (1077.12 863.94) Via3_XY

A1 ended with 0 router violations, 49,434.2 um on Metal4 and 56,595.9 um on
Metal5, all 0.40 um wide (A0: 48,284.9 and 54,686.1 um). A scripted repair
of the lower-layer steps on the routed database was not written, because A1
met the requirement.

The flow
--------

Detailed routing now runs in two sessions (``make droute``):

1. ``flow/trunk_route.tcl`` loads the global routes, removes the guides of
   every net but the trunk nets, sets the routing layers to Metal4 and
   Metal5, routes, repairs the trunks' antennas, fails on any router
   violation or antenna violation left, and saves each trunk wire as a list
   of steps (``build/flow/5_trunk_wires.txt``) and each diode it placed
   (``5_trunk_diodes.txt``).
2. ``flow/droute.tcl`` loads the same global routes, places the saved
   diodes, writes the saved trunk wires in as fixed wires, routes every
   other net around them, repairs antennas, and writes the trunk wires again
   as routed wires, failing if any differs from the saved one or gained a
   diode.

A Metal4 run that reaches a gate through its via stack before Metal5 joins
it to the driver can break the antenna ratio. In the first full try (run
AG) antenna repair found 10 violations after the signal pass and put a diode
on ``clknet_1_0_0_clk``, which the router could not join to a fixed wire, so
the stage stopped. The trunk pass now repairs its own antennas (1 violation,
1 diode in the second try) and hands the diode on.

The router reads a routed path at its layer's default width and ignores the
path's rule, so it would take a 0.40 um trunk for a 0.20 um wire and could
route a neighbour into it. While it runs, each trunk segment is also covered
by a patch of its full width (4,461 segments), which it reads as drawn. The
patches are removed before the database is written.

The wire comparison that ends the stage was seen to fail once: on release2's
global routes with the saved trunk wires of A1 held and released, it found no
difference, and after one point of ``clknet_1_0_0_clk`` was moved by one
track (0.48 um) it named that net alone. The trunk report on rel3's final
database found 0 segments below Metal4 away from a pin on 484 trunk nets
(``runs/rel3/trunk.txt``).
