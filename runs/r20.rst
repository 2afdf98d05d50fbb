r20: release 2.0 build from an empty folder, stopped in trunk routing
=====================================================================

Release 2.0 is a new base layout built from RTL: release 1.2's register map
in the sources with ``ID`` 0x4D51_0200, copies of the three high-fanout
control registers (``rtl_freeze.rst``, ``hfo.rst``), and 115 spare cell
groups for metal-only repair, inside release 1.1's frozen outline with its
pins, macros, clock plan and constraints. Run ``r20`` is one ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty ``build/`` in a clean clone
of ``5e4ddf1``, started at 23:13 UTC. It stopped after 76 minutes in the trunk
stage, so release 2.0 has no sign-off verdict yet. Its two faults are fixed in
``flow/route.tcl`` and tried on the trial database (``t20``, ``t20b``), and
the clean build is to be started again at the beginning of a session, since
about three hours of build and sign-off did not fit in what was left of this
one.

Trials before the build
-----------------------

The sign-off settings and the new checks were tried on the sources and on a
trial database of the same RTL and flow before the build started.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``trial_function``
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the
       sources, with coverage and mutant entries for the spare groups
     - bench 12 of 12 runs (``test=regs,irq_set_counters`` among them),
       coverage 99.73% of lines and 99.40% of branches, mutants 28 of 30 and
       18 of 20. Coverage and mutants failed only on the two spare entries:
       the coverage check counts no point in ``eq_spare_group`` and the mutant
       check's design holds no instance of it
   * - ``t20``
     - ``make place`` and ``make cts`` at ``256efce``
     - placed WNS -0.400 ns, TNS -2.3 ns; after the tree +0.080 ns, hold
       +0.100 ns; spare, floorplan and outline checks pass; no register net
       over 64 loads within 0.3 ns of the worst slack
   * - ``trial_structure``
     - ``structure,crossings`` on ``t20``'s placed database
     - crossings 9 of 9. Structure failed only on the spare allowance, which
       matched no finding, and passed 7 of 7 without it
   * - ``trial_equiv``
     - ``equiv,gatesim`` on ``t20``'s synthesis and placed database
     - equiv 6 of 6, gatesim 24 of 24 (447 s)

So the sign-off settings hold no entry for the spare groups, and say why
(``signoff/monteria_eq.common.toml``).

The build as it ran
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Minutes
     - Setup WNS / TNS at slow (ns)
     - Worst setup path
     - r11 WNS / TNS
     - r11 worst setup path
   * - synthesis
     - 23:13
     - 1.4
     -
     -
     -
     -
   * - floorplan
     - 23:14
     - 0.5
     -
     -
     -
     -
   * - placement
     - 23:15
     - 5.5
     - -0.400 / -2.3
     - ``u_fit.u_whiten.running`` to ``u_fit.mac_a[62]``
     - -0.150 / -0.7
     - ``u_fit.u_whiten.running`` to ``u_fit.mac_b[53]``
   * - clock tree
     - 23:20
     - 20.9
     - +0.080 / 0.0 (hold +0.100 at fast)
     - ``u_trellis.g_acs[0].u_feedback.pair[183]`` to
       ``u_trellis.feedback[463]``
     - +0.079 / 0.0
     - ``u_trellis.token_half[8]`` to a lane's ``magnitude_q[24]``
   * - global route
     - 23:42
     - 15.8
     - -1.098 / -10.7
     - ``u_trellis.token_inject[1]`` to
       ``u_trellis.g_acs[0].u_feedback.pair[167]``
     - -0.130 / -0.1
     - ``u_burst_ctrl.fit_half`` to ``u_fit.u_cov.u_residual.residual[31]``
   * - trunk route
     - 23:58
     - 31.0, stopped
     -
     -
     -
     -
   * - detailed route
     - not reached
     -
     -
     -
     - -0.086 / -0.218
     - ``u_trellis.u_tap_turn.index[0]`` to
       ``u_trellis.u_tap_turn.stage_sum[11]``
   * - routed ECO
     - not reached
     -
     -
     -
     - +0.259 / 0 (sign-off)
     -

Times are from the stage logs; the global route and trunk stages ran beside
trial runs on the same cores and took longer than r11's 10.1 and 12.7
minutes. Shift mode is timed from the detailed route on. r11's detailed-route
figures come from the ECO's first margin check run again on r11's
``5_route.odb`` with this release's ``flow/eco.tcl``, which now writes TNS and
the worst paths (``hfo/r11_route.rpt`` gives the same WNS).

Global route: a design repair without timing
--------------------------------------------

Timing repair at global route took the slack from -0.596 to the margin, and
then hold repair, antenna repair (30 jumpers on 27 nets, 139 diodes) and a
last design repair followed. That last design repair put four buffers
(``fanout37354``, ``wire37357``, ``wire37356``, ``load_slew37355``) on the
decoded ``token_inject`` control, a net that runs 600 um from its buffer at
(1702, 442) to its loads near (1300, 1000) and had taken a diode, and no
timing repair came after it::

    u_trellis.token_inject[1]$_DFF_PN0_/Q  2.423
    place32053/X (sg13g2_buf_8)            2.825
    fanout37354/X (sg13g2_buf_1)           3.250
    wire37357/X (sg13g2_buf_4)             3.628
    wire37356/X (sg13g2_buf_4)             3.899
    load_slew37355/X (sg13g2_buf_4)        4.153
    ...                                    9.751 data arrival, -1.098 slack

The global route stage now repairs setup and hold once more after its last
design repair. On the trial database (``t20``, same clock tree) the stage then
ends at WNS +0.100 ns and TNS 0, with hold +0.100 ns at fast, and the worst
path is a lane half select copy into that lane's ``magnitude_q[3]``.

Trunk route: a diode that does not reach Metal4
-----------------------------------------------

The trunk stage routes the trunks alone on Metal4 and Metal5 and repairs their
antennas. One violation was left after the three repair rounds, so the stage
stopped the build::

    Net: clknet_1_0_0_clk
      Pin:   u_fit_gate.u_gate/CLK (sg13g2_slgcp_1)
        Layer: Metal4
          Cumulative area ratio:  254.54
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage was run again on ``t20``'s global route with each round's nets and
diodes printed. Every round put its diode on a free site one to two rows
further above the fit clock gate (y = 873.18, 880.74 and 888.30 um against
the gate at 861.84 um), and the violation stayed, so the router joined each
diode through Metal5 and none lay on the gate's Metal4 part. Release 1.1 met
the same repair with one diode. The global route stage now places an
``sg13g2_antennanp`` beside each of the five clock gates, on its clock net,
before any routing, so the diode sits on the pin's own via stack.

Trial t20b: both fixes through detailed routing
-----------------------------------------------

``t20b`` runs the global route stage of ``5022386`` (the gate diodes and the
extra repair) on ``t20``'s clock tree, which equals ``r20``'s, then the trunk
and detailed route stages, and the routed ECO's first margin check on the
flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``t20b``
     - ``r20``
     - r11
   * - global route, setup at slow
     - +0.100 / 0.0
     - -1.098 / -10.7
     - -0.130 / -0.1
   * - global route, hold at fast
     - +0.100
     - +0.100
     - +0.100
   * - trunk route
     - passed: 452 trunk nets, no antenna violation, no repair diode; but
       the stage's list then counted a diode as a load that is no buffer, so
       the nets into the clock gates, which carried the new diodes, were not
       among its trunks and were neither routed nor checked there
       (``r24.rst``)
     - stopped: Metal4 ratio 254.54 at the fit clock gate
     - passed with one repair diode
   * - detailed route, setup func at slow
     - +0.128 / 0.000
     - not reached
     - -0.086 / -0.218
   * - detailed route, setup shift at slow
     - +0.409 / 0.000
     - not reached
     - +0.458 / 0.000
   * - detailed route, hold at fast (func, shift)
     - +0.051, +0.051
     - not reached
     - +0.067, +0.067
   * - detailed route, worst slew
     - 1.047 ns on 3 pins
     - not reached
     - 0.955 ns

So on the trial the setup target before the routed ECO is met in both modes.
The worst func path now runs from ``u_trellis.survivor_history[11]`` to
``u_trellis.g_acs[0].u_feedback.pair[83]`` and the worst shift path from
``rst_n`` into a lane's ``half_sum[22]`` (``r20/t20b_route_timing.txt``). The
routed ECO is left to repair the three slew misses. Global route had no
overflow, and detailed routing ended with no router violation. After the
routed ECO's first round the margin check read the same setup and hold and a
worst slew of 0.995 ns with no slew or capacitance miss (within the limit of
1.0 ns, not yet within the ECO's own slew margin, so a second round started).
The rest of the ECO, finish, views and sign-off of ``t20b`` were still running
when this record was written and are not recorded.


High-fanout registers before and after
--------------------------------------

On r11's placement three register outputs drove over 64 loads within 0.3 ns
of the worst slack (``hfo/r11_place.rpt``), and after detailed routing the
tap-turn select started the worst path (``hfo/r11_route.rpt``). On r20's
placement no register output of over 64 loads lies within 0.3 ns of the worst
slack (``r20/high_fanout_place.txt``), and the copies are as follows
(``r20/high_fanout_copies.txt``, slack at placement against the worst of
-0.400 ns):

.. list-table::
   :header-rows: 1

   * - Register
     - r11 loads, levels, slack
     - r20 copies
     - r20 loads a copy
     - r20 levels
     - r20 slack (ns)
   * - lane half select (``token_half[8]`` in r11)
     - 496, 8, +0.058 (placement)
     - 16
     - 32 to 34
     - 2 to 5
     - +0.300 to +1.573
   * - ``u_burst_ctrl.fit_half``
     - 452, 7, +0.132 (placement)
     - 12
     - 28 to 52
     - 2 to 6
     - +0.777 to +1.177
   * - ``u_trellis.u_tap_turn.index``
     - 193, 10, -0.086 (detailed route, bit 0)
     - 8 copies of 4 bits
     - 7 to 49
     - 1 to 6
     - +1.081 to +4.509

Synthesis kept ``fit_half`` itself merged into its first copy, which
therefore drives 52 loads, four over the aim of about 48. Two pipeline stages
of the trellis token still drive more than 64 loads (``token_half[3]`` 110 at
+4.167 ns, ``token_half[4]`` 70 at +0.982 ns), outside the 0.3 ns window.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 floorplan and placement
   * - Groups
     - 115 (114 on the 160 um grid, one in the south pin gap)
   * - Spare cells
     - 1,840 (16 a group, three of them ties), 27,334 um2
   * - Function cells at the floorplan
     - 1,224,475 um2 (scan flops included; release 1.1 1,222,107)
   * - Utilization of the frozen core at the floorplan
     - 52.1% without the spare cells, 53.0% with them
   * - Utilization after placement
     - 55.9% (r11 55.0%)
   * - Largest Manhattan distance from a cell to a group
     - 164.9 um (limit 200)
   * - Scan chains
     - seven ``clk`` chains of 1,518 or 1,519 flops with the 115 spare
       flip-flops, and 67 on ``pclk``

The grid has 126 points over the core. Points more than 40 um inside an SRAM
keep-out are dropped (11), and points on a macro, its halo or the slot
blockage move to the nearest free rows, which gives 115 groups against the
plan's estimate of about 105. Routed figures (cells, area, idle ratio, skew
and insertion with the spare flip-flops) wait for the release build.

What was not run
----------------

The build stopped before detailed routing, so there is no detail-routed or
final timing, no hold at each corner after routing, no views, no sign-off
run, no release run and no own check on a final database, and
``runs/signoff.csv`` and ``views/`` stay release 1.1's. The floorplan die,
core and pins were checked against release 1.1's (the floorplan check and a
comparison of the ``PINS`` section and macro places), but the built abstract
was not, since no final database exists.
