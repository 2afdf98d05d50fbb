release1: a clean checkout with the routed ECO, and what the router did to the clock nets
==========================================================================================

release1 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean
clone of ``6cc8e91``, pinned to eight cores. Synthesis to detailed routing ran
in one go. Its ECO stage then stopped twice, and each time the clone was
brought forward to a commit that changed only the ECO script, the views
scripts or the committed views, and ``make signoff`` went on. Every stage
before the ECO kept its stamp, so its database is the one the clean checkout
built.

Stage times: synthesis 2 minutes, floorplan under 1, placement and checks 6,
tree 17 (the SRAM clock taps are timed one candidate at a time), global route
13, detailed route 29, ECO 20 (the third attempt, one round), finish and GDS
2, views and their checks 5, sign-off 43.

Global route and detailed route
-------------------------------

The tree stage timed the SRAM taps and put the seven SRAM clock pins 0.141 to
0.299 ns ahead of the register mean. At global route the stage report read
them 0.048 to 0.151 ns ahead (mean 1.876 ns), with WNS -0.130 ns. Overflow 0,
router violations 0.

ECO attempts
------------

1. At ``6cc8e91`` with three rounds. Round 1 sized up one cell on the
   tap-turn path and took setup at slow from -0.194 to +0.026 ns, but design
   repair left the slew miss alone (``Found 2 slew violations`` and nothing
   resized: an ``sg13g2_xnor2_1``, which has no larger size, on 240 um at
   1.013 ns). Hold at fast fell from +0.069 to +0.016 ns, because the router
   had also re-routed clock nets. Round 2's hold repair stopped with
   ``RSZ-3009 insert_buffer failed`` on a held register. The stage was
   stopped.
2. At ``771e7b0``, with a buffer beside a slew driver that has no larger
   size. Round 1 gave setup +0.026 ns, hold +0.016 ns and slew 0.952 ns. In
   round 2 the router stopped: ``Error: checkConnectivity break, net
   clknet_4_11_0_fit_clk`` and six more, then ``DRT-0206 checkConnectivity
   error``.
3. At ``4e15ab6`` (registers free during hold repair, a round that stops in
   the tool is dropped) with ``ECO_ROUNDS=1`` on the command line: round 1 as
   in attempt 2, ``487 of 2047 clock nets with changed wires``.

Sign-off
--------

Sign-off (views from ``15c40b5``) ended ``SIGNOFF FAIL monteria_eq (not
signed off): 25 passed; failed: routing, drc, lvs, parasitics``. Slack passed
in every mode and corner (setup +0.026 ns at func slow, hold +0.016 ns at
func fast), as did electrical, clocks (skew 0.463 ns, clock slew 121.3 ps at
typ), IR drop (0.14%), the rebuilt views and the goals. The failures all lie
on the same clock nets (``runs/release1/make_signoff.txt``):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 226 s
    FAIL  parasitics   0 of 3 items passed, 226 s
            fail slow_1p08V_125C: 101 of 87756 loaded nets have no or partial parasitics (unrouted or open?): clknet_3_1_0_fit_clk, ...
    PASS  slack        39 of 39 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 376 s
    FAIL  routing      4 of 8 items passed, 699 s
            fail opens: 101 of 87804 signal nets open: clknet_5_25__leaf_clk_regs (clkbuf_leaf_79_clk_regs/A on Metal1 at 1365.890 1325.095 um does not reach clkload11/A), ...
            fail rules/Min_Area/Metal4: 68 ...
            fail rules/Min_Area/Metal5: 123 ...
    FAIL  lvs          13 of 14 items passed, 1025 s
            fail opens: 101 opens: clknet_4_12__leaf_hold_clk is in 2 pieces, ...
    FAIL  drc          3 of 4 items passed, 1259 s
            fail rule/M4.b: 2 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' ...

The 101 clock nets are open in the layout: the extracted network of
``clknet_3_1_0_fit_clk`` falls into a part with the driver and a part with
both loads. They are among the trunk nets that the router routes again in
any incremental run on the routed database (route5's runs ``trunkX`` to
``trunkX3``), so the incremental ECO reroute is the cause, as it was of the
89 clock nets without whole parasitics on route2 (``signoff3``). The ECO stage
now routes every net again from its guides after the repair (``41377bb``), as
the detailed-route stage does; run ``release2`` judges that.
