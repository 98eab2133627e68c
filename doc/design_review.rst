=============
Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the
plan. They worked concrete cases through it and reported only faults they could show. A
second reading of the plan later added the cases S1 to S5. Each row gives the failing case,
its severity, the fix now in the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pipelined dump reads collide on the response chain: the last answer of ``u_part0`` and
       the first of ``u_part1`` meet in one register, and an APB read overtakes a dump read.
     - high
     - One bus master issues every request and reserves each answer's return cycle; the
       collector sweeps the partition nearest the top first.
     - bench run with collector bursts and APB reads; assertions in the top and in each
       partition that two answers never meet
   * - R2
     - The bias filter's first update reads an SRAM word nothing has written, so X spreads
       into every rotated dump and gate simulation never matches the model.
     - high
     - A valid flag per estimate, cleared by reset and BIST; the first update loads; dumps
       without a valid estimate pass unrotated and marked.
     - bench from reset on RTL and netlists, from random start states
   * - R3
     - North-south supply current crosses partition TopMetal1, which neither level's IR run
       sees (about 5% drop for the north-east partition).
     - high
     - Partitions use at most half of TopMetal1; the top runs its own TopMetal1 over them; the
       EM script bounds the current still crossing partition TopMetal1.
     - IR runs of both levels and the EM script on the layouts of release 1.3 (release-5's own
       checks, 2026-12-25): at most 0.201 mA crosses a partition TopMetal1 strap, every
       supply wire and via of both levels stays at or under 35.4% of the DC limit, and the drops
       of both levels add to 0.743% at 1.25 times
   * - R4
     - With a plain queue of coefficients, one late entry shifts a channel's model by an epoch
       for good.
     - medium
     - Entries are bound to their epoch by address and tag; a stale entry is never applied and
       the miss is counted.
     - bench run with a late entry, checking that epoch and the next ones against the model
   * - R5
     - The sample latency was stated as six registers and as seven.
     - medium
     - One statement: a sample on the pins before edge ``k`` is in every accumulator after edge
       ``k+5``.
     - bench impulse test on every stream and partition
   * - R6
     - Accumulators run from reset to the first strobe, wrap, and that pseudo-epoch is dumped.
     - medium
     - Start restarts every accumulator without a dump; a channel enabled while running starts
       at the next boundary.
     - bench run with a late start and a channel enabled mid-run
   * - R7
     - BIST started during traffic breaks the SRAM's rule on the BIST enable and sends March
       patterns as dumps.
     - medium
     - Start accepted only with the bank stopped and empty; enables low around the edge; queue
       and estimates cleared after.
     - bench BIST run with a refused start during traffic; memory BIST of all 16 SRAMs on the
       final netlists of release 1.3's levels together (``make check-bist-netlist``, release-5's
       own checks), 16 of 16 passing
   * - R8
     - The top's arm cannot reach 62% utilization, whatever the channel count.
     - medium
     - 62% applies to each partition's core; the top's figure is reported.
     - floorplan check's utilization report
   * - R9
     - One Via1 to Via4 cut limits a clock trunk stage to 46 fF at 60% of its DC limit.
     - medium
     - At least 2x2 cuts on widened pads at every layer change of the trunk; a cap on each
       stage's load.
     - EM script on the drawn trunk of release 1.3's top (release-5's own checks): every
       piece at twice the minimum width or more, worst via a 2x2 array at 40.3% of the DC limit
   * - R10
     - Per-tap current was miscounted; the south tap next to the neck carries about 85 mA.
     - medium
     - Taps near the neck sized for 100 mA, TopMetal2 wider than 5 um with 5 um spacing.
     - per-tap currents from the top's IR run with the partitions' power (release-5's own
       checks): at most 57.1 mA at 1.25 times; the TopMetal2 spacing script passes on release
       1.3's top
   * - R11
     - Lags one sample apart span 0.03 chip and all sit on one slope of the peak.
     - medium
     - Lag spacing programmable in 2^-11 chip, from one sample to about two chips.
     - bench runs at several spacings against the model
   * - R12
     - SRAM clock-to-output (5.1 and 6.4 ns slow) leaves under 1 ns for logic.
     - medium
     - Every SRAM output is registered at the macro with no logic in front.
     - placed timing at the slow corner; slack items of both release 1.3 sign-offs in release-5,
       all passing
   * - R13
     - Interface pins on the partitions' east edges congest the vertical channel.
     - medium
     - Interface pins face the horizontal channel near the grid centre.
     - global route of the top (release 1.0's layout, rebuilt identically in release-2; ECO 1
       and the spares and ECO 2 route again only where they changed) with no overflowed gcell
       edge, and detailed routing of release 1.3's top with no violation (release-5)
   * - R14
     - An APB access while the sample domain is in reset waits forever.
     - medium
     - The APB side sees a synchronized copy of the sample reset and a time-out, and ends such
       accesses with ``apb_pslverr``.
     - bench reset runs, with an access in the first cycle after each reset ends
   * - S1
     - A bias estimate stays valid after its occultation channel is enabled again with a new
       carrier phase, so the new occultation starts with a wrong, moving phase.
     - high
     - Each dump carries a first bit; the header pass clears every estimate that a first
       occultation or navigation channel touches, before any word of the epoch is rotated.
     - bench run that disables and re-enables a channel and reassigns a navigation channel
   * - S2
     - Stream port clock reference. The stream's 3.6 ns output budget leaves no room for the
       planned 4.3 ns insertion delay if it counts from the clock pin.
     - medium
     - Port budgets count from the mean clock arrival at the top's registers. The consumer in the
       notch clocks its registers with that latency, which the integration notes give at each
       corner (Fantail-OLC integration notes, Stream clock reference).
     - sign-off port budgets and clock items; the consumer latency of 1.881, 1.216 and 0.844 ns
       (slow, typical, fast) from the ECO 2 top's sign-off in release-5
   * - S3
     - A channel reassigned during epoch ``n`` is collected during ``n+1`` under its new
       assignment, which corrupts the estimator.
     - high
     - Configuration changes apply only at a boundary, and every dump word carries the stream,
       slot, prompt and first bits that were active in its own epoch.
     - bench run with a reassignment mid-epoch
   * - S4
     - A timed-out APB access leaves a request in the crossing that can complete the next
       access with wrong data.
     - medium
     - After a time-out, new accesses end with ``apb_pslverr`` until the old handshake has
       ended; a timed-out access may still take effect.
     - bench run with the sample clock stopped during an access
   * - S5
     - Two enabled channels on one stream and slot share one estimate with no defined result.
     - medium
     - The register file refuses such a configuration write with ``apb_pslverr``.
     - bench register run

ECO 1 interface review
======================

ECO 1 (revision 2) was reviewed in the same way, from the requirements, the interface
description and the change to the RTL alone. The fixes are in the interface description, the
plan and the integration notes, with no change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After a sample reset alone, software that kept 100 as the last value of ``DROPPED`` reads
       3 and counts ``(3 - 100) mod 65,536`` = 65,439 dropped epochs, where 3 is right. No
       register shows the reset, and a counter read during it ends with ``apb_pslverr`` as a
       time-out does, for which the rule was to keep the last value.
     - high
     - Closed in revision 3 (ECO 2, release 1.3): bit 2 of ``CTRL`` reads 1 from every sample reset
       until software acknowledges it with a write after a read of ``CTRL``, and software drops a
       round's counter values and sets its last values to 0 whenever it reads the bit at 1
       (Fantail-OLC interface, section Sample reset record). Release 1.1 and 1.2 keep ECO 1's rule
       that the system tells software of every sample reset. The ECO 2 review's finding F1 remains
       open against the rule.
     - ``make eco2-case`` (runs/eco2_case.txt): ECO 2's reset-record test, 335 cases over both
       resets alone and together, at their minimum lengths and in traffic, an access in the first
       cycle after each reset, the reset swept over the read-then-acknowledge gap and over every
       cycle of the acknowledge, and the software rule across sample resets; it fails on release
       1.2's RTL on bit 2 and the version alone and passes on revision 3's. The ECO 2 top's
       sign-off runs it on the RTL and on both netlists.
   * - E2
     - Software written for revision 1 reads 5 from ``MISSED``, clears it with a write, and after
       3 more misses reads 8. It counts 13 for 8, because in revision 2 the write ends without
       error and changes nothing.
     - high
     - Software reads the version in ``ID`` first. One method serves both revisions: never write
       a counter and count differences modulo 65,536, and in version 1 take 65,535 as
       saturated, with the count since unknown. The interface and the integration notes say that
       revision-1 software overcounts in revision 2.
     - none for the rule, which is documentation. The ECO bench's ``+test=counters`` checks the
       behaviour it rests on: read-then-clear sequences with a drop and a miss between the read
       and the write, and a write in the same cycle as an event, with the total counted by the
       rule of the version in ``ID``.
   * - E3
     - A read of ``DROPPED`` times out with ``smp_clk`` stopped, a read of ``MISSED`` starts, and
       the clock resumes. The interface gave no time-out and did not say that the second read
       fails and never gets the first one's late answer, so software could take the
       ``DROPPED`` value as ``MISSED``. A refused read was not defined.
     - medium
     - The interface (section APB transfers) gives the time-out in ``apb_pclk`` cycles, every
       case that ends with ``apb_pslverr``, the refusal while a timed-out access is pending and
       the discarded late answer. The plan keeps the mechanism and cites it.
     - none for the text, which is documentation. The ECO bench's ``+test=counters`` reads a
       counter that times out with ``smp_clk`` stopped and checks the total, and the bench run of
       S4 covers the refusal while the access is pending.
   * - E4
     - The interface said that revision 1 differs only in the counters and the version, yet its
       Resets section named a release frozen at ``fa82d31`` with a reset-order rule that no
       longer applied. ``fa82d31`` is the RTL freeze, and the shared APB reset came in before
       release 1.0, so neither revision has that rule.
     - medium
     - The sentence is removed and the interface names release 1.0's commit. The plan calls
       ``fa82d31`` the RTL freeze and says that both revisions have the shared reset.
     - none; documentation
   * - E5
     - The read interval of 1.05 s rests on boundaries at least 2,000 cycles apart, but a start
       raises the boundary of epoch 0, which can count a miss, so stopping and starting the bank
       brings boundaries closer. The rule also said "read" where only a successful read counts.
     - low
     - The interface states the premise: a stop raises no boundary, and each start can add one
       to each enabled channel's ``MISSED`` and none to ``DROPPED``. It says "successful read".
     - none; documentation

ECO 2 architecture review
=========================

ECO 2 (revision 3, bit 2 of ``CTRL``) was reviewed by one reviewer who had only the requirements
and the ECO's plan: the interface sections that the change touches or rests on (Resets, APB
transfers, Top registers, Event counters and the new Sample reset record), the RTL change and the
RTL of the APB slave, register file and synchronizers. The reviewer worked the cases below by hand
and in simulations of copies of that RTL: a random two-state bench of the software rule against the
patched RTL (960 seeds, about 445,000 resets of either kind or both, at their minimum and random
lengths, with ``smp_clk`` stopped for up to 40 us), directed benches, and one gate-level run with
delays of a synthesized copy at the slow corner. The reviewer's benches are not in the project.

Cases worked with no fault found: each reset alone and both together in the setup, access and
answer phases of a transfer to ``CTRL``; both orders of release, with an access in the first cycle
after each reset ends; the read-then-acknowledge race with the sample reset in every cycle of the
acknowledge; the crossing of bit 2 to ``apb_prdata``; the new registers' reset release against
``smp_clk``; a sample reset with ``smp_clk`` stopped; a refused arm together with an acknowledge;
the software rule across timed-out reads and a timed-out acknowledge; the register map, reset values
and scan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``smp_rst_n`` resets the APB half too, and its reset asserts asynchronously, so the flops
       behind ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` clear at any time against
       ``apb_pclk``. In the reviewer's gate-level run at the slow corner, ``apb_prdata`` cleared
       1.99 ns after ``smp_rst_n`` fell and ``apb_pready`` 2.29 ns after: a sample reset that starts
       1.30 to 1.60 ns before the edge at which a ``CTRL`` read completes gives the master
       ``apb_pready`` high, ``apb_pslverr`` low and ``apb_prdata`` 0. Software then reads bit 2 at 0
       after a reset and counts ``(3 - 100) mod 65,536`` = 65,439 dropped epochs once; the bit
       still reads 1 at its next read. A refused write can end without ``apb_pslverr`` in the same
       window. The fault is release 1.0's and not ECO 2's, but it reaches the new bit.
     - medium
     - Not fixed in ECO 2, which changes only the register file: the fix resets the APB half by
       ``apb_presetn`` alone and ends a transfer at a sample reset through a two-flop synchronizer
       in ``apb_pclk``, a change of the APB slave for a later revision. The interface (section
       Sample reset record) states the window and the software rule's limit.
     - Closed in revision 4 (release 1.5, ECO 3 review below): ``make eco3-window`` shows the
       window on release 1.4's top (slow corner 2.05 to 3.00 ns before the edge, fast 0.80 to 1.10
       ns; runs/eco3_window_1.4.txt) and no failing step on release 1.5's at either corner
       (runs/eco3_window_eco3.txt); the reset-crossing check fails on release 1.4's top and passes
       on release 1.5's (runs/reset_crossing.txt); the revision 4 reset tests (``make eco3-case``)
       fail on release 1.4's RTL and pass on revision 4's.
   * - F2
     - ``smp_clk`` stops during a ``DROPPED`` read, which times out; ``apb_presetn`` alone follows
       with ``smp_clk`` still stopped. The APB half then sees the handshake idle, takes a ``CTRL``
       read, and when ``smp_clk`` runs again the old access answers it: ``CTRL`` reads the old
       ``DROPPED`` value without error and is never carried out.
     - low
     - ``apb_presetn`` needs four ``smp_clk`` cycles while it is asserted (section Resets), which
       this case breaks. The interface now says so plainly: ``apb_presetn`` applied while
       ``smp_clk`` is stopped is outside the interface, and the system applies ``smp_rst_n`` with
       it in that case.
     - none; documentation
   * - F3
     - The interface said that an acknowledge taken before ``apb_presetn`` completes in the sample
       domain. An access taken in the last ``smp_clk`` cycles before the reset is withdrawn before
       the sample domain sees it, so it is not carried out; and a ``CTRL`` read taken then can still
       set *CTRL read*.
     - low
     - The interface (sections Resets and Sample reset record) says that such an access may or may
       not be carried out, and that software reads ``CTRL`` again to learn the outcome.
     - none; documentation. ECO 2's bench checks the outcome of an acknowledge cut by
       ``apb_presetn`` against a read of ``CTRL`` afterwards.

Power recovery review
=====================

The low-power change of release 1.4 (doc/plan.rst, Power recovery) was reviewed by one reviewer
who had only the requirements, that plan section, ``lp/rtl.patch`` and the RTL before and after it.
The reviewer ran revision 3's RTL, with its modules renamed, beside the patched RTL on the same
random inputs in the four-state simulator, with the kit's clock-gate cell, and compared every output
and every changed register each cycle, unknown bits included: the correlator, the channel, the whole
partition with the kit's memory models, the dump queue and the register file. Every such bench was
first seen to fail on a broken gate enable. The reviewer's benches are not in the project.

Cases worked with no fault found: the claim that a high part changes exactly when bit 12 of its sum
differs from its bit 0 (every high and low value, every term from -6 to 6, with and without the
strobe, wraps of the high part included); the dump strobe, the frozen period, the release, a carry
or borrow in the release cycle and the restart with and without a frozen channel (8 seeds of 400,000
cycles from equal random states); the largest sums at the longest epoch and the 2,000-cycle epoch; a
channel disabled and enabled mid-epoch; the NCO rates with a start and a rate load alone and
together; the chip history; the skid buffer with a write and a pop in one cycle and the BIST clear;
the CFG shadow with refused writes; the sample reset at random times; a two-state run with a zero
start; scan shift and capture, memory BIST and the enables' timing (by reasoning).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The patch's missed-epoch counter counted on every opening of its gate. With an unknown
       ``miss`` (a coefficient entry that was never written) the gated clock goes from 0 to X, which
       the four-state simulator takes as an edge, so ``MISSED`` stepped where revision 3's ``if
       (miss)`` held: after a start with unwritten entries, 5 of 6 channels read a higher
       ``MISSED`` (0x1a for 0x17). Silicon behaves the same either way, but the bench and the
       four-state checks run on this RTL.
     - medium
     - Fixed in the patch: the counter keeps its own ``if (miss)`` behind the gate, and the NCO
       rates keep revision 3's next value, so an unknown enable leaves each register as revision 3
       does. The reviewer's partition run then showed no difference.
     - the unit proofs against revision 3 (make lp-proofs); the locked bench on the lp RTL
   * - P2
     - The plan said that a gate forced open only costs power. In the reviewed patch that held for
       the high-part, chip and shadow gates, but the NCO rates, ``MISSED`` and the skid buffer had
       no hold of their own: forced open, the carrier rate reloaded every cycle and the skid
       buffer overwrote its words. The unit proofs hold only with ``scan_en`` low, which the plan
       did not say.
     - low
     - After P1's fix the rates and ``MISSED`` hold by themselves, so forcing their gates open
       only costs power; the skid buffer's gate is its only hold and a forced-open gate there
       breaks the stream. The plan says so, and that the proofs hold ``scan_en`` at 0.
     - the gate activity check (make lp-gate-activity) for the gates that only cost power; the
       locked bench for the skid buffer
   * - P3
     - The plan's partition power table added up to 32.04 mW against its total of 32.14.
     - low
     - The row of revision 3's 54 clock gates (0.10 mW) is added.
     - the power breakdown of release 1.3 (runs/power_breakdown_1.3.txt)
   * - P4
     - The plan put the skid buffer among registers whose data toggle less than once in 100
       cycles; at the workload's 2,000-cycle epoch each pair is written about once in 31 cycles.
     - low
     - The plan gives its write rate; the saving stays about 1.7 mW.
     - the gate activity check's open shares

After the review the top's clock gates were taken out (doc/plan.rst, Power recovery, As built), so
the skid buffer and the CFG shadow of P2 and P4 are revision 3's again; the unit proofs
(make lp-proofs) and the gate activity check cover the partition's gates that remain.

ECO 3 review
============

ECO 3 (revision 4, release 1.5; doc/plan.rst, ECO 3) was reviewed by one reviewer who had only the
requirements, that plan section as committed in ``58c0de7`` and ``eco/eco3/rtl.patch`` with the RTL
before and after it; the interface description, this review and the bench were not given. The
reviewer wired the two reset synchronizers, the APB slave and the register file as the top does,
drove them from an APB bench in Verilator (two-state) against revision 3, revision 4, revision 4
with a late first capture in the new synchronizer, and the fixes below, and ran four-state power-up
cases in the project's four-state simulator and a proof of the plan's metal mapping of ``ID`` in
Yosys. The sweeps started a sample reset of 10 to 100 ns at every 1 ns from 21 ns before the setup
phase of a write, or of a read of ``CTRL``, to 260 ns after it, at eight ``smp_clk`` phases (33,720
cases for each revision and kind). The reviewer's harness and runs are not in the project.

Cases worked with no fault found: F1 itself (with ``apb_presetn`` high, the APB outputs changed only
at ``apb_pclk`` edges in all 67,440 sweep cases of revision 4, against 19,320 changes between edges
on revision 3); a sample reset at or above the minimum length of G3 in every phase of a read and of
a write (the outcomes are ``OKAY`` with the access carried out before the reset, or ``apb_pslverr``
with the access either not carried out or carried out and then cleared by the reset; never after the
reset, never twice); ``CTRL`` bit 2 across a sample reset (an acknowledge after a read cut by the
reset never clears it); the first access after a sample reset; both resets in the four orders of
assertion and release; ``apb_presetn`` alone while the sample half is busy; ``smp_clk`` stopped
before, during and just after a sample reset; memory BIST (its start path is untouched, by reading);
scan shift and capture through the changed synchronizer and the bypasses (by reasoning); four-state
power-up with both resets or ``apb_presetn`` alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's metal mapping changed read-data bits 0 and 2 only, but ``8'h03`` to ``8'h04``
       clears bit 1 as well: ``ID`` would read 0x0F1C_0606. The reviewer's proof of the mapping
       against revision 4's register file failed on ``access_rdata[1]`` alone.
     - high
     - The ID term's input into bit 1, like bit 0's, moves to a tie-low net (the final mapping
       needs no spare for bits 0 and 1; doc/plan.rst, ECO 3). The change stage's first run with the
       old mapping had already failed the equivalence proof on ``apb_prdata[1]``.
     - the equivalence proof of the ECO netlist against revision 4's RTL (make equiv
       LEVEL=fantail_olc_eco3) and the sign-off's equiv and rtl checks; the bench's ``ID`` check
       (version 4) in gate simulation
   * - G2
     - The new synchronizer clears to "sample domain in reset" with the APB reset, and ``refuse``
       did not wait for ``settle``: a transfer set up in the first three ``apb_pclk`` cycles after
       ``apb_presetn`` rises ended at once with ``apb_pslverr``, where revision 3 waited and
       carried it out, and a master that held ``apb_psel`` through the APB reset got
       ``apb_pready`` with ``apb_pslverr`` while the slave was still in reset.
     - medium
     - Revision 4's RTL patch: ``refuse <= apb_psel && !apb_pready && !smp_ready && settle[1]``,
       on a ``nand2_1`` and an ``inv_1`` spare in metal. No transfer is then refused after an APB reset alone or
       after both resets released together, and the port answers nothing during its own reset;
       the reviewer's sample-reset sweeps gave the same outcomes case for case.
     - the bench's revision 4 reset tests (make eco3-case): accesses in the first cycles after
       each reset ends
   * - G3
     - The APB half now learns of a sample reset two or three ``apb_pclk`` edges late, so the
       reset must last until the request has fallen: longer than 4 x T(apb_pclk) - 2 x T(smp_clk)
       (64 ns at the stated clocks). With 40 ns, a write accepted just before the reset ended with
       ``apb_pslverr`` and was then carried out, and a cut ``CTRL`` read could be carried out after
       the reset, so that a later acknowledge cleared bit 2 for a reset software never saw.
     - medium
     - The interface states the sample reset's minimum as at least 16 ``smp_clk`` cycles and 4
       ``apb_pclk`` periods, with this reason; 4 periods exceed the bound at any clock ratio.
     - the bench's reset tests at the minimum length; the timed window sweep covers the assertion
       only, not the length (open)
   * - G4
     - With only a sample reset after power-up, ``apb_pready``, ``apb_pslverr`` and
       ``apb_prdata`` stay unknown: revision 3 reset the APB half with either reset.
     - low
     - The interface and the integration notes say that ``apb_presetn`` is applied at power-up
       before any APB access (as the resets' rule already asked).
     - the four-state reset check, which applies the APB reset in each of its three orders
   * - G5
     - ``olc_ready_sync`` was written inside ``olc_apb_slave.sv``, against the rule of one module
       a file.
     - low
     - The patch puts it in ``rtl/common/olc_ready_sync.sv`` and adds it to the design description.
     - synthesis of level ``fantail_olc_eco3`` and the sign-off's design check
   * - G6
     - Also in revision 3: a write that timed out while ``smp_clk`` was stopped is carried out
       when the clock returns. Revision 3's sample reset cleared the stale request directly;
       revision 4's clears it only while ``apb_pclk`` runs.
     - low
     - Open, for a later revision: drop ``request`` at the time-out. The interface already says
       that a timed-out write may take effect late.
     - none; open

One more finding came from the project's own four-state reset check on the changed netlist, after
the review:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G7
     - Power-up in four states with ``smp_rst_n`` applied first and ``apb_presetn`` later: no reset
       has cleared the APB half, its ``request`` is unknown (on silicon, whatever it powered up
       to), and the sample half, once out of its reset, takes it as an access with unknown address
       and data. On the netlist ``dump_tvalid`` and the register file went unknown, and reads after
       the APB reset got no answer in 2,000 cycles (70,867 unknown control outputs). Revision 3
       cleared the APB half with either reset. The RTL run of the same order passed, since the
       RTL's ``if`` takes an unknown condition as false.
     - medium
     - Revision 4's RTL patch: ``request`` is held low while ``smp_ready`` is low, whatever the
       state, on a ``nand2_1`` and an ``inv_1`` spare in metal. ``smp_ready`` comes from registers whose data is the
       sample domain's reset, so it is known two ``apb_pclk`` edges into a sample reset even
       without an APB reset, and the request is low before the sample half leaves a reset of the
       minimum length. Where the state is known, every branch already cleared the request then.
     - the four-state reset check on the final netlist, order ``smp_first`` (make eco3-checks)

F1 of the ECO 2 review is closed by revision 4: see the ECO 3 record (runs/eco3.rst) for the timed
sweep, the reset-crossing check and the reset tests.

150 MHz grade review
====================

The 150 MHz grade (revision 5, release 2.0; doc/plan.rst, 150 MHz grade) was reviewed twice. The
request's own text was reviewed before the work began, and its five findings (K1 to K5) shaped the
plan. The plan, revision 5's interface and ``f150/rtl.patch`` were then given to one reviewer who
had no part in them, with only the requirements, who worked the cases below through them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The worst EM figure of release 1.5 is the 2x2 via array on the ``smp_clk`` trunk's stub
       (0.0290 mA, 50.2% of the DC limit). Clock current scales with the clock, so at 150 MHz it is
       60.2%, over the limit before any register is added; the request had put the cure under the
       supply grid.
     - high
     - Every trunk via array has 2x3 cuts (``tree(via_cuts)`` of the 150 MHz top), and the EM check
       counts the clock current at the level's own period.
     - the EM check on the 150 MHz top (make f150-checks, 11:38 UTC): the stub's 2x3 array at
       30.4% of the DC limit, every trunk piece at twice the minimum width
   * - K2
     - No power goal: the bank's budget of releases 1.4 and 1.5 (132.5 mW at 125 MHz) would have
       been dropped.
     - medium
     - Held as energy per cycle: ``power_mw`` at most 159.0 at 150 MHz at the top, with the partition
       copies at the 150 MHz partition's figure, and at most 31.2 in the partition.
     - the sign-off's goals of both 150 MHz levels: 143.25 mW at the top and 26.83 mW in the
       partition (record runs)
   * - K3
     - The request let the partition's pins move while freezing them.
     - low
     - The drop-in is the bank's: the top's frozen check keeps ports, pins, pin order and outline,
       the partition's keeps its ports and outline.
     - the sign-off's frozen checks of both 150 MHz levels (record runs: pass)
   * - K4
     - The stream's budget was described as including the clock's insertion; the sign-off counts it
       from the mean clock arrival at the port registers. Release 1.0's worst stream output used
       about 3.4 ns of its period, and 2.866 ns remain at 150 MHz.
     - medium
     - The plan gives the budget as the sign-off counts it and keeps the output registers at the
       notch pins.
     - the port timing of the 150 MHz top (record run: every port within its budget, the port
       registers within the window of the mean arrival)
   * - K5
     - The requirement of at most 6 cycles from the sample pins to every accumulator was missing,
       while the request invited added register stages; revision 4 uses all six.
     - high
     - No stage on the sample path or on the epoch strobe; cones there are fixed inside their stage.
     - the bench (sample-aligned dumps against the model), the partition's proof against revision
       4 (make f150-proofs) and the interface's latency table

The reviewer had the requirements, the plan section as committed in ``4abd307``, revision 5's
interface as committed in ``87c2d8f`` and ``f150/rtl.patch`` with the RTL before and after it, and
not the bench, this review or the runs. The reviewer built harnesses of the dump queue, the top's
BIST and the whole top in Verilator, with an SRAM model whose output is valid only at the second edge
after a read, ran a four-state power-up in the project's other simulator, proved properties of the
queue and the top's BIST controller with SymbiYosys (abc pdr) and counted cells with a generic
synthesis, on 2026-12-26 from 09:56 to 10:26 UTC. The harnesses and runs are not in the project.

Cases worked with no fault found: the longest epoch (262,143 cycles) with every sample at
magnitude 3, whose unrotated sums read exactly 1,572,858 and 786,429, with the counters and
registers of the interface's table; 2,000-cycle epochs at full load (11 epochs of 384 words, the
first word 200 cycles after the boundary); 30 stimulus mixes of 100,000 cycles and 14 runs of up to
400,000 cycles on the queue with random resets, back-pressure, full and empty queue and pointer wrap
(no data error, no read after a read); a proof, for every input sequence after reset, that neither
queue macro is read in the cycle after a read, that skid pairs and reads in flight never exceed
three, that every skid load and every BIST compare of a queue macro takes a word loaded at the edge
before, and that ``bist_en`` switches only around cycles without access (three wrong edits of the RTL
each fail it); the multicycle path's hold side (fast-corner clock-to-output at least 2.34 ns); memory
BIST with 72 stuck-at faults and an upset at the start of each march element, all found; the
partitions' BIST controller proved equal to revision 4's; sample resets at the shortest length
(106.7 ns), APB resets and both together swept over 876 phases of APB transfers, with outcomes as
the interface gives; sample resets in each cycle of a queue read; the APB latencies at 6.666 and
20 ns; power-up from random and unknown states in three reset orders; scan shift and capture
through the new registers (by reasoning: each has the sample reset and no path depends on capture
speed); the budgets of uncertainty, stream, partition pins, via cuts and power.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan said that pair reads at most every other cycle still drain a word a cycle. With a
       pair write taking the only free read slot, and the skid buffer's three pairs in a credit
       loop now six cycles long, a single cycle of ``dump_tready`` low while the collector writes
       a word a cycle later costs a stream cycle (98 handshakes in 99 ready cycles, against 99),
       and pair writes every third cycle hold the drain at 2/3 of a word a cycle (67 words in 100
       ready cycles, against 100). At full chip with random ``dump_tready`` at 80% and 95% duty,
       2.2% and 2.8% of the ready cycles had ``dump_tvalid`` low with more than 16 words queued,
       against none in revision 4. Every epoch was still delivered and ``DROPPED`` stayed 0.
     - low
     - No change to the RTL: the stream needs 0.19 of a word a cycle, and the drain keeps at least
       2/3. The plan and the interface state the lower drain rate. A held pair write, which would
       restore it, costs 128 flops.
     - the drain measurement of both revisions in make f150-latency (runs/f150_latency.txt, 10:31
       UTC): over 50 epochs at 80% and 95% duty, ``dump_tvalid`` low in 367 of 17,173 and 379 of
       12,699 ready cycles with more than 16 words queued (none in revision 4), every word
       delivered. Cases A and B are run on the dump queue alone in make f150-queue
       (runs/f150_queue.txt, 12:45 UTC), with the kit's SRAM model and with a model whose word
       arrives an edge after the read: in case A one low cycle of ``dump_tready`` gives 98
       handshakes in 99 ready cycles at each of six phases (99 in revision 4), in case B 200 words
       leave in 300 ready cycles at a steady level (300 in revision 4); every word is checked in
       order against a reference FIFO, and make f150-queue-bad fails on wrong edits of the queue
   * - R2
     - The plan gave the two-cycle read's cost as five flops and a few gates. The wrappers' 128
       output registers now load only at the second edge, and the kit has no flop with an enable,
       so each takes a multiplexer: eight flops and about 135 gates in all.
     - low
     - The plan's cost corrected. The capture strips hold the output registers and their
       multiplexers beside the macros.
     - the synthesis reports of the 150 MHz top and of release 1.5's RTL at 6.666 ns (level
       ``fantail_olc_f150_base``): 3,366 flops against 3,355 (the eight above and the time base's
       wider counter) and 20,582 cells against 20,215
