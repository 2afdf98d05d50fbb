eco1: functional ECO 1 on release 1.1's routed database (release 1.2)
======================================================================

ECO 1 gives the register block an ``IRQ_SET`` register at 0x020, makes
``BURST_COUNT`` and ``DROP_COUNT`` clear when read, and sets the version in
``ID`` to 0x0102 (the interface specification, section Registers). Release
1.1's RTL, scripts and database stay as they are. The RTL change is
``eco/rtl.patch`` and the test change ``eco/test.patch``, applied to a copy in
``build/eco1/src`` by ``make eco1-src``. ``eco/eco1.tcl`` maps the change onto
release 1.1's ``6_final.odb``, and ``signoff/monteria_eq_eco1.toml`` signs it
off with the locked limits, a ``[frozen]`` table and its own goals.

Runs: ``eco1t`` is the trial on a copy of release 1.1's final database from
the clean build ``r11`` (commit ``b20b56f``), run stage by stage by hand at
the ECO's commits. ``r12`` is ``make eco1-signoff`` in the ``r11`` folder at
the commit that adds the ECO's build rules, with release 1.1's stages kept.

The change in cells
-------------------

No tool computes a functional patch, so the change is mapped by hand from the
RTL patch, as new logic in front of the data inputs of the registers whose
next state changes. Each new cell is named ``eco1_NAME`` and drives the net
``eco1_NAME_net``. No register, clock cell or existing logic cell is added,
removed, resized or moved, and the only rewired pins are the data inputs of
40 registers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Next state after the ECO
     - Cells
   * - ``burst_count[15:1]``, ``drop_count[15:1]``
     - old next state and not the counter's read strobe (``nor2b``)
     - 30
   * - ``burst_count[0]``, ``drop_count[0]``
     - old next state xor (read strobe and count bit 0), which is the
       event alone on a read
     - 4
   * - ``irq_status[5:0]``
     - old next state or (``IRQ_SET`` write strobe and write data bit)
     - 6
   * - ``resp_err``
     - old next state and not an ``IRQ_SET`` access
     - 1
   * - ``resp_rdata[1]``
     - old next state or an ``ID`` read (bit 1 of 0x0102)
     - 1
   * - strobes
     - serve (request, armed, no acknowledge, no store read waiting), read
       and write, address bits 11 to 6 zero, 0x000, 0x014, 0x018 and 0x020,
       each read strobe in two copies for the fanout limit of 8
     - 28

Each source register output gets one new load, through an inverter where both
polarities are needed, so no net goes over the fanout limit. The store-wait
register is the request register of the host port (synthesis merges the two).
Equiv on a placed trial first found all 32 counter registers different: the
RTL patch let a ``STORE`` read whose address bits 4:2 are 101 or 110 clear a
counter, and the mapping did not. The patch was corrected (a counter read is a
register read only), and the bench's reads of all 128 ``STORE`` addresses
between counter reads catch it.

Bounds written before the first full run
-----------------------------------------

The goals of the ECO's configuration come from the change and from the nets
that the script frees before routing, counted in ``eco1t`` (placement is the
same at any thread count):

- ``cells_moved``, ``cells_removed`` and ``cells_resized``: 0, since the
  change only adds cells and rewires register data inputs. ``except`` is
  empty.
- ``cells_added``: at most 80, for the 70 logic cells and up to ten antenna
  diodes. The cone needs no repair buffer (its worst setup slack is 2.081 ns
  and hold 0.231 ns in ``eco1t``, against margins of 0.03 and 0.02 ns).
- ``nets_rerouted``: at most 370, the 133 nets whose pins change (70 new
  nets, the 40 old data nets, and 23 source nets: ten address bits, six data
  bits, direction, acknowledge, host request, request, armed and the two count
  bits 0) and the 237 nets freed for the router (231 on cells within 2 um of a
  new cell and 6 more with held Metal2 over a new pin).

Routing
-------

The ECO routes as release 1.1's routed ECO does: the changed nets lose their
wires, the signal nets on cells within 2 um of a new cell stay routable, and
every other wire is held FIXED with full-width patches on its rule segments.

The first trial on ``5_route.odb`` left 8 Metal2 shorts that iterations 3 to
11 did not clear. The markers (a run stopped after three iterations) were all
between a new net and a held wire over a new cell's pin, six of them clock
leaf nets:

.. code-block:: text

    violation type: Short
        srcs: net:eco1_address_middle_net net:clknet_leaf_95_clk_regs
        bbox = (1637.6600, 1419.0350) - (1637.8600, 1419.3250) on Layer Metal2

A clock wire may not move, so ``eco/eco1.tcl`` now gives the legalizer each
held clock segment on Metal2 near the new cells, widened by its spacing, as a
placement blockage while it places the new cells (262 segments), fails if a
new pin still lies under one, and frees every held signal net with Metal2 over
a new pin (43, of which 6 beyond the 2 um zone). ``eco1t`` then routed with 0
violations after iteration 3, needed no antenna diode, and left all 2,047
clock nets as they were.

Trial eco1t
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - map, place, route (4 threads)
     - 70 cells, 40 inputs rewired, 133 nets changed, 237 freed, 0 router
       violations, 0 antenna violations
     - 30 min
   * - extraction, cone check
     - cone setup 2.081 ns (func) and 3.631 ns (shift), hold 0.231 ns;
       nothing to repair
     - 3.3 min
   * - clock wire check
     - ``PASS clock wires: 2047 clock nets, every shape as in 6_final.odb``
     - 1 min
   * - finish, GDS, views
     - LEF equal to release 1.1's ``views/monteria_eq.lef``
     - 4.5 min

Sign-off of ``eco1t`` (all checks, before the views were committed):
``SIGNOFF FAIL monteria_eq-eco1 (not signed off): 30 passed; failed: rebuilt,
record``, the two failures being the views and the record row that did not
exist yet. Frozen figures: ``cells_added=70 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=153``. Mutants 28 of 30 and 18 of 20 in control
logic (survivors 5, 21, 92 and 100, as in release 1.1, none in the register
block).

Build r11
---------

A clean clone of ``b20b56f`` with an empty build folder: ``make gds
NUM_CORES=8`` in 118.8 minutes, then ``make signoff NUM_CORES=8`` in 35.8
minutes (views 4.8, sign-off and own checks 31.0): ``SIGNOFF PASS monteria_eq:
30 passed; not applicable: lock, frozen, levels, faults`` with the record
holding every figure to ``runs/signoff.csv``, and all six own checks passing.
Setup +0.259 ns and hold +0.066 ns, as ``rel3``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
   * - synthesis, floorplan
     - 1.9
   * - placement
     - 6.1
   * - clock tree
     - 19.1
   * - global route
     - 10.1
   * - trunk routing
     - 12.7
   * - detailed routing
     - 34.1
   * - routed ECO (three rounds)
     - 32.3
   * - finish, GDS, pictures
     - 2.4

Build r12
---------

``make eco1-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at ``caf3b9d`` in the
folder of ``r11``, with release 1.1's stages kept (their inputs are unchanged).
The ECO repeated ``eco1t`` exactly: the same placement (43 nets freed over new
pins, 133 changed, 237 freed), the same change list, 134 router violations in
iteration 0 and none after iteration 3, and ``ECO 1 repair: the margins hold,
nothing to repair``. Its views equal the committed ``views/eco1`` (rebuilt 4
of 4).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
   * - copy and patch, synthesis of the patched copy, register-name check
     - 2.0
   * - map, place and route (4 threads), extraction, cone check, clock wire
       check
     - 22.4
   * - finish, GDS, picture
     - 6.1
   * - views and their checks
     - 6.0
   * - whole sign-off run, with the frozen fault
     - 33.7

Sign-off: ``SIGNOFF PASS monteria_eq-eco1: 31 passed; not applicable: lock,
levels, record`` (lock not applicable in a clone, record written to
``runs/signoff.csv``). Frozen figures against the bounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - r12
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_added``
     - 80
     - 70
   * - ``nets_rerouted``
     - 370
     - 153

The frozen fault (a trellis flip-flop moved ten sites) failed
``frozen:placement`` as it must (faults 1 of 1). Mutants 28 of 30 and 18 of
20 in control logic, coverage 99.73% of lines and 99.39% of branches, all on
the patched design. Worst slew and capacitance as release 1.1 (electrical 19
of 19), IR drop 0.14% (1.63 mV).

Own checks on the ECO's database in ``r12``: clock tree PASS (skew 0.343 ns
and insertion 1.978 ns at slow, 0.199 and 0.895 ns at fast, residual +0.021
ns against sign-off's 0.322), trunk PASS (0 segments), idle ratio PASS, scan
shift PASS, reset PASS, floorplan FAIL. The floorplan check traced 1 chain of
8, because hold repair put ``sg13g2_dlygate4sd3_1`` cells on the scan paths
and the tracer followed only buffers; release 1.1 runs the check on the
placed DEF, which has none. The tracer now passes through those cells, and on
``r12``'s ``6_final.def`` it finds all 8 chains (1,501 to 1,503 flops and 67)
and passes; a copy with one hold cell's input cut fails on that chain. The
whole ``make eco1-signoff`` took 84 minutes.

Release run ``r12r``: ``signoff run signoff/monteria_eq_eco1.toml --release``
from the working repository on ``r12``'s build, with the lock compared and the
record read from ``r12``'s rows: ``SIGNOFF PASS monteria_eq-eco1: 33 passed;
not applicable: levels`` in 35 minutes (``eco1/release_run.txt``).

Timing before and after
-----------------------

Sign-off's worst slack in each mode and corner, release 1.1 (``r11``, equal
to ``rel3``) against the ECO (``r12``, equal to ``eco1t``), in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func slow
     - 0.259
     - 0.259
     - 0.230
     - 0.230
   * - func typ
     - 1.553
     - 1.553
     - 0.140
     - 0.140
   * - func fast
     - 2.273
     - 2.273
     - 0.066
     - 0.066
   * - shift slow
     - 0.457
     - 0.457
     - 0.260
     - 0.260
   * - shift typ
     - 3.188
     - 3.188
     - 0.142
     - 0.142
   * - shift fast
     - 4.712
     - 4.712
     - 0.066
     - 0.066

The worst paths lie outside the register block, so the block's figures do not
move. TNS is 0 in every mode and corner.

The changed area
----------------

``eco1/eco1_map.png`` (from ``r12``) shows the register block's area of the
ECO's final database with the new cells in red and the rewired registers in
orange. The new cells lie within 12.5 um of their targets.

Not done or not checked
-----------------------

- The one ``make signoff`` from an empty folder at one commit, for release 1.1
  and the ECO together, was not run. Release 1.1 was built from an empty
  folder at ``b20b56f`` (``r11``), and the ECO was added to that folder at a
  later commit (``r12``).
- The bench cannot see in which ``clk`` cycle an access is served, so the
  same-cycle sweeps prove that no event is lost or counted twice and that each
  sweep crosses the access, not the exact cycle. The ``ORPHAN`` clear and the
  ``DROP_COUNT`` read are required to cross at one step, which assumes that
  both take an orphan in the same cycle.
- "A read that completes with ``apb_pslverr`` clears nothing" cannot be
  tested: such a counter read happens only while ``rst_n`` is low, which clears
  the counters anyway.
- ``BURST_COUNT`` is never read above about 20 in the bench, so its upper
  bits are checked only by equiv against the patched RTL.
