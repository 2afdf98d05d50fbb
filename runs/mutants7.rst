Surviving mutants
=================

The mutant check of sign-off draws 30 mutants over the whole RTL and 20 more
in control logic, and runs the twelve bench runs against each. On the frozen
RTL (run ``mutants``, ``signoff run signoff/monteria_eq.toml --only mutants
--out build/signoff/mutants`` at commit ``f86880d``) the bench catches 28 of
30 and 18 of 20, against bars of 26 and 14, in 302 s. Four mutants survive,
and sign-off's own proof of each ran out of its time limit.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 5
     - ``u_fit.u_solver.wr_addr``
     - never reset
     - proved equal at the fit's outputs
   * - 21
     - ``fit_tail[1]`` in the top level
     - stuck at 1, so the fit clock gate never closes
     - undecided, stays a survivor in sign-off, caught by the clock gate
       check
   * - 92
     - ``u_fit.u_whiten.busy``
     - stays set after the last whitened tap
     - proved equal at the fit's outputs
   * - 100
     - ``u_trellis.u_tap_turn.running``
     - stuck at 1 as the condition of the index step, so the index counts
       while idle
     - proved equal at the tap-turn unit's outputs

Why no bench run catches them
-----------------------------

Each of the four changes state that no port reads. The write address is used
only in a cycle where its valid flag is set, and the flag is reset and always
loaded together with it. The whitening busy flag reaches the ports only
through the fit's busy, which the sequencer holds high from the tap pass until
sample whitening starts and sets the flag again. The tap-turn index feeds
stage registers that are stored only when their valid flag, which the index
does not touch, is set.

For the clock gate, a copy of the fit with its clock running in every cycle was
placed beside the gated one in a scratch build of the bench, with the same
inputs, and every output of both was compared on each falling ``clk`` edge.
Over the twelve bench runs no output differed. Inside the fit only
``mac_first`` and ``u_cov.iss_neg`` differed: both are loaded in every cycle
from other state, take a new value in the first free-running cycle after
reset, and are loaded again before any use. Because no port changes, a bench
run or an every-cycle output check cannot catch these mutants, so the bench
was left as it is. The clock gate mutant is now caught by a check of the
gated clocks beside sign-off's bench (run record "Clock gate check").

Proofs
------

``make formal`` runs ``tests/formal/prove.py``, which writes the mutant as a
renamed copy of the unit (and of its parent, for a mutant inside the fit),
builds a miter of original and mutant with Yosys, and runs ABC's signal
correspondence and then PDR on it, with 3,600 s for PDR. You can run one
proof by name, for example ``python3 tests/formal/prove.py whiten_busy``.
Both copies are held in reset in the first cycle and start from zeros, every
input is free in every cycle, reset included, and the miter's output rises
when any output of the unit differs in any cycle. The mutant without a reset
is written with a free value on its reset path, which covers a register that
keeps its old value through reset as well as one that loads anything. For the
clock gate, the script gives every flip-flop of the original copy the top
level's gate enable (start, busy or either of the two tail bits), which is
what the integrated clock gate does to the edges it passes, and compares it
with a fit whose clock runs in every cycle.

Each miter also has a control, a change that does reach an output, and each
control ends with a counterexample, so you can see that the miters catch a
difference. The times are from ``tests/formal/prove.py`` at commit
``d60c418``, with four proofs running side by side, each on a core of its
own.

.. list-table::
   :header-rows: 1

   * - Proof
     - Latches (after correspondence)
     - Result
     - Time
   * - ``tap_turn_index`` (mutant 100)
     - 1,021 (1,017)
     - proved by PDR
     - 52 s
   * - ``tap_turn_control``
     - 1,021
     - counterexample at cycle 5
     - 9 s
   * - ``solver_wr_addr`` (mutant 5)
     - 9,253 (0)
     - proved, the output is constant after correspondence
     - 633 s
   * - ``whiten_busy`` (mutant 92)
     - 9,253 (3,756)
     - proved by PDR
     - 739 s
   * - ``fit_control``
     - 9,253
     - counterexample at cycle 6
     - 579 s
   * - ``fit_gate_tail`` (mutant 21)
     - 9,304 (8,905)
     - undecided, PDR at frame 8 when its 3,600 s ran out
     - 5,772 s
   * - ``fit_gate_control``
     - 9,304
     - counterexample at cycle 2
     - 662 s

Results
-------

Sign-off run ``check`` (``--only design,bench,coverage,mutants``, 598 s for
the mutants) on commit ``d60c418``: the twelve bench runs pass, coverage
passes at 99.73% of lines and 99.39% of branches, and the mutant check
catches 28 of 30 and 18 of 20, as before. The proofs do not move these
counts, because sign-off replaces a survivor only by its own proof. The
model's tests, the four-state reset check (and its lost-reset fault) and the
unit benches of CI also pass, in 108 s.

What is open
------------

The clock gate mutant is not proved. Signal correspondence pairs only 399 of
the 9,304 latches of its miter, because an induction step may start in a state
that no reset reaches (the covariance unit reading while the sequencer is
idle, say), where the free-running copy moves and the gated one does not. PDR
then has to find the invariants that tie every unit to the sequencer, and
after 3,600 s it had not. An earlier run of the same miter ended the same way
(5,788 s in all). A stronger single-copy property, that no flip-flop of a
free-running fit changes while the gate is off, is false: ABC finds
``mac_first`` and ``u_cov.iss_neg`` changing in the first cycle after reset,
as in the simulation above, and the 448 other flip-flop groups were still
undecided after 1,800 s of PDR on all of them at once. That check and the
side-by-side simulation were scratch builds and are not kept in the
repository. The next step would be to prove those invariants one unit at a
time and give them to the miter as constraints.
