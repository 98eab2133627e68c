=====================
Fantail-OLC plan
=====================

Fantail-OLC is the open-loop correlator bank of a radio-occultation receiver. Six streams of
2-bit real samples at 125 MHz (fore, aft and navigation antennas, each at L1 and L2) are
broadcast to four identical partitions of ``N`` channels each. A channel mixes one stream down
with a carrier NCO, correlates it against a local ranging code at eight lags and accumulates
sixteen 22-bit sums (8 lags, I and Q) over an epoch of 1 ms (programmable down to 2,000 cycles).
At each epoch boundary all accumulators of all partitions are captured in the same cycle and
drained into dump memories. The top collects the dumps, removes the inter-frequency bias from
occultation dumps and sends them out on a 64-bit AXI4-Stream. Software configures the bank
over APB3.

This page is the specification. Ports and registers are in the interface description, and the
review of this plan in the design review table.

Names and levels
================

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``fantail_olc``
   * - Partition level
     - ``olc_partition``, instances ``u_part0`` to ``u_part3``
   * - Sample clock
     - ``smp_clk``, 125 MHz (8.0 ns)
   * - APB clock
     - ``apb_pclk``, 50 MHz (20.0 ns), asynchronous to ``smp_clk``
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks 25 MHz)
   * - Resets
     - ``smp_rst_n``, ``apb_presetn``, active low, asynchronous assertion
   * - Channels per partition
     - parameter ``CHANNELS`` (``N``), 6 to 13

Samples and streams
===================

``smp_data`` carries six streams, stream ``s`` in bits ``2s+1:2s``:

.. list-table::
   :header-rows: 1

   * - Stream
     - Antenna
     - Band
   * - 0
     - fore
     - L1
   * - 1
     - fore
     - L2
   * - 2
     - aft
     - L1
   * - 3
     - aft
     - L2
   * - 4
     - navigation
     - L1
   * - 5
     - navigation
     - L2

So the band is bit 0 of the stream number, and for streams 0 to 3 the occultation antenna is
bit 1 (0 fore, 1 aft). Streams 6 and 7 do not exist. A channel set to one of them correlates
zero samples.

A sample is two bits, sign and magnitude: ``{sign, mag}``. Its value is
``(sign ? -1 : +1) * (mag ? 3 : 1)``.

Sample pipeline
===============

A sample on the pins before rising edge ``k`` is in every accumulator after edge ``k+5``. Six
registers carry it, the same for every partition and stream.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - What
   * - S1
     - top, next to the south pins
     - capture ``smp_data``
   * - S2
     - top, west end of the east arm
     - one register bank with the epoch strobe and the restart flag, fanning out to the four partitions
   * - S3
     - partition, at the pins
     - capture samples, strobe and restart
   * - S4
     - channel
     - stream select and carrier mix to I and Q
   * - S5
     - channel
     - sign by each of the eight code lags
   * - S6
     - channel
     - accumulate; on the strobe load the dump registers and restart

The epoch time base sits at S1. It raises the strobe for the first sample of each epoch (the
boundary sample) and that strobe travels beside the sample through S2 to S6. Every accumulator
of every partition therefore closes the epoch in the same cycle.

Epoch time base
===============

The time base counts samples with a 32-bit sample counter that counts every ``smp_clk``
cycle. A sample's count is the counter's value while the sample sits in S1. The sample captured
at the second rising edge of ``smp_clk`` after ``smp_rst_n`` rises has count 0 (the top's reset
synchronizer releases at that edge).

Software writes ``EPOCH_LEN`` (2,000 to 131,072 cycles, 125,000 for 1 ms) and ``START_AT``
and then arms the time base. When the sample counter equals ``START_AT`` while armed, that
sample becomes the boundary sample of epoch 0: the strobe is raised with the restart flag, and
every ``EPOCH_LEN`` samples after that a strobe is raised without it, for epochs 1, 2 and so
on. The 16-bit epoch number wraps. A stop command ends the run at once: no further strobe is
raised, and the epoch in progress is never dumped.

Starting restarts every accumulator without a dump, so the first epoch delivered is whole.
At a start every enabled channel starts as if newly configured (phases and rates from its
initial-value registers, first bit set), whether or not it was written since the last run. A
restart also returns each partition's epoch number to 0. A start while running is refused.

Channel
=======

Each channel has an active configuration, loaded at an epoch boundary from its registers:
enable, stream, slot (0 to 13), prompt lag (0 to 7), lag spacing and code generator settings.
A write to a channel's configuration registers marks the channel as reconfigured. At the next
boundary the channel loads the new configuration, and if enabled it starts again: carrier and
code phases and rates are loaded from the channel's initial-value registers and its
accumulators restart. The epoch that this boundary closes is dumped with the old configuration.
Changes of stream, slot or prompt lag therefore never apply in the middle of an epoch.
A write takes effect at the first boundary whose strobe reaches the partition's S3 register
after the write has reached the partition. A write has reached the partition by the time its APB access
ends. So software that writes a channel's configuration during an epoch and more than 300
cycles before its end knows the boundary at which it applies.

Carrier NCO
-----------

The carrier phase ``p`` is 32 bits, ``p(n+1) = p(n) + f(n)``, where ``f`` is the 32-bit
frequency word (slot frequency plus predicted Doppler, in units of 125 MHz / 2^32). The top
three bits ``p[31:29]`` select a mixing value from this table, which samples ``cos`` and
``sin`` at the centres of eight 45-degree sectors:

.. list-table::
   :header-rows: 1

   * - ``p[31:29]``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1
     - +1
     - +2
   * - sin
     - +1
     - +2
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1

For sample value ``x(n)``: ``I(n) = x(n) * cos``, ``Q(n) = -x(n) * sin``. Each product is at
most 6 in magnitude.

Code NCO and lags
-----------------

The code phase is a 24-bit fraction of a chip ``c``, ``c(n+1) = c(n) + r(n)`` with the
24-bit code rate ``r`` (chips per sample times 2^24; the open-service code at 0.511 Mchip/s
is 68,585). Each carry out of the fraction steps a 9-stage Fibonacci generator once. The
generator state ``g[8:0]`` steps as ``g <= {g[7:0], ^(g & taps)}`` and its output chip is
``g[8]``. The reset values of the code registers give the 511-chip open-service ranging code
(taps for ``1 + x^5 + x^9``, all ones initial state). A chip bit of 0 means +1 and 1 means -1.

A 16-chip history keeps the generator's output chips: ``h[0]`` is the current chip and
``h[j]`` the chip ``j`` steps earlier. When the channel starts, the history is filled with
the initial state's output chip.

The eight lags sit ``d`` apart, with the lag spacing register ``d`` in units of 2^-11 chip
(1 to 4095; one sample is about 8.4 units and one chip 2048). Lag ``k`` (0 to 7) uses the
code at phase ``c - k*d``: with ``m = k*d``, ``a = m >> 11`` and ``b = m mod 2048``, lag ``k``
takes ``h[a + borrow]`` with ``borrow = (c[23:13] < b)``. Lag 0 is the latest chip and lag 7
the earliest. ``a + borrow`` is at most 15.

Per sample, lag ``k`` adds ``I(n) * chip_k(n)`` and ``Q(n) * chip_k(n)`` to its two
accumulators (chip as +1 or -1).

Accumulators and dump registers
-------------------------------

Each channel holds 16 accumulators of 22 bits, two's complement. The boundary sample belongs
to the new epoch. When the strobe reaches S6, the accumulators' sums over the epoch just ended
are captured and each accumulator restarts with the boundary sample's product. With a restart
strobe nothing is captured and no dump follows. A disabled channel's sums read zero and its
dumps are marked not valid.

The capture uses a split dump register, which saves 159 flops a channel. Each accumulator is
kept as a 12-bit low part and a 10-bit high part, and only the low part is copied, into a
12-bit dump register behind a clock gate that is enabled only at the strobe. The low part then
restarts at 2048 plus the boundary sample's product, while the high part holds the closed
epoch's high bits until the drain has read the channel's 16 words (a ``dump_release`` pulse).
The high part then becomes 0 and accumulation goes on with carries, so from then on the stored
value is the true sum plus 2048, and the drain subtracts 2048 once, after its channel
multiplexer. While the high part is frozen no carry can leave the low part: at most 6 is added
per sample over at most ``16N + 16`` cycles, which is 1,344 for ``N`` = 13, below 2,048.

Rate updates from the coefficient memory
----------------------------------------

Each partition has one 256x64 coefficient SRAM. Entry address ``{channel[3:0], epoch[3:0]}``
holds the rates for that channel in the epoch whose number has those low four bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - carrier frequency word
   * - 31:8
     - code rate word
   * - 7:0
     - tag, the low eight bits of the epoch number the entry is for

At the boundary that opens epoch ``e``, channel ``c`` reads entry ``{c, e[3:0]}``. If its tag
equals ``e[7:0]``, the new rates are used from sample ``b + 4 + c`` on, where ``b`` is the
boundary sample: ``f(n)`` and ``r(n)`` take the entry's values for ``n >= b + 4 + c``. If
the tag differs, the channel keeps its rates and its missed-epoch counter counts one. A late
entry is therefore never applied to a later epoch, and a later epoch's entry is not delayed by
it. A channel that starts at that boundary uses the initial-value registers' rates until
``b + 4 + c`` and then the entry's, if its tag matches.

Software writes an entry as two 32-bit words, high word first, then the low word with the
tag. An entry is only safe to write while its epoch has not begun (at most 15 epochs ahead).
Memory BIST leaves every entry zero, whose tag matches epoch 0: after BIST, software writes
the entries of epoch 0 before it starts the bank.

Fetch reads channel ``c``'s entry in cycle ``t + 1 + c``, where ``t`` is the cycle in which
the strobe is in S3, and the channel takes the result in cycle ``t + 3 + c``. It runs after
every strobe, a restart included, because a restart opens epoch 0.

Partition
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Input stage (S3)
     - registers samples, strobe and restart at the pins
   * - Channel array
     - ``N`` channels
   * - Coefficient fetch
     - reads one entry per channel after each strobe, checks its tag, updates rates
   * - Drain engine
     - writes the ``16N`` dump words into one dump SRAM after each strobe
   * - Request slave
     - decodes the request bus, reads and writes SRAMs and registers
   * - Response chain stage
     - one register per hop towards the top
   * - Memory BIST
     - March C- over the partition's three SRAMs
   * - Reset release
     - two flops after the top's synchronizer

Drain
-----

After each strobe that is not a restart, the drain engine writes the dump of the epoch just
ended into dump SRAM ``E mod 2``, where ``E`` is that epoch's number, at address
``16*channel + 2*lag + q`` (``q`` 0 for I, 1 for Q). It finishes within ``16N + 16`` cycles
after the strobe reaches S3. Each word is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - accumulator value, two's complement
   * - 22
     - prompt: this word's lag is the channel's prompt lag
   * - 26:23
     - slot
   * - 29:27
     - stream
   * - 30
     - first: the channel started at the boundary that opened this epoch
   * - 31
     - valid: the channel was enabled for this whole epoch

The configuration fields are those that were active during the dumped epoch.

Request bus and response chain
------------------------------

The top's bus master is the only issuer. A request (``req_valid``, ``req_write``,
``req_part``, ``req_addr``, ``req_wdata``) is broadcast to all partitions and taken by the one
whose ``part_id`` equals ``req_part``. Writes have no answer. A read is answered exactly three
cycles after the partition's input register captures it: the answer is in the partition's
``rsp_out`` register after edge ``i + 3`` for a request captured at edge ``i``. The chain runs
``u_part0`` to ``u_part3`` and then into the top. Each partition passes ``rsp_in`` into its
``rsp_out`` register when it has no answer of its own, so each hop is one register. Every read
addressed to a partition is answered; an address that holds nothing, or a channel at or above
``N``, reads 0. Writes to the dump SRAMs or to unlisted addresses are ignored. Two
answers in one register in the same cycle would be lost. The bus master prevents it by
reserving each answer's return cycle, and an assertion in each partition checks it.

The bus master issues nothing from the cycle it sends a strobe into S2 until ``16N + 32``
cycles later. Coefficient fetch and drain therefore never meet a request, and the partition
needs no arbitration for its SRAMs.

Partition address map
---------------------

Word addresses on ``req_addr``:

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x000`` to ``0x1FF``
     - coefficient SRAM, entry ``addr[8:1]``, ``addr[0]`` 0 low word, 1 high word (read and write)
   * - ``0x200`` to ``0x2FF``
     - dump SRAM 0, word ``addr[7:0]`` (read; writes ignored)
   * - ``0x300`` to ``0x3FF``
     - dump SRAM 1
   * - ``0x400 + 16*c + r``
     - channel ``c`` register ``r``
   * - ``0x500`` to ``0x50F``
     - partition registers

The channel and partition registers are listed in the interface description.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Sample router
     - S1 and S2
   * - Epoch time base
     - sample counter, epoch number, strobe, start and stop
   * - APB slave
     - APB3 in ``apb_pclk``, crossing into ``smp_clk``, time-out, reset status
   * - Register file
     - top registers in ``smp_clk``, channel configuration shadow
   * - Bus master
     - request bus, return-cycle reservation, blackout after each strobe
   * - Dump collector
     - reads the finished dump buffers of all partitions, two passes per epoch
   * - Bias estimator
     - per slot, band and occultation antenna: cross product, filter, angle, rotation
   * - Dump queue
     - 1,024 words on two 512x64 SRAMs, AXI4-Stream output
   * - Memory BIST
     - March C- over the top's four SRAMs, and the start rule for the bank
   * - Reset synchronizers
     - one for each reset

Dump collector
--------------

After each strobe that is not a restart, once ``16N + 32`` cycles have passed and the
estimator has finished with the previous epoch, the collector takes the dump of epoch ``E``
from dump SRAM ``E mod 2`` of every partition. It sweeps the partition nearest the top in
the response chain first (``u_part3``, then 2, 1, 0).

1. Header pass. It reads word 0 of every channel, ``4N`` reads, and learns each channel's
   valid, first, stream and slot bits. It counts the valid channels ``V`` and clears the
   estimates that a first channel touches (see the bias estimator).
2. Room check. If the dump queue has fewer than ``16V`` free words, the whole epoch is
   dropped: nothing of it is read or sent and the dropped-epoch counter counts one.
3. Data pass. Otherwise it reads the 16 words of each valid channel in order of partition and
   channel, I and Q of each lag in turn, passes them through the rotator and writes them into
   the queue. The prompt words are also given to the estimator.

So the bank delivers 16 words for each valid channel and epoch, ``16V`` in all, at most
``64N``. The last word of an epoch carries ``dump_tlast``. An epoch with no valid channel sends
nothing.

Stream word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - value, two's complement (rotated if bit 29 is set, else the accumulator sign-extended)
   * - 24
     - 0 for I, 1 for Q
   * - 27:25
     - lag
   * - 28
     - prompt
   * - 29
     - rotated: the bias estimate was valid and applied
   * - 30
     - first
   * - 31
     - 0
   * - 35:32
     - channel within the partition
   * - 37:36
     - partition
   * - 40:38
     - stream
   * - 44:41
     - slot
   * - 47:45
     - 0
   * - 63:48
     - epoch number

Bias estimator
--------------

There is one estimate ``e`` for each slot (14), band (2) and occultation antenna (2), 56 in
all, with index ``e = 4*slot + 2*antenna + band``. Each has a valid flag, a filter state
``s = (sr, si)`` of two 16-bit signed values and an angle ``theta`` of 16 bits (2^16 is a full
turn). Reset and memory BIST clear every valid flag.

At most one enabled channel may hold a given stream and slot. The register file refuses a
configuration write that would break this with ``apb_pslverr``.

Header pass. For each valid channel with the first bit set: if its stream is an occultation
stream, estimate ``(slot, band, antenna)`` becomes not valid; if it is a navigation stream,
both estimates ``(slot, band, fore)`` and ``(slot, band, aft)`` become not valid. This happens
before any word of the epoch is rotated, so the result does not depend on the order of
collection.

Rotation. The dumps of an occultation channel in epoch ``E`` are rotated by the estimate as it
stood after epoch ``E - 1``, if that estimate is valid, and pass unrotated (bit 29 clear)
otherwise. Navigation dumps pass unrotated. Rotation multiplies ``I + jQ`` by
``exp(-j*theta)`` with the CORDIC below.

Prompt capture. In the data pass, the prompt lag's I and Q words of each valid channel are
normalized and kept with their stream and slot: both are shifted right arithmetically by the
smallest ``k`` (0 to 7) that brings both into the range -32768 to 32767.

Update. After the data pass of epoch ``E``, for each estimate whose occultation prompt
``(Io, Qo)`` and navigation prompt ``(In, Qn)`` of the same slot and band were both captured in
epoch ``E``:

1. cross product ``xr = Io*In + Qo*Qn``, ``xi = Qo*In - Io*Qn`` (33-bit signed);
2. normalize: shift both right arithmetically by the smallest ``k`` (0 to 19) that brings both
   into -16384 to 16383, giving ``(ur, ui)``;
3. filter: if the estimate is not valid, ``s = (ur, ui)`` and it becomes valid; otherwise
   ``sr = sr + ((ur - sr) >>> G)`` and the same for ``si``, with the gain shift ``G`` from
   ``BIAS_CTRL`` (1 to 7, reset value 3), computed in 17 bits;
4. angle: ``theta = atan2(si, sr)`` by the vectoring CORDIC below;
5. history: the estimate's history word for epoch ``E`` is written.

An estimate without both prompts in an epoch keeps its state, angle and valid flag. An
estimate becomes valid when its angle and history are written, so ``BIAS_VALID`` read during
an update can show some estimates updated and others not. Slots 14 and 15 and streams 6 and
7 have no estimate: their dumps pass unrotated and their prompts are not kept.

CORDIC
------

Both CORDICs use 16-bit angles and 14 iterations with the table
``atan(2^-i) * 2^16 / (2*pi)`` rounded to the nearest integer: 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1.

Vectoring, for ``(sr, si)``: first the vector is brought into the right half-plane; if
``sr < 0`` then ``(x, y) = (-sr, -si)`` and ``z = 32768``, else ``(x, y) = (sr, si)`` and
``z = 0`` (18-bit ``x`` and ``y``). Then for ``i`` = 0 to 13: if ``y >= 0``, ``x = x + (y >>> i)``,
``y = y - (x_old >>> i)``, ``z = z + atan_i``; else the opposite signs. ``theta = z mod 2^16``.
A zero vector gives ``theta = z`` as computed.

Rotation of ``(I, Q)`` (24-bit signed) by ``-theta``: ``t = -theta mod 2^16``. If ``t`` lies
in the second or third quadrant (``t[15] ^ t[14]``), the vector is negated and ``t = t + 32768``.
Then ``z = t`` as a signed 16-bit value and, for ``i`` = 0 to 13: if ``z >= 0``,
``x = x - (y >>> i)``, ``y = y + (x_old >>> i)``, ``z = z - atan_i``; else the opposite signs,
with ``x`` and ``y`` 27 bits wide. The gain is removed by ``v = (x * 19898) >>> 15`` and the
same for ``y`` (19898 / 32768 is 0.60724), and the results saturate to 24 bits.

Dump queue and stream
---------------------

The queue holds 1,024 64-bit words in two 512x64 SRAMs used as one FIFO. Words are written
and read in pairs, one in each SRAM, which an epoch of ``16V`` words always completes. Words leave on the
AXI4-Stream in order. ``dump_tvalid`` never depends combinationally on ``dump_tready``. The
queue never drops a word once an epoch has passed the room check, and the stream may stall
for any time.

Registers and the APB crossing
==============================

The APB slave runs in ``apb_pclk`` and passes each access to the register file in
``smp_clk`` through a four-phase request and acknowledge handshake, each direction through a
two-flop synchronizer. Write data, address and read data are held stable while their request
or acknowledge is high. ``apb_pready`` is low while the access waits.

An access ends at once with ``apb_pslverr`` when the sample domain is in reset (as seen through
a synchronized copy of its reset), when the previous handshake has not finished, and after
1,024 ``apb_pclk`` cycles without an answer (time-out). A timed-out access may still be
carried out in the sample domain when its clock resumes; its read data is discarded. Until
that handshake has ended, every new access ends with ``apb_pslverr`` and has no effect.

Partition registers are reached through the bus master. A write ends on APB once the bus
master has issued it; a read once its answer has arrived.

Memory BIST
===========

Each partition has a March C- controller for its three SRAMs and the top one for its four,
driving the SRAMs' own BIST ports. March C- is ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0)`` with all-zero and all-one words. A write to ``BIST_CTRL`` starts the
top and all partitions. It is accepted only while the time base is stopped, the collector
and estimator are idle and the dump queue is empty; otherwise it ends with ``apb_pslverr``.
Around each change of an SRAM's BIST enable, its functional enables are low for at least one
cycle before and after. When BIST ends, the dump queue is emptied and every bias estimate is
made not valid. ``BIST_STATUS`` gives done and a fail bit for each SRAM.

Clocks, resets and test
=======================

``smp_clk`` clocks everything but the APB slave. Each reset is synchronized in the top:
assertion is asynchronous, release passes two flops, and ``scan_mode`` bypasses the
synchronizer. Each partition releases its copy through two more flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``smp_rst_n``
     - 16 ``smp_clk`` cycles and 4 ``apb_pclk`` cycles
     - everything in ``smp_clk``: time base (stopped, not armed), partitions, collector, estimator valid flags, queue, stream outputs, register file
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles and 4 ``smp_clk`` cycles
     - the APB slave and its half of the handshake
   * - both
     - the longer of the two
     - everything

While ``smp_rst_n`` is asserted the stream sends nothing, and APB accesses end with
``apb_pslverr``. While ``apb_presetn`` alone is asserted, the sample domain runs on: the bank
keeps correlating and streaming, and a request already taken by the register file completes
with its answer discarded. No port accepts a transfer while the logic behind it is in reset.
The stream's consumer is reset with ``smp_rst_n``.

Full scan: in ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz.
Clock gates take ``scan_en`` as their test enable. Chains never mix clocks and hold at most
3,000 flops; the partition has four, the top three for ``smp_clk`` and one for ``apb_pclk``.

Sizing
======

``CHANNELS`` is the largest value from 6 to 13 whose partition fits an L under 7 mm2 at 62%
starting utilization of the partition's free core (core less SRAMs and halos, every flop
counted as its scan twin). The L is the bounding rectangle ``W x H`` less its north-east
corner (``W/3`` by ``0.4H``), so its area is ``0.867 W H``, and each partition slot is
``W/3`` by ``H/2`` with half of a 40 um channel on its inner sides. Four slots are 77% of the
L, which limits a partition slot to 1.35 mm2 and the partition itself to about 1.30 mm2.

Trial synthesis at the slow corner gave these partitions (synthesis report and floorplan
stage of the partition flow):

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Cell area (um2)
     - Flops
     - Partition (um)
     - L (mm2)
   * - 12
     - 55,477
     - 1,077,015
     - 13,394
     - 1414.6 x 1655.6
     - 12.5
   * - 8
     - 37,030
     - 724,108
     - 9,062
     - 1192.8 x 1394.8
     - 9.4
   * - 6
     - 28,074
     - 549,618
     - 6,896
     - 1065.6 x 1247.4
     - 7.15
   * - 6, split dump register
     - 27,200
     - 503,590
     - 5,942
     - see the run records
     - see the run records

A channel came out at about 4,480 cells and 0.087 mm2 before scan, above the architecture's
estimate of 0.075 mm2, because flops are 70% of it. Even six channels missed 7 mm2 until the
split dump register took 159 flops out of every channel. Seven channels would add about
0.13 mm2 of core to each partition and give an L of about 7.1 mm2, so ``CHANNELS`` is 6. The
planned cell counts are therefore about 27,000 for each partition and 24 channels in the
bank, and the bank delivers at most ``64N`` = 384 words per epoch.

Partition port budgets
======================

The partition is signed off on its own, so each of its ports gets a budget: the share of the
clock period that lies outside the partition, counted from the mean clock arrival at the
partition's registers. The clock plan keeps the top's sinks within 0.15 ns of the partitions'
mean and the partition clock pins within 0.1 ns of each other, and every functional port is
registered next to its pin on both sides, so the outside part of a path is a register, a few
repeaters and the wire.

We estimated that part by hand with the kit's slow and fast Liberty: a scan flop driving two
``sg13g2_buf_8`` repeaters, each loaded with 500 um of Metal3, plus the wire's RC. This was
not a run of the flow.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Slow corner
     - Fast corner
   * - Clock to output of the top's register
     - 0.36 ns
     - 0.15 ns
   * - 1 mm of repeated Metal3
     - 0.45 ns
     - 0.16 ns
   * - Offset of the top's sinks from the partitions' mean
     - +0.15 ns
     - -0.15 ns
   * - Outside part, with 5% derate
     - about 1.0 ns
     - about 0.15 ns

Inputs from the top (samples, strobe, restart, request bus, ``part_id``) get 3.0 ns, three
times the estimate, which leaves the partition 4.76 ns from pin to input register. An answer
leaves through a buffer (about 0.6 ns) and a hop of under 300 um at the grid centre (0.2 ns)
into the next partition, whose clock may be 0.1 ns away. For that partition's 3.0 ns input
budget to hold, the output budget must be at least 5.3 ns, and we take 5.5 ns, which leaves
2.26 ns from register to pin. ``scan_out`` gets 4.0 ns because a chain stitched by location
can end far from its pin. Minimum delays are 0.0 ns everywhere; the hold of the short chain
hops is repaired in the top, which times them with the partitions' fast views.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (min, max)
     - ``shift`` (min, max)
   * - ``smp_data``, ``smp_epoch``, ``smp_restart``, ``req_*``, ``part_id``, ``rsp_in_*``, ``scan_in``
     - input 0.0, 3.0 ns
     - input 0.0, 16.0 ns
   * - ``rsp_out_*``
     - output 0.0, 5.5 ns
     - output 0.0, 16.0 ns
   * - ``scan_out``
     - output 0.0, 4.0 ns
     - output 0.0, 16.0 ns
   * - ``smp_rst_n``
     - ``set_max_delay`` 8.0 ns, no hold check
     - ``set_max_delay`` 20.0 ns, no hold check
   * - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1

At the top the specification's budgets apply in ``func``. The top's scan ports, which the
specification does not budget, get 2.0 ns each way in ``func``, and every top port gets
16.0 ns in ``shift``.
