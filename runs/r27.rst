r27: release 2.0 with detoured nets split off the critical paths in the routed ECO
===================================================================================

``r27`` is ``make eco``, ``make views`` and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in the folder of ``r25``: synthesis to detailed
routing are ``r25``'s (a folder that started empty; placement at ``77a23ad``,
the tree stage on at ``4479ef9``), the routed ECO and everything after it
were built at ``a50dd97``, and sign-off ran at ``e5e72c2``, whose changes to
``a50dd97`` are the empty ``signoff/pending`` (``23d3dc4``) and the views that
``r27`` built. The release run ran at ``288d312``, which adds ``r27``'s figures
to ``runs/signoff.csv``.
``r26`` was the first attempt at the same change (ECO at ``a91f23c``, views
at ``eb4ccd5``); its sign-off was stopped once it had failed (below).

Cause of r25's miss
-------------------

Read on ``r25``'s final database with sign-off's extraction:

- All seven failing endpoints (``u_trellis.feedback[111]`` at -0.078 ns and
  six more down to -0.000) are launched by one flop,
  ``u_trellis.g_acs[0].u_feedback.pair[60]``. Its output net had 884 um of
  wire after detailed routing, 889 um at the end, for pins 283 um apart: the
  branch to its scan input load ``u_metrics.rdata[29]/SCD``, 163 um south of
  the flop, ran 330 um west on Metal5 to x = 1,337 um, down Metal4 and 330 um
  back. Its driver saw 193 fF at 0.63 ns of slew (177 fF of it wire); a
  placement estimate of the same net reads 65 fF.
- The tree rule of ``4479ef9`` (``rehang_far_clock_sinks``) moved three
  trellis registers and gave one its own buffer, none of them on this path or
  on the nets that clock its two flops (``clknet_leaf_205_trellis_clk`` under
  ``clknet_7_108__leaf_trellis_clk``, ``clknet_leaf_98_trellis_clk`` under
  ``clknet_7_31__leaf_trellis_clk``). The 0.476 ns of skew against the
  path is the tree builder's: the branch under ``clkbuf_3_6_0_trellis_clk``
  arrives about 0.15 ns after the rest of ``trellis_clk`` (leaf buffers 1.82
  to 2.12 ns at slow, late), and the launching flop hangs under it, as in
  ``r24``. It is not mended here.
- The routed ECO made the miss worse. The tool takes a routed design's wires
  as the parasitics of every net and gives a net that a repair changes none:
  on ``r25``'s final database a pin swap left net ``_028181_`` with 0 fF of
  wire and read +0.155 ns. In ``r25`` the round's resize and three pin swaps
  read +0.076 ns, and -0.078 ns once routed and extracted, against -0.044 ns
  before it; the stage kept that round.

What changed since r25
----------------------

``flow/eco.tcl``, ``flow/eco_rounds.sh``, ``Makefile``:

- On every path within 0.1 ns of setup in either mode, a net whose wire is
  longer than twice the half perimeter of its pins plus 100 um keeps its
  critical loads; loads with at least 0.5 ns of setup slack in both modes go
  behind an ``sg13g2_buf_2`` beside the driver.
- The repair commands run with placement estimates, at the flow's corner
  scaling, for the nets they change; every other net keeps its extraction.
- Every round's input is scored on its own extraction; an input that reads
  worse than the best round before it ends the rounds, one more extraction
  judges the last repair, and the stage keeps the best round.
- The incremental global route starts before the split, and a net with more
  than one pin left without a wire stops the round (``a50dd97``, after
  ``r26``).

The worse-round rule was seen to fire on ``r25``'s own pair: judging
``r25``'s final database (-0.078 ns) against the figures of ``r25``'s round 0
(-0.044 ns) ends the rounds and keeps round 0 (score -0.108 against -0.074
ns; a scratch run of ``flow/eco.tcl`` at ``a91f23c``).

r26: the first attempt
----------------------

``r26`` ran the routed ECO of ``a91f23c`` on the same ``5_route.odb``. Its
first round split the same three nets as ``r27``'s and read func +0.077 ns
once routed and extracted, and its views were committed at ``eb4ccd5``. Its
``make signoff`` was stopped after the first checks had read:
``parasitics`` failed at every corner on ``eco_split_net_1_037258``, the net
of ``pair[60]``'s split buffer, which had no wire. The split had run before
``global_route -start_incremental``, so the incremental global route never
routed the new net and the router had no guide for it; the round's own timing
did not show it, since the net's loads have slack to spare. ``slack`` passed
but for the pending row, which it asked to be removed. ``a50dd97`` starts the
incremental global route before the split and stops a round that leaves a net
with more than one pin without a wire.

Stages of r27
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures (slow unless named; own extraction in the ECO)
   * - synthesis to detailed routing (``r25``)
     -
     - detailed route func -0.044 / -0.105 ns, shift +0.726 ns, hold +0.061 ns
       at fast
   * - routed ECO round 1 (``a50dd97``, 8 threads)
     - 18:57
     - three detoured nets split: ``pair[60]`` (884 um of wire for pins 283 um
       apart; 2 of 3 loads behind ``eco_split_1_0``),
       ``u_trellis.g_acs[0].u_feedback.g_tap[7].g_phase[0].u_rotate.symbol[1]``
       (1,033 for 295; 1 of 2 loads), ``net35400`` (1,075 for 331; 7 of 8
       loads). Design repair buffered one fanout miss, setup repair swapped
       pins on two cells (estimate +0.050 ns); 4 cells new, 14 nets routed
       again, 2 antenna diodes, 0 router violations, every net with a wire,
       0 of 2,193 clock nets changed
   * - routed ECO round 2 (judgement only)
     - 19:00
     - round 1 on its extraction: func +0.077 / 0.000 ns, shift +0.726 ns;
       hold +0.061 ns at fast in both modes; worst slew 0.948 ns. The margins
       hold; the stage keeps round 1, and every clock net's shapes equal
       ``5_route.odb``'s
   * - finish, GDS, pictures, views and their checks
     - 19:17
     -
   * - sign-off (``signoff run``, 8 cores)
     - 19:56
     - func +0.077, shift +0.726 ns (sign-off's extraction)

The ECO stage took 48 minutes, from 18:12, with nothing else running.

Sign-off of r27
---------------

``SIGNOFF PASS monteria_eq: 30 passed; not applicable: frozen, levels,
faults, record``, with the lock compared (2 of 2), the committed views equal to
those built (``rebuilt`` 4 of 4) and ``signoff/pending`` empty.

- ``slack`` passes, 39 of 39: ``setup/func/slow_1p08V_125C`` +0.0770 ns,
  ``u_trellis.g_acs[0].u_feedback.pair[72]`` to ``u_trellis.feedback[111]``
  (launch clocked at 1.959 ns, capture at 1.610 ns, 0.105 ns of reconvergence
  pessimism). Setup at typ and fast: func +1.444, +2.204 ns; shift +0.726,
  +3.321, +4.796 ns at slow, typ, fast. Hold: func +0.257, +0.144, +0.061 ns;
  shift +0.270, +0.143, +0.061 ns.
- ``clocks`` passes, 16 of 16: clock-pin slew at typ 109.47 ps at worst
  (``u_trellis.u_tap_turn.turned[116]``, 0 of 10,755 pins over 150); clock skew
  0.500 ns, port skew 0.219 ns at slow.
- ``parasitics`` passes at every corner; ``electrical`` passes: worst slew
  0.948 ns (limit 1.0), worst capacitance 42.0 fF (64), fanout within 8.
- 72,253 cells without buffers and ties, 90,529 placed; cell area 1,478,576
  um2; wire 4,329,433 um; power 109.44 mW on the workload at typ; IR drop
  0.154%.
- Coverage 99.73% of lines and 99.40% of branches; mutants 28 of 30 and 18 of
  20; equiv 6 of 6, gatesim 24 of 24, DRC 3 of 3, LVS 14 of 14, antennas
  clean; the kit's extra rule decks and density are not run
  (``decks.extra_rules`` false).

The excerpt is ``r27/make_signoff.txt`` and the placed picture
``r27/units.png``; global routing is ``r25``'s, so ``r25/congestion.png``
stands for it.

Own checks of r27
-----------------

``make signoff`` ran the six own checks after sign-off.

- clock tree: PASS. Skew 0.533 ns at slow at the late arrival (limit 0.6;
  0.500 at the midway arrival), 0.279 ns at fast; insertion 2.150 ns at slow
  (limit 2.7), 0.971 ns at fast.
- trunks: PASS. 524 trunk nets, 9 antenna diodes on them; every trunk segment
  on Metal4 (56,283 um) and Metal5 (64,388 um) at 0.40 um.
- idle ratio: PASS, idle over full load 0.1345 for the standard cells (limit
  0.15), 109.92 mW at full load and 14.78 mW idle at typ, 99.23% of pins
  annotated.
- scan shift: PASS, chains of 1,526 to 1,528 flops on ``clk`` (the spare
  flops included) and 67 on ``pclk``, every chain's length matching the
  netlist.
- floorplan: PASS; reset-x: PASS.

``make signoff`` took 2,941 s from the start of ``signoff run`` to the last own
check, and exited 0.

Release run
-----------

``signoff run signoff/monteria_eq.toml --release -j 8 --out
build/signoff/release`` in the working repository at ``288d312``, with
``build/`` linked to ``r27``'s folder: ``SIGNOFF PASS monteria_eq: 31 passed;
not applicable: frozen, levels, faults``, with the lock compared (2 of 2), the
views equal (``rebuilt`` 4 of 4) and ``record`` 21 of 21 against
``runs/signoff.csv``. It took 1,919 s to its last check.
