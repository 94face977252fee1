=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show. Rows R1 to R13 come from that
review, rows S1 to S4 from a second reading of the fixed plan, and row M1 from the
pipeline model. The fixes below are in the plan and the interface specification. The
Murphi models have been run and pass with the fixes (*Model checking of the miss and
fill protocol*). The bench runs named here pass in ``signoff``'s bench check (Bench and
mutants; First sign-off run), and again on the RTL of 929751c, where the bench passes
14 of 14 items and ``make model`` passes (Grant loop from registered requests). The
netlist simulations (``make scan-shift``, ``make reset-x``) and the project's physical
checks ran on the first two routed databases (First sign-off run; Bundled grid and the
ECO stage) and on the fifth (Fifth routed database). Their latest run is on the
balance fix's database with the ECO and reroute stages (Reroute stage on the ECO
stage), where ``make check-ir-shift`` has no result because the machine was shut
down during the run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CU0 and CU1 miss on one line of bank 1 in consecutive grants. The second does its
       T compare before the first allocates in C, opens a second entry and sends a second
       ``l2_req``, and the line can land in both ways of its set.
     - Blocking
     - The T compare also checks the line of the request in C and joins the entry it
       allocates.
     - ``+test=misses`` (all CUs on one line, ``l2_req`` counted per line), passes.
       Pipeline model, passes.
   * - R2
     - CU3 waits on line A in bank 0 and line B in bank 1, and beats come A0, B0, A1, B1.
       Both banks place a slot in one cycle, each passes its bank's withholding check, and
       one response is lost with its credit.
     - Blocking
     - One slot scheduler issues all slots and re-entries, one a cycle over all banks,
       announced a cycle ahead with its CUs.
     - ``+test=fills`` (interleaved fills to one CU in several banks), passes.
       Pipeline model, passes.
   * - R3
     - The guard reserved an entry for each request between A and C, so a bank needed 3
       or 4 free entries to grant every cycle. At 2 entries four hits a cycle cannot be
       reached, and at 4 two open entries halve a bank's hits for an L2 round trip.
     - Blocking at 2 or 3 entries, serious at 4
     - A four-place miss queue per bank takes misses that find no entry or waiter slot,
       and they re-enter through scheduled slots. The guard counts queue places only.
     - ``+test=workload`` (hits per cycle with entries open), ``+test=misses`` (full
       table and waiter pool under hits, and the guard's exact rate with one to three
       misses queued). Both pass.
   * - R4
     - A fill's first slot clears the victim on the edge on which a hit to the victim's
       old line latches its tag read. The hit reads a row that now holds the new line,
       and two entries of one set can pick one victim.
     - Serious
     - A tag write is forwarded into a lookup of the same set whose read falls on the
       same edge.
     - ``+test=fills`` (three lines churned through one set per bank), passes. The pipeline model passes for tag reads on the edge of an install and
       the victim of a second entry of the set, but it has no evictions and does not
       reach the hit on the victim's line.
   * - R5
     - Release waited until no request between A and C could match the entry. A line
       hit every cycle always has one there, so its entry stays and the table shrinks.
     - Serious
     - Release when the waiters are served and no request in T or C matched the entry,
       and the compare skips installed entries (made final in S2).
     - ``+test=misses`` (one hot line per bank, then four new misses per bank),
       passes.
   * - R6
     - With 50% duty phases two are high at once. A ``scan_en`` change then gives half
       the flops a false edge, a chain from phase 0 to 3 through a latch on phase 0
       shifts a bit twice, and phase 0 to 2 is a race.
     - Blocking
     - Phases are 1.25 ns pulses from clock gates on ``tclk`` that rest low, clocks are
       held low across mode changes, and chains cross only to an earlier phase.
     - ``+test=test_modes`` (phases with clocks held low across ``scan_en`` changes),
       passes. ``make check-chains`` passes with 32 chains of 459 to 460 flops and
       three crossings, each to phase 0 through a lockup latch (Scan chains in
       placement order), and with 465 to 466 flops on the chain stage of bb433d0
       (Fourth routed database). ``make scan-shift`` (load, capture, unload) passes
       on all 32 chains of the final netlist of the balance fix's database with the
       ECO and reroute stages (Reroute stage on the ECO stage), as on the earlier
       routed databases. Closed.
   * - R7
     - ``cuN_req_ready`` stays high an edge after ``rst_n`` falls, and a fetch enters
       logic in reset. At release a beat sent in the first cycle meets a register still
       loading its reset value, and the packet and its credit are lost.
     - Blocking
     - The handshake outputs are gated by the synchronized reset, which asserts at
       once. The L2 partner starts without credits and gets four after the reset.
     - ``+test=reset`` (each reset alone, access in the first cycle after it),
       passes. ``make reset-x`` finds no control output unknown after either reset
       on the final netlist of the balance fix's database with the ECO and reroute
       stages (Reroute stage on the ECO stage), as on the earlier routed databases.
       Closed.
   * - R8
     - An entry open at an invalidate is marked. After the tag clear a miss on its line
       joins it and gets a fill older than the invalidate, while later fetches get the
       new line.
     - Serious
     - The line compare skips marked entries, and a miss after an invalidate opens a
       new entry.
     - ``+test=config`` (line changed in the L2 model, invalidate in mid-traffic, and a
       marked entry's late fill), passes. Messages and pipeline models, pass.
   * - R9
     - The scan ports were timed against phase clocks made inside the block. The only
       boundary clock, ``tclk``, has a 2.5 ns period, shorter than the 4 ns budget.
     - Blocking as written
     - The phase counter goes out on ``scan_phase``, a ``tclk`` register, and each scan
       port is timed against its chain's phase.
     - ``+test=test_modes`` (``scan_phase`` counts 0 to 3 after ``trst_n``), passes.
       ``make scan-shift``, which drives and samples each chain from
       ``scan_phase``, passes on all 32 chains of the final netlist of the balance
       fix's database with the ECO and reroute stages (Reroute stage on the ECO
       stage). Closed.
   * - R10
     - With M6 only in the strips a data macro's power runs through up to 42 um of M5.
       At 1.25 times, 3.75 mW per macro needs 2 to 12 um of M5 per rail over it.
     - Blocking as drawn
     - Five M6 strap pairs over the band, every 16.8 um, for an M5 drop of 0.41%
       (estimate). Each bump is given as feed points under its pad. As built,
       the grid carries an M6 pair every 20 um across the whole core.
     - Sign-off's ir check on the first routed database: 12.53% worst drop on VDD
       at the workload's power (TT), at the four tag macros, whose power is drawn
       at their pins, and along the north edge, which the top VDD strap of M8 at
       y = 125 um feeds from one side (First sign-off run, with the map). The
       bundled grid brought it to 4.47% on VDD and 3.53% on VSS (Bundled grid and
       the ECO stage). On the grid of 2a9c3d6 the check passes for the first time on
       the fifth routed database, at 1.67% on VDD and 1.54% on VSS (Fifth routed
       database), and reads 1.65% and 1.57% on the balance fix's database with the
       ECO stage (ECO stage on the balance fix). It passes on that database's
       reroute stage output too (Reroute stage on the ECO stage). All of these rest
       on the estimated SRAM power. In shift, ``make check-ir-shift`` reads 0.58%
       on VDD and 0.53% on VSS at 1.25 times on the ECO stage's output, and it has
       no result on the reroute stage's output. Closed for the workload.
   * - R11
     - At a cut through the inner banks 1,024 data bits and their controls cross, and
       over the band only M6 is free (984 tracks after adjustment). The crossbar took
       81%, and MBIST read data to one controller added 640 more.
     - Serious
     - The crossbar is budgeted over all horizontal layers, at most 800 M6 tracks over
       the band. Each macro wrapper compares the macro's read data.
     - Global route at placement (3 rounds) overflowed by 433, 231 of it on M6 and
       most of it where the crossbar crosses bank 1's channel (First placement of
       the full RTL). With a quarter of M4 to M7 held back for the detailed
       router, six rounds after the first clock tree left 74 in the band
       channels (First global route after the clock tree). Holding back a tenth of
       M4 to M7 (a quarter of M2, a fifth of M3),
       the route of the clock tree of 3c7e819 has no overflow after 7 extra rounds,
       at 29.5% of M6 and 27.8% overall, and none after its repair (First routed
       database). Every global route since has had no overflow, the reroute
       stage's included. On the ECO stage's routed database of the balance fix,
       M6 carries 26.0% of its tracks over the die (Reroute stage on the ECO
       stage). Closed.
   * - R12
     - 50 ps of hold at each macro input (about 1,260 nets, five buffers each) and
       shift repair came to about 790 um², 9 to 10% of cell area.
     - Serious
     - The macros are clocked about 40 ps ahead of the flops that drive them, and hold
       repair may use the kit's HB delay cells.
     - The first clock tree's hold repair used 7.85% of cell area with hold still
       missing by 61.7 ps (First clock tree). On the first routed database
       ``make check-shares`` reads 7,461 hold buffers, 6.10% of cell area, and the
       shift misses on the CU inputs went once shift timed them against each
       phase (First sign-off run). On the balance fix's database with the ECO and
       reroute stages the share is 5.50% (6,695 cells), and hold is met in every
       mode at SS, TT and FF, worst +3.7 ps (Reroute stage on the ECO stage). Both
       are met. Closed.
   * - R13
     - 16,500 scan flops at 0.36 um² take 6,000 um² alone, so an average of 0.15 um² a
       cell cannot hold.
     - Minor
     - Cell area from the synthesized netlist with scan flops counted (about
       9,850 um² for 14,723 flops at ``MISS_ENTRIES`` = 2), outline fixed from the
       measured area at RTL freeze.
     - Floorplan check: 47.6% at the floorplan with the scan flops, 50.1% placed
       (First placement of the full RTL). ``make check-shares`` on the balance
       fix's database reads 48.2% at the floorplan (ECO stage on the balance fix)
       and 53.6% routed with the ECO and reroute stages (Reroute stage on the ECO
       stage). Closed.
   * - S1
     - The IFU leaves reset at cycle 10 and sends its four start-up credits in cycles 11
       to 14. An L2 partner that leaves at cycle 12 misses some, and at cycle 15 or later
       it gets none, and all fills and packets hang.
     - Blocking
     - The partner holds ``l2_req_ready`` low until it counts credits, and the IFU sends
       the four credits after it samples ``l2_req_ready`` high.
     - ``+test=reset`` with the partner leaving reset 3 cycles before and 20 cycles
       after the IFU, passes. Messages model, start-up configuration, passes.
   * - S2
     - In a disabled bank entry E is released at edge 12 after its last slot, while a
       fetch of its line matched E in T. At edge 13 the fetch joins the free E and is
       not answered, or gets another line if E was reused.
     - Serious
     - An entry is released only when no request in T or C holds a match to it, in
       all banks.
     - ``+test=config`` (a second fetch as the first one's entry is released in a
       disabled bank), passes. Pipeline and messages models, pass.
   * - S3
     - Phase k clocked bank k and the response sides of CU k and k + 4, all in one
       quarter. Phase 0 put at least 750 flops per bump on one edge where an even
       spread gives about 230.
     - Serious
     - Phases are assigned by bit (bit i on sub-tree i mod 4), and a check before clock
       tree synthesis holds the largest phase of each bump area to at most 44% of
       its flops, a bar that the plan sets from the measured shift drop (IR
       budget).
     - The floorplan check in CI holds the largest phase of each bump area to 44%,
       a bar that the plan sets (IR budget). No run record gives its figures.
       ``make check-ir-shift`` reads 1.65% on VDD and 1.48% on VSS at 1.25 times
       on the first routed database (First sign-off run), and 0.58% and 0.53% on
       the balance fix's database with the ECO stage (ECO stage on the balance
       fix), against 3%. It has no result on the reroute stage's output. Closed.
   * - S4
     - MBIST is started in mid-traffic. A hit in C as the BIST select rises returns a
       march pattern, and a fill split by the select leaves a valid tag over half a
       line of test data.
     - Serious
     - MBIST start holds grants and drains slots, miss queues and entries while fill
       beats flow, then selects. MBIST stop clears the tags before grants resume.
     - ``+test=test_modes`` (MBIST started in mid-traffic, each response checked) and
       ``+test=mbist`` (stop while idle and while pending), pass.
   * - M1
     - A line installed in way 0 is fetched again while its bank is disabled, misses,
       opens a new entry and sends an ``l2_req``. The bank is enabled before that
       fill, the first install slot takes way 1 as victim, and the line then sits in
       both ways of its set.
     - Serious
     - An install slot 1 whose line already sits in its set (a valid way with
       matching tag and good parity, seen in C with the tag-write bypass) installs
       nothing, and the entry only serves its waiters.
     - Pipeline model, disable configuration, passes. ``+test=config`` (bank
       disabled, installed line fetched again, bank enabled before the fill), passes.

Closure review
==============

The scheduler and clock tree changes of the closure work were reviewed in the same
way as the plan, from the requirements and the plan alone. Rows C1 to C11 concern
the registered scheduler view of 648c4f1 and rows C12 to C24 the clock tree of
dc38aaf and 615490d. Where a case asks how the design behaves, the answer comes from
the RTL, the constraints or the flow scripts.

On the RTL of 648c4f1 these runs pass: ``make model`` (all eight runs),
``make -C model mutants`` (13 of 13 fail as expected), the bench (14 of 14,
``hits_per_cycle`` 4.000, hit latency 7), the sign-off mutants (28 of 30, the two
survivors of Bench and mutants) and coverage (738 of 738 lines, 276 of 276
branches). The later RTL of bb433d0 and 929751c keeps the view. On 929751c the bench
passes 14 of 14 items (``hits_per_cycle`` 4.0, hit latency 7), the sign-off mutants
catch 27 of 30, coverage reaches 763 of 763 lines and 296 of 296 branches, and
``make model`` passes (Grant loop from registered requests). No database of 648c4f1
was routed. The cases that need a routed database are judged on those of 929751c,
the latest being the balance fix's database with the ECO and reroute stages
(Reroute stage on the ECO stage).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A fill slot takes one waiter per CU, and the plan did not limit this to the
       announced CUs. With the view one edge old, a waiter of CU N that joined on the
       edge before the announcement could be claimed, and its response would meet a hit
       granted to CU N in the announced cycle.
     - High
     - Answered by the design, plan text fixed (Slot scheduler). The claim in
       ``ifu_miss_table`` takes only waiters whose CU is set in ``slot_cus``, and
       the table asserts a waiter for every announced CU. The pipeline model claims
       the same way.
     - ``make model`` on 648c4f1, where ``pipeline_fills`` checks that no two
       responses meet at a CU port, passes. No model mutant claims every CU with a
       waiter, and no bench case joins CU N an edge before an announcement while N
       hits in another bank. Open for both.
   * - C2
     - Passing over the entries of the two previous slots covers the stale window
       exactly. If the pool were updated an edge later, a third leftover would
       announce a CU whose waiter is already claimed.
     - High
     - Answered by the design. The RTL and the pipeline model latch a slot's claim on
       the edge on which it enters A, one edge after its announcement, and the
       window is sized for that. The miss table asserts a waiter for every
       announced CU at the claim.
     - ``pipeline_no_skip_earlier`` (a one-cycle window) fails with "announced CU
       without a waiter" in ``make -C model mutants`` on 648c4f1. ``+test=config``
       (three waiters of one CU on one half, so that leftovers of one entry follow
       each other) passes with the assertion. No mutant claims an edge late, and
       the sign-off mutant run is not shown to mutate the pass-over. Open for
       those.
   * - C3
     - The release conditions did not say whether they read the pool or the view,
       or whether an announced slot counts. Read from the view, a waiter that joined
       at r - 1 is dropped at release r, and an announced slot can claim on a
       released or reused entry.
     - High
     - Answered by the design, plan text fixed (Misses and fills). The release reads
       the live waiter flags, the matches in T and C and the slots in flight, which
       include a slot in its announced cycle and in T, C and D. A joining lookup
       holds the entry by its match in C until its waiter is in the pool.
     - The pipeline model releases on the live pool, and ``make model`` passes.
       ``+test=misses`` (the L2 answering on the next edge) and ``+test=config``
       (a fetch as its entry is released in a disabled bank) pass. The in-flight
       term is a surviving sign-off mutant (Bench and mutants). No model mutant
       releases from the view, and no bench case joins at the last edge before a
       release and reuse. Open for those.
   * - C4
     - The plan did not say whether the room check of a re-entry is live or from
       the view, or where a re-entry that finds no room in C goes. A stale check
       lets a re-entry and a lookup count on one last entry, and a requeue at the
       tail breaks head order.
     - Medium
     - Fixed in the plan (Misses and fills, Slot scheduler). ``reenter_ready`` reads
       the live entry and waiter flags and reserves nothing, and a re-entry with no
       room in C is pushed at the tail like any miss. The interface specification
       gives no waiting bound while the bank's miss queue holds a fetch.
     - ``+test=misses`` (full table and pool, queued misses) passes. The pipeline
       model covers a re-entry but not one that loses the last entry to a lookup,
       and no run reports each fetch's worst wait. Open.
   * - C5
     - The view leaves out waiters that joined on the edge before an announcement,
       so a wave that joins as its line's last beat arrives can be answered by a
       leftover three or more cycles after slot 2. The plan did not state the join
       window against the last beat.
     - Medium
     - Fixed in the plan (Slot scheduler). From the edge f that writes the last
       beat, slot 1 is announced at f + 2 at the earliest for waiters of half 0
       that joined by f, slot 2 at f + 3 for half 1 by f + 1, and leftovers from
       f + 6. One fill answers every waiter, and the interface specification leaves
       the cycles of the responses free (Where requests meet).
     - ``pipeline_fills`` covers a join after the first slot's announcement that a
       leftover serves, and passes. No bench case joins waves at f - 2 to f + 1.
       Open.
   * - C6
     - More waiters fall to leftovers, and an entry gets at most one leftover in
       three cycles, so entries stay open longer while leftovers take stage A places
       and a fuller queue makes the guard withhold grants. ``MISS_ENTRIES`` = 2 was
       chosen before the change.
     - Medium
     - Open in part. No hit path changed. ``MISS_ENTRIES`` rests on the cell count,
       which the view raises by 151 flops (Cell count by unit).
     - ``+test=workload`` on 648c4f1 gives ``hits_per_cycle`` 4.000 and a hit
       latency of 7, and passes, as it does on 929751c (Grant loop from registered
       requests). Leftover slots, guard-withheld cycles, entry
       lifetime and the time to serve eight waiters of one CU on one line are not
       reported. Open.
   * - C7
     - The plan put the scheduler at the centre in Units and Floorplan but its slot
       register at the west end, and the Timing budget has no row for the path from
       the view register to the slot register or for the announcement into stage A.
       The view path crosses sub-trees and pays about 35 ps of OCV.
     - Medium
     - Open. Slot scheduler no longer names the west end and states the sub-trees of
       both ends (miss table b on (b + 2) mod 4, the L2 link on 0). The scheduler is
       part of ``ifu_l2_link``, and the flow gives it no region of its own, so its
       place and both budget rows are still to be set.
     - Sign-off's setup at SS with 5% OCV on the balance fix's database with the
       ECO and reroute stages (RTL 929751c, which holds the view) misses at 5
       endpoints only, all from the slot registers into the miss tables' waiter
       registers (worst -11.5 ps, TNS -22.6 ps). On the worst the capture register
       is clocked 29.6 ps before its launch register. The view registers into the
       slot register and the slots into stage A are not among the misses (Reroute
       stage on the ECO stage). Open for the place and the two budget rows.
   * - C8
     - The plan did not say whether the announced CU set checks response credits
       live or through the view, or how a grant in the cycle before and the slot are
       kept from both taking a CU's last credit.
     - Medium
     - Answered by the design, plan text fixed (Slot scheduler). The port takes a
       credit at each grant, so every waiter holds one already. The scheduler reads
       no credit count and a slot takes no credit, so nothing races for the last
       one.
     - ``pipeline_credits`` (``make model`` on 648c4f1) and ``+test=fills`` (CUs
       that return credits late) pass, and ``+test=conflict`` checks credits
       returned on the edge of a grant and at zero credits (R-G3). No bench case
       returns a credit on each edge around an announcement.
   * - C9
     - The plan did not class the view registers. Kept through a ``rst_n`` in
       mid-traffic, they would show old waiters for an edge, and a leftover could be
       announced for a cleared entry.
     - Medium
     - Answered by the design, plan text fixed (Slot scheduler). ``view_cus_q`` and
       ``view_ready_q`` clear while ``rst_sync_n`` is low, like the entries, the
       waiter flags and the slot registers.
     - ``+test=reset`` (``rst_n`` with fills under way, an access in the first cycle
       after it) passes on 648c4f1 and 929751c, but does not check that leftovers
       were pending. ``make reset-x`` passes on the final netlist of 929751c on the
       balance fix's database with the ECO and reroute stages (Reroute stage on the
       ECO stage). Open for the pending leftovers.
   * - C10
     - The plan did not say whether the model table and mutants come from the model
       with the registered view, or that the leftover-ready flags are one edge old
       too. The added state also pushes runs towards the five-minute cut.
     - Medium
     - Answered. The pipeline model reads the waiters through the one-edge view
       (*Model checking of the miss and fill protocol*), and the plan's view holds
       both the CUs and the leftover-ready flags. The model reads an entry's install
       state live, and the pass-over of slot 2 makes its first leftover fall on the
       same edge as in the RTL.
     - ``make model`` on 648c4f1: all eight runs pass uncut, ``pipeline_fills`` with
       3,051,209 states in 177 s and ``messages_fills`` in 222 s. 13 of 13 mutants
       fail, ``pipeline_no_skip_earlier`` among them. There are no covers for a
       waiter left out by one edge, a passed-over leftover or a release right after
       the last leftover, and no mutants for C1 and C3. Open for those.
   * - C11
     - The change landed after the RTL freeze at b154945, so the size figures, the
       model table and any fill timing of the interface specification must come
       from the changed RTL.
     - Low
     - Answered. Size and area takes 55,827 logic cells and 14,875 flops from a
       synthesis at dc38aaf, which holds the view. The model table comes from
       648c4f1, and the interface specification states no slot timing.
     - Cell count by unit, ``make model`` on 648c4f1. The latest synthesis, of
       929751c, gives 55,525 logic cells and 14,934 flops (Grant loop from
       registered requests). Closed.
   * - C12
     - The leaf balance delays early units to 20 ps of the upper quartile, and after
       the global route to 25 ps of the median, and the plan gave the macro clock
       pins no exemption or target. Without the 40 ps lead stage D loses 40 ps, and
       about 1,700 macro inputs need about 18 ps of hold repair each.
     - High
     - Answered by the flow, plan text fixed (Clock tree). ``flow/cts.tcl`` takes the
       macro clock pins off before the tree and, after the leaf balance, hangs each
       on its sub-tree's ungated net nearest 40 ps ahead of the mean arrival of that
       sub-tree's flops within 60 um. The pin itself came out 12 to 63 ps later
       than its net, so since cf46729 the pins are moved in rounds on measured pin
       arrivals, at the tree stage and again after the balance of the global route
       stage.
     - Sixth database (Fifth routed database): leads of +19 to +59 ps at the tree
       stage and +29 to +44 ps at the global route, from -28 to +22 ps on the fifth.
       No record gives the leads on the extraction of a routed database. Hold at FF
       on the balance fix's routed database without the ECO stage misses by up to
       30.7 ps, worst from ``op_ce_q`` into a data macro's ``ce_in`` (Sub-tree
       balance on the global routes). With the ECO and reroute stages hold is met
       in every mode at SS, TT and FF, and no macro path is among the setup misses
       (Reroute stage on the ECO stage). Open for the lead on extraction.
   * - C13
     - The registers that drive a macro put bit i on sub-tree i mod 4, so for three
       quarters of the inputs the lead depends on the sub-tree offset and the leaf
       spread, and it shrinks at FF. Below about 18 ps, less OCV, the inputs fail
       their 58 ps of hold.
     - High
     - Plan text fixed (Clock tree). The flow sets the lead against the macro's
       own sub-tree only, so against the others it is 40 ps give or take their
       offset (up to 10 ps after the sub-tree balance) and the leaf spread. Hold
       repair in the ECO stage takes the inputs that still miss.
     - Without the ECO stage, hold at FF on the balance fix's routed database
       misses by up to 30.7 ps on 149 endpoints, worst from ``op_ce_q`` into a
       data macro's ``ce_in`` (Sub-tree balance on the global routes). The ECO
       stage's hold repair brings func hold at FF to +2.1 ps (ECO stage on the
       balance fix), and with the reroute stage hold is met in every mode at SS,
       TT and FF, worst +3.7 ps, with hold buffers at 5.50% of cell area (Reroute
       stage on the ECO stage). The misses by the driving flop's sub-tree and the
       lead at FF were not tabulated. Closed.
   * - C14
     - Every flop is brought to about 450 ps, but Port budgets derives the inside
       budget from the period alone. Timed from the ``clk`` pin, outputs would fail by
       more than 60 ps and every input would need hold repair at FF.
     - High
     - Answered by the constraints, plan text fixed (Clock tree). The SDC counts port
       delays from the register whose arrival is nearest the mean clock arrival, and
       the tree stage reads it again once the tree exists (*Integration notes*,
       section Clocks). Sign-off's clock check holds the port registers near that
       mean.
     - First sign-off run: 11 port registers more than 46.9 ps from the mean, on the
       RTL of b154945. On the balance fix's database with the ECO and reroute
       stages no port path is among the setup misses, and hold is met in every mode
       at every corner (Reroute stage on the ECO stage). The clocks check did not
       finish there. On the ECO stage's output it finds 64 port registers more than
       46.9 ps from the mean at SS (worst 57.7 ps), 36 at TT and 16 at FF (ECO
       stage on the balance fix). ``make check-views`` passes with the Liberty arcs
       against flat timing on the fifth routed database's views with the ECO stage
       (ECO stage in the flow). Open.
   * - C15
     - 285 + 100 + 90 = 475 ps for the west-corner flops, more than the 450 ps
       target, so either those flops miss the target or the estimate is wrong.
     - Medium
     - Fixed in the plan (Clock tree). The flow has no fixed target. Early units are
       brought to 20 ps of the upper quartile of the arrivals (447.3 ps in Clock tree
       from the sub-tree roots), and the plan gives about 475 ps for the west
       corners.
     - Clock tree from the sub-tree roots (b154945): flops from 426.2 to 493.5 ps
       after the balance. The tree stage on 648c4f1 brings them to 432.6 to
       520.3 ps (Clock tree held through repair). On the balance fix's database with
       the ECO and reroute stages they arrive at 378.2 to 575.8 ps on sign-off's SS
       parasitics (Reroute stage on the ECO stage). No record lists the west-corner
       flops. Open.
   * - C16
     - The balance is made at SS with delay cells on the early, mostly eastern,
       units and wire to the far ones, which scale apart at FF. Every control-to-data
       path crosses sub-trees and is a hold path at FF, and the plan estimates no
       hold buffers for them against the 790 um² ceiling.
     - High
     - The balance steps read late arrivals only, so FF is not balanced. Hold is
       repaired at FF after the last clock change of each stage.
     - On the balance fix's database with the ECO and reroute stages, hold is met in
       every mode at SS, TT and FF (worst +3.7 ps), and hold buffers take 5.50% of
       cell area (6,695 cells), against 8% (Reroute stage on the ECO stage). The
       mean and spread of each sub-tree at FF on extraction were not read. Closed.
   * - C17
     - The sub-trees part at the muxes, so flops on different sub-trees share only
       about 100 ps of tree wherever they sit, and most control-to-data paths inside
       a bank pay about 35 ps, not only paths between banks.
     - Medium
     - Fixed in the plan (Clock tree). The 35 ps applies to every path between
       sub-trees and comes out of the stage's slack, not out of the 47 ps for
       variation.
     - Sign-off's setup at SS with 5% OCV on the balance fix's database with the
       ECO and reroute stages misses only from the slot registers into the miss
       tables' waiter registers, by up to 11.5 ps (Reroute stage on the ECO stage).
       The slack per stage group and of the loops of stages A and C was not
       reported, and no record says whether common path pessimism was removed.
       Open.
   * - C18
     - The plan did not give the order of tree, balance, repair, global route and
       re-balance, or a skew target on the extraction that sign-off uses. Hold
       repaired before a re-balance can be undone by it, and the leaf reference
       moves from the upper quartile to the median without a reason.
     - Medium
     - Fixed in the plan (Clock tree). The tree, global route and ECO stages each make
       their clock edits and then repair design rules, setup and hold, so hold
       follows the last clock change; the ECO stage no longer balances (f7305a9). The re-balance centres on the median because
       it also removes delay buffers and moves late gates. ``make check-skew`` holds
       skew on sign-off's extraction under 80 ps.
     - On the balance fix's database the tree stage reads 111.1 ps and the global
       route stage 191.2 ps on estimates (Sub-tree balance on the global routes).
       With the ECO and reroute stages, ``make check-skew`` reads 197.7 ps within
       ``clk`` and 91.3, 103.5, 197.7 and 73.8 ps within the shift phases on
       sign-off's SS extraction (Reroute stage on the ECO stage). The best so far,
       105.9 ps within ``clk``, came from the ECO stage's own balance on the fifth
       routed database, which has since been taken out (ECO stage in the flow).
       ``make check-skew`` measures at SS only. The clean-up stage (3a98a09) then
       delays the register groups more than 30 ps under the median and removes clock
       buffers that drive nothing, on the ECO stage's extraction, and repairs hold
       again on the global routes. The detailed routes do not keep the global route
       stage's balance, so the slew stage (422bf41) balances the tree once more on
       its own extraction. With it, on a build by ``make``, ``make check-skew`` reads
       63.8 ps within ``clk`` and 58.3, 57.0, 63.3 and 63.5 ps within the shift
       phases, and hold is met in every mode at every corner (Clock balance on the
       slew stage's extraction, second run). Closed.
   * - C19
     - The held set named the muxes and buffers, not the clock gates and clones,
       delay buffers, port buffer, ``tclk`` buffer, phase gates or lockup latches, and a
       tree held still leaves clock slew unrepaired. The swap figures named no run.
     - Medium
     - Plan text fixed (Clock tree). ``clock_cells`` in ``flow/clock_procs.tcl`` finds
       the set by query: the tree muxes, every buffer and inverter below them,
       delay and balance buffers included, and the ``tclk`` buffer. The gates and
       clones stay free for repair of their enables, and the phase gates and lockup
       latches are not held. The clean-up stage puts a buffer between the ``clk``
       pin and the muxes. The global route, ECO and clean-up stages upsize slow leaf
       drivers before they hold the tree. The swaps name their runs.
     - Sign-off's electrical check on the balance fix's database with the ECO and
       reroute stages finds 84 pins over the slew limit at SS, 79 at TT and 88 at
       FF, the worst 0.452 ns at SS on ``place21741/A``, with the clock gates'
       SE pins on ``scan_en`` at 0.431 ns at FF (Reroute stage on the ECO stage).
       The clocks check did not finish on that database. On the ECO stage's output,
       whose clock wires the reroute stage keeps, its clock pin slew item passes
       (ECO stage on the balance fix). The masters of the clock cells before and
       after repair were not read. On the tenth database with the clean-up stage,
       the clock pin slew item passes at 59.93 ps at TT, no input is unbuffered,
       and 92 pins at SS, 82 at TT and 81 at FF are over the slew limit, the worst
       0.571 ns at SS on SE pins of bank 1's data register gates, on nets routed 1.7
       to 3.7 times their span (Clean-up stage on the tenth database). The slew
       stage (4420256) gives each non-clock net with a pin within 25% of the limit
       on its extraction a strong driver where its own is weak and splits it with a
       30 um wire length limit, and since 422bf41 it takes leaf buffers whose flops'
       clock pins read over 72 ps at SS two sizes up. On a build by ``make`` with
       it, the clock pin slew item passes at 57.9 ps at TT, and the electrical
       group fails on 8 leaf buffer inputs on the two level-1 clock nets below bank
       0's request gates for phases 2 and 3 (355.3 ps at SS), whose wiring the slew
       stage leaves as it is (Clock balance on the slew stage's extraction, second run). Open.
   * - C20
     - Delay buffers that bring near flops up by as much as about 285 ps switch on
       every cycle, and in each phase's window in shift, mostly near the root at the
       east end. The rail share of the IR budget and the per-bump phase check count
       flops only.
     - Medium
     - Open. The plan now says that the rail share does not count them (Clock tree).
       Clock tree from the sub-tree roots placed 1,192 delay buffers.
     - Fifth routed database: the workload drop passes in sign-off (1.67% on VDD at
       a leaf clock buffer, 1.54% on VSS). On the balance fix's database with the
       ECO stage it reads 1.65% and 1.57%, and ``make check-ir-shift`` gives 0.58%
       and 0.53% at 1.25 times in shift (ECO stage on the balance fix). With the
       reroute stage the workload drop passes, and the shift drop has no result
       (Reroute stage on the ECO stage). The delay cells' count, area and power per
       bump area and phase were not read, so the row stays open.
   * - C21
     - The trunks of four sub-trees that span the core run at twice the width and
       spacing on M4 to M7, and neither the M6 budget over the band nor the north
       strip's budget at the cut between banks 1 and 2 counts them.
     - Medium
     - Open. The plan now says that the track budgets do not count them (Clock tree).
       The rule is set in ``flow/global_route.tcl``. Twice the width is not a width
       that the kit allows on M4 to M7 (Fourth routed database), so since b256335
       the trunks keep the default width with twice the spacing.
     - The fifth database's global route has no overflow with the 153 trunks on
       the spacing rule, and DRC passes on the routed database (Fifth routed
       database). The global routes of the balance fix's database have no overflow
       either, and DRC passes on it with and without the ECO stage (ECO stage on
       the balance fix). Over the whole die the ECO stage's routed database uses
       26.0% of M6's tracks (Reroute stage on the ECO stage). Usage by layer over
       the band and at that cut was not read.
   * - C22
     - One ``tclk`` buffer feeds the counter, the synchronizer and the four phase
       gates. The plan did not state the check from counter to gate enable at FF,
       the minimum pulse width of the 1.25 ns phases after the tree, or that the
       offsets are measured in shift through delay buffers balanced for ``clk``.
     - Medium
     - Plan text fixed for the measurement (Clock tree), open for the checks.
       ``make check-skew`` in shift mode measures the offsets and the skew within
       each phase on the sub-trees with their delay buffers.
     - On the balance fix's database with the ECO and reroute stages, ``make
       scan-shift`` passes on all 32 chains, sign-off meets setup and hold in shift
       at every corner, and ``make check-skew`` passes the phase offsets (2,507.9 ps
       from phase 0 to phase 1) and reads 91.3, 103.5, 197.7 and 73.8 ps within the
       phases on extraction (Reroute stage on the ECO stage). On the ECO stage's
       output the four offsets were 2,471.8 to 2,518.6 ps (ECO stage on the balance
       fix). No record reports the check from counter to gate enable at FF or the
       pulse width of the phases. Open for the phase skew and those checks.
   * - C23
     - The plan did not say whether the 80 ps skew leaves out the macros' lead, at
       which corner skew is measured, or whether clock delay cells count towards
       the hold-buffer share.
     - Low
     - Answered by the checks, plan text fixed (Clock tree). ``make check-skew`` takes
       late rise arrivals at the flops at SS with the 5% derate and leaves out the
       macros. ``make check-shares`` counts only the cells that hold repair adds,
       so delay buffers are not hold buffers.
     - ``make check-skew`` and ``make check-shares`` on the first two routed
       databases (First sign-off run; Bundled grid and the ECO stage), and last on
       the balance fix's database with the ECO and reroute stages (Reroute stage on
       the ECO stage). Closed.
   * - C24
     - A delay buffer at the centre of a unit can sit before or after its clock
       gate. After the gate, the gate's clock arrives earlier than its flops, and
       the setup of its enable tightens.
     - Low
     - Answered by the flow, plan text fixed (Clock tree). For a gated unit the delay
       buffer drives the gate's clock pin (``flow/cts.tcl`` and
       ``flow/eco_clock.tcl``), so the gate moves with its flops.
     - Sign-off on the balance fix's database with the ECO and reroute stages (RTL
       929751c) finds no clock gate enable among its setup misses at SS, and hold is
       met in every mode at SS, TT and FF (Reroute stage on the ECO stage). The
       gates of delayed units were not picked out on their own. Closed.

Grid review
-----------

The rebuilt grid of 2a9c3d6 (plan sections Floorplan and IR budget) was reviewed
the same way. Its first figures came from a study on the second database's
placement (Drop split and the rebuilt grid). The fourth and fifth databases were
built on this grid, and the fifth was the first routed on it (Fifth routed
database). The cases that need such a database are judged on the fifth and on the
balance fix's database, where their records give a figure.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Case
     - Description
     - Severity
     - Disposition and covering run
   * - G1
     - The block relies on the chip's bump origin and the 25 um VSS offset. The
       die is not a multiple of 50 um, so an abutting copy sees the grid shifted,
       and one rail has a sixth column and possibly a row on a die edge.
     - High
     - Open. The integration notes now give the bump centres on the die (Power
       grid and bumps), but not the rule for the six copies, and no script checks
       each bump against the layout.
   * - G2
     - Each bump is fed as 12 points across a 16 um pad. Part of the study's gain
       could come from the feed model rather than the grid.
     - High
     - Open. Sign-off's ir check on the rebuilt database, and once with one point
       a bump as a bound. The old grid's study used 9 points a bump. With 12
       points a bump, sign-off reads 1.67% on VDD and 1.54% on VSS on the fifth
       routed database, against the study's 1.71% and 1.63% (Fifth routed
       database), and passes on the balance fix's database with the ECO and reroute
       stages (Reroute stage on the ECO stage). The bound with one point a bump has
       not been run.
   * - G3
     - The tag macros draw 10.1 mA in the workload power, where the
       specification's 1.2 mW at full rate is about 1.7 mA.
     - High
     - Open. Compare the power that sign-off's ir check uses for each macro with
       the specification's macro power. On the fifth routed database 76.6 mW of
       the 113.5 mW of workload power is the estimated macro power (Fifth routed
       database), but no record gives it per macro or compares it.
   * - G4
     - The gap straps give each rail M8 straps alternately 12.5 and 37.5 um apart,
       which may spend more than the M7 and M6 share.
     - Medium
     - Open. Strap spacing per rail from the database, and the split of the drop
       by layer on the rebuilt database. Neither has been run. The split by layer
       exists only for the study (Drop split and the rebuilt grid).
   * - G5
     - Routing in the north strip at each tag macro, where the macro blocks M1 to
       M4 and the tag grid adds M6 pairs every 2.7 um.
     - High
     - Per-layer overflow at each tag after the global route on the new grid. The
       global routes of the fourth and fifth databases have no overflow on any
       layer (Fourth routed database; Fifth routed database), nor do those of the
       balance fix's database and its reroute stage (Sub-tree balance on the global
       routes; Reroute stage on the ECO stage). Closed.
   * - G6
     - M5 every 1.08 um and M7 every 2.16 um over the tags lie across the CUs'
       response wires.
     - Low
     - Congestion over the tags and the return-to-output stage slack after the
       route. The global routes on this grid have no overflow (G5). On the balance
       fix's database with the ECO and reroute stages no return-to-output path is
       among the setup misses, and hold is met in every mode (Reroute stage on the
       ECO stage). The usage over the tags and that stage's slack were not read.
       Closed.
   * - G7
     - Wider M5 straps take about 12 of 112 tracks per 5.4 um instead of 8, and
       more via stacks block M3 and M4.
     - Medium
     - Route on the new grid: overflow, pin access and DRC. The fifth database's
       route has no overflow and ends with no marker, and sign-off's routing check
       and DRC pass (Fifth routed database). DRC passes on the balance fix's
       database with and without the ECO stage (ECO stage on the balance fix). The
       ECO stage's detailed routes have stopped on DRT-1231 (a pin without an
       access point) at flop pins. The stage now releases the cell's nets and
       restarts, and its routes on the sixth database and on the balance fix then
       ended clean (ECO stage in the flow; ECO stage on the balance fix). The
       reroute stage's route ended clean in one attempt (Reroute stage on the ECO
       stage). The cause of the stops is not recorded. Closed for overflow and DRC,
       open for pin access.
   * - G8
     - The 1.9 um straps with 2.05 um gaps and their via arrays are shapes a stock
       block does not have, and pdngen drops a strap with a gap of 2.0 um or less.
     - High
     - The kit's DRC deck on the new grid, and a count of straps per bump. DRC
       passes on the fifth routed database (101 of 504 windows, markers only in the
       rules that stock blocks break too) and on the balance fix's database (Fifth
       routed database; ECO stage on the balance fix). ``make bumps`` on the new
       pdn stage wrote 180 feed points a rail, the same as the study's 12 a bump
       on four M9 straps (Drop split and the rebuilt grid). The M8 straps per
       bump were not counted. Closed for DRC, open for the M8 count.
   * - G9
     - The tag grid's pitches lie under the 2.0 um at which pdngen drops straps,
       and its meeting with the core straps and its halo are not stated.
     - Medium
     - Open. Plan text and the strap count of G8.
   * - G10
     - The plan converts the 3% at 1.25 times to 2.4% at the workload at 0.7 V
       without naming the limit's entry, scale and corner.
     - Medium
     - Open. Name them in the plan and show them in the ir report.
   * - G11
     - The shift drop check's phases, energy window and included cells are not
       stated in the plan.
     - Medium
     - Open for the plan text. ``make check-ir-shift`` passes on the study grid at
       0.62% and 0.53% at 1.25 times (Drop split and the rebuilt grid), and on the
       balance fix's database with the ECO stage at 0.58% and 0.53% (ECO stage on
       the balance fix). It has no result on the reroute stage's output.
   * - G12
     - The worst study pin is a clock buffer, and the clock edits after the global
       route and in the ECO stage add and move buffers.
     - Medium
     - Drop at clock tree cells in both workloads on the rebuilt database. At the
       workload the worst pins of the fifth routed database are clock buffers, at
       1.67% on VDD and 1.54% on VSS, within the limit (Fifth routed database).
       After the ECO stage the drop reads 1.65% and 1.57% (ECO stage on the balance
       fix), and it passes after the reroute stage (Reroute stage on the ECO stage).
       The shift drop at clock cells was not read. Closed for the workload, open
       for shift.
   * - G13
     - The tag macro spends 6.2 mV against a 2.8 mV share of the bump straps.
     - Low
     - Answered: the shares size the straps, and only the total is a limit.
   * - G14
     - The floorplan check needs strap positions in die coordinates.
     - Low
     - Open. No record shows it done.

Select review
-------------

The registered fill select, the banks' BIST select copies and the phase gate
buffers (plan sections Misses and fills, Scan and MBIST, Clock tree and the stage C
rows of Timing budget) were reviewed the same way, from the requirements and the
plan alone. Twelve cases were worked and three faults found, all minor. The bench
runs named below pass again on 929751c (Grant loop from registered requests).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Case
     - Description
     - Severity
     - Disposition and covering run
   * - R-S1
     - Install slots 1 and 2 of an entry in consecutive cycles, between hits. Each
       select enters C with its own request.
     - None
     - Holds. ``+test=fills`` and ``+test=misses`` pass on bb433d0.
   * - R-S2
     - A cycle with no valid request in T. The select and the request register
       share their enable and hold together, and no stage stalls.
     - None
     - Holds. ``+test=fills`` passes on bb433d0.
   * - R-S3
     - ``rst_n`` with slots in T and A, and the first cycle after release. The
       stale select drives no write until a slot reloads it.
     - None
     - Holds. ``+test=reset`` passes on bb433d0, and ``make reset-x`` on the
       stitched netlist of bb433d0 (Fourth routed database) and on the final netlist
       of the balance fix's database with the ECO and reroute stages (Reroute stage
       on the ECO stage).
   * - R-S4
     - The fill select row left out the wrapper's BIST mux, the wire across the
       band and back (170 to 200 um) and the 35 ps between sub-trees, about 80 ps
       of slack rather than 237 ps.
     - Minor
     - Fixed in the row. Sign-off setup in func on a routed database was to
       decide whether a copy of the select in each strip is needed. On the fifth
       routed database the fill select into the data macros' write data missed by
       68.4 ps (Fifth routed database). On the balance fix's database with the ECO
       and reroute stages it is not among the setup misses (Reroute stage on the
       ECO stage), and no copy has been added. Closed.
   * - R-S5
     - MBIST start and exit edges, a stop in the drain and a restart. All five
       select registers load one next-state net on one edge.
     - None
     - Holds. ``+test=mbist`` and ``+test=test_modes`` pass on bb433d0.
   * - R-S6
     - ``rst_n`` during the march. The reset is part of the next state, so every
       copy clears with the controller.
     - None
     - Holds. ``+test=reset`` does not start a march before the reset, so the case
       has not been run.
   * - R-S7
     - Scan shift and capture. Each copy shares its phase with its bank's macros.
     - None
     - Holds. ``make scan-shift`` passes on all 32 chains of the stitched netlist
       of bb433d0 (Fourth routed database) and of the final netlist of the balance
       fix's database with the ECO and reroute stages (Reroute stage on the ECO
       stage).
   * - R-S8
     - Bank 1's copy has the controller's clock net and next-state net, and
       Yosys merged such a copy in a small model.
     - Minor
     - The plan now says that bank 1 may use the controller's register. No
       constraint names the copies.
   * - R-S9
     - The copies' next state crosses the block behind the drain logic, about
       105 ps of slack for bank 0, and no row budgeted it.
     - Minor
     - Fixed: a stage C row. Sign-off's setup at SS in func and bist on the
       balance fix's database with the ECO and reroute stages misses only from the
       L2 link's slot registers into the miss tables, so these paths meet setup
       (Reroute stage on the ECO stage). Closed.
   * - R-S10
     - The BIST select row: about 420 loads in the bank, 329 ps of slack.
     - None
     - Holds, except for bank 1 if its copy is merged (R-S8). No BIST select path
       is among the setup misses in bist on the balance fix's database with the ECO
       and reroute stages (Reroute stage on the ECO stage).
   * - R-S11
     - Phase offsets with the phase gate buffers. The four paths have the same
       cells, so the offsets move by the wire mismatch only.
     - None
     - Holds. ``make check-skew`` passes the phase offsets at 2,488.7 to 2,506.2 ps
       on the fifth routed database (Fifth routed database), 2,471.8 to 2,518.6 ps
       on the balance fix's database with the ECO stage (ECO stage on the balance
       fix), and on its reroute stage output (Reroute stage on the ECO stage).
       Closed.
   * - R-S12
     - Skew within a phase and hold between phases. The buffer is common to every
       flop of its phase.
     - None
     - Holds. On the balance fix's database with the ECO and reroute stages, hold
       in shift is met at SS, TT and FF, but ``make check-skew`` reads 91.3, 103.5,
       197.7 and 73.8 ps within the phases, against 80 ps (Reroute stage on the ECO
       stage). With the slew stage's clock balance the phases read 57.0 to 63.5 ps
       (Clock balance on the slew stage's extraction, second run). Closed.

Grant loop review
-----------------

The registered requests of the grant loop (plan sections Pipeline and Timing budget,
rows P and A, and the interface specification's Arbitration and weights) were
reviewed the same way, from the requirements, the plan and the interface
specification alone. Eleven cases were worked and four faults found, all minor and
all in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Case
     - Description
     - Severity
     - Disposition and covering run
   * - R-G1
     - A fetch enters an empty port. Its copy must load from the pins on the same
       edge, or the hit takes eight cycles.
     - None
     - Holds. ``+test=workload`` on 929751c gives a hit latency of 7.
   * - R-G2
     - A port with two fetches takes a third as its oldest is granted or loses. Both
       candidates come from registers and the pins, and the grant selects last.
     - None
     - Holds. ``+test=conflict`` passes on 929751c; the port was proved equal to
       the port of bb433d0 by k-induction (Grant loop from registered requests).
   * - R-G3
     - A credit returned on the edge of a grant, or to a port at zero credits. The
       plan's row P named only the request inputs, so a copy without the credit
       pin would present one cycle late, and no case would see it at 4.0 hits per
       cycle.
     - Minor
     - Fixed in the plan (Pipeline): ``rsp_credit`` enters both candidates, as it
       does in the RTL and in the proof. ``+test=conflict`` now runs CU0 to CU3 on
       their own banks, returning each credit in the cycle after the response with
       1, 2, 4, 7 and 8 credits held, and checks that every credit sampled at edge e
       is taken by the grant at e + 1 (25, 50, 100 and 175 hits in 200 cycles, then
       200 on each port). It passes on 929751c and failed with the grant expected
       one edge later. Closed.
   * - R-G4
     - The new input path from ``req_valid`` into the copies against the 375 ps
       budget, with the input register's enable ending at a clock gate clocked
       about 90 ps early.
     - Minor
     - Fixed in the plan (row P): about 100 ps left. Sign-off's setup at SS on the
       balance fix's database with the ECO and reroute stages (929751c) misses only
       from the L2 link's slot registers into the miss tables, so no path from a
       ``cu*`` input fails (Reroute stage on the ECO stage). Closed.
   * - R-G5
     - The loop of stage A recomputed with the clock gate endpoint, the wire there
       and back, the sub-tree penalty and the hold wire beside the arbitration:
       about 100 ps of slack, not 250.
     - Minor
     - Fixed in the plan (row A and the text after the table). Sign-off setup on the
       fifth routed database: the loop's gate ends miss by up to 52.2 ps (replay
       queue head gates from ``aged``), and ``aged`` into the banks' T request
       registers by 77.2 ps, so the plan's 100 ps did not hold on the routed wires
       (Fifth routed database). On the balance fix's database with the ECO and
       reroute stages no path of the loop is among the setup misses (Reroute stage
       on the ECO stage). Closed.
   * - R-G6
     - Pointer, count and aged pointer in a cycle without a grant, and the pointer
       when a slot withholds the port at it. Neither document said.
     - Minor
     - Fixed in the plan (Pipeline) and the interface specification (Arbitration
       and weights): they stay without a grant, and a withheld port counts as
       presenting nothing. The arbiter of banks 0, 1 and 3 was proved equal to that
       of bb433d0.
   * - R-G7
     - A port aged on several banks. It presents its oldest fetch only, so one copy
       at most requests, and the aged bit follows the age counter's next state.
     - None
     - Holds. ``+test=conflict`` (three fetches aged in one cycle, on every bank)
       passes on 929751c.
   * - R-G8
     - A hold, a bank disable or a slot while a copy requests.
     - None
     - Holds. ``+test=config`` and ``+test=fills`` pass on 929751c.
   * - R-G9
     - ``rst_n`` in mid-traffic and the first cycle after it, with the grant unknown
       before the first edge in reset. Reset enters both candidates.
     - None
     - Holds. ``+test=reset`` passes on 929751c, and ``make reset-x`` passes on the
       final and hand-off netlists of the fifth routed database (Fifth routed
       database) and on the final netlist of the balance fix's database with the
       ECO and reroute stages (Reroute stage on the ECO stage). Closed.
   * - R-G10
     - Scan and clock of the 40 new flops: control registers on the port's own
       sub-tree, loaded every cycle, about 1.3 flops a chain.
     - None
     - Holds. On the fifth routed database's hand-off views, ``make check-views``
       traces 32 chains with 14,931 flops and latches from ``scan_in`` to
       ``scan_out`` (Fifth routed database), and ``make scan-shift`` passes on all
       32 chains of the balance fix's database with the ECO and reroute stages
       (Reroute stage on the ECO stage). No run record gives the chain lengths of
       929751c.
   * - R-G11
     - The copies in shift and capture. Captured copies can disagree with the
       port state and make two arbiters grant one port, in test only.
     - None
     - Holds. The interface asks for ``rst_n`` before functional traffic.

Slot copy review
----------------

The slot copy of 3cded8f and the start-up credit held back by a leaving beat (plan
sections Slot scheduler and RTL freeze) were reviewed from the requirements and the
changed plan alone. Sixteen cases were raised. Two faults were in the plan (the
source of the copy and the field widths) and are fixed there; the rest hold on the
RTL or stay open as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Case
     - Description
     - Severity
     - Disposition and covering run
   * - R-S1
     - The plan did not say that the copy loads exactly what the slot register
       loads. A copy taken before a qualifier (reset, the invalidate's stop of
       slots, the re-entry rule) would claim a slot that was never announced.
     - Minor
     - Fixed in the plan (Slot scheduler). The copy loads the scheduler's
       ``next_valid``, ``next_bank``, ``next_kind``, ``next_entry`` and
       ``next_half``, the nets that the slot register loads, and clears with it.
       The three copy assertions held in the ten bench runs on 3cded8f, among them
       ``+test=config`` and ``+test=random`` with invalidates during fills (Slot
       copy in the miss tables). No directed case puts an invalidate at the buffer
       head in the cycle of a slot pick.
   * - R-S2
     - Reset class of the copy's flags.
     - None
     - Holds. All 15 flops clear while ``rst_sync_n`` is low, and the assertions
       are armed whenever it is high. ``+test=reset`` passes on 3cded8f.
       ``make reset-x`` on the rebuild's final netlist is in the whole sign-off
       run of 3cded8f.
   * - R-S3
     - The copy's D side (view register to the scheduler and back out to the four
       tables, the re-entry room from the pool, the invalidate stop) has no row in
       the timing budget, so the margin is not shown.
     - Minor
     - At placement with ideal clocks the copies' D side had 110.5 ps at worst and
       the copy into the waiter flags 82.7 ps (Slot copy in the miss tables). In the
       whole sign-off run of the eighth routed database (3cded8f), ``make classes``
       on sign-off's SS parasitics puts the 18 failing setup endpoints of func in
       six classes, none from or into a copy, so the copy's paths meet setup at SS.
       No budget row was added to the plan.
   * - R-S4
     - Bank 2's copy could be merged with the slot register, since both are on
       sub-tree 0.
     - None
     - Holds. The entry, half and CU set are gated by the bank's own claim, so no
       copy bit equals a slot register bit. Synthesis of 3cded8f has 14,994 flops,
       60 more than 929751c, 15 per bank.
   * - R-S5
     - Sub-tree of the copy flops. Spread over the four sub-trees, they would make
       short paths between sub-trees that need hold repair.
     - None
     - Holds. The copy is in the miss table, whose clock is its own sub-tree.
       Fixed in the plan's wording.
   * - R-S6
     - What the testbench must check to catch a wrong copy. The assertions are not
       in the netlist runs, and a fault in the shared next-slot logic moves the copy
       and the slot register together.
     - Minor
     - The CU and reference models check in every run that each response has a
       fetch of its wave and carries the data that the line allows, and that no
       fetch is left unanswered, and ``+test=fills`` has late joiners and second
       waiters of one CU, which take leftover slots. The sign-off mutant draw on
       3cded8f caught a copy claim flag stuck at 0. The review's four named
       mutants (CU set of the other half, claim without the bank, second flag from
       the wrong kind bit, a copy one edge late) were not run.
   * - R-S7
     - Assertions in shift and capture, where the copy and the slot register take
       any value.
     - None
     - Holds. ``+test=test_modes`` passes on 3cded8f with the assertions, and the
       interface asks for ``rst_n`` before functional traffic after test.
   * - R-S8
     - Disable, weights, parity inject, MBIST, a second slot after a hold,
       back-to-back slots of one bank and the leftover pass-over give the copy no
       new way to differ.
     - None
     - Holds. The ten bench runs pass on 3cded8f with the assertions.
   * - R-S9
     - Hit latency, hits per cycle and response order.
     - None
     - Holds. ``+test=workload`` on 3cded8f gives 4.0 hits per cycle and a latency
       of 7.
   * - R-S10
     - The plan gave the crossing as 8 bits and did not list the copy's fields.
     - Minor
     - Fixed in the plan: 9 bits cross (valid 1, bank 2, kind 2, entry 3, half 1),
       and the copy holds 15 flops per bank.
   * - R-S11
     - Configuration packets also return credits, so the hold-back must apply to
       them.
     - None
     - Holds. The hold-back keys on the buffer's ``leave``, which is high for every
       fill beat and packet that leaves and at the end of an invalidate's or stop's
       tag clear. ``make late-ready-credit`` sends a packet on the first start-up
       credit at edges 61 to 64. It failed at 63 and 64 on 929751c and passes on
       3cded8f.
   * - R-S12
     - Consecutive leaves, and the cycle that the hold-back is keyed to.
     - None
     - Holds. The start-up pulse is gated in every cycle with a leave, ahead of
       the credit register, and the start-up count moves only on a pulse. The
       rounds at edges 70 to 72 and 90 of ``make late-ready-credit`` send a line's
       two beats back to back on the first credits and pass on 3cded8f. The test
       now also holds the partner's first beat 0 to 8 cycles past its first chance
       at edges 63, 70 and 90, with one line's and two lines' beats back to back
       (28 rounds). All pass on 3cded8f; on a copy of the RTL without the
       hold-back the rounds held 0 cycles at edges 63 and 90 lose a credit, and the
       rounds held longer pass, since their beats leave after the start-up cycles.
   * - R-S13
     - The credit count in both release orders and with each reset alone.
     - None
     - Holds. The rule is in the interface specification (Start-up credits), and
       the L2 model checks in every run that the partner never holds more credits
       than the buffer's four places less the beats unreturned. ``+test=reset``
       passes on 3cded8f.
   * - R-S14
     - The messages model treats each credit as a message, so it cannot show two
       credits merged into one cycle of ``l2_rsp_credit``. ``messages_startup``
       passed with the fault in the RTL.
     - Minor
     - Open. The model is unchanged. The bench's L2 model and
       ``make late-ready-credit`` cover the merge.
   * - R-S15
     - How long a start-up credit can be held back.
     - None
     - Holds. A credit comes back at the earliest three cycles after it was sent
       (pulse in cycle c, beat sampled at c + 2, leaving at c + 3), so three credits
       carry one beat a cycle, and a held credit leaves in the first cycle without a
       leave. No run records that wait.
   * - R-S16
     - Timing of the credit output.
     - None
     - Holds. The decision is ahead of the credit register, and ``l2_rsp_credit``
       is still that register gated by reset.
