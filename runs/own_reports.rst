repK: the clock-tree report at sign-off's corners, and power by unit in both windows
====================================================================================

Run ``repK`` runs the two changed reports, pinned to one core at one
thread, on the final build in ``/var/cache/monteria_eq/final``. That build
is a checkout of ``15c40b5``, so its database is release1's after the ECO
round (digest ``47832cb0...``), and sign-off's report beside it is release1's
(``SIGNOFF FAIL``, the 101 open clock nets of ``runs/release1.rst``).
Release2's database (``57b0ae8a...``) was not on the machine, so neither
report has been run on it since the change. The reports are in
``runs/repK/``, and the run's files in ``/var/cache/monteria_eq/repK``::

    export FLOW_BUILD=/var/cache/monteria_eq/repK/flow
    final=/var/cache/monteria_eq/final/build
    CLOCK_ODB=$final/flow/6_final.odb CLOCK_REPORT=/var/cache/monteria_eq/repK/own/clock_tree.rpt \
        CLOCK_SIGNOFF=$final/signoff/monteria_eq/report.json \
        taskset -c 12 openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl
    BUILD_DIR=/var/cache/monteria_eq/repK/power taskset -c 12 scripts/idle_ratio.sh $final/flow/6_final.v
    BAD_THREADS=1 BAD_WORK=/var/cache/monteria_eq/repK/clock_bad \
        taskset -c 12 tests/clock/run_bad.sh $final/flow/4_cts.odb $final/flow/5_route.odb

The clock-tree report took about two minutes and 2.1 GB. The idle ratio took 247 s,
sharing its core with a first run of the clock-tree report.

Clock-tree report
-----------------

``scripts/clock_tree_report.tcl`` extracted with the nominal rules and read
the one SPEF at both corners. It now scales the capacitance as sign-off
reads its parasitics and as ``flow/extract.tcl`` writes them: one extraction,
written with ``*C_UNIT 1.12 PF`` for slow and ``*C_UNIT 0.88 PF`` for fast,
each read at its own corner. The limits are unchanged (skew 0.6 ns, insertion
delay 2.7 ns).

On this database the report before the change stopped on a line that it
could not parse (``cannot read '  clkbuf_1_0_0_clk/A' in the annotation
report``), and so gave no skew. The line is a load of a driver that has only
part of its net extracted. The report now reads those lines and names each
such net, so it ends ``CLOCK_TREE FAIL`` on the same 101 clock nets that
sign-off's parasitics check lists, and still measures the tree:

.. code-block:: text

    FAIL: net clknet_0_clk from clkbuf_0_clk/X has no extracted parasitics to 1 of its loads, clkbuf_1_0_0_clk/A first
    parasitics                         extracted from the routed wires (OpenRCX, nominal rules)
    wire capacitance                   times 1.12 at slow, 0.88 at fast, as sign-off scales it
    Skew against sign-off's, which is one figure for the block (clock_skew_ns in /var/cache/monteria_eq/final/build/signoff/monteria_eq/report.json)
      sign-off                           0.463 ns
      this report, slow corner           0.494 ns, residual +0.031 ns

The residual is printed, never judged. It is taken only when ``CLOCK_SIGNOFF``
names a sign-off report whose inputs hold the digest of the database under
report, and against the corner with the larger skew, since sign-off gives one
figure. ``make own-clock-tree`` points it at ``build/signoff/monteria_eq/report.json``,
so you must run it after sign-off. Without the variable the report says that
no comparison was made.

The nominal column below comes from a copy of the new report with both scales
set to 1.0, run in ``repK`` on the same database. Times are in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal extraction
     - Scaled as sign-off (``repK``)
     - Sign-off (release1)
   * - Skew at slow
     - 0.471
     - 0.494
     - 0.463
   * - Residual against sign-off
     - +0.008
     - +0.031
     -
   * - Arrival at ``u_tap_in.half_taps0[225]`` at slow
     - 1.375
     - 1.403
     - 1.315
   * - Mean register arrival at slow
     - 1.626
     - 1.661
     -
   * - Insertion delay at slow
     - 1.846
     - 1.897
     -
   * - Skew at fast
     - 0.215
     - 0.208
     -
   * - Insertion delay at fast
     - 0.842
     - 0.819
     -
   * - SRAM clock pins against the register mean at slow
     - -0.097 to -0.048
     - -0.094 to -0.041
     -

The scaling moved the skew away from sign-off's figure, not towards it. At
``u_tap_in.half_taps0[225]``, the report's earliest sink at slow, sign-off's
clocks check reads 1.315 ns and the report 1.403 ns, which is 6.7% later. The
report adds the constraints' late derates (1.09 on cells, 1.05 on nets) to
every arrival. Whether sign-off's arrivals leave them out was not examined,
so the residual's cause is open. On release2 the old report gave 0.328 ns
against sign-off's 0.310 ns.

Release1's database before the ECO (``5_route.odb``, every clock net
extracted whole) gives 0.346 ns at slow and 0.203 ns at fast with the new
report. Sign-off never judged that database, so there is no residual for it.

Idle ratio
----------

``scripts/idle_ratio.sh`` listed the ten largest units of the idle window
only. It now gives every unit's power and share in both windows, from the
two ``report_power -instances`` listings, by ``tests/power/unit_power.awk``.
A share is of the window's power over all instances, standard cells and
SRAMs. The old listing dropped the seven antenna diodes whose totals are slightly
negative. They are now counted, and a line that cannot be
read, a missing window or a missing header ends the script with
``IDLE_RATIO FAIL``. The ratio, its 15% limit and the annotation checks are
unchanged.

On the final build (``repK``, 247 s, ``IDLE_RATIO PASS``), idle over full
load for the standard cells is 11.99 over 105.73 mW, 11.34%. Release2's run
gave 12.17 over 106.30 mW on its own database. The units above 1% in either
window (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Share
     - Idle
     - Share
   * - (top), mostly clock buffers (46.8 mW at full load, 6.0 mW idle)
     - 58.924
     - 55.6%
     - 6.876
     - 57.3%
   * - ``u_fit``
     - 22.999
     - 21.7%
     - 0.003
     - 0.0%
   * - ``u_trellis``
     - 17.105
     - 16.2%
     - 0.003
     - 0.0%
   * - ``u_tap_in``
     - 1.698
     - 1.6%
     - 0.047
     - 0.4%
   * - ``u_pred_store``
     - 1.245
     - 1.2%
     - 1.259
     - 10.5%
   * - ``u_burst_buffer``
     - 1.075
     - 1.0%
     - 1.140
     - 9.5%
   * - ``u_metrics``
     - 0.678
     - 0.6%
     - 0.650
     - 5.4%
   * - ``u_regs``
     - 0.520
     - 0.5%
     - 0.525
     - 4.4%
   * - ``u_sample_in``
     - 0.400
     - 0.4%
     - 0.452
     - 3.8%
   * - ``u_decisions``
     - 0.339
     - 0.3%
     - 0.348
     - 2.9%
   * - ``u_soft_memory``
     - 0.258
     - 0.2%
     - 0.232
     - 1.9%
   * - ``u_burst_ctrl``
     - 0.250
     - 0.2%
     - 0.287
     - 2.4%
   * - ``u_apb_bridge``
     - 0.142
     - 0.1%
     - 0.142
     - 1.2%
   * - All 88,045 instances
     - 105.907
     - 100%
     - 11.990
     - 100%

The units that keep running while idle (the SRAM wrappers, registers and
sample input) draw about the same power in both windows, while the fit,
trellis, SOVA and soft-output units fall almost to leakage. The instance sums differ from
the window totals (105.904 and 11.990 mW) by the rounding of the listings.

Bad inputs
----------

Every case below failed as it must.

.. list-table::
   :header-rows: 1

   * - Input
     - Command
     - Result
   * - Release1's final database, 101 clock nets open
     - the clock-tree report as run in ``repK``
     - ``CLOCK_TREE FAIL``, 101 lines ``has no extracted parasitics``
   * - Release1's ``5_route.odb`` with ``tests/cases/clock_signoff_other``,
       a sign-off report of release2's database
     - ``tests/clock/run_bad.sh`` (``BAD_THREADS=1``), new case
     - ``CLOCK_TREE FAIL``, ``report.json is sign-off's report of another
       database`` and no other failure
   * - Late macro clock, missing database and trunk cases, with the new one
     - ``tests/clock/run_bad.sh`` on release1's ``4_cts.odb`` and ``5_route.odb``
     - ``6 failed as they must, 0 did not`` (145 s)
   * - ``tests/cases/unit_power_bad``, a listing cut in the middle of a line
     - ``awk -f tests/power/unit_power.awk`` on its two files
     - exit 1, ``cannot read line 8 of ...instances_full.txt``, and exit 0 with
       the line completed

What is unchecked
-----------------

- Neither report has been run on release2's database, so the README's clock
  rows and the integration guide's clock table remain those of the old
  report.
- The residual against sign-off (+0.031 ns) is not explained.
- A missing or unreadable sign-off report, and a report without the skew
  figure, were seen to fail only in the comparison step run alone in
  ``tclsh``. The guard for an extraction without ``*C_UNIT 1 PF`` was never
  reached.
- Before routing, the report still estimates wires from the platform's
  nominal layer values at both corners. The flow's own stages scale those
  estimates, but this report does not.
- The bench for the idle ratio was not built again. Its build from the
  final build's power folder was copied, and the script found its digest
  equal to the sources and netlist (``bench already built for this
  netlist``). The script's own ``IDLE_RATIO FAIL`` on a bad listing was seen
  only through the awk program, not in a whole run.
