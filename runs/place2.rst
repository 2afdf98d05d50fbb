place2: second global placement, and the divider's magnitude stage
==================================================================

The second ``make place`` (commit ``dd5ce80`` RTL, constraints and flow as
committed in ``d48de8d``) ran timing-driven global placement with the
bridge's crossings constrained by query. The core came to 2,183.0 x
1,455.3 um at 52.0%; after placement the standard cells take 1,318,719 um2
(55.1% with macros).

Lines from the reports::

    WNS -0.573 ns, TNS -11.6 ns at the slow corner
    u_fit.u_solver.u_divider_re.magnitude[14]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)  6.90  7.47  -0.57 (VIOLATED)
    u_tap_in.half_taps1[182]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)  6.91  6.90  0.01 (MET)
    [INFO GPL-1013] Total timing-driven delta area: 222165.98 (+13.56%)
    Total          2054717        539545           26.26%             1 /  1 / 33

Diagnosis. The worst path now ends in the divider's magnitude register: the
divider took its numerator straight from the fit's register-file read
multiplexer and negated it in the same cycle. The branch-metric lane that
led place1 moved below it, so that miss was placement noise around a stage
that is close to the period. Global routing at placement left 33 overflowed
edges, in the traceback band and at the trellis feedback.

Fix. Commit ``42be5f8`` registers the numerator and forms the magnitude in
a cycle of its own, one cycle more for each division (``burst_cycles`` 4,229
to 4,236). The result is in ``place3``.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
     - Overflow
   * - place1
     - -0.329
     - -10.6
     - trellis lane magnitude
     - not run
   * - place2
     - -0.573
     - -11.6
     - divider magnitude
     - 33
