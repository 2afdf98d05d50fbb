r25: release 2.0 with each far register's own clock buffer beside it
======================================================================

``r25`` is ``make views NUM_CORES=8`` and then ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in the working repository, with ``build/`` linked to
a folder that started empty. Synthesis to placement were built at ``77a23ad``,
whose inputs to those stages are the same as ``4479ef9``'s (the stamps, which
hash each stage's inputs, did not change); the tree stage and everything after
it were built at ``4479ef9``, the signoff run at ``004978f``, whose change is
the views that ``r25`` built. The pictures' titles read ``4479ef9-dirty``: the
working tree then also held a change to ``flow/README.rst``, which is no stage's
input.

What changed since r24
----------------------

Clock tree (``flow/post_place.tcl``, ``rehang_far_clock_sinks``): a register
that the tree builder hangs on a branch net more than 80 um from the branch's
buffer

- moves to the nearest leaf net with room under the fanout limit among all
  leaves under the same head (clock gate or port), not only those below the
  branch, if that leaf's buffer lies within 80 um of it with no macro inside
  the box between them;
- else gets an ``sg13g2_buf_4`` of its own beside it, on the branch net, in
  place of one beside the branch's buffer. The branch net's wire reaches the
  register as before, and the register's clock pin gets the buffer's edge
  through a short net.

In ``r24`` the own buffer of ``g_spare[73].u_group.u_flop`` stood beside its
branch buffer south of the metric SRAM's row, 169 um from the flop across it,
and the router took the one-load net 966 um round the SRAM: 190.22 ps of clock
slew at typ against 150.

The tree stage of r25 moved 20 registers to a leaf (6 of them spare flops)
and gave 57 registers their own buffer (50 spare flops), 83 to 393 um from
their branch buffer; ``g_spare[73]``'s is ``clock_sink_buffer_43``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS / TNS at slow (ns)
     - r24
   * - synthesis to placement (at ``77a23ad``)
     - 10:06
     - -0.397 / -3.0 (placement)
     - -0.397 / -3.0
   * - clock tree
     - 11:33
     - +0.019 / 0.0, hold +0.095 at fast
     - +0.019 / 0.0, hold +0.100
   * - global route
     - 12:03
     - +0.089 / 0.0, hold +0.100; overflow 0
     - +0.043 / 0.0
   * - trunk route
     - 12:24
     - 527 trunk nets, 3 repair diodes
     - 527, 2 diodes
   * - detailed route (the routed ECO's first check, own extraction)
     - 13:15
     - func -0.044 / -0.105, shift +0.726; hold +0.061 at fast; worst slew
       0.948 ns, no miss
     - func +0.057, shift +0.733
   * - routed ECO, two rounds
     - 13:51
     - round 1 resized one cell and swapped pins on three (its estimate
       +0.076); after routing and extraction func -0.078 / -0.268. Round 2
       changed nothing, so the stage kept the misses. 2,193 clock nets, every
       shape as after detailed routing
     - unchanged at +0.057
   * - finish, GDS, pictures, views and their checks
     - 14:04
     -
     -
   * - sign-off (``signoff run``, 8 cores)
     - 14:40
     - -0.078 func, +0.726 shift (sign-off's extraction)
     - +0.057, +1.350

The tree stage took 29 minutes and global routing 30 (r24: 21 and 18), with
nothing else running. Both had run once before in the same folder with the
same rule, before a comment in ``flow/post_place.tcl`` changed and made the
stamps redo them, and gave the same figures. A first form of the rule, which
hung the own buffer on the net above the nearest leaf buffer with room, was
stopped after the tree was built: it hung six buffers on one net, with feeds
up to 1,026 um from their registers.

Sign-off of r25
---------------

``SIGNOFF FAIL monteria_eq (not signed off): 29 passed; failed: slack; not
applicable: frozen, levels, faults, record``, with the lock compared (2 of 2)
and the committed views equal to those built (``rebuilt`` 4 of 4).

- ``clocks`` passes, 16 of 16: clock-pin slew at typ 109.48 ps at worst
  (``u_trellis.u_tap_turn.turned[116]``, 0 of 10,755 pins over 150); clock
  skew 0.500 ns (r24 0.554), port skew 0.219 ns at slow.
- ``slack`` fails on one item: ``setup/func/slow_1p08V_125C`` -0.0777 ns,
  ``u_trellis.g_acs[0].u_feedback.pair[60]`` to ``u_trellis.feedback[111]``, 7
  of 21,740 endpoints, -0.2685 ns in all. The path is of the family that was
  worst in r24 at +0.057 (``pair[72]`` to ``feedback[237]``): the launching
  flop is clocked 2.085 ns late and the capturing one 1.609 ns, and on the way
  the flop's Q drives 193 fF at 0.63 ns of slew and an ``xor2_1`` 65 fF at
  0.86 ns. The routed ECO's repair reckoned +0.076 ns after its resize, but the
  rerouted wires read -0.078 ns once extracted.
- Setup at typ and fast: func +1.444, +2.204 ns; shift +3.321, +4.796 ns; shift
  at slow +0.726 ns. Hold: func +0.257, +0.144, +0.061 ns; shift +0.270,
  +0.143, +0.061 ns.
- Worst slew 0.948 ns (limit 1.0) at slow, worst capacitance 42.0 fF (64) on
  an SRAM output, fanout within 8.
- 72,253 cells without buffers and ties; cell area 1,478,542 um2; wire
  4,328,890 um; power 109.4 mW on the workload at typ; IR drop 0.154% (VDD),
  0.146% (VSS).
- Coverage 99.73% of lines and 99.40% of branches; mutants 28 of 30 and 18 of
  20; equiv 6 of 6, gatesim 24 of 24, DRC 3 of 3, LVS 14 of 14; the kit's
  extra rule decks and density are not run (``decks.extra_rules`` false).

The excerpt is ``r25/make_signoff.txt``; the placed picture ``r25/units.png``
and the global route usage ``r25/congestion.png``.

Own checks of r25
-----------------

``make signoff`` ran the six own checks after sign-off; all pass.

- clock tree: PASS. Skew 0.533 ns at slow at the late arrival (limit 0.6;
  0.500 at the midway arrival, equal to sign-off's), 0.279 ns at fast;
  insertion 2.150 ns at slow (limit 2.7), 0.971 ns at fast. The latest sink
  is still ``g_spare[73]``'s flop, at 2.150 ns (r24: 2.203), 13 ps after the
  next; the seven SRAM clock pins stand 0.069 to 0.115 ns ahead of the mean
  register arrival (plan: up to 0.3).
- trunks: PASS. 524 trunk nets and 1,650 leaf nets of ``clk``, 9 antenna
  diodes on them; every trunk segment on Metal4 (56,283 um) and Metal5
  (64,388 um) at 0.40 um, 0 segments flagged.
- idle ratio: PASS, idle over full load 0.1344 for the standard cells (limit
  0.15), 109.92 mW at full load and 14.78 mW idle at typ, 99.23% of pins
  annotated.
- scan shift: PASS, chains of 1,526 to 1,528 flops on ``clk`` (the spare
  flops included) and 67 on ``pclk``, 10,755 scan flops, all on chains.
- floorplan: PASS; reset-x: PASS.

``make signoff`` took 2,940 s from the start of ``signoff run`` to the last own
check, and exited 2 on sign-off's FAIL.

No release run was made for r25, since its sign-off fails.

Pending row
-----------

After r25, ``signoff/pending`` lists the setup miss under
``monteria_eq:slack:setup/func/slow_1p08V_125C`` with r25's figures.
``signoff run signoff/monteria_eq.toml --only slack -j 4`` on r25's folder
then gave ``OPEN  slack  38 of 39 items passed`` with the row's reason
printed (434 s). The whole run was not repeated with the row.
