# Fantail-OLC

Fantail-OLC is the FDMA open-loop correlator bank of a radio-occultation receiver, in IHP
SG13G2, in two speed grades: release 2.1 samples at 150 MHz, release 1.5 at 125 MHz. Six 2-bit
sample streams are broadcast to four identical hardened partitions (`olc_partition`, six channels
each). Every channel mixes its stream with a carrier
NCO, correlates it at eight lags into 22-bit accumulators and dumps them each epoch. The top
(`fantail_olc`) collects the dumps, removes the inter-frequency bias and streams them out on a
64-bit AXI4-Stream, with configuration over APB3.

![Final top of release 2.1, an L of 3173.76 x 2464.56 um less the north-east notch, with the four partition copies in the west and the top's SRAMs in the east arm (runs/top.png, made by make run-pictures-f150 from the release 2.1 top, of 2026-12-27)](runs/top.png)

## Release 2.1

**Release 2.1 is commit `aaacecb`.** It is release 2.0's 150 MHz grade, revision 5, with two RTL
faults mended and two targets judged as the requirements ask, laid out once more at both levels
from the corrected RTL in release 1.5's outline, with its ports, pins, pin order and supply taps.
`ID` still reads revision 5 (0x0F1C0605). What changed against release 2.0:

- The top passes `CHANNELS` to its four partitions. Release 2.0's partitions kept `olc_pkg`'s 6
  whatever the top was given, so a top built with 13 channels answered `INFO` with 6 and streamed
  channels 0 to 5 of each partition only. At 6 the netlist is unchanged. The hardened partition has
  no parameter, so the partition's own sign-off wraps its netlist in a copy of the top without the
  override (`f150/fix/hardened_top.py`).
- The APB slave's time-out counts every waiting cycle and comes before the answer, so every
  transfer that has not completed by the 1,024th `apb_pclk` edge after its take ends at the 1,025th
  with `apb_pslverr`, and a later answer is dropped. Release 2.0 ended such a transfer at the
  1,026th edge when the answer had been taken but its handshake had not ended, and let an answer
  that came near the deadline end it after the deadline without error.
- Each mend has a test in the bench (`f150/fix/bench.patch`): a time-out test in the registers run
  and, built with 13 channels, a channels test and the workload. `make f150-fix-tests` shows them
  failing on release 2.0's RTL and passing on release 2.1's (runs/fix21.rst).
- Power, IR drop, EM and the tap currents are taken in the sustained window of the workload,
  every channel on all lags with the dumps draining (from the accumulators' first sample of epoch
  1 to the write that stops the bank, which the bench prints), not over the whole run, whose
  configuration writes and drain took half of it.
- The partition's start is held to the specification's 62%. Release 2.0 started at 63.6%, and the
  utilization check had been set to that figure. A tie cell now drives six constant pins from the
  floorplan on, where one for each pin put 25,800 um2 into the start that placement's repair merged
  away again (858 ties in both), and the start is 60.7%.

Both levels' whole sign-offs with `--record` end in SIGNOFF OPEN, every check passing but the
power goals, which signoff/pending lists: the partition's record run 29 checks passed (01:36 to
02:24 UTC on 2026-12-27), the top's 29 checks passed with the levels check open behind the partition (02:24 to 03:23 UTC). The plan's budget of releases 1.4 and 1.5,
held as energy per cycle (31.2 mW for the partition, 159.0 mW for the bank), was set on the whole
run's average; in the sustained window the partition draws 31.45 mW and the bank 162.91 mW,
0.8% and 2.5% over, and no power was cut. EM and IR stay within their limits at 1.25 times that
power, so the grid is unchanged. Release 2.1 is therefore not signed off. In the release run release-10, `make signoff THREADS=8`
from a clean checkout of `aaacecb` into an empty build folder (03:24:22 to 06:15:46 UTC on
2026-12-27), every step passes but the two sign-offs, which end in SIGNOFF FAIL with the release
bars because those allow nothing open: each fails only its power goal (the top its levels check as
well, behind the partition's verdict), with 30 checks passed at each level and every record
comparison equal (19 and 20 figures). Its table has 35 rows, 4 failed, all of them those verdicts
and goals (runs/release-10.txt). It rebuilt the 150 MHz layouts and release 1.5's byte for byte as
the record runs and this session's build had them.

Every figure of release 2.1 below comes from those record runs and from `make f150-checks` (02:24
to 02:57 UTC), on the layouts that commit `df2a7bc` builds with the RTL of `75c9c7a`, unless it
names another run; runs/fix21.rst is the run record.

| Figure | Release 2.0 (release-9) | Release 2.1 (record runs and make f150-checks of 2026-12-27) |
|---|---|---|
| Setup slack, partition / top / flat (slow) | +0.290 / +0.670 / +0.244 ns | +0.251 / +0.394 / +0.175 ns |
| Hold slack, partition / top / flat (fast) | +0.053 / +0.096 / +0.012 ns | +0.045 / +0.107 / +0.031 ns |
| `smp_clk` insertion / skew over both levels (slow) | 2.074 / 0.371 ns | 2.149 / 0.342 ns |
| Top's registers from the partitions' mean latency (slow) | 0.121 ns | 0.089 ns |
| Partition's start, of the free core | 63.6% | 60.7% |
| Power basis | whole workload run | sustained window, 75.2 to 143.3 us of the run |
| Partition's power, typical corner | 26.83 mW (goal 31.2) | 31.45 mW (goal 31.2, open) |
| Bank's power, typical corner | 143.25 mW (goal 159.0) | 162.91 mW (goal 159.0, open) |
| IR drop at 1.25 times peak, both levels, VDD / VSS | 0.627% / 0.679% | 0.703% / 0.812% |
| Supply EM at 1.25 times peak, worst wire or via | 51.3% (a partition Via1) | 56.4% (a partition `VSS` Via1); stub 31.4% |
| Largest tap current at 1.25 times peak | 50.1 mA | 57.8 mA (`VSS` W2) |
| Line / branch coverage, partition and top | 100% / 99.40%, 99.56% / 98.72% | 100% / 99.40%, 99.56% / 98.72% |
| Mutants, all / control, partition and top (own bench) | 90.0% / 90.0%, 90.0% / 95.0% | 90.0% / 90.0%, 90.0% / 95.0% |
| Spare reach, partition / top | 290.1 / 349.6 um | 276.4 / 351.2 um |

### Figures of release 2.1

| Target | Limit | Release 2.1 | Check |
|---|---|---|---|
| Sample clock | 6.666 ns | 6.666 ns at both levels | sign-off timing |
| Setup slack, every mode and corner | >= 0 | partition +0.251 ns, top +0.394 ns, flat +0.175 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.045 ns, top +0.107 ns, flat +0.031 ns | sign-off slack, flat-timing check |
| Sample-clock insertion / skew over both levels (slow) | <= 5.1 / 0.8 ns | 2.149 / 0.342 ns | clock-tree check |
| Partition's starting utilization | 62% | 60.7% | utilization check |
| Outline, ports, pins, pin order of the bank | as release 1.5 | unchanged | sign-off frozen |
| Power in the sustained workload, bank / partition (plan's budget) | <= 159.0 / 31.2 mW | 162.91 / 31.45 mW, **missed**, listed in signoff/pending | sign-off power and goals |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.703% VDD, 0.812% VSS | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 56.4% | EM check |
| Clock trunks | twice minimum width, EM within the limit | every piece, stub via 31.4% | EM check |
| Largest tap current at 1.25 times peak | planned for 100 mA | 57.8 mA | tap table (runs/supply_reports_f150.txt) |
| Throughput, shortest epoch | 16 words per channel per epoch, 2,000 cycles | 16, 2,000 | sign-off bench figures |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 99.40%, top 99.56% / 98.72% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 90.0% (95.0% with its extra bench), top 90.0% / 95.0% | sign-off mutants |
| Gate simulation, both netlists | bench passes | pass | sign-off gatesim |
| Memory BIST, all 16 SRAMs, final netlists | pass | 16 of 16 | BIST check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | scan check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | view check |
| Timed sample-reset sweep on the top, slow and fast | no failing step | 0 of 2,406 | make f150-checks (eco3-window) |
| Spare reach | <= 300 / 400 um (plan) | partition 276.4 um, top 351.2 um | spare reach check |

### Rebuilding each release

`make signoff THREADS=8` is release 2.1: it builds every layout of releases 1.0 to 1.5, which the
150 MHz levels take their pins from and are frozen against, then both 150 MHz levels from the
corrected RTL, proves their netlists equal to it, runs the proofs and the latency measurement
against revision 4, `make f150-fix-tests`, both sign-offs with the release bars, the own checks
with their bad inputs, both levels' power at 125 MHz, the hand-off (build/handoff_f150) and the
manifest's bad inputs, and ends with the table of figures (build/release/figures.txt). With the
power goals open its sign-off steps cannot pass the release bars, which allow nothing open.
Release 2.0 is rebuilt by `make signoff` at its commit `378981e`; its RTL has both faults and it
was not rebuilt for release 2.1. `make signoff-1.5 THREADS=8` is release 1.5's sign-off as release-8
ran it, and `make signoff-1.4` to `make signoff-1.0` the earlier releases' as their release runs
ran them, all from this tree; none was run again at release 2.1. The utilization check now fails
the starts of releases 1.3 to 1.5 (63.1%), so their `make signoff-1.x` would fail that check;
release 1.0's start (62.15%) passes.

What is closed: both RTL faults with their tests, the 150 MHz layouts from the corrected RTL with
every sign-off check but the power goals, the partition's start at 60.7%, IR drop, EM and the tap
currents at 1.25 times the sustained workload. What is open: the power goals of both levels
(signoff/pending), and the items under Open items.

## Release 2.0

Release 2.0 has the two RTL faults that release 2.1 mends (the top passes no `CHANNELS` to its
partitions, and a transfer whose answer comes near the APB time-out ends at the 1,026th edge, or
after the 1,025th without `apb_pslverr`). It was not rebuilt for release 2.1. Its power, IR, EM and
tap figures below average the whole workload run, and its partition started at 63.6% of the free
core, against the specification's 62%.

**Release 2.0 is commit `378981e`.** It is the 150 MHz grade of the bank, revision 5: `smp_clk` at
6.666 ns instead of 8.0 ns, with the same function, four partitions of six channels, every SRAM at
its size, full scan and the clock gates of release 1.4, and a drop-in for release 1.5 with the same
outline, ports, pins, pin order and supply taps. Release 1.5 stays the 125 MHz part, and `make
signoff-1.5` still builds and signs it off from this tree. Both 150 MHz levels are laid out anew
from revision 5's RTL (levels `olc_partition_f150` and `fantail_olc_f150`) and signed off at
6.666 ns: their record runs (`signoff run --record`) end in SIGNOFF PASS, the partition's with 30
checks (10:22 to 11:04 UTC on 2026-12-26) and the top's with 31 (11:32 to 12:26 UTC), the frozen
checks against release 1.5's layouts and the power goals included. In the release run release-9,
`make signoff THREADS=8` from a clean checkout of that commit into an empty build folder (12:38:52
to 14:40:34 UTC on 2026-12-26), every step passes and both sign-offs end in SIGNOFF PASS with the
release bars (the partition's 31 checks, the top's 32, each comparing its figures with the record),
with 35 rows of figures and none failed; it rebuilt the 150 MHz layouts byte for byte as recorded,
and release 1.5's layouts byte for byte as release-8 had them. Every figure in this section is
release-9's unless it names another run: runs/release-9.txt holds its steps and table. Both
netlists are proved equal to revision 5's RTL,
the partition and the changed units to revision 4's, the locked bench with the 150 MHz patch passes
on the RTL and both netlists, and the project's own checks pass on the 150 MHz layouts and fail on
their bad inputs. runs/f150_start.rst records release 1.5's RTL at 6.666 ns, runs/f150.rst the
runs that decided the layouts, runs/f150_latency.txt the latencies and drain rate of both
revisions, runs/f150_queue.txt the queue's drain cases, runs/before_after_f150.txt the whole
before-and-after table (release-8 against release-9), runs/handoff_manifest_f150.tsv the package's
manifest. Release-9's package carries the integration notes as they stood at `378981e`, which say
that the release run had not yet been run; the notes were brought to release-9 afterwards.
Commits after `378981e` change only documents, records and the queue measurement (`make
f150-queue`, not a release step).

### What changed against 1.5, and why

Release 1.5's RTL laid out at 6.666 ns with the same flow met the period in the partition but not
at the top (runs/f150_start.rst): the dump queue's 512x64 SRAMs take 6.42 to 6.56 ns from clock to
output at the slow corner, 6.77 ns with the derate, so their reads failed by 0.67 ns on 128
endpoints, and a bias SRAM read and a CORDIC stage missed by a few picoseconds. The plan (doc/plan.rst,
150 MHz grade, committed before the first layout run of the new levels) and revision 5
(`f150/rtl.patch`, the interface description's section The 150 MHz grade):

- A read of the queue SRAMs takes two cycles. The wrapper's output register loads at the second
  edge after the read and no read follows a read at once, so the macro's output holds; the
  constraints carry a multicycle path of 2 from the macros with the hold check at the launch edge,
  and the assertion `a_read_spaced` and a property proof (`make f150-proofs`) cover it. The queue
  adds a stage before its skid buffer, the top's BIST leaves a cycle without access after each read
  of its last element, and the first stream word of an epoch leaves one cycle later. The queue's
  reads keep +5.47 ns as two-cycle paths.
- Each SRAM's output registers at the top are held by a placement region in a strip along the
  macro's pin edge; the bias SRAM reads keep +0.65 ns.
- `EPOCH_LEN` reaches 262,143 cycles and resets to 150,000, 1 ms at 150 MHz; no accumulator,
  counter or word overflows at the longest epoch (the interface's table, and the bench's new
  `longest_epoch` test at the largest sums). `ID[7:0]` reads 5. The carrier and code rate words are
  per sample, so software computes them for 150 MHz.
- No register stage is added on the sample path: samples still reach every accumulator after six
  registers.
- The clock trunk's via arrays have 2x3 cuts: the stub's 2x2 array would carry the 150 MHz clock
  current at 60.2% of the DC limit; it is at 30.4%. The top's tree drives its sink clusters with
  `buf_8`, which gave six levels instead of seven and brought the top's registers within 0.121 ns
  of the partitions' mean latency (budget 0.15).
- The partition's repair aims 0.15 ns above zero after the tree and at global routing.

A reviewer who had only the requirements, the interface, the plan and the patch worked the cases of
the review through them (doc/design_review.rst, 150 MHz grade review). R1: the queue now drains more
slowly under back-pressure and collector writes, down to 2/3 of a word a cycle; no requirement is
missed (0.19 of a word a cycle is needed) and the lower rate is stated and measured
(runs/f150_latency.txt). R2: the two-cycle read costs eight flops and about 135 gates, not five
flops. K1 to K5 came from the review of the request itself.

| Figure (release-8 and release-9; runs/before_after_f150.txt) | Release 1.5 (125 MHz) | Release 2.0 (150 MHz) |
|---|---|---|
| Setup slack, partition / top / flat (slow) | +1.074 / +0.587 / +0.578 ns | +0.290 / +0.670 / +0.244 ns |
| Hold slack, partition / top / flat (fast) | +0.066 / +0.094 / +0.039 ns | +0.053 / +0.096 / +0.012 ns |
| `smp_clk` insertion / skew over both levels (slow) | 2.008 / 0.369 ns | 2.074 / 0.371 ns |
| Top's registers from the partitions' mean latency (slow) | 0.097 ns | 0.121 ns |
| Workload power, bank, typical corner | 116.95 mW at 125 MHz | 143.25 mW at 150 MHz (goal 159.0); 121.49 mW at 125 MHz |
| Energy per cycle, bank | 935 pJ | 955 pJ |
| Partition's power | 22.43 mW | 26.83 mW (goal 31.2) |
| IR drop at 1.25 times peak, both levels, VDD / VSS | 0.512% / 0.559% | 0.627% / 0.679% |
| Supply EM at 1.25 times peak, worst wire or via | 50.2% (trunk stub via) | 51.3% (a partition Via1); stub 30.4% |
| Largest tap current at 1.25 times peak | 41.4 mA | 50.1 mA |
| First stream word after the boundary | 199 cycles, 1,592 ns | 200 cycles, 1,333 ns |
| Bank memory BIST | 5,160 cycles | 5,672 cycles |
| Line / branch coverage, top | 99.55% / 98.70% | 99.56% / 98.72% |
| Mutants, all / control, partition and top | 90.0% / 90.0%, 90.0% / 95.0% | 90.0% / 90.0%, 90.0% / 95.0% |

### Figures of release 2.0

| Target | Limit | Release 2.0 | Check |
|---|---|---|---|
| Sample clock | 6.666 ns | 6.666 ns at both levels | sign-off timing |
| Setup slack, every mode and corner | >= 0 | partition +0.290 ns, top +0.670 ns, flat +0.244 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.053 ns, top +0.096 ns, flat +0.012 ns | sign-off slack, flat-timing check |
| Sample-clock insertion / skew over both levels (slow) | <= 5.1 / 0.8 ns | 2.074 / 0.371 ns | clock-tree check |
| Outline, ports, pins, pin order of the bank | as release 1.5 | unchanged | sign-off frozen |
| Workload power at 150 MHz, bank | <= 159.0 mW | 143.25 mW | sign-off power and goals |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.627% VDD, 0.679% VSS | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 51.3% | EM check |
| Clock trunks | twice minimum width, EM within the limit | every piece, stub via 30.4% | EM check |
| Largest tap current at 1.25 times peak | planned for 100 mA | 50.1 mA | tap table |
| Throughput, shortest epoch | 16 words per channel per epoch, 2,000 cycles | 16, 2,000 | sign-off bench figures |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 99.40%, top 99.56% / 98.72% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 90.0%, top 90.0% / 95.0% (the partition's record run, with its extra bench: 90.0% / 95.0%) | sign-off mutants |
| Gate simulation, both netlists | bench passes | pass | sign-off gatesim |
| Memory BIST, all 16 SRAMs, final netlists | pass | 16 of 16 | BIST check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | scan check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | view check |
| Timed sample-reset sweep on the top, slow and fast | no failing step | 0 of 2,406 | make f150-checks (eco3-window) |
| Spare reach | <= 300 / 400 um (plan) | partition 290.1 um, top 349.6 um | spare reach check |

### Rebuilding release 2.0

At commit `378981e`, `make signoff THREADS=8` is release 2.0: it builds every layout of releases
1.0 to 1.5, which the 150 MHz levels take their pins from and are frozen against, then both 150 MHz
levels, proves their
netlists equal to revision 5's RTL, runs the proofs against revision 4 and the latency measurement,
both sign-offs with the release bars, the own checks with their bad inputs, both levels' power at
125 MHz, the hand-off (build/handoff_f150) and the manifest's bad inputs, and ends with the table of
figures (build/release/figures.txt). `make signoff-1.5 THREADS=8` is release 1.5's sign-off as
release-8 ran it (build/handoff_eco3), and `make signoff-1.4` to `make signoff-1.0` the earlier
releases' as their release runs ran them, all from the same tree; none was run again at release 2.0.
Two top-flow scripts gained a setting for the 150 MHz top, whose default keeps the earlier tops'
behaviour: the trunk's via arrays (`tree(via_cuts)`, 2x2 unless set) and the cells that drive the
tree's sink clusters (`tree(leaf_buffers)`, the tree builder's choice unless set).

What is closed: both 150 MHz levels signed off at 6.666 ns with the release bars, the drop-in for
release 1.5, the power budget as energy per cycle, every own check on the 150 MHz layouts, the
proofs and the latency measurement against revision 4. At release 2.0 signoff/pending was empty.

## Release 1.5

Release 1.5's sources have the same two RTL faults as release 2.0 (the top passes no `CHANNELS` to
its partitions, and the APB time-out's length and outcome depend on the handshake), and release 1.5
was not rebuilt with the mends: its layouts and package keep them. Its power, IR and EM figures
average the whole workload run, and its partition starts at 63.1% of the free core, which the
utilization check now fails.

**Release 1.5 is commit `db5cc81`.** It is revision 4 of the bank: release 1.4 with the fault
F1 of the design review closed. The APB half of the slave is reset by `apb_presetn` alone, and a
sample reset reaches it only as data, through a two-flop synchronizer in `apb_pclk`, so the
registers behind `apb_prdata`, `apb_pready` and `apb_pslverr` change only at `apb_pclk` edges;
`ID[7:0]` reads 4. The change is ECO 3, made in the metal layers alone on release 1.4's routed top,
on seven spare cells; the partition is release 1.4's low-power partition, file for file. Both
release 1.5 levels are signed off: in the release run release-8, `make signoff THREADS=8` from a
clean checkout of that commit into an empty build folder (06:52:19 to 08:29:55 UTC on 2026-12-26), the partition's sign-off
(signoff/olc_partition_lp.toml) and the ECO 3 top's (signoff/fantail_olc_eco3.toml), with the
release bars, each end in SIGNOFF PASS, the frozen check against release 1.4's top and the power
goal included. The ECO netlist is proved equal to revision 4's RTL, the bench with revision 4's
reset tests passes on the RTL and both netlists, the timed sweep finds no failing step on the ECO 3
top at either corner, the reset-crossing check passes on it and fails on release 1.4's, the
project's own checks pass on the release 1.5 layouts and each fails on its bad input, and the
hand-off package is built from those layouts. Every figure in this section is release-8's unless it
names another run: runs/release-8.txt holds the run's steps and table, runs/eco3.rst the steps, how
the change came to its form, the record run and the checks of the change, runs/eco3_case.txt,
runs/eco3_window_1.4.txt, runs/eco3_window_eco3.txt and runs/reset_crossing.txt the ECO's own
checks, runs/before_after_eco3.txt the whole before-and-after table, runs/handoff_manifest_eco3.tsv
the manifest of the package collected again from release-8's layouts at `8006c58`, whose
integration notes are release 1.5's (release-8's own package carried release 1.4's notes, since
`db5cc81` did not yet have these; the other 31 files are the same bytes). Commits after `db5cc81` change only documents and records.

### What changed against 1.4, and why

F1 (design review, ECO 2 review) had stood since release 1.0: `apb_reset_n = apb_presetn &&
smp_rst_n` reset the APB half asynchronously at a sample reset, so in a window before the edge at
which a transfer completes the master saw `apb_pready` high, `apb_pslverr` low and `apb_prdata` 0,
and a refused write could end without error. The project's timed gate-level sweep (`make
eco3-window`, with the top's own SDF) shows that window on release 1.4's top: a sample reset
starting 2.05 to 3.00 ns before the completing edge at the slow corner (0.80 to 1.10 ns at the fast)
ends a read of `CTRL` with 0 and no error, and a refused write without error (runs/eco3_window_1.4.txt,
the whole sweep of 06:01 UTC; release-8's `make eco3-window-bad` found the same 22 failing steps of
the slow read); the reviewer's earlier run had put it at 1.30 to 1.60 ns. A software rule stood in for the fix. Revision 4
(`eco/eco3/rtl.patch`; doc/plan.rst, ECO 3, committed before the first layout run; the interface
description, revision 4, sections Resets and Sample reset record):

- The APB reset synchronizer takes `apb_presetn` alone. The APB half's view of the sample domain
  is `u_apb_slave.u_smp_ready_sync` (`olc_ready_sync`): two flops in `apb_pclk` that only the APB
  reset clears, with the sample domain's reset as data, so the sample reset's assertion reaches the
  APB half at `apb_pclk` edges like its release. A transfer that a sample reset meets ends with its
  answer if the answer had reached the APB half, and with `apb_pslverr` otherwise; `apb_prdata` is
  no longer cleared by it. The sample reset's shortest length is 16 `smp_clk` and 4 `apb_pclk`
  cycles, derived from the handshake (longer than 4 periods of `apb_pclk` less 2 of `smp_clk`).
- The refusal register waits for the two cycles after the APB reset, like a transfer (review G2),
  and the request into the sample domain is held low while the synchronizer shows the sample domain
  in reset (G7, found by the own four-state reset check on the changed netlist: a sample reset alone
  at power-up let the unreset APB half's unknown request through).
- `ID[7:0]` reads 4, so software can tell revision 4 apart. The software rule that F1 made
  necessary is gone; `CTRL` bit 2 now records every sample reset with no window.

In metal: three pins of the APB reset synchronizer move from the AND of both resets to
`apb_presetn`; the sample-ready synchronizer's data pin takes a leaf of the sample reset's tree and
its reset pins a leaf of the APB reset's; the ID term's input into read-data bits 0 and 1 moves to a
tie-low net; bit 2 takes an `inv_1` and two `nand2_1`, the refusal and the request a `nand2_1` and
an `inv_1` each (seven spares, of the kinds every group holds twice, no group giving its last). No cell is added, moved,
resized or removed, no register joins a clock tree, and Metal5, TopMetal1, TopMetal2, Via4,
TopVia1 and TopVia2 stay as release 1.4's: a net that only lost a pin and is wired on Metal5 keeps
its wiring less that branch. One fresh reviewer worked the plan and patch (doc/design_review.rst,
ECO 3 review): G1 (the version change had missed bit 1), G2, G3 (the shortest sample reset) and G5
(one module a file) were fixed, G4 (the APB outputs are unknown until the first `apb_presetn`) is
documented, G6 (a timed-out write carried out when a stopped `smp_clk` returns, also in revision 3)
stays open.

| Figure (release runs release-7 and release-8; make before-after-eco3) | Release 1.4 | Release 1.5 | Change |
|---|---|---|---|
| Setup slack, top / flat (slow) | +0.587 / +0.578 ns | +0.587 / +0.578 ns | +0.000 ns |
| Hold slack, top / flat (fast) | +0.094 / +0.039 ns | +0.094 / +0.039 ns | +0.000 ns |
| ECO 3's paths, worst setup (slow) / hold (fast) | -- | +2.666 ns (read-data bit 2) / +0.243 ns (`refuse`) | new paths |
| `smp_clk` insertion / skew / top sinks after the partitions' mean (slow) | 2.008 / 0.369 / 0.097 ns | 2.008 / 0.369 / 0.097 ns | +0.000 ns |
| `apb_pclk` mean arrival at the top's registers / port skew (func, slow) | 0.3743 / 0.0054 ns | 0.3745 / 0.0051 ns | +0.0002 / -0.0003 ns |
| Largest spread of one clock's arrivals at the top's registers (any clock, mode, corner) | 0.124 ns | 0.124 ns | +0.000 ns |
| Workload power, bank, typical corner | 116.948 mW | 116.949 mW | +0.001 mW |
| IR drop at 1.25 times peak, both levels added, VDD / VSS | 0.512% / 0.559% | 0.512% / 0.559% | +0.000% |
| Supply EM at 1.25 times peak, worst wire or via | 50.2% | 50.2% | +0.0% |
| Cells added, removed, resized, moved (frozen check, each against its own start) | a new layout | 0, 0, 0, 0 against release 1.4's top | -- |
| Nets rerouted (frozen check) | a new layout | 38 (bound 45) | -- |
| Masks changed / held | all new | Metal1 to Metal4, Via1 to Via3 changed; base layers, Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2 held | 7 of 13 metal and via masks |
| Spares used / left at the top (gates and registers) | 0 / 360 | 7 / 353 | +7 used |
| Spare reach, farthest register to a free spare of its kind | 367.6 um | 367.6 um | +0.0 um |
| Placed cells / utilization (sign-off), top | 24,494 / 74.76% | 24,494 / 74.76% | +0 |
| Line / branch coverage, top | 99.18% / 98.53% | 99.55% / 98.70% | +0.37% / +0.17% |
| Mutants, all / control, top | 90.0% / 95.0% | 90.0% / 95.0% | +0.0% |

The new paths lost at most 0.78 ns of setup against release 1.4's (doc/plan.rst, ECO 3, As built);
every one keeps more than 2.6 ns. The top's coverage rose with the revision 4 reset tests; its mutant
draw is release 1.4's, with the same survivors (1, 11, 24, 105), and every mutant drawn in the APB
slave and the new synchronizer was caught. The partition is release 1.4's, file for file.

### Figures, release 1.4 and release 1.5

| Target | Limit | Release 1.4 (release-7) | Release 1.5 (release-8) | Check |
|---|---|---|---|---|
| F1: no transfer ends without error and with wrong data at a sample reset | no failing step | the window at both corners (runs/eco3_window_1.4.txt) | 0 of 2,406 steps fail, slow and fast | make eco3-window |
| Each register's reset from its own clock's synchronizer | no violation | 5 violations | none | reset-crossing check |
| Revision 4 reset tests (186 cases) | pass | 174 cases fail | pass | make eco3-case |
| ECO netlist against revision 4's RTL | proved | -- | proved | make eco3-equiv, sign-off equiv and rtl |
| Workload power, bank, typical corner | <= 132.5 mW | 116.95 mW | 116.95 mW | sign-off power and goals |
| Setup slack, every mode and corner | >= 0 | partition +1.074 ns, top +0.587 ns, flat +0.578 ns | the same | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.066 ns, top +0.094 ns, flat +0.039 ns | the same | sign-off slack, flat-timing check |
| Sample-clock insertion / skew over both levels (slow) | <= 5.1 / 0.8 ns | 2.008 / 0.369 ns | 2.008 / 0.369 ns | clock-tree check |
| Outline, ports, pins, pin order, placement, base layers, Metal5 and above | as release 1.4 | -- | unchanged; 38 nets rerouted (bound 45) | sign-off frozen and goals |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.512% VDD, 0.559% VSS | the same | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 50.2% | 50.2% | EM check |
| Largest tap current at 1.25 times peak | planned for 100 mA | 41.4 mA | 41.4 mA | tap table |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 99.40%, top 99.18% / 98.53% | partition the same, top 99.55% / 98.70% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 90.0%, top 90.0% / 95.0% | the same | sign-off mutants |
| Gate simulation, both levels' netlists | bench passes | pass | pass (with the revision 4 reset tests) | sign-off gatesim |
| Memory BIST, all 16 SRAMs, final netlists | pass | 16 of 16 | 16 of 16 | BIST check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | 4 and 20 chains | scan check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | 66 of 66 | view check |
| Spare reach, farthest register to a free spare of each kind | <= 300 / 400 um (plan) | partition 280.7 um, top 367.6 um | the same, over the spares left | spare reach check |
| Clock gates open on the workload | within their bounds | 336 gates within 10 bounds | the same (partition unchanged) | make lp-gate-activity |

What is closed: F1, with the timed sweep (no failing step on release 1.5's top at either corner; the
window recorded on release 1.4's), the reset-crossing check (passes on release 1.5, fails on release
1.4 with five violations), the revision 4 reset tests (fail on release 1.4 in 174 of 186 cases, pass
on revision 4), the equivalence of the ECO netlist with revision 4's RTL, both release 1.5
sign-offs, every own check on the release 1.5 layouts and the hand-off package. What is open is
listed under Open items; signoff/pending is empty.

## Release 1.4

**Release 1.4 is commit `8d7637f`.** It is the low-power implementation of revision 3: the
same function, register interface (`ID` still reads revision 3's value), outline, pins, pin order and
supply taps as release 1.3, with clock gates on the partition's registers that load seldom. The
bank's workload power at the typical corner falls from 155.86 mW to 116.95 mW (-25.0%), under the
target of 132.5 mW (15% below release 1.3). Both low-power levels are signed off: in the release
run release-7, `make signoff THREADS=8` from a clean checkout of that commit into an empty build
folder (02:50:33 to 04:08:40 UTC on 2026-12-26), the low-power partition's sign-off
(signoff/olc_partition_lp.toml) and top's (signoff/fantail_olc_lp.toml), with the release bars,
each end in SIGNOFF PASS, the frozen checks against release 1.3's layouts (ports, pins, pin order,
outline) and the power goals included. Both netlists are proved equal to the low-power RTL, the
changed units are proved equal to revision 3's, the locked bench passes on the RTL and both
netlists, the project's own checks pass on the release 1.4 layouts and each fails on its bad input,
and the hand-off package is built from those layouts. Every figure in this section is release-7's
unless it names another run: runs/release-7.txt holds the run's steps and table, runs/lp.rst the
steps, how the layout came to this, the record runs, proofs and own checks,
runs/power_breakdown_1.3.txt and runs/power_breakdown_1.4.txt the power by group and unit,
runs/signoff.csv the recorded figures, runs/before_after_lp.txt the whole before-and-after table,
runs/handoff_manifest_lp.tsv the package's manifest (a second collection from another checkout,
compared file by file with release-7's package: all 32 the same bytes). Commits after `8d7637f`
change only documents and records.

### What changed against 1.3, and why

The receiver flies on a fixed power budget, and the bank is most of it. The power breakdown of
release 1.3 (`make power-breakdown`, OpenROAD's OpenSTA on each level's own layout with the sign-off
run's workload activity, within 0.6% of the sign-off's figure) showed where it went: in the
partition, register clock pins took 16.8 of 32.3 mW and the clock tree 7.6 mW, and 2,042 of 5,978
registers were clocked every cycle while their outputs changed less than once in 100 cycles, the
correlator's 960 high accumulator parts first (6.3 mW).

The change (`lp/rtl.patch`, applied by make after ECO 1's and ECO 2's patches; doc/plan.rst, Power
recovery: release 1.4, committed before the first layout run) puts the kit's clock gate, with
`scan_en` as its test enable, on:

| Registers, each channel | Gate opens | Share of the workload's clocks (make lp-gate-activity) |
|---|---|---|
| Correlator high parts, 16 x 10 bits | when bit 12 of a sum differs from its high part's bit 0, or at a clear | 0.049% |
| Carrier NCO frequency, code NCO rate | at a start or a rate load | 0.036% |
| Code NCO chip history | when the code phase steps, or at a start | 14.2% (mean) |
| Missed-epoch counter | at a miss | 0% |

A term moves a high part by one at most, and that always flips its bit 0, so the high gate needs
no carry chain. Every gated register keeps revision 3's next value, hold included, so a gate
forced open only costs power. The top's planned gates (skid buffer, CFG shadow) were taken out
after the first layout runs: the top's tree hung them at leaf depth and their registers came out
1.1 ns late, and the partitions' gates met the target alone. The top is revision 3's RTL, laid out
anew on the new partition's views.

The review (doc/design_review.rst, Power recovery review) found four faults with failing cases; P1
(the gated missed counter counted an unknown miss in four-state simulation) was fixed in the patch,
P2 to P4 in the plan's text. The layout keeps release 1.3's outline, copies every pin shape from
release 1.3's layouts, reserves room for release 1.2's spare groups in the partition, and routes
with a smaller Metal2 and Metal4 reserve in the partition (doc/plan.rst, As built; runs/lp.rst).

| Figure (release runs release-5 and release-7; make before-after-lp) | Release 1.3 | Release 1.4 | Change |
|---|---|---|---|
| Workload power, typical corner, bank (top's sign-off) | 155.86 mW | 116.95 mW | -38.92 mW (-25.0%) |
| Workload power, partition | 32.14 mW | 22.43 mW | -9.70 mW (-30.2%) |
| Workload power, top's own cells | 27.30 mW | 27.19 mW | -0.12 mW |
| Partition: register clock pins / clock tree | 16.79 / 7.62 mW | 9.15 / 5.51 mW | -7.65 / -2.11 mW |
| Partition: correlator high parts / NCOs / channel registers | 6.30 / 5.30 / 0.85 mW | 1.17 / 3.39 / 0.36 mW | -5.14 / -1.92 / -0.50 mW |
| Leakage, partition / top | 9.20 / 5.95 uW | 9.32 / 5.94 uW | +0.11 / -0.00 uW |
| Setup slack, partition / top / flat | +0.766 / +0.597 / +0.453 ns | +1.074 / +0.587 / +0.578 ns | +0.308 / -0.010 / +0.125 ns |
| Hold slack, partition / top / flat | +0.069 / +0.102 / +0.058 ns | +0.066 / +0.094 / +0.039 ns | -0.003 / -0.008 / -0.019 ns |
| Clock insertion / skew / top sinks after the partitions' mean (slow) | 1.997 / 0.396 / 0.141 ns | 2.008 / 0.369 / 0.097 ns | +0.011 / -0.027 / -0.044 ns |
| IR drop at 1.25 times peak, both levels added, VDD / VSS | 0.675% / 0.743% | 0.512% / 0.559% | -0.163% / -0.184% |
| Supply EM at 1.25 times peak, worst wire or via | 40.3% | 50.2% | +9.9% |
| Largest tap current at 1.25 times peak | 57.1 mA | 41.4 mA | -15.7 mA |
| Placed cells, partition / top | 32,193 / 24,443 | 32,488 / 24,494 | +295 / +51 |
| Registers / clock gates, partition | 5,942 / 54 | 5,942 / 84 | +0 / +30 |
| Cell area, partition / top | 640,423 / 408,149 um2 | 644,515 / 409,142 um2 | +4,091 / +992 um2 |
| Utilization (sign-off placement), partition / top | 67.93% / 74.74% | 68.26% / 74.76% | +0.33% / +0.01% |
| Line / branch coverage, partition | 100% / 100% | 100% / 99.40% | +0.00% / -0.60% |
| Line / branch coverage, top | 99.17% / 98.69% | 99.18% / 98.53% | +0.01% / -0.16% |
| Mutants, all / control, partition | 90.0% / 95.0% | 90.0% / 90.0% | +0.0% / -5.0% |
| Mutants, all / control, top | 93.3% / 95.0% | 90.0% / 95.0% | -3.3% / +0.0% |

The worst EM figure is on the same via as at release 1.3 (the clock stub's at the stub buffer): the
low-power partition's clock pin presents 32.5 fF against 25.2 fF, so the stub carries 24% more
current. The partition's branch coverage misses one branch, the missed counter's hold behind its
open gate, which only the test enable reaches. The mutant figures are of a new draw: the partition's
new survivor 101 (a restart also freezing the channel) is caught by the partition's extra bench
outside the release bars, which count the design's own bench alone, and the top's new survivor 1
(the high-part gate always open) costs power only and is caught by the gate activity check
(`make lp-gate-activity-bad`).

### Figures, release 1.3 and release 1.4

| Target | Limit | Release 1.3 (release-5) | Release 1.4 (release-7) | Check |
|---|---|---|---|---|
| Workload power, bank, typical corner | <= 132.5 mW (this release's goal) | 155.86 mW | 116.95 mW | sign-off power and goals |
| Setup slack, every mode and corner | >= 0 | partition +0.766 ns, top +0.597 ns, flat +0.453 ns | partition +1.074 ns, top +0.587 ns, flat +0.578 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.069 ns, top +0.102 ns, flat +0.058 ns | partition +0.066 ns, top +0.094 ns, flat +0.039 ns | sign-off slack, flat-timing check |
| Sample-clock insertion, pin to any sink of both levels | <= 5.1 ns | 1.997 ns (slow) | 2.008 ns (slow) | clock-tree check |
| Sample-clock skew over both levels, with derates | <= 0.8 ns | 0.396 ns (slow) | 0.369 ns (slow), 0.238 (typ), 0.162 (fast) | clock-tree check |
| Top sinks after the partitions' mean arrival (slow) | <= 0.15 ns (plan) | 0.141 ns | 0.097 ns | clock-tree check |
| Throughput / shortest epoch | 16 words / 2,000 cycles | 16 / 2,000 | 16 / 2,000 | bench workload run |
| Outline (`die_area_um2`), top / partition | <= 7,822,000 / 1,260,000 um2 | 7,821,922 / 1,259,780 um2 | the same; ports, pins and pin order as release 1.3 | sign-off goals, frozen check |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.675% VDD, 0.743% VSS | 0.512% VDD, 0.559% VSS | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 40.3% | 50.2% (clock stub via) | EM check, supply reports |
| Largest tap current at 1.25 times peak | planned for 100 mA | 57.1 mA | 41.4 mA | tap table |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 100%, top 99.17% / 98.69% | partition 100% / 99.40%, top 99.18% / 98.53% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 95.0%, top 93.3% / 95.0% | partition 90.0% / 90.0%, top 90.0% / 95.0% | sign-off mutants |
| Gate simulation, both levels' netlists | bench passes | pass | pass | sign-off gatesim |
| Netlists against the RTL; changed units against revision 3 | proved | ECO 2 top proved | both levels proved; 4 units proved (k-induction and pdr) | make lp-equiv, make lp-proofs |
| Clock gates open on the workload | within their function's bounds | no such check | 336 gates within 10 bounds; a gate forced open fails | make lp-gate-activity |
| Memory BIST, all 16 SRAMs, on both final netlists | pass | 16 of 16 | 16 of 16 | BIST check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | 66 of 66 | view check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | 4 and 20 chains | scan check |
| Spare reach, farthest register to a spare of each kind | <= 300 / 400 um (plan) | partition 286.4 um, top 375.7 um | partition 280.7 um (18 groups), top 367.6 um (20 groups) | spare reach check |

What is closed: the power target (116.95 mW against 132.5 mW), with both release 1.4 sign-offs,
the drop-in frozen checks, the equivalence of both netlists with the low-power RTL and of the
changed units with revision 3's, every own check on the release 1.4 layouts, the gate activity
check, the power breakdown of both releases and the hand-off package. What is open is listed under
Open items (F1 among them); signoff/pending is empty.

## Release 1.3

**Release 1.3 is commit `03ec882`.** It is revision 3 of the bank: release 1.2 with ECO 2, a
functional change made in the metal layers alone on the spare cells of release 1.2's routed top.
Bit 2 of `CTRL` now records every sample reset until software acknowledges it, and `ID[7:0]`
reads 3. The partition does not change: release 1.3's partition is release 1.2's spared partition.
Both levels are signed off: in the release run release-5, `make signoff THREADS=8` from a clean
checkout of that commit into an empty build folder (21:16:40 to 22:27:50 UTC on 2026-12-25), the spared
partition's sign-off (signoff/olc_partition_spares.toml) and the ECO 2 top's
(signoff/fantail_olc_eco2.toml), with the release bars, each end in SIGNOFF PASS, the top's frozen
check against release 1.2's top and the plan's goals included. The ECO 2 netlist is proved equal
to revision 3's patched RTL, the failing case fails on release 1.2's RTL and passes on revision 3's,
the project's own checks pass on the release 1.3 layouts and each fails on its bad input, and the
hand-off package is built from those layouts. Every figure in this section is release-5's unless
it names another run: runs/release-5.txt holds the run's steps and table, runs/eco2.rst the steps,
how the change came to its final form, the record run, the own checks and the release run,
runs/signoff.csv the recorded figures, runs/handoff_manifest_eco2.tsv the package's manifest (a second
collection from another checkout, compared file by file with release-5's package: all 32 the same
bytes), runs/supply_reports_eco2.txt excerpts of the supply reports.
Commits after `03ec882` change only documents, records and the manifest's header wording.

### What changed against 1.2, and why

Item E1 of the design review: after a sample reset alone no register told software that one had
happened, so software that kept 100 as the last value of `DROPPED` and then read 3 counted
`(3 - 100) mod 65,536` = 65,439 dropped epochs; releases 1.1 and 1.2 relied on the system to tell
software of every sample reset. Revision 3 records it in the chip (doc/interface.rst, Sample
reset record): two registers of the sample domain, both cleared by the sample reset. `CTRL` bit 2
reads 1 from every sample reset until an acknowledge, a carried-out write of `CTRL` with bit 2
set, which takes effect only after a read of `CTRL` since the last sample reset; a sample reset
between software's read and its acknowledge therefore stays seen. Software reads its counters,
then `CTRL`; when bit 2 reads 1 it drops the round, sets its last values to 0 and acknowledges.
`make eco2-case` (runs/eco2_case.txt) runs the reset-record test, 335 cases over every reset
case of the review, on release 1.2's RTL, where it fails on bit 2 and the version alone (software
accounts 131,076 dropped epochs where 12 happened), and on revision 3's, where it passes.

The review of the change (doc/design_review.rst, ECO 2 architecture review) found one fault that
stays open, F1: the sample reset also resets the APB half of the slave asynchronously, so a
sample reset that starts in a window of about 0.3 ns before the edge at which a transfer
completes can end it without error and with data 0. Fixing it changes the APB slave, more than
the spares can build; the interface states the window and a software rule that covers it.

The change (doc/plan.rst, ECO 2, committed before the recorded runs) takes 12 spares of the top:
10 gates and the two registers, in groups `spare_g04`, `spare_g08` (beside the register file) and
`spare_g05`. Each register hangs directly on an `smp_clk` leaf that had a free load and joins scan
chain 17 in metal. Only the 40 nets whose pins change are routed again, on Metal1 to Metal4; the
router's moved neighbours go back to their old wiring but 5. ECO 2 changes the Metal1 to Metal4 and
Via1 to Via3 masks and holds the base layers and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2, which the frozen check keeps.

| Frozen figure (sign-off frozen check against release 1.2's top) | Top | Goal from the plan |
|---|---|---|
| Cells added / removed / resized / moved | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Nets rerouted | 45 (40 touched, 5 neighbours) | at most 60 (the 40 touched nets and 20) |
| Held layers (base layers, Metal5 and above, Via4 and above) | unchanged | unchanged |
| Clock tree | unchanged but for the two registers, excepted as added sinks | the same |

Before and after, from both release runs' sign-off reports, own checks and ECO 2's path tables
(made by `make before-after-eco2 BEFORE_BUILD=<release-3's build> AFTER_BUILD=<release-5's build>`,
flow/eco2/before_after.py; the partition is the same layout in both, so only the top and flat
figures are listed):

| Figure | Release 1.2 (release-3) | Release 1.3 (release-5) | Change |
|---|---|---|---|
| Leakage power, typical corner, top | 5.95 uW | 5.95 uW | +0.00 uW |
| Workload power, typical corner, top | 155.849 mW | 155.864 mW | +0.016 mW |
| Setup slack, worst of modes and corners, top | 0.597 ns | 0.597 ns | +0.000 ns |
| Setup slack, flat | +0.453 ns | +0.453 ns | +0.000 ns |
| Hold slack, worst of modes and corners, top | 0.102 ns | 0.102 ns | +0.000 ns |
| Hold slack, flat | +0.058 ns | +0.058 ns | +0.000 ns |
| Utilization of the core (sign-off placement), top | 74.74% | 74.74% | +0.00% |
| Placed cells, top | 24443 | 24443 | +0 |
| Cell area, top | 408149 um2 | 408149 um2 | +0 um2 |
| Static drop, sign-off ir check, top | 0.5647% | 0.5647% | +0.0000% |
| IR drop at 1.25 times peak, both levels added, VDD | 0.675% | 0.675% | +0.000% |
| IR drop at 1.25 times peak, both levels added, VSS | 0.743% | 0.743% | +0.000% |
| Supply EM at 1.25 times peak, worst wire or via | 40.3% | 40.3% | +0.0% |
| Clock insertion delay, slow corner | 1.997 ns | 1.997 ns | +0.000 ns |
| Clock skew, slow corner | 0.396 ns | 0.396 ns | +0.000 ns |
| Latest top sink after the partitions' mean arrival, slow corner | 0.141 ns | 0.141 ns | +0.000 ns |
| Cells added, frozen check | 360 (spares against 1.1) | 0 (ECO 2 against 1.2) | other start |
| Cells removed, frozen check | 0 (spares against 1.1) | 0 (ECO 2 against 1.2) | other start |
| Cells resized, frozen check | 0 (spares against 1.1) | 0 (ECO 2 against 1.2) | other start |
| Cells moved, frozen check | 0 (spares against 1.1) | 0 (ECO 2 against 1.2) | other start |
| Nets rerouted, frozen check | 224 (spares against 1.1) | 45 (ECO 2 against 1.2) | other start |
| ECO 2 path tables, worst setup slack, func, slow corner | no ECO 2 path table | 1.372 ns (u_register_file.access_rdata[2]$_DFFE_PP_/D) | not compared |
| ECO 2 path tables, worst hold slack, fast corner, func and shift | no ECO 2 path table | 0.186 ns (u_register_file.access_rdata[0]$_DFFE_PP_/SCD) | not compared |
| Masks held by the frozen check | no layer held | base layers, Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2 unchanged | +6 layers held |
| Routing and cut layers the configuration does not hold | Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, Via1, Via2, Via3, Via4, TopVia1, TopVia2 (13 of 13) | Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3 (7 of 13) | -6 layers |

ECO 2 moves no worst slack, no clock figure and no supply figure: the new paths lie in the
register file's decode with more than 1.3 ns of setup slack, both registers hang on existing leaves
that had a free load, and the change adds no cell. Workload power rises by 0.016 mW.

The new paths (stage `paths_func`, `paths_shift`): read-data bit 2 has 1.372 ns of setup slack at
the slow corner (2.601 ns at release 1.2), the worst of them; the worst hold slack of a path from
a new register is 0.187 ns at the fast corner. The spare plan's reach model held within about 5%
of the detour's length (doc/plan.rst, ECO 2, Timing of the new paths).

### Figures, release 1.2 and release 1.3

| Target | Limit | Release 1.2 (release-3) | Release 1.3 (release-5) | Check |
|---|---|---|---|---|
| Setup slack, every mode and corner | >= 0 | partition +0.766 ns, top +0.597 ns, flat +0.453 ns | partition +0.766 ns, top +0.597 ns, flat +0.453 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.069 ns, top +0.102 ns, flat +0.058 ns | partition +0.069 ns, top +0.102 ns, flat +0.058 ns | sign-off slack, flat-timing check |
| Sample-clock insertion, pin to any sink of both levels | <= 5.1 ns | 1.997 ns (slow) | 1.997 ns (slow) | clock-tree check |
| Sample-clock skew over both levels, with derates | <= 0.8 ns | 0.396 ns (slow), 0.251 (typ), 0.163 (fast) | 0.396 ns (slow), 0.251 (typ), 0.163 (fast) | clock-tree check |
| Top sinks after the partitions' mean arrival (slow) | <= 0.15 ns (plan) | 0.141 ns | 0.141 ns | clock-tree check |
| Throughput / shortest epoch | 16 words / 2,000 cycles | 16 / 2,000 | 16 / 2,000 | bench workload run |
| Outline goals (`die_area_um2`), top / partition | <= 7,822,000 / 1,260,000 um2 | 7,821,922 / 1,259,780 um2 | the same | sign-off goals |
| Power, typical corner, workload run | (reported) | partition 32.137 mW, top 155.85 mW | partition 32.137 mW, top 155.86 mW | sign-off power (estimates) |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.675% VDD, 0.743% VSS | 0.675% VDD, 0.743% VSS | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 40.3% (clock trunk via) | 40.3% (clock trunk via) | EM check, supply reports |
| Largest tap current at 1.25 times peak | planned for 100 mA | 57.1 mA | 57.1 mA | tap table |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 100%, top 99.17% / 98.68% | partition 100% / 100%, top 99.17% / 98.69% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 95.0%, top 93.3% / 95.0% | partition 90.0% / 95.0%, top 93.3% / 95.0% | sign-off mutants |
| Gate simulation, both levels' netlists | bench passes | pass | pass (with the reset-record test) | sign-off gatesim |
| Memory BIST, all 16 SRAMs, on both final netlists | pass | 16 of 16 | 16 of 16 | BIST check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | 66 of 66 | view check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | 4 and 20 chains (chain 17 with 1,085 registers) | scan check |
| Frozen check and goals | pass | spares: pass, pass | ECO 2: pass, pass (0 cells added, removed, resized or moved, 45 nets rerouted) | sign-off frozen, goals |
| Spare reach, farthest register to a spare of each kind | <= 300 / 400 um (plan) | partition 286.4 um, top 375.7 um | partition 286.4 um, top 375.7 um over the spares left; 12 used spares wired in as listed | spare reach check |
| Failing case of the change | fails before, passes after | ECO 1: pass | ECO 2: pass (release 1.2 fails on bit 2 and the version) | make eco2-case |

What is closed: E1, with both release 1.3 sign-offs, the frozen check and goals, the equivalence
of the ECO 2 netlist with revision 3's RTL, the failing case, every own check on the release 1.3
layouts, spare reach over the spares left, the counters' wrap (simulated with deposited values,
`make eco2-wrap`), and the hand-off package. What is open is listed under Open items (F1 among
them); signoff/pending is empty.

## Release 1.2

**Release 1.2 is commit `0cdeb85`.** It is release 1.1 with spare cells in the routed layouts
of both levels, a base-layer change that moves, resizes and removes no released cell, so that the
next logic change can be made in the metal layers alone. Both spared levels are signed off: in the
release run release-3, `make signoff THREADS=8` from a clean checkout of that commit into an empty
build folder (15:41:56 to 16:56:14 UTC on 2026-12-25), the partition's and the top's sign-offs
(signoff/olc_partition_spares.toml, signoff/fantail_olc_spares.toml), with the release bars, each
end in SIGNOFF PASS, their frozen checks and the plan's goals included. Both spared netlists are
proved equal to ECO 1's patched RTL, the project's own checks and the spare reach check pass on the
spared layouts and each fails on its bad input, and the hand-off package is built from the spared
layouts with a table of spare cells for each level. Every figure in this section is release-3's
unless it names another run: runs/release-3.txt holds the run's steps and table, runs/spares.rst
the steps, the record runs, the before-and-after table and the extra DRC run, runs/signoff.csv the
recorded figures, runs/handoff_manifest_spares.tsv the package's manifest and
runs/supply_reports_spares.txt excerpts of the supply reports.
Commits after `0cdeb85` change only documents and records.

### What changed against 1.1, and why

Release 1.1's layouts carried no spare cells, so ECO 1 needed new base layers. A block that goes
to masks carries spares, so that a late fix costs metal masks alone. The likely first use is item
E1 of the design review (no register tells software that a sample reset happened alone), which
needs a register in the sample domain, a gate or two and a path into the top's register read data.

The plan (doc/plan.rst, Spare cells, committed as `6a06ce6` before the first run) derives:

- **Mix.** One group holds 18 spares, the kinds of ECO 1's copied cones (XOR2 and XNOR2, NAND2
  and NOR2, AOI and OAI, inverters) and the design's register: two `sg13g2_sdfrbpq_1` (the
  design's scan flop with asynchronous reset), `inv_1` x2, `inv_4`, `buf_1`, `buf_4`, `nand2_1` x2,
  `nor2_1` x2, `nor2b_1`, `a21oi_1`, `o21ai_1`, `a22oi_1`, `xor2_1`, `xnor2_1`, `mux2_1`, and six
  `sg13g2_tielo`, since the library's fanout limit of 8 allows no fewer for the group's 42 inputs.
  Every input is tied low; a spare register is held in reset, its clock is no clock-tree sink,
  and it is in no scan chain.
- **Count.** Partition: 18 groups, 432 cells, 1.36% of its 31,764 placed cells (one master for
  the four copies). Top: 15 groups, 360 cells, 1.49% of its 24,091.
- **Places and pitch.** A grid over each die, kept clear of the SRAM halos, keep-outs, the clock
  trunk's buffers and the core's edge, a second group where registers are dense, and a group beside
  any register beyond the reach bound. A metal-only change that routes a register's fan-in out to a
  spare and back adds, at the slow corner, 2.98 ns for 1 mm each way on Metal2 and Metal3 (2.56 on
  Metal4, 1.45 on Metal5, one-drive cells charging the wire), which the tenth percentile of the
  register inputs' slack (1.82 ns partition, 1.54 ns top) allows up to 600 um and 500 um away. The
  count asks for more groups: a pitch of 250 x 240 um in the partition and 350 x 300 um at the top,
  with a reach bound of 300 um and 400 um.
- **Ties.** On Metal1 and Metal2 only, so that a metal change cuts and reconnects them low in the
  stack; the insertion stage reads every tie net's wires and vias back and fails on any other
  layer.

The change is a scripted stage on release 1.1's routed databases (flow/spares/, levels
olc_partition_spares and fantail_olc_spares), partition first, the top on the spared partition's
views. Spares take fill sites near an anchor by their group's place, and the fill is put back round
them. Only the tie nets are routed; the router moves neighbours to make way, and every neighbour
goes back to its wiring from before but those that then break a rule beside the tie wires
(runs/spares.rst, Steps). Release 1.0's and 1.1's RTL, bench, constraints, flow scripts and ECO 1's
patches are unchanged.

| Frozen figure (sign-off frozen check) | Partition | Top | Goal from the plan |
|---|---|---|---|
| Cells added (spares and ties) | 432 | 360 | exactly 432 / 360 |
| Released cells removed / resized / moved | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| Nets rerouted | 303 (108 tie nets, 195 neighbours) | 224 (90 tie nets, 134 neighbours) | at most 324 / 270 (the tie nets and twice as many) |

Ports, pins, pin order, outline, clock tree and placement of both levels are held to release 1.1
by the frozen check, which excepts only the spare registers (counted as added clock-tree sinks
although their clock pins are tied low). Spare reach on the final layouts, from every register to
the nearest spare of each kind: 286.4 um in the partition against 300 um, 375.7 um at the top
against 400 um; the register file's registers have a group 58.8 um away and the APB slave's one
113.4 um away.

Hand-off files against release-2's package: the four SDC files and doc/interface.rst repeat byte
for byte. Both LEF abstracts hold the same pins, shapes and obstructions as release 1.1's but list
the two supply pins first (the spared databases are read back from DEF), so they are not the same
bytes. The partition's Liberty views keep every pin and arc, with values moved by at most 15 ps (a
hold constraint of `rsp_in_data[19]`) where the router moved a neighbouring wire. GDS, netlists,
SPEF, the top's views, the supply reports and the integration notes change; the two spare tables
are new. Release-3's 32 files repeat byte for byte in a second build in another folder
(runs/spares.rst, Release run).

Before and after, from both release runs' sign-off reports and own checks (made by
`flow/spares/before_after.py`; runs/spares.rst, Before and after):

| Figure that the spares can move | Release 1.1 (release-2) | Release 1.2 (release-3) | Change |
|---|---|---|---|
| Leakage power, typical corner, partition | 9.13 uW | 9.20 uW | +0.07 uW |
| Leakage power, typical corner, top | 5.89 uW | 5.95 uW | +0.06 uW |
| Workload power, typical corner, partition | 32.134 mW | 32.137 mW | +0.003 mW |
| Workload power, typical corner, top | 155.808 mW | 155.849 mW | +0.041 mW |
| Setup slack, worst of modes and corners, partition | 0.762 ns | 0.766 ns | +0.004 ns |
| Setup slack, worst of modes and corners, top | 0.597 ns | 0.597 ns | +0.000 ns |
| Setup slack, flat | +0.450 ns | +0.453 ns | +0.003 ns |
| Hold slack, worst of modes and corners, partition | 0.069 ns | 0.069 ns | -0.000 ns |
| Hold slack, worst of modes and corners, top | 0.102 ns | 0.102 ns | +0.000 ns |
| Hold slack, flat | +0.058 ns | +0.058 ns | +0.000 ns |
| Utilization of the core (sign-off placement), partition | 67.45% | 67.93% | +0.48% |
| Utilization of the core (sign-off placement), top | 74.68% | 74.74% | +0.06% |
| Placed cells, partition | 31761 | 32193 | +432 |
| Placed cells, top | 24083 | 24443 | +360 |
| Cell area, partition | 634512 um2 | 640423 um2 | +5911 um2 |
| Cell area, top | 403223 um2 | 408149 um2 | +4926 um2 |
| Static drop, sign-off ir check, partition | 0.0299% | 0.0299% | +0.0000% |
| Static drop, sign-off ir check, top | 0.5640% | 0.5647% | +0.0008% |
| IR drop at 1.25 times peak, both levels added, VDD | 0.675% | 0.675% | +0.000% |
| IR drop at 1.25 times peak, both levels added, VSS | 0.742% | 0.743% | +0.001% |
| Supply EM at 1.25 times peak, worst wire or via | 40.3% | 40.3% | +0.0% |

The spares add 0.8% to the leakage, and no worst slack moved by more than 4 ps: the spares drive
nothing, and the tie route changed only the wiring and coupling of the neighbours that it moved
(the partition's views moved by up to 15 ps on one port).

What is closed: both spared sign-offs with their frozen checks and goals, the equivalence of both
spared netlists with ECO 1's RTL, every target of the table below at release 1.2, spare reach,
the hand-off package from the spared layouts. What is open is listed under Open items;
signoff/pending is empty.

### Figures, release 1.1 and release 1.2

| Target | Limit | Release 1.1 (release-2) | Release 1.2 (release-3) | Check |
|---|---|---|---|---|
| Setup slack, every mode and corner | >= 0 | partition +0.762 ns, top +0.597 ns, flat +0.450 ns | partition +0.766 ns, top +0.597 ns, flat +0.453 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.069 ns, top +0.102 ns, flat +0.058 ns | partition +0.069 ns, top +0.102 ns, flat +0.058 ns | sign-off slack, flat-timing check |
| Sample-clock insertion, pin to any sink of both levels | <= 5.1 ns | 1.997 ns (slow) | 1.997 ns (slow) | clock-tree check |
| Sample-clock skew over both levels, with derates | <= 0.8 ns | 0.396 ns (slow), 0.251 (typ), 0.163 (fast) | 0.396 ns (slow), 0.251 (typ), 0.163 (fast) | clock-tree check |
| Partition tree, entry to sinks / spread (slow) | <= 2.8 ns / 0.3 ns | 1.364 ns / 0.187 ns | 1.364 ns / 0.187 ns | clock-tree check |
| Throughput | 16 words per channel per epoch | 16 | 16 | bench workload run |
| Shortest epoch | 2,000 cycles | 2,000 | 2,000 | bench workload run |
| Outline goals (`die_area_um2`), top / partition | <= 7,822,000 / 1,260,000 um2 | 7,821,922 / 1,259,780 um2 | the same | sign-off goals |
| Partition starting utilization | 62% | 62.2% (release 1.0's start) | 62.2% (release 1.0's start) | utilization check |
| Power, typical corner, workload run | (reported) | partition 32.134 mW, top 155.81 mW | partition 32.137 mW, top 155.85 mW | sign-off power (estimates) |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.675% VDD, 0.742% VSS | 0.675% VDD, 0.743% VSS | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 40.3% (clock trunk via) | 40.3% (clock trunk via) | EM check, supply reports |
| Largest tap current at 1.25 times peak | planned for 100 mA | 57.0 mA | 57.1 mA | tap table |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 100%, top 99.17% / 98.68% | partition 100% / 100%, top 99.17% / 98.68% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 95.0%, top 93.3% / 95.0% | partition 90.0% / 95.0%, top 93.3% / 95.0% | sign-off mutants |
| Gate simulation, both levels' netlists | bench passes | pass | pass | sign-off gatesim |
| Memory BIST, all 16 SRAMs, on both final netlists | pass | 16 of 16 | 16 of 16 | BIST check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | 66 of 66 | view check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | 4 and 20 chains | scan check |
| Frozen check and goals | pass | ECO 1: pass, pass | spares: pass, pass (432 and 360 cells added, 303 and 224 nets rerouted) | sign-off frozen, goals |
| Spare reach, farthest register to a spare of each kind | <= 300 / 400 um (plan) | no spares | partition 286.4 um, top 375.7 um; register file 58.8 um, APB slave 113.4 um | spare reach check |

Release 1.0's figures are in the release 1.0 section's run, runs/release-1.txt, and beside release
1.1's under Release 1.1.

### Rebuilding each release

`make signoff THREADS=8` is release 1.4: it builds release 1.3's layouts (release 1.0's levels,
ECO 1, the spares, ECO 2), which the low-power levels copy their pins from and are frozen against,
then the low-power partition and top, runs the gate activity check and the unit proofs with their
bad inputs, proves both low-power netlists equal to their RTL, runs both sign-offs with the release
bars, the own checks and spare reach with their bad inputs, the power breakdown of both levels, the
hand-off (build/handoff_lp) and the manifest's bad inputs, and ends with the table of figures
(build/release/figures.txt). `make signoff-1.3 THREADS=8` is release 1.3's sign-off as release-5 ran
it (build/handoff_eco2), `make signoff-1.2 THREADS=8` release 1.2's as release-3 ran it,
`make signoff-1.1 THREADS=8` release 1.1's as release-2 ran it and `make signoff-1.0 THREADS=8`
release 1.0's as release-1 ran it, all from the same tree; none was run again at release 1.4.
The top flow's trunk script changed once after release 1.3 (the trunk's jog, commit `a9010a5`);
the tops of releases 1.0 to 1.3 rebuilt from it byte for byte the same.

## Release 1.1

**Release 1.1 is commit `507acfa`.** It is release 1.0 with ECO 1, a functional ECO made on
release 1.0's routed layouts. Both ECO levels are signed off: in the release run release-2,
`make signoff THREADS=8` from a clean checkout of that commit into an empty build folder
(10:57:05 to 12:19:32 UTC on 2026-12-25), the partition's and the top's ECO sign-offs
(signoff/olc_partition_eco1.toml, signoff/fantail_olc_eco1.toml), with the release bars, each end in SIGNOFF PASS, their frozen
checks and the ECO's own goals included. The project's own checks pass on the ECO layouts and
each fails on its bad input, release 1.0's failing case fails and the ECO's passes, and the
hand-off package is built from the ECO layouts. Every figure in this section is release-2's
unless it names another run: runs/release-2.txt holds the run's steps and table, runs/eco1.rst
the ECO's reason, plan, steps, report lines and a before-and-after table, runs/signoff.csv the
recorded figures, runs/handoff_manifest_eco1.tsv the package's manifest and
runs/supply_reports_eco1.txt excerpts of the supply reports.
The commits between `507acfa` and the plan of release 1.2 (`6a06ce6`) changed only documents and
records.

### What changed against 1.0, and why

In release 1.0, `DROPPED` (top) and each channel's `MISSED` (partition) saturate, and any write
clears them. Software can only read a counter and then clear it, so every event between the read
and the clearing write is lost, and a clearing write that times out with `smp_clk` stopped may
still clear counts later. The ECO's counters test shows it on release 1.0's RTL: software
accounts for 2 of 6 events (runs/eco1.rst, Failing case).

In revision 2 both counters count modulo 2^16, only the sample reset clears them, and a write to
them changes nothing; software accounts by the difference between reads
(doc/interface.rst, Event counters). `ID[7:0]` reads 2. Of the two mechanisms that meet the rule,
this one is the smaller change: synthesis of each gave -232 and -127 cells at the partition and
the top for it, against +601 and +92 for a write that subtracts (runs/eco1.rst, Plan). The ECO
adds no register and removes one, the top's clear pulse.

The RTL, bench and flow of release 1.0 are unchanged. The change is two patches, eco/eco1/rtl.patch
and eco/eco1/bench.patch, which make applies to a copy in build/eco1/src. Each ECO level
synthesizes the patched copy, finds the changed points with the equivalence checker, copies their
cones into the released routed database, removes what then drives nothing, places the new cells
in fill sites beside the logic they serve, routes the touched nets again and repairs timing on
its own cells and nets (flow/eco/). The ECO netlists are proved equal to the patched RTL by the
equivalence checker and by the sign-off's equiv and rtl checks.

| ECO figure (sign-off frozen check) | Partition | Top | Goal from the plan |
|---|---|---|---|
| Cells added | 233 | 169 | at most the cones' 230 / 163 cells plus 20 |
| Cells removed | 444 | 91 (one of them the register `dropped_clear`, a clock-tree sink) | exactly 444 / 91 |
| Released cells resized / moved | 0 / 0 | 0 / 0 | 0 / 0 |
| Nets rerouted | 895 | 442 | at most 997 / 478 (the 831 / 399 touched nets and a fifth) |

Ports, pins, pin order, outline, clock tree and placement of both levels are held to release 1.0
by the frozen check, which excepts only the removed cells. The partition's LEF abstract is
unchanged byte for byte. The 30 files of release-2's hand-off repeat byte for byte those of an
earlier build of the same inputs in another folder (runs/eco1.rst, Repeat).

### Figures, release 1.0 and release 1.1

| Target | Limit | Release 1.0 (release-1) | Release 1.1 (release-2) | Check |
|---|---|---|---|---|
| Setup slack, every mode and corner | >= 0 | partition +1.290 ns, top +0.597 ns, flat +0.583 ns | partition +0.762 ns, top +0.597 ns, flat +0.450 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.070 ns, top +0.102 ns, flat +0.058 ns | partition +0.069 ns, top +0.102 ns, flat +0.058 ns | sign-off slack, flat-timing check |
| Sample-clock insertion, pin to any sink of both levels | <= 5.1 ns | 1.994 ns (slow) | 1.997 ns (slow) | clock-tree check |
| Sample-clock skew over both levels, with derates | <= 0.8 ns | 0.395 ns (slow), 0.250 (typ), 0.163 (fast) | 0.396 ns (slow), 0.251 (typ), 0.163 (fast) | clock-tree check |
| Partition tree, entry to sinks / spread (slow) | <= 2.8 ns / 0.3 ns | 1.361 ns / 0.186 ns | 1.364 ns / 0.187 ns | clock-tree check |
| Throughput | 16 words per channel per epoch | 16 | 16 | bench workload run |
| Shortest epoch | 2,000 cycles | 2,000 | 2,000 | bench workload run |
| Outline goals (`die_area_um2`), top / partition | <= 7,822,000 / 1,260,000 um2 | 7,821,922 / 1,259,780 um2 | the same | sign-off goals |
| Partition starting utilization | 62% | 62.2% | 62.2% (release 1.0's start) | utilization check |
| Power, typical corner, workload run | (reported) | partition 32.117 mW, top 155.66 mW | partition 32.134 mW, top 155.81 mW | sign-off power (estimates) |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.674% VDD, 0.742% VSS | 0.675% VDD, 0.742% VSS | IR check |
| Supply EM at 1.25 times peak, worst wire or via | <= 60% of the DC limit | 40.3% (clock trunk via) | 40.3% (clock trunk via) | EM check, supply reports |
| Largest tap current at 1.25 times peak | planned for 100 mA | 57.0 mA | 57.0 mA | tap table |
| Router violations, antennas; DRC and LVS (kit decks) | clean | clean at both levels | clean at both levels | sign-off routing, antenna, drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 100%, top 99.17% / 98.69% | partition 100% / 100%, top 99.17% / 98.68% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 95.0%, top 93.3% / 90.0% | partition 90.0% / 95.0%, top 93.3% / 95.0% | sign-off mutants |
| Memory BIST, all 16 SRAMs, on both final netlists | pass | 16 of 16 | 16 of 16 | BIST check |
| Top timing views against flat timing | within 20 ps | 66 of 66 | 66 of 66 | view check |
| Four-state reset, final netlists, three orders | no unknown output | 0 of 3 failed | 0 of 3 failed | reset check |
| Scan flush | every chain | 4 and 20 chains | 4 and 20 chains | scan check |

The partition's setup slack fell from +1.290 to +0.762 ns because its worst path is now the ECO's
own: the copied epoch compare and the counter's ripple increment, from `u_coef_fetch.epoch` to
`missed[15]`. Flat timing's worst setup path is the same path in `u_part2`.

What is closed: every target above at release 1.1, both ECO sign-offs with their frozen checks
and goals, the failing case, the hand-off package from the ECO layouts. What is open is listed
under Open items; signoff/pending is empty.

### Rebuilding release 1.1

`make signoff-1.1 THREADS=8` is release 1.1 as release-2 ran it (then named `make signoff`): it
builds release 1.0's layouts from the frozen files, applies ECO 1 at both levels, runs the failing
case, the own checks and their bad inputs on the ECO layouts, both ECO sign-offs with the release
bars and the hand-off (build/handoff_eco1), and ends with the table of figures. release-2 took 82
minutes. The release layouts that it builds came out in release-2 with release-1's SHA-256 for both
final DEFs and the partition's GDS. The top's merged GDS is now written without dates, so its
SHA-256 differs from release-1's manifest in the date fields alone.

## Release 1.0

**Release 1.0 is commit `e56f981`.** Both levels are signed off: in the release run release-1,
`make signoff THREADS=8` from a clean checkout of that commit into an empty build folder
(02:34:12 to 04:01:09 UTC on 2026-12-25), the partition's and the top's whole sign-offs, with the
release bars, each end in SIGNOFF PASS, the top's with DRC and LVS of the GDS merged with the four
partition copies. The project's own checks pass on the same layouts and each fails on its bad
input, and the hand-off package is built. The run's table is committed as runs/release-1.txt,
runs/runs.rst (Release run) records its steps and report lines, runs/signoff.csv holds the
sign-off's recorded figures (rows `olc_partition` and `fantail_olc`), runs/handoff_manifest.tsv the
package's manifest and runs/supply_reports.txt excerpts of the supply reports. At release 1.0
every target of the requirements was closed, with both whole sign-offs and the hand-off package.

After `e56f981` the RTL, bench, constraints and layout scripts of release 1.0 are unchanged but
for one line of the top's GDS merge, which now writes no dates. The project's own checks, the
hand-off collection, the release table and the Makefile's release targets changed so that they
also serve the ECO levels, and the release layouts rebuild as before.

## RTL freeze

The RTL was frozen at commit `fa82d31` (the partition's RTL last changed at `f8ad1cb`). At 62%
starting utilization of the partition cores (0.622 measured) the partition is
1038.24 x 1213.38 um, and the top's outline is W = 3173.76 um by H = 2464.56 um, a bounding box
(`die_area_um2`) of 7,821,922 um2 and an L of 6.778 mm2, under 7 mm2. After the freeze an RTL
change needs a reason from a report, a review or a failing test. One was made, in the top only:
the four-state reset check on the placed netlists failed with `smp_rst_n` released before
`apb_presetn` was ever asserted (70,867 unknown outputs), so the APB slave is now reset by either
reset and refuses accesses through a sample reset from a register of its own. The check passes in
all three orders on the new netlists, and the bench's reset runs pass.

## Open items and known weaknesses

signoff/pending lists the power goals of both 150 MHz levels, missed in the sustained window
(Release 2.1, above). None of the following stops a sign-off item; each is a known limit or an
untested corner of the bench.

Release 2.1:

- Power: the partition draws 31.45 mW and the bank 162.91 mW in the sustained window of the
  workload, 0.8% and 2.5% over the plan's budget of 31.2 and 159.0 mW, which was set on the whole
  run's average. No power was cut, so neither level is signed off, and `make signoff`'s sign-off
  steps cannot pass the release bars.
- The top's `CHANNELS` is exercised at 13 only in the project's simulator runs of
  `make f150-fix-tests` (the channels test, the workload and the time-out test, each built with
  13 channels). The bench's other tests fail at 13 channels on their own assumptions (entries
  written in time for the coefficients test, a write's distance to a boundary in the bias, stall
  and restart tests, two epochs in the queue in the reset-record test); none points at the RTL.
  Only 6 channels are laid out.
- The corrections to `fantail_olc.sv` and `olc_apb_slave.sv` are tested (`make f150-fix-tests`
  and the bench's time-out test in every sign-off bench and gate run), not proved; `make
  f150-proofs` holds both files to revision 4's with those corrections alone.
- The estimator's longest busy time after an epoch's last word (329 cycles at 6 channels) and the
  longest wait of the first transfer after an `apb_presetn` that withdrew a running access (about
  250 `apb_pclk` cycles) are derived from the RTL and measured in one workload run with a monitor
  added to a scratch copy of the bench, which is not kept.
- The bench's runs take 54 to 65 s in all against the sign-off's advice of 40 s, which makes gate
  simulation and mutants slower; they took 58 s before the time-out and channels tests.
- The utilization check's allowance for whole rows and sites is 0.22% of the free core; release
  1.0's start (62.15%) lies within it, releases 1.3 to 1.5 (63.1%) and 2.0 (63.6%) fail it.
- The windowed power figures of the top rest on each partition copy at the partition's own
  windowed figure (31.45 mW), as before with the whole-run figure.

Release 2.0:

- The dump queue drains more slowly than release 1.5's under back-pressure and collector writes
  (review R1): `dump_tvalid` is low in 2.1% to 3.3% of the ready cycles that find more than 16
  words queued, at random `dump_tready` of 80% and 95% (runs/f150_latency.txt), and the review's
  two directed cases show on the queue alone (`make f150-queue`, runs/f150_queue.txt): one cycle of
  back-pressure costs a later cycle, and pair writes every third cycle hold the drain at 2/3 of a
  word a cycle. No requirement is missed; a held pair write would restore the rate for 128 flops.
  `make f150-queue` is not a step of `make signoff`.
- Flat hold slack at the fast corner is +0.012 ns, on the partitions' dump SRAM data inputs; the
  partition's own sign-off gives +0.053 ns.
- Mutant survivors are those of release 1.5, renumbered: top 12 (a queue SRAM's enable in the top
  BIST's March state never set), 1, 25 and 105, and partition 10, 15, 35 and 93 (see Releases 1.3
  and earlier below for their reasons). Top 12 and partition 10 lie in `olc_march_bist`, which
  revision 5 changed. A March without access to a queue SRAM still passes on a fault-free macro,
  and the queue's contents cannot be read after BIST, so no port shows top 12; a test would need a
  fault in the macro, which the bench does not inject. Revision 5's BIST is proved equal to revision
  4's at the partition's parameters (make f150-proofs), and its top controller's timing only in the
  netlist BIST simulation.
- The bench's `long_epoch` test runs 131,072 samples; the longest epoch, 262,143, is run by the new
  `longest_epoch` test with the largest sums, since a second run at that length would pass the
  bench's time budget.
- The proofs against revision 4 leave out the bias SRAMs' compare timing in the top BIST (covered by
  the netlist BIST simulation) and the queue's word order against revision 4 (covered by the bench).
- The hand-off manifest compares files only within one commit's packages, so which files repeat
  release 1.5's bytes (none) was found by comparing each file's SHA-256 with release-8's manifest
  (doc/integration.rst, Hand-off package).
- The top's 125 MHz power (121.49 mW) comes from the sign-off's power check at 8.0 ns on copies of
  revision 5's design descriptions and constraints (`make f150-power-125`), with the partition
  copies corrected from the partition's own 125 MHz run by arithmetic (runs/before_after_f150.txt).
- The timed window sweep's bad input is still release 1.4's top: no 150 MHz layout has the window.

Release 1.5:

- G6 of the ECO 3 review, also in revisions 1 to 3: a write that timed out while `smp_clk` was
  stopped is carried out when the clock returns; revision 3's sample reset cleared the stale
  request at once, revision 4's clears it only while `apb_pclk` runs. The interface says that a
  timed-out write may take effect late. The fix (drop the request at the time-out) is for a later
  revision.
- The sample reset's shortest length now depends on `apb_pclk` (G3): below 4 periods of `apb_pclk`
  less 2 of `smp_clk` (64 ns at the stated clocks), a write that ended with `apb_pslverr` can still
  be carried out after the reset. The interface states 16 `smp_clk` and 4 `apb_pclk` cycles, and
  the bench tests the resets at that length; the timed sweep moves the reset's start, not its
  length.
- The APB outputs are unknown from power-up until the first `apb_presetn` (G4); the interface asks
  for `apb_presetn` at power-up. The sample domain does not depend on it (G7).
- The timed sweep's master is ideal: it samples the outputs exactly at the `apb_pclk` edge at the
  port and drives 2 ns after it. Timing-check reports of the kit's models (flops held in reset
  report violations, since the checks are not conditioned on the reset) are listed, not judged; an
  unknown fails a step only where it reaches `apb_pready`, `apb_pslverr` or the data. Each corner
  takes one set of SDF values, with no on-chip variation. The synchronizer flops' checks are left
  out by name.
- The reset-crossing check finds synchronizers by instance or output net name, checks a data
  synchronizer's chain from stage to stage but not that nothing else reads its first stage, treats
  macro outputs as register outputs, and does not look inside the partitions.
- The ECO 3 bench merges two of release 1.4's bench runs into one (`+test=restart,long_epoch
  +seed=8`; long_epoch ran with seed 9 before), since the sign-off takes at most 12 runs and the
  reset tests needed one. It also delays the bench's APB master by 0.1 ns after the clock edge in
  Verilator, where it had driven `apb_psel` at the edge itself; every run passed before and after.
- The ECO's queries take the routed netlist's nets by function and structure, so a rebuilt release
  1.4 top with other net names gives other nets; the equivalence proof judges the result.
- `make signoff-1.4` to `make signoff-1.0` were not run again at release 1.5. release-8 rebuilt every
  layout of releases 1.0 to 1.4 on the way, as the starts of the frozen checks (release 1.4's top
  with the same `final.def` bytes as release-7's), but signed off none of them again.

Release 1.4:

- The top keeps no clock gates. Its tree is built below the drawn trunk from the nets that it is
  given, and gated registers hung at leaf depth came out 1.1 ns late; feeding the gates from near
  the arm's root is a change of the top's tree structure, worth about 2.8 mW by the plan's
  estimate. The top draws 27.19 mW, as at release 1.3.
- The target and the figures are the sign-off's power check, whose OpenSTA adds a flop clock pin's
  unconditioned internal-power table to its conditioned ones; the layout tool counts that pin at
  about half (the partition: 18.05 against 22.56 mW by the breakdown; runs/power_breakdown_1.4.txt).
  The gates' saving is therefore larger in the sign-off's accounting than in the layout tool's.
- The high-part gates open in 0.05% of the workload's clocks, whose samples are random; on the
  longest epoch's test, with a strong signal, they open in 0.8% to 1.6%. The chip-history gates
  open at the code rate's share of the clocks, bounded by the gate activity check on their mean
  only (one channel of the workload opens in 99% of its clocks).
- Mutants of the low-power partition: 35 (an extra dump-SRAM read in the request slave) survives;
  no output sees the read (the extra bench's probe of 240 mixed reads answered alike on the
  mutant). 101 (a restart also freezing the channel) is caught by the partition's extra bench
  (lp/bench), which the release bars leave out, so release-7's release run lists it as a survivor.
  The top's new survivor 1 (the high-part gate always open) costs power only; the gate activity
  check catches it (`make lp-gate-activity-bad`). The partition's one uncovered branch is the
  missed counter's hold behind its open gate, which only the test enable reaches.
- The worst supply EM figure rose from 40.3% to 50.2% of the DC limit (limit 60%) on the clock
  stub's via, since the low-power partition's clock pin presents 32.5 fF against 25.2 fF.
- The low-power partition starts at 0.631 of its free core (cells 0.622, spare room 0.009) in
  release 1.3's outline; the utilization check's target for it, 0.63, was set after the first
  check failed against release 1.0's 0.62 (runs/lp.rst).
- The top's spare groups spread up to 60 um (release 1.2: 30), and the same pattern rules give 20
  groups instead of 15; the plan's reach bound holds (367.6 um against 400).

Releases 1.3 and earlier:

- Mutants that the bench does not catch. Commit `cdc801b` added a directed check for each
  survivor that a run within the bench's 40 s can reach, and each was run on its mutated design
  (`signoff run CONFIG --only mutants` with the new bench, 2026-12-25; runs/runs.rst, Bench checks
  for the survivors). Caught now: partition 27 (a restart 20 samples before a strobe) and 94 (a
  sample reset in the middle of the drain), top 16 (an answer stepped across the APB time-out
  cycle by cycle) and 20 (the first word's cycle after its boundary). Release-1's mutants
  items listed the eight survivors below. On the ECO's RTL the sign-off draws its mutants anew:
  in release-2 partition 10, 15, 34 and 93 survive, the same mutants as below, and top 10, 22
  and 105 (the correlator's restart flag never reset, release 1.0's 106); top 103, the
  saturation, has no counterpart in revision 2. In the top's record run (runs/eco1.rst, Record
  runs) top 22 was caught, so its outcome varies between runs. Release 1.2's runs (both record
  runs and release-3) leave the same survivors: partition 10, 15, 34 and 93, top 10, 22 and 105,
  and so does release 1.3's top (its record run, release-4 and release-5) with ECO 2's bench. The survivors
  and the reasons given for them:
  - Partition 15 (a reset synchronizer's first stage stuck at 1): its check, a read with
    `smp_clk` stopped just after the release, passes on the mutant. The partition leaves reset
    one edge early (edge 3 for 4), and the earliest request reaches a partition about 8 edges
    after the release, so nothing reaches the ports.
  - Top 22, formerly 23 (one channel register's write gate on the other clock edge): its check,
    a carrier-frequency write in the cycle before the strobe and in the strobe's cycle, passes on
    the mutant. The blackout keeps every register write at least one edge before the channel
    loads at the boundary, so a write taken half a cycle early never changes what is loaded.
  - Partition 93 and top 103 (the epoch count's top bit, the missed-epoch counter's saturation):
    they show only after 32,768 or 65,535 epochs, far beyond the bench's 40 s. ECO 2's wrap test
    deposits the epoch counts near their top bit and catches partition 93 (`make eco2-wrap-bad`),
    but it runs outside the sign-off, whose mutant runs compile the bench without the RTL's names
    that the deposit needs; in the sign-off 93 still survives. Top 103 has no counterpart since
    revision 2.
  - Partition 34 (an extra dump read in the request slave) and top 106 (a correlator's restart
    flag never reset): equivalent by reading the RTL; partition 34's extra read is used by no
    answer, and every use of top 106's flag is gated by a flag that is reset. The sign-off's
    prover did not decide either; no check was added.
  - Partition 10 (the March BIST's start condition inverted) and top 10 (one SRAM enable in the
    bank BIST's March state): by reading the RTL, partition 10 matters only for a start in the
    first idle cycle after a pass, which the bank's BIST rule never gives, and top 10 touches a
    queue SRAM whose contents cannot be seen after BIST. No new check was added; the bias-history
    check of `6f9e408` did not catch top 10.
- Design review F1, closed in release 1.5 (revision 4): in releases 1.0 to 1.4 the sample reset
  resets the APB half of the slave asynchronously, so a sample reset that starts in a window before
  the `apb_pclk` edge at which a transfer completes can end it without `apb_pslverr` and with read
  data 0; `make eco3-window ECO3_WINDOW_LAYOUT=1.4` shows it on release 1.4's top (2.05 to 3.00 ns
  before the edge at the slow corner; runs/eco3_window_1.4.txt). The interface of revisions 1 to
  3 gives a software rule that covers it (read `CTRL` again when it reads 0 in every bit).
- The counters' wrap from 65,535 to 0 and the epoch count's top bit are simulated only with values
  deposited near them (`make eco2-wrap`, a release step), not by counting; the run is not one of
  the sign-off's bench runs.
- The ECO copies each changed point's whole cone from the patched netlist, shared logic
  included, so the partition carries a second copy of the epoch compare for the counters; its
  ripple increment and that compare make the partition's worst path (+0.762 ns at release 1.1,
  +0.766 ns at release 1.2).
- The top's DRC with the kit's extra rules ran to its end once, on the spared top (34 minutes,
  862 rules, no marker; runs/spares.rst, The top's extra DRC rules), in a run of its own: the
  release bars leave those rules out, so release-3's sign-off of the top did not run them. The
  deck's density rules are not checked at either level.
- Release-3's manifest (runs/handoff_manifest_spares.tsv) names the release levels' make targets
  in its `made by` column for the spared files and gives release 1.0's comparison in `repeats`.
  flow/handoff.py now names the level and stage that built each file and writes `repeats` only from
  a comparison with a second package (runs/handoff_manifest_eco2.tsv is release 1.3's); release
  1.2's committed manifest stays as release-3 wrote it.
- Release-2's hand-off package carries doc/integration.rst as it stood at `507acfa`, with
  release-1's figures; the notes were brought to release 1.1's figures after the run. Its
  manifest names the release levels' make targets for the ECO's files (runs/eco1.rst, Repeat).
- doc/plan.rst, doc/design_review.rst and doc/integration.rst quote release 1.3's figures from the
  ECO 2 top's record run, the own checks' run and the stage reports of the layout of commit
  `c70db4e` (each names its run), not from release-5; release-5 rebuilt that layout byte for byte
  and gave the same table of figures (runs/eco2.rst, Release run).
- The spare registers that ECO 2 did not use are in no scan chain; a change that uses one joins it
  into a chain in metal, as ECO 2 did with its two.
- The spares' pitch comes from a model: Liberty tables at one input slew and the wire's
  distributed delay. On ECO 2's longest detour the model's length for the measured slack loss came
  within about 5% of the routed one (doc/plan.rst, ECO 2); that is one path, not a calibration.
- Every `smp_clk` leaf of the top drives 8 loads but a few with 7, so a change that clocks a spare
  register must find such a leaf near it (ECO 2 used two) or move the register to a group beside
  one; a buffer after a leaf puts the register past the plan's budget for the top's sinks.
- Release 1.2's partition timing views, which release 1.3 keeps, are not unchanged in timing against release 1.1's, as the spares were meant to leave them: the spare
  route changed the wiring of 195 neighbouring nets in the partition and 134 at the top (within
  the plan's bounds), and the partition's Liberty values moved by up to 15 ps (slow), 8 ps
  (typical) and 4 ps (fast) on the same pins and arcs. The top was signed off on the new views and
  flat timing covers both levels. Both LEF abstracts keep their pins but list the supply pins
  first, so they are not the same bytes as release 1.1's.
- The bench holds `scan_mode` at 1 for the first 1.5 ns at power-up, because the simulator
  applies an asynchronous reset only on an edge.
- `apb_penable` is not read: the APB slave takes a transfer from `apb_psel` in the setup phase
  and answers no earlier than the access phase. A master that stretches the setup phase, which
  APB3 does not allow, would start the access early. The sign-off lists it as an allowed unread
  input with that reason.
- The stream's port budgets count from the mean clock arrival at the top's registers, not from
  the `smp_clk` pin. The consumer in the notch must clock its registers that much later
  (doc/integration.rst, Stream clock reference); a consumer clocked straight from the pin loses
  that latency from its 3.6 ns.
- Power, IR and EM figures rest on typical-corner power from the workload run's activity with
  the Liberty power models, without glitch power, so they are estimates.
- A possible race in the bench, found by reading it and not seen in any run: the bench restarts
  `smp_clk` on an `apb_pclk` rising edge, and if the random APB clock offset came out as an even
  whole number of nanoseconds, that edge would fall on a `smp_clk` toggle and the restart could
  come half a cycle later. The checks count edges from the restart, so no outcome is expected to
  change; the seeds in the run list do not hit it.
- The partition's own clock tree (from its `smp_clk` pin to its sinks) has no EM check; the
  supply reports say so. The top's clock trunk is checked.

## Use

    make signoff THREADS=8                          # release 2.1: every result of the release from committed files
    make f150-fix-tests                             # the corrections' tests on release 2.1's RTL (must pass) and release 2.0's (must fail)
    make signoff-1.5 THREADS=8                      # release 1.5's own sign-off (release-8's run), from the same tree
    make signoff-1.4 THREADS=8                      # release 1.4's own sign-off, from the same tree
    make signoff-1.3 THREADS=8                      # release 1.3's own sign-off, from the same tree
    make signoff-1.2 THREADS=8                      # release 1.2's own sign-off, from the same tree
    make signoff-1.1 THREADS=8                      # release 1.1's own sign-off, from the same tree
    make signoff-1.0 THREADS=8                      # release 1.0's own sign-off, from the same tree
    make place final LEVEL=olc_partition THREADS=8  # release 1.0's partition to GDS, LEF, Liberty a corner, final gate
    make place final LEVEL=fantail_olc THREADS=8    # release 1.0's top on the partition's views
    make eco1 THREADS=8                             # both release levels, then ECO 1 on them (LEVEL=olc_partition_eco1, fantail_olc_eco1)
    make eco1-case                                  # the counters test on release 1.0's RTL (must fail) and the ECO's (must pass)
    make eco1-checks THREADS=8                      # the project's own checks on the ECO layouts (make checks: on release 1.0's)
    make eco1-checks-bad THREADS=8                  # each own check on its bad input, where it must fail
    make handoff-eco1 THREADS=8                     # the hand-off package from the ECO layouts in build/handoff_eco1
    make spares THREADS=8                           # release 1.1's levels, then the spare cells on them (LEVEL=olc_partition_spares, fantail_olc_spares)
    make spares-equiv THREADS=8                     # both spared netlists against ECO 1's RTL
    make spares-checks THREADS=8                    # the own checks and spare reach on the spared layouts
    make spares-checks-bad THREADS=8                # each of them on its bad input, where it must fail
    make handoff-spares THREADS=8                   # the hand-off package from the spared layouts in build/handoff_spares
    make eco2 THREADS=8                             # release 1.2's levels, then ECO 2 on the spared top (LEVEL=fantail_olc_eco2)
    make eco2-case                                  # the reset-record test on release 1.2's RTL (must fail) and revision 3's (must pass)
    make eco2-wrap                                  # the counters' wrap with deposited values; eco2-wrap-bad on the partition's mutant 93
    make eco2-equiv THREADS=8                       # the ECO 2 netlist against revision 3's RTL
    make eco2-checks THREADS=8                      # the own checks, spare reach and used spares on the release 1.3 layouts
    make eco2-checks-bad THREADS=8                  # each of them on its bad input, where it must fail
    make handoff-eco2 THREADS=8                     # the hand-off package of release 1.3 in build/handoff_eco2
    make before-after-eco2 BEFORE_BUILD=... AFTER_BUILD=...  # release 1.3 against 1.2 from two release runs' build folders
    make lp THREADS=8                               # release 1.3's levels, then the low-power levels (LEVEL=olc_partition_lp, fantail_olc_lp)
    make lp-equiv THREADS=8                         # both low-power netlists against the low-power RTL
    make lp-proofs                                  # the changed units against revision 3's; lp-proofs-bad on wrong edits
    make lp-gate-activity                           # each clock gate's open share on the workload; lp-gate-activity-bad on a gate forced open
    make lp-checks THREADS=8                        # the own checks and spare reach on the release 1.4 layouts
    make lp-checks-bad THREADS=8                    # each of them on its bad input, where it must fail
    make lp-breakdown THREADS=8                     # power by group and unit of both low-power levels, after their sign-off runs
    make power-breakdown LEVEL=olc_partition_spares BREAKDOWN_LEVEL=olc_partition_spares  # the same for another level
    make handoff-lp THREADS=8                       # the hand-off package of release 1.4 in build/handoff_lp
    make before-after-lp BEFORE_BUILD=... AFTER_BUILD=...  # release 1.4 against 1.3 from two release runs' build folders
    make eco3 THREADS=8                             # release 1.4's levels, then ECO 3 on the low-power top (LEVEL=fantail_olc_eco3)
    make eco3-case                                  # the revision 4 reset tests on release 1.4's RTL (must fail) and revision 4's (must pass)
    make eco3-window ECO3_WINDOW_LAYOUT=eco3        # the timed sample-reset sweep on the ECO 3 top (=1.4: release 1.4's, which shows the window)
    make eco3-window-bad                            # release 1.4's top at the slow corner, where the sweep must fail
    make check-reset-crossing-1.4                   # the reset-crossing check on release 1.4's top, where it must fail
    make eco3-equiv THREADS=8                       # the ECO 3 netlist against revision 4's RTL
    make eco3-checks THREADS=8                      # the own checks, spare reach and reset crossings on the release 1.5 layouts
    make eco3-checks-bad THREADS=8                  # each of them on its bad input, where it must fail
    make handoff-eco3 THREADS=8                     # the hand-off package of release 1.5 in build/handoff_eco3
    make before-after-eco3 BEFORE_BUILD=... AFTER_BUILD=...  # release 1.5 against 1.4 from two release runs' build folders
    make f150 THREADS=8                             # release 1.5's levels, then the 150 MHz levels (LEVEL=olc_partition_f150, fantail_olc_f150)
    make f150-equiv THREADS=8                       # both 150 MHz netlists against revision 5's RTL
    make f150-proofs                                # revision 5's units against revision 4's; f150-proofs-bad on wrong edits
    make f150-latency                               # latencies and drain rate of revision 5 against revision 4 (runs/f150_latency.txt)
    make f150-checks THREADS=8                      # the own checks, spare reach, reset crossings, gate activity and the timed window on the 150 MHz layouts
    make f150-checks-bad THREADS=8                  # each of them on its bad input, where it must fail
    make f150-power-125                             # both 150 MHz levels' power check at 125 MHz, after their sign-off runs
    make handoff-f150 THREADS=8                     # the hand-off package of release 2.1 in build/handoff_f150
    make f150-classes-1.5 BEFORE_BUILD=...          # the path classes of release 1.5's layouts from its release run's folder
    make before-after-f150 BEFORE_BUILD=... AFTER_BUILD=...  # release 2.0 against 1.5 from two release runs' build folders
    make place path_classes LEVEL=fantail_olc_f150_base THREADS=8  # release 1.5's RTL at 6.666 ns, the start of the plan (and olc_partition_f150_base)
    make mode-sdc LEVEL=fantail_olc_eco1            # each mode's SDC written on the final database
    make equiv LEVEL=olc_partition_eco1             # equivalence of a level's final netlist with its RTL
    signoff run signoff/olc_partition_f150.toml     # sign-off of a level, then signoff/fantail_olc_f150.toml
    bash .ci/run                                    # the test command

`make rebuild` is `make signoff`. Each release target runs its steps into build/release with
their logs, and ends with the table of figures and verdicts (build/release/figures.txt).
release-1 took 87 minutes with 8 threads, release-2 82, release-3 74, release-5 71, release-7 78, release-8 98 (its timed sweep 11 of them, with `bash .ci/run` beside it at a lower priority) and release-9 122 (both sign-offs 72 of them, with `bash .ci/run` beside it at a lower priority) (release-4 and release-6, the first runs of releases 1.3 and 1.4, each failed one step; runs/eco2.rst and runs/lp.rst, Release run).

`bash .ci/run` on commit `7c7394c` (release 2.1's `aaacecb` with the CI fix below), from an empty
build folder and an empty HOME, ended with 81 passed, 0 failed and 0 skipped in 48 minutes (04:14 to
05:02 UTC on 2026-12-27, 8 threads for the flows, run beside release-10 at a lower priority). Over
release 2.0's steps it adds `make f150-fix-tests`, and the floorplan checks judge each partition's
start against 62%. On `aaacecb` itself it ended with 80 passed and 1 failed: the top's verification
run and its frozen check wrote into one folder, and the frozen check emptied it while the
verification ran; each now has a folder of its own.

`bash .ci/run` on commit `378981e` (release 2.0), from an empty build folder and an empty HOME,
ended with 80 passed, 0 failed and 0 skipped in 33 minutes (12:39 to 13:12 UTC on 2026-12-26, 8
threads for the flows, run beside release-9 at a lower priority). It runs the sign-off's lock,
design, bench, coverage and mutants checks of both 150 MHz levels; builds every level of releases
1.0 to 1.5 through GDS, since the 150 MHz levels take their pins and frozen starts from release
1.5's layouts, with each netlist's equivalence, the ECO cases, spare reach and the reset-crossing
checks; then both 150 MHz levels through detailed routing and GDS, their equivalence, frozen checks
against release 1.5, early sign-off and floorplan checks, the proofs against revision 4 with their
bad inputs, the latency measurement, and the own checks on the 150 MHz layouts with their bad
inputs. It leaves out the earlier levels' frozen checks, release 1.5's timed window sweep (11
minutes) and the own checks on release 1.0's layouts, which their make signoff-1.x targets run, and
on the 150 MHz layouts the supply checks, whose top run counts the partition by its whole sign-off,
and the timed window sweep; make signoff runs both. It runs no whole sign-off.

`bash .ci/run` on commit `db5cc81` (release 1.5), from an empty build folder and an empty HOME,
ended with 73 passed, 0 failed and 0 skipped in 42 minutes (06:53 to 07:35 UTC on 2026-12-26, 8
threads for the flows, run beside release-8 at a lower priority). After release 1.4's steps below
it makes ECO 3 on the low-power top of the same run, proves its netlist equal to revision 4's RTL,
runs its frozen check against that top, spare reach over the spares left, the reset-crossing check
on the ECO 3 top, on its bad input and on release 1.4's top (where it must fail), the four-state
reset check on the changed netlist, the timed sample-reset sweep on the ECO 3 top (11 minutes), and
the revision 4 reset tests with their bad input; it runs no whole sign-off of the ECO 3 top.

`bash .ci/run` on commit `8d7637f` (release 1.4), from an empty build folder and an empty HOME,
ended with 61 passed, 0 failed and 0 skipped in 25 minutes (02:50 to 03:15 UTC on 2026-12-26, 8
threads for the flows, run beside release-7 at a lower priority); on `7f69b2d` it gave the same in
27 minutes. After release 1.3's steps below it
builds both low-power levels, proves each netlist equal to the low-power RTL, runs both levels'
frozen checks against the release 1.3 layouts of the same run, spare reach with its bad input, the
unit proofs and the gate activity check with their bad inputs; it runs no whole sign-off of the
low-power levels. Release 1.3's CI (`03ec882`) ended with 47 passed in 18 minutes: it builds both
ECO 1 levels, both spared levels and the ECO 2 top after the flow, proves each equal to its patched
RTL, runs the frozen checks of the ECO and spared levels and of the ECO 2 top, spare reach and the
used-spares table with their bad inputs, both failing cases, the wrap test and its bad input, and
the own checks on the release layouts. Release 1.2's CI (`0cdeb85`) ended with 38 passed in 20
minutes, release 1.1's (`2b5ff56`) with 28 in 20, release 1.0's (`6a46547`) with 20 in 16.

`build/` may be a link to a cache folder; every result rebuilds from committed files. A stage
reruns when the content of its inputs changes.

## Tools

The sign-off is the installed `signoff` command (version 1.6d), configured in signoff/ for each
level; only SIGNOFF PASS is signed off. Its pending list, signoff/pending, names what is open.
The synthesis, layout, simulation and equivalence tools, their versions and the steps each runs
are listed in tools/README.rst, and everything that names them lives in tools/. The IHP SG13G2
kit is read from `$PDK_ROOT` (default /opt/pdk).

## Layout of the repository

doc/plan.rst is the specification (with the floorplan, power plan and clock tree as built),
doc/interface.rst the ports and registers, doc/design_review.rst the review table,
doc/integration.rst the hand-off notes. rtl/, model/ and tb/ hold the design, its reference
model and its bench (release 1.0's), eco/eco1/, eco/eco2/ and eco/eco3/ the ECOs' RTL and bench
patches and their failing cases, f150/ revision 5's RTL and bench patches (the 150 MHz grade) with
its proofs against revision 4, its latency measurement and its before-and-after table, and in
f150/fix the corrections of release 2.1 with their tests, lp/ the low-power RTL patch, the partition's extra bench, the gate activity
check and the unit proofs, constraints/ the SDC by level and mode, flow/ the stage scripts with the ECO's (flow/eco/
and the levels olc_partition_eco1 and fantail_olc_eco1) and the spares' (flow/spares/ and the
levels olc_partition_spares and fantail_olc_spares) and ECO 2's (flow/eco2/ and the level
fantail_olc_eco2) and the low-power levels' (flow/lp/, with the power breakdown and the
before-and-after table, and the levels olc_partition_lp and fantail_olc_lp) and ECO 3's (flow/eco3/
and the level fantail_olc_eco3) and the 150 MHz levels' (flow/f150/, with the path classes, and
the levels olc_partition_f150 and fantail_olc_f150, and the start levels olc_partition_f150_base and
fantail_olc_f150_base), the hand-off collection
(flow/handoff.py) and the release table (flow/figures.py), checks/ the
project's own checks (checks/eco3_window/ the timed sample-reset sweep, checks/reset_crossing.py the
reset-crossing check), tests/cases/ their bad inputs, runs/ the run table, the records, the
hand-off manifests, the supply report excerpts, runs/eco1.rst, runs/spares.rst, runs/eco2.rst,
runs/lp.rst, runs/eco3.rst, runs/f150_start.rst, runs/f150.rst and runs/fix21.rst, and the pictures
(of the release 2.1 layouts).
