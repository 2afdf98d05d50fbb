Releases
========

Release 2.0's record is ``r24.rst`` (its first build, stopped, is
``r20.rst``). This page keeps the earlier releases' notes as the README gave
them at release 1.2 (``0a59b12``). ECO 1's scripts and patches stand in
``eco/``, outside the build and CI; they and the paths that the notes name
under ``views/eco1/`` and ``signoff/monteria_eq_eco1.toml`` run at that
commit, where ``make signoff`` builds release 1.1 and then release 1.2.

Release 1.2
-----------

Release 1.2 is the commit that adds this section, and its build ``r12`` ran at
``caf3b9d``; the later commits change only records, documents, CI and the
floorplan check's chain tracing. It is functional ECO 1 on release
1.1's routed database, built by ``make eco1-signoff`` in the folder of run
``r11`` (run ``r12``, ``runs/eco1.rst``). For the integrator, three registers
change and nothing else: ``ID`` reads 0x4D51_0102, ``BURST_COUNT`` and
``DROP_COUNT`` clear when read, and a write to ``IRQ_SET`` at 0x020 sets
``IRQ_STATUS`` bits (``doc/interface.rst``, section Registers;
``doc/integration.rst``, section Registers). Pins, outline, clock tree, scan
chains and every register are release 1.1's, and the abstract
``views/eco1/monteria_eq.lef`` equals ``views/monteria_eq.lef``. Use the
views in ``build/eco1/views`` (Liberty committed in ``views/eco1/``).

The change is ``eco/rtl.patch`` and ``eco/test.patch``, applied to a copy in
``build/eco1/src``. ``eco/eco1.tcl`` maps it onto release 1.1's
``6_final.odb`` with 70 new cells and 40 rewired register data inputs, and
routes only the changed nets and their neighbours, every other wire held.
``signoff/monteria_eq_eco1.toml`` signs it off with the locked limits, a
``[frozen]`` table that keeps placement, clock tree, pins, pin order and
outline, equiv against the patched copy's synthesis, and goals on the frozen
figures:

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Bound
     - ``r12``
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - 0, 0, 0
   * - ``cells_added``
     - 80 (70 logic cells, up to ten antenna diodes)
     - 70
   * - ``nets_rerouted``
     - 370 (133 changed nets, 237 freed)
     - 153

In ``r12`` the ECO's whole sign-off run ended ``SIGNOFF PASS monteria_eq-eco1:
31 passed`` (lock not applicable in the build's clone, record written), with
equiv, frozen, goals (8 of 8) and the frozen fault passing, and mutants 28 of
30 and 18 of 20 in control logic on the patched design. Five own checks
passed on the ECO's database (clock tree: skew 0.343 ns, insertion 1.978 ns
at slow; trunk: 0 segments; idle ratio; scan shift; reset). The floorplan
check failed in ``r12`` because its chain tracer stopped at the hold delay
cells that the flow puts on the scan paths, which only a final DEF holds (1
chain of 8 found). Its tracer now passes through them, and run again on
``r12``'s database at the landing commit it passes (8 chains, 1,501 to 1,503
flops and 67); ``make eco1-signoff`` was not run again.
The release run ``signoff run signoff/monteria_eq_eco1.toml --release`` on
the same build, with the lock compared (``r12r``, 35 minutes), ended ``SIGNOFF
PASS monteria_eq-eco1: 33 passed; not applicable: levels``, the record holding
21 of 21 figures to ``runs/signoff.csv`` (``runs/eco1/release_run.txt``). The ECO stage took 22 minutes, its finish and GDS 6, its views 6, and its sign-off 34.

Release 1.1 (``cc3e4b2``, run ``rel3``, release run ``rel3r``) passed the
whole sign-off run and the release run. Its design was built again from an
empty folder at ``b20b56f`` (run ``r11``: ``make gds`` in 119 minutes, then
``make signoff`` in 36 minutes, ``SIGNOFF PASS monteria_eq: 30 passed``, lock
not applicable in the clone, every own check passing, figures equal to
``rel3``'s). ``runs/eco1.rst`` holds the stage times of both builds.
Release 1.0 (``137cb9f``, run ``release2``) passed sign-off but failed the own
trunk report.

What changed for release 1.1
----------------------------

- Trunks: detailed routing routes the trunk nets first and alone, with
  Metal4 and Metal5 as the only routing layers, then every other net around
  them while the trunks are held as fixed wires (``runs/trunk_layers.rst``).
  Of three trunk-only attempts, cutting the lower guides stopped the router
  (``DRT-0218``), via access up to Metal4 left 829 segments (828 without
  it), and closing the lower layers left none.
- ECO: the router reads a routed path at its layer's default width and
  ignores the trunk rule, so it took each 0.40 um trunk jog for a same-net
  spacing error (212 markers on an untouched routed database) and routed
  about 120 trunk nets again. The ECO now routes only the nets whose pins
  changed and holds every other wire fixed, with its full width
  (``runs/eco_clock.rst``). ``scripts/check_clock_wires.tcl`` fails the stage
  when any clock net's shapes change; in ``rel3`` none did. The ECO took 26.7
  minutes for three rounds against 32 for one round in release2.
- The own clock-tree report scales capacitance as sign-off does and prints
  its residual against sign-off's skew (+0.021 ns in ``rel3``). The idle
  report gives each unit's share of both windows (``runs/own_reports.rst``).
- A clock gate check (``scripts/check_clock_gates.sh``, in CI) catches the
  held fit clock gate on the RTL (``runs/mutants8.rst``).

Release 1.2 targets
-------------------

Figures are from run ``r12``, the ECO's whole sign-off run and own checks in
``make eco1-signoff`` at ``caf3b9d`` (records in ``runs/eco1.rst``),
unless the row names another run. Release 1.1's own runs ``r11`` and ``rel3``
gave the same figures, since the worst paths lie outside the register block.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Burst latency, last sample to last soft beat
     - 4,666 cycles
     - 4,236
     - bench ``workload``
     - met
   * - Back-to-back burst interval
     - 4,666 cycles
     - 3,796
     - bench ``workload``
     - met
   * - Setup at every corner, 7.5 ns, OCV, aging, 225 ps, both modes
     - 0 ns
     - func +0.259 (slow), +1.553 (typ), +2.273 (fast); shift +0.457,
       +3.188, +4.712; TNS 0. Before the routed ECO -0.086 at slow
     - ``r12``
     - met
   * - Hold at every corner, 50 ps, both modes
     - 0 ns
     - func +0.230 (slow), +0.140 (typ), +0.066 (fast); shift +0.260,
       +0.142, +0.066
     - ``r12``
     - met
   * - Slew, capacitance, fanout
     - Liberty's and 1.0 ns, 8
     - every pin within its limits (sign-off's electrical check, 19 of 19);
       worst slew 0.955 ns at slow, worst capacitance 40.9 fF against 64 on
       an SRAM output. Clock slew at typ 117.1 ps against 150
     - ``r12``
     - met
   * - Cells (planned size 141,000, twice the 70,600 that trial synthesis
       maps at four lanes; check at 1.5 times)
     - 141,000
     - 70,585 without buffers and ties in the patched copy's synthesis
       (70,601 in release 1.1's)
     - ``r12`` size
     - met
   * - Outline 1.5:1 at 52% starting utilization, frozen at RTL freeze
     - 1.5:1, 52%; die at most 3,257,000 um2
     - die 2,203.2 x 1,478.0 um (3,256,286 um2 as sign-off reads it), core
       2,183.0 x 1,455.3 um; 51.9% at the floorplan
     - ``r12``
     - met
   * - Core clock tree skew over every sink, SRAM clocks included
     - 0.6 ns
     - 0.343 ns at slow, 0.199 ns at fast, at the late arrival; sign-off's
       0.322, which spans the registers at the midpoint of their early and
       late arrival, is 0.322 in the report too; the six SRAM clock pins
       0.114 to 0.193 ns ahead of the mean register arrival at slow, within
       the plan's 0.3 ns
     - ``r12``, ``scripts/clock_tree_report.tcl``
     - met
   * - Core clock insertion delay
     - 2.7 ns
     - 1.978 ns at slow, 0.895 ns at fast
     - ``r12``, ``scripts/clock_tree_report.tcl``
     - met
   * - Clock trunks on Metal4 and Metal5 at double width
     - every segment
     - every segment on Metal4 (49,436 um) and Metal5 (56,601 um) at 0.40 um;
       no wire below Metal4 beyond the 0.90 um pin-access reach on any of the
       484 trunk nets, as release 1.1 left them
     - ``r12``, ``scripts/trunk_report.tcl``
     - met
   * - Idle standard-cell power over full load
     - 15%
     - 11.45% (12.17 mW against 106.28 mW at typical, extracted)
     - ``r12``, ``scripts/idle_ratio.sh``
     - met
   * - Static IR drop per rail
     - 3%
     - 0.14% (1.63 mV worst)
     - ``r12``
     - met
   * - Scan shift through all eight chains
     - every chain
     - lengths 1,501 to 1,503 on ``clk`` and 67 on ``pclk``, 345 bits each
       unchanged
     - ``r12``, ``scripts/check_scan_shift.sh``
     - met
   * - Line and branch coverage
     - 90%
     - 99.73% and 99.39%
     - ``r12``
     - met
   * - Router DRC, KLayout DRC, LVS, antennas
     - none
     - router check clean (6 of 6), LVS clean (14 of 14), antennas clean;
       KLayout DRC clean in the main, front-end, back-end and well decks; the
       kit's extra rule decks not run, as at a release (see below)
     - ``r12``
     - met

Closed and open at release 1.2
------------------------------

Closed: the specification (``doc/plan.rst``, ``doc/interface.rst``,
``doc/units.rst``, ``doc/integration.rst``) and the review table
(``doc/design_review.rst``); the bit-exact model and its cases; the whole RTL,
frozen at ``2163bfa`` (``runs/rtl_freeze.rst``); the twelve bench runs, bit for
bit against the model, with the workload held to the plan's latency and
interval; coverage; mutants (28 of 30 and 18 of 20 in control logic); the
four-state reset simulation; the lane trial (four lanes); the flow from
synthesis to GDS on the designed floorplan, with eight scan chains, the SRAM
clocks on the register tree 0.11 to 0.19 ns ahead of the registers, no
global-route overflow and no router violation; clock trunks on Metal4 and
Metal5 only; the flow's own timing after routing, equal to sign-off's to the
picosecond (``runs/route5.rst``); the routed ECO with every clock wire kept;
setup, hold, slew, capacitance and fanout at every corner in both modes;
clock skew, insertion delay and clock slew; KLayout DRC, LVS, antennas and IR
drop; the hand-off views and their checks; the own scripts for clock skew and
insertion, trunks, idle ratio, scan shift, floorplan and reset, each seen to
fail once on a bad input. For release 1.2: the register change in the
specification, the model, the RTL patch and the bench (new test
``irq_set_counters``); equiv against the patched copy's synthesis; the
frozen figures within their bounds; the ECO's whole sign-off and own checks
(``r12``); the frozen fault, the register-name check and the abstract check,
each seen to fail on a bad input. The own clock-tree report's 0.021 ns over
sign-off's skew is the late arrival that it takes against sign-off's midway
one, and it now compares like with like (``runs/clock_residual.rst``).

Open:

- No single ``make signoff`` from an empty folder at one commit has built and
  signed off release 1.1 and the ECO together. Release 1.1 was built from an
  empty folder at ``b20b56f`` (``r11``), and the ECO was added in that folder
  at ``caf3b9d`` (``r12``), so the two ran at two commits; one such build
  takes about three and a half hours here (``r11`` 155 minutes, ``r12`` 84
  minutes).
- The bench cannot see in which ``clk`` cycle an access is served, so the
  same-cycle sweeps of ``irq_set_counters`` prove that no event is lost or
  counted twice, not the exact cycle; the ``ORPHAN`` clear and the
  ``DROP_COUNT`` read are required to cross at one step, which assumes both
  take an orphan in the same cycle. "A read that completes with
  ``apb_pslverr`` clears nothing" cannot be driven, since such a read
  happens only in ``rst_n``. ``BURST_COUNT`` is read only up to about 20.
- Setup at slow is still missed after detailed routing and met only by the
  ECO (-0.086 ns before it in ``rel3``, -0.194 ns in release2). The worst path
  of release2 starts at ``u_trellis.u_tap_turn.index[0]``, whose 168 loads
  over 770 um get a ten-level chain of ``sg13g2_buf_1`` from the rebuffering
  inside timing-driven placement. Three flow attempts missed: keeping none of
  that buffering (placed WNS -8.422 ns), rebuilding the trees of nets over 64
  loads with buffering repair (-0.324 ns), and the same with sizing only,
  which gained at placement (-0.024 against -0.150 ns) but lost after the
  tree (-0.522 ns) and at global route (-0.896 against -0.130 ns)
  (``runs/select_tree.rst``). Since ``2dd6e3e`` the RTL gives that select
  register and two others copies that each drive 52 loads or fewer after
  synthesis (``runs/hfo.rst``), and the bench, coverage and mutant checks
  pass on it, but the new RTL has not been placed or routed yet.
- The router still reads a held wire's own path at the default width; the
  width patches stand in for it while it runs, and sign-off's DRC is the
  check.
- The kit's extra (maximal) rule decks are left out of sign-off
  (``[decks] extra_rules = false``), as a release of a block over 10,000
  cells leaves them out. In ``signoff6`` four of the six returned no marker
  (latch-up LU.a, LU.d and LU.d1, and the metal and fill rules), and the
  maximal front-end deck and the latch-up deck for LU.c and LU.c1 had not
  finished after 2.5 hours at one thread in flat mode; they are unchecked.
  The density rules are not checked either (no fill in the block).
- Four mutants survive the sign-off check, since none changes a port in
  any bench run. Unit miters in ``tests/formal`` (``make formal``) prove
  three of them change no output of their unit: the solver's write address
  without reset, the whitening busy flag held after the tap pass, and the
  tap-turn index counting while idle. The fourth, the fit clock gate held
  open (``fit_tail[1]`` stuck at 1), is undecided in ``make formal``, which
  therefore ends with an error. The clock gate check catches it in all
  twelve bench runs, but sign-off still counts it, because its bench may not
  look inside the block (run record "Clock gate check").
- The trellis state holds one symbol, so a channel with a late main echo loses
  several decibels (model: symbol error rate 0.072 at 12 dB with h3 stronger
  than h0, against 0.0007 on the nominal channel). The interface page requires
  a minimum-phase prefilter in the synchronizer.
- The four-state simulation rewrites two RTL constructs in its own copy,
  because Icarus 13 cannot compile a field access into an unpacked array of
  structures. The scan-shift and idle-ratio scripts use Verilator;
  the idle-ratio script models the standard cells from their Liberty
  functions, since the kit's Verilog models of 90,000 cells did not build in
  40 minutes.
- There is no flat-timing script: the block is flat, so sign-off's own timing
  is the flat timing.
- The two picture scripts (``flow/unit_map.py``, ``flow/congestion_map.py``)
  repeat about 20 lines that set up the layout view, and the clock gate check
  repeats the Verilator build steps of the scan-shift script; they were left
  apart so that the release build's inputs stayed as built. For the same
  reason ``eco/eco_route.tcl`` repeats the routing steps of ``flow/eco.tcl``
  (about 30 lines) and ``eco/eco1_map.py`` the view set-up of the picture
  scripts, since release 1.1's scripts stay as they are.
