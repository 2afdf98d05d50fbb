hfo: copies of the high-fanout control registers
================================================

Release 1.1 misses setup at slow after detailed routing (-0.086 ns) on a path
from ``u_trellis.u_tap_turn.index[0]``, and the flow attempts in
``select_tree.rst`` could not buffer such nets better. The cause is in the
RTL: a few control registers each drive hundreds of multiplexer pins spread
over most of the core. This run lists those registers on release 1.1's build
(r11) and gives each of them copies in the RTL, so that no register output
drives much more than 48 loads.

Listing
-------

``scripts/high_fanout.tcl`` loads a stage database as the flow does, holds
``scan_en`` and ``test_mode`` at 0 and times the slow corner in func mode. It
follows every register output through its buffers and inverters to the leaf
pins, and lists the nets with more than 64 leaves whose register output is
within 0.3 ns of the worst setup slack. You can run it on a placed database
like this::

    HIGH_FANOUT_ODB=build/flow/3_place.odb HIGH_FANOUT_REPORT=build/flow/reports/3_high_fanout.rpt \
        openroad -exit -no_splash -threads 4 scripts/high_fanout.tcl

For a routed database, extract it first with ``flow/extract.tcl`` and add
``HIGH_FANOUT_PARASITICS=<prefix>_slow.spef HIGH_FANOUT_CLOCKS=propagated``.
The SPEF is then read ahead of the constraints, as the ECO stage does, and
the worst slack of r11's ``5_route.odb`` comes out at -0.086 ns, the ECO's
own figure. r11's routed database was extracted into a scratch folder with
``EXTRACT_ODB`` and ``EXTRACT_SPEF`` set, and the SPEF is not kept.
``HIGH_FANOUT_PARASITICS=none HIGH_FANOUT_MATCH="<globs>"`` lists
the named registers at any load count, which is how the synthesized netlists
were counted below.

The reports are ``hfo/r11_place.rpt``, ``hfo/r11_route.rpt`` and
``hfo/r11_synth.rpt``. In r11 (ideal clocks and placement parasitics at
placement, WNS -0.150 ns; extracted parasitics and propagated clocks after
detailed routing, WNS -0.086 ns):

.. list-table::
   :header-rows: 1

   * - Register output
     - Database
     - Leaf loads (behind an inverter)
     - Spread (um), farthest load
     - Buffer levels, tree
     - Worst slack (ns)
   * - ``u_trellis.token_half[8]`` (the lanes' half select, see below)
     - ``3_place.odb``
     - 496 (40)
     - 928 x 351, 824
     - 8: 74 ``buf_1``, 8 ``buf_2``, 3 ``buf_4``, 3 ``buf_8``, 1 ``inv_2``
     - +0.058
   * - ``u_burst_ctrl.fit_half``
     - ``3_place.odb``
     - 452 (212)
     - 601 x 386, 696
     - 7: 72 ``buf_1``, 5 ``buf_2``, 1 ``inv_2``
     - +0.132
   * - ``u_trellis.u_tap_turn.index[0]``
     - ``5_route.odb``
     - 193 (26)
     - 775 x 87, 789
     - 10: 29 ``buf_1``, 5 ``buf_2``, 1 ``inv_1``
     - -0.086
   * - ``u_trellis.u_tap_turn.index[1]``
     - ``5_route.odb``
     - 101 (31)
     - 755 x 75, 756
     - 7: 16 ``buf_1``, 1 ``inv_2``
     - +0.074

ABC maps the sample multiplexer of ``eq_tap_turn.sv`` to and-or gates, so in
r11's netlist ``index[0]`` reaches 192 gate pins (83 ``o21ai``, 74
``a21oi``, 15 ``nand2`` and some others), where ``select_tree.rst`` counted
168 select pins. ``fit_half`` reaches 240 pins directly (129 of them ``mux2``
selects) and 212 behind an inverter. At placement ``index[0]`` has
+0.287 ns, 0.437 ns from the worst slack, so it is listed only after
routing.

Synthesis merges equal flip-flops and then names the survivor after one of
them. The cell called ``token_half[8]`` in r11's netlist loads
``token_half[0]``, so it is the first token stage, and it drives the net
``g_lane[0].g_shared.half_select``: the four per-lane copies of the half
select in ``eq_trellis.sv`` were merged into it, because their ``(* keep *)``
sat on the variable, which does not stop Yosys's ``opt_merge``.

Counted through the same trees in r11's ``1_synth.v``, the figures agree:
``fit_half`` 451 leaves, ``token_half[8]`` 495, ``index[0]`` to ``index[3]``
192, 100, 98 and 53. Note that ``1_synth.v`` already carries the buffers of
ABC's delay mapping (floorplan removes them), so its loads must be counted
through the tree, and its spread columns mean nothing before placement.

Change
------

Each copy is a register of its own in a generate loop, with ``(* keep *)``
on its ``always_ff``. On the process the attribute reaches the flip-flop
cells, and ``opt_merge`` leaves them apart; on the variable, or with several
equal copies in one process, Yosys merges them again (tried on a small
module with ``read_slang`` and ``synth``). Every copy loads the same value
in the same cycle as the register it copies, so the schedule and the bench
figures do not change.

.. list-table::
   :header-rows: 1

   * - File
     - Register
     - Copies
     - Each copy drives
   * - ``rtl/eq_tap_turn.sv``
     - ``index`` (4 bits)
     - 8, ``g_select[n].select``
     - a 3-bit slice of the 24-bit sample multiplexer
   * - ``rtl/eq_burst_ctrl.sv``
     - ``fit_half``
     - 12, ``g_taps_half[n].select``
     - 24 bits of the 288-bit tap multiplexer
   * - ``rtl/eq_trellis.sv``
     - lane half select
     - 16, ``g_lane[l].g_shared.g_part[n].half_select``
     - 16 bits of one lane's 64-bit feedback multiplexer

In ``eq_tap_turn.sv`` the index's next value is now one expression,
``index_next``, which both ``index`` and its copies load, so a copy follows
``index`` in every cycle and ``index`` itself keeps only the counter, stage
and compare logic. The proof ``tap_turn_index`` in ``tests/formal/prove.py``
now edits that expression (proved in 48 s; its control fails at cycle 5 as
before).

Synthesis (``make synth NUM_CORES=4``) keeps every copy. Counted with
``scripts/high_fanout.tcl`` in ``build/flow/1_synth.v``
(``hfo/hfo_synth.rpt``):

.. list-table::
   :header-rows: 1

   * - Register
     - Flip-flops in ``1_synth.v``
     - Largest leaf count on a copy
   * - ``index`` copies
     - 32 (8 x 4), and ``index`` 4
     - 48 (bit 2 of each copy), bit 0 24, bit 1 12, bit 3 6; ``index`` 4
   * - ``fit_half`` copies
     - 12
     - 52 (copy 0), the others 27 to 49
   * - lane half select copies
     - 16
     - 33

``fit_half`` itself has no keep, so synthesis merged it into copy 0, which
therefore also drives the fit's ``half`` input and ``half_release`` (52
leaves). ``token_half[1]`` was merged into a lane copy in the same way. No
restructured register or copy drives more than 52 leaves.

Results
-------

``signoff run signoff/monteria_eq.toml --only design,bench,coverage,mutants
-j 4 --out build/signoff/hfo``:

.. code-block:: text

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 467 s
    figures: bench_burst_cycles=4236 bench_burst_interval_cycles=3796 ...
    SIGNOFF PARTIAL monteria_eq (not signed off): 4 passed; not run: lock, gatesim, ...

The twelve bench runs pass bit for bit, with the burst in 4,236 cycles and
an interval of 3,796, as before. Coverage is 99.73% of lines (2,609 of 2,616)
and 99.40% of branches (993 of 999). The mutant check catches 28 of 30 and
18 of 20 in control logic, the same counts as the run ``eco1_release`` in
r11's folder, and no mutant was drawn in the new copies. The survivors are mutants 5, 21 and 92,
as before, and 110 (``token_first[8]`` stuck at 0 in ``eq_trellis.sv``),
which replaces that run's survivor 100: the index mutant's text is gone
from ``eq_tap_turn.sv``, so the control draw moved by one.

The unit benches ``eq_burst_ctrl_tb`` and ``eq_trellis_tb`` and the reset X
check (``scripts/check_reset_x.sh``) pass on the changed RTL.

Not restructured
----------------

At placement 46 register outputs have more than 64 leaves in r11. The 43
not listed above have more than 0.3 ns of slack beyond the worst, so they
were left as they are. Among them are the survivor history bits of the trellis (90 to 114 leaves, +0.511 ns and
more), ``token_dest[3]`` and ``token_dest[4]`` (101 and 115, +0.834 ns and
more), ``token_half[3]`` and ``token_half[4]`` (merged token stages, 110 and
70, +1.026 ns and more), ``u_burst_buffer.data_half`` (98, +1.251 ns), and in
the fit ``u_solver.st_word[0]`` (261, +1.872 ns),
``u_cov.iss_valid`` (223, +1.871 ns), ``u_cov.u_residual.stage_valid[2]``
(381, +3.770 ns) and the MAC valid registers (177 to 241, +3.2 ns and more).
Index bits 1 to 3 are copied with bit 0.

Open items
----------

- The new RTL was synthesized but not placed or routed, so its effect on
  the slack after placement and routing is not measured.
- r11's ``5_1_grt.odb`` is not in the listing. Estimated from the stored
  database, its worst slack is +0.111 ns against -0.130 ns in the stage's own
  report, because the global routes of the stage session are not read back,
  so that figure was not used.
- ``fit_half``'s copy 0 drives 52 leaves, four over the aim of 48.
- Survivor 110 (``token_first[8]`` stuck at 0) is in logic that this run did
  not change and was not examined; it has no better test yet.
- Gate-level simulation and the equivalence check were not run on the new
  netlist.
