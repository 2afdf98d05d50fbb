RTL freeze
==========

The RTL is frozen at commit ``2163bfa``, the last commit that changes
``rtl/`` (the fit rounding unit's limits beside its increment). From here on an
RTL change needs a reason from a report, a review finding or a failing test,
and its commit message names it.

What the freeze rests on:

- The twelve bench runs pass bit for bit against the model, and the mutant
  check passes (run ``mutants5`` on ``2163bfa``: 28 of 30 caught, 17 of 20 in
  control logic, against bars of 26 and 14).
- The coverage check passes: 99.73% of lines (2,598 of 2,605) and 99.39% of
  branches (981 of 987) over the twelve runs, against 90%. The seven lines
  and six branches left are reached by no input; they are listed in the
  check's ``coverage/uncovered.txt`` and need no exclusion at this figure.
- Placement meets the trial figure (place5, WNS -0.150 ns), and after the
  clock tree and at global route the repaired slack is positive at both
  corners with estimated parasitics (cts7; a global route of the cts6 tree
  gave WNS +0.061 ns and hold +0.050 ns). No run so far calls for another RTL
  change.

CI runs the coverage check with the bench and the mutants from this commit on.

Release 2.0
-----------

Release 2.0 opens the freeze for three reasons, and each RTL change below
names its own. The RTL is frozen again at ``5e4ddf1``, the commit of the
release 2.0 build ``r20``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``rtl/eq_regs.sv``
     - ECO 1's register change (``IRQ_SET`` at 0x020, read-clear
       ``BURST_COUNT`` and ``DROP_COUNT``), and ``ID`` reads 0x4D51_0200
     - the interface specification of release 1.2, section Registers, and
       the new version
   * - ``rtl/eq_tap_turn.sv``
     - eight copies of the 4-bit sample select ``index``, one for each 3-bit
       slice of the sample multiplexer, all loaded from one next value
     - ``index[0]`` drives 193 leaf loads over 775 um through ten buffer
       levels and starts the worst path after detailed routing in ``r11``
       (-0.086 ns, ``hfo/r11_route.rpt``)
   * - ``rtl/eq_burst_ctrl.sv``
     - twelve copies of ``fit_half``, one for each 24 bits of the 288-bit tap
       multiplexer
     - 452 leaf loads over 601 x 386 um through seven levels at placement in
       ``r11`` (+0.132 ns against the worst -0.150 ns, ``hfo/r11_place.rpt``),
       and worst at global route in release 1.0 (-0.130 ns)
   * - ``rtl/eq_trellis.sv``
     - sixteen copies of the lane half select, four for each lane, each for
       16 bits of the 64-bit feedback multiplexer
     - 496 leaf loads over 928 x 351 um through eight levels at placement in
       ``r11`` (+0.058 ns, ``hfo/r11_place.rpt``), where synthesis had merged
       the four per-lane copies into one flip-flop
   * - ``rtl/eq_spare_group.sv``, ``rtl/monteria_eq.sv``
     - 115 spare groups of kit cells with their own tie nets, the flip-flop on
       the ungated ``clk`` branch with the core reset
     - metal-only repair after tape-out (plan, section Spare cells)

Each copy is a process of its own with ``keep``, since synthesis merges equal
flip-flops otherwise, and ``hfo/hfo_synth.rpt`` counts the copies in the
synthesized netlist. The twelve bench runs still pass bit for bit against the
model, and coverage (99.73% of lines, 99.40% of branches) and the mutant
check (28 of 30, 18 of 20 in control logic) pass on the copies (run ``hfo``,
``hfo.rst``).
