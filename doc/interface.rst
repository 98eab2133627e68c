=====================
Fantail-OLC interface
=====================

This page gives what is seen at the ports and registers of both levels, ``fantail_olc`` and
``olc_partition``. The behaviour behind it is in the plan. ``N`` is the parameter ``CHANNELS``,
the number of channels in each partition.

Top-level ports
===============

Every functional port is timed against ``smp_clk`` or ``apb_pclk`` as listed. Port budgets are
in the constraints and in the plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``smp_clk``
     - in
     - 1
     - --
     - south
     - Sample clock, 125 MHz (25 MHz in scan shift)
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - south
     - Sample-domain reset, active low, asynchronous assertion
   * - ``smp_data``
     - in
     - 12
     - ``smp_clk``
     - south
     - Six 2-bit samples, stream ``s`` in bits ``2s+1:2s``
   * - ``dump_tdata``
     - out
     - 64
     - ``smp_clk``
     - notch
     - Dump stream word
   * - ``dump_tvalid``
     - out
     - 1
     - ``smp_clk``
     - notch
     - Stream valid
   * - ``dump_tready``
     - in
     - 1
     - ``smp_clk``
     - notch
     - Stream ready
   * - ``dump_tlast``
     - out
     - 1
     - ``smp_clk``
     - notch
     - Last word of an epoch
   * - ``apb_pclk``
     - in
     - 1
     - --
     - notch
     - APB clock, 50 MHz, asynchronous to ``smp_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - notch
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - notch
     - APB3 control. A transfer starts on ``apb_psel`` in its setup phase, and ``apb_pready``
       rises no earlier than the next cycle, the access phase, so ``apb_penable`` is not read: the
       slave relies on the master keeping the setup phase to one cycle, as APB3 requires
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - notch
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - notch
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - notch
     - Read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - notch
     - Transfer end
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - notch
     - Transfer error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - west
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - Scan mode: reset synchronizers bypassed, clock gates open in shift
   * - ``scan_in``
     - in
     - 20
     - shift
     - west
     - Chain inputs (0 to 15 partitions, 16 to 18 top ``smp_clk``, 19 top ``apb_pclk``)
   * - ``scan_out``
     - out
     - 20
     - shift
     - west
     - Chain outputs, same order

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``smp_clk``
     - in
     - 1
     - Sample clock
   * - ``smp_rst_n``
     - in
     - 1
     - Reset from the top's synchronizer, released again through two flops inside
   * - ``smp_data``
     - in
     - 12
     - Samples after S2
   * - ``smp_epoch``
     - in
     - 1
     - Epoch strobe, with the first sample of an epoch
   * - ``smp_restart``
     - in
     - 1
     - With ``smp_epoch``: the boundary is a start, accumulators restart with no dump
   * - ``req_valid``
     - in
     - 1
     - Request valid
   * - ``req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``req_part``
     - in
     - 2
     - Partition selected; a partition acts when it equals ``part_id``
   * - ``req_addr``
     - in
     - 11
     - Word address inside the partition
   * - ``req_wdata``
     - in
     - 32
     - Write data
   * - ``rsp_in_valid``, ``rsp_in_data``
     - in
     - 1, 32
     - Answer from the previous partition in the chain (tied 0 at ``u_part0``)
   * - ``rsp_out_valid``, ``rsp_out_data``
     - out
     - 1, 32
     - Answer towards the top
   * - ``part_id``
     - in
     - 2
     - Static, tied at the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in/out
     - 4
     - Four chains

Resets
======

Both resets are active low, asserted asynchronously and released through two flops in the top
(and two more in each partition for ``smp_rst_n``). ``scan_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Shortest assertion
     - What it does at the ports
   * - ``smp_rst_n``
     - 16 ``smp_clk`` cycles and 4 ``apb_pclk`` cycles
     - ``dump_tvalid`` and ``dump_tlast`` fall; the bank stops (time base stopped and not armed,
       registers at their reset values); every APB access, and one that was waiting for its
       answer, ends in its access phase with ``apb_pslverr``. It also resets the APB slave.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles and 4 ``smp_clk`` cycles
     - ``apb_pready`` and ``apb_pslverr`` fall and the APB slave starts idle. The sample domain
       runs on and keeps streaming; a register access already taken completes in the sample
       domain and its answer is discarded.

The resets may be applied in any order, alone or together, at power-up and later. A transfer
started in the two ``apb_pclk`` cycles after the APB slave leaves reset waits until they have
passed. The stream's consumer is reset with ``smp_rst_n``. In the release frozen at ``fa82d31``
the sample reset had to be released only after ``apb_presetn`` had been asserted once; that rule
no longer applies (Fantail-OLC plan, section Clocks, resets and test).

Registers
=========

APB addresses are byte addresses. Every register is 32 bits, and bits not listed read 0 and
ignore writes. An access to an address that is not listed reads 0, ignores writes and ends
without error. Top registers live in ``smp_clk``.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x0F1C_0001 | N << 8``
     - [31:16] ``0x0F1C``, [15:8] ``N``, [7:0] version 1
   * - ``0x0004``
     - ``CTRL``
     - RW
     - 0
     - write: [0] arm, [1] stop; read: [0] armed, [1] running
   * - ``0x0008``
     - ``EPOCH_LEN``
     - RW
     - 125000
     - [17:0] epoch length in cycles, 2,000 to 131,072
   * - ``0x000C``
     - ``START_AT``
     - RW
     - 0
     - [31:0] sample count of the first boundary
   * - ``0x0010``
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [31:0] sample counter
   * - ``0x0014``
     - ``EPOCH``
     - RO
     - 0
     - [15:0] number of the epoch in progress
   * - ``0x0018``
     - ``DROPPED``
     - RW
     - 0
     - [15:0] dropped epochs, saturating; any write clears
   * - ``0x001C``
     - ``STATUS``
     - RO
     - ``0x4``
     - [0] collector busy, [1] estimator busy, [2] queue empty, [26:16] queue level
   * - ``0x0020``
     - ``BIAS_CTRL``
     - RW
     - 3
     - [2:0] filter gain shift ``G``, 1 to 7
   * - ``0x0024``
     - ``BIAS_VALID0``
     - RO
     - 0
     - valid flags of estimates 31 to 0
   * - ``0x0028``
     - ``BIAS_VALID1``
     - RO
     - 0
     - [23:0] valid flags of estimates 55 to 32
   * - ``0x002C``
     - ``BIST_CTRL``
     - WO
     - --
     - [0] start memory BIST of the whole bank
   * - ``0x0030``
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [5:2] fail of queue SRAM 0, 1 and bias SRAM 0, 1, [6+3p+m] fail of partition ``p`` SRAM ``m`` (0 coefficient, 1 dump 0, 2 dump 1)
   * - ``0x1000`` to ``0x13FC``
     - ``BIAS_STATE``
     - RO
     - --
     - bias SRAM 0, word ``addr[9:2]``
   * - ``0x1400`` to ``0x17FC``
     - ``BIAS_HISTORY``
     - RO
     - --
     - bias SRAM 1, word ``addr[9:2]``
   * - ``0x8000`` to ``0xFFFC``
     - partitions
     - --
     - --
     - partition ``addr[14:13]``, word address ``addr[12:2]``

Writes that end with ``apb_pslverr`` and change nothing:

- ``CTRL`` arm while armed or running, or while memory BIST runs;
- ``EPOCH_LEN`` outside 2,000 to 131,072, or while armed or running;
- ``START_AT`` while armed;
- ``BIAS_CTRL`` with ``G`` = 0;
- ``BIST_CTRL`` start unless the time base is stopped and not armed, the collector and
  estimator are idle, the queue is empty and no BIST runs;
- a channel's ``CFG`` with enable set, where another channel's last written ``CFG`` has enable
  set with the same stream and slot;
- a write to a partition's ``BIST`` register, which only the bank's BIST start writes.

Bias SRAM 0 holds the filter state of estimate ``e`` at word ``e`` (``{si, sr}``), its angle at
word ``64 + e`` (``[15:0]``), and the normalized prompt of stream ``s`` and slot ``t`` at word
``128 + 6*t + s`` (``{Q, I}``). Bias SRAM 1 holds the history: word ``4*e + E[1:0]`` is
``{valid, E[14:0], theta}`` after the update of estimate ``e`` in epoch ``E``.

Channel registers
-----------------

Channel ``c`` of a partition, word address ``0x400 + 16*c + r``. Writes to ``r`` = 0 to 5 mark
the channel reconfigured: they take effect at the next epoch boundary (see the plan).

.. list-table::
   :header-rows: 1

   * - ``r``
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``CFG``
     - RW
     - ``0x0040_0000``
     - [0] enable, [3:1] stream, [7:4] slot, [10:8] prompt lag, [22:11] lag spacing (2^-11 chip)
   * - 1
     - ``CODE``
     - RW
     - ``0x0110_01FF``
     - [8:0] initial generator state, [24:16] feedback taps
   * - 2
     - ``CODE_PHASE``
     - RW
     - 0
     - [23:0] initial code phase fraction
   * - 3
     - ``CARR_PHASE``
     - RW
     - 0
     - initial carrier phase
   * - 4
     - ``CARR_FREQ``
     - RW
     - 0
     - initial carrier frequency word
   * - 5
     - ``CODE_RATE``
     - RW
     - 0
     - [23:0] initial code rate word
   * - 6
     - ``MISSED``
     - RW
     - 0
     - [15:0] epochs without a matching coefficient entry, saturating; any write clears
   * - 7
     - ``STATUS``
     - RO
     - 0
     - [0] enabled in the current epoch, [1] reconfiguration pending

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x500``
     - ``INFO``
     - RO
     - [1:0] ``part_id``, [15:8] ``N``
   * - ``0x501``
     - ``EPOCH``
     - RO
     - [15:0] epoch number in the partition
   * - ``0x502``
     - ``BIST``
     - RW
     - write [0] start; read [0] busy, [1] done, [2] fail coefficient SRAM, [3] fail dump SRAM 0, [4] fail dump SRAM 1

Shared resources
================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Users
     - Outcome
   * - Coefficient SRAM
     - fetch after a strobe, request bus
     - never meet: the bus master issues nothing for ``16N + 32`` cycles after each strobe
   * - Dump SRAMs
     - drain, request bus (collector or APB read)
     - never meet, for the same reason; the collector only reads the buffer of a finished epoch
   * - Request bus
     - APB access, collector
     - a waiting APB access is issued before the collector's next read
   * - Response chain
     - answers of all partitions
     - never meet: each return cycle is reserved when the read is issued
   * - Dump queue
     - collector writes, stream reads
     - both in the same cycle are allowed; an epoch enters only after its room check
   * - Bias SRAMs
     - estimator, APB read
     - the estimator goes first; an APB read waits until the estimator is idle
   * - ``MISSED``, ``DROPPED``
     - count by hardware, clear by software
     - in the same cycle the clear wins and that count is lost
   * - ``CTRL``
     - arm by software, start by the time base
     - the time base starts in the first cycle in which it is armed and the sample counter equals ``START_AT``
