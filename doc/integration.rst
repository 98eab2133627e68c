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

These notes describe release 2.1, the 150 MHz grade of the bank. It is revision 5, which runs
``smp_clk`` at 6.666 ns instead of 8.0 ns, and it is a drop-in for release 1.5, with the same
outline, ports, pins, pin order and supply taps. Release 1.5 stays the 125 MHz part, and its own
package carries its notes. Both levels of release 2.1 are laid out anew from revision 5's RTL with
two corrections (levels ``olc_partition_f150`` and ``fantail_olc_f150``; Fantail-OLC plan, 150 MHz
grade (release 2.0)), so every file of the package is new. Release 2.1 replaces release 2.0, whose
package has both faults: its partitions keep 6 channels whatever ``CHANNELS`` the top is given,
and a transfer whose answer comes near the APB time-out can end at the 1,026th ``apb_pclk`` edge
after its take, or after the 1,025th without ``apb_pslverr``. Release 2.1 ends every such transfer
at the 1,025th edge with ``apb_pslverr``. The package's figures for power, IR drop, EM and the tap
currents are taken in the sustained window of the workload, every channel on all lags with the
dumps draining, where release 2.0's averaged the whole run. For the integrator:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1 against release 1.5
   * - Clock
     - ``smp_clk`` at 150 MHz (6.666 ns), with an uncertainty of 0.2 ns for setup and 0.05 ns for
       hold (release 1.5: 8.0 ns and 0.24 ns). ``apb_pclk`` stays at 50 MHz and asynchronous, and
       scan shift at 25 MHz.
   * - ``EPOCH_LEN``
     - 2,000 to 262,143 cycles, reset value 150,000, which is 1 ms at 150 MHz (release 1.5: 2,000
       to 131,072, reset 125,000)
   * - Rate words
     - The carrier frequency and code rate words count steps per sample, so software computes them
       for 150 MHz: a frequency step is 0.0349 Hz, and the 0.511 Mchip/s code takes 57,154 instead
       of 68,585 (Fantail-OLC interface, section What changes for software)
   * - Latencies
     - Given for both revisions in the interface description (section Latencies against revision
       4). With channel 0 of ``u_part3`` valid, the first stream word of an epoch leaves 200
       cycles (1,333 ns) after the boundary, one cycle later than in release 1.5 (199 cycles,
       1,592 ns), because a pair read of the dump queue's SRAMs now takes 5 cycles to
       ``dump_tvalid`` instead of 4. Under back-pressure the queue drains more slowly (design
       review, 150 MHz grade review, R1), and every word still arrives (Stream drain, below).
   * - ``ID[7:0]``
     - reads 5
   * - Supply currents
     - 169.70 mA on ``VDD`` at 1.25 times the sustained workload, against release 1.5's 121.83 mA
       over its whole workload run, with a new tap table (Supply, below)
   * - Pins
     - none changed: the top's frozen check holds ports, pins, pin order and outline against
       release 1.5's top, and the partition's holds its ports and outline against release 1.5's
       partition
   * - Port budgets
     - the same in nanoseconds (samples 3.0 ns, stream 3.6 ns, APB 9.0 ns, scan 2.0 ns), now within
       a 6.666 ns period, and still counted from the mean clock arrival at the top's registers,
       which lies earlier (Stream clock reference, below)
   * - Liberty views
     - new for both levels at the slow, typical and fast corners, from the 150 MHz layouts, with
       release 1.5's pins and arcs
   * - SDC
     - both levels' functional files at 6.666 ns, the top's with a two-cycle path from the dump
       queue SRAMs; the shift files as in release 1.5 but for their reference pins
   * - GDS, netlists, SPEF, abstracts, supply reports, spare tables
     - new; the abstracts keep release 1.5's pins, shapes and obstructions, and only their antenna
       figures differ (Hand-off package, below)

Release 1.5 was revision 4 of the bank: release 1.4's layouts with ECO 3, a change in the metal
layers alone on seven spare cells of the top, after which ``apb_presetn`` alone resets the APB slave
and the sample reset reaches ``apb_pclk`` through a synchronizer. Release 1.4 was the low-power
implementation of revision 3, release 1.3 added bit 2 of ``CTRL`` to release 1.2 by ECO 2 on spare
cells, release 1.2 added the spare cells to release 1.1 (revision 2), and ECO 1 had made release 1.1
on release 1.0's layouts. Revision 5 holds revision 4's function in its RTL, so release 2.0 needs no
spare cell for it.

Release 2.1 is commit ``aaacecb``. The figures below come from these runs on 2026-12-27 (UTC), on
the layouts that commit ``df2a7bc`` builds, unless a figure names another:

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Result
   * - the 150 MHz partition's record run
     - ``signoff run signoff/olc_partition_f150.toml --record``, every check, the kit's extra DRC
       rules among them, 01:36 to 02:24
     - SIGNOFF OPEN, 29 checks passed and the power goal open as listed: setup +0.251 ns and hold
       +0.045 ns, 31.45 mW in the sustained window against the goal of 31.2
   * - the 150 MHz top's record run
     - ``signoff run signoff/fantail_olc_f150.toml --record``, every check, the extra DRC rules
       among them, 02:24 to 03:23
     - SIGNOFF OPEN, 29 checks passed, the power goal open as listed and the levels check open
       behind the partition's: setup +0.394 ns and hold +0.107 ns, bank 162.91 mW against the goal
       of 159.0
   * - ``make f150-checks`` of 02:24 to 02:57 and ``make f150-checks-bad``
     - The project's own checks on the 150 MHz layouts, and each on its bad input
     - every check passing, every bad input failing as expected
   * - ``make f150-fix-tests``
     - The corrections' tests on release 2.1's RTL and on release 2.0's
     - passing on release 2.1's RTL, failing on release 2.0's as expected (runs/fix21.rst)

Release 2.0 (commit ``378981e``, release run release-9 of 2026-12-26) has both faults and its own
package, which carries its notes. Its figures averaged power over the whole workload run.

Figures of release 1.5 come from release-8, its release run (``make signoff`` of commit ``db5cc81``,
2026-12-26 06:52 to 08:29), and from the ECO 3 top's record run (06:06 to 06:47); figures of release
1.4 from release-7, of release 1.3 from release-5, of release 1.2 from release-3 and of release 1.1
from release-2.

Hand-off package
================

``make handoff-f150`` collects the package of release 2.1 from the 150 MHz partition and top into
``build/handoff_f150``, and writes ``MANIFEST.tsv`` there: each file's size and SHA-256, the level and
stage that built it and when, whether a second build gave the same bytes, the commit and the run.
The package holds the same 32 files as release 1.5's, the two spare tables among them (Spare
tables, below). The packages of the earlier releases are still built by their own targets:
``make handoff-eco3`` for release 1.5 (``build/handoff_eco3``, layouts by ``make signoff-1.5``),
``make handoff-lp`` for release 1.4, ``make handoff-eco2`` for release 1.3, ``make handoff-spares``
for release 1.2, ``make handoff-eco1`` for release 1.1 and ``make handoff`` for release 1.0.

We compared release 2.0's package (``make handoff-f150`` of 2026-12-26 12:36) with release 1.5's (release-8)
file by file by SHA-256, the abstracts pin by pin and shape by shape, the Liberty views pin by pin
and arc by arc, and the SDC files line by line. None of the 32 files repeats release 1.5's bytes.
The collection's own comparison takes only a second package of the same commit, so it refused
release-8's package, and the manifest's repeats column reads "not compared". We therefore compared
each file's SHA-256 with release-8's manifest outside the collection. In detail:

- Abstracts. Both keep release 1.5's pins in the same order with the same shapes (the top 212
  pins, the partition 143, the supply pins among them), and the same obstructions. Only the
  antenna figures differ, on 89 of the top's pins and on all 141 signal pins of the partition,
  since the wiring behind the pins is new. A chip floorplan set up on
  release 1.5 can stay.
- SDC. The four files set release 1.5's clocks, modes, port delays and exceptions. The functional
  files of both levels give ``smp_clk`` 6.666 ns and a setup uncertainty of 0.2 ns, and bound the
  crossings and ``smp_rst_n`` to 6.666 ns, where release 1.5 has 8.0, 0.24 and 8.0 ns. The top's
  functional file adds one exception, a two-cycle setup path from the two dump queue SRAMs with the
  hold check kept at the launch edge (Fantail-OLC plan, 150 MHz grade, Changes). Each port delay
  names the clock pin of another register as its reference (Stream clock reference, below), and the
  shift files differ from release 1.5's in those reference pins alone.
- Liberty views. Both levels keep every pin and arc of release 1.5's at each corner (the top 210
  pins and 412 timing groups, the partition 141 and 279), with the values of the new layouts. At
  the slow corner, at each table's smallest slew and load, the stream outputs' clock-to-output moves
  by -0.51 to +0.16 ns and is at most 3.42 ns (``dump_tdata[53]``; release 1.5: 3.33 ns),
  ``dump_tready``'s setup falls from 0.70 to 0.03 ns, the APB outputs come 0.04 to 0.42 ns later
  and the APB inputs' setup moves by -0.48 to +0.10 ns. The sample inputs' setup and hold move by at
  most 0.16 ns. The ``smp_clk`` pin's insertion grows by 0.06 to 0.10 ns and ``apb_pclk``'s by
  0.13 ns. The smallest ``smp_clk`` period that the slow view allows is 5.74 ns. In the partition,
  on the same terms, setup and hold move by about 0.12 ns on the median and by up to 0.76 ns, and the
  ``smp_clk`` pin presents 22.0 fF in the typical view against 32.5 fF.
- GDS, netlists and SPEF are those of the new layouts, the supply reports give the 150 MHz figures
  (Supply, below), the spare tables list the new groups (Spare cells, below), and the two documents
  are revision 5's.

A chip set up on release 1.5 keeps its floorplan. It must take every file of the package, check its
supply stubs against the new tap currents, move the stream consumer's clock to the new mean arrival
(Required consumer latency, below), and be timed again at 6.666 ns with the new views, SDC and
parasitics. The GDS, netlists and SPEF were compared by SHA-256 alone.

Earlier packages, each against the one before it: release 1.5's repeated 15 of release 1.4's 32
files (every partition file but its supply reports, and the top's abstract and SDC) and carried
ECO 3's wiring in the top's other files, whose Liberty views lost one arc (the recovery of
``smp_rst_n`` against ``apb_pclk``). Release 1.4's was a new layout of both levels with release
1.3's pins, one partition ``VDD`` strap ending 0.41 um lower. Release 1.3's repeated every partition
file and the top's abstract and SDC of release 1.2's. Release 1.2's abstracts held release 1.1's
pins and shapes with the supply pins listed first, and ECO 1 had left the abstracts and SDC of
release 1.0 as they were.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How to use it
   * - ``gds/fantail_olc.gds``
     - The bank's layout, merged with the four partition copies and the kit's cell and SRAM layouts
     - Place it as the block ``fantail_olc``; it passed the kit's LVS deck and its DRC deck with
       the extra rules in the 150 MHz top's record run. Fill and the chip's ring are the chip's.
   * - ``gds/olc_partition.gds``
     - The partition's own layout
     - Already inside the bank's GDS; given for a chip-level LVS that extracts the partitions apart.
   * - ``lef/fantail_olc.lef``
     - Abstract of the bank: the L as an overlap polygon, every layer from Metal1 to TopMetal2
       closed over the L, the notch open, signal pins on three edges, supply pins at the taps
     - Read it in the chip's floorplan and router. The block occupies every routing and supply
       layer over the L, so the chip routes nothing across it; it routes to the pins on the notch's
       south-facing edge (APB, stream), the west edge (scan) and the south edge (samples, resets,
       ``smp_clk``).
   * - ``lef/olc_partition.lef``
     - Abstract of the partition
     - Needed only with the partition views, for a chip-level timing run that reads the bank's
       netlist hierarchically.
   * - ``lib/fantail_olc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty views of the bank, one a corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast
       1.32 V -40 C): setup and hold on the inputs, clock-to-output on the outputs, the clock pins'
       insertion, written without derates
     - Time the chip with the bank as one cell; apply the chip's own derates. Checked against flat
       timing at ten ports (Top timing views, below).
   * - ``lib/olc_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty views of the partition, one a corner
     - For a hierarchical timing run of the bank's netlist with the partition as a cell.
   * - ``netlist/fantail_olc.v``, ``netlist/olc_partition.v``
     - Final netlists of both levels; the bank's instantiates ``olc_partition`` four times
     - Gate-level simulation with the kit's cell and SRAM models, chip-level LVS, flat timing.
   * - ``spef/fantail_olc_CORNER.spef``, ``spef/olc_partition_CORNER.spef``
     - Parasitics of both levels, slow, typical and fast
     - Flat timing: read the partition's SPEF once for each of ``u_part0`` to ``u_part3``.
   * - ``sdc/fantail_olc_func.sdc``, ``_shift.sdc``; ``sdc/olc_partition_func.sdc``, ``_shift.sdc``
     - Each mode's constraints, read on the final database and written as plain SDC, without
       derates; port delays carry the reference pin of the mean clock arrival (Stream clock
       reference, below)
     - The budgets that the chip must meet at the bank's ports, and the mode settings
       (``scan_en``, ``scan_mode`` held by case analysis in ``shift``).
   * - ``supply/taps.csv``, ``supply/taps.txt``
     - Every tap of both rails: place, edge, current at the workload and at 1.25 times
     - Size the chip's stubs to each tap for these currents (Supply, below).
   * - ``supply/LEVEL_RAIL.txt`` (four files)
     - EM and IR report of each level and rail: worst wire and worst via with layer, place,
       current and percentage of the DC limit, the clock trunk, the IR drop alone and both levels
       added
     - Evidence of the supply targets; the chip adds the drop in its own ring and stubs.
   * - ``spares/olc_partition_spares.tsv``, ``spares/fantail_olc_spares.tsv``
     - Every spare and tie cell of each level: instance, cell, place, orientation, group and tie
       nets
     - Pick spares for a metal-only change (Spare cells, below).
   * - ``doc/integration.rst``, ``doc/interface.rst``
     - These notes and the interface description (ports, resets, registers, and how the revisions
       differ)
     - Read first.

Partition abstract
------------------

The abstract keeps the pins of the tool's own abstract and replaces its obstructions. Metal1 to
Metal5 are closed over the whole block. TopMetal1 is closed only over the block's own supply
shapes (51 of them), so that the top runs its own TopMetal1 straps between them. The supply pins
``VDD`` and ``VSS`` are the partition's TopMetal1 straps. Each release's abstract is written by
the same script from its final database. The 150 MHz partition's holds release 1.5's pins, shapes
and obstructions, and differs from it in the antenna figures alone (Hand-off package, above).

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
lie on three edges, copied from release 1.5's layout by the 150 MHz top's pin stage: 154 on the
notch's south-facing edge (APB and the dump stream, on Metal4), 42 on the west edge (scan) and 14 on
the south edge (samples, reset and ``smp_clk``).

The merged GDS holds the 150 MHz partition's layout in each of the four places. It passed the kit's
LVS deck and the DRC deck with the extra rules (862 rules, no violation) in the 150 MHz top's record
run, with the partition checked in its own run. The partition's GDS passed both, DRC with the extra
rules, in the 150 MHz partition's record run.

Top timing views
----------------

Each corner's view of the bank is written in a session of its own from the top's final database,
that corner's SPEF and the partition views of the same corner, with the driving cells left out
of the constraints and the arcs written without derates, as for the partition. The views hold 210
pins: 61 inputs with setup and hold (13 against ``smp_clk``, 48 against ``apb_pclk``), 100
outputs with clock-to-output, the two clock pins with their insertion as clock-tree paths, and the
five unread inputs (``apb_penable``, ``apb_paddr[1:0]``, ``scan_en``, ``scan_mode``) without arcs.
The reset inputs carry setup arcs for their release. Path exceptions between the clocks are not in
the views (the writer leaves out exceptions with ``-through`` or ``-to``); the crossings are the
bank's own.

``make check-top-views`` times ten ports (samples, stream, APB) through each view in a wrapper and
through the flat design with parasitics, setup and hold, and fails where the two differ by more than
20 ps. In ``make f150-checks`` of 11:38 the largest difference is 5 ps (6 ps in release 1.4's ``make
lp-checks``), on ``apb_prdata[0]``, where the wrapper hangs the clock pin's capacitance on the driver
as one lump. The check counts budgets from the clock pin, because a view has no registers to take a
mean arrival from.

Supply
======

``VDD`` and ``VSS`` enter at five TopMetal2 taps each, three on the south edge west of the notch
line and two on the west edge, listed in the plan (Fantail-OLC plan, Power plan, Supply taps).
Every tap touches the die edge, so the chip's core ring reaches each one with a TopMetal2 stub from
outside the block. No tap lies on the notch edges. The bank uses TopMetal1 and TopMetal2 over
the whole L, so the chip routes nothing across it.

The bank's IR figures count from ideal sources at the taps. The drop in the chip's ring and stubs
comes on top of them and is the chip's to judge. The plan's limits are 1.1% for the top and 0.5%
for a partition at the workload power, 2% for both together at 1.25 times. The supply checks
(Fantail-OLC plan, Power plan, Checks) in ``make f150-checks`` of 2026-12-27 02:24 UTC measured these
at the power of the sustained window of the workload, every channel on all lags with the dumps
draining. Release 1.5's figures, from release-8's supply reports, average the whole workload run,
which holds about half as much correlation, so the two columns are not like for like:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, sustained window
     - Release 1.5, whole run
   * - IR drop of the top at the workload, ``VDD`` / ``VSS``
     - 0.519% / 0.601%
     - 0.371% / 0.421%
   * - IR drop of a partition at the workload, ``VDD`` / ``VSS``
     - 0.043% / 0.049%
     - 0.038% / 0.026%
   * - IR drop of both levels at 1.25 times, ``VDD`` / ``VSS``
     - 0.703% / 0.812%
     - 0.512% / 0.559%
   * - Worst supply wire at 1.25 times, of the DC limit
     - 47.0%, top, ``VSS``, Metal1 at 2176.19, 975.66 um
     - 31.7%, top, ``VDD``, Metal1
   * - Worst supply via at 1.25 times, of the DC limit
     - 56.4%, partition, ``VSS``, Via1 array of 7 cuts at 897.68, 1164.24 um
     - 40.3%, partition, ``VDD``, Via1
   * - Worst via of the clock trunk, of the DC limit
     - 31.4%, the 2x3 array on the stub net at the stub buffer
     - 50.2%, the 2x2 array in the same place

The worst EM figure of the bank is the partition's supply via, 3.6 points under the target of 60%.
The clock trunk's vias have 2x3 cuts at 150 MHz (Fantail-OLC plan, 150 MHz grade, Changes), and the
stub charges 121.0 fF a cycle.

The top's power run counts each partition copy at 31.45 mW (the 150 MHz partition's own 31.447 mW
in the window, rounded up) and the top's own cells and SRAMs at 37.11 mW, 162.91 mW in all, and the
top's solver carries 163.0 mW. The current out of each tap, as the EM check derives it from that run
(``make f150-checks``, ``supply/taps.csv``; runs/supply_reports_f150.txt), with release 1.5's from
release-8's package:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap
     - TopMetal2 centre (um)
     - At the workload (mA)
     - At 1.25 times (mA)
     - Release 1.5 at 1.25 times (mA)
   * - VDD
     - S1, south
     - 534.0, 22.0
     - 20.26
     - 25.32
     - 18.20
   * - VDD
     - S2, south
     - 1170.0, 22.0
     - 22.80
     - 28.50
     - 20.51
   * - VDD
     - S3, south, beside the neck
     - 1950.0, 22.0
     - 30.03
     - 37.54
     - 27.03
   * - VDD
     - W1, west
     - 6.0, 758.0
     - 19.02
     - 23.77
     - 17.07
   * - VDD
     - W2, west
     - 6.0, 1718.0
     - 43.65
     - 54.56
     - 39.01
   * - VSS
     - S1, south
     - 551.0, 7.0
     - 18.92
     - 23.65
     - 17.00
   * - VSS
     - S2, south
     - 1187.0, 7.0
     - 20.25
     - 25.31
     - 18.22
   * - VSS
     - S3, south, beside the neck
     - 1967.0, 7.0
     - 27.46
     - 34.33
     - 24.71
   * - VSS
     - W1, west
     - 6.0, 728.0
     - 22.85
     - 28.56
     - 20.53
   * - VSS
     - W2, west
     - 6.0, 1748.0
     - 46.27
     - 57.84
     - 41.36

The rails carry 135.76 mA at the workload and 169.70 mA at 1.25 times (release 1.5, whole run: 97.46
and 121.83 mA). Every tap carries 1.39 to 1.40 times its release 1.5 figure, and the rails more than
at release 1.3 (162.36 mA at 1.25 times, release-5, whole run), so stubs sized for an earlier release
must be checked again. The largest, west tap W2 of ``VSS``, carries 57.84 mA, within the 100 mA that
the taps near the neck are planned for. The chip's stubs to each tap must carry these currents
within its own EM rules.

Resets
======

``smp_rst_n`` and ``apb_presetn`` are asynchronous and active low. Hold ``smp_rst_n`` low for at
least 16 ``smp_clk`` cycles and 4 ``apb_pclk`` cycles (106.7 ns at 150 and 50 MHz), and
``apb_presetn`` for at least 4 cycles of each clock (80 ns), with both clocks running. Apply
``apb_presetn`` at power-up before the first APB access: since revision 4 nothing else resets the
APB half, and its outputs are unknown until then. After that the resets may be applied in any order,
alone or together. Reset the stream's consumer with ``smp_rst_n``.

In releases 1.5 and 2.0 (revisions 4 and 5) the sample reset stops the bank and drops
``dump_tvalid`` but does not reset the APB slave. The APB half sees it through a two-flop
synchronizer in ``apb_pclk``, two or three ``apb_pclk`` edges after each edge of the reset, and the
outputs behind ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` change only at ``apb_pclk`` edges.
A transfer that a sample reset meets ends with its answer if the answer had reached the APB half,
with ``apb_pslverr`` otherwise, and transfers are refused from the third edge after the reset's
assertion until the APB half sees its release. ``apb_prdata`` keeps the last answer taken
(interface description, section Resets, with the outcome in each phase of a transfer). The shortest
sample reset comes from that handshake: it must outlast 4 ``apb_pclk`` periods less 2 ``smp_clk``
periods (66.7 ns at 50 and 150 MHz, 64 ns at 125 MHz), so that the APB half has dropped its request
before the sample domain leaves reset. The 4 ``apb_pclk`` cycles cover it at any ratio of the clocks.
The APB reset alone leaves the bank streaming. ``apb_presetn`` is not to be applied alone while
``smp_clk`` is stopped.

The event counters start again from 0 after a sample reset. Bit 2 of ``CTRL`` (revisions 3 to 5)
records every sample reset until software acknowledges it, and software keeps its counts by the
rule of the interface description (section Sample reset record), so the chip need not tell software
of a sample reset. In releases 1.3 and 1.4 (revision 3) a sample reset that starts within a few
nanoseconds before the ``apb_pclk`` edge at which a transfer completes can end that transfer without
``apb_pslverr`` and with read data 0 (release 1.4's top: 2.05 to 3.00 ns before the edge at the slow
corner, runs/eco3_window_1.4.txt). Software on those releases reads ``CTRL`` once more whenever it
reads 0 in every bit. Revision 4 removed that window, and the same timed sweep on the 150 MHz top
finds none (What was run, below). Releases 1.1 and 1.2 (revision 2) have no record, and there the
chip must tell software of every sample reset.

Registers and revisions
=======================

Five revisions of the bank build from the same tree. Release 1.0 is revision 1, releases 1.1 and
1.2 are revision 2, releases 1.3 and 1.4 are revision 3, release 1.5 is revision 4, all at 125 MHz,
and release 2.0 is revision 5 at 150 MHz. The spare cells of release 1.2 and the clock gates of
release 1.4 change no function at the ports. Software tells the revisions apart by the version in
bits 7:0 of the ``ID`` register at ``0x0000``, which reads 1 to 5.

Revision 5 keeps revision 4's ports, addresses, fields and outcomes. Software written for revision
4 runs on revision 5 once it computes its epoch lengths and rate words for 150 MHz: the 125,000 that
gives 1 ms on revision 4 gives 0.833 ms here, and a rate word made for 125 MHz runs 1.2 times fast
(interface description, section The 150 MHz grade). Software written for revision 3 runs on
revision 4 unchanged, and may drop the extra read of ``CTRL`` that revision 3's window asked for.
Revision 3 adds bit 2 of ``CTRL`` to revision 2, so ``CTRL`` resets to ``0x4``, and software written
for revision 2 runs on it unchanged, since it writes 0 to that bit. Revisions 1 and 2 differ
only in the event counters, ``DROPPED`` and each channel's ``MISSED``: software written for revision
1, which clears a counter by a write after reading it, counts the same events again on every later
revision without any error, and must be changed (interface description, section Event counters).

The sections Supply, Known misses and limits and What was run give release 2.1's figures. The
sections Hand-off package, Partition timing views, Top timing views, Stream clock reference and
Spare cells still quote release 2.0's runs (release-9 and its record runs), whose layouts release
2.1 replaces with ones of the same outline, pins and flow; their figures for release 2.1 come only
from its release run. Each earlier release keeps its own package and figures:

.. list-table::
   :header-rows: 1

   * - Release
     - Package
     - Layouts rebuilt by
     - Figures of
   * - 1.5
     - ``make handoff-eco3``
     - ``make signoff-1.5``
     - release-8
   * - 1.4
     - ``make handoff-lp``
     - ``make signoff-1.4``
     - release-7
   * - 1.3
     - ``make handoff-eco2``
     - ``make signoff-1.3``
     - release-5
   * - 1.2
     - ``make handoff-spares``
     - ``make signoff-1.2``
     - release-3
   * - 1.1
     - ``make handoff-eco1``
     - ``make signoff-1.1``
     - release-2
   * - 1.0
     - ``make handoff``
     - ``make signoff-1.0``
     - release-1

Stream clock reference
======================

The top's port budgets do not count from the ``smp_clk`` pin. They count from the mean clock
arrival at the top's own registers, so the dump stream's consumer in the notch must clock its
registers with that same latency.

Budgets
-------

The functional constraints of the top set these port delays (maximum and minimum), the same values
as in release 1.5:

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

At 6.666 ns the stream's 3.6 ns and the setup uncertainty of 0.2 ns leave the bank 2.866 ns for
its own output and input paths (4.16 ns at 8.0 ns). Every one of the delays is written with
the sign-off's ``at_mean_arrival``. Before the clock tree is built that gives the plain clock. Once
it is built, the delay gets a reference pin, the clock pin of the register whose arrival (midway
between early and late) lies nearest the mean over the top's registers. Macros are no sinks of the
tree, so the mean leaves out the SRAMs and the four partitions. The sign-off reads the constraints
in one session a corner, so each corner has its own reference pin, which its effective constraints
show.

Required consumer latency
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``smp_clk`` arrival at the top's registers (ns)
     - Consumer latency required (ns)
     - Release 1.5 (ns)
   * - slow, 1.08 V, 125 C
     - 1.852
     - 1.852
     - 1.902
   * - typical, 1.20 V, 25 C
     - 1.184
     - 1.184
     - 1.230
   * - fast, 1.32 V, -40 C
     - 0.813
     - 0.813
     - 0.851

The consumer's registers on ``dump_tdata``, ``dump_tvalid``, ``dump_tlast`` and ``dump_tready``
must see the rising edge of ``smp_clk`` this long after it reaches the bank's ``smp_clk`` pin, at
each corner. The means are the top sign-off's own figures (the 150 MHz top's record run, its clocks
items, ``clock_arrival_smp_clk_func_*`` in its report; release 1.5's from release-8). The timer takes
the reference pin's late arrival for the maximum delays and its early arrival for the minimum ones.
At the top's registers these lie within the skew of 0.086 ns (``clock_skew_ns``, 0.124 ns at
release 1.5) that the same run gives, so the consumer's own skew and on-chip variation must fit
within that.

The required latency belongs to one layout of the top. Every new layout moves the mean, and the top
sign-off gives it again with every run. The consumer's clock tree is built to the figures of the
layout that the chip takes. The means of releases 1.0 to 1.3 lay within 3 ps of each other, and
release 1.4's, which release 1.5 keeps, lay 21, 14 and 7 ps later than release 1.3's (slow, typical,
fast). Release 2.0's top is a new layout, and its means lie 50, 46 and 38 ps earlier than release
1.5's, so a consumer tree built to release 1.5's figures is late by that much (Consumer clocked early
or late, below).

Relative to the rising edge at the bank's ``smp_clk`` pin, the budgets give this window at the
notch pins, taken at the mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Stream outputs valid, at the latest (ns after the launching edge)
     - Stream outputs held, at least until (ns after the next edge)
     - ``dump_tready`` expected at the pin (ns after its launching edge)
   * - slow
     - 4.718
     - 1.902
     - 1.852 to 5.452
   * - typical
     - 4.050
     - 1.234
     - 1.184 to 4.784
   * - fast
     - 3.679
     - 0.863
     - 0.813 to 4.413

The stream figures include the setup uncertainty of 0.2 ns and the hold uncertainty of 0.05 ns
(release 1.5, at 8.0 ns and 0.24 ns: valid by 6.062, 5.390 and 5.011 ns). The 150 MHz top's record
run meets every port budget at every corner in both modes. Its worst output paths are stream
outputs, with 1.028 ns of setup slack at the slow corner and 0.171 ns of hold slack at the fast
corner. These margins belong to this layout, and the consumer can rely only on the budgets.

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

For example, a consumer clocked straight from the chip's clock at the bank's pin is about 1.85 ns
early at the slow corner and keeps only about 1.75 ns of the 3.6 ns for its setup path. At the fast
corner it is about 0.81 ns early, so on ``dump_tready`` its clock-to-output and wire must add at
least that much delay beyond the top's hold margin.

The sample source and the APB master follow the same rule. The samples' 3.0 ns count from the
``smp_clk`` mean above. The APB budgets count from the ``apb_pclk`` mean, which the top sign-off
gives as 0.476 ns (slow), 0.300 ns (typical) and 0.202 ns (fast) (the 150 MHz top's record run,
``clock_arrival_apb_pclk_func_*``; release 1.5: 0.374, 0.237 and 0.157 ns).

Stream drain
============

With ``dump_tready`` held high the stream takes a word every cycle, as in release 1.5: an epoch of
384 words, every channel valid, leaves in 387 cycles. Revision 5 reads a queue SRAM at most every
other cycle, and a pair write of the collector takes the free read slot, so under back-pressure
while the collector writes, the drain can fall to 2/3 of a word a cycle (design review, 150 MHz
grade review, R1). In ``make f150-latency`` (10:31, runs/f150_latency.txt), with every channel
valid, 2,000-cycle epochs and ``dump_tready`` high at random in 80% and 95% of the cycles,
``dump_tvalid`` was low in 367 of 17,173 and in 379 of 12,699 ready cycles with more than 16 words
queued (2.1% and 3.0%), against none in revision 4. An epoch's words took up to 506 and 430 cycles
(release 1.5: 501 and 416), every word arrived and ``DROPPED`` stayed 0. The bank needs 0.19 of a
word a cycle at the shortest epoch, so a consumer that accepts at least that rate loses nothing. A
consumer that counts on a word in every ready cycle while words are queued must not.

Spare cells
===========

Both levels carry groups of spare cells, so that a later logic change can be made in the metal and
via layers alone. The 150 MHz levels insert them by the spare stage of releases 1.2 and 1.4 on their
own routed layouts, in the partition after room for them was held through placement and routing
(Fantail-OLC plan, Spare cells; Power recovery: release 1.4, As built). The stage places the groups
in fill sites and moves, resizes or removes no other cell, and every spare input is tied, so the
function stays that of the RTL. In release 2.0 the partition holds 17 groups (408 spare and tie
cells), 16 on its grid and one cover group, and the top 19 groups (456 cells), 10 on its grid, 4 in
dense areas and 5 cover groups, since cover groups are placed where the layout's registers need them
(release 1.5: 18 and 20 groups, 432 and 480 cells). Every spare of both levels is free. The places
are new: 12 of the partition's spare and tie cells keep the place of their namesakes in release 1.5,
and none of the top's. The partition's groups are part of its one layout, so each of ``u_part0`` to
``u_part3`` has them, and a change to a partition spare is made in all four copies.

Groups
------

Every group holds the same 24 cells, the 18 spares of the mix and six tie cells (Fantail-OLC
plan, Spare cells, Mix and Ties):

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
   * - ``sg13g2_sdfrbpq_1`` (scan flop with asynchronous reset)
     - 2
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1, 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nor2b_1``
     - 2, 2, 1
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1, 1, 1
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_tielo``
     - 6

A spare is named ``spare_gNN_CELL_K`` after its group and its cell without the ``sg13g2_`` prefix
(for example ``spare_g03_nand2_1_0``), a tie cell ``spare_gNN_tie_K`` and its net
``spare_gNN_tie_K_lo``. Each tie cell drives at most eight spare inputs of its own group. The tie
nets are routed on Metal1 and Metal2 only, and the spare outputs are left open. A spare
register's reset is tied active, so it holds 0, and its clock, data, scan data and scan enable are
tied low. It is therefore no clock-tree sink and in no scan chain.

Spare tables
------------

Every package since release 1.2's holds, next to the files listed under Hand-off package, one table
of spare and tie cells for each level, ``spares/olc_partition_spares.tsv`` and
``spares/fantail_olc_spares.tsv``, listed in ``MANIFEST.tsv`` like the other files. The tables are
read from each level's final DEF, one row a cell, tab-separated after a comment line and a header
line:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - Instance name
   * - ``cell``
     - Library cell
   * - ``x_um``, ``y_um``
     - Lower-left corner of the placed cell in um, from the level's own origin
   * - ``orient``
     - Orientation as the DEF gives it (``N``, ``FS`` and so on)
   * - ``group``
     - Group (``g00``, ``g01`` and so on)
   * - ``tie_nets``
     - ``PIN=NET`` for each input of a spare, and for the output of a tie cell

In the bank each partition copy sits at the place and orientation that the top's DEF gives it,
so a partition spare's place in the bank follows from those. The collection stops without writing
a package when a level's final DEF is missing, holds no spare cells, or has a spare input on no
net. The tables of both levels are in the package.

Using a spare
-------------

A metal-only change takes spares from a group near the logic that it changes. The tie net on each
spare input that the change uses is cut in Metal1 or Metal2, where the tie nets run, and the new
nets are connected to those inputs and to the spare's output. Inputs that the change does not use
stay on their tie nets. Such a change may alter the metal and via layers only, from Metal1 to
TopMetal2 with Via1 to Via4, TopVia1 and TopVia2. It never alters a base layer (Activ, GatPoly,
the implants, the contacts and the other layers below Metal1), since those hold the cells.

A spare register needs more than a data input:

- Its clock pin joins a leaf net of its domain's clock tree (``smp_clk``, or ``apb_pclk`` in the
  top), near the group.
- Its reset joins the domain's reset, the same synchronized reset as the domain's other registers.
  The tie that held it in reset is cut.
- Its scan data and scan enable either join a chain, with scan data from a neighbouring register
  of the chain, scan enable from a ``scan_en`` leaf net and the chain's new order written into
  ``scan_chains.txt``, or stay tied. A register left out of the chains is listed as untested in
  the change's record.

Frozen check of a spare change
------------------------------

A change of this kind has its own sign-off configuration, whose ``[frozen]`` table starts from the
layout that the change is made on and keeps ``base_layers`` with the other items that the change
leaves alone (``keep = ["base_layers", ...]``). That item holds when the layout has the same cells
in the same places as the start, fill cells too (sign-off command help, ``signoff help logic``,
section frozen). A change that needs a cell that no group offers, or a cell moved, is a base-layer
change and fails it.

Timing of a spare change
------------------------

The groups are placed so that every register lies within 300 um of a group in the partition and
within 400 um at the top (Fantail-OLC plan, Spare cells, Places). On the 150 MHz layouts (``make
f150-checks`` of 11:38) no register lies farther than 290.1 um from the nearest spare of any kind in
the partition, or 349.6 um at the top (release 1.5: 280.7 and 367.6 um). The top's register file
has group ``spare_g12`` 164.4 um from the centre of its registers, and the APB slave the same group
151.1 um away.

The plan derives the bounds from an estimate of the delay that a detour through a spare adds at the
slow corner, 1.03 ns for 300 um each way on Metal3 and 1.27 ns for 400 um. At 125 MHz the slack of a
deeper than typical path (the tenth percentile of the register inputs) allowed 600 um in the
partition and 500 um at the top. At 6.666 ns the partition's tenth percentile is 0.95 ns, which
allows 280 um, and 89% of its 5,941 endpoints keep the 1.03 ns that the bound costs (Fantail-OLC
plan, 150 MHz grade, Targets, measured on the partition of release 1.5's RTL at 6.666 ns). The top's
share was not measured. A change on a deeper path takes the nearest group's spares or a resized
driver. That estimate only sets the groups' places. The timing of a change must be closed on the
changed layout itself, with its own extraction and sign-off at every corner and mode. A register
that joins the clock tree also moves the tree's skew and insertion figures, and in the top the mean
arrival that the port budgets count from (Stream clock reference, above).

Earlier changes on the spares
-----------------------------

Two changes have been made on spare cells, both at the top and neither in release 2.0's layouts,
whose RTL holds both functions as ordinary cells. ECO 2 (release 1.3) took twelve spares of release
1.2's top in groups ``spare_g04``, ``spare_g05`` and ``spare_g08`` for the two registers of the
sample reset record and their gates, and ECO 3 (release 1.5) took seven gates of release 1.4's top
in groups ``spare_g06``, ``spare_g10``, ``spare_g13`` and ``spare_g15`` for the APB slave's resets
and version 4. Each was held by its frozen check to every base layer and to Metal5 and above of the
layout below it. Their packages' notes list the spares used and their nets.

What was run
============

Release 2.1, on 2026-12-27 (UTC), in the runs named at the start unless the row names another:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Both 150 MHz levels from the corrected RTL, their views and the merged GDS
     - built by ``make place final mode-sdc path_classes final_classes LEVEL=olc_partition_f150``
       (00:45) and ``LEVEL=fantail_olc_f150`` (00:48), with the flow of ``df2a7bc``
   * - the netlists against the corrected RTL (``make f150-equiv``, 03:13)
     - proved
   * - revision 5's changed units against revision 4's (``make f150-proofs``, 03:13 to 03:22)
     - proved; ``fantail_olc.sv`` and ``olc_apb_slave.sv`` are revision 4's files with the
       corrections alone, tested by ``make f150-fix-tests`` and not proved
   * - the corrections' tests (``make f150-fix-tests``, 01:17)
     - each passing on release 2.1's RTL and failing on release 2.0's as expected
   * - the partition's sign-off, with the frozen check against release 1.5's partition (ports,
       outline), DRC with the extra rules and LVS, the partition's power goal of 31.2 mW
     - the record run, SIGNOFF OPEN, 29 checks passed, the power goal open (31.45 mW); mutants
       90.0% (survivors 10, 15, 35 and 93)
   * - the top's sign-off, with the frozen check against release 1.5's top (ports, pins, pin order,
       outline), DRC and LVS of the merged GDS, the bank's power goal of 159.0 mW
     - the record run, SIGNOFF OPEN, 29 checks passed, the power goal open (162.91 mW) and the levels
       check behind the partition's open goal; mutants 90.0% (survivors 1, 12, 25 and 105)
   * - flat timing, four-state reset on the RTL and the final netlist in three reset orders, scan
       flush through every chain of both levels, utilization, TopMetal2 spacing, clock tree, EM and
       IR with the tap table, memory BIST of all 16 SRAMs on the final netlists, top views against
       flat timing, spare reach, reset crossings, clock gate activity on the workload, the timed
       sweep of the sample reset
     - ``make f150-checks``, every check passing: flat setup +0.175 ns and hold +0.031 ns,
       insertion 2.149 ns and skew 0.342 ns at the slow corner with the top's registers 0.089 ns
       from the partitions' mean (budget 0.15), IR 0.703% and 0.812%, EM 56.4%, BIST done 5,698
       cycles after the start, spare reach 276.4 and 351.2 um, the partition's start at 60.7%, no
       failing step in 2,406 of the sweep. Each check fails on its bad input (``make
       f150-checks-bad``).
   * - latencies and drain rate of both revisions (``make f150-latency``)
     - not run again outside the release run; the corrections change no latency of the table but
       the time-out's
   * - the package and its comparison with release 2.0's
     - collected only by the release run; not compared with release 2.0's package, which was not
       rebuilt
   * - the release run of release 2.1 (``make signoff`` of ``aaacecb`` from a clean checkout),
       release-10, 03:24 to 06:15
     - every step passing but both sign-offs, which fail with the release bars on the open power
       goals alone (the top's levels check behind the partition's), the records equal; the package
       collected (runs/release-10.txt)
   * - the release runs of releases 2.0 and 1.5 to 1.0
     - not run again for release 2.1; release-9, release-8, release-7, release-5, release-3,
       release-2 and release-1 hold their results

Known misses and limits
=======================

The sign-off's pending list holds the power goals of both levels: in the sustained window the
partition draws 31.45 mW against 31.2 and the bank 162.91 mW against 159.0, a budget that was set on
the whole workload run's average, and no power was cut. The rest are known and stay as they are:

- Under back-pressure while the collector writes, the stream drains at no less than 2/3 of a word a
  cycle, and ``dump_tvalid`` can be low in a ready cycle while words are queued (Stream drain,
  above). The two directed cases of design review R1 (one cycle of ``dump_tready`` low during a
  write, and pair writes every third cycle) are run on the queue alone by ``make f150-queue``
  (runs/f150_queue.txt), outside the release run; the random runs of ``make f150-latency`` cover
  the rate at full chip.
- A write that timed out while ``smp_clk`` was stopped is carried out when the clock returns (design
  review, ECO 3, G6; in every revision). The sample reset clears the stale request only while
  ``apb_pclk`` runs.
- A sample reset shorter than 4 ``apb_pclk`` periods less 2 ``smp_clk`` periods can let a write
  that ended with ``apb_pslverr`` be carried out after the reset (G3). The stated shortest length
  covers it.
- The APB outputs are unknown from power-up until the first ``apb_presetn`` (G4).
- The timed sweep (``eco3-window``) moves the sample reset's start, not its length, with an ideal
  APB master that samples at the port's clock edge, one set of SDF values a corner and no on-chip
  variation.
- The bench does not catch every mutant of the design. The 150 MHz partition's record run found
  4 survivors (10, 15, 35 and 93, four of release 1.4's partition's five), and the 150 MHz top's
  found 4 (1, 12, 25 and 105; release 1.4's top: 1, 11, 24 and 105). Survivor 35 makes the
  partition's request slave read a dump SRAM once more, which no output sees. The top's survivor 1
  holds the clear of one channel's high-part gate at 1, so the gate never shuts and the channel only
  draws more power. The bench cannot see that, and the gate activity check fails on gates forced
  open this way (its bad input in ``make f150-checks-bad``). The top's survivors 12 and 25 have
  not been analysed yet. The README lists the survivors of the earlier releases with what was found
  of each.
- The counters' wrap from 65,535 to 0 was simulated only with values deposited near it, on release
  1.3's sources, not by counting 65,535 events. The longest epoch is simulated at the largest sums
  (the bench's ``longest_epoch`` run in the 150 MHz top's record run: 192 sums of 1,572,858 and 192
  of 786,429).
- A metal-only change through a spare at the 300 um bound costs about 1.03 ns at the slow corner,
  which 89% of the partition's endpoints keep at 6.666 ns, and the top's share was not measured
  (Timing of a spare change, above).
- The top carries no clock gates. The plan's gates on the skid buffer and the ``CFG`` shadow were
  taken out in release 1.4, since the top's tree builder hung them at leaf depth (Fantail-OLC plan,
  Power recovery: release 1.4, As built).
- The worst EM figure is 56.4% of the DC limit (target 60%), on a Via1 array of the partition's
  ``VSS`` grid (Supply, above).
- The sign-off leaves the kit's extra DRC rules out of a release run of this size, so a release
  run checks the deck's main rules only (590 rules at each level in release-2). Both 150 MHz levels
  passed the whole deck with the extra rules (862 rules) in their record runs, with the partition a
  black box at the top.
- ``apb_penable`` is not read. The APB slave takes a transfer from ``apb_psel`` in the setup
  phase and answers no earlier than the access phase, so a master that stretches the setup phase,
  which APB3 does not allow, would start the access early.
- The stream's port budgets count from the mean clock arrival at the top's registers, so the
  consumer in the notch must clock its registers that much later (Stream clock reference, above).
- Power, IR drop and EM figures rest on typical-corner power from the workload run's activity
  with the Liberty power models, without glitch power, so they are estimates.
- The bench holds ``scan_mode`` at 1 for the first 1.5 ns at power-up, because the simulator
  applies an asynchronous reset only on an edge.
- Releases 1.0 to 1.4 only: a sample reset that starts in a short window before the ``apb_pclk``
  edge at which an APB transfer completes can end it without ``apb_pslverr`` and with read data 0
  (design review, ECO 2, F1; Resets, above). Revisions 4 and 5 close it.
