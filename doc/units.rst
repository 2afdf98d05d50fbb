Monteria-EQ unit interfaces
===========================

This page fixes the ports between the units of ``monteria_eq``, so that each
unit can be written and tested on its own. Every unit runs on ``clk`` (or a
gated branch of it) with the synchronized core reset ``rst_n``, asynchronous
and active low. A pulse is high for one cycle. Buses use the sample format of
the interface page unless stated: a 48-bit value holds phase 0 I in 11:0,
phase 0 Q in 23:12, phase 1 I in 35:24 and phase 1 Q in 47:36.

SRAM wrappers
-------------

Each wrapper registers its request (enable, write enable, address, data) in
flops that are reset synchronously, presents them to the macro at the next
edge, and registers the macro's read data at its pins. A read requested in
cycle n (request inputs high during cycle n) gives its data on ``rdata``
during cycle n+3 and holds it until the next read completes. The enables are
forced low while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``eq_sram_256x48``
     - ``clk, rst_n, scan_en, en, we, addr[7:0], wdata[47:0], rdata[47:0]``
   * - ``eq_sram_64x64``
     - ``clk, rst_n, scan_en, en, we, addr[5:0], wdata[63:0], rdata[63:0]``
   * - ``eq_sram_256x64``
     - ``clk, rst_n, scan_en, en, we, addr[7:0], wdata[63:0], rdata[63:0]``
   * - ``eq_sram_256x32``
     - ``clk, rst_n, scan_en, en, we, addr[7:0], wdata[31:0], rdata[31:0]``
   * - ``eq_sram_2p_256x32``
     - ``clk, rst_n, scan_en, wr_en, wr_addr[7:0], wr_data[31:0], rd_en,
       rd_addr[7:0], rd_data[31:0]`` (port A writes, port B reads)

Other wrappers: ``eq_clock_gate (clk, enable, scan_en, gclk)`` over
``sg13g2_slgcp_1``; ``eq_sync #(WIDTH) (clk, rst_n, d, q)``, two flops;
``eq_reset_sync (clk, rst_in_n, test_mode, rst_out_n)``.

Stream input
------------

``eq_tap_in`` and ``eq_sample_in`` fill buffer half ``f``, which starts at 0
and toggles after each complete burst. A half is free, holding taps, filling,
or full. Towards the burst control they give:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``half_full[1:0]``
     - out
     - the half holds a complete burst and its tap set
   * - ``half_tag0[7:0]``, ``half_tag1[7:0]``
     - out
     - {mode[1:0], tsc[2:0], slot[2:0]} of the half
   * - ``half_taps0[287:0]``, ``half_taps1[287:0]``
     - out
     - h0 in bits 47:0 up to h5 in 287:240
   * - ``half_release[1:0]``
     - in
     - pulse: the half is free again
   * - ``buf_wr_en``, ``buf_wr_half``, ``buf_wr_addr[7:0]``,
       ``buf_wr_data[47:0]``
     - out
     - one write for each accepted beat of a kept burst
   * - ``ev_len_err``, ``ev_desc_err``, ``ev_tap_err``, ``ev_orphan``,
       ``ev_drop``
     - out
     - event pulses (``ev_drop`` once for each dropped burst)
   * - ``enable``
     - in
     - ``CTRL.ENABLE``
   * - ``busy``
     - out
     - clock-gate enable for the holders

``eq_burst_buffer`` takes the write port above and a read port
``buf_rd_en, buf_rd_half, buf_rd_addr[7:0], buf_rd_data[47:0]`` (latency 3).

Burst control
-------------

``eq_burst_ctrl`` takes halves in fill order. When half h is full, the fit is
idle and the trellis is idle, it resolves the mode (``reuse`` of an invalid
slot becomes ``fit`` and raises ``ev_reuse_miss``) and pulses ``fit_start``.
When the fit pulses ``buf_release`` it pulses ``half_release[h]``. When the
fit raises ``fit_g_valid`` it pulses ``trellis_start``. When the trellis
pulses ``trellis_done`` it starts the traceback, or holds the burst until the
traceback is idle; a new fit is not started while a finished trellis is
waiting for the traceback. It keeps each burst's tag with it.

Fit
---

.. list-table:: ``eq_fit``
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``mode[1:0]``, ``slot[2:0]``, ``tsc[2:0]``, ``half``,
       ``taps[287:0]``
     - in
     - one burst; mode already resolved (0 fit, 1 reuse, 2 bypass)
   * - ``buf_rd_en``, ``buf_rd_half``, ``buf_rd_addr[7:0]``,
       ``buf_rd_data[47:0]``
     - out, in
     - burst buffer read, latency 3
   * - ``ps_en``, ``ps_we``, ``ps_addr[5:0]``, ``ps_wdata[63:0]``,
       ``ps_rdata[63:0]``
     - out, in
     - predictor store, latency 3
   * - ``ps_slot_clear[4:0]``, ``ps_slot_set[4:0]``
     - out
     - pulses on a slot's valid bit
   * - ``g_valid``, ``g_taps[383:0]``
     - out
     - whitened taps g0 (bits 47:0) to g7, held until the next ``start``
   * - ``w_valid``, ``w_ready``, ``w_data[47:0]``
     - out, in
     - whitened samples w0 to w147 in order
   * - ``buf_release``
     - out
     - pulse when the read of r147 returns; ``taps`` must stay stable until
       then
   * - ``busy``
     - out
     - from ``start`` until w147 has been taken

Predictor store
---------------

``eq_pred_store`` has the fit port (``fit_en, fit_we, fit_addr[5:0],
fit_wdata[63:0], fit_rdata[63:0]``, latency 3), the valid-bit pulses
``slot_clear[4:0], slot_set[4:0]``, the output ``slot_valid[4:0]``, and a host
port: ``host_req`` (held until ``host_ack``), ``host_addr[5:0]``, ``host_ack``
(pulse) and ``host_rdata[63:0]``. A host read goes to the macro only in a
cycle without a fit access and returns 0 for an invalid slot or words 60 to
63.

Trellis
-------

.. list-table:: ``eq_trellis #(LANES)``
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``tsc[2:0]``, ``g_taps[383:0]``
     - in
     - one burst
   * - ``w_valid``, ``w_ready``, ``w_data[47:0]``
     - in, out
     - whitened samples
   * - ``dec_we``, ``dec_addr[7:0]``, ``dec_wdata[31:0]``
     - out
     - decision memory port A
   * - ``md_we``, ``md_addr[7:0]``, ``md_wdata[63:0]``
     - out
     - metric-difference memory
   * - ``prev_busy``
     - in
     - the previous burst's traceback has not finished
   * - ``busy``, ``done``, ``done_dec_base[7:0]``, ``done_md_base[7:0]``
     - out
     - ``done`` pulses with the burst's base addresses

The trellis places each burst's 148 decision words and 232 metric words right
after the previous burst's, modulo 256, starting at 0 after reset. While
``prev_busy`` is high it stalls before any write into the previous burst's
words.

Traceback
---------

.. list-table:: ``eq_sova``
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``dec_base[7:0]``, ``md_base[7:0]``, ``slot[2:0]``
     - in
     - one burst
   * - ``dec_re``, ``dec_raddr[7:0]``, ``dec_rdata[31:0]``
     - out, in
     - decision memory port B, latency 3
   * - ``md_re``, ``md_raddr[7:0]``, ``md_grant``, ``md_rdata[63:0]``
     - out, in
     - metric memory read; taken only in a cycle with ``md_grant`` high
       (no trellis write), data 3 cycles after a taken read
   * - ``soft_we``, ``soft_waddr[7:0]``, ``soft_wdata[31:0]``
     - out
     - soft memory write (always taken), word bits 20:0 as soft_data 20:0
   * - ``region_free[1:0]``
     - in
     - the output has drained the region
   * - ``region_done``, ``region_id``, ``region_slot[2:0]``
     - out
     - pulse when a region is complete
   * - ``busy``
     - out
     - from ``start`` until the region is complete

Soft output
-----------

``eq_soft_out`` takes ``region_done, region_id, region_slot[2:0]``, gives
``region_free[1:0]`` (a region is taken from its ``region_done`` pulse, the
cycle in which the traceback's ``busy`` falls, until its last beat is
accepted, so that ``STATUS`` shows the traceback or the region in every
cycle between), reads the soft memory through ``soft_re,
soft_raddr[7:0], soft_grant, soft_rdata[31:0]`` (a read is taken only with
``soft_grant`` high, which is low in a cycle with a traceback write; latency
3), drives the soft stream and pulses ``ev_done`` when a burst's last beat is
accepted.

Host side
---------

``eq_apb_bridge`` runs on ``pclk`` with the synchronized ``presetn``. Towards
the core it gives ``req`` (a ``pclk`` flop, reset), ``hold_addr[11:0]``,
``hold_write``, ``hold_wdata[31:0]`` (``pclk`` flops without reset), and takes
``ack`` (a ``clk`` flop, reset), ``resp_rdata[31:0]`` and ``resp_err``
(``clk`` flops without reset), ``irq_level`` and ``core_rst_n``. ``eq_regs``
holds the other side of the handshake and every register.
