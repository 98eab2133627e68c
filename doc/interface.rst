=====================
Fantail-OLC interface
=====================

This page gives what is seen at the ports and registers of both levels, ``fantail_olc`` and
``olc_partition``, in revision 5 of the design (release 2.1), which runs ``smp_clk`` at 150 MHz.
Revision 4 (release 1.5) is the same bank at 125 MHz and stays the 125 MHz part. The two differ in
the range and reset value of ``EPOCH_LEN``, the version in ``ID`` and a few latencies (section The
150 MHz grade). The behaviour behind it is in the plan. ``N`` is the parameter ``CHANNELS``, the
number of channels in each partition.

.. list-table::
   :header-rows: 1

   * - Revision and ``ID[7:0]``
     - Releases
     - ``smp_clk``
     - Change from the revision before
   * - 5
     - 2.0, 2.1
     - 150 MHz
     - ``EPOCH_LEN`` range and reset value, two-cycle reads of the dump queue SRAMs, longer top
       memory BIST (section The 150 MHz grade)
   * - 4
     - 1.5
     - 125 MHz
     - APB half of the slave reset by ``apb_presetn`` alone (section Resets)
   * - 3
     - 1.3, 1.4
     - 125 MHz
     - bit 2 of ``CTRL`` (section Sample reset record)
   * - 2
     - 1.1, 1.2
     - 125 MHz
     - event counters count modulo 2^16 and ignore writes (section Event counters)
   * - 1
     - 1.0 (commit ``e56f981``)
     - 125 MHz
     - --

Release 2.0 reads the same ``ID`` as release 2.1 but behaves differently in two ways: its
partitions keep 6 channels whatever ``CHANNELS`` the top is given, and a transfer whose answer
comes near the time-out can end at the 1,026th edge after its take, or after the 1,025th without
``apb_pslverr``. Every revision also changes the version in ``ID``. In revision 3 ``smp_rst_n`` also reset the APB
half of the slave, asynchronously: it cleared ``apb_prdata`` and ended every transfer in progress
with ``apb_pslverr``, answered or not, and when it fell just before the edge at which a transfer
completed it could end that transfer without error and with read data 0 (section Resets).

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
     - Sample clock, 150 MHz (125 MHz in revision 4, 25 MHz in scan shift)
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
     - Scan mode: reset synchronizers bypassed (not the APB half's view of the sample reset,
       section Resets), clock gates open in shift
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

Both resets are active low and asserted asynchronously. ``smp_rst_n`` resets the sample domain and
is released through two ``smp_clk`` flops in the top (and two more in each partition).
``apb_presetn`` alone resets the APB half of the slave, that is the registers behind
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` and its side of the handshake, and is released
through two ``apb_pclk`` flops. ``scan_mode`` bypasses these synchronizers.

The APB half learns of a sample reset only as data. The sample domain's reset passes two more
flops in ``apb_pclk``, which only ``apb_presetn`` clears and which have no scan bypass, so a sample
reset reaches the APB half at ``apb_pclk`` edges, its assertion as well as its release. While
``apb_presetn`` is high, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` change only at
``apb_pclk`` edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Shortest assertion
     - What it does at the ports
   * - ``smp_rst_n``
     - 16 ``smp_clk`` cycles and 4 ``apb_pclk`` cycles
     - ``dump_tvalid`` and ``dump_tlast`` fall; the bank stops (time base stopped and not armed,
       registers at their reset values). The APB half runs on and keeps ``apb_prdata``; it ends
       the transfers in progress and refuses new ones as given below (A sample reset and a
       transfer).
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles and 4 ``smp_clk`` cycles
     - ``apb_pready`` and ``apb_pslverr`` fall, ``apb_prdata`` clears to 0 and the APB slave starts
       idle. The sample domain runs on and keeps streaming. A register access already taken is
       carried out in the sample domain, or not if the reset withdraws it before the sample domain
       has seen it (in the last ``smp_clk`` cycles before the reset); either way its answer is
       discarded. The four ``smp_clk`` cycles need ``smp_clk`` running: ``apb_presetn`` alone while
       ``smp_clk`` is stopped is outside this interface, and a system that may stop ``smp_clk``
       applies ``smp_rst_n`` with it.
   * - both
     - the longer of the two
     - as ``smp_rst_n`` in the sample domain and as ``apb_presetn`` in the APB half

The resets may be applied in any order, alone or together, at power-up and later. At power-up
``apb_presetn`` is applied before the first APB access: until then ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are unknown, because the sample reset no longer resets the APB
half (design review, ECO 3, G4). The sample domain does not depend on it: while the APB half's
view of the sample domain shows it in reset, its request into the sample domain is held low
whatever its state, so a sample reset of the shortest length leaves nothing unknown for the sample
domain to take (design review, ECO 3, G7). The stream's consumer is reset with ``smp_rst_n``. Every sample
reset sets bit 2 of ``CTRL``, which stays set until software acknowledges it (section Sample reset
record); ``apb_presetn`` alone leaves that bit as it is.

Shortest assertion
------------------

Every register that a reset clears is cleared asynchronously, so neither reset needs a clock edge
to take effect. The lengths are set by the handshake between the two halves, as worked out from the RTL:

- A sample reset must last until the APB half has dropped any request that the sample half could
  otherwise take once it leaves reset. The synchronizer holds the assertion from the second
  ``apb_pclk`` edge after it, or the third if its first flop resolves late, and the APB half drops
  its request at the next edge: at most 4 ``apb_pclk`` periods after the assertion. The sample half's
  request synchronizer first samples the request at the third ``smp_clk`` edge after the release,
  at least 2 ``smp_clk`` periods after it. The reset must therefore last longer than 4
  T(``apb_pclk``) - 2 T(``smp_clk``), which is 66.7 ns at 50 and 150 MHz (64 ns at 125 MHz), and 4
  ``apb_pclk`` cycles exceed this at any ratio of the clocks. With a shorter reset a write that
  ended with ``apb_pslverr`` can be carried out after the reset (design review, ECO 3, G3). The 16
  ``smp_clk`` cycles are revision 3's figure and stay, although the logic of revisions 4 and 5
  needs none of them. They set the length at both rates: 106.7 ns at 150 MHz and 128 ns at
  125 MHz, against 80 ns for the 4 ``apb_pclk`` cycles.
- ``apb_presetn`` withdraws a request that the sample half may be running. The sample half sees
  the request fall at the second ``smp_clk`` edge after the assertion, or the third, and marks a
  running access withdrawn at the next, so the reset lasts 4 ``smp_clk`` cycles with ``smp_clk``
  running (26.7 ns at 150 MHz, 32 ns at 125 MHz). The APB half needs no edge of its own clock to
  reset; the 4 ``apb_pclk`` cycles are revision 3's figure and set the length, 80 ns, at both
  rates.

A sample reset and a transfer
-----------------------------

Here edges are the rising edges of ``apb_pclk``, counted from the fall of ``smp_rst_n``: edge 1 is
the first edge after it. A transfer ends at the edge at which the master samples ``apb_pready``
high. The APB half sees the sample domain in reset from edge 3 on, 40 to 60 ns after the fall at
50 MHz (derived from the RTL). At edge 3 it ends a transfer that is still waiting for its answer,
and from edge 3 until it sees the release it refuses every transfer that it takes. A transfer ends
with its answer only if the register file carried it out before the reset and the answer reached
the APB half by edge 2. If the first flop of the synchronizer resolves late, the APB half sees the
reset one edge later, and every edge number from 2 on in this paragraph and in the table below is
one larger.

.. list-table::
   :header-rows: 1

   * - Phase of the transfer when ``smp_rst_n`` falls
     - Outcome
   * - Not yet taken; its setup phase ends at edge 1 or 2
     - Taken, never carried out; ends at edge 4 with ``apb_pslverr``
   * - Not yet taken; its setup phase ends at edge 3 or later
     - Refused: ends at the next edge with ``apb_pslverr``, never carried out
   * - Taken, and its answer has not reached the APB half by edge 2
     - Ends at edge 4 with ``apb_pslverr``. It may have been carried out before the reset: a
       register that the reset clears reads its reset value afterwards, and a coefficient word may
       hold the new value. Nothing is carried out after the reset.
   * - Taken, and its answer reaches the APB half by edge 2; or answered and completing
     - Ends with its answer, at the edge at which it would have ended without the reset or at
       edge 3, whichever comes first: ``apb_pslverr`` as the register file gave it, and in a read
       the data in ``apb_prdata``
   * - Refused, with ``apb_pready`` and ``apb_pslverr`` high at the fall
     - Ends at the next edge with ``apb_pslverr``, as without the reset

``apb_prdata`` changes only at the edge at which the APB half takes an answer from the sample
domain, at or before the edge at which ``apb_pready`` rises, and before it except when a sample
reset ends the transfer at edge 3 (in a read to the read data, in a write to a value with no
meaning), and it clears to 0 with ``apb_presetn``. A sample reset leaves it as it is,
so in every transfer that ends with ``apb_pslverr`` it still holds the last answer taken. For
example, software reads ``ID``, and a sample reset then meets its read of ``EPOCH_LEN`` before the
answer has reached the APB half: the read ends at edge 4 with ``apb_pslverr`` and ``apb_prdata``
holding the ``ID`` value.

When ``smp_rst_n`` is released, the sample domain leaves reset at the second ``smp_clk`` edge, or
the third, and the APB half sees it at the second ``apb_pclk`` edge after that, or the third.
Every transfer taken until then is refused, and the first one accepted is the one whose setup
phase ends at the next edge. At 150 and 50 MHz that is the third or fourth ``apb_pclk`` edge after
the release (46.7 to 73.3 ns after it), depending on the phase of the two clocks, and at the latest
the fifth (100 ns) if both synchronizers resolve late. At 125 MHz it is also the third or fourth
edge (48 to 76 ns), but at the latest the sixth (104 ns). The latest edge differs because the
sample domain leaves reset at most three ``smp_clk`` periods after ``smp_rst_n`` rises. At 150 MHz
that is 20.0 ns, so the APB half's synchronizer takes it by the second ``apb_pclk`` edge after the
release, and at 125 MHz it is 24 ns, which can be after the second edge. These figures are derived
from the RTL. In the reset-transfers test on revision 4 (``make eco3-case`` of 2026-12-26,
four-state simulation, ``build/eco3/case``) the first transfer after 175 releases of ``smp_rst_n``
alone was accepted at the third edge 84 times and at the fourth 91 times. In the same run 150
transfers met a fall of ``smp_rst_n`` at a known phase: 67 ended with their answer, 60 ended at edge
4 with ``apb_pslverr`` and 23 were refused, each at the edge that the table gives. The same test on
revision 5 at 6.666 ns (``tools/sim.sh run`` of the bench's ``+test=reset_transfers +seed=13`` run
on ``build/f150/src`` with ``+period_ns=6.666``, 2026-12-26 09:46 UTC, four-state simulation)
passed all 168 cases. The first transfer after 157 releases of ``smp_rst_n`` alone was accepted at
the third edge 71 times and at the fourth 86 times, and of 131 transfers that met a fall of
``smp_rst_n`` at a known phase 59 ended with their answer, 49 at edge 4 with ``apb_pslverr`` and 23
were refused.

After ``apb_presetn``, alone or released together with ``smp_rst_n``, the APB half leaves reset at
the second ``apb_pclk`` edge after the release, or the third, and waits two more edges, until its
view of the sample domain shows it out of reset. A transfer set up in that time is neither taken
nor refused: it waits and is taken at the fifth edge after the release, or the sixth (the fifth
in each of the 10 releases of each of those runs). If ``smp_rst_n`` is released later than
``apb_presetn``, a transfer that waits at that edge or is taken after it is refused until the APB
half sees the release of ``smp_rst_n``, as above. If the reset withdrew an access that the sample half was
running, the first transfer is still taken at the fifth or sixth edge, but the sample half carries
it out only once the withdrawn access has ended, and the transfer is longer by the rest of that
access. The longest such wait is about 250 ``apb_pclk`` cycles at ``N = 6``: a bias memory read
that waits out the estimator's longest busy stretch of about 745 ``smp_clk`` cycles, its data pass
and update sweep (729 cycles in the bench's workload run with a monitor on a copy of the bench,
and 16 more with the updated estimates in slots 10 to 13; Fantail-OLC plan, section Bias
estimator).

APB transfers
=============

Every transfer ends with ``apb_pready``. It ends with ``apb_pslverr`` in these cases:

- The sample domain is in reset, as the APB half sees it. A transfer that starts then is refused:
  it ends in its access phase and has no effect. One that was already waiting for its answer ends
  with ``apb_pslverr`` too, unless its answer had already reached the APB half (section Resets, A
  sample reset and a transfer).
- A timed-out transfer is still pending (below). A transfer that starts then is refused.
- The transfer has not ended by the 1,024th ``apb_pclk`` edge after the edge that took it, for
  example because ``smp_clk`` is stopped (time-out). It ends at the 1,025th ``apb_pclk`` edge
  after the edge that took it, with ``apb_pslverr``, even when its answer arrived in its last
  cycles, and an answer that arrives later is dropped.
- A write that the register file refuses (the list in section Registers). It changes nothing.

No read is refused by the register file, so a read ends with ``apb_pslverr`` only in the first
three cases. A transfer that times out stays pending in the sample domain until its handshake
has ended. It may still be carried out there when ``smp_clk`` runs again, so a timed-out write
can take effect late. The answer of a timed-out read is discarded and is never returned to a
later transfer. A sample reset ends a pending transfer as well, at the third ``apb_pclk`` edge
after it falls.

The length of a transfer that ends with its answer is given in section Latencies against
revision 4.

Registers
=========

APB addresses are byte addresses. Every register is 32 bits, and bits not listed read 0 and
ignore writes. A write to an RO register ends without error and changes nothing. An access to an
address that is not listed reads 0, ignores writes and ends without error. Top registers live in
``smp_clk``.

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
     - ``0x0F1C_0005 | N << 8``
     - [31:16] ``0x0F1C``, [15:8] ``N``, [7:0] version, 5 (each revision reads its own number)
   * - ``0x0004``
     - ``CTRL``
     - RW
     - ``0x4``
     - write: [0] arm, [1] stop, [2] acknowledge a sample reset; read: [0] armed, [1] running,
       [2] sample reset seen (section Sample reset record). Arm and stop in one write while
       stopped leave the time base stopped and not armed.
   * - ``0x0008``
     - ``EPOCH_LEN``
     - RW
     - 150000
     - [17:0] epoch length in cycles, 2,000 to 262,143 (revision 4: reset 125000, 2,000 to
       131,072)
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
     - [15:0] number of the epoch in progress; after a stop, that of the epoch that the stop ended,
       until the next start
   * - ``0x0018``
     - ``DROPPED``
     - RO
     - 0
     - [15:0] dropped epochs, modulo 2^16 (Event counters)
   * - ``0x001C``
     - ``STATUS``
     - RO
     - ``0x4``
     - [0] collector busy, [1] estimator busy, [2] queue empty (level 0), [26:16] queue level: the
       words that the collector has written into the queue and the consumer has not yet taken,
       the output register's word included
   * - ``0x0020``
     - ``BIAS_CTRL``
     - RW
     - 3
     - [2:0] filter gain shift ``G``, 1 to 7. Each estimate's filter step takes the gain in force
       when it runs, so one update can use both the old and the new gain.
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
     - [0] start memory BIST of the whole bank; reads 0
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
- ``EPOCH_LEN`` whose written 32-bit value lies outside 2,000 to 262,143 (131,072 in revision 4),
  or while armed or running;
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
the channel reconfigured: they take effect at the next epoch boundary (see the plan). A write to a
channel at or above ``N`` is ignored and ends without error, and a ``CFG`` write there never
counts as another channel's last written ``CFG``.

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
     - RO
     - 0
     - [15:0] epochs without a matching coefficient entry, modulo 2^16 (Event counters)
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

Event counters
--------------

``DROPPED`` counts the epochs that the collector drops for lack of room in the dump queue, and
each channel's ``MISSED`` counts the epochs at whose start the channel, enabled in the epoch that
opens, found no coefficient entry with a matching tag, so a disabled channel never counts (Fantail-OLC plan, sections Dump collector and Rate updates from the
coefficient memory). Both count modulo 2^16, from 0 after the sample reset, and only that reset
clears them. For ``DROPPED`` it is ``smp_rst_n`` through the top's synchronizer. For ``MISSED`` it
is the partition's ``smp_rst_n`` port, which the top drives from the same synchronizer and which
the partition releases through two more flops. ``apb_presetn`` does not touch them. A write to a
counter ends without ``apb_pslverr`` and changes nothing.

Software keeps the last value that it read from each counter. When a read succeeds, the number
of events since the last successful read is ``(new - last) mod 65,536``, and the new value
becomes the last. The result is exact as long as a counter counts at most 65,535 events between
two successful reads of it.

A counter counts at most one event at each epoch boundary. While the bank runs, its boundaries
are ``EPOCH_LEN`` cycles apart, so with the shortest epoch of 2,000 cycles (13.3 us at 150 MHz,
16 us at 125 MHz) a successful read of each counter at least once every 131,070,000 cycles, which
is 0.874 s at 150 MHz and 1.05 s at 125 MHz, is enough. At the 1 ms epoch this interval is 65.5 s,
and at revision 5's longest epoch of 262,143 cycles it is 114.5 s. A stop raises no boundary. A
start raises the boundary of epoch 0, which can count one in each enabled channel's ``MISSED`` but
never counts in ``DROPPED``, because it closes no epoch (Fantail-OLC plan, section Epoch time
base). Each start
between two reads therefore adds one to the events that a ``MISSED`` can count between them, on
top of the bound above.

A read that ends with ``apb_pslverr`` (refused or timed out, section APB transfers) gives no
value. Software keeps its last value, and the next successful read counts every event since
then, none lost. A timed-out write to a counter changes nothing whenever it is carried out.

For example, software last read 65,534 from a channel's ``MISSED`` and now reads 3. The counter
has wrapped, and the channel missed ``(3 - 65,534) mod 65,536`` = 5 epochs in between. Software
keeps 3. If its next read of the counter times out, it still keeps 3, and when a later read
returns 9 it counts 6 more.

After a sample reset the counters start again from 0, and software learns of the reset from
bit 2 of ``CTRL`` by the rule in section Sample reset record. In revision 2, which lacks that bit,
software must be told of every sample reset by the system that drives ``smp_rst_n``
(Fantail-OLC integration notes, section Resets), and after each one it sets its last values to
0, before it uses any counter value read after the reset began.

Software must read the version in bits 7:0 of ``ID`` before it uses the counters, because
revisions 1 and 2 count differently. In revision 1 (version 1) both counters saturate at 65,535 and any
write clears them, with the clear winning over a count in the same cycle. One method serves both
revisions: software never writes a counter and counts differences as above. In version 1 a
counter does not wrap, so the difference is exact until the counter reads 65,535. There that
value means that the counter may have saturated: at least ``65,535 - last`` events have
happened since the last read, how many more is unknown, and the counter stays at 65,535 until
the next sample reset.

Software written for revision 1 reads a counter, adds the value and then clears the counter
with a write. In revision 2 that write ends without ``apb_pslverr`` and changes nothing, so such
software counts every event again at each later read. For example, it reads 5 from ``MISSED``,
writes to clear it, and after 3 more misses reads 8, which gives 13 for 8 missed epochs.

Sample reset record
-------------------

Bit 2 of ``CTRL`` (revisions 3 to 5) tells software that a sample reset has happened since it last
acknowledged one. Two registers of the sample domain, both cleared by the sample reset through
the top's synchronizer, hold it:

- *acknowledged*, read inverted as ``CTRL`` bit 2. It is 0 after every sample reset, so the bit
  reads 1, and it becomes 1 only by an acknowledge.
- *CTRL read*, which is 0 after every sample reset and becomes 1 when a read of ``CTRL`` is
  carried out in the sample domain. Software cannot read it.

An acknowledge is a write to ``CTRL`` with bit 2 set that the register file carries out (one that
ends with ``apb_pslverr``, an arm while armed say, changes nothing) while *CTRL read* is 1. It
sets *acknowledged*, so that bit 2 reads 0 until the next sample reset. A write with bit 2 set
before any read of ``CTRL`` since the last sample reset ends without ``apb_pslverr`` and changes
nothing in bit 2. Bits 0 and 1 of the same write act as before: arm, stop, or both.

**Software rule.** Software reads the counters it uses, then reads ``CTRL``.

- If that read succeeds with bit 2 at 0, no sample reset has happened since software's last
  acknowledge, and the counter values read before it are used as section Event counters says.
- If bit 2 reads 1, a sample reset has happened since the last acknowledge, before or between
  the counter reads. Software does not use the counter values of this round, sets every last
  value to 0, and writes ``CTRL`` with bit 2 set and bits 1:0 clear. The next round counts every
  event since the reset: the counters restarted from 0 at the reset, and none has been read as a
  last value since.
- If the ``CTRL`` read ends with ``apb_pslverr``, software reads ``CTRL`` again before it uses
  the counter values.

For example, software last read 100 from ``DROPPED``. The bank is reset alone and counts 3
dropped epochs after it. Software reads 3 from ``DROPPED`` and then 1 in bit 2 of ``CTRL``: it
sets its last value to 0 and acknowledges. In its next round it reads 3 again and bit 2 at 0, and
counts ``(3 - 0) mod 65,536`` = 3 dropped epochs, where revision 2 without notice counted
``(3 - 100) mod 65,536`` = 65,439. The drops between the read of 100 and the reset are lost with
the counter's value; no register keeps them.

Where a reset and an access can meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Sample reset between software's read of ``CTRL`` and its acknowledge
     - The reset clears *CTRL read*, so the acknowledge changes nothing and bit 2 still reads 1 at
       the next read. The reset is never lost.
   * - Sample reset in any cycle of a transfer to ``CTRL``, before the register file has carried
       it out
     - The transfer ends with ``apb_pslverr`` (section Resets, A sample reset and a transfer) and
       is never carried out; bit 2 reads 1 after the reset.
   * - Sample reset after the register file has carried out a read or an acknowledge, in the same
       transfer
     - An acknowledge took effect and the reset then clears *acknowledged*: bit 2 reads 1. The
       transfer ends with its answer if that reached the APB half by the second ``apb_pclk`` edge
       after the fall, and otherwise with ``apb_pslverr``. A read that ends with its answer shows
       bit 2 as it was before the reset.
   * - ``apb_presetn`` alone, at any time
     - Neither register is reset. An access to ``CTRL`` already taken may or may not be carried
       out, and its answer is discarded (section Resets): an acknowledge may have taken effect, and
       a read may have set *CTRL read*. Software reads ``CTRL`` again to learn the outcome.
   * - Both resets together
     - As a sample reset: bit 2 reads 1 once the sample domain is out of reset.
   * - An acknowledge that times out
     - As any timed-out write: it may take effect late, but only while no sample reset has
       followed the read of ``CTRL``, since a sample reset ends the pending transfer and clears
       *CTRL read*.
   * - First access after a reset ends
     - Section Resets gives the edge at which it is taken; bit 2 reads 1 from the first access that
       is carried out.

At power-up software applies both resets, so bit 2 reads 1 until the first acknowledge.

**What the record guarantees.** A transfer ends without ``apb_pslverr`` only with the answer of
an access that the register file carried out, and ``apb_prdata`` then holds that answer: a sample
reset never clears it or ends a transfer without error. So a ``CTRL`` read that ends without
``apb_pslverr`` shows bit 2 as the register file had it when it carried out the read. If it shows
0, no sample reset came between software's last acknowledge and that read, and the counter values
read before it belong to one run of the bank. A sample reset that follows the read shows as bit 2
at 1 in the next round. Revision 3 needed one more step here: there a sample reset that fell in a
window of about 0.3 ns before the edge at which a read of ``CTRL`` completed could end it without
error and with data 0 (design review, ECO 2, F1), so software read ``CTRL`` again whenever it read
0 in every bit. Revisions 4 and 5 need no such step.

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
     - count by hardware, read or write by software
     - no count is lost: a write in the same cycle changes nothing, and a read in the same cycle
       either shows the count or leaves it to the next read
   * - ``CTRL``
     - arm by software, start by the time base
     - the time base starts in the first cycle in which it is armed and the sample counter equals ``START_AT``

The 150 MHz grade
=================

Revision 5 runs ``smp_clk`` at 6.666 ns (150 MHz) instead of 8.0 ns. ``apb_pclk`` stays at 50 MHz
and asynchronous, and scan shift at 25 MHz. Ports, addresses and register fields are those of
revision 4, and so are the stream words, the outcomes of the resets, the event counters and the
sample reset record. No register is added between ``smp_data`` and the accumulators or on the
epoch strobe, so a sample still reaches every accumulator after six registers. Inside the top, a
read of the dump queue's SRAMs now takes two cycles and the top's memory BIST leaves a cycle
without access after each read of its last element. At the ports this shows only in the latencies
below.

What changes for software
-------------------------

- ``ID[7:0]`` reads 5. Software that runs on both grades chooses its epoch lengths and rate words
  by it.
- ``EPOCH_LEN`` takes 2,000 to 262,143 cycles and resets to 150,000, which is 1 ms at 150 MHz. The
  125,000 that software for revision 4 writes for 1 ms gives 0.833 ms here. The shortest epoch
  lasts 13.3 us and the longest 1.75 ms (revision 4: 16 us and 1.05 ms).
- The carrier frequency word and the code rate word are steps per sample, in ``CARR_FREQ``,
  ``CODE_RATE`` and the coefficient entries alike, so software computes them for 150 MHz. A step of
  the frequency word is 150 MHz / 2^32, 0.0349 Hz (0.0291 Hz at 125 MHz), and the open-service code
  at 0.511 Mchip/s takes a code rate word of 57,154 instead of 68,585. The lag spacing counts
  fractions of a chip and needs no change, but one sample is now about 7.0 of its units instead
  of 8.4.
- With the shortest epoch, software reads each event counter at least every 0.874 s instead of
  every 1.05 s (section Event counters).
- Memory BIST takes 512 cycles more, though less time. Register accesses end no later, and each
  epoch's dump reaches the stream one cycle later (section Latencies against revision 4).

Counters and accumulators at the longest epoch
----------------------------------------------

We went through every counter and accumulator in revision 5's RTL whose reach depends on the epoch
length or on the clock rate, at the longest epoch of 262,143 cycles. A correlator term is a sample
(1 or 3 in magnitude) times a mixing value (1 or 2), so it is at most 6, and a sum over an epoch of
``L`` cycles stays within ``6L``.

Each accumulator is a 12-bit low part and a 10-bit high part, but the add runs across all 22 bits,
so the split costs no range. At a dump strobe the low part restarts at 2048 plus the boundary
sample's term, while the high part holds the closed epoch's bits until the drain releases the
channel. The drain does so at most ``16N + 16`` cycles after the strobe (224 for ``N`` = 13), so
the low part stays between 704 and 3,392 and no carry or borrow reaches the frozen high part. This
bound counts cycles and holds at any clock rate and epoch length. The release clears the high
part. From then on the sum carries into it, offset by 2048, and the drain removes the offset when
it writes the dump.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Largest at 262,143 cycles
     - Margin
   * - Accumulator, I or Q of a lag
     - 22 bits, two's complement
     - 1,572,858 in magnitude, held with the offset as 1,574,906 at most
     - 522,245, a quarter of the range. Epochs up to 349,183 cycles would fit
   * - Low part while the high part is frozen
     - 12 bits, 0 to 4,095
     - 704 to 3,392
     - 703, whatever the epoch length
   * - Prompt normalization shift in the bias estimator
     - 3 bits, 0 to 7
     - 6
     - 1, and every 22-bit sum fits
   * - Stream value after rotation
     - 24 bits, saturating (27 inside the rotator)
     - 2,224,357 in magnitude (1,572,858 times the square root of 2)
     - 6,164,250, so it never saturates
   * - Carrier phase and frequency word
     - 32 bits each
     - the phase wraps every turn by design, and the word is held between rate loads, never summed
     - the word covers the whole sample rate
   * - Code phase fraction and code rate word
     - 24 bits each
     - the fraction wraps every chip by design and each carry steps the code generator, which is
       a shift register with no chip count
     - the word reaches just under one chip a sample, 150 Mchip/s
   * - ``EPOCH_LEN``
     - 18 bits
     - 262,143
     - none, and larger values are refused, not cut
   * - Cycles left to the next boundary, in the time base
     - 18 bits (17 in revision 4)
     - 262,142
     - 1
   * - Sample counter and ``START_AT``
     - 32 bits
     - wraps every 2^32 cycles by design, 28.6 s (34.4 s at 125 MHz)
     - --
   * - Epoch numbers (``EPOCH``, the partitions' ``EPOCH``, bits 63:48 of a stream word)
     - 16 bits
     - wrap every 65,536 epochs by design, 114.5 s at the longest epoch
     - --
   * - ``MISSED`` and ``DROPPED``
     - 16 bits
     - at most one count at each boundary
     - read each at least every 65,535 epochs (section Event counters)

The bus master's blackout (``16N + 32`` cycles), the drain, the coefficient fetch, the collector,
the queue and the BIST controllers count cycles or words whose number does not depend on the
epoch length, and the APB time-out counts ``apb_pclk``, which keeps its rate. The bench's
long-epoch test passed at 262,143 cycles and 6.666 ns (``tools/sim.sh run`` of the bench's
``+test=restart,long_epoch +seed=8`` run on ``build/f150/src`` with ``+period_ns=6.666``,
2026-12-26 09:46 UTC, four-state simulation), with a largest lag-0 sum of 1,079,744 checked
against the model. That is a strong signal, not the worst case, which only the table bounds.

Latencies against revision 4
----------------------------

Every figure below was counted in the RTL of both copies (``build/eco3/src`` for revision 4 and
``build/f150/src`` for revision 5), with ``smp_clk`` at 8.0 and 6.666 ns and ``apb_pclk`` at
20 ns. APB lengths are ``apb_pclk`` cycles from the edge that ends the setup phase to the edge at
which the master samples ``apb_pready`` high. The sample half acknowledges at its ``K``-th
``smp_clk`` edge after the request rises: ``K`` = 6 for a top register, 7 for a partition write, 9
for a bias memory read with the estimator idle and 16 - ``p`` for a read of partition ``p``. The
handshake then returns to zero through both synchronizers before ``apb_pready`` rises. The
lengths assume that no synchronizer resolves late. Each one that does adds a cycle of its own
clock, and a transfer crosses four, so a transfer that meets no blackout takes at most 15 cycles in
revision 4 and 14 in revision 5. A partition access also waits out the blackout after each
boundary and any answer cycle that the collector has reserved (section Shared resources).

At 6.666 ns three ``smp_clk`` periods equal one ``apb_pclk`` period to within 2 ps, so the
handshake's crossings fall at the same ``apb_pclk`` edges whatever the phase of the two clocks, and
each APB length in revision 5 is a single value. Only within about 10 ps of coinciding edges can a
transfer take a cycle more or less.

.. list-table::
   :header-rows: 1

   * - Latency
     - Revision 4, 125 MHz
     - Revision 5, 150 MHz
     - How it was derived
   * - Sample pins to every accumulator
     - 6 cycles, 48 ns
     - 6 cycles, 40 ns
     - The sample router, the partitions' input stage and the correlator are the same in both
       copies
   * - Boundary to the first stream word, with channel 0 of ``u_part3`` valid
     - ``b + 20N + 79``, 199 cycles for ``N`` = 6, 1,592 ns
     - ``b + 20N + 80``, 200 cycles, 1,333 ns
     - The collector's first read leaves at ``b + 16N + 34`` in both, and the queue adds a cycle
       (next row). Simulated
   * - Dump queue, pair read in the SRAMs to ``dump_tvalid``
     - 4 cycles
     - 5 cycles
     - The wrapper's output register loads at the second edge after the macro's read edge, and
       the skid buffer at the next (``read_stage3``)
   * - An epoch of 384 words on the stream, every channel valid
     - 387 cycles, 3,096 ns
     - 387 cycles, 2,580 ns
     - With ``dump_tready`` held high, pair reads two cycles apart still give a word each cycle.
       Simulated
   * - Dump stream with every channel valid, 2,000-cycle epochs and ``dump_tready`` high at
       random in 80% of the cycles
     - An epoch's 384 words take 460 to 501 cycles. ``dump_tvalid`` is never low in a ready
       cycle while more than 16 words are queued (0 of 16,400 such cycles)
     - 471 to 506 cycles. ``dump_tvalid`` is low in 367 of 17,173 such cycles (2.14%), 0.46% of
       all ready cycles
     - No read follows a read at once, and a pair write holds the next read back, so the skid
       buffer can run empty while the collector writes. Simulated over 50 epochs, every word
       delivered and ``DROPPED`` 0
   * - The same with ``dump_tready`` high in 95% of the cycles
     - 396 to 416 cycles, and 0 of 6,631 such cycles
     - 403 to 430 cycles, and 379 of 12,699 such cycles (2.98%), 0.40% of all ready cycles
     - As above
   * - APB, top register read or write
     - 8 or 9 cycles, 160 or 180 ns
     - 7 cycles, 140 ns
     - ``K`` = 6. Simulated
   * - APB, partition register write
     - 8 or 9 cycles, 160 or 180 ns
     - 8 cycles, 160 ns
     - ``K`` = 7. Simulated
   * - APB, bias memory read
     - 9 or 10 cycles, 180 or 200 ns
     - 8 cycles, 160 ns
     - ``K`` = 9. Simulated
   * - APB, read of ``u_part3``, ``u_part2`` or ``u_part1``
     - 11 or 12 cycles, 220 or 240 ns
     - 10 cycles, 200 ns
     - ``K`` = 13 to 15. Simulated
   * - APB, read of ``u_part0``
     - 12 or 13 cycles, 240 or 260 ns
     - 11 cycles, 220 ns
     - ``K`` = 16. Simulated
   * - APB time-out
     - 1,025 cycles, 20.5 us, and 1,026 when the answer had come but its handshake had not ended
     - 1,025 cycles, 20.5 us, in every case
     - ``apb_pclk`` alone
   * - Shortest ``smp_rst_n``
     - 16 ``smp_clk`` and 4 ``apb_pclk`` cycles, 128 ns
     - the same cycles, 106.7 ns
     - The handshake needs more than 4 T(``apb_pclk``) - 2 T(``smp_clk``), 64 and 66.7 ns
       (section Shortest assertion)
   * - Shortest ``apb_presetn``
     - 4 ``apb_pclk`` and 4 ``smp_clk`` cycles, 80 ns
     - the same, 80 ns
     - The handshake needs 4 ``smp_clk`` cycles, 32 and 26.7 ns (section Shortest assertion)
   * - Sample reset seen by the APB half
     - ``apb_pclk`` edge 3 after the fall, 40 to 60 ns
     - the same
     - ``apb_pclk`` alone
   * - First transfer accepted after ``smp_rst_n`` rises
     - edge 3 or 4, 48 to 76 ns, at the latest edge 6, 104 ns
     - edge 3 or 4, 46.7 to 73.3 ns, at the latest edge 5, 100 ns
     - Section A sample reset and a transfer, and both reset-transfers runs
   * - First transfer after ``apb_presetn`` rises
     - edge 5 or 6
     - the same; after a reset that withdrew a running access, carried out once that access has
       ended, up to about 250 cycles later (section Resets)
     - ``apb_pclk`` alone, and both reset-transfers runs
   * - Bank memory BIST, start to done
     - 5,160 cycles, 41.3 us
     - 5,672 cycles, 37.8 us
     - The top's controller is busy for 5,124 and 5,636 cycles, its up(r0) element taking 512 and
       1,024. The partitions' controllers run alongside for 2,564 cycles in both, and polling
       them adds 36. Simulated

``b`` is the cycle in which the boundary sample that closes the epoch is in S1, and the first-word
figures hold under the plan's conditions (Fantail-OLC plan, section Dump collector). Each channel
that the data pass passes over before the first valid one adds a cycle, and so does each hop of
the response chain beyond ``u_part3``. The rows marked simulated come from ``make f150-latency`` (testbench
``f150/latency/latency_tb.sv``, seed 1, 2026-12-26 10:31 UTC, table in ``runs/f150_latency.txt``).
It swept the phase of ``apb_pclk`` in 0.1 ns steps over two ``smp_clk`` periods (160 and 133 steps)
and found the lengths above, apart from three reads of ``u_part1`` in revision 4 that took 13 cycles
with the edges of the two clocks coinciding, and one read of ``u_part3`` in revision 5 that took 9
cycles with an ``apb_pclk`` edge 1 ps ahead of an ``smp_clk`` edge. How many such reads a sweep meets
depends on the seed. With more than 16 words queued, words wait in the SRAMs, since the skid
buffer with its reads in flight, the output register and the pair being assembled hold at most
nine. Revision 5 loses about seven such ready cycles an epoch (2.11% to 3.33% of them over seeds 1
to 4), and the last word of an epoch still leaves the stream within about 710 cycles of the
boundary, far inside the shortest epoch of 2,000 cycles. With
channel 0 of ``u_part0`` valid instead, the first word came after 220 and 221 cycles, and with
channel 2 of ``u_part1`` after 215 and 216.
