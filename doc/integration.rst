Monteria-EQ integration guide
=============================

``monteria_eq`` is the noise-predictive 8PSK equalizer of the EDGE baseband.
It takes one normal burst at a time as T/2 samples, together with the channel
taps from the synchronizer, and streams soft bits to the deinterleaver. You
place it as one flat hard macro of about 90,000 cells and six SRAMs on IHP
SG13G2, with its supplies on TopMetal1 straps and its signal pins on Metal2
and Metal3 at the edges. TopMetal2 above the block is left free for the
chip.

Outline and pins
----------------

The die is 2,203.2 x 1,478.0 um (``SIZE 2203.2 BY 1477.98`` in
``views/monteria_eq.lef``) with its origin at the lower left corner. The
abstract obstructs the whole outline on Metal1 to Metal5 and on TopMetal1,
and the chip can route over the block on TopMetal2 only.

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge. The pins lie
on Metal2 at a pitch of 0.96 um along the north and south edges, and on Metal3
at a pitch of 0.84 um along the west and east edges. The positions below are
pin centres in um, counted in x from the lower left corner on the north and
south edges and in y on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``scan_out[7:0]``
     - 8
     - south
     - Metal2
     - 617.28 to 624.00
   * - ``clk``
     - 1
     - south
     - Metal2
     - 624.96
   * - ``scan_in[7:0]``
     - 8
     - south
     - Metal2
     - 625.92 to 632.64
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - south
     - Metal2
     - 734.40, 735.36, 736.32
   * - ``smp_*``
     - 51
     - west
     - Metal3
     - 696.36 to 766.92
   * - ``tap_*``
     - 51
     - west
     - Metal3
     - 698.88 to 781.20
   * - ``soft_*``
     - 27
     - east
     - Metal3
     - 728.28 to 750.12
   * - ``apb_*`` read by the block
     - 52
     - north
     - Metal2
     - 1,421.76 to 1,473.60
   * - ``irq``, ``pclk``, ``presetn``
     - 3
     - north
     - Metal2
     - 1,470.72, 1,471.68, 1,472.64
   * - ``apb_pwdata[31:6]``, ``apb_penable``, ``apb_paddr[1:0]``
     - 29
     - north
     - Metal2
     - 1,593.60 to 1,620.48

The ``smp_*`` and ``tap_*`` pins are interleaved, and the bits of most buses
are not in index order (``scan_out`` runs 3, 6, 4, 7, 2, 5, 1, 0 from west to
east). Take the position of each pin from the abstract. The last row holds
the APB inputs that the block does not read.

The supply pins are 29 ``VDD`` and 29 ``VSS`` straps on TopMetal1, each
2.2 um wide and running north to south from about y = 11 um to y = 1,467 um.
The straps repeat at a pitch of 75.6 um. The first ``VSS`` strap starts at
x = 22.58 um, and each ``VDD`` strap lies 6.2 um to the east of a ``VSS``
strap.

Clocks
------

``clk`` (7.5 ns) and ``pclk`` (20 ns) are asynchronous to each other, and the
block synchronizes everything that crosses between them. ``pclk`` may stop
between APB accesses; the core runs on, and ``irq`` holds its value until
``pclk`` runs again. Drive both pins from
clock buffers at least as strong as ``sg13g2_buf_8``, which is the driver that
the constraints assume at both clock pins.

The table gives the ``clk`` tree of run ``rel3`` (release 1.1) from its
clock-tree report, counted from the ``clk`` pin with the derates of the
constraints and wire capacitance scaled by 1.12 at slow and 0.88 at fast, as
sign-off scales it. Each arrival is the late one, so the skew is 0.021 ns
above sign-off's 0.322 ns, which takes every register midway between its
early and late arrival. The insertion delay is the latest arrival at any
sink, SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival
     - Mean register arrival
     - Insertion delay
     - Skew
   * - slow
     - 1.635 ns
     - 1.830 ns
     - 1.978 ns
     - 0.343 ns
   * - fast
     - 0.696 ns
     - 0.805 ns
     - 0.895 ns
     - 0.199 ns

Because the port budgets count from the mean register arrival, balance your
tree so that the chip's registers on paths to and from the block see ``clk``
at about that time. The clock-tree report covers ``clk`` at the slow and fast
corners only. The Liberty views carry the tree latency of both clocks at every
corner (see Hand-off views).

Port budgets
------------

The constraints give each port a maximum input or output delay, which is the
part of the period that the chip may use outside the block. The budgets count
from the mean arrival of the port's clock at the block's registers, and your
timing must meet them at the pins. The minimum delay is 0 ns at all ports.
In shift mode both clocks run at 40 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, func (max)
     - Input and output delay, shift (max)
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
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1.875 ns
     - 10.0 ns
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5.0 ns
     - 10.0 ns
     - 10 fF

The scan ports are budgeted at a quarter of the period of their clock in
each mode, and the other ports keep their functional budgets in shift mode.
The sign-off configuration requires a budget of at least 3.4 ns at each port
in shift mode, which these figures meet. The load applies to outputs, and
``soft_ready`` is an input like the others. All inputs except the two clocks
are modelled as driven by ``sg13g2_buf_2``. ``scan_en`` and ``test_mode`` are
held by case analysis and carry no budget. The resets are covered below.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge. Both are active low
and may be asserted at any time, asynchronously. The block releases each
through a two-stage synchronizer in the clock domain of that reset, and you
need not time the release against either clock. Hold each reset for at least
its minimum length (the interface specification, section Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the nominal clocks
   * - ``rst_n``
     - 12 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer
     - 90 ns
   * - ``presetn``
     - 4 ``pclk`` cycles
     - 80 ns

The constraints bound the delay from each reset pin to the reset pins that
it drives inside the block at 7.5 ns, and take no hold check from it. While
``test_mode`` is high the synchronizers are bypassed and scan controls the
resets.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. In scan shift
both are high and both clocks run at 40 ns. There are eight chains, each from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 run on ``clk`` and chain 7 on
``pclk``. In run ``rel3`` the ``clk`` chains were 1,501 to 1,503 flops long
and the ``pclk`` chain 67. ``scan_out`` has no meaning in functional
operation.

Supplies
--------

Feed the ``VDD`` and ``VSS`` straps from the TopMetal2 grid of the chip, with
vias where its stripes cross them. The static IR figure of the block assumes
145 feed points on each net, five on each strap, spaced evenly over its length
at about y = 157, 448, 739, 1,030 and 1,321 um (291 um apart). Each point
stands for a crossing of a TopMetal2 stripe with the strap. With this feed the
worst static drop was 0.14% (1.63 mV) in run ``rel3``, under the workload of
the bench in functional mode, against a limit of 3% per rail. Cross each strap
at least at these five heights, because a sparser feed gives a larger drop.

Registers
---------

The host reaches the registers over APB in ``pclk``, and every register lies in
``clk``. Release 2.0 gives this map, which is release 1.2's with a new
version in ``ID``. The interface specification, section Registers, gives the
fields, the order of events and the differences from release 1.1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Change since release 1.1
   * - 0x000
     - ``ID``
     - RO
     - 0x4D51_0200
     - version 0x0200 (0x0102 in release 1.2, 0x0100 in release 1.1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - none
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - none
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - none
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - none
   * - 0x014
     - ``BURST_COUNT``
     - RC
     - 0
     - cleared by each read (RO in release 1.1)
   * - 0x018
     - ``DROP_COUNT``
     - RC
     - 0
     - cleared by each read (RO in release 1.1)
   * - 0x01C
     - ``SLOT_VALID``
     - RO
     - 0
     - none
   * - 0x020
     - ``IRQ_SET``
     - WO
     - none
     - new in release 1.2; a write of 1 sets that ``IRQ_STATUS`` bit, a read
       returns 0
   * - 0x800 to 0x9FC
     - ``STORE``
     - RO
     - none
     - none

A driver that reads the counters once per reporting interval now gets each
interval's count directly. Note that a read which ``presetn`` abandons still
clears its counter. A driver can test ``irq`` and its handler by writing
``IRQ_SET`` with the bit enabled in ``IRQ_ENABLE``, and must clear the bit
through ``IRQ_STATUS`` afterwards, as after a real event.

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
     - the routed layout with the SRAM layouts of the kit merged in
   * - ``monteria_eq.v``
     - the final netlist, without fill cells
   * - ``monteria_eq_pwr.v``
     - the same netlist with ``VDD`` and ``VSS``, for LVS and power-aware
       simulation
   * - ``monteria_eq.lef``
     - the abstract with die outline, signal pins, supply pins and
       obstructions
   * - ``monteria_eq_func.sdc``, ``monteria_eq_shift.sdc``
     - the clocks, port budgets and exceptions of each mode
   * - ``monteria_eq_slow.lib``, ``monteria_eq_typ.lib``,
       ``monteria_eq_fast.lib``
     - timing models in functional mode
   * - ``monteria_eq_slow.spef``, ``monteria_eq_typ.spef``,
       ``monteria_eq_fast.spef``
     - parasitics of the routed block at each corner

The corners are those of the kit's cells and SRAMs: slow (1.08 V, 125 C, with
the SRAMs' slow view), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, with the
SRAMs' fast view at -55 C). The SPEF files take the wire capacitance of the
kit's nominal extraction times 1.12 at slow and 0.88 at fast, as sign-off
does.

Each signal pin of the abstract carries the gate area of the cells on its net
(``ANTENNAGATEAREA``) and the diffusion area of its drivers and diodes
(``ANTENNADIFFAREA``), and your antenna check sees the nets that cross the
edge.

Use the SDC of the mode you time. Each is written with its mode fixed and
holds no setting of the block flow. Its clocks are ideal and its budgets count
from the clock pins, whereas the runs of the block count them from the mean
register arrival once the tree is built.

Each Liberty view models one corner in functional mode. Time them one corner
a session, as they were written, and with propagated clocks. Each clock pin
carries the tree latency of the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the setup, hold and clock-to-output figures
count from the end of it. The models have no derates, and you apply your own.
The setup and hold of a data input include the delay of the ``sg13g2_buf_2``
that the constraints put at the input, driving the load of the pin. Setup is
therefore slightly pessimistic and hold slightly hopeful. ``rst_n`` and
``presetn`` carry only the check that their ``set_max_delay`` left in the
model. Time them from the netlist and the SDC.

Known limits
------------

The synchronizer must prefilter samples and taps to minimum phase, so that
the energy of the channel lies in h0 and h1. The trellis state holds one
symbol, so a channel with a late main echo (h3 stronger than h0, say) loses
several decibels, and the noise predictor cannot recover it (the interface
specification, section Tap stream).

Release 1.1 (run ``rel3``) passed the whole sign-off run and every own
check of the project, trunks on Metal4 and Metal5 included. These items are
open:

- The release build was not one ``make signoff`` from an empty folder at one
  commit: its first run was stopped in trunk routing and run again after a
  fix to that stage, with the earlier stages kept.
- Setup at the slow corner is met only after the routed ECO (-0.086 ns
  before it). The worst path of release 1.0 before the ECO started at
  ``u_trellis.u_tap_turn.index[0]``, a select that drives 168 multiplexer
  cells spread over 770 um, and with the RTL frozen three flow attempts to
  buffer it as a tree lost timing elsewhere.
- The extra (maximal) rule decks of the kit and the density rules are not
  part of sign-off, and in run ``signoff6`` the maximal front-end deck and the
  latch-up deck for LU.c and LU.c1 had not finished after 2.5 hours, so those
  rules are unchecked.
- Four mutants survive the mutant check of run ``mutants`` because none
  changes a port in any bench run, and unit proofs show that three of them
  change no output of their unit while the fourth (the fit clock gate held
  open) is undecided. The project's clock gate check catches the fourth on
  the RTL, outside sign-off.
- The four-state reset simulation runs on a copy of the RTL with two
  constructs rewritten, because Icarus Verilog 13 cannot compile a field
  access into an unpacked array of structures.
- The idle-ratio check models the standard cells from their Liberty
  functions, because the Verilog models of the kit did not build for a block
  of this size.
- There is no separate flat-timing check, since the block is flat and the
  timing of sign-off is the flat timing.
