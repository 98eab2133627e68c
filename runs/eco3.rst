=====
ECO 3
=====

Release 1.5 is revision 4 of the bank: the APB half of the slave reset by ``apb_presetn`` alone, the
sample reset taken into ``apb_pclk`` through a two-flop synchronizer, ``ID[7:0]`` reading 4, made in
the metal layers on release 1.4's routed top. The plan is the plan's section ECO 3 (with its part
As built), the review the design review's section ECO 3 review, the behaviour at the ports the
interface description, revision 4; none of them is repeated here. All times are UTC on 2026-12-26.

Steps
=====

Sources (``make eco3-source``): release 1.4's low-power copy (ECO 1's, ECO 2's and the low-power
patches) with ``eco/eco3/rtl.patch`` and ``eco/eco3/bench.patch``, in ``build/eco3/src``.

Top (``make final LEVEL=fantail_olc_eco3``): ``01_synth`` (revision 4's top synthesized, the
reference of the equivalence proof), ``02_query`` (``flow/eco3/query.py``: nets of release 1.4's
final netlist by their function over named registers), ``03_change`` (``flow/eco3/change.tcl`` on
release 1.4's final database, ``build/fantail_olc_lp/18_spare_insert.odb``), then the final report,
picture, abstract, timing views one corner a session, GDS merged with the low-power partition's, the
final gate and the new paths' reports (``paths_func``, ``paths_shift``). The change stage takes
8 seconds; the whole level about 2.5 minutes with 8 threads.

The change, as the stage recorded it (``build/fantail_olc_eco3/reports/eco3_change.txt``, the build
of commit ``2312498``, whose layout the record run and the release run signed off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 7: ``nand2_1`` 4, ``inv_1`` 3, in groups ``spare_g06``, ``spare_g10``, ``spare_g13`` and
       ``spare_g15``; no group gave its last spare of a kind
   * - Registers added
     - 0
   * - Nets touched
     - 29: 4 new nets of the gates' outputs, 7 spare tie nets, ``_01189_`` removed (the AND's
       output, which lost every load), ``net5670`` trimmed (it only lost a pin and is wired on
       Metal5: it keeps its wiring less the 5 elements of the branch to that pin), and the rest
       routed again on Metal1 to Metal4
   * - Outputs left open
     - 1 (the AND ``_17736_`` of ``apb_presetn`` and ``smp_rst_n``)
   * - Router violations, antennas
     - 0, 0
   * - Neighbours that the router moved / that keep its wiring
     - 11 / 9 (two rounds of restoring the others' wiring)
   * - Frozen check (sign-off)
     - cells added, removed, resized, moved 0; nets rerouted 38 (bound 45); ports, pins, pin
       order, outline, placement, clock tree, base layers, Metal5, TopMetal1, TopMetal2, Via4,
       TopVia1 and TopVia2 unchanged

How the change came to this
===========================

The plan was committed at ``58c0de7`` before the first layout run; five runs of the change stage
changed the mapping before the recorded sign-off runs:

1. 04:50, before that commit: a script error while resolving the nets, before any edit.
2. 04:56 (``58c0de7``): routed, then stopped before writing a database: the sample reset's leaf at
   the synchronizer's first flop (``net5670``) is wired on Metal5, and a net whose pins change is
   routed again. Fixed by choosing a leaf with no held-layer wiring for the flop's data pin and by
   trimming ``net5670``'s branch to the pin it loses (``flow/eco3/trim.py``).
3. 05:05: the first complete change. Its netlist failed the equivalence proof on
   ``apb_prdata[1]``; the review found the same (G1: the version change missed bit 1) and that the
   refusal answered during and after an APB reset (G2).
4. 05:13 (``5bd7992``): bit 1 and the refusal added, equivalent to revision 4. The own four-state
   reset check then failed in the order that applies the sample reset first (G7: the unreset APB
   half's unknown request reached the sample domain); the request is now held low while the
   synchronizer shows the sample domain in reset.
5. 05:43 (``498b44c``): equivalent, reset check passing in its three orders; the spare reach check
   failed: with the groups' single ``mux2_1`` taken twice, a dump-queue register lay 438.9 um from
   the nearest free one (bound 400 um). The same gates on ``nand2_1`` and ``inv_1`` (06:00) failed
   on the ``nor2b_1`` that bits 0 and 1 took (411.8 um).
6. 06:05 (``2312498``): the final mapping. The query takes no group's last spare of a kind; bits 0
   and 1 need no spare, since the ID term enters each as one input of an ``a21oi_1``, which moves to
   a tie-low net. Equivalent, reach 367.6 um (release 1.4's), reset check passing.

The queries first evaluated Liberty functions with the wrong precedence for a negated input
(``nand3b``'s ``!A_N``), which hid the ID term's net; fixed before the final run.

Record run
==========

``signoff run signoff/fantail_olc_eco3.toml --record`` on the layout of ``2312498``, 06:06 to 06:47,
8 threads: SIGNOFF PASS, 31 checks, with DRC and LVS of the GDS merged with the low-power
partition's::

    PASS  frozen       13 of 13 items passed, 278 s
    PASS  bench        16 of 16 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  coverage     3 of 3 items passed, 1891 s
    PASS  rtl          7 of 7 items passed, 1922 s
    PASS  lvs          12 of 12 items passed, 2016 s
    PASS  mutants      2 of 2 items passed, 2393 s
    SIGNOFF PASS fantail_olc_eco3: 31 passed; not applicable: rebuilt, faults, record

Figures: setup slack +0.587 ns, hold +0.094 ns, bank 116.95 mW with the partitions at 22.44 mW,
nets rerouted 38, coverage 99.55% of lines and 98.70% of branches, mutants 90.0% of all and 95.0%
of control logic (survivors 1, 11, 24 and 105, release 1.4's; the mutants drawn in the APB slave
and the new synchronizer, 16, 28, 92, 93 and 110, were caught).

Checks of the change
====================

- ``make eco3-case`` (06:00, runs/eco3_case.txt): the bench's revision 4 reset tests, 186 cases,
  fail on release 1.4's RTL in 174 cases, all of the changed kinds, and pass on revision 4's.
- ``make eco3-window`` (runs/eco3_window_1.4.txt, 06:01, and runs/eco3_window_eco3.txt, 06:15):
  the sample reset swept across the last ``apb_pclk`` period of a read, a write and a refused write,
  in 50 ps steps, with the top's own SDF at the slow and the fast corner. Release 1.4's top: the
  window at both corners (slow read 22 failing steps, 2.05 to 3.00 ns before the completing edge,
  reading 0 without error; refused write 2.75 to 3.00 ns, ending without error; fast 0.80 to 1.10
  ns). ECO 3's top: 0 of 2,406 steps fail. A wider sweep of 100 ns on ECO 3's top at the slow
  corner (4,002 steps, not recorded in runs/) also passed.
- Reset-crossing check (runs/reset_crossing.txt): 5 violations on release 1.4's top, none on ECO
  3's; its bad input fails with the two expected lines.
- ``make equiv LEVEL=fantail_olc_eco3`` (06:04): equivalent.
- Own checks (``make eco3-checks``): see the release run.

Release run
===========

release-8: ``make signoff THREADS=8`` in a clean clone of ``db5cc81`` with an empty build folder,
06:52:19 to 08:29:55 (98 minutes; ``bash .ci/run`` ran beside it at a lower priority from 06:53 to
07:35). Every step passed and the table of 34 figures has none failed (runs/release-8.txt). It
rebuilt every layout of releases 1.0 to 1.4 and the ECO 3 top byte for byte (the ECO 3 top's
``final.def`` has the same SHA-256, ``a323ec86872e``, as the record run's), ran the failing case and
its bad input, the window's bad input on release 1.4's top (2 minutes) and the whole sweep on the
ECO 3 top (11 minutes, no failing step), the reset-crossing check on release 1.4's top (five
violations, as expected), both equivalence proofs, the partition's sign-off (SIGNOFF PASS, 31
checks, 22.433 mW), the own checks on the release 1.5 layouts and on their bad inputs, spare reach,
the used-spares table's bad input, the reset-crossing check and its bad input, the ECO 3 top's
sign-off with the release bars (SIGNOFF PASS, 32 checks, bank 116.95 mW), the hand-off package and
its bad input, and the pictures.

The before-and-after table against release 1.4 (release-7) is runs/before_after_eco3.txt (``make
before-after-eco3``): every figure of the top and of flat timing, the clock trees, power, IR and EM
is release 1.4's within 1 ps, 0.001 mW and 0.001%, but the new paths (worst setup +2.666 ns, hold
+0.243 ns), the ``apb_pclk`` mean arrival (+0.2 ps) and the frozen figures (no cell changed, 38 nets
rerouted).

The package that release-8 collected repeats release 1.4's bytes in 16 of 32 files, the integration
notes among them, since ``db5cc81`` did not yet carry release 1.5's notes. A second collection from
release-8's layouts at ``8006c58``, the commit that does (``python3 flow/handoff.py`` with
release-8's build folders, 08:37), is runs/handoff_manifest_eco3.tsv. Its files were compared with
release-8's package by SHA-256 with a short script, since flow/handoff.py compares only two packages
of one commit: 31 of 32 are the same bytes, and only ``doc/integration.rst`` differs. Against
release-7's package of release 1.4, 15 files repeat their bytes: every partition file but its two
supply reports, the top's LEF abstract and its two SDC files.
