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

These notes describe release 1.5, revision 4 of the bank: release 1.4 with the APB slave reset by
``apb_presetn`` alone and the sample reset taken into ``apb_pclk`` through a synchronizer, so that
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` change only at ``apb_pclk`` edges, and
``ID[7:0]`` reading 4 (Resets and Registers and revisions, below; Fantail-OLC interface, revision
4). The change is ECO 3, made in the metal layers alone on release 1.4's routed top, on seven of its
spare cells; the partition is release 1.4's low-power partition, file for file (Fantail-OLC plan,
ECO 3). For the integrator:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 against release 1.4
   * - Outline, ports, pins, pin order, supply taps
     - unchanged (the frozen check of the ECO 3 top holds them, with every cell and place)
   * - Resets
     - ``smp_rst_n`` no longer resets the APB half; apply ``apb_presetn`` at power-up before the
       first APB access (Resets, below)
   * - ``ID[7:0]``
     - reads 4
   * - Partition files
     - the same bytes as release 1.4's (GDS, LEF, Liberty views, netlist, SPEF, SDC, spare table);
       its supply reports name release 1.5's run
   * - Top abstract, SDC
     - the same bytes as release 1.4's
   * - Top GDS, netlist, SPEF, Liberty views, supply reports, spare table
     - new: ECO 3's wiring; the Liberty views keep every pin and all but one arc (Hand-off package,
       below)
   * - Spare tables
     - the top's lists the seven spares that ECO 3 used on their new nets (ECO 3 on the spares,
       below)

Release 1.4 was the low-power implementation of revision 3, with release 1.3's function, register
interface (``ID[7:0]`` reads 3), outline, pins, pin order and supply taps; the partition gates the
clocks of register groups that load seldom (the correlator's high accumulator parts, the NCO rates
and chip history, the missed-epoch counters), and both levels were laid out anew (Fantail-OLC plan,
Power recovery: release 1.4).

Release 1.3 was release 1.2 with ECO 2, a change made in the metal layers alone on spare cells of
release 1.2's routed top: bit 2 of ``CTRL`` records every sample reset until software acknowledges
it, and ``ID[7:0]`` reads 3 (Registers and revisions, below; Fantail-OLC interface, section Sample
reset record). Its partition was release 1.2's spared partition, file for file. Release 1.4 builds
the same function from revision 3's RTL, so ECO 2's wiring of spares is not in its layout, nor in
release 1.5's, which starts from release 1.4's. The
sections ECO 2 on the spares and, where they say so, Spare cells describe release 1.3's layout and
are kept as its record. Release 1.2 had added groups of spare cells to release 1.1 (revision 2),
which ECO 1 had made on release 1.0's layouts.

The package of release 1.5 is built by ``make handoff-eco3`` as a step of the release run (``make
signoff`` from a clean checkout); ``make handoff-lp`` (in a ``make signoff-1.4`` run) still builds
release 1.4's. The figures below come from these runs (2026-12-26, UTC) unless a figure names
another:

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Result
   * - the ECO 3 top's record run
     - ``signoff run signoff/fantail_olc_eco3.toml --record``, every check, 06:06 to 06:47, on the
       layout of commit ``2312498``
     - SIGNOFF PASS, 31 checks, bank 116.95 mW, 38 nets rerouted (bound 45)
   * - release-8, the release run of release 1.5
     - ``make signoff`` of the release commit (README, section Release 1.5) from a clean checkout
       into an empty build folder: rebuilds every layout, makes ECO 3, signs off both release 1.5
       levels with the release bars and collects the package with these notes
     - every step passing (06:52 to 08:29), both levels SIGNOFF PASS, 34 figures, none failed
   * - the low-power partition's record run
     - ``signoff run signoff/olc_partition_lp.toml --record``, every check, the kit's extra DRC
       rules among them (862 rules), 00:10 to 00:44, on the layout of commit ``f462232`` (the
       same bytes as ``7f69b2d``'s)
     - SIGNOFF PASS, 30 checks, workload power 22.433 mW
   * - the low-power top's record run
     - ``signoff run signoff/fantail_olc_lp.toml --record``, every check, the extra DRC rules
       among them, 00:45 to 01:24, on the layout of ``9e1daa5`` (the same bytes as ``7f69b2d``'s)
     - SIGNOFF PASS, 31 checks, bank 116.95 mW
   * - ``make lp-checks`` of 00:45 to 00:57
     - The project's own checks on the release 1.4 layouts, then ``make lp-checks-bad`` (00:58)
     - every check passing, every bad input failing as expected
   * - the test package of 01:27
     - ``make handoff-lp HANDOFF_RUN=test`` at commit ``858e7b7``, from the layouts of the record
       runs, compared with release 1.3's package (Hand-off package, below)
     - 32 files
   * - release-7, the release run
     - ``make signoff`` of the release commit (README, section Release 1.4) from a clean checkout
       into an empty build folder: rebuilds the same layouts, signs off both levels with the
       release bars and collects the package with these notes
     - in the README, section Release 1.4; release-6 (commit ``7f69b2d``, 01:28 to 02:49) built the
       same layouts and passed every step but the manifest's bad input

Figures of release 1.3 come from release-5, its release run (``make signoff`` of commit
``03ec882``, 2026-12-25 21:16 to 22:27), its record runs (the ECO 2 top's, 19:19 to 19:56 on
2026-12-25, and the spared partition's, 14:30 to 15:02) and ``make eco2-checks`` (19:19 to 19:27).
Figures of release 1.2 come from release-3 (``make signoff`` of commit ``0cdeb85``, 15:41 to
16:56), and of release 1.1 from release-2 (commit ``507acfa``).

Hand-off package
================

``make handoff-eco3`` collects the package of release 1.5 from the low-power partition and the ECO 3
top into ``build/handoff_eco3``, and ``make handoff-lp`` release 1.4's into ``build/handoff_lp``; each
writes ``MANIFEST.tsv`` there: each file's size and SHA-256, the level and
stage that built it and when, whether a second build gave the same bytes, the commit and the run.
The package holds the same 32 files as release 1.3's, the two spare tables among them (Spare
tables, below). ``make handoff-eco2`` still collects release 1.3's package into
``build/handoff_eco2`` (``make signoff-1.3`` builds its layouts), ``make handoff-spares`` release
1.2's, ``make handoff-eco1`` release 1.1's and ``make handoff`` release 1.0's.

Release 1.5's package (release-8) against release 1.4's (release-7), file by file by SHA-256, the
top's Liberty views pin by pin and arc by arc: of the 32 files, 15 repeat release 1.4's bytes, every
partition file but its two supply reports (GDS, LEF, three Liberty views, netlist, three SPEF, two
SDC, spare table), the top's LEF abstract and its two SDC files. The top's GDS, netlist, SPEF and
spare table carry ECO 3's wiring; the spare table lists the seven spares that ECO 3 used on their new
nets. The top's Liberty views keep all 210 pins and 822 of their 823 arcs: the recovery arc of
``smp_rst_n`` against ``apb_pclk`` is gone, since the sample reset no longer reaches a register of
``apb_pclk`` as a reset. At the slow corner ``apb_psel``'s setup against ``apb_pclk`` grows by up to
0.56 ns (the refusal and the request now pass two more gates), ``apb_presetn``'s recovery by 0.17 ns,
``apb_pready``'s and ``apb_pslverr``'s clock-to-output by 14 ps, and every other value moves by 10 ps
or less. The supply reports name the new run; the tap currents are release 1.4's (Supply, below).
The interface description is revision 4's. In the package that release-8 collected, the integration
notes were still release 1.4's text (the release commit ``db5cc81`` did not yet carry these notes);
a second collection from release-8's layouts at the commit that does (runs/handoff_manifest_eco3.tsv)
gives all other 31 files with the same bytes as release-8's. A chip set up on release 1.4 keeps its
floorplan, abstracts and SDC, and must take the new GDS, netlist, SPEF and Liberty views and be timed
again with them.

For release 1.4, we compared the test package of 2026-12-26 01:27 (``make handoff-lp HANDOFF_RUN=test``, built from
the layouts of the record runs) with release-5's package of release 1.3, file by file by SHA-256,
the abstracts pin by pin and shape by shape, the Liberty views pin by pin and arc by arc, and the
SDC files line by line. Release-6 collects its package from a rebuild of the same layouts; the
comparison was not repeated on it. Of the 32 files only the interface description repeats release
1.3's bytes. The others change as follows:

- Abstracts. The top's holds the same 212 pins (210 signal pins and the two supply pins) in the
  same order, with the same shapes, and the same eight obstructions. The partition's holds the same
  143 pins in the same order, every signal pin and ``VSS`` with the same shapes, and the same 56
  obstructions but one: the ``VDD`` strap at x = 876.18 um ends at y = 1206.04 um, 0.41 um short
  of release 1.3's 1206.45 um, and its TopMetal1 obstruction with it. Only the antenna figures
  differ otherwise (61 of the top's pins, 140 of the partition's), since the wiring behind the pins
  is new. A chip floorplan set up on release 1.3 can stay.
- SDC. The four files set release 1.3's clocks, modes and port delays with the same values. Each
  port delay names the clock pin of another register as its reference (Stream clock reference,
  below), for example ``u_dump_queue.odd_word[32]`` for the stream in place of
  ``u_dump_queue.dump_tdata[39]``.
- Liberty views. Both levels keep every pin and arc of release 1.3's (the top 210 pins and 413
  arcs, the partition 141 and 279 at each corner), with the values of the new layouts. At the slow
  corner, at each table's smallest slew and load, the top's stream outputs come up to 0.64 ns
  earlier (``dump_tdata[60]``, 2.608 ns against release 1.3's 3.250 ns) and the APB outputs up to
  0.29 ns later (``apb_pready``). The sample inputs' setup and hold move by at most 0.11 ns, the
  APB inputs' by at most 0.28 ns, ``smp_rst_n``'s setup by 0.72 ns and the scan ports' by up to
  1.34 ns, since the chains are stitched anew. The clock pins' insertion moves by at most 0.04 ns.
  In the partition, on the same terms, setup and hold move by 0.10 ns on the median and by up to
  0.66 ns, clock-to-output by 0.04 ns on the median and up to 0.20 ns, and the ``smp_clk`` pin
  presents 32.5 fF in the typical view against 25.2 fF.
- GDS, netlists and SPEF are those of the new layouts, the supply reports give release 1.4's
  currents, drops and EM figures (Supply, below), the spare tables list the new groups (Spare
  cells, below), and the integration notes are a later text.

A chip set up on release 1.3 can keep its floorplan and supply stubs. It must take the new
abstracts (for their antenna figures), GDS, netlists, SPEF, SDC and views, and be timed again with
them. The GDS, netlists and SPEF
were compared by SHA-256 alone.

For release 1.3, against release 1.2's package (release-3's manifest,
``runs/handoff_manifest_spares.tsv``), release-5's package (``make signoff`` of ``03ec882``): every
partition file (GDS, LEF, Liberty views, netlist, SPEF, SDC, spare table), the top's LEF abstract
and the top's two SDC files are the same bytes. The top's GDS, netlist and SPEF change with ECO 2's
wires. The top's Liberty views keep every pin and arc, and their values move by at most 0.08 ps (a
development build of the same layout). The supply reports name the new layout and checks' folder,
and the top's workload power rises by 0.02 mW, which moves the tap currents in the last digit. The
top's spare table lists the twelve spares that ECO 2 used on their new nets. The two documents are
revision 3's. A second collection of the package from another checkout of ``03ec882`` gave all 32
files with the same bytes as release-5's (``runs/handoff_manifest_eco2.tsv``). A chip set up on
release 1.2 can keep its floorplan and abstracts and must take the new GDS, netlist, SPEF and views.

The spare stages of release 1.2 moved no port, pin or outline and changed no constraint. Both
abstracts hold the same pins, shapes and obstructions as release 1.1's, but the two supply pins now
come first in the file, because the spared database is read back from DEF, so the files are not the
same bytes. The partition's Liberty views keep every pin and arc of release 1.1's, and their values
move by at most 15 ps where the router moved a neighbouring wire. A chip floorplan set up on release
1.1 can stay. The GDS, the Liberty views, the netlists, the SPEF and the supply reports are new and
must replace release 1.1's. (ECO 1 had left both abstracts and all four SDC files the same bytes as
release 1.0's.)

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How to use it
   * - ``gds/fantail_olc.gds``
     - The bank's layout, merged with the four partition copies and the kit's cell and SRAM layouts
     - Place it as the block ``fantail_olc``; it passed the kit's LVS deck and its DRC deck with
       the extra rules in the low-power top's record run. Fill and the chip's ring are the chip's.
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
     - These notes and the interface description (ports, resets, registers, and how the two
       revisions differ)
     - Read first.

Partition abstract
------------------

The abstract keeps the pins of the tool's own abstract and replaces its obstructions. Metal1 to
Metal5 are closed over the whole block. TopMetal1 is closed only over the block's own supply
shapes (51 of them), so that the top runs its own TopMetal1 straps between them. The supply pins
``VDD`` and ``VSS`` are the partition's TopMetal1 straps. Each release's abstract is written by
the same script from its final database. The ECO partition's came out the same, byte for byte, as
release 1.0's. The spared partition's holds the same pins, shapes and obstructions, but lists the
two supply pins first. The low-power partition's holds release 1.3's pins in their order, but one
``VDD`` strap ends 0.41 um lower (Hand-off package, above).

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
lie on three edges (the top ECO flow's abstract report; the spare stages move no pin, and release
1.4 copies every pin from release 1.3's layout): 154 on the notch's south-facing edge (APB and the
dump stream, on Metal4), 42 on the west edge (scan) and 14 on the south edge (samples, reset and
``smp_clk``).

The merged GDS holds the low-power partition's layout in each of the four places. It passed the
kit's LVS deck and the DRC deck with the extra rules (862 rules) in the low-power top's record run,
with the partition checked in its own run. The partition's GDS passed both, DRC with the extra
rules, in the low-power partition's record run.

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
20 ps. In ``make lp-checks`` of 2026-12-26 00:45 the largest difference is 6 ps (5 ps in release
1.3's ``make eco2-checks``), on the APB ports, where the wrapper hangs the clock pin's capacitance
on the driver as one lump. The check counts budgets from the clock pin, because a view has no
registers to take a mean arrival from.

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
(Fantail-OLC plan, Power plan, Checks) in ``make lp-checks`` of 2026-12-26 00:45 measured 0.371%
(VDD) and 0.421% (VSS) for the top, 0.038% and 0.026% for a partition, and 0.512% and 0.559% for
both at 1.25 times. Release 1.3's were 0.510% and 0.565% for the top, 0.030% for a partition and
0.675% and 0.743% for both (release-5's supply reports). At 1.25 times the workload current the
worst supply wire carries 31.7% of the DC limit (top, VDD, Metal1 at 2332.84, 1099.98 um; release
1.3: 35.4%, top, VSS, Metal4 over a bias SRAM) and the worst supply via 40.3% (partition, Via1,
VDD, at 917.68, 1175.58 um; release 1.3: 33.8%), against the target of 60%.

The clock trunk's worst via, the 2x2 array on the stub net at the stub buffer, carries 50.2%
(release 1.3: 40.3%). The stub charges the four partitions' clock pins, and the low-power
partition's pin presents 32.5 fF in its typical view against 25.2 fF, so the stub charges
154.7 fF a cycle against 124.1 fF. It is the worst EM figure of the bank, 9.8 points under the
target.

The top's power run counts each partition copy at 22.44 mW (the low-power partition's own
22.433 mW, rounded up; release 1.3: 32.14 mW), and the top's solver carries 117.0 mW in all
(release 1.3: 156.0 mW). The current out of each tap, as the EM check derives it from that run
(``make lp-checks`` of 2026-12-26 00:45, ``supply/taps.csv``), with release 1.3's from release-5's
package:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap
     - TopMetal2 centre (um)
     - At the workload (mA)
     - At 1.25 times (mA)
     - Release 1.3 at 1.25 times (mA)
   * - VDD
     - S1, south
     - 534.0, 22.0
     - 14.56
     - 18.20
     - 24.35
   * - VDD
     - S2, south
     - 1170.0, 22.0
     - 16.41
     - 20.51
     - 26.91
   * - VDD
     - S3, south, beside the neck
     - 1950.0, 22.0
     - 21.62
     - 27.03
     - 34.25
   * - VDD
     - W1, west
     - 6.0, 758.0
     - 13.66
     - 17.07
     - 22.96
   * - VDD
     - W2, west
     - 6.0, 1718.0
     - 31.21
     - 39.01
     - 53.89
   * - VSS
     - S1, south
     - 551.0, 7.0
     - 13.60
     - 17.00
     - 22.60
   * - VSS
     - S2, south
     - 1187.0, 7.0
     - 14.58
     - 18.22
     - 23.84
   * - VSS
     - S3, south, beside the neck
     - 1967.0, 7.0
     - 19.77
     - 24.71
     - 31.40
   * - VSS
     - W1, west
     - 6.0, 728.0
     - 16.42
     - 20.53
     - 27.45
   * - VSS
     - W2, west
     - 6.0, 1748.0
     - 33.09
     - 41.36
     - 57.06

The rails carry 97.46 mA at the workload and 121.83 mA at 1.25 times (release 1.3: 162.36 mA).
Release 1.5's tap currents are release 1.4's to the last digit given (``make eco3-checks`` in
release-8, against release-7's table): ECO 3 moves the top's workload power from 116.920 to 116.921
mW in the supply reports' own accounting.
Every tap carries less than at release 1.3, so stubs sized for release 1.3's currents also carry
release 1.4's. The chip's stubs to each tap must carry these currents within its own EM rules.

Resets
======

``smp_rst_n`` and ``apb_presetn`` are asynchronous and active low. Hold ``smp_rst_n`` low for at
least 16 ``smp_clk`` cycles and 4 ``apb_pclk`` cycles, and ``apb_presetn`` for at least 4 cycles of
each clock, with both clocks running. Apply ``apb_presetn`` at power-up before the first APB access:
in revision 4 nothing else resets the APB half, and its outputs are unknown until then. After that
the resets may be applied in any order, alone or together. Reset the stream's consumer with
``smp_rst_n``.

In release 1.5 (revision 4) the sample reset stops the bank and drops ``dump_tvalid`` but no longer
resets the APB slave: the APB half sees it through a two-flop synchronizer in ``apb_pclk``, two or
three ``apb_pclk`` edges after each edge of the reset, and the outputs behind ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` change only at ``apb_pclk`` edges. A transfer that a sample reset
meets ends with its answer if the answer had reached the APB half, with ``apb_pslverr`` otherwise,
and transfers are refused from the third edge after the reset's assertion until the APB half sees
its release; ``apb_prdata`` keeps the last answer taken (interface description, revision 4, section
Resets, with the outcome in each phase of a transfer). The shortest sample reset comes from that
handshake: it must outlast 4 ``apb_pclk`` periods less 2 ``smp_clk`` periods (64 ns at 50 and 125
MHz), so that the APB half has dropped its request before the sample domain leaves reset; the 4
``apb_pclk`` cycles cover it at any ratio of the clocks. The APB reset alone leaves the bank
streaming. ``apb_presetn`` is not to be applied alone while ``smp_clk`` is stopped.

The event counters start again from 0 after a sample reset. Bit 2 of ``CTRL`` (revisions 3 and 4)
records every sample reset until software acknowledges it, and software keeps its counts by the
rule of the interface description (section Sample reset record); the chip need not tell software of
a sample reset. In releases 1.3 and 1.4 (revision 3) the record has one limit, which revision 4
removes: a sample reset that starts in a window of a few nanoseconds before the ``apb_pclk`` edge at
which a transfer completes can end that transfer without ``apb_pslverr`` and with read data 0
(release 1.4's top: 2.05 to 3.00 ns before the edge at the slow corner, ``make eco3-window
ECO3_WINDOW_LAYOUT=1.4``, runs/eco3_window_1.4.txt). A chip on those releases that cannot keep
``smp_rst_n`` away from APB transfers has its software read ``CTRL`` once more whenever it reads 0
in every bit. Releases 1.1 and 1.2 (revision 2) have no record: there the chip must tell software
of every sample reset, as their notes say.

Registers and revisions
=======================

Four revisions of the bank build from the same tree. Release 1.0 is revision 1, releases 1.1 and
1.2 are revision 2, since the spare cells change no function, releases 1.3 and 1.4 are revision 3,
since release 1.4's clock gates keep each unit's function at its ports, and release 1.5 is revision
4, which changes the resets of the APB slave and the version alone. Revisions 1 and 2 differ
only in the event counters, ``DROPPED`` and each channel's ``MISSED`` (interface description,
section Event counters); revision 3 adds bit 2 of ``CTRL`` to revision 2 (section Sample reset
record), whose reset value is therefore ``0x4``. Software tells them apart by the version in bits
7:0 of the ``ID`` register at ``0x0000``, which reads 1, 2, 3 and 4. Software written for revision 3
runs on revision 4 unchanged, and may drop the extra read of ``CTRL`` that revision 3's limit asked
for (Resets, above). Software written for revision 2 runs on revision 3 unchanged, since it writes 0 to ``CTRL`` bit 2 (an arm or a stop does), which
changes nothing. Software written for revision 1, which clears a counter by a write after reading
it, counts wrongly on revision 2 without any error: the write changes nothing, so every later read
counts the same events again. Such software must be changed before it runs on revision 2. The
interface description (section Event counters) gives one method that serves both revisions. The
views and figures in these notes are those of release 1.5, from the runs named at the start.
Release 1.4's package, which ``make handoff-lp`` builds (in ``make signoff-1.4``), has the same
partition files and its own top files, and its figures are those of release-7. Release 1.3's
package, which ``make handoff-eco2`` builds, has its own views of both levels, and its figures
are those of release-5. Release 1.2's package, which ``make handoff-spares`` builds, has its own top
views, and its figures are those of release-3. Release 1.1's package, which ``make handoff-eco1``
builds, has its own views, and its figures are those of release-2. Release 1.0's package, which
``make signoff-1.0`` builds, has the same abstracts and SDC files as release 1.1's but its own GDS,
Liberty views, netlists, SPEF and supply reports, and its figures are those of release-1.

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
     - Release 1.3 (ns)
   * - slow, 1.08 V, 125 C
     - 1.902
     - 1.902
     - 1.881
   * - typical, 1.20 V, 25 C
     - 1.230
     - 1.230
     - 1.216
   * - fast, 1.32 V, -40 C
     - 0.851
     - 0.851
     - 0.844

The consumer's registers on ``dump_tdata``, ``dump_tvalid``, ``dump_tlast`` and ``dump_tready``
must see the rising edge of ``smp_clk`` this long after it reaches the bank's ``smp_clk`` pin, at
each corner. The means are the top sign-off's own figures (the low-power top's record run, its
clocks items, ``clock_arrival_smp_clk_func_*`` in its report; release 1.3's from release-5). The
timer takes the reference pin's late arrival for the maximum delays and its early arrival for the
minimum ones; at the top's registers these lie within the skew of 0.124 ns (``clock_skew_ns``,
0.126 ns at release 1.3) that the same run gives, so the consumer's own skew and on-chip variation
must fit within that.

The required latency belongs to one layout of the top. Every new layout moves the mean, and the top
sign-off gives it again with every run. The consumer's clock tree is built to the figures of the
layout that the chip takes. ECO 1 kept the clock tree but for the one register that it removed, and
its means lay 2 ps later than release 1.0's (1.880, 1.216 and 0.844 ns in release-2, against 1.878,
1.214 and 0.842 ns in release-1). The spare stages kept the tree, since no spare register is a sink,
and the means moved by less than 0.1 ps, which is enough to round the slow corner's up to 1.881 ns.
ECO 2 hung its two registers on existing leaves, and release 1.3's means are release 1.2's to the
picosecond. Release 1.4's top is a new layout, and its means lie 21, 14 and 7 ps later than release
1.3's (slow, typical, fast). A consumer tree built to release 1.3's figures is early by that much
(Consumer clocked early or late, below).

Relative to the rising edge at the bank's ``smp_clk`` pin, the budgets give this window at the
notch pins, taken at the mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Stream outputs valid, at the latest (ns after the launching edge)
     - Stream outputs held, at least until (ns after the next edge)
     - ``dump_tready`` expected at the pin (ns after its launching edge)
   * - slow
     - 6.062
     - 1.952
     - 1.902 to 5.502
   * - typical
     - 5.390
     - 1.280
     - 1.230 to 4.830
   * - fast
     - 5.011
     - 0.901
     - 0.851 to 4.451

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
corner it is about 0.85 ns early, so on ``dump_tready`` its clock-to-output and wire must add at
least that much delay beyond the top's hold margin.

The sample source and the APB master follow the same rule. The samples' 3.0 ns count from the
``smp_clk`` mean above. The APB budgets count from the ``apb_pclk`` mean, which the top sign-off
gives as 0.374 ns (slow), 0.237 ns (typical) and 0.157 ns (fast) (the low-power top's record run,
``clock_arrival_apb_pclk_func_*``; release 1.3: 0.378, 0.238 and 0.158 ns).

Spare cells
===========

Both levels carry groups of spare cells, so that a later logic change can be made in the metal and
via layers alone. Release 1.2 added them to release 1.1's routed layouts (Fantail-OLC plan, Spare
cells). Release 1.4 inserts groups of the same mix by the same spare stage on its own routed
layouts, after room for them was held through placement and routing (Fantail-OLC plan, Power
recovery: release 1.4, As built). The stage places the groups in fill sites and moves, resizes or
removes no other cell, and every spare input is tied, so the function stays that of the RTL. In
release 1.4 the partition holds 18 groups (432 spare and tie cells), as in releases 1.2 and 1.3, and
the top 20 groups (480 cells) against 15 (360 cells), since its groups may spread 60 um round their
place and cover groups are placed for a 350 um reach. Release 1.5 keeps these layouts and groups;
ECO 3 used seven of the top's spares (ECO 3 on the spares, below), and every other spare of both
levels is free. The places
are new (no spare keeps the place of its namesake in release 1.3). The partition's groups are part
of its one layout, so each of ``u_part0`` to ``u_part3`` has them, and a change to a partition spare
is made in all four copies.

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

Every package since release 1.2's (``make handoff-spares``) holds, next to the files listed under
Hand-off package, one table of spare and tie cells for each level,
``spares/olc_partition_spares.tsv`` and ``spares/fantail_olc_spares.tsv``, listed in
``MANIFEST.tsv`` like the other files. The tables are read from each level's final DEF, one row a
cell, tab-separated after a comment line and a header line:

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
layout that the change is made on (release 1.2's for ECO 2) and keeps ``base_layers`` with the other
items that the change leaves alone (``keep = ["base_layers", ...]``). That item holds when the
layout has the same cells in the same places as the start, fill cells too (sign-off command help,
``signoff help logic``, section frozen). A change that needs a cell that no group offers, or a cell
moved, is a base-layer change and fails it.

Timing of a spare change
------------------------

The groups are placed so that every register lies within 300 um of a group in the partition and
within 400 um at the top (Fantail-OLC plan, Spare cells, Places). On the release 1.4 layouts (``make
lp-checks``, 2026-12-26 00:45) no register lies farther than 280.7 um from the nearest spare of any
kind in the partition, or 367.6 um at the top (release 1.2's spared layouts: 286.4 and 375.7 um).
The top's register file has group ``spare_g14`` 143.6 um from the centre of its registers, and the
APB slave ``spare_g15`` 160.6 um away (58.8 and 113.4 um in release 1.2's and 1.3's layout). The
plan derives the bounds from an estimate of the delay that a detour through a spare adds at the slow
corner, which allows 600 um in the partition and 500 um at the top on Metal3 against the slack of a
deeper than typical path (the tenth percentile of the register inputs). That estimate only sets the
groups' places. The timing of a change must be closed on the changed layout itself, with its own
extraction and sign-off at every corner and mode. A register that joins the clock tree also moves
the tree's skew and insertion figures, and in the top the mean arrival that the port budgets count
from (Stream clock reference, above).

ECO 2 on the spares
-------------------

This section describes release 1.3's layout. Release 1.4's top is synthesized from revision 3's
RTL, so its two registers (``u_register_file.reset_acknowledged`` and ``ctrl_read``) and their
gates are ordinary cells of the netlist, and none of its spares is used.

Release 1.3 takes twelve of the top's spares for revision 3 (Fantail-OLC plan, ECO 2), all in
``spare_g04``, ``spare_g08`` and ``spare_g05`` at the top; the partition's spares are all left.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_g04_sdfrbpq_1_1``
     - register *acknowledged* (output net ``u_register_file.reset_acknowledged``), on
       ``smp_clk`` leaf ``clknet_leaf_131_smp_clk_branch_2``, in scan chain 17 after
       ``u_time_base.sample_count[7]``
   * - ``spare_g05_sdfrbpq_1_0``
     - register *CTRL read* (``u_register_file.ctrl_read``), on leaf
       ``clknet_leaf_329_smp_clk_branch_2``, in chain 17 after ``u_bank_bist.u_march.state[0]``
   * - ``spare_g04_nand2_1_0``, ``spare_g04_nand2_1_1``, ``spare_g04_nor2_1_0``,
       ``spare_g08_nand2_1_1``, ``spare_g08_nor2_1_0``, ``spare_g08_o21ai_1_0``,
       ``spare_g08_a21oi_1_0``, ``spare_g08_inv_1_1``, ``spare_g05_nor2_1_0``, ``spare_g05_inv_1_0``
     - the two registers' next values, read-data bit 2 and the version in read-data bit 0

Left: 258 of the top's 270 spares (and all its 90 tie cells, whose nets now drive fewer inputs) and
all 324 of the partition's (108 tie cells). Chain 17 holds 1,085 registers. Both registers sit
directly on a leaf that had a free load, so the clock tree's insertion and skew are release 1.2's
(1.997 ns and 0.396 ns at the slow corner, ``make eco2-checks``). ECO 2 changed the masks of
Metal1 to Metal4 and Via1 to Via3; the frozen check holds every base layer and Metal5, TopMetal1,
TopMetal2, Via4, TopVia1 and TopVia2 to release 1.2's (the ECO 2 top's record run: no cell added,
removed, resized or moved, 45 nets rerouted against the plan's bound of 60). The two cells whose
loads moved to spares (``eco1_cell_36``, ``_18523_``) stay in place with open outputs.

ECO 3 on the spares
-------------------

Release 1.5 takes seven of the top's spares for revision 4 (Fantail-OLC plan, ECO 3); the
partition's spares are all left. Each was found by query as the free spare of its kind nearest the
cells on its nets, with no group giving its last spare of a kind, so every group keeps its whole mix:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_g13_nand2_1_0``, ``spare_g06_inv_1_0``, ``spare_g06_nand2_1_0``
     - read-data bit 2 ORed with the ``ID`` term in ``EXECUTE`` (version 4)
   * - ``spare_g15_nand2_1_0``, ``spare_g15_inv_1_0``
     - the refusal register's next value ANDed with ``settle[1]``
   * - ``spare_g10_nand2_1_0``, ``spare_g10_inv_1_0``
     - the request's next value ANDed with the synchronizer's view of the sample domain

The rest of the change moves pins between existing nets: the APB reset synchronizer's two flops and
its scan bypass to ``apb_presetn`` (the AND ``_17736_`` of both resets keeps its inputs, its output
open), the sample-ready synchronizer's first data pin to a leaf of the sample reset's tree and both
its reset pins to a leaf of the APB reset's, and the ``ID`` term's input into read-data bits 0 and 1
to the tie-low net ``spare_g06_tie_5_lo``. No register is added, so no clock tree and no scan chain
changes. Left: 353 of the top's 360 spare gates and registers (and all its 120 tie cells) and all
of the partition's. The farthest register from a free spare of each kind stays 367.6 um at the top
(bound 400 um). ECO 3 changed the masks of Metal1 to Metal4 and Via1 to Via3; the frozen check
holds every base layer and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 to release
1.4's (no cell added, removed, resized or moved, 38 nets rerouted against the plan's bound of 45).
One net that only lost a pin and is wired on Metal5 (``net5670``) keeps its wiring less the branch
to that pin.

What was run
============

Release 1.5, in release-8 unless the row names another run:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ECO 3 on release 1.4's routed top, its views and the merged GDS
     - built by ``make final LEVEL=fantail_olc_eco3`` (the release run rebuilds release 1.4's
       levels first, byte for byte)
   * - the ECO 3 top's sign-off, with the frozen check against release 1.4's top (ports, pins, pin
       order, outline, placement, clock tree, base layers, Metal5 and above), DRC and LVS of the
       merged GDS, the bank's power goal of 132.5 mW
     - the record run and release-8, SIGNOFF PASS, 31 checks, 116.95 mW
   * - the partition's sign-off (release 1.4's partition)
     - release-8, SIGNOFF PASS
   * - the ECO 3 netlist against revision 4's RTL (``make eco3-equiv``, and the sign-off's equiv
       and rtl checks)
     - proved
   * - the revision 4 reset tests on release 1.4's RTL and on revision 4's (``make eco3-case``,
       ``make eco3-case-bad``)
     - fail on release 1.4 in 174 of 186 cases, all of the changed kinds; pass on revision 4;
       the bad input (revision 4 with review finding G2 put back) fails
   * - the timed sweep of the sample reset over the last ``apb_pclk`` period of a read, a write
       and a refused write at both corners (``make eco3-window``)
     - no failing step in 2,406 on the ECO 3 top; release 1.4's top shows the window
       (runs/eco3_window_1.4.txt, and ``make eco3-window-bad`` in the release run)
   * - the reset-crossing check on the final netlists (``make check-reset-crossing``,
       ``make check-reset-crossing-1.4``, ``make check-reset-crossing-bad``)
     - passes on release 1.5's top, fails on release 1.4's with five violations, and on its bad
       input with the two expected
   * - flat timing, four-state reset on the RTL and the final netlists in three reset orders,
       scan flush through every chain of both levels, utilization, TopMetal2 spacing, clock tree,
       EM and IR with the tap table, memory BIST of all 16 SRAMs on the final netlists, top views
       against flat timing, spare reach over the spares left and the used-spares table
     - ``make eco3-checks`` in release-8, every check passing (flat setup +0.578 ns and hold +0.039 ns, insertion 2.008 ns and skew
       0.369 ns at the slow corner, IR 0.512% and 0.559%, EM 50.2%, spare reach 367.6 um), and each on its bad
       input failing (``make eco3-checks-bad``)
   * - the package against release 1.4's (release-7's)
     - compared as described under Hand-off package
   * - the release runs of releases 1.4 to 1.0 (``make signoff-1.4`` to ``signoff-1.0``)
     - not run again for release 1.5; release-7, release-5, release-3, release-2 and release-1
       hold their results. The release 1.5 run rebuilds every level of releases 1.0 to 1.4 on the
       way, as the starts of the frozen checks.

The rows of release 1.4, kept as its record: the low-power levels were built by ``make place final
LEVEL=olc_partition_lp`` and ``LEVEL=fantail_olc_lp``; their record runs passed (the partition 30
checks, the top 31, 116.95 mW); both netlists were proved equal to the low-power RTL (``make
lp-equiv``) and the changed units to revision 3's (``make lp-proofs``, each failing on a wrong
edit); every clock gate stayed within its bounds on the workload (``make lp-gate-activity``); the
partition's extra bench catches mutant 101; ``make lp-checks`` passed every own check (setup +0.578
ns, hold +0.039 ns flat; insertion 2.008 ns, skew 0.369 ns) and ``make lp-checks-bad`` failed each
on its bad input.

Known misses and limits
=======================

The sign-off's pending list is empty for both levels of release 1.5. These are known and stay as
they are:

- A write that timed out while ``smp_clk`` was stopped is carried out when the clock returns (design
  review, ECO 3, G6; also in revisions 1 to 3). Revision 4's sample reset clears the stale request
  only while ``apb_pclk`` runs.
- A sample reset shorter than 4 ``apb_pclk`` periods less 2 ``smp_clk`` periods can let a write
  that ended with ``apb_pslverr`` be carried out after the reset (G3); the stated shortest length
  covers it.
- The APB outputs are unknown from power-up until the first ``apb_presetn`` (G4).
- The timed sweep (``make eco3-window``) moves the sample reset's start, not its length, with an
  ideal APB master that samples at the port's clock edge, one set of SDF values a corner and no
  on-chip variation.
- In release 1.5 the top's mutants are those of release 1.4 (1, 11, 24 and 105 survive in the ECO 3
  top's record run); every mutant drawn in the APB slave and the new synchronizer was caught.

- The bench does not catch every mutant of the design. In the record runs the low-power
  partition's sign-off found 5 survivors (10, 15 and 93, as at release 1.3, and 35 and 101) and the
  low-power top's 4 (1, and 11, 24 and 105, which are release 1.3's 10, 22 and 105 under a new
  draw). Survivor 35 makes the partition's request slave read a dump SRAM once more, which no
  output sees; in the partition's extra bench a probe of 240 mixed reads gave the same answers on
  the mutant, byte for byte. The top's survivor 1 holds the clear of one channel's high-part gate
  at 1, so the gate never shuts and the channel only draws more power. The bench cannot see that,
  and the gate activity check fails on gates forced open this way (``make
  lp-gate-activity-bad``). The extra bench catches 101, but the release bars count the
  design's own bench alone. ``make eco2-wrap-bad`` caught 93 on release 1.3's sources, and the
  README lists the survivors with what was found of each. By reading the RTL, each of release
  1.3's shows only after 32,768 or more epochs, is equivalent, or has no effect that the interface
  description fixes at the ports.
- The counters' wrap from 65,535 to 0 was simulated only with values deposited near it, on release
  1.3's sources (``make eco2-wrap``), not by counting 65,535 events. It was not run on release
  1.4's, whose gated missed counter is proved equal to revision 3's unit (``make lp-proofs``).
- The top carries no clock gates. The plan's gates on the skid buffer and the ``CFG`` shadow were
  taken out after the first layout runs, since the top's tree builder hung them at leaf depth and
  their registers came out 1.1 ns after the rest of the top's (Fantail-OLC plan, Power recovery:
  release 1.4, As built). Their share of about 2.8 mW stays unrecovered, and the bank meets its
  target without it.
- The worst EM figure rose from 40.3% to 50.2% of the DC limit (target 60%), on the clock stub's
  via at the stub buffer, because the low-power partition's clock pin is heavier (Supply, above).
  The figure grows with the load of the four clock pins on the stub.
- Releases 1.0 to 1.4 only: a sample reset that starts in a short window before the ``apb_pclk``
  edge at which an APB transfer completes can end it without ``apb_pslverr`` and with read data 0
  (design review, ECO 2, F1; Resets, above); release 1.5 closes it.
- The sign-off leaves the kit's extra DRC rules out of a release run of this size, so a release
  run checks the deck's main rules only (590 rules at each level in release-2). On the release 1.4
  layouts the whole deck with the extra rules (862 rules) passed at both levels in their record
  runs, with the partition a black box at the top. On release 1.1's layouts the top's extra rules
  were stopped unfinished after 52 minutes (ECO 1 record, section Record runs).
- ``apb_penable`` is not read. The APB slave takes a transfer from ``apb_psel`` in the setup
  phase and answers no earlier than the access phase, so a master that stretches the setup phase,
  which APB3 does not allow, would start the access early.
- The stream's port budgets count from the mean clock arrival at the top's registers, so the
  consumer in the notch must clock its registers that much later (Stream clock reference, above).
- Power, IR drop and EM figures rest on typical-corner power from the workload run's activity
  with the Liberty power models, without glitch power, so they are estimates.
- The bench holds ``scan_mode`` at 1 for the first 1.5 ns at power-up, because the simulator
  applies an asynchronous reset only on an edge.
