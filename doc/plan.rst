==================
Sastamala IFU plan
==================

The Sastamala IFU is the instruction cache of one GPU shader array. Eight compute
units (CU0 to CU7) fetch 32-byte blocks from one 32 KB cache of four banks, and the
cache fetches missing 64-byte lines from the L2 over one link. The block runs on
``clk`` at 1,067 MHz (0.937 ns) in ASAP7 and holds about 56,000 cells and 12 SRAM
macros. The GPU has six shader arrays, and the block's area is paid six times.

All CUs of an array run the same program, so one shared cache holds one copy of the
code where eight private caches would hold eight. Sharing moves the cost into
bandwidth. *Sphynx: A Shared Instruction Cache Exporatory Study* (section 4.3) finds
stall rates well above miss rates once many cores share one cache, which means that
fetches stall although they hit, and its section 3 proposes independent banks.
*Data Caches for Superscalar Processors* (section 1) names bank conflicts as the main
limit of a multi-banked cache. We therefore interleave lines over four banks at
64 bytes, give each bank an arbiter, and build the conflict tests on fetches
that hit in a contended bank.

The numbers and rules seen at the ports are given in the interface specification.

Data flow
=========

- A CU offers a fetch on ``cuN_req_*``. Its port, at the centre of the block, holds
  up to three fetches and presents the oldest to the arbiter of its bank while the
  port holds a response credit.
- Each of the four bank arbiters grants one port per cycle. The winner goes to its
  bank, which reads the tag RAM, compares both ways and, on a hit, reads 32 bytes
  from the bank's two data RAMs into the bank data register.
- A select under each CU's pins takes the answer from whichever bank holds one for
  that CU, and the CU's output register drives ``cuN_rsp_*``. A hit takes 7 cycles.
- On a miss the bank's miss table adds the fetch as a waiter to the entry that is
  already fetching its line, or opens a new entry, which sends one line request on
  ``l2_req_*``.
- The L2 returns each line as two 32-byte beats, in any order and interleaved with
  other lines. The beats go into the entry's line buffer. When both are in, the slot
  scheduler gives the entry two slots in its bank's pipeline. Each slot writes one
  half of the line into the data RAMs and answers one waiter of each CU from the
  line buffer.
- Configuration packets arrive on the L2 return among the fill beats.

Units
=====

Every unit is one SystemVerilog module in ``rtl/``. The top is ``sastamala_ifu`` with
the parameter ``MISS_ENTRIES`` (2, legal from 2 to 8), which was set from the
cell count (see Size and area).

======================= ====== ===================== ===========================================
Unit                    Copies Placed                Job
======================= ====== ===================== ===========================================
``ifu_port_req``        8      central channel       input register, two-entry replay queue,
                                                     age and credit counters, registered ready
``ifu_bank_arb``        4      central channel       weighted round-robin over 8 ports, age
                                                     override, withholding, grant guard
``ifu_bank``            4      bank channel          tag lookup, parity, way compare, LRU,
                                                     victim, tag bypass, data RAM access, bank
                                                     data register
``ifu_miss_table``      4      strips beside bank    entries and line buffers, waiter pool,
                                                     miss queue, line compare, release
``ifu_rsp_xbar``        8      band edge under CU    select among the banks, return register,
                                                     output register at the pins
``ifu_l2_link``         1      west end, centre      L2 request arbiter, return buffer,
                                                     configuration decode, holds and tag
                                                     clears, slot scheduler (at the centre)
``ifu_mbist``           1      east end              March C- controller for all 12 macros
``ifu_clock_root``      1      east end              ``tclk`` phase counter and gates, four
                                                     test clock muxes
``ifu_sram_data``       8      band                  data macro wrapper, BIST mux, comparator
``ifu_sram_tag``        4      north strip           tag macro wrapper, BIST mux, comparator
``ifu_phase_reg``                                    wide register over the four sub-trees,
                                                     with ``ifu_clock_gate`` and ``ifu_sync``
                                                     around the kit's gate and flops
======================= ====== ===================== ===========================================

Behavioural models of the two macros, written by us, are in ``rtl/models/`` for
simulation. Synthesis sees the macros as black boxes.

Pipeline
========

Edges are counted from the edge that accepts a fetch, and a stage's work happens in
the cycle that ends at its edge.

==== ===== ======================== ============================================================
Edge Stage Place                    Latched at the edge
==== ===== ======================== ============================================================
0    P     central channel          the fetch, into the port's input register
1    A     central channel          the four grants, the replay queues, age and credit
                                    counters and ready registers, the winner into the bank
                                    request register
2    T     tag macro, strips        the set into the tag RAM, the line compare against the
                                    open entries and against the request now in C
3    C     bank channel, north end  parity, way compare, LRU and hit, the row {set, way, half}
                                    into both data RAMs, the join or allocation in the miss
                                    table, tag writes of slots
4    D     bank channel, south end  the data RAM output or a line-buffer half into the bank
                                    data register, with a valid bit and a wave per CU
5    X     band edge under each CU  the answering bank's data into the CU's return register
6    O     CU pins                  the output register, which drives ``cuN_rsp_*``, sampled by
                                    the CU at edge 7
==== ===== ======================== ============================================================

There is no spare stage, and two loops must close within one cycle.

- The grant in A updates the replay queue and the registered ready of all eight ports.
  The eight ports and four arbiters are placed together in the central channel for
  this reason. Each port also keeps its request to each bank and its aged bit in
  registers, loaded from its own next state, so that the arbiters start from flops.
  The port works out every next state for both values of its grant, and the grant
  is the last select before each register and clock gate enable. The CU's
  ``req_valid``, bank bits and ``rsp_credit`` enter both candidates, so a fetch or a
  returned credit is presented in the next cycle, and the synchronized reset clears
  both. Each arbiter's pointer, run count and aged pointer take the update of the
  port that it grants and keep their value in a cycle without a grant, and a port
  that a slot withholds is passed over as if it presented nothing.
- The tag read in C sets the way bit of the data RAM row. The data RAMs are read on
  every lookup and only that bit waits for the compare. The tag macro stands next to
  the data macros' address pins to keep the path within about 30 um.

Misses and fills
================

An entry holds its line address (36 bits), a valid, a marked and an installed bit,
the request-pending bit, a two-half line buffer of 512 bits with a valid bit per
half, the victim way and its slot state. A waiter slot names its entry, CU, wave and
half. The bank's 4 x ``MISS_ENTRIES`` waiter slots (8 at two entries) form one pool
shared by its entries, and one popular line can hold many waiters. A miss-queue
place holds a CU, a wave and an address.

The fill row that C writes into the data RAMs is the line buffer half named by the
request's entry and half. That select is decoded in T from the request and
registered beside the request register in C, one bit per line buffer half and with
the same enable, so that the 256-bit fill multiplexer starts from a register.
Decoded from the request register in C, it crossed from the bank into the miss
table and fanned out to about 1,000 gates in the same cycle.

The bank's disable bit is taken with each grant, re-entry and slot in stage A and
travels down the pipeline with it, so that a lookup and the entry it opens see one
value of the mask. The lookup in C ends in one of four ways.

- Hit. A valid way with good parity holds the tag and the bank is enabled. The row
  {set, way, half} is read, and the LRU bit of the set is pointed away from the way.
- Join. The line compare in T matched an open entry, or the line that the request
  ahead in C is allocating, and a waiter slot is free. The fetch becomes a waiter.
- Allocate. Nothing matched, and a free entry and a free waiter slot exist. The entry
  opens with its request pending.
- Queue. No entry or no waiter slot is free. The fetch goes into the bank's miss
  queue and is looked up again later through a re-entry slot. A re-entry that
  again finds no room in C goes back in at the tail of the queue.

A lookup that reads a way with bad parity also writes that way as zero through the
tag write port, whatever the outcome. The error is therefore reported once, and the
refetch of the line finds the way invalid and can take it as its victim.

The line compare skips entries that are marked or installed. Without the compare
against the request in C, two back-to-back misses on one line, the commonest miss
when all CUs run the same code, would open two entries.

The L2 link picks one pending entry a cycle for its request register, round-robin
over the banks and the lowest-numbered entry within a bank, whenever the register is
empty or its request is taken. The pick reaches the miss table through a register,
and the entry's pending bit clears a cycle later, so a bank sits out the pick after
each of its requests.

The arbiter of a bank grants only while its miss queue has a free place for each
request of the bank between A and C that could still be queued, plus one. This guard
is a register and does not look at the entries, and hits keep their full rate while
entries are open. With the queue empty the guard always allows a grant.

The two install slots of an entry are issued in consecutive cycles, half 0 first.

- Slot 1 reads the tags in T. In C it decides whether the entry installs. If so, it
  picks the victim (the lowest-numbered invalid way, else a way with odd parity, else
  the LRU way), writes the victim way as zero, writes data row {set, victim, 0} and
  records the victim. In D it loads half 0 from the line buffer into the bank data
  register.
- Slot 2 follows the decision of slot 1. For an entry that installs it writes
  {parity, 1, new tag} into the victim way and data row {set, victim, 1}, points the
  LRU bit away from the victim and sets the entry's installed bit. In D it loads
  half 1.

An entry installs only when all of these hold at slot 1:

- the entry is not marked
- the bank was enabled for the lookup that opened the entry and for slot 1, by the
  disable bits that travelled with them
- the set does not hold the line, that is, C sees no valid way with the entry's tag
  and good parity, the tag-write bypass included

The last check is needed for a line that was fetched again while its bank was
disabled and still sits in its set when the bank is enabled before the fill. Slot 1
would otherwise take the other way, and the line would sit in both. An entry that
does not install still takes both slots to serve its waiters but writes neither tags
nor data and is never installed.

Every tag write keeps the way's parity even, except the one that parity inject asks
for. A masked write of the valid bit alone would leave odd parity behind and raise
false parity errors. The tag macro returns the old row when a read and a write of
that row fall on one edge. A tag write latched at edge e is therefore forwarded into
any lookup of the same set whose tag read was latched at edge e. A fetch that
reaches T on the edge of slot 1 sees the victim already invalid, and a second entry
of the same set cannot pick the same victim.

Waiters that join too late for a slot's CU set (see Slot scheduler), and further
waiters of one CU, are served by leftover slots, which read the line buffer only. An
entry is released at an edge when both install slots have been issued, all its
waiters are served, none of its slots is between A and D, and no request in T or C
holds a match to it. These conditions read the waiter pool and the stage registers
themselves, never the scheduler's view, and a slot counts as between A and D from
its announced cycle, in which it claims its waiters. The request in T is the lookup
whose line compare is made in that cycle. The request in C is the lookup that holds
the match latched at T, including a match on the entry that the lookup ahead of it
opened or joined. Because the compare skips installed entries, a line that is hit
every cycle does not hold its entry. In a disabled bank the entry is not installed,
and the last condition keeps a fetch that matched it in T from joining it after its
release.

Slot scheduler
==============

One scheduler at the centre issues all install slots, leftover slots and miss-queue
re-entries, at most one a cycle over all four banks. That rate matches the L2 link's
one beat a cycle. In order of priority it issues:

1. the second install slot of the entry whose first slot was issued the cycle
   before, which a hold does not split from its first
2. the first install slot of the entry that completed first
3. leftover slots, round-robin over bank, entry and half, passing over the entries
   of the slots announced in the two cycles before
4. the re-entry of a miss-queue head, round-robin over the banks, when its bank has
   a free entry and a free waiter slot and did not re-enter the cycle before. The
   room is read from the entries and the waiter pool themselves, not from the view,
   and it is not reserved. A lookup ahead of the re-entry can still take the last
   entry or waiter slot, and the re-entry then queues again.

The scheduler reads each miss table's view of its waiters (the CUs waiting on each
entry and half, and whether an entry with waiters has had both install slots) from
registers in the miss table. The view trails the waiter pool by one edge, and this
register cuts the path from each bank's waiter pool through the pick and the CU
select to the slot register. A waiter therefore enters a slot's CU set only if it
joined at least two edges before the slot is announced, and an entry's leftover
slots start at the earliest three cycles after its second install slot. The view
can still show the waiters that the slots of the two cycles before have claimed,
which is why leftovers pass over those slots' entries. The view registers are
control registers and clear while ``rst_sync_n`` is low. They run on their miss
table's sub-tree and the slot register on the L2 link's, so the path between them
crosses sub-trees (see Clock tree).

Each miss table keeps its own copy of the announced slot. At the edge that loads
the scheduler's slot register, the table loads, from the same nets that the slot
register loads and with the same reset, whether the slot claims waiters in this bank (a first, second or leftover slot of
this bank), whether it is this bank's re-entry, whether it is a second slot, and
its entry and half, and it loads the slot's CU set from its own view register at
that entry and half. For a claiming slot the scheduler's CU set is exactly that
view entry, so the copy equals the announcement; three assertions in the miss
table compare the two every cycle (the claim and re-entry flags, and under a claim
the entry, half, kind and CU set). The claims, the in-flight test and the second
slot's bookkeeping read the copy, so the path from the slot register across the
block into the waiter pool is gone. Only the next slot's valid, bank, kind, entry and
half (1, 2, 2, 3 and 1 bits) cross the block, one cycle earlier, and the CU set never
crosses. The copy is a control register on its miss table's sub-tree, cleared while
``rst_sync_n`` is low, with 15 flops per bank: the claim, re-entry and second-slot
flags, the entry (3 bits), the half and the CU set (8 bits) (RTL 3cded8f).
The slot register itself still drives the arbiters' withholding, the banks'
stage-A place and the responses.

Counted from the edge f that writes the last beat of a line into its line buffer,
the entry's first install slot is announced at f + 2 at the earliest and its second
at f + 3. Slot 1 answers the waiters of half 0 that joined by edge f, and slot 2
those of half 1 that joined by edge f + 1, one per CU. Later waiters, and further
waiters of one CU, get leftover slots announced from f + 6 on, at most one for an
entry in three cycles. One fill thus answers every waiter of its line, in as many
cycles as its waiters need.

A slot takes its bank's stage-A place, and the bank's arbiter grants nothing that
cycle. Each slot is announced one cycle ahead with its bank and the set of CUs it
will answer. In the announced cycle no arbiter grants any of those CUs, a re-entry
leaves its miss queue, and a fill slot takes one waiter of its entry and half for
each announced CU and none of any other CU. That is a waiter that an earlier slot
passed over, if the CU has one, else the CU's lowest-numbered waiter. A slot takes
no response credit, and its CU set reads no credit count, because each waiter's
fetch took its credit when it was granted. Responses of one CU can come in any
order, and no age is kept. A slot cannot meet a hit or another slot at a CU port,
and no response is lost.

Configuration
=============

Packets leave the four-beat return buffer in order with the fill beats, one a cycle
at most. The packet format is given in the interface specification.

- Invalidate holds the buffer head until it is done. A hold register at the west
  end is set from the pins at the edge that samples the packet, and no grant is made
  after that edge, so a fetch accepted on that edge counts as accepted after the
  packet. First install slots, leftover slots and re-entries stop once the packet
  reaches the head of the buffer, and a second install slot still follows its first.
  When stages A to D of all banks are empty, all open entries are marked and each
  bank writes zero into all 64 tag rows (valid 0, tag 0, parity 0), all banks in
  parallel. The hold is then released.
- Bank disable, weights and parity inject are registers that act from the cycle
  after the packet leaves the buffer. Parity inject arms each masked bank, and the
  bank's next install writes its tag with inverted parity.
- MBIST start leaves the buffer at once, and fill beats behind it keep flowing. It
  closes all ``cuN_req_ready`` and holds grants. Slots and re-entries go on until
  no entry is open, the miss queues are empty and stages A to D are empty, and the
  BIST select register is then set. MBIST stop clears the select, clears the tags as
  invalidate does and reopens the ports. A stop during the drain is remembered, and
  the end of the drain then clears the tags instead of starting the march. An
  invalidate during the drain marks the open entries at once and leaves its sweep to
  that tag clear, an invalidate during the march does nothing, and a start = 1
  during the march restarts it.
- After ``rst_n`` each bank clears its tags the same way before any
  ``cuN_req_ready`` rises.

Protocol models
===============

The ownership and ordering rules of misses and fills are model-checked in Murphi
with rumur (``model/``, run by ``make model``). The results are given in the note
*Model checking of the miss and fill protocol*.

- The pipeline model takes one clock edge per step. It holds the ports and credits,
  the round-robin arbiters with the grant guard, stages A to D of each bank, the tags
  with the tag-write bypass, the data rows, the miss table, waiter pool and miss
  queue, the return buffer and the slot scheduler with its waiter view one edge old.
- The messages model lets every agent step in any order: fetches, responses and
  credits, ``l2_req``, fill beats, configuration packets, return credit pulses and
  the reset release of the IFU and the L2 partner.

Both check that each fetch in flight is held in exactly one place and answered with
data that the invalidate rule allows, that credits are conserved, that a line has at
most one joinable entry, that no ``l2_req_id`` is reused while its fill is
outstanding, and that a state with every fetch answered and every entry released
stays reachable. The pipeline model also checks that a line sits in at most one way,
that no two responses meet at a CU port, and that every CU a fill slot announces
still has a waiter when the slot claims. The models are built at two CUs, two banks
and two entries per bank, with two lines in one set, two waiter slots per bank, at
most two waves and two credits per CU, and the configuration packets in runs of
their own.

They leave out the X and O stages, the age override and weights, parity and its
inject, MBIST, resets in mid-traffic and ``trst_n``. Their tag clear takes one edge,
and with no more lines than ways no line is evicted, so the hit on a victim's old
line during its fill (R4 in the design review) is left to the testbench. The
pipeline model takes each ``l2_req`` at once, and progress is checked as the
reachability of a quiet state, so the bound on waiting is also left to the
testbench.

=================== =========================================== ========== ======
Run                 Configuration                               States     Time
=================== =========================================== ========== ======
pipeline_fills      waves 2 and 1, credits 2 and 1, no packets  3,051,209  177 s
pipeline_credits    waves 2 and 1, credits 1 and 1, no packets  831,594    52 s
pipeline_invalidate waves 1 and 1, one data change, invalidate  3,135,640  120 s
pipeline_disable    waves 1 and 1, bank 0 disable toggles       2,170,985  105 s
messages_startup    waves 1 and 1, both resets, ready toggling  2,024,106  50 s
messages_fills      waves 2 and 1, after start-up, no packets   8,284,196  222 s
messages_invalidate one bank, waves 1 and 1, invalidate         1,876,854  23 s
messages_disable    one bank, waves 1 and 1, disable toggles    1,567,016  26 s
=================== =========================================== ========== ======

Each run explores its whole state space on 4 threads, finds no failure and hits
every cover of its scenario, one for each case of this plan that it can reach. Each
of the thirteen mutants of ``make -C model mutants`` breaks one rule and fails its
check.

The models found two faults.

- A line in way 0 was fetched again while its bank was disabled, which opened a new
  entry and sent a new ``l2_req``. The bank was enabled before that fill, and its
  first install slot took way 1, so the line sat in both ways of its set. The check
  of the set at slot 1 (see Misses and fills) closes this.
- A fetch that misses skips an installed entry of its line that still serves
  leftover waiters, and sends a second ``l2_req`` while that entry is open. This
  happens after a bank disable, or when the line was evicted. With the check at
  slot 1 it is harmless, and the interface specification states the rule as no
  second ``l2_req`` while the line has an open entry that is neither marked nor
  installed.

Memories
========

===== ======================== ======== ==============================================
Macro Kit cell                 Per bank Organization
===== ======================== ======== ==============================================
Data  ``fakeram_256x128``,     2        west macro bits 127:0 and east macro bits
      16.72 x 84 um, 1RW                255:128 of the 32 bytes, row {set, way, half}
Tag   ``fakeregfile_64x64``,   1        one row per set, each way {parity, valid,
      8.36 x 28 um, 1R1W                tag[29:0]}, written under a bit mask
===== ======================== ======== ==============================================

All signal pins of both macros lie on one edge on M4. The data macro has its address
and control pins at the north end of that edge and its read data in the south 37 um,
and the tag macro has its read data at its south end. The LRU bits (64 per bank) are
flops.

The kit's macro Liberty is typical only. Sign-off derates it by 10%, which gives a
clock-to-output of 240 ps and an input setup of 55 ps, and each macro input needs
50 ps of hold at all corners. Figures below that rest on these values, or on
the SRAM power of 3.0 mW per ``fakeram_256x128`` and 1.2 mW per
``fakeregfile_64x64`` at full rate, are estimates. The kit's model of
``fakeregfile_64x64`` has the wrong ports, and the kit's behavioural models are not
used.

Clocks and phases
=================

``clk`` drives four sub-trees (``clk_tree[3:0]``) through four test clock muxes in
``ifu_clock_root``. In shift mode sub-tree k takes ``tclk_phk`` instead.

- A two-bit counter on ``tclk`` counts 0 to 3, and ``scan_phase`` carries its state.
  Its flops are reset asynchronously by the synchronized ``trst_n`` and are not
  scanned.
- Phase k is ``tclk`` passed through a kit clock gate that is enabled while the
  counter is k and ``trst_n`` is released. Each phase is a 1.25 ns pulse at 100 MHz,
  the four rising edges are 2.5 ns apart, and all phases rest low while ``tclk``
  rests low. The test pins of these four gates are tied low, because ``scan_en`` on
  them would pass each ``tclk`` pulse to all four phases.
- The mux select is ``test_mode & scan_en``. The test controller holds ``clk`` and
  ``tclk`` low across any change of either, and the plain muxes make no false edge.

The requirements put a quarter of the flops on each phase because the bumps cannot
feed all flops shifting on one edge. The quarter must hold in each bump area, not
only in total, and we assign phases by bit.

- In each register group wider than 8 bits (line buffers, bank data, return and
  output registers, replay queues, addresses, tag-compare pipeline registers) bit i
  is on sub-tree i mod 4, each quarter behind a clock gate of its own (``ifu_phase_reg``).
- A narrow control register is on its unit's sub-tree: port N on N mod 4, bank b
  control on b, miss table b on (b + 2) mod 4, response side of CU N on
  (N + 1) mod 4, the L2 link on 0 and MBIST on 1.
- Scan chain i starts on phase i mod 4.

A data bit keeps its sub-tree along the datapath, and most data paths stay within
one sub-tree. Control-to-data paths cross sub-trees. In func, capture and bist each
such path is an ordinary ``clk`` path and a hold path at the fast corner.

The clock trees must keep skew under 80 ps within ``clk`` and within each phase,
with the four sub-trees balanced against each other in ``clk``, and phase offsets of
2.5 ns ± 0.2 ns at the flops. The 12 macros are clocked from leaves of their bank's
register tree about 40 ps ahead of the flops that drive them (see Timing budget).
Each 256-bit register group is clock gated, because the workload's IR drop depends
on it.

Clock tree
----------

The root is the ``clk`` pin in the middle of the east edge. The pin drives the four
tree muxes of ``ifu_clock_root`` directly, because the flow's port buffering leaves
clock ports alone, and each mux drives one sub-tree built by the tree builder from
its output. The farthest flops sit at the west corners, about 271 um across and
85 um up or down from the root, so about 356 um of Manhattan distance. At about
0.8 ps per um of buffered M5 that is 285 ps, and the mux with its wire from the pin
(100 ps) and a clock gate clone and its leaf (about 90 ps) come on top, about 475 ps
in all. The flow sets no fixed insertion delay. Nearer flops are brought up towards
the upper quartile of the arrivals that the tree builder gives rather than the far
ones down (a target of 447.3 ps and a median of 438.0 ps in run record "Clock tree
from the sub-tree roots"), and later flops can only move to earlier tree nets.

- The four sub-tree roots are balanced against each other by delay buffers at
  the mux outputs until their mean flop arrivals lie within 10 ps.
- Within a sub-tree, late units (a clock gate with its flops, or the ungated
  flops of a leaf) move to an earlier tree net within 50 um, and early units get
  a delay buffer at their centre, until all lie within 20 ps of the upper
  quartile. The delay buffer of a gated unit drives the gate's clock pin, so the
  gate moves with its flops. These buffers switch on every edge, and the rail
  share of the IR budget does not count them yet.
- The macro clock pins are taken off before the tree is built and are no unit of
  any balance. After the leaf balance each macro joins an ungated net of its
  bank's sub-tree so that the pin itself arrives 40 ps ahead of the mean arrival
  of that sub-tree's flops within 60 um. The pin's load and wire make it 12 to
  63 ps later than its net's driver, so the pins are moved in rounds on measured
  arrivals, and each ends on the net where it came nearest its target. Delay and
  balance buffers are not used, since the second balance bypasses delay buffers
  with all their loads. The global route stage sets the leads once more after its
  balance. Against a driving register on another sub-tree the lead is 40 ps give
  or take the offset between the sub-trees and the leaf spread.
- The trunks (every tree net that drives no flop) get twice the spacing on M4 to
  M7 at the default width, and clock nets are routed on M4 to M7 apart from the
  pin connections. Twice the width is not a legal width in the kit's width tables
  (Fourth routed database). The track budgets under Sizes and margins do not count
  the trunks' extra spacing yet.
- After the global route the sub-trees (to 10 ps) and then the leaves (to 25 ps
  of the median) are balanced again on the global routes' parasitics, which
  follow the routed clock wires far better than the placement's estimates. This
  balance also takes late units off their delay buffers and moves late gates, so
  it works in both directions about the median, where the first one only raised
  early units. The ECO stage does not balance again: on the fifth routed
  database its balance on the extraction delayed the reset synchronizer a
  second time and took a clock gate off its delay buffer, whose routed clock
  then came 12.4 ps later rather than earlier, since a changed net there is
  judged on its placement estimate (Fifth routed database, section The ECO
  stage).
- A clean-up stage after the ECO stage trims both ends on the extraction
  without moving gates: each register group more than 30 ps under the median
  flop arrival takes one more ``BUFx4`` ahead of it, and clock buffers that the
  balance left driving nothing are removed, so that their tree nets are routed
  again without them. Hold is then repaired on the extraction and again on the
  global routes (Clean-up stage on the tenth database).
- The slew stage after it balances the tree once more on its own extraction,
  the last one before sign-off, since the detailed routes do not keep the global
  route stage's balance (81.7 ps on the global routes and 99.8 ps on the detailed
  route's extraction of a clean build). A register group more than 35 ps over the
  median leaves as many links of the delay chain above it as bring it nearest the
  median, by the links' delays on the extraction; a group more than 30 ps under
  it gets one ``BUFx4`` ahead of its clock gate, or of the leaf buffer that drives
  it alone; and a leaf buffer whose flops' clock pins read over 72 ps at SS is
  taken two sizes up (Clock balance on the slew stage's extraction).
- The tree muxes, every buffer and inverter of the trees below them (delay and
  balance buffers included) and the ``tclk`` buffer are held still while data
  paths are repaired. The clock gates and their clones are left free so that
  repair can buffer their enables, and the phase gates and lockup latches are
  not held either. Timing repair swapped eight tree buffers to SLVT in the
  global route stage of the second routed database, and two tree muxes in the
  tree stage on the netlist of 648c4f1, which moved whole sub-trees 40 to 63 ps
  early. The global route, ECO and clean-up stages take leaf drivers with slow
  clock pins one size up before they hold the tree (75 ps at SS, and 70 ps in
  the clean-up stage, since 60 ps at TT is about 72.9 ps at SS).
- ``tclk`` gets one clock buffer ahead of the phase counter, its synchronizer
  and the four phase gates. Each phase gate is an ``ICGx1`` beside ``tclk`` at the
  east edge, about 137 um from its tree mux, so each gate output gets a ``BUFx12``
  beside the gate that drives that wire. The phase gate buffers are held with the
  ``tclk`` buffer. ``clk`` meets the four tree muxes through one ``BUFx16f``
  beside its pin, which the clean-up stage inserts.

Each stage makes its clock edits before it repairs the data paths, so hold is
repaired after the last clock change of the stage. The tree stage builds the clock
gate clones, the port buffers and the test control trees, the ``tclk`` buffer, the
tree, the sub-tree and leaf balance and the macro clocks, and then repairs design
rules, setup and hold. The global route stage balances first and then repairs in
the same order; the ECO and clean-up stages make their port and clock edits and
then repair. The slew stage after the clean-up stage makes its clock balance
first and leaves the clock nets' wiring alone: it splits only the data nets that
come near the slew limit, and repairs hold on its global routes only where they
read a miss, keeping 80 ps of setup margin there: with 10 ps a hold buffer of
60.4 ps at FF and 129.7 ps at SS went onto a port path and cost it 124 ps of setup
(Clock balance on the slew stage's extraction). In shift each phase runs through its sub-tree with
the delay buffers that were balanced for ``clk``, so the phase offsets and the skew
within each phase are measured in shift mode on that tree.

Skew is the spread of the late rise arrivals at the flops' clock pins at SS with
the 5% late derate. The macros, whose lead is intended, are left out, and the tree's
delay buffers count as clock cells, not as hold buffers. The port delays count from
the mean clock arrival at the registers (*Integration notes*, section Clocks), so
the insertion delay does not come out of the port budgets.

With 5% of OCV on the part of the tree that two flops do not share, each 100 ps
of unshared tree costs about 10 ps of setup. The sub-trees part at the muxes, so
two flops on different sub-trees share only the first 100 ps wherever they sit and
pay for about 350 ps, or 35 ps. With the bit assignment this holds for most
control-to-data paths inside a bank as well as for the slot scheduler and the
crossbar. The 47 ps per stage of the Timing budget does not include it, so it
comes out of each stage's slack.

Resets
======

- ``rst_n`` asserts asynchronously and is released through a two-flop synchronizer
  (``ifu_sync``) on ``clk_tree[0]``. The kit's scan flops have no reset pin, and the
  synchronized reset ``rst_sync_n`` is a data input of each ``clk`` control
  register. It is also ANDed after their registers into ``cuN_req_ready``,
  ``cuN_rsp_valid``, ``l2_req_valid`` and ``l2_rsp_credit``. Every port thus closes
  as soon as ``rst_n`` falls and stays closed until the logic behind it runs. Data
  registers have no reset.
- ``trst_n`` resets the phase counter through a second synchronizer, on ``tclk``. It
  has no effect on ``clk`` function.

The two synchronizers and the phase counter are not scanned. The outcome of each
reset alone, and of the first cycle after it, is given in the interface
specification.

Scan and MBIST
==============

There are 32 scan chains, 8 on each phase, stitched in placement order by a script
of ours after global placement, with lengths within 5% of each other (about 460
flops each). A chain stays on one phase. Where balancing forces a crossing, the chain
steps from a later phase to an earlier one through a lockup latch that is open while
the launching phase is high. A step to a later phase would shift a bit twice and is
not made. Each scan port is timed against the phase clock of its chain.

The synchronized reset ``rst_sync_n`` is held high in capture by the unscanned
``rst_n`` synchronizer, because the test controller holds ``rst_n`` high. The reset
inputs of the ``clk`` control registers are therefore not controlled by patterns,
and stuck-at faults that hold them inactive are not covered.

MBIST runs March C- (10 operations per address over 256 addresses, 2,560 cycles) on
all 12 macros in parallel at speed. The controller at the east end sends one set of
controls to all wrappers. Each wrapper registers them once, compares the macro's
read data and keeps a sticky fail bit, and no read data travels to the controller.
The tag wrappers act on addresses below 64 only. The BIST select switches the
wrappers' input multiplexers, about 400 pins per bank. Each bank keeps its own copy
of the select register, loaded from the controller's next state on the same edge,
so the copies always equal the controller's select. The select wire no longer
crosses the block, but the next state does, behind the drain logic (see Timing
budget). Bank 1 shares sub-tree 1 and the next-state net with the controller, so
synthesis may merge its copy into the controller's register.

The drain after an MBIST start has no fixed length, so the interface specification
bounds the reopening after a cancelled march from edges seen at the ports. Let M be
the later of edge L, at which the start leaves the return buffer, and the edge that
samples the last fill beat before the drain ends. Nothing holds the buffer during the
drain, so that beat leaves it by M + 4, and the last granted fetch has passed its
lookup by L + 2. From then on no entry opens, since it would need a later fill. At
two entries, each bank then needs at most 24 slots and re-entries:

- 4 install slots
- 12 leftover slots, one for each of its 8 waiters and 4 queued misses
- 8 re-entries, one that succeeds for each queued miss and at most one that queues
  again for each of those, because a re-entry queues again only when the re-entry of
  its bank two or three cycles ahead of it joined and took the last waiter slot

Once a bank has had no slot for 5 cycles, its entries, waiters, view and miss queue
have settled, and it then has a ready slot or re-entry unless its drain is done. The
scheduler is therefore idle for at most 5 cycles before the first slot of the bank
that issues the last slot and after each of that bank's slots, 125 cycles in all, and
the drain ends at most 5 edges after the last slot. The drain thus ends at most
4 + 4 x 24 + 125 + 5 = 230 edges after M, and the tag clear adds 66. The bound is
not tight.

Modes
=====

======= ================================= ==============================================
Mode    Clocks                            Held by case analysis
======= ================================= ==============================================
func    ``clk`` 1,067 MHz, ``tclk``       ``test_mode`` 0, ``scan_en`` 0
        400 MHz
shift   ``tclk`` and its four phases      ``test_mode`` 1, ``scan_en`` 1
capture ``clk`` 100 MHz                   ``test_mode`` 1, ``scan_en`` 0
bist    ``clk`` 1,067 MHz                 ``test_mode`` 0, ``scan_en`` 0, BIST select 1
======= ================================= ==============================================

Setup is met in func, capture and bist, and hold in every mode, shift included.

Size and area
=============

At ``MISS_ENTRIES`` = 2 the full RTL of 3cded8f synthesizes to 55,166 logic cells
and 14,994 flops in 8,826 um² of cells with the project's ORFS settings (the
rebuild's synthesis, run record "Slot copy in the miss tables"). That is 10% over
the specification's estimate of about 50,000 cells. The slot copy added 60 flops
and took 359 cells out of the claim logic against 929751c (55,525 cells and 14,934
flops, run record "Grant loop from registered requests"). Logic cells leave out
buffers and tie cells. The registered fill select of bb433d0 took 1,467 cells out
of the fill multiplexers and added 19 flops (54,360 cells and 14,894 flops, the
fourth routed database), and the registered grant loop added 1,165 cells and 40
flops, against 55,827 cells and 14,875 flops at dc38aaf (run record "Cell count by
unit"), where the table below was made.

We had estimated about 14,300 flops and 43,000 cells at two entries. The flops are
within 4% of that, so the excess is logic. The table counts each unit in a
synthesis with the same settings that keeps the unit instances as modules. Its
units add up to 59,902 logic cells, 7% above the flat netlist because of
inverters at the unit ports, so the figures compare units with each other and with
the estimate but do not add up to the block.

=================== ====== ========== =========== ====== ==============
Unit                Copies Logic      Logic       Flops  Planned flops
                           cells per  cells, all
                           copy       copies
=================== ====== ========== =========== ====== ==============
``ifu_miss_table``  4      5,908      23,632      5,732  about 5,600
``ifu_bank``        4      3,495      13,980      2,484  1,184 + shared
``ifu_rsp_xbar``    8      1,593      12,744      4,176  4,176
``ifu_l2_link``     1      4,401      4,401       1,246  1,052 + shared
``ifu_port_req``    8      450        3,600       1,136  1,056
``ifu_bank_arb``    4      326        1,304       48     shared
``ifu_mbist``       1      209        209         47     shared
``ifu_clock_root``  1      21         21          4      shared
Reset sync and top                    11          2
Sum                                   59,902      14,875 about 14,300
Flat netlist                          55,827      14,875
=================== ====== ========== =========== ====== ==============

The 1,200 flops that we planned for the bank pipelines, LRU, arbiters, slot
scheduler, configuration and MBIST together are marked shared. We judge each unit
against 3.0 cells per planned flop, the most generous ratio of our estimate. These
units exceed it.

- ``ifu_miss_table`` has 23,632 cells against about 16,800. The two 256-bit
  line-buffer read selects, for the fill row in C and the line half in D, take
  about 2,070 cells per bank.
- ``ifu_bank`` has 13,980 cells, more than the 10,300 allowed for it together
  with every unit that shares the 1,200 flops. The request registers in T and C,
  the delivery register and the LRU bits add about 1,300 flops beside the data
  registers. The row select into the data register, the BIST muxes and
  comparators of the SRAM wrappers and the tag compare make up its logic.
- ``ifu_bank_arb`` has 1,304 cells on 48 flops, because the weighted round-robin
  with age override, withholding and grant guard is logic that an estimate by
  flops does not see.
- ``ifu_l2_link`` has 4,401 cells against 3,156 for its return buffer. The read
  select of the four-beat return buffer onto the 256-bit fill data takes about
  1,540 of them.
- ``ifu_port_req`` has 3,600 cells against 3,168, for the age and credit counters
  and the ready register.

``ifu_rsp_xbar`` is at its estimate.

``MISS_ENTRIES`` was set from an earlier synthesis at four values, made before the
slot scheduler's view of the waiter pools was registered (run record "Cell count
against MISS_ENTRIES").

============= =========== =======
MISS_ENTRIES  Logic cells Flops
============= =========== =======
2             55,135      14,723
3             69,965      17,232
4             74,931      19,664
6             104,537     24,709
============= =========== =======

Each step adds about 2,500 flops, mostly a 512-bit line buffer per bank, and 5,000
to 15,000 cells, because the line-buffer read selects and the waiter logic of every
bank widen with it. ``MISS_ENTRIES`` = 2 comes nearest the planned 50,000 cells and
is the design's value. Its line buffers hold 4 banks x 2 entries x 512 bits = 4,096
flops.

Floorplan
=========

.. code-block:: text

            CU0              CU1              CU2              CU3         north, M5 and M7
   +----------------------------------------------------------------------+
   |     strip: tag macros, miss tables, line buffers, CU0-3 selects       |
   | L2 |[D0w|ch0|D0e][D1w|ch1|D1e]|centre|[D2w|ch2|D2e][D3w|ch3|D3e]| test |
   |    |      band of 8 data macros, 84 um, bank channels ch0-ch3   |      |
   |     strip: miss tables, line buffers, CU4-7 selects                   |
   +----------------------------------------------------------------------+
            CU4              CU5              CU6              CU7         south, M5 and M7
      west edge: L2 link, M4 and M6                       east edge: clocks and test, M4 and M6

- The 8 data macros stand in one band across the middle of the core, 84 um high, in
  bank order from west to east. Each macro has a 1.08 um halo.
- The two data macros of a bank face each other across an 18 um bank channel (MY on
  the west, R0 on the east). The channel holds the compare and address logic at its
  north end and the bank data register at its south end, next to the read data.
  Banks 0 and 1, and banks 2 and 3, stand back to back with their halos touching.
- Each tag macro stands just north of its bank channel, 4.3 um above the band, with
  its read data facing the data macros' address pins. The stage C path stays within
  about 30 um.
- The request side of the 8 ports, the 4 arbiters and the slot scheduler sit in the
  central channel between banks 1 and 2.
- The miss tables and line buffers sit beside their bank in the strips above and
  below it, bits 127:0 of both halves in the north strip and bits 255:128 in the
  south strip.
- Each CU's select and return register sit at the band edge under that CU's pins,
  and its output register at the pins.
- The L2 link sits at the west end, and the clock root, MBIST and test logic at the
  east end. The west end, the central channel and the east end share the width left
  beside the band 3:4:3, about 18, 24 and 18 um.
- Pins on the north and south edges go on M5 and M7, and those on the west and east
  edges on M4 and M6. Each CU's pins occupy its quarter of its edge in CU order from
  west to east, with the request and control pins at the end nearer the centre.

The power grid has these layers.

- M1 and M2 rails on the rows.
- M5 vertical straps, 0.216 um wide, a VDD and VSS pair every 5.4 um, over the data
  macros too, where they meet the macros' M4 supply pins. The macros' grid halo is
  0.9 um, less than the 1.08 um placement halo, so that the rail on the halo's edge
  keeps its vias.
- M6 horizontal straps, 0.288 um wide, a pair every 20 um across the core, so no pin
  is more than about 10 um of M5 from M6 and the band keeps its M6 tracks for the
  return crossbar.
- M7 vertical straps, 0.544 um wide, a pair every 10.8 um.
- Over each tag macro a grid of its own: M5 straps 0.12 um wide every 1.08 um, with
  a VDD strap over the middle of the macro, M6 pairs every 2.7 um and M7 straps every
  2.16 um up to the M8 straps.
- M9 vertical and M8 horizontal straps fed from VDD and VSS bumps on 50 um grids,
  the VSS grid offset by 25 um in x and y. Under each bump a bundle of 1.9 um straps
  3.95 um apart is centred on the bump, four on M9 within the 16 um pad and three on
  M8. The deck allows no strap wider than 2 um, and pdngen silently drops a strap
  2.0 um or less from its neighbour, so the gaps are 2.05 um.
- Gap straps halfway between the VDD and VSS bundles, one 1.9 um strap on M9 and a
  pair 4.1 um apart on M8, each more than 6 um from the bundle of its own rail. A gap
  strap takes the rail of the bump below or left of it, and along the edges the rail
  of the nearer bumps (VSS south and west, VDD north and east). Both M9 gap straps
  beside a VSS bump column over a tag macro take VDD, and one more VSS strap runs on
  M9 at x = 5 um.
- Sign-off is given each bump as twelve feed points, three 8 um apart along each M9
  strap under its pad, 180 per rail.

Signals stay on M1 to M7.

Sizes and margins
=================

Cell area and core outline
--------------------------

- Synthesized cells: 55,166 logic cells and 14,994 flops take 8,826 um² at
  ``MISS_ENTRIES`` = 2 (ORFS synthesis of 3cded8f, before scan flops and repair).
- Scan flops: all flops but the six of the two synchronizers and the phase counter
  become ``SDFHx1`` (0.3645 um²) in place of ``DFFHQNx1`` (0.2916 um²), which adds
  14,988 x 0.0729 = about 1,093 um².
- Cells before clock tree and repair: about 9,919 um².
- Macros: 8 x 1,404.5 + 4 x 234.1 = 12,172 um².
- Core at 48%: the freeze netlist's cells took about 9,850 um², and (9,850 + 12,172) / 0.48 = about 45,900 um², which at 1.6:1 is about
  271 x 169 um. At RTL freeze (b154945) the floorplan script computed the outline
  this way from the synthesized netlist and snapped it to the site and pin grids,
  which gave a core of 271.296 x 170.640 um and a die of 275.616 x 174.960 um
  (48,221.8 um², within the specification's 48,400 um²). The script has held that
  outline fixed since, and the netlist of 648c4f1 fills it to 47.7%.
- The clock tree and repair add 8 to 24% of cell area on this kit and bring
  utilization to about 50 to 53%. Hold buffers must stay under 8% of cell area,
  about 790 um².
- 84 um of band leaves two strips of about 42 um, of which about 41 um can be
  placed. The four banks take 4 x 51.44 = 205.8 um of the width and the two
  back-to-back gaps 4.3 um, which leaves about 61 um for the ends and the central
  channel.

Pins and tracks
---------------

=========================== ====== =========== ======================= ===========
Edge                        Pins   Length      Tracks                  Used
=========================== ====== =========== ======================= ===========
North or south, one CU      307    67.8 um     1,411 M5 + 1,058 M7     12.4%
North or south, whole edge  1,228  271 um      9,880                   12.4%
West                        310    169 um      3,520 M4 + 2,640 M6     5%
East (middle half)          86     84.5 um     1,760 M4 + 1,320 M6     3%
=========================== ====== =========== ======================= ===========

A CU port has 307 signal pins (requests 45, responses 261, credit 1). Each CU has
about 4.5 pins per micrometre of edge, one in about nine M5 tracks and one in about
seven M7 tracks. The block has 2,852 signal pins in all.

M6 track budget over the band
-----------------------------

Over the band the macros block M1 to M4, and M6 is the only horizontal signal layer.

=================================================== =========
Item                                                M6 tracks
=================================================== =========
84 um of band at a 0.064 um pitch                   1,312
Five strap pairs, about 12 tracks each              -60
Left for signals                                    1,252
After the global router's 25% layer adjustment      939
Return crossbar, at most                            800
Other nets across the band                          139
=================================================== =========

At the cut between banks 1 and 2 the crossbar carries four bank outputs of 296 bits
(256 data, 8 valid, 32 wave), 1,184 wires. Up to 800 run on M6 over the band, and
the other 384 run on M4 and M6 in the strips beside the selects they feed, 192 in
each. A strip of about 42 um offers about 885 M4 and 570 M6 tracks after its straps,
about 1,090 after the router's adjustment. At that cut the north strip also carries
128 bits of the fill bus, the requests to banks 2 and 3 and their line requests back
to the west end, about 540 wires in all, or half of what the router offers. The
congestion map of the first full pass checks this budget.

Timing budget
-------------

We budget each stage at the slow corner with 28 ps of setup uncertainty, 47 ps
(5% of the period) for on-chip variation, 100 ps clock-to-Q and 40 ps setup for a
scan flop (the kit's SS tables for ``SDFHx1``), 240 ps clock-to-output and 55 ps
setup for a macro (estimates), and about 0.8 ps per um of buffered wire on M4 to M6
(the kit's layer RC with ``BUFx4`` repeaters about every 80 um). The macros are
clocked 40 ps early, which costs a flop-to-macro path 40 ps and gives a
macro-to-flop path 40 ps.

===== ======================================= ======== ==========================================
Stage Path                                    Budget   Work planned in it
===== ======================================= ======== ==========================================
P     CU pin to input register and to the     447 ps   up to 160 um of wire (128 ps), load
      port's request copies (375 ps outside)           enable at a clock gate about 90 ps early,
                                                       or about 5 gate levels (150 ps) into the
                                                       request copies, about 100 ps left
A     port registers to bank request,         722 ps   weighted round-robin with age override
      replay and ready registers and the               over 8 ports from registered requests,
      replay queue gate enables                        then the grant select in each port, about
                                                       12 gate levels (360 ps), 60 ps of wire
                                                       there and back in the central channel,
                                                       90 ps of clock gate lead, 35 ps between
                                                       sub-trees
T     bank request register to tag macro      667 ps   about 130 um (104 ps), set mux for tag
                                                       clears and slots (60 ps)
T     bank request register to line compare   722 ps   about 130 um (104 ps), 36-bit compare
                                                       against up to 9 lines (250 ps)
C     tag macro to data macro row address     567 ps   tag bypass (40 ps), parity and compare in
                                              (est.)   parallel (200 ps), hit and way (60 ps),
                                                       row mux (40 ps), 30 um (25 ps)
C     tag macro to miss-table registers       622 ps   hit or miss, join or allocate, free-slot
                                              (est.)   priority (400 ps)
C     fill select register to data macro      667 ps   256 loads a select (three buffer levels,
      write data                                       250 ps), AND-OR over four halves (100
                                                       ps), the wrapper's BIST mux (40 ps),
                                                       across the band and back, up to 200 um
                                                       (160 ps), 35 ps between sub-trees
C     bank's BIST select to macro inputs      667 ps   about 400 loads (three buffer levels,
                                                       250 ps), 2:1 mux (40 ps), 60 um (48 ps)
C     drain state to the banks' BIST select   722 ps   drain OR in the bank (75 ps), about 260
      copies                                           um to the controller and back (416 ps),
                                                       next state (90 ps), 35 ps between
                                                       sub-trees
D     data macro to bank data register        622 ps   2:1 mux with the line buffer, 10 um
                                              (est.)
D     line buffer to bank data register       722 ps   entry mux (150 ps), up to 80 um (64 ps)
X     bank data register to return register   722 ps   up to 290 um (232 ps), 4:1 select (90 ps)
O     return register to output register      722 ps   about 45 um
out   output or ready register to CU pin      387 ps   reset AND gate (30 ps), and for ready up
      (375 ps outside)                                 to 160 um from the centre (128 ps)
===== ======================================= ======== ==========================================

The loop of stage A keeps about 100 ps of slack at the replay queue gates and that
of stage C about 200 ps,
and X keeps about 400 ps for the crossbar's detours. The invalidate hold is a
register at the west end, and its 110 ps of wire to the arbiters runs beside the
arbitration, not after it.

For hold, a macro input needs 50 ps (estimate) plus 8 ps of uncertainty. A flop's
clock-to-Q at the fast corner is about 40 ps, and a short flop-to-macro path would
need about 18 ps of repair on each of about 1,700 macro input pins. With the macro
clock 40 ps early these paths pass without repair, and hold buffers are left for
paths between sub-trees and for shift.

Port budgets
------------

=========================== ===================== ======== =================== ========
Ports                       Modes                 Outside  Clock               Inside
=========================== ===================== ======== =================== ========
``cu*``                     func, bist, capture   375 ps   ``clk``             534 ps
``l2_*``                    func, bist, capture   470 ps   ``clk``             439 ps
``scan_in``, ``scan_out``   shift, capture        4 ns     the chain's phase   6 ns
every other port            all                   375 ps   ``clk`` or ``tclk`` 534 ps
=========================== ===================== ======== =================== ========

Inside is the period (10 ns for scan) less the outside delay and the 28 ps of
uncertainty, before setup and variation. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs load 5 fF. The L2 link's 439 ps covers about 20 um of wire to its return
register and the opcode decode that sets the invalidate hold.

IR budget
---------

The limit is 3% per rail at 1.25 times the workload's power. Static drop scales with
current, so the limit at the workload's power is 3% / 1.25 = 2.4%. Sign-off's ir
check takes the typical 0.7 V supply, where 2.4% is 16.8 mV. The block is one level
of hierarchy, and its budget runs from the bump feed points to the cell pins. We
share it out by layer.

============================================= ======= ========
Part of the path, per rail                    Share   mV
============================================= ======= ========
Feed points, M9 and M8 straps and vias        0.4%    2.8
M7 and M6 straps and vias                     0.6%    4.2
M5 straps and macro pins                      0.6%    4.2
M2 and M1 rails and vias to the cells         0.8%    5.6
Total                                         2.4%    16.8
============================================= ======= ========

The workload of the second routed database draws 113.9 mW, which is 162.7 mA per
rail at 0.7 V, 10.8 mA for each of the 15 bumps of a rail, or 3.4 uA per um² of
die. The straps are sized from these currents and the shares above, with the kit's
sheet resistances and 0.40 ohm per square on M8 and M9 as sign-off reads them.

=========== ============================= ==============================================
Layer       Straps                        Sized by
=========== ============================= ==============================================
M9          four 1.9 um per bundle, one   a bump's current leaves in four directions,
            gap strap                     2.7 mA each over 25 um, which drops
                                          0.40 x 2.7 mA x 25 um / (2 W) = 13.5 mV um / W,
                                          1.8 mV on the 7.6 um of a bundle
M8          three 1.9 um per bundle, a    the same 13.5 mV um / W, 2.4 mV on 5.7 um, and
            gap pair                      a rail's straps every 25 um for M7
M7          0.544 um pair every 10.8 um   a strap fed from M8 straps s apart gathers
                                          3.4 uA/um² x 10.8 um x s and drops
                                          I x 0.40 x s / (0.544 um x 8), 8.4 mV at
                                          s = 50 um and 2.1 mV at s = 25 um
M6          0.288 um pair every 20 um     crossbar tracks over the band (design review
                                          R10 and R11), so M5 runs up to 10 um
M5          0.216 um pair every 5.4 um    4.7 mV in a bank channel at 0.12 um falls by
                                          0.12 / 0.216 to about 2.6 mV
M1 and M2   rails, a via stack every      3.0 mV of the 5.6 mV share
            5.4 um
=========== ============================= ==============================================

- The bundles of three 1.6 um straps that the grid had before took 2.8 mV in the
  bump straps alone, the whole feed share. The bump straps now stay inside it, and
  the gap straps halve the M8 spacing that M7 sees.
- Straps of 0.12 um every 3.6 um on M5 gave 0.6 to 0.8 mV less, but would put half
  as many M2 to M5 via stacks again into the rows, so M5 keeps the 5.4 um pitch.
- A tag macro draws about 10.1 mA at the middle of its supply pins, where sign-off
  draws a macro's current. Tags 0 and 1 sit under VSS bump columns, 25 um from the
  nearest VDD column. The VDD gap straps on M9 beside those columns bring VDD within
  12.5 um, and the tag grids' M7 straps every 2.16 um carry the current to the M8
  gap straps over the macro.
- A data macro draws 3.0 mW / 0.7 V = 4.3 mA per rail (estimate), spread over its
  84 um. Three M5 straps per rail cross it, 0.648 um in all at 0.46 ohm per square,
  and between M6 pairs 20 um apart fed from both ends they drop
  0.46 x (4.3 mA x 20 / 84) x 20 um / (8 x 0.648 um) = 1.8 mV.

The table below holds study figures on the placement, clock tree and workload
power of the second routed database, rebuilt with the new grid (run record "Drop
split and the rebuilt grid"). Sign-off on the fifth routed database, the first
routed on this grid, reads 1.67% on VDD and 1.54% on VSS at the workload, against
the study's 1.71% and 1.63%, and ``make check-ir-shift`` reads 0.63% and 0.54% in
shift at 1.25 times (run record "Fifth routed database"). At the worst pins of the
study the drop splits as follows, in mV at 0.7 V (parts rounded as in the
record).

=================================== ===== ============= ============== ==============
Part                                Share VDD, bank 1   VDD, buffer at VSS, buffer at
                                          tag macro     (92.5, 98.0)   (183.2, 128.5)
=================================== ===== ============= ============== ==============
M9, M8 and vias M7 to M9            2.8   6.2           1.6            1.7
M7, M6 and vias M4 to M7            4.2   2.2           3.7            3.8
M5 and the macro pins               4.2   1.3           2.8            2.8
Rails and via stacks M1 to M4       5.6   0.0           3.8            3.3
Total                               16.8  9.8           11.9           11.4
=================================== ===== ============= ============== ==============

The worst pins read 11.94 mV (1.71%) on VDD and 11.41 mV (1.63%) on VSS, where the
same study on the grid before gave sign-off's 31.29 mV (4.47%) and 24.68 mV (3.53%).
The tag macro still spends 6.2 mV on M9, M8 and their vias, over the feed share, and
is inside the total. ``make check-ir-shift`` on the study's database reads 0.62% on
VDD and 0.53% on VSS at 1.25 times, from 0.86% and 1.03%.

In shift the worst phase's energy is drawn within its 2.5 ns window. Each 50 um bump
area of the 45,900 um² core holds about 800 flops, and with the bit assignment
about 200 of them are on each phase. The bits of one register still cluster by
phase in placement, because each phase's gated clock net pulls its flops together.
A placement check before clock tree synthesis therefore holds the largest phase of
each bump area with at least 200 flops to at most 44% of the area's flops. The bar
is set from the measured shift drop. With the worst area at 30.4% of its 329 flops
on phase 0, ``make check-ir-shift`` read 0.86% on VDD and 1.03% on VSS at 1.25
times on the second routed database (run record "Bundled grid and the ECO stage"),
on the grid before the present one. If an area's drop grows in proportion to its
flops on the worst phase, 44% gives 1.03% x 44 / 30.4 = 1.49% on VSS, half of the
3% limit, and the other half is left for the error of that proportion. A tighter
share would cost chain order and lockup latches for no margin that the grid needs.
An earlier bar of 33% failed on the placement of bb433d0, whose worst area holds
33.8% of its 816 flops on phase 3 (bank 3's miss table line buffers and CU 3's
response registers).
The SRAMs draw 0.1 mW each in shift.

Verification
============

The self-checking testbench is written from the interface specification, apart from
the RTL, with CU and L2 models and a reference model that checks each response.

================== ==================================================================
Run                Content
================== ==================================================================
+test=workload     all-CU hit-and-fill workload, ``FIGURE hits_per_cycle`` and
                   ``FIGURE hit_latency_cycles``, activity for power
+test=conflict     all CUs or pairs of CUs on one bank, weights, age override,
                   the waiting bound
+test=misses       all CUs missing on one line, full miss table and waiter pool,
                   a hot line per bank followed by new misses
+test=fills        interleaved fills for one CU in several banks, a hit on the
                   victim's line during a fill, waiters of a CU without credits
+test=config       invalidate with changed L2 data, bank disable with open entries,
                   an installed line fetched again in a disabled bank that is
                   enabled before the fill, weights, parity inject
+test=reset        each reset alone in mid-traffic, an access in the first cycle
                   after it, both release orders with the L2 partner
+test=test_modes   shift phases and ``scan_phase``, MBIST started in mid-traffic
+test=random       a random mix of all of the above
================== ==================================================================

Outside the testbench, three Icarus runs on the final netlist cover what the bench
cannot: the scan shift simulation through all 32 chains (``make scan-shift``), MBIST
on all twelve macros (``make mbist-netlist``) and a four-state run in which no
control output is unknown after reset (``make reset-x``). The runs and their
figures are in the run records.

Sign-off
========

The limits in ``signoff/sastamala_ifu.limits.toml`` hold the periods, uncertainties,
port budgets, cell ceiling, IR limit, top signal layer, SRAM power and two goals from
the testbench, ``bench_hits_per_cycle`` of at least 4.0 and
``bench_hit_latency_cycles`` of at most 7. Scripts of ours measure what the
``signoff`` command does not: utilization, skew within ``clk`` and each phase, the
phase offsets, the SLVT share (at most 35% of cells), the hold-buffer share, IR drop
in shift, and the floorplan and scan check that CI runs on the placed database
(utilization, keep-outs, pin sides, macro orientation, layers, chains and the phase
share per bump area). Measured figures are added with the runs that make them.

RTL freeze
==========

The RTL was frozen at b154945, the RTL of the first clock tree and of the first
three routed databases. Since then an RTL change needs a reason from a report, a
review or a failing test, written in its commit message, and reruns every stage
from synthesis. Three changes were made under that rule: 648c4f1 (the miss
tables' waiter view registered, for the slot scheduler's path across the block),
bb433d0 (the fill select registered in stage T and a BIST select per bank, for
the data macros' write data) and 929751c (the stage A grant loop started from
registered requests, for the queue gates' enables). The fifth, sixth and seventh
routed databases are of 929751c. The outline
(core of 271.3 x 170.6 um, die of 275.6 x 175.0 um) is fixed with it.

A fourth change, 3cded8f, gave each miss table its own copy of the announced slot
(see Slot scheduler), since sign-off's slack on the reroute stage's output still
failed setup at SS by 11.5 ps on the slot register into the waiter claims, and held
back the L2 link's start-up credit for a cycle in which a beat leaves, since
``make late-ready-credit`` lost a return credit (see the interface specification,
L2 credits). The seventh routed database is of 929751c, and the eighth, rebuilt from
synthesis, is of 3cded8f.

A fifth change, b685634, mended three bugs: the return buffer's grant hold, the
choice between the march and the tag clear at the end of an MBIST drain, and the
BIST compare. The ninth and tenth routed databases are of it, the RTL of the current
flow.
