# Fantail-OLC

Fantail-OLC is the FDMA open-loop correlator bank of a radio-occultation receiver, in IHP
SG13G2 at 125 MHz. Six 2-bit sample streams are broadcast to four identical hardened
partitions (`olc_partition`, six channels each). Every channel mixes its stream with a carrier
NCO, correlates it at eight lags into 22-bit accumulators and dumps them each epoch. The top
(`fantail_olc`) collects the dumps, removes the inter-frequency bias and streams them out on a
64-bit AXI4-Stream, with configuration over APB3.

![Final top, an L of 3173.76 x 2464.56 um less the north-east notch, with the four partition copies in the west and the top's SRAMs in the east arm (runs/top.png, made by make run-pictures in the release run release-1 from the final layout of commit e56f981)](runs/top.png)

## Release 1.0

**Release 1.0 is commit `e56f981`.** Both levels are signed off: in the release run release-1,
`make signoff THREADS=8` from a clean checkout of that commit into an empty build folder
(02:34:12 to 04:01:09 UTC on 2026-12-25), the partition's and the top's whole sign-offs, with the
release bars, each end in SIGNOFF PASS, the top's with DRC and LVS of the GDS merged with the four
partition copies. The project's own checks pass on the same layouts and each fails on its bad
input, and the hand-off package is built. Every figure below is this run's: the table that ends
it is committed as runs/release-1.txt, runs/runs.rst (Release run) records its steps and report
lines, runs/signoff.csv holds the sign-off's recorded figures, runs/handoff_manifest.tsv the
package's manifest and runs/supply_reports.txt excerpts of the supply reports. Commits after
`e56f981` change only documents and records (README, doc/, runs/, tools/README.rst).

| Target | Limit | Measured in release-1 | Check |
|---|---|---|---|
| Setup slack, every mode and corner | >= 0 | partition +1.290 ns, top +0.597 ns, flat +0.583 ns | sign-off slack, flat-timing check |
| Hold slack, every mode and corner | >= 0 | partition +0.070 ns, top +0.102 ns, flat +0.058 ns | sign-off slack, flat-timing check |
| Sample-clock insertion, pin to any sink of both levels | <= 5.1 ns | 1.994 ns (slow) | clock-tree check |
| Sample-clock skew over both levels, with derates | <= 0.8 ns | 0.395 ns (slow), 0.250 (typ), 0.163 (fast) | clock-tree check |
| Partition tree, entry to sinks / spread (slow) | <= 2.8 ns / 0.3 ns | 1.361 ns / 0.186 ns | clock-tree check |
| Throughput | 16 words per channel per epoch | 16 | bench workload run |
| Shortest epoch | 2,000 cycles | 2,000 (first words of consecutive epochs on the stream, asserted equal to `EPOCH_LEN`) | bench workload run |
| Partition starting utilization | 62% | 62.2% | utilization check |
| Outline goal, top (`die_area_um2`) | <= 7,822,000 um2 | 7,821,922 um2 (an L of 6.778 mm2, under 7 mm2) | sign-off goals |
| Outline goal, partition (`die_area_um2`) | <= 1,260,000 um2 | 1,259,780 um2 | sign-off goals |
| IR drop at 1.25 times peak, both levels added | <= 2% | 0.674% VDD, 0.742% VSS | IR check |
| Supply EM at 1.25 times peak | <= 60% of the DC limit | wire 35.4% (top VSS Metal4), via 34.0% (partition VDD Via1), clock trunk via 40.3% | EM check, supply reports |
| Largest tap current at 1.25 times peak | planned for 100 mA | 57.0 mA (west VSS tap W2) | tap table |
| Router violations, antennas; global-route overflow | 0 | 0 at both levels | sign-off routing, antenna; flow global-route reports |
| DRC and LVS (kit decks) | clean | clean at both levels, the top on the merged GDS | sign-off drc, lvs |
| Line and branch coverage | >= 90% | partition 100% / 100%, top 99.17% / 98.69% | sign-off coverage |
| Mutants caught, all / control logic | >= 85% / 70% | partition 90.0% / 95.0%, top 93.3% / 90.0% | sign-off mutants |
| Memory BIST, all 16 SRAMs, on both final netlists together | pass | 16 of 16; fails and names both SRAMs of its bad input | BIST check |
| Top timing views against flat timing, 10 ports, 3 corners | within 20 ps | largest difference 5 ps; the slow view as the fast one fails | view check |
| Four-state reset, final netlists, three reset orders | no unknown output | 0 of 3 orders failed | reset check |

What is closed: every target of the requirements above, both whole sign-offs, the hand-off
package (GDS, both LEF abstracts, Liberty of both levels at three corners, netlists, SPEF a corner,
SDC a mode, tap table, supply reports of both levels and rails, integration notes). What is open
is listed below under Open items; signoff/pending is empty.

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

signoff/pending is empty. None of the following stops a sign-off item; each is a known limit
or an untested corner of the bench.

- Mutants that the bench does not catch. Commit `cdc801b` added a directed check for each
  survivor that a run within the bench's 40 s can reach, and each was run on its mutated design
  (`signoff run CONFIG --only mutants` with the new bench, 2026-12-25; runs/runs.rst, Bench checks
  for the survivors). Caught now: partition 27 (a restart 20 samples before a strobe) and 94 (a
  sample reset in the middle of the drain), top 16 (an answer stepped across the APB time-out
  cycle by cycle) and 20 (the first word's cycle after its boundary). Still surviving, and
  listed (the same eight survive in release-1's mutants items):
  - Partition 15 (a reset synchronizer's first stage stuck at 1): its check, a read with
    `smp_clk` stopped just after the release, passes on the mutant. The partition leaves reset
    one edge early (edge 3 for 4), and the earliest request reaches a partition about 8 edges
    after the release, so nothing reaches the ports.
  - Top 22, formerly 23 (one channel register's write gate on the other clock edge): its check,
    a carrier-frequency write in the cycle before the strobe and in the strobe's cycle, passes on
    the mutant. The blackout keeps every register write at least one edge before the channel
    loads at the boundary, so a write taken half a cycle early never changes what is loaded.
  - Partition 93 and top 103 (the epoch count's top bit, the missed-epoch counter's saturation):
    by reading the RTL they show only after 32,768 or 65,535 epochs, far beyond the bench's 40 s;
    no check was added or run.
  - Partition 34 (an extra dump read in the request slave) and top 106 (a correlator's restart
    flag never reset): equivalent by reading the RTL; partition 34's extra read is used by no
    answer, and every use of top 106's flag is gated by a flag that is reset. The sign-off's
    prover did not decide either; no check was added.
  - Partition 10 (the March BIST's start condition inverted) and top 10 (one SRAM enable in the
    bank BIST's March state): by reading the RTL, partition 10 matters only for a start in the
    first idle cycle after a pass, which the bank's BIST rule never gives, and top 10 touches a
    queue SRAM whose contents cannot be seen after BIST. No new check was added; the bias-history
    check of `6f9e408` did not catch top 10.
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

    make signoff THREADS=8                          # the release run: every result below, from committed files
    make place final LEVEL=olc_partition THREADS=8  # partition to GDS, LEF, Liberty a corner, final gate
    make place final LEVEL=fantail_olc THREADS=8    # top on the partition's views: merged GDS, LEF, Liberty a corner
    make mode-sdc LEVEL=fantail_olc                 # each mode's SDC written on the final database (also the partition)
    make checks THREADS=8                           # the project's own checks (both levels)
    make checks-bad THREADS=8                       # each own check on its bad input, where it must fail
    make handoff THREADS=8                          # the hand-off package in build/handoff, with MANIFEST.tsv
    make equiv LEVEL=olc_partition                  # equivalence of the final netlist with the RTL
    signoff run signoff/olc_partition.toml          # sign-off of a level, then signoff/fantail_olc.toml
    bash .ci/run                                    # the test command

`make rebuild` is `make signoff`. `make signoff` builds both levels, runs the own checks and their
bad inputs, both whole sign-offs with the release bars, the hand-off and the pictures, each step
into build/release with its log, and ends with the table of figures and verdicts
(build/release/figures.txt). release-1 took 87 minutes with 8 threads.

`bash .ci/run` on commit `6a46547` (release 1.0 with its record), from an empty build folder and
an empty HOME, ended with 20 passed and 0 failed in 16 minutes (04:09 to 04:25 on 2026-12-25,
8 threads for the flows); the same on `ad2bd8d` in 14 minutes (02:26 to 02:40).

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
model and its bench, constraints/ the SDC by level and mode, flow/ the stage scripts with the
hand-off collection (flow/handoff.py) and the release table (flow/figures.py), checks/ the
project's own checks, tests/cases/ their bad inputs, runs/ the run table, the records, the
hand-off manifest, the supply report excerpts and the pictures.
