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

The RTL changed after the freeze at ``2dd6e3e``, for the report of run
``hfo`` (``hfo.rst``): three select registers that drive hundreds of loads
each, one of them the start of the worst path after detailed routing, were
given copies. The twelve bench runs still pass bit for bit, and coverage
(99.73% of lines, 99.40% of branches) and the mutant check (28 of 30, 18 of
20 in control logic) pass on it.
