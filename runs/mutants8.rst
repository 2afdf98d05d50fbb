Clock gate check
================

Sign-off's mutant 21 holds ``fit_tail[1]`` in the top level at 1, so the fit's
clock gate never closes and the fit clock runs in every cycle. No port
changes, so no bench run catches it, and its proof (run record "Surviving
mutants") is undecided. The specification (section "Clocks and resets")
requires that with no burst in the block only the stream handshakes, control,
bridge and registers are clocked, and the idle standard-cell power target
("Targets and results" in the README) is 15% of full load. The clock gate
check now tests the clocking rule on the RTL in every bench run.

Why sign-off's bench cannot hold the check
------------------------------------------

Sign-off's bench may not reach inside ``dut`` (``signoff help function``), and
the same bench runs on the synthesised and the final netlist in the gate
simulation, where the gate enables and gated clocks are no longer nets of the
top level. A monitor of the fit clock therefore cannot go into
``tb/monteria_eq_tb.sv``, and the check stands beside sign-off instead.
Sign-off's mutant counts do not move, and mutant 21 is still counted as a
survivor there, at a release included.

How the check works
-------------------

``scripts/check_clock_gates.sh`` copies ``rtl/``, builds the top-level bench
with Verilator inside ``clock_gate_top`` (``tests/gating/clock_gate_top.sv``),
and runs the twelve bench runs that ``design.json`` lists, at its 7.5 ns
period. A run passes when the bench prints ``BENCH PASS`` and each of the four
monitors prints its summary with no stray edge. The check also fails when a
monitor saw its clock never run or never stop over all twelve runs, so that
it cannot pass without judging anything.

Each monitor samples its unit's start and busy on every falling ``clk`` edge,
where the gate's latch takes its enable, and flags a rising edge of the gated
clock when neither was high in the window. It begins to judge once the core
reset has been seen low.

.. list-table::
   :header-rows: 1

   * - Gate
     - Gated clock
     - Start and busy
     - Window
   * - fit
     - ``fit_clk``
     - ``fit_start``, ``fit_busy``
     - 3 cycles
   * - trellis
     - ``trellis_clk``
     - ``trellis_start``, ``trellis_busy``
     - 3 cycles
   * - traceback
     - ``sova_clk``
     - ``sova_start``, ``sova_busy``
     - 3 cycles
   * - soft output
     - ``soft_clk``
     - ``region_done``, ``soft_busy``
     - 1 cycle

The fit, trellis and traceback gates stay open two cycles after busy falls so
that the last pulses of their units return low, hence the three-cycle window.
The stream holders' gate is not monitored, because its enable is
``tap_valid`` itself.

Results
-------

Runs at commit ``a59ce71``, each on two cores, with their folders under the
build folder.

.. list-table::
   :header-rows: 1

   * - Gate
     - Edges, RTL
     - Closed cycles, RTL
     - Stray edges, RTL
     - Stray edges, fit gate held open
   * - fit
     - 352,379
     - 113,226
     - 0
     - 113,226
   * - trellis
     - 286,034
     - 179,577
     - 0
     - 0
   * - traceback
     - 26,466
     - 439,152
     - 0
     - 0
   * - soft output
     - 46,149
     - 419,471
     - 0
     - 0

On the RTL (run ``gating/clean``, 28 s to build and 7 s for the twelve runs)
the check passed::

    == totals over the runs
       gate              edges  closed_cycles
       fit              352379         113226
    clock gate check: PASS

With the fault ``tests/cases/fit_gate_open`` (run ``gating/fit_gate_open``),
which is mutant 21 written as a patch on a copy of the RTL, every one of the
twelve runs failed on the fit gate alone, and each run's stray fit edges equal
its closed fit cycles on the RTL::

       FAIL test=workload: stray edges: fit 4049 (0 s, ...)
          GATE FAIL [11.2 ns] fit clock edge with neither start nor busy in the last 3 cycles
    clock gate check: FAIL 12 problem(s), ...

CI runs both, and its fault step passes only when every run fails on stray
fit edges and on nothing else.

Sign-off run ``signoff_fn`` (``--only bench,coverage,mutants``, at the RTL
and bench of ``939fc09``, which this change leaves as they were) gave the
same figures as before.

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``check`` (``d60c418``)
     - Run ``signoff_fn``
   * - bench
     - 12 runs pass
     - 12 runs pass (16 of 16 items), 108 s
   * - coverage
     - 99.73% lines, 99.39% branches
     - 99.73% lines (2,598 of 2,605), 99.39% branches (981 of 987), 113 s
   * - mutants over all modules
     - 28 of 30
     - 28 of 30 (2 proved equivalent, 1 set aside), 657 s
   * - mutants in control logic
     - 18 of 20
     - 18 of 20 (1 proved equivalent)
   * - mutant 21
     - survivor
     - survivor (``fit_tail[1] stuck at 1``)

Sign-off run ``signoff_design`` (``--only lock,design``) at ``a59ce71``
passed both checks (2 of 2 and 14 of 14 items).

What is open
------------

Sign-off still counts mutant 21 as a survivor, and only its own proof could
replace it. The clock gate check judges the RTL only. At gate level the held
gate shows only as idle power, which the idle-ratio script measures on the
final netlist. The check sees only the edges that the twelve bench runs make,
and the fault shows that the fit monitor works. The other three monitors have
not been seen to fail on a fault of their own. The fit clock gate proof in
``make formal`` is still undecided and stays listed.

The whole CI script was not run for this record. Its two new steps were
checked against the logs of the two runs above.
