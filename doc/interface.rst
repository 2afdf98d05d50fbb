Monteria-EQ interface
=====================

This page gives everything that can be seen at the ports of ``monteria_eq``:
the streams, the register map, the resets and the order of events wherever two
requests meet on one address or resource. You can verify the block from this
page and the arithmetic in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - ``clk``
     - south
     - core clock, 7.5 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``smp_valid``, ``smp_ready``
     - 1, 1
     - in, out
     - ``clk``
     - west
     - sample handshake
   * - ``smp_data``
     - 48
     - in
     - ``clk``
     - west
     - one symbol period, two T/2 samples
   * - ``smp_last``
     - 1
     - in
     - ``clk``
     - west
     - last beat of a burst
   * - ``tap_valid``, ``tap_ready``
     - 1, 1
     - in, out
     - ``clk``
     - west
     - tap handshake
   * - ``tap_data``
     - 48
     - in
     - ``clk``
     - west
     - descriptor or one tap pair
   * - ``tap_last``
     - 1
     - in
     - ``clk``
     - west
     - last beat of a tap set
   * - ``soft_valid``, ``soft_ready``
     - 1, 1
     - out, in
     - ``clk``
     - east
     - soft-output handshake
   * - ``soft_data``
     - 24
     - out
     - ``clk``
     - east
     - three soft bits, hard decisions and slot
   * - ``soft_last``
     - 1
     - out
     - ``clk``
     - east
     - last beat of a burst
   * - ``pclk``
     - 1
     - in
     - ``pclk``
     - north
     - APB clock, 20 ns
   * - ``presetn``
     - 1
     - in
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1, 1, 1
     - in
     - ``pclk``
     - north
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - 32, 32
     - in, out
     - ``pclk``
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - 1, 1
     - out
     - ``pclk``
     - north
     - APB completion
   * - ``irq``
     - 1
     - out
     - ``pclk``
     - north
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan
     - south
     - chains; ``scan_out`` is tied low in the RTL, and after scan insertion
       carries the last flop of its chain, so it has no meaning in functional
       operation

In functional operation ``scan_en`` and ``test_mode`` must be held low.
Every stream uses the usual valid/ready rule: a beat is transferred on a rising
``clk`` edge where both are high, and a source must hold valid and data stable
until then.

Sample stream
-------------

A burst is exactly 148 beats, one per symbol period, with ``smp_last`` on the
last. Bits 23:0 carry the first T/2 sample (phase 0) and bits 47:24 the second
(phase 1). Each sample is a 12-bit two's-complement I in its low half and a
12-bit Q in its high half, so phase 0 I is bits 11:0, phase 0 Q bits 23:12,
phase 1 I bits 35:24 and phase 1 Q bits 47:36. Beat k holds symbol period k of
the normal burst: tail symbols 0 to 2, data 3 to 60, training 61 to 86, data
87 to 144 and tail 145 to 147 (3GPP TS 45.002, clause 5.2.3). The samples are
derotated by the synchronizer.

Tap stream
----------

A tap set is seven beats. The first is the descriptor, the next six carry the
taps h0 to h5 in the sample format (one beat holds both phases of one tap), and
``tap_last`` is set on the seventh.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 2:0
     - receive slot
     - 0 to 4; 5 to 7 are an error
   * - 5:3
     - training sequence code
     - 0 to 7
   * - 7:6
     - fit mode
     - 0 ``fit``, 1 ``reuse``, 2 ``bypass``, 3 is an error
   * - 47:8
     - reserved
     - ignored

The synchronizer must prefilter samples and taps to minimum phase, so that the
energy of the channel lies in h0 and h1. The trellis state holds one symbol, so
a symbol is decided at the merge one step after it enters the metric through
h0; energy that arrives later through h2 to h5 reaches only the survivor's
feedback and is lost to that decision. A channel with a late main echo (h3
stronger than h0, say) therefore loses several decibels, and the noise
predictor cannot recover it, because it whitens the noise and moves no channel
energy.

A tap set must be sent after the previous burst's ``smp_last`` and before the
first sample beat of its own burst. The block pairs a burst with the tap set
that it holds when the burst's first beat arrives. A tap set is taken only into
a free buffer half: while the half being filled already holds a tap set, or no
half is free, ``tap_ready`` stays low. A first sample beat waits while a tap set
is part-way in, so that the two stay paired.

Soft-output stream
------------------

A good burst gives 116 beats, one for each data symbol in time order (symbols
3 to 60, then 87 to 144), with ``soft_last`` on the last.

.. list-table:: Soft beat
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - soft value of bit d(3i)
   * - 11:6
     - soft value of bit d(3i+1)
   * - 17:12
     - soft value of bit d(3i+2)
   * - 20:18
     - hard decisions d(3i+2), d(3i+1), d(3i) (bit 18 is d(3i))
   * - 23:21
     - receive slot of the burst

A soft value is sign and magnitude: bit 5 equals the hard decision and bits 4:0
are its reliability, 0 to 31, in units of the metric (about one unit of
log-likelihood). The bit order within a symbol is that of 3GPP TS 45.004,
clause 3.2. Bursts leave in the order in which they arrived. The soft stream
may be held off with ``soft_ready`` low for any time; the block then stops
taking samples once both buffer halves and both soft-memory regions are full.

Malformed input
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
     - Status bit
   * - ``smp_last`` before beat 147
     - drops the burst and its tap set
     - ``LEN_ERR``
   * - no ``smp_last`` on beat 147
     - accepts and drops every beat up to and including the next ``smp_last``,
       drops the tap set
     - ``LEN_ERR``
   * - descriptor slot above 4, or mode 3
     - drops the tap set, so the next burst has no tap set
     - ``DESC_ERR``
   * - ``tap_last`` on a beat other than the seventh, or no ``tap_last`` on the
       seventh (a tap set without its descriptor, or too long)
     - drops the tap set; after a missing ``tap_last`` every beat up to and
       including the next ``tap_last`` is accepted and dropped
     - ``TAP_ERR``
   * - sample beats with no tap set held
     - accepts and drops the whole burst, through ``smp_last``
     - ``ORPHAN``
   * - ``reuse`` of a slot whose valid bit is clear
     - runs the burst as ``fit``
     - ``REUSE_MISS``

Each event is raised at the beat that decides it: the first beat of an
orphan burst, the ``smp_last`` of a short burst or beat 147 without
``smp_last``, the ``tap_last`` of a short tap set or its seventh beat without
``tap_last``, and the ``tap_last`` of a set with a bad descriptor.
``REUSE_MISS`` is raised when the burst's fit starts. A tap set of the wrong
length raises ``TAP_ERR`` alone, whatever its descriptor. A dropped burst
gives no soft beats and counts in ``DROP_COUNT`` with its event.

Registers
---------

Registers are 32 bits at word addresses. Every register is in the ``clk``
domain, so an access takes a few ``pclk`` and ``clk`` cycles (see Host
access). An access to an unlisted address, and a write to a read-only
register, completes with ``apb_pslverr`` and changes nothing. Every access
that completes with ``apb_pslverr`` returns ``apb_prdata`` 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D51_0200
     - bits 31:16 block identifier 0x4D51, bits 15:0 version (0x0200 is
       release 2.0)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``ENABLE``: streams may be accepted
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bit 0 ``BUSY``: a burst is in the block; bits 2:1 buffer halves full;
       bit 3 fit running; bit 4 trellis running; bit 5 traceback running;
       bits 7:6 soft regions holding data
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - bit 0 ``DONE`` (a burst's last soft beat left), bit 1 ``LEN_ERR``,
       bit 2 ``DESC_ERR``, bit 3 ``TAP_ERR``, bit 4 ``ORPHAN``,
       bit 5 ``REUSE_MISS``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - one enable for each bit of ``IRQ_STATUS``
   * - 0x014
     - ``BURST_COUNT``
     - RC
     - 0
     - bursts whose ``DONE`` was raised since the last read, 16 bits, wraps
   * - 0x018
     - ``DROP_COUNT``
     - RC
     - 0
     - bursts dropped since the last read, 16 bits, wraps
   * - 0x01C
     - ``SLOT_VALID``
     - RO
     - 0
     - bits 4:0, one valid bit for each slot of the predictor store
   * - 0x020
     - ``IRQ_SET``
     - WO
     - none
     - a write of 1 to bits 5:0 sets that bit of ``IRQ_STATUS``
   * - 0x800 to 0x9FC
     - ``STORE``
     - RO
     - none
     - predictor store word w (0 to 63), low half at 0x800 + 8w, high half at
       0x804 + 8w

Every address from 0x024 to 0x7FC and from 0xA00 up is unlisted.

``irq`` is high while any bit of ``IRQ_STATUS`` is set with its enable set.
When an event and a write of 1 to the same status bit meet in one ``clk``
cycle, the bit stays set. While ``CTRL.ENABLE`` is 0, ``smp_ready`` and
``tap_ready`` are low; bursts already accepted are completed.

A write to ``IRQ_SET`` sets each ``IRQ_STATUS`` bit whose data bit is 1,
exactly as that bit's event would, so ``irq`` follows ``IRQ_ENABLE`` and a
driver can test the interrupt line and its handler without a burst. Data bits
31:6 are ignored. A read of ``IRQ_SET`` returns 0 and completes without
``apb_pslverr``. The register block serves one access at a time, so an
``IRQ_SET`` write and an ``IRQ_STATUS`` clear never meet in one cycle and take
effect in the order of the accesses. When an ``IRQ_SET`` write and an event
meet on one bit in one cycle, the bit is set.

A read of ``BURST_COUNT`` or ``DROP_COUNT`` returns the count before the read
and clears the counter, so each read gives the count of one interval. An
event in the cycle of the read counts into the next interval, so the next
read returns at least 1 and no event is lost. A counter is read-only in the
sense of the first paragraph, so a write to it completes with ``apb_pslverr``
and leaves the count. A read that completes with
``apb_pslverr`` clears nothing, and ``rst_n`` clears both counters. A counter
wraps to 0 at the 65,536th event of one interval.

Release 1.2 has the same registers and reads ``ID`` as 0x4D51_0102.
Release 1.1 differs in three places. ``ID`` reads 0x4D51_0100, the counters
are read-only (RO) and count from ``rst_n`` only, and 0x020 is unlisted, so an
access to it completes with ``apb_pslverr``.

A ``STORE`` read of a slot whose valid bit is clear, or of words 60 to 63,
returns 0. Slot s holds words 12s to 12s+11, as the plan describes.

Host access
-----------

The APB side is a slave with wait states. A transfer starts at the first
``pclk`` edge with ``apb_psel`` high, whatever ``apb_penable`` shows, so that
a setup phase that begins in the cycle when ``presetn`` rises is not lost. The
bridge captures address, direction and write data, and completes the access
with ``apb_pready`` high for one cycle, at the earliest four ``pclk`` cycles
later. After ``presetn`` the bridge waits up to three ``pclk`` cycles for the
core's reset state to cross before it fails an access with
``apb_pslverr``. ``apb_pready`` is low while the bridge is in reset. A master must keep
``apb_psel`` high until ``apb_pready``, as APB requires.

When the core reads ``STORE`` while the fit is writing or reading the
predictor store, the read waits until the fit leaves the store free for one
cycle. The fit never waits for the host.

A register access and an event on the same register in the same cycle: the
event wins over an ``IRQ_STATUS`` clear, an ``IRQ_SET`` write and the event
both set the bit, a counter read returns the count before the event and
leaves the event in the counter, and ``CTRL`` takes the write.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock domain. In ``test_mode`` the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 12 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer (90 ns at
       the nominal clocks)
     - Every burst in the block is lost, the streams show ready low, no soft
       beat is driven, every register returns to its reset value and every
       slot becomes invalid. An APB access whose acknowledge has already reached
       the ``pclk`` side completes normally; any other access in flight, and
       every access while the core is in reset, completes with
       ``apb_pslverr``.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - The bridge returns to idle and ``apb_pready`` is low. An access in
       flight is abandoned on the APB side. If its request had already reached
       the core, the core still carries out that one register access once, so
       an abandoned counter read still clears its counter and that interval's
       count is lost. ``irq`` is low from the assertion of ``presetn`` until
       four ``pclk`` cycles after it rises, and ``IRQ_STATUS`` is kept.
       Core state and traffic are untouched.
   * - both
     - each its own length, overlapping
     - both of the above

After ``rst_n`` rises, the streams become ready at the earliest three ``clk``
cycles later. An APB access may start in the first ``pclk`` cycle after
``presetn`` rises.

Latency and throughput
----------------------

The figures are those of the workload run of the testbench, measured from the
last sample beat accepted to the last soft beat accepted, with ``soft_ready``
high. The limits are 4,666 ``clk`` cycles (35 us) for one burst into an idle
block, and the same for the mean interval between bursts sent back to back.
