==============================
Fantail-OLC integration notes
==============================

Fantail-OLC reaches the chip as one hard block, ``fantail_olc``. Its outline is an L, a bounding
rectangle of 3173.76 x 2464.56 um less its north-east corner (the notch, 1057.92 x 986.58 um),
which is left to the chip. The block holds four placed copies of the hardened partition
``olc_partition``. The floorplan, power plan and clock tree are described in the plan
(Fantail-OLC plan, sections Floorplan, Power plan and Clock tree), and the ports in the interface
description. These notes give what the integrator receives, how the supply connects, and which
clock edge the port budgets count from.

Both levels are signed off: the partition's whole sign-off (part-signoff-3) and the top's
(top-signoff-1) each end in SIGNOFF PASS. The views below are those of the final layouts, the
partition from commit ``ed8dbc9`` (flow run 18:03 to 18:09 on 2026-12-24) and the top from commit
``be3401f`` (flow run finished at 18:35).

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File in the build folder
     - Made by
   * - partition
     - LEF abstract
     - ``olc_partition/olc_partition.lef``
     - ``make views LEVEL=olc_partition``
   * - partition
     - Liberty, one file a corner
     - ``olc_partition/olc_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make views LEVEL=olc_partition``
   * - partition
     - netlist, SPEF a corner, GDS
     - ``olc_partition/final.v``, ``final_slow.spef`` (also ``typ``, ``fast``), ``final.gds``
     - ``make final LEVEL=olc_partition``
   * - top
     - GDS, merged with the partitions
     - ``fantail_olc/final.gds``
     - ``make final LEVEL=fantail_olc``
   * - top
     - LEF abstract with the notch
     - ``fantail_olc/fantail_olc.lef``
     - ``make final LEVEL=fantail_olc``
   * - top
     - netlist, constraints as written by the flow
     - ``fantail_olc/final.v``, ``final.sdc``
     - ``make final LEVEL=fantail_olc``
   * - top
     - SPEF, slow, nominal and fast
     - ``fantail_olc/reports/slow.spef``, ``nominal.spef``, ``fast.spef``
     - ``make final LEVEL=fantail_olc``

Partition abstract
------------------

The abstract keeps the pins of the tool's own abstract and replaces its obstructions. Metal1 to
Metal5 are closed over the whole block. TopMetal1 is closed only over the block's own supply
shapes (51 of them), so that the top runs its own TopMetal1 straps between them. The supply pins
``VDD`` and ``VSS`` are the partition's TopMetal1 straps.

Partition timing views
----------------------

Each corner's Liberty view is written in a session of its own. With several corners loaded,
the model took the slow corner's clock-to-output at the fast corner too, which would hide hold
misses in the parent. The session reads the partition's functional constraints with their sourced
project files inlined and every ``set_driving_cell`` left out (the constraints file
``views_CORNER.sdc`` beside the view), because the model would otherwise count the clock port's
driver into every arc. The arcs are written without derates, since the parent applies its own 5%.
The partition's port budgets count from the mean clock arrival at its own registers, as in the
top (below). Each view also carries the partition's clock tree as its clock-tree path, which the
top's clock stage reads to balance its own sinks against the partitions.

Top GDS and abstract
--------------------

The top's GDS is its routed layout streamed with the kit's cell and SRAM layouts, with each
partition instance filled from the partition's own GDS at the place and orientation that the
layout gives it. The top's abstract draws the L as a polygon on the overlap layer and closes every
layer from Metal1 to TopMetal2 over the L, leaving the notch open on every layer. Its signal pins
lie on three edges (top flow abstract report): 154 on the notch's south-facing edge (APB and the
dump stream, on Metal4), 42 on the west edge (scan) and 14 on the south edge (samples, reset and
``smp_clk``).

No timing view of the top itself is built, so the chip times the bank from its netlist, its SPEF
and the partition views. The merged GDS passed the kit's DRC and LVS decks in the top's
sign-off (top-signoff-1), and the partition's GDS in its own (part-signoff-3).

Supply
======

``VDD`` and ``VSS`` enter at five TopMetal2 taps each, three on the south edge west of the notch
line and two on the west edge, listed in the plan (Fantail-OLC plan, Power plan, Supply taps).
Every tap touches the die edge, so the chip's core ring reaches each one with a TopMetal2 stub from
outside the block. No tap lies on the notch edges. The bank uses TopMetal1 and TopMetal2 over
the whole L, so the chip routes nothing across it.

The bank's IR figures count from ideal sources at the taps. The drop in the chip's ring and stubs
comes on top of them and is the chip's to judge. The plan's limits are 1.1% for the top and 0.5%
for a partition at the workload power, 2% for both together at 1.25 times; the supply runs
(Fantail-OLC plan, Power plan, Checks) measured 0.513% (VDD) and 0.546% (VSS) for the top, 0.030%
for a partition, and 0.674% and 0.720% for both at 1.25 times.

The top's power run counts each partition copy at the 32.12 mW of the partition's own run, so the
top's solver carries 156.0 mW in all. The current out of each tap at 1.25 times the workload
current, as the EM check derives it from that run (supply runs, 2026-12-24 from 19:41):

.. list-table::
   :header-rows: 1

   * - Tap (TopMetal2 centre, um)
     - VDD at 1.25 times (mA)
     - Tap (TopMetal2 centre, um)
     - VSS at 1.25 times (mA)
   * - 534.0, 22.0
     - 24.33
     - 551.0, 7.0
     - 22.59
   * - 1170.0, 22.0
     - 26.89
     - 1187.0, 7.0
     - 23.81
   * - 1950.0, 22.0, beside the neck
     - 34.17
     - 1967.0, 7.0, beside the neck
     - 31.33
   * - 6.0, 758.0
     - 22.94
     - 6.0, 728.0
     - 27.43
   * - 6.0, 1718.0
     - 53.83
     - 6.0, 1748.0
     - 56.99

The chip's stubs to each tap must carry these currents within its own EM rules.

Resets
======

``smp_rst_n`` and ``apb_presetn`` are asynchronous, active low, and may be applied in any order,
alone or together, at power-up and later. Hold ``smp_rst_n`` low for at least 16 ``smp_clk``
cycles and 4 ``apb_pclk`` cycles, and ``apb_presetn`` for at least 4 cycles of each clock, with
both clocks running. The sample reset stops the bank, drops ``dump_tvalid`` and resets the APB
slave as well; APB accesses during it end with ``apb_pslverr``. The APB reset alone leaves the
bank streaming. Reset the stream's consumer with ``smp_rst_n``. The interface description
(section Resets) gives what each reset does at the ports.

Stream clock reference
======================

The top's port budgets do not count from the ``smp_clk`` pin. They count from the mean clock
arrival at the top's own registers, so the dump stream's consumer in the notch must clock its
registers with that same latency.

Budgets
-------

The functional constraints of the top set these port delays (maximum and minimum):

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Max (ns)
     - Min (ns)
   * - ``smp_data[11:0]``
     - in
     - ``smp_clk``
     - 3.0
     - 0.0
   * - ``dump_tdata[63:0]``, ``dump_tvalid``, ``dump_tlast``
     - out
     - ``smp_clk``
     - 3.6
     - 0.0
   * - ``dump_tready``
     - in
     - ``smp_clk``
     - 3.6
     - 0.0
   * - APB inputs and outputs
     - in, out
     - ``apb_pclk``
     - 9.0
     - 0.0
   * - ``scan_in``, ``scan_out`` (in ``func``)
     - in, out
     - ``smp_clk``, ``apb_pclk`` for chain 19
     - 2.0
     - 0.0

Every one of them is written with the sign-off's ``at_mean_arrival``. Before the clock tree is
built that gives the plain clock. Once it is built, the delay gets a reference pin, the clock pin
of the register whose arrival (midway between early and late) lies nearest the mean over the top's
registers. Macros are no sinks of the tree, so the mean leaves out the SRAMs and the four
partitions. The sign-off reads the constraints in one session a corner, so each corner has its own
reference pin, which its effective constraints show.

Required consumer latency
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``smp_clk`` arrival at the top's registers (ns)
     - Consumer latency required (ns)
   * - slow, 1.08 V, 125 C
     - 1.892
     - 1.892
   * - typical, 1.20 V, 25 C
     - 1.231
     - 1.231
   * - fast, 1.32 V, -40 C
     - 0.858
     - 0.858

The consumer's registers on ``dump_tdata``, ``dump_tvalid``, ``dump_tlast`` and ``dump_tready``
must see the rising edge of ``smp_clk`` this long after it reaches the bank's ``smp_clk`` pin, at
each corner. The means are the top sign-off's own figures (top-signoff-1, its clocks items,
``clock_arrival_smp_clk_func_*`` in its report). The timer takes the reference pin's late arrival
for the maximum delays and its early arrival for the minimum ones; at the top's registers these
lie within the skew of 0.113 ns (slow) that the same run gives, so the consumer's own skew and
on-chip variation must fit within that.

The required latency belongs to one layout of the top. Every new layout moves the mean, and the
top sign-off gives it again with every run. The consumer's clock tree is built to the figures of
the layout that the chip takes.

Relative to the rising edge at the bank's ``smp_clk`` pin, the budgets give this window at the
notch pins, taken at the mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Stream outputs valid, at the latest (ns after the launching edge)
     - Stream outputs held, at least until (ns after the next edge)
     - ``dump_tready`` expected at the pin (ns after its launching edge)
   * - slow
     - 6.052
     - 1.942
     - 1.892 to 5.492
   * - typical
     - 5.391
     - 1.281
     - 1.231 to 4.831
   * - fast
     - 5.018
     - 0.908
     - 0.858 to 4.458

The stream figures include the setup uncertainty of 0.24 ns and the hold uncertainty of 0.05 ns.
The top sign-off's slack items meet every port budget at every corner in both modes; the layout's
own margins beyond the budgets belong to this layout, and the consumer can rely only on the
budgets.

Consumer clocked early or late
------------------------------

If the consumer's clock arrives a time ``d`` before the mean, every budget moves by ``d``:

.. list-table::
   :header-rows: 1

   * - Path
     - Consumer ``d`` early
     - Consumer ``d`` late
   * - stream outputs into the consumer
     - Setup keeps only ``3.6 - d`` ns for the wire, the consumer's setup and its uncertainty. Hold gains ``d``.
     - Setup gains ``d``. For hold the wire must also delay the data by ``d``.
   * - ``dump_tready`` into the top
     - Setup gains ``d``. Ready can change ``d`` sooner than the top's hold check assumes, so the consumer's clock-to-output and wire must cover ``d`` beyond the top's hold margin.
     - The consumer's clock-to-output and wire must fit into ``3.6 - d`` ns. Hold gains ``d``.

For example, a consumer clocked straight from the chip's clock at the bank's pin is about 1.9 ns
early at the slow corner and keeps only about 1.7 ns of the 3.6 ns for its setup path. At the fast
corner it is about 0.86 ns early, so on ``dump_tready`` its clock-to-output and wire must add at
least that much delay beyond the top's hold margin.

The sample source and the APB master follow the same rule. The samples' 3.0 ns count from the
``smp_clk`` mean above. The APB budgets count from the ``apb_pclk`` mean, which the top sign-off
gives as 0.410 ns (slow), 0.257 ns (typical) and 0.167 ns (fast) (top-signoff-1).

What was run
============

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - partition views, top views and merged GDS
     - built from commits ``ed8dbc9`` and ``be3401f`` (part-final-3, top-final-1)
   * - whole sign-off of both levels, with DRC and LVS of the merged GDS and the memory BIST on
       the top's final netlist
     - run, SIGNOFF PASS at both levels (part-signoff-3, top-signoff-1)
   * - per-tap current with the partitions' load
     - run (supply runs, from 19:41)
   * - timing view of the top
     - not built
