clkres: the clock-tree report's skew against sign-off's
=========================================================

The ``clk`` tree of release 1.1 reaches 10,515 register clock pins and seven
SRAM clock pins. On r11's final database (``6_final.odb``, digest
``fca5e3cb...``, the database that sign-off's ``report.json`` in
``r11_build/signoff/monteria_eq`` names) the own clock-tree report read a skew
of 0.343 ns at slow, while sign-off's ``clock_skew_ns`` is 0.322 ns. Run
``clkres`` ran the report of ``443f99b`` on that database, once with its own
extraction and once with sign-off's SPEF files in its place, each at one
thread on a core of its own. It wrote every sink's early and late arrival for
comparison with the ``sink`` lines that sign-off's clocks check writes to
``timing/func/slow_1p08V_125C/sta.tsv``. The two reports are
``runs/clock_residual/clock_tree.txt`` and
``runs/clock_residual/clock_tree_signoff_spef.txt``::

    r11=/var/cache/monteria_eq/r11_build
    signoff=$r11/signoff/monteria_eq
    FLOW_BUILD=build/res/own/flow CLOCK_ODB=$r11/flow/6_final.odb \
        CLOCK_REPORT=build/res/own/clock_tree.rpt CLOCK_SINKS=build/res/own/sinks.tsv \
        CLOCK_SIGNOFF=$signoff/report.json \
        taskset -c 0 openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl
    FLOW_BUILD=build/res/spef/flow CLOCK_ODB=$r11/flow/6_final.odb \
        CLOCK_REPORT=build/res/spef/clock_tree.rpt CLOCK_SINKS=build/res/spef/sinks.tsv \
        CLOCK_SPEF_SLOW=$signoff/parasitics/slow_1p08V_125C.spef \
        CLOCK_SPEF_FAST=$signoff/parasitics/fast_1p32V_m40C.spef CLOCK_SIGNOFF=$signoff/report.json \
        taskset -c 1 openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl

Cause
-----

The residual of +0.021 ns comes from the definition of the arrival, and from
nothing else. The report takes the latest late arrival at each sink, with the
constraints' late derates (1.09 on cells, which is the 5% for variation and the
4% for aging, and 1.05 on nets). Sign-off's clocks check takes each register's
arrival midway between its early arrival (0.95 on cells and nets) and its late
arrival. The late arrival lies 6.59% to 6.69% above the midway one at every
register, so the skew grows by the same share. At the two registers that bound
the tree at slow:

.. list-table::
   :header-rows: 1

   * - Register clock pin
     - Early (ns)
     - Late (ns)
     - Midway (ns)
     - Sign-off's ``sink`` line (ns)
   * - ``u_tap_in.half_taps0[225]$_DFFE_PN0P_/CLK``
     - 1.430855
     - 1.634873
     - 1.532864
     - 1.532864
   * - ``u_soft_memory.request_write$_SDFF_PN0_/CLK``
     - 1.731827
     - 1.977997
     - 1.854912
     - 1.854912
   * - Skew
     - 0.300972
     - 0.343124
     - 0.322048
     - 0.322048

The other candidates add nothing on this database:

- Sinks: sign-off lists the same 10,515 register clock pins of ``clk`` and
  no other pin. The report also counts the seven SRAM clock pins,
  as the plan's skew limit requires. Their late arrivals (1.637 to 1.716 ns) and
  midway arrivals (1.534 to 1.609 ns) lie inside the registers' range.
- Extraction: the report's own extraction and sign-off's SPEF give the same
  midway arrival as sign-off's ``sink`` line at every one of the 10,515
  registers, to the listing's 1 fs, at slow and at fast. The flow's
  ``6_final.spef`` also equals sign-off's typical SPEF apart from its date.
- Corner and derates: both read the same constraints at the slow corner
  (1.08 V, 125 C) with on-chip variation, and sign-off's figure is the skew at
  slow (0.188 ns at fast).

Release 1.0's residual, +0.031 ns on sign-off's 0.463 ns, is the same 6.7%
share. That database is no longer on the machine, so the split was not
repeated there.

Change
------

Neither figure is wrong, since they are defined differently. The report's own
skew stays as the plan defines it, over every sink of ``clk`` with the SRAM
clock pins, at the late arrival. It is judged against the same 0.6 ns and
2.7 ns limits as before, and it is the more pessimistic of the two readings
because it includes aging. The comparison was the part that was wrong,
because it subtracted a midway figure from a late one and called the
difference a residual. ``scripts/clock_tree_report.tcl`` now:

- keeps each sink's early arrival as well as its late one, and prints the
  register skew at the late and at the midway arrival at each corner,
- compares sign-off's ``clock_skew_ns`` with the register skew at the midway
  arrival, at the corner where that skew is widest, and splits the own
  skew's difference into the late arrival and the SRAM clock pins,
- reads the SPEF files named by ``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST``
  in place of its own extraction (the annotation check still applies, and
  naming one without the other fails), and
- lists every sink's early, late and midway arrival in the file named by
  ``CLOCK_SINKS``. ``make own-clock-tree`` writes it to
  ``build/flow/own/clock_sinks.tsv``.

The report's ending on r11 with its own extraction:

.. code-block:: text

    Skew against sign-off's, which is one figure for the block (clock_skew_ns in .../r11_build/signoff/monteria_eq/report.json)
    over the register clock pins, each midway between its early and late arrival, at the slow corner
      sign-off                           0.322 ns
      this report                        0.322 ns, residual +0.000 ns
    This report's own skew against the same figure
      late instead of midway arrival    +0.021 ns
      macro clock pins included         +0.000 ns
      skew, slow corner                  0.343 ns, +0.021 ns over sign-off's

    CLOCK_TREE PASS

.. list-table::
   :header-rows: 1

   * - Figure at slow (ns)
     - Before
     - After, own extraction
     - After, sign-off's SPEF
     - Sign-off
   * - Skew, every sink, late arrival (judged, limit 0.6)
     - 0.343
     - 0.343
     - 0.343
     - 
   * - Register skew, late arrival
     - 
     - 0.343
     - 0.343
     - 
   * - Register skew, midway arrival
     - 
     - 0.322
     - 0.322
     - 0.322
   * - Residual printed
     - +0.021
     - +0.000
     - +0.000
     - 
   * - Insertion delay (limit 2.7)
     - 1.978
     - 1.978
     - 1.978
     - 

At fast, the judged skew is 0.199 ns and the register skew at the midway
arrival 0.188 ns, equal to the spread of sign-off's ``sink`` lines at fast.
The run with the own extraction took 139 s and 2.1 GB, the one with
sign-off's SPEF 88 s and 1.8 GB.

Other databases
---------------

``tests/clock/run_bad.sh`` (``BAD_THREADS=2``) at ``443f99b`` on r11's
``4_cts.odb`` and ``5_route.odb`` ended ``7 failed as they must, 0 did not;
spare flops PASS``.
The late SRAM clock still fails on the skew and insertion limits (1.325 ns and
3.290 ns at slow), and a new case fails when only ``CLOCK_SPEF_SLOW`` is set.
The new spare-flops case puts 105 ``sg13g2_sdfrbpq_1`` flops, with data and
scan inputs tied low and reset tied high, one on each of the 105 least loaded
of the 159 leaf nets of the ungated branch
(``tests/clock/add_spare_flops.tcl``). The report passes on that database
with 10,620 register clock pins, skew 0.477 ns and insertion delay 2.442 ns at
slow (0.476 and 2.441 ns without the spares), and lists all 105 spares at both
corners. With ``SPARE_COUNT=104`` the case failed as it must
(``spare-flops: exit 0, 208 spare arrivals of 210``).

What is unchecked
-----------------

- Sign-off's ``clock_skew_ns`` is taken here as the widest ``clk`` skew over
  the corners. The report measures ``clk`` only, so it would not match a
  sign-off figure set by ``pclk``, whose registers are not in the report.
- The spare flops were tried on the tree database with estimated
  parasitics, not on a routed and extracted one.
- The fast corner reads the SRAM views at -55 C while sign-off reads them at
  -40 C. Only the SRAM clock pins could move, and sign-off leaves them out.
