place1: first global placement of the full block
================================================

The first run of ``make place`` on the whole RTL at four lanes (commit
``dd5ce80``), on the floorplan of the plan: buffers A and B in the north-west
and south-west corners, the predictor store east of buffer A, the decision
memory east of buffer B, the metric-difference memory (N) above the soft
memory (FS) against the east edge with a 100 um traceback band between them.

Synthesis gave 70,864 cells without buffers and ties, 10,549 of them flops,
and 1,063,658 um2 of cell area. With scan flops the standard cells came to
1,226,983 um2, so the core is 2,188.8 x 1,459.1 um at 51.9%. The north row of
macros is 1,611 um long and the south row 1,439 um, so both rows fit the
outline as the plan draws them, which the plan's 1,710 um core would not have
allowed.

Lines from the reports::

    WNS -0.329 ns, TNS -10.6 ns at the slow corner
    u_trellis.g_lane[0].u_lane.magnitude_q[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  6.92  7.25  -0.33 (VIOLATED)
    u_soft_out.soft_data[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)  6.90  6.91  0.00 (VIOLATED)
    cells 84308, std cell area 1324853 um2, utilization 55.0 %
    violation type: Vertical congestion  srcs: net:u_soft_out.queue\[51\]  capacity:0 usage:1 overflow:1

Diagnosis. The worst path is the branch-metric lane's error magnitude stage,
0.33 ns over, within the 5% of the period (0.375 ns) that the plan allows at
placement. The second is ``soft_ready`` into the soft-output queue: the input
fans out to the whole queue through a chain of six placement buffers after the
3.75 ns input budget. The congestion markers lie in the traceback band, where
the soft-output queue and a feedback net cross a column with no vertical
capacity at the soft memory's pins.

What followed. The placed timing meets the figure that the trial netlist
needed (worst setup slack no worse than -0.375 ns). The lane stage and the
``soft_ready`` fan-out are the first RTL changes for the next step, and the
traceback band's column is to be checked at global route. This run's picture
was not kept; the README's picture is that of place4.
