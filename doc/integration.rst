Integration notes
=================

``monteria_eq`` is a flat hard block for the baseband's top level. You place
it as one macro with its supplies on TopMetal1 straps and its signal pins on
Metal2 and Metal3 along the edges that the interface page gives. TopMetal2
above the block belongs to the chip.

Clocks and resets
-----------------

``clk`` (7.5 ns) and ``pclk`` (20 ns) are asynchronous to each other, and the
block synchronizes everything that crosses between them. Drive both from clock
buffers of the chip's tree at least as strong as ``sg13g2_buf_8``, which is the
driver that the block's constraints assume at both clock pins. Both resets may be asserted at any time and must be
held for the minimum lengths of the interface page (90 ns for ``rst_n``, 80 ns
for ``presetn`` at the nominal clocks); the block releases them through its own
synchronizers.

Port budgets
------------

The block's constraints budget its ports against the mean arrival of its clock
at the port registers, so the chip's timing must meet these figures at the
pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Load
   * - ``smp_*``, ``tap_*``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 10 fF
   * - ``soft_*``
     - ``clk``
     - 3.75 ns
     - 3.75 ns
     - 20 fF
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 8.0 ns
     - 8.0 ns
     - 10 fF

Every input but the two clocks is modelled as driven by ``sg13g2_buf_2``.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. In scan shift
both are high and both clocks run at 40 ns. There are eight chains: chains 0 to
6 on ``clk`` and chain 7 on ``pclk``, from ``scan_in[n]`` to ``scan_out[n]``.

Hand-off views
--------------

You build the views with ``make views``. They come from the final routed
database and land in ``build/views``. The abstract and the three Liberty views
are also committed in ``views/``, and sign-off fails when they differ from the
ones just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``monteria_eq.gds``
     - the routed layout with the kit's SRAM layouts merged, as sign-off reads
       it
   * - ``monteria_eq.v``
     - the final netlist, without fill cells
   * - ``monteria_eq_pwr.v``
     - the same netlist with ``VDD`` and ``VSS``, for LVS and power-aware
       simulation
   * - ``monteria_eq.lef``
     - the abstract: die outline, signal pins, supply pins on TopMetal1 and
       obstructions on Metal1 to Metal5 and TopMetal1
   * - ``monteria_eq_func.sdc``, ``monteria_eq_shift.sdc``
     - the block's clocks, port budgets and exceptions in each mode
   * - ``monteria_eq_slow.lib``, ``monteria_eq_typ.lib``, ``monteria_eq_fast.lib``
     - timing models in functional mode
   * - ``monteria_eq_slow.spef``, ``monteria_eq_typ.spef``, ``monteria_eq_fast.spef``
     - parasitics of the routed block at each corner

The corners are those of the kit's cells and SRAMs: slow (1.08 V, 125 C, with
the SRAMs' slow view), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, with the
SRAMs' fast view at -55 C). The SPEF files take the wire capacitance of the
kit's nominal extraction times 1.12 at slow and 0.88 at fast, as the block's
sign-off does.

Each signal pin of the abstract carries the gate area of the cells on its net
(``ANTENNAGATEAREA``) and the diffusion area of its drivers and diodes
(``ANTENNADIFFAREA``), so your antenna check sees the nets that cross the
edge. The obstructions cover the whole block on every layer that it uses.

The constraints are written with the mode fixed and hold no setting of the
block's own flow. Their clocks are ideal, so the budgets of the table above
count from the clock pins there. The block's own runs count them from the mean
arrival at the port registers once the tree is built.

Time the Liberty views with propagated clocks. Each clock pin carries the
block's tree latency as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and the setup, hold and clock-to-output figures count from the end of
it. The models have no derates, so apply your own. The setup and hold of a data
input include the delay of the ``sg13g2_buf_2`` that the constraints put at
every data input, driving the pin's own load (11 ps at slow for a pin with one
input buffer, up to 77 ps for ``apb_psel``). Setup is therefore slightly
pessimistic and hold slightly hopeful. ``rst_n`` and ``presetn`` carry only
the check that their ``set_max_delay`` left in the model, so time them from the
netlist and the SDC.
