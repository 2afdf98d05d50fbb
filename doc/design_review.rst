Design review
=============

The plan was reviewed before design work by readers who had no part in it,
each working concrete cases through it for one kind of fault: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan
and the statement of work added cases 15 to 18. Every row below is fixed in
the specification. The last column names the test or run that covers it; where
that test does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three bursts back to back with slots 0, 1 and 2: the descriptor holder
       of half A takes burst 2's descriptor while burst 0 is still being
       output, so burst 0 leaves tagged with slot 2.
     - serious
     - The slot travels with the burst through fit, trellis and traceback into
       a slot register for each soft-memory region.
     - Bench run ``workload``: back-to-back bursts with distinct slots, every
       beat's slot checked.
   * - 2
     - At the first training step the destination is known but not the
       source. Evaluating only the known branch picks state 2 (100 + 40) over
       the right survivor 5 (104 + 12) and writes no competitor; at steps 3
       and 87 an excluded state can win through modulo wrap.
     - serious
     - A valid bit for each state masks both compares. A known-destination
       step compares every valid source into the one destination and writes
       its competitor; a known-source step issues the one source into every
       destination.
     - Bench case ``pretrain`` against the model; full-scale case through
       training and both tails.
   * - 3
     - Without the innovation covariance the metric keeps the cross-phase
       noise correlation, and a burst with 100 times the noise gives the same
       soft magnitudes.
     - serious
     - The fit forms Q and its Cholesky factor, and whitens samples and taps
       with ``L^-1 (I - P1 z^-1 - P2 z^-2)``, scaled to a fixed noise level.
     - Bench cases ``noise20db`` and ``phasecorr`` against the model.
   * - 4
     - The lane organization worked only at eight lanes.
     - minor
     - Two compare units at 16 lanes, a merge stage at 4.
     - Trial synthesis record of the lane choice in ``runs/``.
   * - 5
     - ``rst_n`` falls just after the acknowledge enters the ``pclk``
       synchronizer: a reset read-data register completes the read with zero
       and no error. With ``presetn`` alone the held write address and data
       reset inside the core's capture window.
     - serious
     - Only request and acknowledge flops are reset. Held address, data,
       direction and read data have no reset and load only at handshake
       points. An access whose acknowledge has crossed completes normally.
     - Bench runs ``rst_core``, ``rst_apb`` and ``rst_min`` (each reset in
       each cycle of a read and a write, both together, random start).
   * - 6
     - ``presetn`` rises between ``pclk`` edges, and the bridge first sees
       ``psel`` and ``penable`` both high: it never completes, or completes in
       reset.
     - serious
     - ``apb_pready`` is low in reset, and a transfer starts on ``apb_psel``
       whatever ``apb_penable`` shows.
     - Bench run ``rst_apb``: an access in the first cycle after ``presetn``
       rises.
   * - 7
     - ``rst_n`` between the predictor words and the tap words of slot 2; the
       next ``reuse`` of slot 2 mixes two bursts. Never-written slots read X.
       An asynchronous reset can move a macro's control pins inside its setup
       window.
     - serious
     - A valid bit for each slot, cleared by reset and at the start of a
       rewrite, set by the last write; ``reuse`` of an invalid slot runs as
       ``fit``; host reads of an invalid slot return 0. Macro control
       registers are reset synchronously and their enables held low in scan.
     - Bench runs ``rst_core`` (reset during a fit, then ``reuse``) and
       ``reuse`` (``reuse`` of a slot never written); the four-state reset
       simulation (``scripts/check_reset_x.sh``).
   * - 8
     - Path metrics sized by the usual modulo bound drift from states held
       through training, so an excluded state wins after training.
     - serious
     - Same as 2: valid bits, no exclusion by a large value.
     - Full-scale case; the mutant check in CI.
   * - 9
     - ``irq`` is a ``pclk`` output while every register is in ``clk``; an
       access during core reset waits for an acknowledge that never comes.
     - serious
     - Interrupt level and core reset state are synchronized into ``pclk``,
       and ``irq`` comes from a ``pclk`` flop. Accesses while the core is in
       reset complete with ``apb_pslverr``.
     - Sign-off crossings and timing in ``func``; bench run ``rst_core``.
   * - 10
     - The plan had both ``scan_en`` and ``test_mode`` drive the clock gates'
       test enable.
     - minor
     - ``scan_en`` drives the test enable; ``test_mode`` only bypasses the
       reset synchronizers. The reset crossing entry is limited to ``func``,
       with its own entry for ``shift``.
     - Sign-off crossings in both modes; the scan shift simulation is not
       written yet.
   * - 11
     - 84 APB pins need 81 um at two-track spacing and were planned in a 40 um
       gap.
     - serious
     - APB pins on the north edge east of the predictor store, in a gap of at
       least 100 um.
     - Floorplan check script (pin sides, gap); global route overflow.
   * - 12
     - Metric-difference and soft memories back to back put the soft
       memory's pins away from the traceback, with 1.0 to 1.4 mm write nets.
     - serious
     - Soft memory (FS, pins north) below the metric-difference memory (N,
       pins south) against the east edge, both facing the traceback band.
     - Placement picture and congestion map in ``runs/``.
   * - 13
     - 0.85 ns SRAM input hold at slow is the smallest table entry; with real
       slews data pins need about 1.13 ns and address up to 1.38 ns.
     - minor
     - One delay cell budgeted for each driven input, macro clock at most
       0.3 ns early, low macro clock slew, bit masks tied high.
     - Sign-off hold at every corner, not run yet.
   * - 14
     - The stated core gave 48.5% with the plan's own cell estimate.
     - minor
     - Outline from (cell area + 431,125 um2) / 0.52 at the first synthesis.
     - Floorplan check script (utilization).
   * - 15
     - With one competitor per merge, a flat channel leaves two of the three
       bits of most symbols at the largest reliability: the competitor
       differs in one bit, and later competitors trace back to the same
       symbol.
     - serious
     - Each destination keeps the competitor with its difference and the best
       opposite-bit difference for every bit on which the competitor agrees,
       in 16 bits; two metric words a comparing step (232 of 256).
     - Model and bench cases against the model; the per-bit differences are
       in every case.
   * - 16
     - After ``rst_n`` alone, the synchronizer sends tap set n after burst n,
       so every later burst pairs with the previous burst's taps, and no error
       is raised.
     - serious
     - A tap set must come before its own burst. Samples that arrive with no
       tap set held are accepted and dropped as an orphan burst, and a bad
       burst drops its tap set with it.
     - Bench run ``errors`` (orphan burst, then a good burst) and
       ``rst_core``.
   * - 17
     - ``reuse`` could load stored whitened taps and ignore the new channel;
       after 4.6 ms at 100 km/h the phase can turn by 138 degrees.
     - serious
     - ``reuse`` takes only the whitening matrices from the store and forms
       the whitened taps from the burst's own taps.
     - Bench case ``reuse`` with a changed channel.
   * - 18
     - The one-symbol state decides a symbol before a late echo arrives, so a
       channel with h3 stronger than h0 loses about 7 dB, in the model too.
     - serious
     - The synchronizer must prefilter to minimum phase; the interface page
       says so. No change to the block.
     - The model's late-echo error rate, recorded as a known weakness.

ECO 1
-----

The plan of the first functional ECO on release 1.1 (the ``IRQ_SET``
register, read-clear counters and the version) was read once more before the
work started, against the statement of work, the register block's RTL, the
interface specification and the sign-off command's help. The plan was changed
for each row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan asked what one cycle does when an event, an ``IRQ_STATUS``
       clear and an ``IRQ_SET`` set meet on one bit. The register block serves
       one access at a time, so a set and a clear never share a cycle and the
       bench could not drive the case.
     - serious
     - A set and a clear take effect in the order of the accesses. The
       collision to specify and test is a set in the cycle of an event.
     - Bench test ``irq_set_counters``: ``IRQ_SET`` of ``DONE`` and of
       ``ORPHAN`` swept over an ``ORPHAN`` event one ``clk`` cycle at a time,
       and a set then a clear and a clear then a set.
   * - E2
     - Counters that stop at 0xFFFF need 65,535 completed bursts (about 249
       million cycles at the interval of 3,796), far beyond the bench's time,
       so the hold logic could not be covered and its mutants would survive.
     - serious
     - Read-clear counters: a read returns the count and clears it, and an
       event in the cycle of the read counts into the next interval.
     - Bench test ``irq_set_counters``: reads after drops and bursts, the next
       read, a ``DROP_COUNT`` read swept over a drop and a ``BURST_COUNT``
       read swept over the last soft beat; mutants over the patched design
       (ECO run record).
   * - E3
     - The frozen table listed displaced fill and decap under ``except``. A
       name that matches nothing fails the check, the block has no decap
       cells, and fill is not a changed logic cell. A removed or
       resized-and-legalized cone cell fails the placement item.
     - serious
     - Nothing for fill in ``except``. The ECO adds cells and rewires
       register inputs, and removes or resizes no cell.
     - The frozen check of the ECO's sign-off and its fault case
       ``moved_cell`` (one flip-flop outside the cone moved).
   * - E4
     - Routing only the nets whose pins changed contradicts release 1.1's
       routed ECO, which leaves the signal nets on cells within 2 um of a new
       cell routable, so a ``nets_rerouted`` bound from the changed nets alone
       would be exceeded.
     - serious
     - The 2 um zone is kept, and the bound is the changed nets plus the nets
       the script frees, derived before the first full run.
     - Goal on ``nets_rerouted`` in the ECO's sign-off; the ECO's run record
       lists the freed nets.
   * - E5
     - Restarting the one clean build from an empty folder after any stop,
       with an ECO script that runs for the first time inside that build, does
       not fit a six-hour session (about four hours an attempt).
     - serious
     - The ECO script and its configuration are developed on a copy of
       release 1.1's final database until both pass, then the clean build
       starts.
     - ECO trial record (run ``eco1t``); the one-commit clean build is still
       open (README).

Release 2.0
-----------

The plan of release 2.0 (ECO 1 taken into the RTL, the high-fanout control
registers and spare cells) was read once before the work started, against the
statement of work, the flow scripts and run records, the cell Liberty and the
sign-off command's help. The plan was changed for each row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Spare cells with open outputs are deleted by synthesis unless they
       carry ``keep``. Buffer removal without a list removes the spare
       buffers and delay cells, and tie repair gives each tied pin its own
       tie cell, so no whole group would survive.
     - serious
     - Every cell of ``eq_spare_group`` carries ``keep``. The floorplan passes
       buffer removal an explicit list without the spare cells, and takes the
       spare tie cells off their nets while tie repair runs.
     - ``scripts/check_spares.py`` after the floorplan and in the place check
       (whole groups in ``1_synth.v`` and in the floorplan database, tie loads
       at most 8), seen to fail on ``tests/cases/spare_bad/spare_cells.v.gz``
       (CI step ``spare-check-catches-broken-group``).
   * - F2
     - The floorplan sized the core from the cell area at 52%, with about
       3,000 um2 of headroom before the core grows by a row, the die passes
       its limit and the pins move.
     - serious
     - The frozen core and die are set directly, and the plan records 52% as
       their origin.
     - ``scripts/check_floorplan.py`` holds the die and core to the frozen
       outline (CI step ``floorplan-check-catches-other-die``); sign-off's die
       goal; the built abstract compared with ``views/monteria_eq.lef``.
   * - F3
     - The plan's group size, count and distance figures were wrong.
     - serious
     - Shared ties, a 160 um grid with points on a macro or its halo moved
       out and points deeper than 40 um inside a keep-out dropped, one group
       in the south pin gap, and a bound of 200 um from any cell to a group.
       This gives 115 groups (126 grid points, 11 dropped), not about 105.
     - ``scripts/check_floorplan.py``: group count, fixed places, rows and
       keep-outs, and the largest distance from a placed cell to a group (CI
       steps ``floorplan-check-catches-moved-spare`` and
       ``floorplan-check-catches-far-cell``).
   * - F4
     - ``irq_set_counters`` ran only through ECO 1's own bench settings, so
       dropping them would leave ``IRQ_SET`` untested while coverage passed.
     - serious
     - ``design.json`` is part of the port: the ``regs`` run also runs
       ``irq_set_counters``, and the model key names the block model.
     - Sign-off's bench on the release 2.0 sources (run name
       ``test=regs,irq_set_counters``); mutants over the register block.
   * - F5
     - The setup target rested on the tap-turn select alone, while
       ``u_burst_ctrl.fit_half`` had been worst at global route in release
       1.0, and a new placement moves every cell.
     - serious
     - Every register net of over 64 loads within 0.3 ns of the worst slack
       at placement is restructured; the listing found a third, the trellis
       lane half select. The routed ECO stays as the repair of what remains.
     - ``scripts/high_fanout.tcl`` in the place check; the stage tables of
       runs ``r20`` and ``t20b`` against ``r11`` (run record ``r20``).
   * - F6
     - ``ID`` would still read release 1.2's version.
     - minor
     - ``ID`` reads 0x4D51_0200.
     - Bench read of ``ID`` in the ``regs`` run; the unit bench of the APB
       bridge.
   * - F7
     - A metal-only fix cannot add a hold delay cell, and SRAM inputs needed
       0.35 to 0.65 ns of hold padding at fast.
     - minor
     - One ``sg13g2_dlygate4sd3_1`` in each group.
     - ``scripts/check_spares.py`` (a group with a cell missing fails).
   * - F8
     - Spare cells serve no function in the sense of the bench, yet sign-off's
       size check counts them among its logic cells.
     - minor
     - Their function is metal-only repair, and the README gives them apart
       from the planned size. The plan also asked for entries in the
       structure, coverage and mutant settings, but sign-off finds nothing in
       a group for any of the three, and each entry failed as matching
       nothing, so the settings only say why there is none.
     - README targets table; ``signoff/monteria_eq.common.toml``; trial runs
       ``trial_structure`` and ``trial_function``.
