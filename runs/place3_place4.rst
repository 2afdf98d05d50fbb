place3 and place4: the lane half select, and the rounding units
================================================================

place3 ran ``make place`` on the RTL of ``42be5f8`` (the divider's new
magnitude stage). The divider left the worst paths, and the trellis lane led
again, further out than in place1::

    WNS -0.624 ns, TNS -32.5 ns at the slow corner
    u_trellis.token_half[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.790
    ... eight placement buffers (place32970 to place32937) ...   4.280
    u_trellis.g_lane[0].u_lane.magnitude_q[29]$_DFF_PN0_/D  6.91  7.54  -0.62 (VIOLATED)

Diagnosis. At four lanes a single half-select flop chose, for every lane,
between the feedback of two source states: 256 multiplexer selects behind one
flop, which placement fed through eight buffer levels (4.3 ns) before the
17-bit subtraction of the lane's first stage.

Fix. Commit ``c18a677`` gives each lane its own copy of the select flop. The
trellis unit bench at four lanes and the top-level bench are unchanged.

place4 ran on ``c18a677`` in its own build folder::

    WNS -0.590 ns, TNS -6.4 ns at the slow corner
    u_fit.g_round[1].u_round.near[1]$_DFFE_PN0P_ -> u_fit.g_round[1].u_round.result[9]$_DFFE_PN0P_/D  6.90  7.49  -0.59 (VIOLATED)
    cells 83822, std cell area 1323821 um2, utilization 55.0 %
    Total          2061779        544724           26.42%             0 /  2 / 85

The lane paths are gone and TNS fell from -32.5 to -6.4 ns. The worst path is
now inside the fit's rounding unit: the rounding carry ripples through about
30 gate levels and then feeds the saturation decision and its multiplexer in
the same cycle. The fit's stages lie within 0.6 ns of the period at
placement, and each run moves the worst one (divider, rounding, register-file
ports), so the next fix is to split the rounding unit's add from its
saturation, not another placement run. That change, with the fit unit bench,
is open. Global routing at placement shows 85 overflowed edges, two of them
vertical.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
     - Overflow
   * - place1
     - ``dd5ce80``
     - -0.329
     - -10.6
     - trellis lane magnitude
     - not run
   * - place2
     - ``dd5ce80``
     - -0.573
     - -11.6
     - divider magnitude
     - 33
   * - place3
     - ``42be5f8``
     - -0.624
     - -32.5
     - trellis lane magnitude (half select)
     - not kept
   * - place4
     - ``c18a677``
     - -0.590
     - -6.4
     - fit rounding unit
     - 85
