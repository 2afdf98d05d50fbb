route2: the second routed pass and the sign-off runs on it
==========================================================

route2 took the place5 placement through the tree, routing and finish stages
again, with the changes that the route1 sign-off run called for. Its stages ran
on commit ``fecd323`` (``39635fc`` for the ECO, finish and GDS stages, which
are the same scripts). The floorplan and placement were redone with the
committed ``sg13g2_buf_8`` clock driver and came out the same as place5, byte
for byte, since the clock driver does not act on an ideal clock.

Causes and fixes
----------------

The route1 sign-off run found five kinds of miss, and each had one cause in
the flow:

- The ``pclk`` and ``soft_clk`` root buffers drove 16 loads. The tree builder
  leaves the root of a compact tree driving all 16 buffers of its fourth
  level. The tree stage now clones such a buffer beside itself and shares the
  loads in order of x, so no level is added::

      clkbuf_0_pclk: 16 loads shared with 1 clones
      clkbuf_0_soft_clk: 16 loads shared with 1 clones

- Six SRAM inputs broke their own 0.595 ns slew limit, each driven by a hold
  delay cell over a long wire. Design repair now runs again after hold repair,
  and it keeps 20% of the slew and capacitance limits in reserve, since the
  flow's wire estimates read about a fifth under the extracted wires.
- One net reached fanout 9 through an antenna diode. Design repair now follows
  the antenna repair at global route.
- Hold missed by 0.023 ns at two SRAM address pins with a repair margin of
  0.05 ns. The margin is now 0.1 ns.
- The soft-output memory's clock pin was fed from a second-level buffer and
  came out 0.436 ns ahead of the registers, against 0.15 ns aimed at, because
  the placement estimate of its long tap wire was 0.26 ns slow. Taps now come
  from the two lowest buffer levels, and each um of wire to the pin counts as
  0.0002 ns of miss in the choice.

The ECO stage had never converged (eco1). Extraction in the same session drops
the router's patches from the database in memory, so the reroute met them
missing everywhere. The stage now finds its hold misses in a session of its
own (``flow/eco_find.tcl``, which also reads the SPEF back at each corner,
since extraction with two corners loaded annotated them unevenly) and patches
the routed file as it was written. A trial on the route1 database (eco2, 110
delay cells) then routed to zero violations in 14 minutes.

Results
-------

Global routing left no overflow, and repair took setup from -0.566 ns to
+0.060 ns::

    Total          2054717        589169           28.67%             0 /  0 /  0
    WNS 0.060 ns, TNS 0.0 ns at the slow corner
    hold WNS 0.100 ns, TNS 0.0 ns at the fast corner

Detailed routing went from 19,005 violations after its first pass to none
after its fifth, and two antenna rounds cleared the 15 nets that the router's
check found. The flow's extraction then read setup +0.306 ns and hold
+0.035 ns, with one endpoint below the ECO's 0.05 ns margin::

    hold miss u_burst_buffer.u_half0.u_macro/A_ADDR[0]: 0.035 ns

The ECO put one delay cell in front of it and routed the design again to zero
violations, but that reroute moved clock trunks onto Metal3 (from 11 flagged
trunk segments to 82) and left 89 clock nets without whole parasitics, which
the sign-off run signoff3 failed (``parasitics``: "89 of 87358 loaded nets
have no or partial parasitics"). signoff3 was stopped there. The stage now
patches only with ``ECO_PATCH=1``, and the database that was signed off is
the routed file passed on unchanged (``ECO_PATCH=0``, commit ``83e6813``
and later).

A clean checkout of ``fecd323`` rebuilt with ``make signoff`` at a lower
priority beside these runs gave the same ``4_cts.odb``, ``5_1_grt.odb`` and
``5_route.odb``, byte for byte. It reached the routed database in 144 minutes
(synthesis 4, floorplan and placement with checks 13, tree 5, global route 26,
detailed route with antenna rounds 96) and was stopped at the ECO stage, which
that commit still patched by default.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow or violations
     - Parasitics
   * - tree and repair
     - +0.025
     - +0.099
     - not run
     - placement
   * - global route, before repair
     - -0.566
     - not judged
     - 0 overflow
     - global routes
   * - global route, after repair
     - +0.060
     - +0.100
     - 0 overflow
     - global routes
   * - detailed route
     - +0.306
     - +0.035
     - 0 router violations
     - OpenRCX, read at each corner
   * - ECO patch (signoff3, not kept)
     - +0.311
     - +0.010
     - 0 router violations, 89 nets open to extraction
     - OpenRCX, read at each corner

The sign-off run signoff6
-------------------------

signoff6 (commit ``6c1536d``, 14 jobs) judged the routed file as the ECO
stage passes it on. Setup and hold meet at every corner in both modes, so the
slack row left ``signoff/pending``, and the parasitics, routing, LVS, IR,
power, gatesim, equiv, rtl and mutant checks pass::

    PASS  slack        39 of 39 items passed, 459 s
    PASS  lvs          14 of 14 items passed, 2058 s
    PASS  ir           2 of 2 items passed, 1610 s
    Worstcase IR drop: 1.62e-03 V
    Percentage drop  : 0.14 %

Electrical and clocks are open. At the slow corner five pins stay over the
1.0 ns slew limit, one SRAM input over its own limit and one SRAM output over
its capacitance limit. The flow's own extraction sees the same nets over
(1.02 to 1.03 ns from a ``sg13g2_buf_1`` and an ``sg13g2_a221oi_1`` on long
wires), so design repair at global route, with its 20% reserve, was short of
what routing added. One clock pin reads 151.1 ps of slew at typ against
150 ps; the flow repairs the tree at slow and fast only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - +0.132 / +1.473 / +2.221
     - +0.217 / +0.089 / +0.005
   * - shift
     - +0.381 / +3.138 / +4.676
     - +0.276 / +0.151 / +0.071

The own checks on the same database: skew 0.415 ns at slow and 0.242 ns at
fast, insertion delay 1.954 ns and 0.941 ns, idle ratio 11.40%, every scan
chain shifts, and the trunk report flags 11 Metal3 segments on 7 nets (one of
135.4 um on ``clknet_3_5_0_clk_regs``). When this record was committed, KLayout DRC had found no
marker in the front-end, back-end and well decks and in four of the six
extra-rule decks; the other two were still running after 105 minutes.

The sign-off run signoff7
-------------------------

signoff7 (commit ``42621c8``, 7 jobs, ``--record``) judged the same routed
file again, with the kit's extra rule decks left out as a release of a block
over 10,000 cells leaves them out (``[decks] extra_rules = false``; in
signoff6 the maximal front-end deck and the latch-up deck for LU.c and LU.c1
had not finished after 2.5 hours at one thread in flat mode). It reached its
verdict in 2,081 s::

    PASS  drc          3 of 3 items passed, 2064 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          14 of 14 items passed, 1882 s
    SIGNOFF OPEN monteria_eq (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck ran 590 KLayout rules (main, front-end, back-end and well decks)
and found no marker. The open checks are the two of signoff6, with the same
figures, under their ``signoff/pending`` rows. The run's figures are in
``runs/signoff.csv``; its log is ``route2/signoff7.txt``.

.. image:: route2/final.png
   :width: 480
