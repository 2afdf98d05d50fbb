route5: correlation with sign-off, and a routed ECO that repairs
=================================================================

route5 is ``make droute NUM_CORES=8`` at commit ``cb0a44d`` in a fresh build
folder, followed by ``make finish`` and ``signoff run --only timing`` (run
``soA``). It rebuilt route4 exactly: 70,618 cells without buffers and ties
after synthesis, placed WNS -0.150 ns, and at sign-off setup -0.013227 ns at
slow in functional mode, two slew pins at 1.004 ns and the same ten Metal3
trunk segments under the old 10 um allowance. Stage times on this machine:
synthesis 2 minutes, floorplan under 1, placement 5, tree 2, global route 18,
detailed route 26.

The experiments below start from its databases, each in a folder of its own.

Correlation of the flow with sign-off
-------------------------------------

Sign-off's own scripts (in its run folder) show what it reads: the kit's
``IHP_rcx_patterns.rules``, the via resistances of the technology LEF, one
extraction written as SPEF and copied for each corner with ``*C_UNIT 1.12 PF``
(slow) and ``*C_UNIT 0.88 PF`` (fast), the platform's standard-cell Liberty and
the kit's SRAM views, one session for each mode and corner, the SPEF read
before the SDC, propagated clocks and on-chip variation. The flow's old
finish stage extracted the same way but read the nominal SPEF at both corners,
which is where route4's +0.314 ns against -0.013 ns came from.

``flow/extract.tcl`` now writes the three SPEF files the same way and
``flow/corner_timing.tcl`` times one mode at one corner in each session. On
route5's routed database (``5_route.odb``, which the old ECO stage passed on
unchanged as ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS flow / sign-off (ns)
     - Setup TNS flow / sign-off (ns)
     - Hold WNS flow / sign-off (ns)
     - Worst slew flow / sign-off (ns)
   * - func slow
     - -0.013 / -0.013
     - -0.024 / -0.024
     - +0.232 / +0.232
     - 1.004 / 1.004
   * - func typ
     - +1.547 / +1.547
     - 0 / 0
     - +0.140 / +0.140
     - 0.263 / 0.263
   * - func fast
     - +2.270 / +2.270
     - 0 / 0
     - +0.047 / +0.047
     - 0.155 / 0.155
   * - shift slow
     - +0.360 / +0.360
     - 0 / 0
     - +0.275 / +0.275
     - 1.004 / 1.004
   * - shift typ
     - +3.129 / +3.129
     - 0 / 0
     - +0.140 / +0.140
     - 0.263 / 0.263
   * - shift fast
     - +4.688 / +4.688
     - 0 / 0
     - +0.047 / +0.047
     - 0.155 / 0.155

Every figure agrees to the last digit shown (sign-off: setup -0.013227,
hold +0.046793 to +0.274772 ns). The largest capacitance, 39.25 fF on
``u_metrics.u_macro/A_DOUT[36]`` at slow, agrees too. The residual is under
1 ps, so the ECO margins below only cover what rerouting a changed net adds.

Setup at the slow corner
------------------------

The worst path starts at ``u_trellis.u_tap_turn.index[0]`` and ends at
``stage_sum[10]``. The four ``index`` registers sit at x = 1,177 to 1,241 um,
the ``stage_sum`` registers at x = 2,078 to 2,096 um. ``index[0]`` is the first
select of a 16-to-1 multiplexer of 24-bit taps, so it drives about 190
multiplexer cells that lie near the tap registers they select, spread over
x = 1,176 to 1,943 um in a band about 60 um high. Placement's design repair
buffered that net as a chain of ten ``sg13g2_buf_1`` cells along the band,
and the path then runs about 900 um to the adder in front of ``stage_sum``.
Timing-driven placement did weigh the net, but it cannot draw 190 loads that
follow their data towards the register that drives them. The RTL is left as
frozen: the routed ECO below resizes one cell on this path and gains 0.268 ns,
which is more than a duplicated select register would have been expected to
give, and needs no new bench, coverage or mutant run.

Maximum wire length at placement
--------------------------------

``sg13g2_buf_1`` at the slow corner reaches the 1.0 ns slew limit at about
770 um of Metal2 or Metal3 (152 fF with the 1.12 scaling; 470 um against the
0.6 ns that design repair aims at with its 40% reserve). Design repair at
placement with ``-max_wire_length 500`` (run ``expP1``) buffered 619 long
wires and put the placed WNS at -0.568 ns against -0.150 ns, with
``RSZ-0065 max wire length less than 1471u increases wire delays``. The slew
misses of route2 to route5 lie on single loads 90 to 190 um from weak cells,
well below any such length, so the limit is not used. A second try with
``-buffer_gain 4`` stopped with ``EST-0104 inconsistent parasitics state``.
The misses are left to the routed ECO, which sees them as sign-off does.

SRAM clock taps
---------------

At the tree, route5 put the seven SRAM clock pins -0.085 to +0.063 ns from
the register mean, against a target of -0.15 ns, and at global route +0.068
to +0.168 ns. The tap's source had been chosen by a guess of buffer and wire
delay, over up to 447 um of wire driven by the tree buffer. The tree stage
now times each candidate source (the nearest ten of the register-tree
buffers within three levels of the sinks, those whose own arrival leaves
0.05 to 0.45 ns for the tap first) with the tap buffer placed beside it, so
that the ``sg13g2_buf_8`` drives the long wire. On route5's placement
(run ``expC1``) the pins came out -0.141 to -0.299 ns from the mean at the
tree, after legalization.

Trunks
------

The trunk report's pin-access allowance is now derived from the tracks:
one Metal2 and one Metal3 pitch, 0.90 um, and a segment on another layer
passes only where it lies wholly within that reach of one pin. On route5 it
fails: 885 segments on Metal2 and Metal3 on 291 of 484 trunk nets (791 um on
Metal2, 2,276 um on Metal3), against 103,296 um on Metal4 and Metal5, all of
those 0.40 um wide. Under the old 10 um allowance the same wires gave ten
segments. The detailed router reaches each buffer pin on the lower layers and
joins neighbouring pins there: the clock layer range binds only the global
routes. Destroying the wires of the seven worst nets and routing them again
alone, with ``set_routing_layers -clock Metal4-Metal5`` in the session (run
``trunkX``, 8.5 minutes, 0 violations), gave the same segments net for net.
``detailed_route -bottom_routing_layer`` is no longer accepted
(``DRT-0509``).

Routed ECO
----------

On route2 the old ECO stage moved clock trunks onto Metal3 and left 89 clock
nets without whole parasitics (``signoff3``). It had legalized with every cell
free to move, so registers and clock buffers next to a new delay cell moved,
their clock nets' pins changed, and the stage destroyed those nets' wires
and routed them again without the tree's layer range. The new stage holds
every clock net, its driver and every cell it clocks with
``set_dont_touch``, locks every cell that kept its master around
``detailed_placement``, and destroys only the wires of nets whose pins
changed or moved; a clock net among them stops the stage.

Round 1 on route5's routed database (run ``ecoA``, 7 threads, 24 minutes):

.. code-block:: text

    ECO round 1: setup func slow -0.013; slew 1.004
    2047 clock nets held
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    2 cells new or resized
    5 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, read as sign-off reads it)
     - Before
     - After round 1
   * - Setup WNS func slow
     - -0.013 ns (TNS -0.024)
     - +0.216 ns (TNS 0)
   * - Setup WNS func fast
     - +2.270 ns
     - +2.283 ns
   * - Hold WNS func slow / fast
     - +0.232 / +0.047 ns
     - +0.206 / +0.042 ns
   * - Worst slew at slow
     - 1.004 ns (2 pins over 1.0)
     - 0.923 ns (none over)
   * - Worst capacitance at slow
     - 39.25 fF
     - 39.25 fF

The router found one antenna violation on a clock net after the reroute, so
the hold on clock nets ends before antenna repair (with it, the diode could
not be connected: ``ODB-0373 Attempt to connect iterm to dont_touch net
clknet_1_1_0_clk``). Two earlier tries stopped in the tool: hold repair with
a 0.05 ns margin (``RSZ-3009 insert_buffer failed``), which the 0.02 ns
margin no longer calls for, and design repair run a second time inside the
incremental global route (``RSZ-0074 Failed to build tree from global
routes``), which is now left out.

The clock wires do not come out as they went in: 122 of the 2,047 clock nets
differ in geometry after the round, although none of them lost a pin. The
detailed router changes the same nets in any run on the routed database:
126 when seven trunk nets are routed again (run ``trunkX``, with an
incremental global route; ``trunkX2``, without one, likewise), and 122 when
no net is touched at all (run ``trunkX3``, ``detailed_route`` alone on
``5_route.odb``, 0 violations). Holding the clock wires therefore needs a
router that leaves routed nets alone, which this one does not; the stage
reports the count in each round.
