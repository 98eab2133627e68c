=====================
Fantail-OLC plan
=====================

Fantail-OLC is the open-loop correlator bank of a radio-occultation receiver. Six streams of
2-bit real samples at 150 MHz (fore, aft and navigation antennas, each at L1 and L2) are
broadcast to four identical partitions of ``N`` channels each. A channel mixes one stream down
with a carrier NCO, correlates it against a local ranging code at eight lags and accumulates
sixteen 22-bit sums (8 lags, I and Q) over an epoch of 1 ms (programmable down to 2,000 cycles).
At each epoch boundary all accumulators of all partitions are captured in the same cycle and
drained into dump memories. The top collects the dumps, removes the inter-frequency bias from
occultation dumps and sends them out on a 64-bit AXI4-Stream. Software configures the bank
over APB3.

This page is the specification. Ports and registers are in the interface description, the
review of this plan in the design review table, and the hand-off views in the integration notes.
It describes revision 5 of the design, the 150 MHz grade (release 2.1). The sections after
Sizing record how each release came about, and the interface description lists what earlier
revisions do differently. The ``ID`` register gives the revision.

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
     - ``smp_clk``, 150 MHz (6.666 ns)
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

Software writes ``EPOCH_LEN`` (2,000 to 262,143 cycles, 150,000 for 1 ms) and ``START_AT``
and then arms the time base. When the sample counter equals ``START_AT`` while armed, that
sample becomes the boundary sample of epoch 0: the strobe is raised with the restart flag, and
every ``EPOCH_LEN`` samples after that a strobe is raised without it, for epochs 1, 2 and so
on. The 16-bit epoch number wraps. A stop command ends the run at once: no further strobe is
raised, and the epoch in progress is never dumped. A stop also disarms the time base.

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
frequency word (slot frequency plus predicted Doppler, in units of 150 MHz / 2^32). The top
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
is 57,154). Each carry out of the fraction steps a 9-stage Fibonacci generator once. The
generator state ``g[8:0]`` steps as ``g <= {g[7:0], ^(g & taps)}`` and its output chip is
``g[8]``. The reset values of the code registers (taps for ``1 + x^5 + x^9``, all-ones initial
state) give the 511-chip open-service ranging code two chips late, because the GLONASS interface
control document takes the chip from the seventh stage of that register and this generator from
the ninth. Initial state ``0x1FC`` gives the code in the document's phase at code phase 0. A chip
bit of 0 means +1 and 1 means -1.

A 16-chip history keeps the generator's output chips: ``h[0]`` is the current chip and
``h[j]`` the chip ``j`` steps earlier. When the channel starts, the history is filled with
the initial state's output chip.

The eight lags sit ``d`` apart, with the lag spacing register ``d`` in units of 2^-11 chip
(1 to 4095; one sample is about 7.0 units and one chip 2048). Lag ``k`` (0 to 7) uses the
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
the tag differs, the channel keeps its rates and its missed-epoch counter (``MISSED``) counts
one. A late entry is therefore never applied to a later epoch, and a later epoch's entry is not
delayed by it. A channel that starts at that boundary uses the initial-value registers' rates
until ``b + 4 + c`` and then the entry's, if its tag matches.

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

The bus master issues nothing in cycle ``b``, in which a strobe is in S1, nor in the
``16N + 32`` cycles after it, so a waiting request leaves in cycle ``b + 16N + 33`` at the
earliest. Coefficient fetch and drain therefore never meet a request, and the partition needs
no arbitration for its SRAMs. A channel register write that leaves the bus master in cycle
``b - 1`` or earlier takes effect at that boundary, and one held by the blackout takes effect at
the next.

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
   dropped: nothing of it is read or sent and the dropped-epoch counter (``DROPPED``) counts one.
3. Data pass. Otherwise it reads the 16 words of each valid channel in order of partition and
   channel, I and Q of each lag in turn, passes them through the rotator and writes them into
   the queue. The prompt words are also given to the estimator.

So the bank delivers 16 words for each valid channel and epoch, ``16V`` in all, at most
``64N``. The last word of an epoch carries ``dump_tlast``. An epoch with no valid channel sends
nothing.

The collector's first header read leaves the bus master in cycle ``b + 16N + 34``, where ``b``
is the cycle in which the boundary sample that closes the epoch is in S1. When no register
access uses the request bus from 40 cycles before the boundary until the epoch's first word has
left, the estimator is idle, the queue is empty and ``dump_tready`` is high, ``dump_tvalid``
rises for the first word in cycle ``b + 20N + 80`` (200 for ``N = 6``), and the first words of
consecutive epochs are exactly ``EPOCH_LEN`` cycles apart. Register accesses on the request bus
go ahead of the collector and delay the rest of the dump, so the spacing of the epochs' last
words varies by a few cycles.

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

The sweep visits the 56 estimates one a cycle and spends 17 more cycles on each that it updates,
with the CORDIC of one estimate running beside the filter of the next. ``STATUS`` bit 1 therefore
stays set for at most ``57 + 17P`` cycles after the epoch's last word has been written into the
queue, for ``P`` estimates updated. ``P`` is at most ``2 * floor(4N / 3)``, so this is 329 cycles
for ``N = 6``, and every bias memory read waits for it. (Derived from the RTL. The bench's workload
run, whose 16 estimates lie in slots 0 to 3, showed 313 cycles in a four-state simulation of
2026-12-27 with a monitor added to a copy of the bench; estimates in slots 10 to 13 are visited
16 cycles later.)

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

The APB slave refuses an access while the sample domain is in reset, which it sees through a
synchronized copy of that reset, and while the previous handshake has not finished. A timer in
``apb_pclk`` ends an access that waits too long for its answer. The interface description
(section APB transfers) gives these cases at the ports, with the time-out's length. A timed-out
access leaves its request in the handshake, and the sample half may still carry it out when its
clock resumes. The APB half therefore takes no new access until that handshake has returned to
zero, and drops the late answer, so that it cannot complete a later access with wrong data
(S4).

An access whose request is stable in the APB slave at a rising edge of ``smp_clk`` is taken by
the register file in the cycle that the third such edge opens. A partition access then leaves
the bus master in the cycle that the fifth edge opens, unless the blackout holds it. A top
register acts later: a read returns the value of the cycle that the fourth edge opens
(``SAMPLE_COUNT`` too), a stop suppresses every strobe from the cycle that the fifth edge opens,
and an arm starts the time base from the cycle that the sixth edge opens. A ``START_AT`` up to two
cycles after the third edge's cycle therefore waits for the sample counter to wrap.

Partition registers are reached through the bus master. A write ends on APB once the bus
master has issued it; a read once its answer has arrived.

The event counters, ``DROPPED`` in the top and ``MISSED`` in each channel, count modulo 2^16 and
are cleared only by the sample reset. A write to them changes nothing. Software does not clear
them. It counts the difference between two reads instead, by the rule in the interface
description (section Event counters). We chose this because an access and its effect can be
separated by a time-out. Revision 1 clears a counter with any write. Software then loses every
event between its read and the clearing write, and a timed-out clearing write that is carried
out later can clear counts that software never saw. In revision 2 a read that fails loses
nothing, because the next read counts the same events, and a write has no effect at any time.
Bit 2 of ``CTRL`` records each sample reset until software acknowledges it (interface
description, section Sample reset record).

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
synchronizer. Each partition releases its copy through two more flops. The APB half of the slave
is reset by ``apb_presetn`` alone, through its own synchronizer, and takes the sample domain's
reset into ``apb_pclk`` as data through two flops that only the APB reset clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``smp_rst_n``
     - 16 ``smp_clk`` cycles and 4 ``apb_pclk`` cycles
     - everything in ``smp_clk``: time base (stopped, not armed), partitions, collector, estimator valid flags, queue, stream outputs, register file, and the sample half of the handshake
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles and 4 ``smp_clk`` cycles
     - the APB slave and its half of the handshake
   * - both
     - the longer of the two
     - everything

While ``smp_rst_n`` is asserted the stream sends nothing, and every APB access ends with
``apb_pslverr`` in its access phase. A transfer that was waiting for its answer when the sample
reset came ends the same way. The refusal comes from a register with no reset of its own, set
from ``apb_psel`` and the slave's view of the sample reset, so that it answers nothing during and
just after an APB reset either. While ``apb_presetn`` alone is asserted, the sample domain runs on: the bank
keeps correlating and streaming, and a request already taken by the register file completes
with its answer discarded. No port accepts a transfer while the logic behind it is in reset.
The stream's consumer is reset with ``smp_rst_n``. A sample reset stops a partition's drain at
once: a dump word not written by the last rising edge of ``smp_clk`` before ``smp_rst_n`` falls
keeps the buffer's previous contents.

The resets may be applied in any order, alone or together, at power-up as later. Until the APB
slave has been reset, its request, address and data are undefined. While its view of the sample
domain shows that domain in reset, the request is held low whatever its state, so the sample
domain never takes an undefined access when it leaves reset, and ``apb_presetn`` is applied before
the first APB access (interface description, section Resets). The four-state reset check on the
placed netlists runs three orders (both resets together, the sample reset first and the APB reset
first) and checks each domain's control outputs once that domain's first reset has acted.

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

RTL freeze
----------

The RTL is frozen as it stands at commit ``fa82d31``, the last commit that changed ``rtl/``
(the partition's RTL last changed at ``f8ad1cb``). Coverage from the sign-off passed at both
levels on it: 100% of lines and branches in the partition, 99.55% of lines and 98.85% of
branches at the top, with no exclusion. On revision 2's RTL, which the spared layouts of release
1.2 keep, the spared partition's record run and the spared top's record run gave 100% of lines
and branches in the partition, 99.17% of lines and 98.68% of branches at the top.
After the freeze an RTL change needs a reason from a report, a review or a failing test.

At 62% starting utilization of the partition's free core (0.622 measured by the utilization
check) the frozen RTL gives a partition of 1038.24 x 1213.38 um, and the top's outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - bounding width ``W``
     - 3173.76 um
     - top flow floorplan report
   * - bounding height ``H``
     - 2464.56 um
     - top flow floorplan report
   * - bounding box area (``die_area_um2``)
     - 7,821,922 um2
     - the spared top's record run
   * - the L's area
     - 6.778 mm2, under 7 mm2
     - top flow floorplan report

No release changed these sizes. The floorplan report is release 1.0's top flow report, which
release-2 (the release run of release 1.1) rebuilt identically, and the spares of release 1.2
leave the outline as it is (section Floorplan).

Floorplan
=========

Release 1.3 (section ECO 2) keeps release 1.2's partition and changes the top in Metal1 to Metal4
alone, with no cell added, moved or removed, so the floorplan, power plan and clock tree below are
release 1.3's too. Its release run release-5 (``make signoff`` of ``03ec882``, runs/release-5.txt)
gave the same figures as those quoted below from release 1.2's runs: outline, utilization, slack
of both levels and flat, insertion and skew of the clock tree at every corner, IR drop, supply EM
and tap currents, and mutants; the top's branch coverage reads 98.69% for 98.68% with ECO 2's
bench, and the top's workload power rose by 0.016 mW to 155.86 mW
(README, Release 1.3, before and after). Release 1.3's ``make signoff`` runs the steps below and,
after the spares, ECO 2 on the spared top (``eco2-top``), ECO 2's failing case and wrap test with
its bad input, the ECO 2 top's proof against revision 3's RTL, the own checks with the ECO 2 top
and spare reach over the spares left with the used-spares table, and the ECO 2 top's sign-off in
place of the spared top's.

The floorplan, power plan and clock tree below are those that the flow scripts build. They
describe release 1.2, which puts spare-cell groups into release 1.1's routed layouts (section
Spare cells). Its release run, ``make signoff``, builds release 1.0's layouts from the frozen
scripts, applies ECO 1 to them, inserts the spares and then checks and signs off the spared
layouts. Its run release-3 (``make signoff`` of ``0cdeb85``, the commit that holds this text)
rebuilt the spared layouts with the same SHA-256 as the runs below and gave the same figures
(runs/release-3.txt); the figures here were read before it, from those runs. The spares keep the
floorplan, the grid and the clock tree, so their stage reports are those of release 1.0's levels
(rebuilt identically in release-2, the release run of release 1.1), while the checks and
sign-offs judge the spared layouts, ``build/olc_partition_spares/03_final.odb`` and
``build/fantail_olc_spares/02_insert.odb``. The release run rebuilds these byte for byte, and the
figures for them come from these runs of the same layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Figures read
   * - the spared levels' build
     - ``make final LEVEL=olc_partition_spares``, then ``LEVEL=fantail_olc_spares``, the spares stage on release 1.1's routed databases
     - the spared partition's and the spared top's final and spare reports
   * - the spared partition's record run
     - ``signoff run signoff/olc_partition_spares.toml --record`` (2026-12-25, 14:30 to 15:02 UTC), SIGNOFF PASS
     - its report's figures and items
   * - make spares-checks (2026-12-25)
     - the project's checks on the spared layouts (``make spares-checks``, ``make -k checks check-spare-reach`` on the spared levels), with the power and IR runs of each level (the partitions counted at 32.14 mW in the top's run) read by the EM and IR checks. Its first pass failed the parasitics lines of the flat-timing and clock-tree checks, which took the spare cells' 1,566 outputs on no net for drivers without parasitics. Those checks now count such outputs apart; a second run of the two checks passed every line, with the same timing figures, and its lines are the ones quoted. Every other check passed in the first pass.
     - their printed results and the supply reports of each level and rail
   * - the spared top's record run
     - ``signoff run signoff/fantail_olc_spares.toml --record`` (15:02 to 15:28 UTC), every check but DRC, 30 passing: SIGNOFF PARTIAL, not signed off
     - its report's figures and items

Release 1.2's ``make signoff`` runs these steps, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - partition, top
     - ``make place final mode-sdc LEVEL=olc_partition``, then ``LEVEL=fantail_olc``: release 1.0's layouts from the frozen scripts
   * - eco1-partition, eco1-top, eco1-case
     - ``make final mode-sdc LEVEL=olc_partition_eco1``, then ``LEVEL=fantail_olc_eco1``, and ``make eco1-case``: ECO 1 on those routed databases
   * - spares-partition, spares-top
     - ``make final mode-sdc LEVEL=olc_partition_spares``, then ``LEVEL=fantail_olc_spares``: the spares on release 1.1's layouts
   * - equiv
     - ``make equiv`` of each spared level
   * - partition sign-off
     - ``signoff run signoff/olc_partition_spares.toml --release``
   * - checks
     - ``make -k checks`` and ``make -k checks-bad``, ``make check-spare-reach`` and ``check-spare-reach-bad``, on the spared layouts
   * - top sign-off
     - ``signoff run signoff/fantail_olc_spares.toml --release``
   * - hand-off and pictures
     - ``make handoff-spares``, ``make handoff-spares-bad``, ``make run-pictures-spares``, then the figures of the run

Power, IR drop and EM figures rest on typical-corner power with the partition's and the SRAMs'
Liberty power models, so they are estimates.

Partition
---------

The partition is a rectangle of 1038.24 x 1213.38 um (die area 1,259,780 um2) with a core of
1022.88 x 1198.26 um, 7.68 um inside the die at the sides and two rows (7.56 um) at the top and
bottom. The floorplan stage sizes the core from the synthesized cells, every flop counted as its
scan twin, at 62% of the free core (the core less the SRAMs and their halos), with the aspect
ratio of a partition slot, 1.04 by 1.22 mm. The figures are from the partition flow's floorplan
report, and the die area from the spared partition's record run.

The SRAMs lie on the core edges with their pins towards the logic:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower-left corner (um)
     - Place
   * - ``u_coef_sram``
     - 256x64
     - 784.48 x 118.78
     - MX, pins up
     - 7.68, 7.56
     - south edge, from the west corner
   * - ``u_dump_sram0``
     - 256x32
     - 416.64 x 118.78
     - R0, pins down
     - 7.68, 1087.04
     - north edge, west part
   * - ``u_dump_sram1``
     - 256x32
     - 416.64 x 118.78
     - R0, pins down
     - 436.32, 1087.04
     - north edge, 12 um east of ``u_dump_sram0``

The macro stage finds the SRAMs by master and picks each orientation from the side on which the
master has its signal pins. Each SRAM keeps a halo of 24 um on its pin side and 6 um on the
others, as a hard placement blockage clipped to the core, and the rows are cut 6 um around it.

All 141 signal ports sit on the north edge between x = 858.96 um (6 um east of the dump SRAMs)
and 1028.24 um (10 um from the north-east corner), which becomes the interface corner at the
centre of the top's grid:

.. list-table::
   :header-rows: 1

   * - Ports
     - Stretch of the north edge (x, um)
     - Layers
   * - ``smp_clk``
     - 1017.40 to 1017.80, in the middle of the 20 um clock stretch (1008.24 to 1028.24) at the corner
     - Metal2, 0.4 um wide (twice the minimum) and 0.72 um deep, so that the top's trunk keeps its
       doubled width onto it
   * - ``rsp_in_*`` and ``rsp_out_*`` (33 pairs)
     - 975.84 to 1008.24, beside the clock pin
     - each pair on one spot, input on Metal2 and output on Metal4, every other track
   * - all other ports (samples, strobe, restart, request bus, ``part_id``, reset, scan)
     - 858.96 to 975.84
     - Metal2 and Metal4

Each response-chain input and output share one x, so the copies that face each other across
the horizontal channel meet with a one-track jog. Spread over the stretch, the chain's hops took
the same gcells and overflowed the channel. The supply pins are the TopMetal1 straps (see Power
plan).

The project's utilization check (make spares-checks (2026-12-25)) measures the partition against
the plan, at the start on release 1.0's layout (``build/olc_partition/05_scan_swap.odb``) and at
the end on the spared layout (``build/olc_partition_spares/03_final.odb``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area (um2)
     - Free core (um2)
     - Utilization
     - Target
   * - start (after the scan swap)
     - 616,098
     - 991,266
     - 0.622
     - 0.62
   * - final layout, with the spares
     - 640,423
     - 991,266
     - 0.646
     - reported

Top
---

The top is the L of the requirements, drawn as its bounding rectangle with the north-east corner
blocked. The floorplan stage derives every size from the partition abstract:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - vertical channel
     - widest multiple of two sites (0.96 um) under 40 um
     - 39.36
   * - bounding width ``W``
     - three partitions and one and a half vertical channels
     - 3173.76
   * - bounding height ``H``
     - two partitions and 40 um, down to whole rows (3.78 um)
     - 2464.56
   * - horizontal channel
     - ``H`` less two partitions
     - 37.80
   * - notch
     - ``W/3`` wide, from 60% of ``H`` (on a row boundary) to the top
     - 1057.92 x 986.58, from x = 2115.84 and y = 1477.98
   * - east arm
     - under the notch, one partition and half a channel wide
     - 1057.92 x 1477.98

The bounding rectangle is 7,821,922 um2 (``die_area_um2`` of the spared top's record run) and the L is
6.7782 mm2 (top flow floorplan report), under the 7 mm2 of the requirements. Both channels stay
under the 40 um limit.

The four copies fill the west two-thirds as a 2x2 grid, each turned so that its interface corner
(north-east in R0) meets the centre of the grid:

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
     - Extent (um)
   * - ``u_part0``
     - south-west
     - R0
     - 0.00, 0.00 to 1038.24, 1213.38
   * - ``u_part1``
     - north-west
     - MX
     - 0.00, 1251.18 to 1038.24, 2464.56
   * - ``u_part2``
     - north-east
     - R180
     - 1077.60, 1251.18 to 2115.84, 2464.56
   * - ``u_part3``
     - south-east
     - MY
     - 1077.60, 0.00 to 2115.84, 1213.38

The orientation of each quadrant is the one in the architecture (Fantail-OLC architecture,
Floorplan), but the instance numbers differ from the order in which it lists the copies (south-
west, south-east, north-west, north-east). The numbers run round the centre because the response
chain runs ``u_part0`` to ``u_part3`` and then into the arm. In this order only one hop crosses
the centre (``u_part1`` to ``u_part2``), the other two cross the horizontal channel between
facing copies, and the last partition of the chain, ``u_part3``, lies beside the neck. The dump
collector's sweep (``u_part3`` first) follows the same numbering.

The top's SRAMs lie in the east arm:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Extent (um)
     - Place
   * - ``u_dump_queue.u_sram0``
     - 512x64
     - MX, pins up
     - 2388.96, 952.56 to 3173.44, 1143.90
     - east edge, lower of the pair
   * - ``u_dump_queue.u_sram1``
     - 512x64
     - R0, pins down
     - 2388.96, 1281.42 to 3173.44, 1472.76
     - east edge, just under the notch
   * - ``u_bias_estimator.u_sram0``
     - 256x32
     - MX, pins up
     - 2332.32, 0.00 to 2748.96, 118.78
     - south-east corner
   * - ``u_bias_estimator.u_sram1``
     - 256x32
     - MX, pins up
     - 2757.12, 0.00 to 3173.76, 118.78
     - south-east corner

The queue SRAMs face each other across 110 um of rows for their registers, next to the stream
pins on the notch edge. The bias SRAMs face north, towards the estimator in the middle of the
arm. Top SRAMs keep halos of 12 um on the pin side and 4 um elsewhere.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Placement
   * - south
     - ``smp_clk``
     - 1
     - Metal2, at the foot of the vertical channel (x = 1057.92 um)
   * - south
     - ``smp_data``, ``smp_rst_n``
     - 13
     - under the east arm, x = 2125.84 to 2322.32 um, west of the bias SRAMs
   * - notch, south-facing edge
     - APB, then ``dump_*``
     - 154
     - Metal4, x = 2125.84 to 2374.96 um, on every other track clear of the top's TopMetal1 strap columns (173 spots); APB to the west, the stream to the east next to the queue SRAMs
   * - west
     - ``scan_*``
     - 42
     - at the mouth of the horizontal channel, y = 1215.38 to 1249.18 um

The notch edge lies inside the bounding rectangle, where the pin placer cannot reach, so the pins
stage draws those pins itself. The top flow's pins report counts 14 pins on the south edge
(``smp_clk`` included), 42 on the west edge and 154 on the notch, and none elsewhere.

Hard placement blockages keep cells out of these areas:

.. list-table::
   :header-rows: 1

   * - Area
     - Extent
     - Reason
   * - notch
     - the whole notch, with no rows and an obstruction on every layer from Metal1 to TopMetal2 (on Metal2 to Metal5 from 0.3 um above the notch edge)
     - it belongs to the chip, and the notch pins sit on its edge
   * - vertical channel
     - south of the horizontal channel except a two-row window (7.56 um) at each trunk buffer, and all of it north of the horizontal channel
     - it carries only the clock trunk
   * - neck
     - a column 6 um wide at the mouth of the horizontal channel, from 20 um below to 20 um above the channel
     - every wire between the arm and the channel turns there, and cells packed there took its vertical tracks
   * - east edges of ``u_part2`` and ``u_part3``
     - a strip 2 um wide
     - pin access from the arm
   * - top SRAMs
     - their halos
     - SRAM pin access

The horizontal channel stays open to cells. The utilization check (make spares-checks
(2026-12-25)) measures the top's cells against the east arm's free area, the arm less its SRAMs
and halos (1,122,672 um2): 0.328 at the start (``build/fantail_olc/05_scan_swap.odb``) and 0.357
in the spared layout (``build/fantail_olc_spares/02_insert.odb``), with 7,562 um2 of cells
outside the arm. This figure has no target, because four equal partitions fix the arm's size
(review case R8).

Power plan
==========

Supply enters the top at five TopMetal2 taps per rail and reaches the partitions through TopVia2
arrays onto their TopMetal1 supply pins. The IR-drop target of 2% at 1.25 times peak power is
1.6% at the workload power, which the sign-off measures. It is split into 1.1% for the top and
0.5% for the partition, and the two drops add. Every supply wire and via must carry at most 60%
of the technology LEF's DC limit at 1.25 times the workload current.

Partition grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on every row, horizontal
     - 0.44
     - one row
   * - TopMetal1
     - VDD and VSS straps over the core, vertical, offset 10 um; they are the partition's supply pins
     - 3.0
     - 40
   * - Metal5
     - straps over each SRAM, across its Metal4 supply pins, offset 6 um
     - 1.6
     - 30

Metal5 runs parallel to the rails, so the core's rails go straight up to TopMetal1 and Metal5
carries straps only over the SRAMs, joined to their Metal4 pins and to TopMetal1. The grid stage
measures what the straps and their spacing take of each layer and stops when a limit is broken
(partition flow grid report):

.. list-table::
   :header-rows: 1

   * - Layer
     - Share taken
     - Limit
   * - TopMetal1
     - 0.313
     - at most 0.5, so that the top can run its own TopMetal1 over the partition (R3)
   * - Metal5, over the core
     - 0.037
     - --
   * - Metal5, over an SRAM
     - 0.135
     - at least 80% of the tracks free

The partition abstract closes Metal1 to Metal5 over the whole block and TopMetal1 only over the
block's own 51 TopMetal1 supply shapes, so the top can route TopMetal1 between them.

Top grid
--------

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on the top's rows
     - 0.44
     - one row
   * - TopMetal1
     - vertical straps in the top's own area, offset 20 um, VSS and VDD 24 um apart
     - 6.0
     - 60
   * - TopMetal1
     - vertical straps over each partition, one in each gap between two of its TopMetal1 pins, VDD and VSS in turn
     - the gap less 2 um on each side, at most 10 and at most an equal share of 60% of the layer (9.39 as built)
     - one a gap, 50 a partition
   * - TopMetal2
     - horizontal straps over the whole L but the notch, to the die edge, offset 8 um, VSS and VDD 18 um apart
     - 12.0
     - 60
   * - Metal5
     - straps over the top's SRAMs, offset 5 um
     - 2.0
     - 20

The rails join TopMetal1, TopMetal1 joins TopMetal2, and the SRAMs' Metal4 pins join Metal5 and
then TopMetal1. TopVia2 arrays join each partition's TopMetal1 pins to the TopMetal2 straps. The
top's TopMetal1 straps over a partition carry the north-south current, so that it need not flow
in the partition's own TopMetal1. Their width is also held so that TopMetal1 over a partition
(its pins and the top's straps) stays under 60% density, against the kit's 70%.

In the horizontal channel between the partition rows the grid stage thins the core TopMetal1
straps. Each of them drops a via stack onto every rail there and closes the vertical tracks
beneath it, just where the channel's wires turn to the partitions' pins and, at the neck, into
the arm. The channel keeps a strap of each net only every 240 um, and none within 300 um of the
grid centre (the partitions' pin field, whose rails the vertical channel's straps feed) or within
90 um of the arm's edge (whose straps feed the rails there). The top flow's grid report counts 57
channel straps removed so.

Every TopMetal2 strap is 12 um wide because a tap near the neck was planned for up to 100 mA,
which at 60% of the layer's DC limit (16 mA/um) takes 10.4 um (R10). Lines wider than 5 um keep
5 um to any parallel neighbour over 50 um (the kit's TM2.bR). At a 60 um pitch with 18 um between
VDD and VSS, every strap keeps 18 um to the next.

Supply taps
-----------

The taps lie where the chip's core ring joins, three along the south edge west of the notch line
and two along the west edge, none on the notch. Each touches the die edge, so the ring's TopMetal2
reaches it from outside. A south tap is a 12 um wide TopMetal2 stub from the edge up to the lowest
strap of its rail, and the lowest ground strap is cut, with the 5 um spacing, where a power stub
passes. A west tap is the end of a strap. The grid stage writes the taps for the sign-off's
``power.sources`` (top flow taps report):

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - TopMetal2 shape (um)
   * - VDD
     - south
     - 528.00, 0.00 to 540.00, 44.00
   * - VDD
     - south
     - 1164.00, 0.00 to 1176.00, 44.00
   * - VDD
     - south, beside the neck
     - 1944.00, 0.00 to 1956.00, 44.00
   * - VDD
     - west
     - 0.00, 752.00 to 12.00, 764.00
   * - VDD
     - west
     - 0.00, 1712.00 to 12.00, 1724.00
   * - VSS
     - south
     - 545.00, 0.00 to 557.00, 14.00
   * - VSS
     - south
     - 1181.00, 0.00 to 1193.00, 14.00
   * - VSS
     - south, beside the neck
     - 1961.00, 0.00 to 1973.00, 14.00
   * - VSS
     - west
     - 0.00, 722.00 to 12.00, 734.00
   * - VSS
     - west
     - 0.00, 1742.00 to 12.00, 1754.00

Current through partition TopMetal1
-----------------------------------

The partition's own IR run feeds its TopMetal1 pins as ideal sources, so it does not see current
that runs along a partition strap from one of the top's connections to another. The EM check
bounds that current (R3). For each TopMetal1 strap of each placed copy it finds the top's TopVia2
landings on it and sums the partition's load (1.25 times its IR run's current into the strap)
on each piece between two landings or beyond the last. The largest piece, which could all be fed
from one end, is added to every partition TopMetal1 segment before the segment is judged. In
make spares-checks (2026-12-25) the bound was 0.159 mA on VDD (``u_part0``, strap at
x = 877.68 um) and 0.201 mA on VSS (``u_part1``, strap at x = 897.68 um).

Checks
------

The power plan is judged by the sign-off's grid and IR items at each level and by three of the
project's checks. The top's power run counts each partition copy at the 32.14 mW of
``power.macro_mw`` (the spared partition's own power run in make spares-checks (2026-12-25) gives
32.14 mW), and the top's solver carries 156.0 mW. The checks of make spares-checks (2026-12-25)
gave these results, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - What it judges
     - Result
   * - ``make check-em``
     - every wire and via of both rails at both levels at 1.25 times the workload current against 60% of the DC limit, partition TopMetal1 with the bound above, the clock trunk, and the current out of each tap
     - partition worst 20.2% (Metal1, both rails) and 33.8% (Via1, VDD; 33.7% on VSS); top worst 35.4% (VSS, Metal4 over a bias SRAM, x = 2354.84 um) and 33.0% (VDD, Via4 over a bias SRAM); taps below
   * - ``make check-ir``
     - each level's static drop against its share, and the sum of both levels at 1.25 times against 2%
     - partition 0.030% (VDD and VSS) against 0.5%; top 0.510% (VDD) and 0.565% (VSS) against 1.1%; sum 0.675% and 0.743% at 1.25 times
   * - ``make check-topmetal2``
     - TM2.bR on the top's TopMetal2, straps and taps included
     - passes, no TopMetal2 within 5 um of a line wider than 5 um over more than 50 um

Current out of each tap at 1.25 times the workload current (make spares-checks (2026-12-25),
``make check-em``):

.. list-table::
   :header-rows: 1

   * - VDD tap (TopMetal2 centre, um)
     - mA
     - VSS tap (TopMetal2 centre, um)
     - mA
   * - 534.0, 22.0
     - 24.35
     - 551.0, 7.0
     - 22.60
   * - 1170.0, 22.0
     - 26.91
     - 1187.0, 7.0
     - 23.84
   * - 1950.0, 22.0, beside the neck
     - 34.24
     - 1967.0, 7.0, beside the neck
     - 31.39
   * - 6.0, 758.0
     - 22.96
     - 6.0, 728.0
     - 27.45
   * - 6.0, 1718.0
     - 53.89
     - 6.0, 1748.0
     - 57.06
   * - all five
     - 162.35
     - all five
     - 162.34

The largest, 57.06 mA at the north-west VSS tap, is under the 100 mA for which the straps are sized
(R10).

Clock tree
==========

``smp_clk`` has one tree across both levels. Its limits:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Source
   * - insertion delay, sample-clock pin to any sink of either level
     - 5.1 ns
     - requirements
   * - skew over every sink of both levels, with sign-off derates and common-path credit, at every corner
     - 0.8 ns
     - requirements
   * - top pin to each partition's clock pin, at the slow corner
     - 1.5 ns, the four within 0.1 ns
     - plan budget
   * - partition clock pin to its sinks, SRAM clock pins included, at the slow corner
     - 2.8 ns, spread 0.3 ns
     - plan budget
   * - the top's sinks against the partitions' mean latency, at the slow corner
     - within 0.15 ns
     - plan budget
   * - trunk from the pin to each partition's clock pin
     - twice the minimum width and spacing, at least 2x2 cuts on widened pads at every layer change (R9), 60% of the DC limit at 1.25 times
     - requirements, R9

The two budgets of 1.5 and 2.8 ns add up to 4.3 ns, under the 5.1 ns limit.

Partition tree
--------------

The partition's clock stage builds one tree from its ``smp_clk`` pin to all 5,945 sinks (flops
and the three SRAM clock pins), with at most 8 loads a driver (the kit's fan-out limit), a skew
target of 0.15 ns, a sink slew of at most 0.2 ns and buffers from ``sg13g2_buf_2`` to
``sg13g2_buf_16``. The constraints are then read again with propagated clocks, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired, with 0.1 ns of hold
margin for the SRAM inputs. ECO 1 and the spares keep this tree, and the spared partition's final
report (the spared levels' build, ``build/olc_partition_spares/reports/final.txt``) gives, pin to
sink, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Spread (ns)
     - SRAM clock pins (ns)
   * - slow
     - 1.139 to 1.307
     - 0.168
     - 1.139 to 1.168
   * - typ
     - 0.710 to 0.818
     - 0.107
     - 0.710 to 0.725
   * - fast
     - 0.473 to 0.542
     - 0.070
     - 0.473 to 0.479

The partition's Liberty views carry this tree as their clock-tree path, which the top's balance
step reads.

Top tree
--------

The top's clock stage builds the trunk by hand and the trees below it with the clock tree
builder:

1. Trunk. Three ``sg13g2_buf_16`` stand in the vertical channel, the first at its foot beside the
   ``smp_clk`` pin and the others one and two thirds of the way to the grid centre, each on a
   boundary of two rows. Each drives one stage of the trunk north.
2. Stubs. One ``sg13g2_buf_16`` at the grid centre drives the four partition clock pins, which lie
   symmetric about it at the copies' interface corners, so the four stubs are matched by
   construction.
3. Branch. From the trunk's end three ``sg13g2_buf_16`` run east along the horizontal channel,
   16 um east of the centre (clear of the stub buffer's input pad), halfway to the notch line and
   16 um inside the arm. The last one feeds the top's own tree.
4. Wide rule. Every net from the pin through the trunk to the stubs, and along the branch up to
   its last buffer, gets a non-default rule of twice the minimum width and twice the minimum
   spacing.
5. Drawn trunk. From the clock pin to the four partition pins the stage draws the wiring itself,
   because the router, given the rule alone, lands the wide wire on a buffer pin at its default
   width through single cuts, and one cut passes far less than a stage's current (R9). Every layer
   change is a 2x2 cut array on pads as wide as the array, built from the kit's via rule, and every
   wire keeps the rule's width. Each buffer pin leaves sideways on Metal1 to a pad just beyond the
   cell, through the gap between the cell's supply fingers, and the clock pin is moved under the
   first buffer's input pad. Between buffers the trunk runs on Metal3 to a column clear of the
   grid's via stacks, on Metal2 north to the row under the loads, on Metal3 across it and on Metal2
   up to each input's pad. The stubs run on Metal3 along the horizontal channel to a column near
   each partition pin, clear of the channel's via stacks, and on Metal2 to the pin. The partitions'
   clock pins are 0.4 um wide, twice the minimum, so the trunk keeps the rule's width onto each
   pin. The stage stops if a drawn piece comes within
   0.25 um of the grid or of another trunk net, and keeps placement off the drawn Metal1 and Metal2
   beside the trunk's cells. The drawn wires are fixed, so that neither the router nor the ECO's
   routes redo them. The branch is left to the router with the wide rule.
6. Top's trees. The clock tree builder builds the tree below the branch end and the ``apb_pclk``
   tree, with at most 8 loads a driver, a skew target of 0.15 ns and ``sg13g2_buf_4`` to
   ``sg13g2_buf_16``.
7. Balance on placement. The stage compares the partitions' mean register latency (the arrival at
   each partition pin plus the partition's own tree, from the clock-tree path of its slow Liberty
   view at that pin's slew, with the 1.05 late derate that the views leave out) with the mean
   arrival at the top's registers. While the top is early by 0.075 ns or more, it inserts a delay
   cell ahead of the branch end, up to 8 cells. Each new cell starts as ``sg13g2_dlygate4sd3_1``
   and is swapped for a faster one (``dlygate4sd2_1``, ``dlygate4sd1_1``, ``buf_4``) while it
   overshoots. The partitions' side is the drawn trunk, which takes no cell, so a top that comes
   out late is only reported.
8. The trunk, stub, branch and delay cells and their nets are marked as clock and kept from
   timing repair.
9. Balance on the routed top. The ECO stage repeats the balance on extracted wires, since the
   placement estimates are off by up to 0.1 ns. When the middle of the top's sinks lies more than
   half a step (0.0375 ns) before the partitions' mean, it tries smaller sizes (``sg13g2_buf_8``,
   ``sg13g2_buf_4``) of the branch end and of the branch buffer that feeds it, and one cell ahead
   of the branch end (``sg13g2_buf_4``, ``buf_2``, ``buf_1``). It keeps only the change that
   leaves the smallest distance from the partitions' mean to the farthest top sink, and then
   repairs setup and hold with incremental routes.

The top flow's clock-tree report in release-2 (slow corner, placement estimates) gives 0.621 ns
from the pin to each of the four partition pins and a partitions' mean latency of 1.882 ns against
2.052 ns for the top's 3,255 sinks, so no delay cell went in. The stage drew 25 via arrays of 2x2
cuts. On the routed top the ECO stage measured the farthest top sink 0.156 ns from the partitions'
mean and changed no clock cell (top flow ECO report).

The project's clock-tree check times the flat tree, the top's final netlist with every copy's own
netlist and parasitics, over all 27,050 sinks, the 32 SRAM clock pins among them (make
spares-checks (2026-12-25), on the spared layouts; its second run of the check, whose parasitics
lines pass, gives the same figures as the first):

.. list-table::
   :header-rows: 1

   * - Item
     - slow
     - typ
     - fast
     - Limit
   * - insertion delay (ns)
     - 1.997
     - 1.249
     - 0.830
     - 5.1
   * - skew with common-path credit (ns)
     - 0.396
     - 0.251
     - 0.163
     - 0.8
   * - pin to each partition's first clock cell (ns)
     - 0.578, the four within 0.000
     - --
     - --
     - 1.5, within 0.1
   * - partition pin to its latest sink (ns)
     - 1.364
     - --
     - --
     - 2.8
   * - spread inside each partition (ns)
     - 0.187
     - --
     - --
     - 0.3
   * - top's sinks from the partitions' mean of 1.856 ns (ns)
     - 0.141
     - --
     - --
     - 0.15

The check judges the plan's budgets at the slow corner only, and every item passes. The EM check
finds every trunk piece at twice the minimum width or more; its worst via is a 2x2 array on the
stub net at 40.3% of the DC limit (23.3 uA, target 60%), and its worst wire 7.3% (make
spares-checks (2026-12-25)).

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

Spare cells
===========

Release 1.1's layouts carry no spare cells, so any later change needs new base layers. Release
1.2 puts groups of spare cells into release 1.1's routed layouts of both levels, as a base-layer
change that moves no released cell, so that the next change can be made in the metal layers
alone. Its likely first use is item E1 of the design review (no register tells software that a
sample reset happened alone), which needs a register in the sample domain, a gate or two and a
path into the top's register read data. This section was written before the first run of the
spare stages; the figures that it quotes from the layouts come from queries of release 1.1's
final databases (build of ``507acfa``, the same layouts as release-2), not from a run that
changed them.

Mix
---

The mix follows the logic that ECO 1 needed. Its copied cones held 230 cells in the partition
and 163 in the top (``build/*_eco1/cones.tcl``, counted by cell):

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition cones
     - Top cones
   * - XOR2, XNOR2
     - 91
     - 10
   * - NAND2, NOR2 (with the ``b`` forms)
     - 83
     - 56
   * - Inverters
     - 13
     - 30
   * - AOI, OAI (``a21oi``, ``a22oi``, ``o21ai``, ``a221oi``)
     - 14
     - 23
   * - NAND3, NOR3, NOR4, NAND4 and their ``b`` forms
     - 18
     - 13
   * - AND2, AND3, AND4, OR2
     - 11
     - 18
   * - Buffers
     - 0
     - 13

One group holds the whole mix, 18 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Why
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's register (5,884 of the partition's 5,942), scan flop with asynchronous reset
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - inverters of two drive strengths
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1, 1
     - buffers of two drive strengths; the stronger one drives a long new wire
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nor2b_1``
     - 2, 2, 1
     - the commonest gates of both cones; AND and OR from a NAND or NOR and an inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1, 1, 1
     - AOI and OAI; ``a22oi`` is the commonest of them at both levels (3,301 and 3,175 cells)
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
     - counters and compares, most of the partition's cones
   * - ``sg13g2_mux2_1``
     - 1
     - a select in a data path, such as a new read-data source

A spare register is a scan flop. Its scan data and scan enable are tied low like its other
inputs, so it stays out of the chains, whose order stays release 1.1's. A metal-only change that
uses one cuts those two ties and connects scan data to a chain's neighbouring register and scan
enable to a ``scan_en`` leaf net, and writes the chain's new order into ``scan_chains.txt``; a
change that leaves it out of the chains lists it as an untested register.

Count
-----

About 1 to 2% of each level's placed cells (every cell but fill, on release 1.1's final
layouts), in whole groups of 24 cells (the 18 of the mix and 6 ties):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Groups
     - Spare and tie cells
     - Share
   * - Partition (one master for the four copies)
     - 31,764
     - 18
     - 432
     - 1.36%
   * - Top
     - 24,091
     - 15
     - 360
     - 1.49%

Places
------

Groups lie on a regular grid over each level's die, from the settings (``spare(pitch)``,
``spare(origin)``), found by query by the pattern stage (``flow/spares/pattern.tcl``). A grid
point is kept where it is at least 10 um (``spare(clearance)``) from every keep-out and has free
sites (fill) for two groups within 30 um. Keep-outs are the placement blockages (the SRAMs' halos,
the partitions' keep-outs and the trunk channel with its buffer stops at the top), the macros,
the clock trunk's ``sg13g2_buf_16`` cells and the band along the core's edge. Neither grid has
placement blockages under its supply straps (none were found by the same query); the tie wires
route round the strap vias. A grid cell with more registers than 1.25 (partition) or 1.2 (top)
times the mean of the cells that hold any gets a second group at the free site nearest those
registers' centre. Last, while some register lies farther than the pattern's reach bound from
every group, a group goes to the free site nearest the farthest one.

The pitch comes from timing. A metal-only change that takes a spare gate reroutes a register's
fan-in through the spare: the old driver drives a wire of length L to the group, and the spare
gate drives a wire of length L back. ``flow/spares/reach.py`` adds the drivers' extra delay for
the wire's load (from the slow corner's Liberty tables at 0.33 ns input slew; a
``sg13g2_sdfrbpq_1`` output as the old driver, the weakest that the design uses, and a
``sg13g2_nand2_1`` spare), the wires' distributed delay, the spare gate's delay, at the slow
corner's capacitance scale (1.12) and the late derate (1.05). The wire values are the kit's, per
um: Metal2 2.54 ohm and 0.169 fF, Metal3 1.54 ohm and 0.183 fF, Metal4 0.63 ohm and 0.166 fF,
Metal5 0.68 ohm and 0.086 fF. The added delay for 1 mm out and 1 mm back is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Added delay, 1 mm each way
   * - Metal2
     - 2.98 ns
   * - Metal3
     - 2.98 ns
   * - Metal4
     - 2.56 ns
   * - Metal5
     - 1.45 ns

Most of it is the one-drive cells charging the wire, so the delay grows faster than the length
only a little. The slack that such a change may spend is that of a path of typical depth. The
slacks of every register's data pin at the slow corner, with on-chip variation and setup
uncertainty, on release 1.1's final layouts (``flow/spares/path_slack.tcl``): the partition's
5,941 endpoints have a median of 4.18 ns and a tenth percentile of 1.82 ns, the top's 3,429 a
median of 3.84 ns and a tenth percentile of 1.54 ns. We take the tenth percentile, a path deeper
than the typical one. On the slowest layer (Metal3) the reach, one way, is then 600 um in the
partition and 500 um at the top (1,340 um at the partition's median), with transitions of 1.15
and 0.97 ns against the library's 2.51 ns.

For a grid of pitch px by py the farthest point of a cell lies (px + py) / 2 from its centre, so
timing allows a pitch of up to 600 um (partition) and 500 um (top). The count asks for more
groups than that: the partition takes 250 by 240 um (245 um to a cell's farthest point) and the
top 350 by 300 um (325 um). The reach bound, which the pattern's last rule and the reach check
keep, is 300 um in the partition and 400 um at the top, both inside the timing reach.

The pattern stage's query of release 1.1's layouts gives these groups:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Dense
     - Cover
     - Farthest register from a group
   * - Partition
     - 15 (one grid point beside the coefficient SRAM lacks free sites)
     - 0 (the registers are spread evenly: 353 a cell on average, none above 1.25 times)
     - 3 (beside the SRAMs' right-hand ends, and above the coefficient SRAM)
     - 266 um
   * - Top
     - 8 (the right-hand column beside the SRAMs)
     - 2 (the register file and APB slave's column, 438 and 368 registers against a mean of 296)
     - 5 (two in the horizontal channel between the partitions, two between the dump SRAMs, one at the column's left edge beside the register file)
     - 356 um

At the top, the register file's registers (centre at 2,195, 960 um) have a group 118 um away and
the APB slave's (2,194, 1,243 um) one 159 um away, both well inside the reach.

Ties
----

Every spare input is tied low through the kit's ``sg13g2_tielo``. The cells' Liberty fanout limit
is 8, and a group has 42 inputs (five on each register: data, scan data, scan enable, clock and
reset), so a group has six tie cells rather than one pair. The tie nets are routed on Metal1 and
Metal2 alone (``set_net_routing``), so that a metal change cuts and reconnects them low in the
stack; the insertion stage reads each tie net's wires and vias back and fails on any other layer.
Spare outputs stay open.

A spare register's reset is tied active, so it holds 0 from time zero, a defined state in gate
simulation from any start. Its clock is tied low, so it is no clock-tree sink and draws no clock
power. Its data, scan data and scan enable are tied low too. No spare input floats, so no gate
leaks through a half-on stack, and every tie goes through a tie cell, not straight to a rail.

Bounds for the frozen check
---------------------------

Written before the runs, as the goals of ``signoff/*_spares.toml``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - ``cells_added`` (spares and ties, exactly)
     - 432
     - 360
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``, at most: the tie nets and twice as many neighbours that the router moves
     - 324 (108 tie nets)
     - 270 (90 tie nets)

The change
----------

A scripted stage on release 1.1's routed databases (``flow/spares/insert.tcl``), the partition
first and then the top on the spared partition's GDS and views. Spares take fill sites nearest
their group's place, clear of the keep-outs; the fill under them is removed and put back around
them; no released cell is moved, resized or removed; only the tie nets are routed. The function
does not change: each spared netlist is proved equal to ECO 1's patched RTL. The partition's LEF
abstract blocks whole routing layers and so should repeat byte for byte; its Liberty views may
move in the last digits where the router moved a neighbouring wire.

ECO 2: a sample reset record in metal alone
===========================================

Revision 3 closes item E1 of the design review: after a sample reset alone no register told
software that one happened. Bit 2 of ``CTRL`` now records every sample reset until software
acknowledges it after a read of ``CTRL`` (Fantail-OLC interface, section Sample reset record), and
``ID[7:0]`` reads 3. The change is made on release 1.2's routed top, on its spare cells, in the
metal layers alone; the partition does not change, and release 1.3's partition is release 1.2's
spared partition. The RTL change is ``eco/eco2/rtl.patch`` on ECO 1's patched copy, the bench's
``eco/eco2/bench.patch``; release 1.0's and 1.1's sources and ECO 1's patches stay as they are.

This section was written from the synthesized RTL, the routed netlist and the layout of release
1.2. A first mapping was worked out before the change stage first ran and committed with this
section (``9fb87d4``), about twenty minutes after the stage's first build runs rather than before
them. Build runs of the stage (none recorded) then changed it twice: the
registers' clock and one scan link (Scan and clock, below; the ECO 2 record, How the change came
to this). The mapping below is the final one, and the bounds for the frozen check were set with it
before the recorded sign-off runs.

Logic that the change needs
---------------------------

Synthesis of revision 3's top (stage ``01_synth`` of level ``fantail_olc_eco2``) gives two new
registers, ``u_register_file.reset_acknowledged`` and ``u_register_file.ctrl_read``, and new next
values for read-data bits 0 (the version) and 2. Their cones down to registers hold 112, 18, 69 and
71 cells, nearly all of it the register file's decode of state, address and refusals, which the
released top already has. What the change needs beyond nets that the routed top already carries:

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Function
   * - rdata0
     - ``nand2_1``
     - read-data bit 0's next value ORed with "EXECUTE and ID" (version 3)
   * - ctrl_n
     - ``nand2_1``
     - not (EXECUTE and top register ``CTRL``)
   * - rdata2
     - ``o21ai_1``
     - read-data bit 2's next value ORed with "EXECUTE and ``CTRL`` and not acknowledged"
   * - read_ctrl, read_hold_n, read_next
     - ``nor2_1``, ``nor2_1``, ``inv_1``
     - *CTRL read*'s next value: itself, or a read of ``CTRL`` carried out
   * - ack_n, ack, ack_hold_n, ack_next
     - ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``inv_1``
     - *acknowledged*'s next value: itself, or a carried-out ``CTRL`` write with bit 2 while
       *CTRL read* is 1
   * - acknowledged, ctrl_read
     - ``sdfrbpq_1``
     - the two registers, reset by the sample domain's reset

By kind: ``nand2_1`` 3, ``nor2_1`` 3, ``inv_1`` 2, ``o21ai_1`` 1, ``a21oi_1`` 1, ``sdfrbpq_1`` 2:
12 cells. One group holds two ``nand2_1`` and two ``nor2_1``, so the change takes two groups at
least. The top's groups ``spare_g04`` and ``spare_g08`` lie side by side about 60 um east of the
register file's read-data registers (the pattern put a grid group and a dense group at almost the
same place): their 36 spares cover the change with room to spare. The mix and count suffice. One
register and the two gates before it go to ``spare_g05``, 330 um east, for its clock (Scan and
clock, below).

The existing nets come from the routed netlist by their function: a random simulation of the whole
top netlist (4,096 patterns, address and state bits weighted towards the top registers) gave every
net's signature, and the nets whose signature equals a wanted function or its complement are the
candidates. Among them the change takes one with a free load below the library's fanout limit of 8
and wiring on Metal1 to Metal4 only, near the groups. The equivalence proofs of the changed netlist
decide whether the choice is right.

.. list-table::
   :header-rows: 1

   * - Function
     - Net (fanout before)
   * - state is EXECUTE
     - ``net5703`` (5)
   * - not (EXECUTE and top register ``ID``)
     - ``_01732_`` (2)
   * - top register ``CTRL`` (address decode)
     - ``eco1_net_70`` (2)
   * - not (read-data bit 0's next value), not (bit 2's)
     - ``eco1_net_37`` (1), ``_01811_`` (1)
   * - not (top write carried out, the address aside)
     - ``_02685_`` (5)
   * - ``access_write``, ``access_wdata[2]``
     - ``u_apb_slave.access_write`` (6), ``net5465`` (4)
   * - the sample domain's reset, scan enable: leaves near each register
     - ``net5899`` (4) and ``net2993`` (6); ``net983`` (4) and ``net842`` (4)
   * - ``smp_clk`` leaves
     - ``clknet_leaf_131_smp_clk_branch_2`` (7), ``clknet_leaf_329_smp_clk_branch_2`` (7)

No net that carries the address bits 3 and 4 is wired on Metal1 to Metal3 alone, so the change
cannot stay below Metal4.

The settings (``flow/fantail_olc_eco2/settings.tcl``) list the gates with their pins and nets; the
change stage finds each gate's spare by query, the free spare of its kind in ``spare_g04`` and
``spare_g08`` (``spare_g05`` for *CTRL read* and its two gates) nearest the cells on its nets. It
chose (``build/fantail_olc_eco2/eco2_spares.tsv``): rdata0 ``spare_g04_nand2_1_0``, ctrl_n
``spare_g08_nand2_1_1``, rdata2 ``spare_g08_o21ai_1_0``, read_ctrl ``spare_g08_nor2_1_0``,
read_hold_n ``spare_g05_nor2_1_0``, read_next ``spare_g05_inv_1_0``, ack_n
``spare_g04_nand2_1_1``, ack ``spare_g04_nor2_1_0``, ack_hold_n ``spare_g08_a21oi_1_0``, ack_next
``spare_g08_inv_1_1``, acknowledged ``spare_g04_sdfrbpq_1_1``, ctrl_read ``spare_g05_sdfrbpq_1_0``. The old drivers of the
two read-data registers' data pins (``eco1_cell_36``, ``_18523_``) lose their only load and stay in
place with open outputs, as spares do.

Scan and clock
--------------

The two registers are full-scan registers like every other. Each joins chain 17 in metal after a
register on its own clock leaf, before that register's scan successor: *acknowledged* after
``u_time_base.sample_count[7]`` (57 um away) and before ``u_time_base.sample_count[8]``, *CTRL
read* after ``u_bank_bist.u_march.state[0]`` and before ``u_bank_bist.u_march.expect_issue``. Their
scan data and scan enable move from the tie nets to the chain and to a scan-enable leaf. Both links
run register to register; the links of the same leaf between the bias estimator's registers pass
through hold buffers wired on Metal5, which the change must not touch. Chain 17 grows from 1,083
to 1,085 registers; the stage writes the chain list, which the scan flush reads.

Every ``smp_clk`` leaf drives 8 loads, the library's limit, but for a few with 7. Each register
hangs on one of those directly, as every other register does:
``clknet_leaf_131_smp_clk_branch_2``, the only one within 220 um of ``spare_g04``, for
*acknowledged*, and ``clknet_leaf_329_smp_clk_branch_2``, 80 um from ``spare_g05``, for *CTRL
read*; each leaf then drives 8. A first mapping put both registers behind a spare ``buf_4`` on leaf
131: the clock-tree check (``make eco2-checks``, 19:07 UTC) measured them 0.281 ns after the
partitions' mean clock arrival at the slow corner, against the plan's budget of 0.15 ns for the top's
sinks, so the buffer went. With each register on a leaf, the clock tree's insertion delay and skew
stay release 1.2's at every corner (1.997 ns and 0.396 ns at the slow corner): leaf 131's sinks
arrive at 1.964 ns and leaf 329's at 1.934 ns, both before the latest sink.

Masks
-----

The change may touch Metal1 to Metal4 and Via1 to Via3: the tie nets that it cuts are on Metal1
and Metal2, and the touched nets are routed on Metal1 to Metal4 (``eco2(route_layers)``). It holds
every base layer (cells and places, fill too) and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2, which the frozen check keeps (``base_layers`` and ``layers`` in
``signoff/fantail_olc_eco2.toml``): seven metal and via masks change, six stay. Every existing net
that the change touches is wired on Metal4 or below in release 1.2, and the stage stops if one is
not, since routing it again would change a held mask.

Timing of the new paths
-----------------------

From the routed wires (stage ``paths_func`` and ``paths_shift``,
``build/fantail_olc_eco2/reports/eco2_paths_*.tsv``, of the layout of commit ``c70db4e``), setup at
the slow corner and hold at the fast corner with on-chip variation and uncertainty, nothing resized,
added or moved:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slack, func, slow (ns)
     - Hold slack, fast (ns)
   * - read-data bit 2 (``CTRL`` decode, 295 um out to ``spare_g08_nand2_1_1``, 257 um back)
     - 1.372 (release 1.2: 2.601)
     - 0.379
   * - read-data bit 0 (version)
     - 1.753 (release 1.2: 1.895)
     - 0.396
   * - *acknowledged*, data / scan data
     - 2.086 / 6.940
     - 0.291 / 0.208
   * - *CTRL read*, data / scan data
     - 2.258 / 6.940
     - 0.333 / 0.207
   * - ``sample_count[8]``, ``expect_issue`` scan data (from the new registers)
     - over 6.6
     - 0.187, 0.266

The spare plan's reach model (``flow/spares/reach.py``) says that a loss of 1.213 ns, about read-data
bit 2's (1.229 ns), is what a detour of 270 um each way on Metal3 costs through an ``and2_1`` driver
and an ``o21ai_1`` spare; the routed detour is 295 um out and 257 um back. For bit 0, whose spare
sits beside the register, the model gives 0.164 ns for the gate alone and the layout lost 0.142 ns.
The model held within about 5% of the length here.

Bounds for the frozen check
---------------------------

Written before the recorded runs, as the goals of ``signoff/fantail_olc_eco2.toml``:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0; ``nets_rerouted`` at
most 60, the 40 nets that the mapping touches (30 signal nets, among them two that lose their only
load and go, and 10 tie nets) and a margin of 20 for neighbours that the router moves and that keep
its wiring. The clock-tree comparison excepts the two registers, the only change to the tree. The
bound was first 55 for the mapping with a clock buffer (35 nets touched); it was set anew with the
mapping, before the recorded runs.

Power recovery: release 1.4
===========================

Release 1.3 draws 155.86 mW on the bench's workload at the typical corner (the top's power run,
which counts each partition copy at the partition's own 32.14 mW). Release 1.4 brings the bank to
at most 132.5 mW on the same workload, corner and period, 15% less, with the same function,
register interface, outline, pins and supply taps. Nothing is bought by removing function. The RTL
change is ``lp/rtl.patch``, applied by make after ECO 1's and ECO 2's patches on a copy
(``build/lp/src``); the sources and patches of releases 1.0 to 1.3 stay as they are, and ``ID``
keeps reading revision 3's value. This section was written and committed from release 1.3's power
runs, the patch and its synthesis, before the first layout run of the new levels.

Where the power goes
--------------------

Read from the per-instance power tables of release 1.3's sign-off power runs (the spared partition's
record run and the ECO 2 top's, with the workload's activity from their gate-level runs). The own
breakdown of the Power recovery record repeats these figures by group and unit.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition (mW)
     - Top's own cells (mW)
   * - Registers (5,978 in the partition, 3,383 at the top)
     - 20.81
     - 16.89
   * - Clock tree buffers (1,047 and 510)
     - 7.39
     - 6.39
   * - Other logic
     - 3.45
     - 3.32
   * - SRAM macros
     - 0.39
     - 0.72
   * - Clock gates (54 in the partition, none at the top)
     - 0.10
     - 0.00
   * - Total
     - 32.14
     - 27.30

The registers dominate, and most of their power is the clock pin. A register that is clocked every
cycle while its data stand still draws about 5 uW (the correlator's high parts, 960 of them, draw
5.17 mW and change less than once in 10,000 cycles). The same register behind a shut clock gate
draws about 0.2 uW, and an idle gate 1.9 uW. A leaf buffer of the tree draws about 6.8 uW for its
eight sinks. Registers that are clocked every cycle but load seldom (data toggling less than once in
100 cycles, but for the skid buffer, whose pairs are written about once in 31 cycles at the
workload's 2,000-cycle epoch):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Power (mW)
     - Loads
   * - Correlator high parts, 16 words of 10 bits a channel
     - 960
     - 5.17
     - on a carry or borrow out of the low part, and at a dump release
   * - Carrier NCO frequency and code NCO rate
     - 336
     - 1.58
     - at a start and at a coefficient update, once an epoch at most
   * - Code NCO chip history
     - 138
     - 0.68
     - when the code phase steps
   * - Missed-epoch counters
     - 96
     - 0.53
     - at a missed coefficient entry
   * - Other partition registers (SRAM output registers, request and response words, coefficient fetch)
     - about 380
     - 1.8
     - at an access
   * - Top: dump queue skid buffer
     - 384
     - 1.84
     - when a pair is read from the queue
   * - Top: register file's CFG shadow
     - 192
     - 1.00
     - at a CFG write
   * - Top: bias estimator (captured, valid, CORDIC tags and x/y stages)
     - about 1,000
     - 3.6
     - when a dump pair passes

The correlator's low parts (1,152 registers, 6.14 mW) and the NCO phases change every cycle and
must stay on the clock. The SRAMs are idle when not accessed and draw little, so their enables and
inputs are left as they are.

Changes
-------

Each change gates the clock of a register group with the kit's gate (``olc_clock_gate``, with
``scan_en`` as test enable), so that the group loads only when its value would change. Each keeps
its unit's function cycle for cycle at the unit's ports.

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Expected saving (mW)
   * - Correlator high parts behind one gate a channel, open when a high part moves or is cleared
     - 6 a partition
     - 4.9 a partition
   * - NCO frequency and rate behind a gate each, open at a start or a rate load
     - 12 a partition
     - 1.5 a partition
   * - Code NCO chip history behind a gate, open when the code phase steps or at a start
     - 6 a partition
     - 0.5 a partition
   * - Missed-epoch counter behind a gate, open at a miss
     - 6 a partition
     - 0.5 a partition
   * - Leaf buffers behind the new gates, idle with them (about 190 of 868 leaves)
     - none
     - 1.3 a partition
   * - Top: each pair of the skid buffer behind a gate, open when the pair is written
     - 3
     - 1.7
   * - Top: CFG shadow behind a gate, open at a CFG write
     - 1
     - 0.95
   * - Top: leaf buffers behind those gates
     - none
     - 0.5

A high part moves by one at most in a cycle, since a term is at most 6 in magnitude and the low part
holds 12 bits, and a move by one always flips its bit 0. So the high part changes exactly when bit 12
of its new sum differs from its bit 0, and the gate's enable is the OR of those 16 comparisons and
the clear (a dump release or a restart). No carry chain is added.

Expected figures: partition 32.14 - 8.7 = about 23.4 mW, top's own cells 27.30 - 3.2 = about 24.1
mW, bank 4 x 23.4 + 24.1 = about 118 mW, 14.5 mW under the target. Without the leaf buffers'
share, which depends on how the tree builder groups the gated sinks, the bank comes to about 124 mW.

Targets, as goals of the sign-off configurations: the low-power top's ``power_mw`` at most 132.5,
with each partition copy counted at the low-power partition's own figure rounded up to 0.01 mW; the
low-power partition's ``power_mw`` at most 26.0 mW, which leaves the top's own cells their release
1.3 figure (4 x 26.0 + 27.3 = 131.3).

Costs. Synthesis of the patched partition gave 27,069 cells (release 1.3's synthesis: 26,968) and
503,564 um2 (501,810), 30 more gates and no more registers; the top gets 4 gates. With the review's
fix P1 (the counter and the rates keep their hold) it gives 27,170 cells and 504,829 um2. Timing: the new
enables are short (a 13-bit sum and a 16-input OR for the high parts, a 24-bit sum's carry for the
chips) against 8 ns, less the gate's setup and the earlier clock at the gate. Test: every gate is
open while ``scan_en`` is high, so the chains shift as before, and in capture the gates follow the
function. The clock tree gets 30 more gated branches in each partition and 4 at the top; skew (0.8 ns) and insertion (5.1 ns)
have release 1.3's margins of 0.40 and 3.1 ns. At the shortest epoch of 2,000 cycles the gates
open at most once more an epoch for the clear and the rate load, and the skid buffer's gates are
open while the queue drains, so the saving stays within a few percent of the workload's, which
runs at that epoch.

Not changed, with the reason:

- SRAM enables and inputs: the macros draw 0.39 mW a partition and 0.72 mW at the top.
- Operand isolation of the CORDIC stages, whose angle registers toggle on idle data (1.37 mW), and
  gates on the bias estimator's stages: kept for a second attempt, since they change what the
  stage registers hold between pairs, which needs a proof under the valid bits.
- The other partition registers that load at an access (about 1.8 mW in all): each group is small
  (8 to 64 bits), so a gate and its tree branch save little.
- Cell sizes on paths with slack, and the clock tree's buffer sizes: left to the flow as at release
  1.3, since the gates remove the clock where it is idle.
- The supply grid, the taps and the trunks at twice minimum width stay as at release 1.3; a lower
  current only adds margin to IR and EM.

Levels and checks
-----------------

The low-power levels are ``olc_partition_lp`` and ``fantail_olc_lp``. Each runs its release's flow
from synthesis through scan, clock tree, routing, fill and GDS, at release 1.3's constraints, with
the partition held at release 1.3's outline, and then inserts release 1.2's spare groups (mix,
count and pitch as planned there) with the spare stage on the routed database. Each configuration
holds a frozen check against release 1.3's layout of its level (the spared partition, the ECO 2 top)
that keeps ports, pins, pin order and outline.

The lp netlists are proved equal to the lp RTL. Each changed unit is proved equal, cycle for cycle
at its ports and from equal states, to revision 3's unit, with ``scan_en`` held low. The locked
bench runs on the lp RTL and in gate simulation. Each gated register but the skid buffer keeps
revision 3's next value, hold included, so that a gate forced open only costs power, which the bench
does not see; an own check counts each gate's open cycles over the workload and fails when a gate
is open more often than its function allows. The skid buffer's gate is its only hold, so a gate
forced open there breaks the stream, which the bench sees.

As built
--------

The layout runs of the low-power levels changed the plan in the points below. Figures name their
runs; the record of the work (runs/lp.rst) gives the steps.

The top's clock gates were taken out of the patch. The top's clock tree is built below the drawn
trunk from the nets that it is given, and a net behind a clock gate gets a tree only if it is
given too. Given, the gated registers of the skid buffer and the CFG shadow came out 1.1 ns after the
rest of the top's registers (top latency 3.28 ns against a mean of 2.14 ns, slow corner), since the
gates hung at leaf depth of the arm's tree. Feeding the gates from near the arm's root is a change of
the top's tree structure, worth about 2.8 mW of the bank's 23.4 mW target, which the partitions'
gates meet alone. The top is revision 3's RTL, laid out anew.

The partition's gates met their figures. In the partition's record run (olc_partition_lp, whole
sign-off with --record, 2026-12-26 00:10 to 00:44 UTC) the workload draws 22.433 mW against release
1.3's 32.137 mW, 9.70 mW less, where the plan expected 8.7 mW; the bank draws 116.95 mW (the top's
record run, 00:45 to 01:24), 25.0% less than release 1.3 against the 15% asked. The release run
release-7 (make signoff of 8d7637f) rebuilt both layouts byte for byte and gave the same figures. By the power breakdown of both
layouts (make power-breakdown, 00:16 and 00:45 UTC): the high parts fell from 6.30 to 1.17 mW, the
NCOs from 5.30 to 3.39 mW, the channel registers from 0.85 to 0.36 mW, and the clock tree's
ungated part from 7.52 to 5.30 mW.

Layout, for a drop-in of release 1.3:

- Pins are copied shape for shape from release 1.3's layout of each level (``flow/lp/pins_from.tcl``),
  since the pin placer's choice depends on the netlist. The partition's outline is release 1.3's.
- The partition's global route keeps 0.5 of Metal2 and none of Metal4 in reserve (release 1.3: 0.6
  and 0.1). The request pins leave two to a 0.96 um step just east of the dump SRAMs, and release
  1.3's route already filled the column beside the east SRAM's end to its 17 tracks. The low-power
  netlist, with about 90 more hold buffers (many on the scan-data pins of gated registers),
  overflowed single gcell edges there and in the strap columns by one track, whatever the halos.
- Spare groups keep release 1.2's mix, pitch and rules. The low-power partition's placement left no
  run of free sites as wide as a scan flop near two grid points, so room of 40.32 x 15.12 um is held
  at each grid point, and at five points along the east band, by placement blockages and Metal2
  obstructions from the floorplan on, and given back as fill before the spare stage. The partition
  takes release 1.2's 18 groups (432 cells). Its start therefore holds 0.631 of the free core (cells
  0.622, room 0.009), against 0.62 at release 1.0, and the utilization check takes 0.63 for it.
- The top's groups spread up to 60 um round their place (release 1.2: 30), since one dense group had
  no run wide enough for a scan flop within 45 um, and the pattern places cover groups for a reach of
  350 um from group centres, so that every register stays within the plan's 400 um of a cell of each
  kind. The same rules give the low-power top 20 groups (480 cells), against 15 at release 1.2.
- A trunk buffer whose own pad column is clear of the grid took a Metal3 jog of no length, which the
  router read as an open; the trunk script leaves it out now (release layouts, which never take that
  case, come out byte for byte the same).

ECO 3: the APB slave reset by apb_presetn alone (release 1.5)
=============================================================

Revision 4 closes finding F1 of the design review (ECO 2 review): ``smp_rst_n`` reset the APB half
of ``olc_apb_slave`` asynchronously through ``apb_reset_n = apb_presetn && smp_rst_n``, so the
registers behind ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` could clear in the last
nanoseconds before the edge at which a transfer completes, and ``smp_ready`` fell asynchronously
into registers that sample it as data. In revision 4 the APB half is reset by ``apb_presetn``
alone, and the sample domain's reset reaches it only as data, through a two-flop synchronizer in
``apb_pclk`` (``u_apb_slave.u_smp_ready_sync``, module ``olc_ready_sync``) that only the APB reset
clears, so that the sample reset's assertion passes two ``apb_pclk`` registers like its release.
``ID[7:0]`` reads 4. The APB half's refusal register waits, like a transfer, for the two cycles
after its own reset, so that the slave answers nothing during and just after an APB reset, while
the new synchronizer still shows the sample domain in reset, and the request into the sample
domain is held low while the synchronizer shows the sample domain in reset, whatever the APB half's
state. The behaviour at the ports is in the
Fantail-OLC interface, revision 4 (sections Resets and Sample reset record).

The RTL change is ``eco/eco3/rtl.patch`` and the bench's ``eco/eco3/bench.patch``, applied by make
after ECO 1's, ECO 2's and the low-power patches on a copy (``build/eco3/src``, ``make
eco3-source``). The change is made on release 1.4's routed top (the low-power top's final database)
in the metal layers alone; the partition does not change, and release 1.5's partition is release
1.4's low-power partition. This section was written from the patch, its synthesis (stage
``01_synth`` of level ``fantail_olc_eco3``), release 1.4's routed netlist and database, and queries
on that database that change nothing (the change stage with ``ECO3_MAP_ONLY``, which stops before
the first edit), and committed (``58c0de7``) before the change stage's first layout run. Three things
changed it after that commit, each before the recorded sign-off runs (section As built, below): the
first layout run stopped on a net wired on a held layer; the review (doc/design_review.rst, ECO 3
review) found that the version change missed read-data bit 1 (G1) and that the refusal register
answered during and just after an APB reset (G2, a change of the RTL patch), and the new module went
into a file of its own (G5); and the four-state reset check on the changed netlist found that a
sample reset alone at power-up let the unreset APB half's unknown request into the sample domain
(G7, a change of the RTL patch); and the spare reach check found that taking a group's single
``mux2_1`` or ``nor2b_1`` left registers beyond its bound. The text below gives the final mapping.

Logic that the change needs
---------------------------

Synthesis of revision 4's top against revision 3's (stage ``01_synth`` of levels
``fantail_olc_eco3`` and ``fantail_olc_lp``) keeps the same 3,355 registers under the same names; the
two synchronizer flops of ``u_apb_slave.u_smp_ready_sync`` stay, as ``meta`` and ``held``, and lose
only their scan bypass mux. The rest of the difference in the cell counts is synthesis's own spread
between two runs of a changed netlist. By function, the change needs:

.. list-table::
   :header-rows: 1

   * - Change
     - Revision 3's top (release 1.4's netlist)
     - Revision 4's, in metal
   * - APB reset synchronizer's input
     - ``and2_2`` ``_17736_`` of ``apb_presetn`` and ``smp_rst_n`` feeds both flops' reset pins and
       the scan bypass mux
     - those three pins move to the ``apb_presetn`` net that feeds the AND (``net5237``); the AND
       keeps its inputs and its output is left open, like a spare's
   * - sample-ready synchronizer
     - two flops in ``apb_pclk`` (``clknet_leaf_0_apb_pclk``) reset by the sample domain's reset
       (``net5670``, ``net5654``), the first fed a constant 1 (``net199``), and a scan bypass mux
       that passes the sample reset in scan mode
     - the first flop's data pin moves to a leaf of the sample domain's reset tree (``net2910``,
       which the mux's scan input leaves), both reset pins to a leaf of the APB domain's reset tree
       with two free loads (``net1842``), and the mux's scan input to the second flop's output, so
       that the mux passes that flop in either mode. ``net5670``, which only loses the first flop's
       reset pin and is wired on Metal5, keeps its wiring less the branch to that pin.
   * - ``ID[7:0]`` from 3 to 4
     - read-data bits 0 to 2 load ``is_top ? top_rdata : 0`` in ``EXECUTE``; for address 0
       (``ID``) bits 0 and 1 are 1 and bit 2 is 0. The ID term (``access_address[15:2]`` all 0)
       enters bits 0 and 1 as the third input of one ``a21oi_1`` each, beside ``EPOCH_LEN``'s term
     - that input of each of the two gates moves to a spare group's tie-low net, so bits 0 and 1
       read 0 for ``ID``; bit 2's next value is ORed with (``EXECUTE`` and the ID term):
       ``nand2(not rdata2, nand2(EXECUTE, id))``, an ``inv_1`` and two ``nand2_1``
   * - refusal waits for ``settle[1]``
     - ``refuse`` loads ``apb_psel && !apb_pready && !smp_ready``
     - its next value ANDed with ``settle[1]``: a ``nand2_1`` and an ``inv_1``
   * - request low while the sample domain shows in reset
     - ``request``'s next value is 0 then only where the transfer state is known
     - its next value ANDed with ``smp_ready``: a ``nand2_1`` and an ``inv_1``

The change takes seven spares, of two kinds: ``nand2_1`` 4 and ``inv_1`` 3. Every group holds two of
each, and the query takes no group's last spare of a kind, so every group keeps its whole mix and
the spares left reach as far as release 1.4's. No register is added, so no spare register joins a clock leaf, the clock tree
keeps every sink of release 1.4, and no scan chain changes: the two synchronizer flops keep their
places in chain 19 (``apb_pclk``).

Every net is found by query on the routed database (``eco3(nets)`` in
``flow/fantail_olc_eco3/settings.tcl``): a net by its logic function over named registers
(``flow/eco3/query.py`` on release 1.4's final netlist: its cone, followed to register outputs,
reads those registers alone and its truth table equals the query's), the net on a named register's
pin, the input of a cell that comes from a port through buffers, and the leaf of a reset tree with
room under the fanout limit of 8 nearest a register, the tie-low net of the spare group nearest a
register with room under the tie fanout, and the one input on a given net of a cell in a register's
combinational fan-in cone. Spares are found as in ECO 2, the free spare of the kind nearest the mean
place of the cells on the gate's nets among all 20 groups, but for a group's last free spare of its
kind. On release 1.4's database the queries answer:

.. list-table::
   :header-rows: 1

   * - Query
     - Net (loads before)
   * - state is ``EXECUTE``, over ``u_register_file.state[2:0]``
     - ``_01342_`` (6); one other net answers, a buffered copy with 6 loads
   * - the ID term, ``access_address[15:2]`` all 0, over those 14 registers
     - ``_01400_`` (4)
   * - its input in the fan-in cone of read-data bit 0, of bit 1
     - ``_17947_`` pin B1, ``_17984_`` pin B1 (both ``a21oi_1``)
   * - the spare tie-low net nearest read-data bit 0 with room for 2 loads
     - ``spare_g06_tie_5_lo``
   * - read-data bit 2's next value (data pin)
     - ``_01464_`` (1)
   * - ``refuse``'s next value, ``settle[1]``
     - ``_16223_`` (1), ``u_apb_slave.settle[1]`` (3)
   * - ``request``'s next value, ``smp_ready`` (the bypass mux's output)
     - by pin of the request register and of the mux
   * - the sample domain's reset tree's leaf nearest the synchronizer's first flop with a free load
       and no wiring on a held layer
     - ``net2910``
   * - the APB reset tree's leaf nearest that flop with two free loads
     - ``net1842``
   * - ``apb_presetn`` at the AND
     - ``net5237`` (the port's ``buf_4``)

and the spares (``build/fantail_olc_eco3/eco3_spares.tsv``): for bit 2 ``spare_g13_nand2_1_0``
(``EXECUTE`` and ID, 21 um from its anchor), ``spare_g06_inv_1_0`` and ``spare_g06_nand2_1_0`` (49
and 20 um), all within 60 um of the read-data registers at (2340, 711); for the refusal
``spare_g15_nand2_1_0`` and ``spare_g15_inv_1_0`` (112 and 47 um), for the request
``spare_g10_nand2_1_0`` and ``spare_g10_inv_1_0`` (140 and 59 um). The change uses 7 of the top's 360
spare gates and registers (480 cells with the tie cells) and leaves 353; the spare reach check
judges the rest after the change.

Masks
-----

The change may touch Metal1 to Metal4 and Via1 to Via3: the spares' tie nets are on Metal1 and
Metal2, and the touched nets are routed on Metal1 to Metal4 (``eco3(route_layers)``). It holds the
base layers (cells, places, fill) and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2, as
ECO 2 did; the stage stops if a touched net had or gets wiring on a held layer. Seven metal and via
masks change, six stay.

Timing of the new paths
-----------------------

Release 1.4's routed top (paths of ``flow/eco3/paths.tcl`` on its database with ``ECO3_BEFORE``,
setup at the slow corner and hold at the fast one, extracted wires, functional mode): read-data
bit 0 has 3.148 ns of setup slack and 0.354 ns of hold, bit 2 2.982 and 0.367 ns; the APB
synchronizer's reset pins (recovery from ``smp_rst_n``, bounded to 8 ns) 6.913 ns; the
sample-ready flops' reset pins 4.832 and 4.526 ns. With the spares within 45 um, the ID change adds
two gates to bit 2's path and one to bit 0's and a few tens of micrometres of wire: expected losses
below 0.4 ns of setup, with hold unchanged or better. (Written before the first layout run; the
routed figures are in As built.) The sample domain's reset into the first
synchronizer flop is a crossing path bounded to 8 ns (``set_max_delay`` between the clocks) and
runs about 25 um from ``net5670``'s tree; the moved reset pins are recovery paths inside
``apb_pclk`` (20 ns). The stage ``paths_func`` and ``paths_shift`` report each of them on the
routed change and fail on a missing path or a negative slack.

The clock trees do not change: insertion delay and skew of both clocks stay release 1.4's (2.008
and 0.369 ns at the slow corner, release-7), which the clock-tree check measures again.

Bounds for the frozen check
---------------------------

Written before the change's first layout run, as the goals of ``signoff/fantail_olc_eco3.toml``:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0; ``nets_rerouted`` at
most 45: the mapping touches about 21 nets (4 new, 4 that the ID gates read, 8 of the reset and
synchronizer pins, ``_01189_`` which loses its loads and goes, and up to 4 tie nets of the spares),
with 20 for neighbours that the router moves and keep its wiring and 4 more for tie nets. The
frozen check keeps ports, pins, pin order, outline, placement, the base layers and the clock tree,
with no exception: no register joins or leaves a clock leaf. The top's ``power_mw`` stays at most
132.5, as in release 1.4.

Checks of the change
--------------------

- ``make eco3-case``: the bench's revision 4 reset tests fail on revision 3's RTL where the
  interface changed and pass on revision 4's.
- ``make eco3-window``: a timed gate-level simulation of the routed top, with delays from its own
  extraction at the slow and the fast corner, sweeps the sample reset's assertion across one
  ``apb_pclk`` period before the completing edge of a read and of a write in steps of at most
  50 ps. It is expected to show the window on release 1.4's top and no failing step on ECO 3's.
- A reset-crossing check on the final netlist: each register's asynchronous reset comes from its
  own clock's reset synchronizer, one domain's reset enters the other only through a synchronizer in
  the receiving clock, and the synchronizers are the named exceptions. It is expected to fail on
  release 1.4's top and pass on ECO 3's.
- The changed netlist proved equal to revision 4's RTL with the equivalence checker and with the
  sign-off's equivalence and RTL checks; the patched bench in gate simulation on it; coverage and
  mutants at the release bars on revision 4's RTL.
- Both release 1.5 levels (the low-power partition and the ECO 3 top) signed off with the release
  bars, and the own checks on the release 1.5 layouts.

As built
--------

One run of the change stage started before that commit (04:50 UTC) and stopped on a script error
while resolving its nets, before its first edit. The first layout run (04:56 UTC, commit
``58c0de7``'s mapping) routed the change and then stopped before writing a database: the sample domain's reset leaf at the first synchronizer flop, ``net5670``, is
wired on Metal5, and a net whose pins change is routed again, which would change a held mask. The
first flop's data pin now takes another leaf (the ``tree_leaf`` query skips nets wired on a held
layer: ``net2910``), and a net that only loses pins and is wired on a held layer keeps its wiring
less the branch that reached the lost pin, found by ``flow/eco3/trim.py`` on the base's DEF and
written back into the database before the route (``net5670``: a Via1, a Metal2 patch, a Via2, a
Metal3 segment and a Via3 off, no held layer touched). The review's findings G1 (bit 1) and G2
(refusal) changed the mapping and the RTL patch; the equivalence proof of the run before them
had failed on ``apb_prdata[1]``, as G1 said. The own four-state reset check (``make
eco3-checks``, 05:40 UTC) then failed on the changed netlist in the order that applies the sample
reset first: the APB half, which no reset had cleared, kept an unknown ``request``, the sample half
took it after its reset, and ``dump_tvalid`` and the register file went unknown (70,867 unknown
control outputs). The request is now held low while the synchronizer shows the sample domain in
reset (G7, design review), which a sample reset of its minimum length makes known before the sample
half leaves reset; the check then passed in all three orders.

The spare reach check on that layout (05:55 UTC) failed: with two of the groups' single ``mux2_1``
taken (refusal and request), a register of the dump queue lay 438.9 um from the nearest free
``mux2_1``, over the bound of 400 um. The same gates on ``nand2_1`` and ``inv_1`` then failed on the
``nor2b_1`` that bits 0 and 1 took (411.8 um, 06:02 UTC). The query now takes no group's last spare
of a kind, which rules out every single spare. Bits 0 and 1 needed no spare at all: the ID term
enters each as one input of an ``a21oi_1``, which moves to a tie-low net, and bit 2, the refusal and
the request take ``nand2_1`` and ``inv_1``.

The change stage on the final mapping (``make final LEVEL=fantail_olc_eco3`` of commit
``2312498``, ``build/fantail_olc_eco3/reports/eco3_change.txt``) used 7 spares, touched 29 nets
(among them 7 tie nets, one net removed, ``_01189_``, and one trimmed, ``net5670``), left one output
open (the AND ``_17736_``), routed with no violation and no antenna, and needed two rounds of
restoring neighbours: 11 neighbours moved by the router, 9 kept the router's wiring because their
old wiring broke a rule beside the new wires. The touched nets are wired on Metal1 to Metal4 and
Via1 to Via3 alone. The netlist is proved equal to revision 4's RTL (``make equiv
LEVEL=fantail_olc_eco3``, 06:04 UTC), the spare reach check passes (367.6 um, the same register and
kind as release 1.4's) and the four-state reset check passes in its three orders.

New and moved paths on the routed change (stages ``paths_func`` and ``paths_shift``), against
release 1.4's top (the same script with ``ECO3_BEFORE``), functional mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slack, slow (ns), release 1.4 / ECO 3
     - Hold slack, fast (ns), release 1.4 / ECO 3
   * - read-data bit 0 (ID term tied low)
     - 3.148 / 3.144
     - 0.354 / 0.355
   * - read-data bit 1 (ID term tied low)
     - 2.915 / 2.907
     - 0.392 / 0.392
   * - read-data bit 2 (``nand2_1``, ``inv_1``, ``nand2_1``)
     - 2.982 / 2.666
     - 0.367 / 0.453
   * - ``refuse`` (``nand2_1``, ``inv_1``)
     - 9.455 / 8.848
     - 0.151 / 0.243
   * - ``request`` (``nand2_1``, ``inv_1``)
     - 8.541 / 7.758
     - 0.216 / 0.363
   * - first synchronizer flop, data (the sample reset, bounded to 8 ns between the clocks)
     - none (a constant) / 6.908
     - no hold check between the clocks
   * - synchronizer flops' reset pins (recovery and removal in ``apb_pclk``)
     - 4.832 and 4.526 from the sample reset / 17.567
     - none / 0.553
   * - APB reset synchronizer's reset pins (recovery from the port, bounded to 8 ns before, 20 ns now)
     - 6.913 from ``smp_rst_n`` / 19.379 from ``apb_presetn``
     - no hold check from the reset ports

Read-data bit 2 lost 0.32 ns of setup, within the 0.4 ns expected; the APB paths lost up to 0.78 ns
of their 20 ns period. Every path keeps more than 2.6 ns.

The ECO 3 top's record run (``signoff run signoff/fantail_olc_eco3.toml --record``, 06:06 to 06:47
UTC) and the release run release-8 (``make signoff`` of ``db5cc81``, 06:52 to 08:29 UTC, which
rebuilt the same layout byte for byte) both end in SIGNOFF PASS: frozen within the bounds above
(no cell added, removed, resized or moved, 38 nets rerouted against 45, every held layer
unchanged), bank 116.95 mW against the goal of 132.5, setup +0.587 ns and hold +0.094 ns at the top,
flat +0.578 and +0.039 ns, the clock tree's insertion and skew release 1.4's (2.008 and 0.369 ns at
the slow corner), spare reach 367.6 um over the 353 spares left (release-8; runs/eco3.rst).

150 MHz grade (release 2.0)
===========================

The receiver's next front end samples at 150 MHz. Release 2.0 is the same bank with ``smp_clk`` at
6.666 ns, a drop-in for release 1.5: the same outline, pins, pin order and supply taps. Four
partitions of six channels, eight lags, 22-bit accumulators, the 16 SRAMs, every top unit, full scan
and the clock gates of release 1.4 stay. Every limit of the specification holds as written but for
the sample clock's period (uncertainty 0.2 ns for setup, 0.05 ns for hold). The RTL change is
``f150/rtl.patch`` (revision 5), applied by make after ECO 3's patches on a copy
(``build/f150/src``), and the bench change is ``f150/bench.patch``; releases 1.0 to 1.5 keep their
sources, patches and flows, and release 1.5 stays the 125 MHz part. The levels are
``olc_partition_f150`` and ``fantail_olc_f150``, laid out anew from synthesis to GDS. This section
was written from the runs of release 1.5's RTL at 6.666 ns and committed before the first layout
run of those levels.

Where 150 MHz fails
-------------------

Release 1.5's RTL was synthesized and laid out at 6.666 ns with the low-power levels' flow and
settings unchanged (levels ``olc_partition_f150_base`` and ``fantail_olc_f150_base``, constraints
``*_f150_base.sdc``; runs/f150_start.rst). The table gives each class's worst setup slack at the slow
corner after the clock tree and its repair, with placement parasitics, and the number of failing
endpoints (stage ``path_classes``, rules in ``flow/f150/classes.tcl``).

.. list-table::
   :header-rows: 1

   * - Class
     - Partition (ns)
     - Top (ns)
     - Failing endpoints
   * - Queue SRAM reads (512x64 to the wrapper's register)
     - none
     - -0.673
     - 128
   * - Bias history SRAM reads (256x32)
     - none
     - -0.012
     - 1
   * - Coefficient and dump SRAM reads (256x64, 256x32)
     - more than +0.5
     - none
     - 0
   * - Accumulators and their clock-gate enables
     - +0.393, +0.322
     - none
     - 0
   * - NCOs
     - +0.318
     - none
     - 0
   * - CORDIC rotation stage
     - none
     - -0.050
     - 2
   * - Bias filter multiplier
     - none
     - +0.094
     - 0
   * - Partition pins (``rsp_out`` to its budget)
     - +0.191
     - more than +0.5
     - 0
   * - Stream ports (``dump_tready`` to the output register)
     - none
     - +0.254
     - 0
   * - Hold at the fast corner
     - +0.090
     - +0.100
     - 0

The partition met 6.666 ns through routing without a change: setup +0.152 ns and hold +0.031 ns on
its final database (``build/olc_partition_f150_base/reports/final.txt``), 32,894 cells and 65.5% of
the free core, against release 1.5's 32,488 and 65.0%. The top reached 23,730 cells after repair,
34.3% of the arm's free area, and stopped at global routing with 9 edges over capacity, all beside the
bias estimator, west of its first SRAM and above its second. Its flat timing was therefore not run.
Scaled from release 1.5 (release-8) by the frequency, the workload power is about 140 mW against the
goal of 159.0, IR drop about 0.67% against 2%, and the worst EM figure, the 2x2 via array on the
``smp_clk`` trunk's stub, about 60.2% of the DC limit against 60%: clock current scales with the
clock, so the stub fails before any register is added.

Changes
-------

Each fix goes where the cause is. No register is added between ``smp_data`` and the accumulators or
on the epoch strobe: the sample path keeps its six cycles, equal for every partition and stream.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Cost
   * - Queue SRAM reads
     - The 512x64 macro's clock-to-output is 6.4 to 6.6 ns at the slow corner, 6.77 ns with the
       derate, more than the period.
     - Two-cycle read. The wrapper's output register loads at the second edge after the macro's
       read edge, and no read follows a read in the next cycle (writes may, since a write leaves the
       macro's output as it is). A multicycle path of 2 from the macros, with the hold check kept
       at the launch edge, and the assertion ``a_read_spaced`` in the wrapper. The queue adds a
       stage before its skid buffer and counts it in the skid credit. The top's BIST leaves a
       cycle without access after each read of its last element and compares one cycle later.
     - Eight flops and about 135 gates: the wrappers' 128 output registers now load only at the
       second edge, which the kit's flops without enable take as a multiplexer each (design review,
       R2). One cycle more from a dump word to the stream. Pair reads at most every other cycle
       give a word a cycle, the port's rate, while ``dump_tready`` stays high and the collector does
       not write; a cycle of back-pressure or the collector's pair writes lower the drain rate, to
       2/3 of a word a cycle with a pair write every third cycle (design review, R1). The stream
       needs 384 words in 2,000 cycles at the shortest epoch, 0.19 of a word a cycle, so the two
       macros need not be interleaved. The top's BIST takes 512 cycles more.
   * - Bias history SRAM reads
     - The placer pulled the wrappers' output registers up to 350 um from the macros towards their
       readers, so the read data crossed two repeaters.
     - A placement region for each SRAM wrapper's output registers, a strip as wide as the output
       pins just past the halo on the pin edge (``flow/fantail_olc_f150/global_place.tcl``).
     - None.
   * - CORDIC rotation stage
     - A 27-bit add or subtract whose direction comes from the previous stage's phase sign.
     - Repair by sizing, judged on the routed database; if it stays negative after the routed
       repair, the direction is computed a cycle ahead in the phase stage.
     - None expected.
   * - Accumulators, NCOs, clock-gate enables, partition pins
     - Met at 6.666 ns.
     - The partition's port budgets stay as planned (inputs 3.0 ns, ``rsp_out`` 5.5 ns): an answer
       leaves at 6.666 - 5.5 = 1.17 ns after the clock, crosses about 0.8 ns to the next partition
       and arrives within its 3.0 ns input budget with 1.0 ns to spare.
     - None.
   * - Stream ports
     - The 3.6 ns budget leaves 2.866 ns for the registers' offset from the mean arrival, the
       output path and the input path from ``dump_tready``.
     - The output registers and the queue's last stage stay at the notch pins, as placed by the
       top's flow, and their clock arrival within the sign-off's port-register window (300 ps of
       the mean at 6.666 ns).
     - None.
   * - Global routing beside the bias estimator
     - Cells packed west of the first bias SRAM and above the second.
     - Read from the congestion map of the first run at the top; the capture strips move the
       SRAM output registers out of the crowded rows.
     - None expected.
   * - Clock trunk stub EM
     - 2x2 cuts carry the 150 MHz clock current at 60.2% of the limit.
     - Every trunk via array gets 2x3 cuts (``tree(via_cuts)``), 40% of the limit.
     - None.
   * - Hold at the fast corner
     - Met, with the flow's hold repair.
     - The flow's repair at both corners, as before.
     - A few buffers.

The supply grid needs no new vias: the whole bank's power and with it every supply current grows by
at most the clock ratio, 1.2, and release 1.5's worst supply via is under 40% of its limit.

Targets
-------

The clock tree keeps its targets (insertion at most 5.1 ns, skew at most 0.8 ns, the top's sinks
near the partitions' mean). The bank's power budget of releases 1.4 and 1.5, 132.5 mW at 125 MHz, is
held as energy per cycle: the top's configuration has a ``power_mw`` goal of 159.0 at 150 MHz,
with each partition copy at the 150 MHz partition's own figure, and the partition's goal is 31.2 mW
(26.0 scaled by 150/125). The spare cells keep release 1.2's mix, count and pattern, and the reach check keeps its
bounds (300 um in the partition, 400 um at the top). What changes is the share of paths that a
metal-only change through a spare at the bound can take. The reach model of the spare cells'
section (``flow/spares/reach.py``, Metal3) adds 1.03 ns for 300 um each way and 1.27 ns for 400 um.
At 125 MHz the tenth percentile of the registers' slack allowed 600 and 500 um. At 6.666 ns the
partition's register slacks (``flow/spares/path_slack.tcl`` on ``olc_partition_f150_base``'s final
database) have a median of 3.10 ns and a tenth percentile of 0.95 ns, which allows 280 um, and 89%
of the 5,941 endpoints keep the 1.03 ns that the bound costs. The top's share is read on its routed
layout. A change on a deeper path takes the nearest group's spares or a resized driver.

The outline is release 1.5's, so the partition's starting utilization follows from the netlist.
Revision 5 synthesized at 6.666 ns, with scan flops counted, takes 593,155 um2 of the 977,923 um2
free core, 60.7%, against the specification's 62%. Each tie cell drives up to six constant pins from
the floorplan on (792 ties for 4,748 pins). Detailed placement splits them beside their loads and
repair merges neighbours again, which leaves 858 ties, as many as a tie for each pin left after
repair (that start took 25,800 um2 more, 63.6%). Global placement aims at a density of 0.67, release
1.5's 0.70 scaled by the lower start, so that the corner east of the dump SRAMs, where the dump
buses turn north to the request pins, routes as before. The utilization check fails a start above
62% by more than half a row and half a site column of the core (62.22%).

The partition's pins stay where release 1.5 has them: its ports meet their budgets with margin, so
moving them gains nothing, and the top's floorplan and its trunk to the partition clock pins stay.

As built
--------

The first layouts of both levels followed the plan. Two changes came from their reports
(runs/f150.rst):

- The partition's repair after the tree and at global routing aims 0.15 ns above zero
  (``cts(setup_margin)``). Aimed at zero, the routed partition kept +0.025 ns, on a path from a
  channel's enable through four repair buffers into the carrier NCO's phase, launched 0.19 ns after
  its capture clock; with the margin it keeps +0.290 ns in the sign-off.
- The top's tree drives its sink clusters with ``sg13g2_buf_8`` (``tree(leaf_buffers)``). With
  ``buf_4`` allowed there the tree builder gave seven levels below the branch end, one more than
  release 1.5's, and every top register came after the partitions' mean latency by more than the
  clock budget (0.224 ns against 0.15). Trees of ``buf_8`` and ``buf_16`` alone gave five levels but
  left one gcell edge over capacity at a bias SRAM's control pins, where a ``buf_16`` leaf drove the
  BIST clock pin alone; more rounds of global routing and more Metal2 capacity did not clear it.
  ``buf_8`` at the clusters gives six levels and 0.121 ns.

Figures of the 150 MHz layouts of release 2.1 (the record runs of both levels, ``make
f150-checks`` of 02:24 UTC and the levels' reports, 2026-12-27). Power, IR and EM are taken in the
sustained window of the workload:

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup / hold slack, sign-off (ns)
     - +0.251 / +0.045
     - +0.394 / +0.107
   * - Flat timing, setup (slow) / hold (fast) (ns)
     - +0.175 / +0.031, over both levels
     - --
   * - Workload power at 150 MHz, sustained window (mW)
     - 31.45 (goal 31.2, missed)
     - 162.91, the bank (goal 159.0, missed)
   * - Cells / cell area, final layout (sign-off)
     - 646,364 um2
     - 421,202 um2
   * - Starting utilization of the free core
     - 60.7%
     - 33.3% of the arm
   * - ``smp_clk`` insertion / skew over both levels (slow) (ns)
     - 2.149 / 0.342
     - top's registers 0.089 from the partitions' mean
   * - IR drop at 1.25 times peak, both levels, VDD / VSS
     - 0.703% / 0.812%
     -
   * - Worst supply EM at 1.25 times peak
     - 56.4%, a ``VSS`` Via1 array of 7 cuts
     - 47.0% (wire), 38.9% (via); trunk stub 2x3 via 31.4%
   * - Largest tap current at 1.25 times peak
     - --
     - 57.84 mA (``VSS`` west tap W2)
   * - Spare reach, farthest register to a spare of each kind
     - 276.4 um (bound 300)
     - 351.2 um (bound 400)

The register slacks at the slow corner on release 2.0's final layouts (``flow/spares/path_slack.tcl``;
not measured again on release 2.1's) have
a median of 3.03 ns and a tenth percentile of 0.99 ns over the partition's 5,941 data pins, and 2.84
and 1.29 ns over the top's 3,443; 89.4% of the partition's and 90.3% of the top's keep the slack
that a change through a spare at the reach bound costs (1.03 and 1.27 ns). At 125 MHz the share was
over 90% at twice those lengths.
