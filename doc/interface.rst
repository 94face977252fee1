=======================
Sastamala IFU interface
=======================

The block ``sastamala_ifu`` is seen through eight CU fetch ports, one L2 link and a
group of clock, reset and test ports. Every output comes from a register through at
most one gate. The four handshake outputs pass an AND with the synchronized reset,
and ``err_tag_parity`` is the OR of the four banks' error registers. No input reaches
an output within a cycle. An edge is a rising edge of ``clk`` unless ``tclk`` is
named, and a signal is high in a cycle when it is high between two edges.

The one parameter is ``MISS_ENTRIES``, the miss-table entries per bank (2, legal
from 2 to 8). Each bank also has 4 x ``MISS_ENTRIES`` waiter slots, 8 at two
entries, and a miss queue of 4 places.

Ports
=====

CU0 to CU3 are on the north edge and CU4 to CU7 on the south edge, each in its
quarter of the edge, in CU order from west to east. The data outputs
(``cuN_rsp_wave``, ``cuN_rsp_data``, ``l2_req_addr``, ``l2_req_id``) carry meaning
only in a cycle in which their valid is high.

=================== ===== ===== ===== ==================================================
Port (N = 0 to 7)   Dir   Width Edge  Meaning
=================== ===== ===== ===== ==================================================
``cuN_req_valid``   in    1     N, S  a fetch is offered
``cuN_req_ready``   out   1     N, S  the port takes the fetch at this edge
``cuN_req_wave``    in    4     N, S  wave ID of the fetch (16 waves per CU)
``cuN_req_addr``    in    39    N, S  byte address bits 43:5 of the 32-byte block
``cuN_rsp_valid``   out   1     N, S  one response in this cycle
``cuN_rsp_wave``    out   4     N, S  wave ID of the fetch answered
``cuN_rsp_data``    out   256   N, S  the 32 bytes, byte 0 in bits 7:0
``cuN_rsp_credit``  in    1     N, S  high for one cycle returns one response credit
=================== ===== ===== ===== ==================================================

=================== ===== ===== ===== ==================================================
L2 link port        Dir   Width Edge  Meaning
=================== ===== ===== ===== ==================================================
``l2_req_valid``    out   1     W     a line request is offered
``l2_req_ready``    in    1     W     the L2 partner takes it at this edge
``l2_req_addr``     out   38    W     line address, byte address bits 43:6
``l2_req_id``       out   5     W     {bank[1:0], entry[2:0]} of the request
``l2_rsp_valid``    in    1     W     one beat in this cycle
``l2_rsp_kind``     in    1     W     0 fill beat, 1 configuration packet
``l2_rsp_id``       in    5     W     {bank, entry} that a fill beat answers
``l2_rsp_beat``     in    1     W     the half of the line in a fill beat
``l2_rsp_data``     in    256   W     32 bytes of the line, byte 0 in bits 7:0, or a
                                      packet
``l2_rsp_credit``   out   1     W     high for one cycle returns one return credit
=================== ===== ===== ===== ==================================================

=================== ===== ===== ===== ==================================================
Clock and test port Dir   Width Edge  Meaning
=================== ===== ===== ===== ==================================================
``clk``             in    1     E     1,067 MHz
``rst_n``           in    1     E     reset of the ``clk`` logic, active low
``tclk``            in    1     E     400 MHz from the test controller, asynchronous
``trst_n``          in    1     E     reset of the ``tclk`` logic, active low
``test_mode``       in    1     E     static in each mode
``scan_en``         in    1     E     static in each mode
``scan_in``         in    32    E     bit i feeds scan chain i
``scan_out``        out   32    E     bit i is the end of scan chain i
``scan_phase``      out   2     E     the shift phase counter, a ``tclk`` register
``bist_done``       out   1     E     the MBIST march has ended
``bist_fail``       out   12    E     sticky fail bit of each macro
``err_tag_parity``  out   1     E     one cycle high per tag parity error
=================== ===== ===== ===== ==================================================

Addresses
=========

A 64-byte line is split over the banks by address bits 7:6.

=========================== ================== ======================
Field                       Byte address bits  ``cuN_req_addr`` bits
=========================== ================== ======================
half (32 bytes of the line) 5                  0
bank                        7:6                2:1
set                         13:8               8:3
tag                         43:14              38:9
line (``l2_req_addr``)      43:6               38:1
=========================== ================== ======================

Fetches
=======

A fetch is transferred at an edge at which ``cuN_req_valid`` and ``cuN_req_ready``
are both high. The CU holds valid, wave and address stable from the cycle in which
it raises valid until that edge. The IFU takes wave and address at the transfer
edge and does not rely on this. ``cuN_req_ready`` can fall without a transfer.

A port holds up to three fetches, one in its input register and two in its replay
queue. ``cuN_req_ready`` is high in a cycle when the port holds at most two fetches
in that cycle and the ports are open. The ports are closed while the ``clk`` logic is
in reset, during the tag clear after reset, and from an MBIST start until the tag
clear that ends MBIST. The edges at which they close and open are given under
Resets and MBIST. An invalidate does not close them.

A port presents only its oldest fetch to arbitration, and only while it holds a
response credit. A fetch transferred at edge e is presented in the cycle after e
and can be granted at edge e + 1. The fetches of a port are therefore granted in the
order in which they were accepted, one per cycle at most. Responses can come in any
order.

A CU keeps at most one fetch in flight per wave. The IFU does not rely on this, and
two fetches of one wave in flight are both answered, in either order.

Responses and credits
=====================

``cuN_rsp_valid`` is high for one cycle per response, with ``cuN_rsp_wave``, the
wave of the fetch, and ``cuN_rsp_data``, the 32-byte block at the fetch address.
There is no ready, and the CU samples each response. A CU gets at most one response
per cycle.

The IFU counts the response credits. It holds 8 credits per CU port when its reset
ends, takes one at each grant and gets one back at each edge that samples
``cuN_rsp_credit`` high. A grant and a returned credit at one edge both count. A
credit sampled at edge e lets a port that had none present its fetch in the cycle
after e, so the fetch can be granted at e + 1. The CU returns one credit for each
response it has sampled, at any delay. At most 8 fetches of a CU are therefore
between grant and response. A fetch that was granted has its credit, so misses and
queued fetches are answered whatever the credit count is later.

A miss is answered from the fill of its line. Each half of a fill is delivered by a
slot in its bank's pipeline, which answers one waiting fetch of each CU at once.
CUs waiting on one half can therefore get their responses in one cycle, and a second
fetch of one CU on that half is answered in a later cycle.

Line requests
=============

``l2_req_valid`` stays high, with ``l2_req_addr`` and ``l2_req_id`` stable, until an
edge samples ``l2_req_ready`` high, unless ``rst_n`` falls first. The IFU sends one
request for each miss-table entry that it opens, and at most one request per cycle.
``l2_req_id`` is {bank, entry}, with the entry below ``MISS_ENTRIES`` (entries 0 and 1
at two entries, so bits 2:1 are always 0). An id is unique among the open entries
and is reused only after its entry has been released, which is after both beats of
its line have arrived. The L2 partner answers each request with two fill beats that
carry its id, one for each half, at any time after the request's transfer. The order
of requests of different entries is free.

No second ``l2_req`` for a line is sent while the line has an open entry that is
neither marked nor installed. An entry is marked by an invalidate and installed when
its line is written into the tags. Within one reset period, no second ``l2_req`` for
a line therefore goes out between an ``l2_req`` for it and the edge that samples the
second beat of its answer, unless an invalidate packet is sampled between the grant
of the miss that opened the first request's entry and that edge. Later,
a miss on the line after an eviction or in a disabled bank can send a new ``l2_req``
while an installed entry of the line still answers its waiters.

Fill beats and return credits
=============================

A beat is sampled at each edge at which ``l2_rsp_valid`` is high.

- Kind 0 is a fill beat for entry ``l2_rsp_id``. Beat b carries bytes 32b to
  32b + 31 of the line, byte 32b in bits 7:0.
- Kind 1 is a configuration packet, and ``l2_rsp_id`` and ``l2_rsp_beat`` are
  ignored.

The L2 partner sends a beat only while it holds a return credit and spends one per
beat. The two beats of one line can come in either order, and beats of different
lines can interleave freely. Fill beats and packets enter one return buffer of four
places and leave it in order, one per cycle at most. Unless the head of the buffer
is held, it leaves at the next edge, so a beat sampled at edge s into an empty buffer
leaves at s + 1. Each beat's credit is returned as one cycle of ``l2_rsp_credit``
high, in the cycle that starts at the edge at which the beat leaves the buffer. The
partner can therefore sample a credit two edges after the IFU sampled its beat, and
the four credits carry one beat per cycle.

Three things hold the head of the buffer, and the beats behind them and their
credits wait:

- the tag clear after reset or after a cancelled MBIST, during which no beat leaves
- an invalidate packet, which leaves when its tag clear is done
- an MBIST stop packet that ends a selected MBIST, which leaves when its tag clear
  is done

Start-up credits
----------------

The L2 partner has no credits after ``rst_n``, and it holds ``l2_req_ready`` low
until it is out of reset and counting credits. Count edges from edge 0, the first
edge that samples ``rst_n`` high. The IFU ignores ``l2_req_ready`` at edges 0 and 1.
At the first edge E from edge 2 on that samples ``l2_req_ready`` high, whether or
not ``l2_req_valid`` is high, the IFU sets ``l2_rsp_credit`` high for the four
cycles that start at edges E to E + 3. A cycle in which a beat leaves the return
buffer carries that beat's credit instead, and the start-up credits left move one
cycle later, so every credit has a cycle of its own. Later changes of
``l2_req_ready`` do not affect the start-up credits.

===================================== ==================================================
Release order                         Start-up credits
===================================== ==================================================
L2 partner first, ``l2_req_ready``    high in the cycles that start at edges 2 to 5
high at edge 2
IFU first, ``l2_req_ready`` first     high in the cycles that start at edges E to E + 3,
sampled high at edge E > 2            or E to E + 4 when a beat leaves at E + 3
===================================== ==================================================

The partner counts one credit per cycle of ``l2_rsp_credit`` high. The credit of a
beat that the partner sends with a start-up credit is returned in a cycle of its own,
in either release order and however late E is. A beat sent with the
first start-up credit is sampled at E + 2 at the earliest, and it can leave within the
four start-up cycles (at E + 3) only when E is 63 or later. If it is sampled before
the tag clear after reset has ended, it waits in the buffer and leaves at edge 66.
``trst_n`` plays no part in the start-up, so the order of the ``rst_n`` and ``trst_n``
releases does not change it.

Latency and throughput
======================

A hit is uncontended when its port holds no older fetch and a credit, no other port
presents a fetch for its bank, its bank's miss queue is empty, and no slot,
re-entry, hold or tag clear touches its bank or its CU.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Hit latency, uncontended
     - 7 cycles. The fetch is accepted at edge 0 and granted at edge 1,
       ``cuN_rsp_valid`` is high between edges 6 and 7, and the CU samples it at
       edge 7.
   * - Hits per bank
     - one 32-byte hit per cycle
   * - Hits over the four banks
     - four per cycle (``hits_per_cycle`` of at least 4.0 over an all-CU hit phase
       without bank conflicts)
   * - Fetches per port
     - one accepted and one granted per cycle
   * - Response credit loop
     - 8 cycles from grant to the grant that reuses the credit, when the CU returns
       it in the cycle after it samples the response, so 8 credits keep one grant
       per cycle
   * - Miss to line request
     - ``l2_req_valid`` rises at edge 4 at the earliest for a fetch accepted at
       edge 0, so the request can be transferred at edge 5
   * - Fill to response
     - at the earliest, the first response of a fill is sampled 10 edges after the
       edge that samples its last beat, and a response for the other half one edge
       later
   * - Slots and re-entries
     - one per cycle over all four banks
   * - Fill beats
     - one per cycle
   * - Waiting for a grant
     - at most 23 cycles, under the conditions below

A fetch that keeps a credit is granted at most 23 cycles after the first cycle in
which it is presented (16 cycles until it is aged, then at most seven aged fetches
of other ports), while its bank's miss queue is empty and no slot, re-entry, hold or
tag clear is active in any bank.

Each bank guards its miss queue, so that a miss always finds a place. While q misses
wait in a bank's miss queue, the bank makes at most 4 - q grants in any four
consecutive cycles, and none while the queue is full. Hits slow down in this way
only while misses are queued, and not while entries are open.

Arbitration and weights
=======================

Each bank arbiter keeps a weighted pointer and an aged pointer, both on ports. A
port is eligible when it presents a fetch for the bank and is not withheld by a
slot. A fetch is aged from the 17th cycle in which it is presented without a grant.

- If an eligible fetch is aged, the first aged one at or after the aged pointer is
  granted, weights aside, and the aged pointer moves to the port after it. The
  weighted pointer and its run stay as they were.
- Otherwise the first eligible port q at or after the weighted pointer is granted.
  If q had the previous weighted grant and the pointer is still on it, the grant
  adds to q's run, and otherwise it starts a new run of one. The pointer is left on
  q while the run is shorter than q's weight + 1, and moves to the port after q when
  the run reaches it.
- In a cycle without a grant, both pointers and the run stay as they are.

All weights are 0 after reset, which is plain round-robin. After reset both pointers
are on port 0, and port 0 counts as holding the previous weighted grant, in a run of
one. When each port of a set keeps presenting fetches for one bank, each gets
weight + 1 grants per round of sum(weight + 1) grants, as long as that sum is at most
16, because then no fetch waits 16 cycles. With all eight CUs on one bank and all
weights 0, the bank gives one hit per cycle in all, an eighth to each CU, and a fetch
waits at most 7 cycles for its grant.

Replacement
===========

Each set has one LRU bit, which points away from the way of the last hit and away
from the way of the last install. Lookups in a disabled bank do not move it. An
install takes as victim, in this order:

1. way 0 if it is invalid, else way 1 if it is invalid
2. way 0 if it reads back with bad parity, else way 1 if it does
3. the way that the LRU bit names

A tag clear does not move the LRU bits. Evictions are seen at the ports only as
further ``l2_req`` for lines fetched before.

Configuration packets
=====================

A packet is a beat of kind 1. Bits of ``l2_rsp_data`` that the table does not list
are ignored.

============ ======================================= ===========
Bits         Field                                   Opcodes
============ ======================================= ===========
3:0          opcode                                  all
8            start                                   4
11:8         bank mask, bit 8 + b for bank b         2, 5
25+2N:24+2N  weight of port N (bits 39:24 for all 8) 3
============ ======================================= ===========

====== ============== ==============================================================
Opcode Name           Action
====== ============== ==============================================================
0      none
1      invalidate     hold grants, mark the open entries, clear all tags
2      bank disable   the disable mask becomes bits 11:8 (1 = disabled)
3      weights        all eight port weights are loaded
4      MBIST control  start = 1 starts MBIST after a drain, start = 0 ends it
5      parity inject  arm each masked bank to install its next line with bad parity
6-15   none
====== ============== ==============================================================

An invalidate, and an MBIST stop that ends a selected MBIST, hold the head of the
buffer as described below. Every other packet leaves as soon as it reaches the head.
Opcodes 2 and 3 act on grants from the cycle after the packet leaves the buffer.
Opcode 5 arms the masked banks at the edge after the packet leaves, and
the first install whose tag is written after that edge carries bad parity. A fetch
keeps the disable bit of its bank from its grant to its lookup, and a miss queued and
looked up again takes the bit at its re-entry. Opcode 4 is described under MBIST.

No grant is made after the edge that samples an invalidate, also while it waits in
the buffer behind other beats, so a fetch accepted at that edge counts as accepted
after the packet. Ports keep accepting fetches until they hold three. When the
packet reaches the head of the buffer, after any tag clear ahead of it, new fill
slots and re-entries stop, and a second install slot still follows its first. When
the pipelines are empty, the open entries are marked and all tags are cleared, in 64
cycles with all banks at once. The packet then leaves and returns its credit, 66 to
71 edges after the edge at which it reached the head, and grants can resume at the
next edge unless another invalidate waits in the buffer.

============== ====== ===== ==============================================================
State          Width  Reset Set and cleared by
============== ====== ===== ==============================================================
weights        8 x 2  0     opcode 3
disable mask   4      0     opcode 2
parity arm     4      0     set by opcode 5, cleared by the bank's next install
BIST select    1      0     set when the drain after start = 1 ends, cleared by start = 0
``bist_done``  1      0     set at the end of the march, cleared when a march begins
``bist_fail``  12     0     set by a failing read, cleared when a march begins
============== ====== ===== ==============================================================

``rst_n`` returns all state in this table to its reset value, at the edges given
under Resets.

Data returned
=============

The L2 partner changes a line only while ``rst_n`` is low or before it sends an
invalidate packet. Each fill beat carries the line's content as of some time between
the transfer of its ``l2_req`` and the sending of the beat. For each fetch, let P be
the last invalidate packet sampled at or before the edge that accepts the fetch, or
the last release of ``rst_n`` if that is later. The response carries the block's
content as of P or later. A fetch that does not overlap an invalidate therefore
returns the current L2 data. A fetch accepted before an invalidate can return the
old or the new data, and a fetch accepted at or after the edge that samples it
returns the new data.

A response does not carry data of another line, and its wave is that of its fetch.

Where requests meet
===================

Where a row says that an order is free, any order is correct and the testbench
must accept each of them. Resets meeting traffic are described under Resets.

At the CU ports and arbiters
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several ports present fetches for one bank (a bank conflict)
     - One grant per cycle, in the order of Arbitration and weights. A fetch that
       loses stays at the head of its port and is presented again in the next
       cycle. The port's later fetches wait behind it, also those for idle banks,
       and its ready falls once it holds three.
   * - A hit and a slot or re-entry for one CU
     - Never in one cycle at the CU port, because the slot withholds its CUs from
       all arbiters one cycle ahead. Both are answered, in either order.
   * - A hit and a slot or re-entry in one bank
     - The slot or re-entry takes the bank's place in that cycle and the bank
       grants nothing then. The hit is granted in a later cycle.
   * - Slots of two banks for one CU
     - At most one slot or re-entry per cycle over all banks. Both are answered,
       in either order.
   * - Credits at zero
     - The port presents nothing and keeps up to three fetches, with ready low
       while it holds three. Fetches granted before are still answered, and slots
       answer its misses without credits.

In a bank
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several CUs fetch one line that hits
     - The line sits in one bank, which grants one of them per cycle. Each gets the
       block, one response per cycle in the order of the grants.
   * - A hit under a pending miss of another line
     - Hits go on while entries of their bank are open, except in the cycles that
       slots take and under the grant guard while misses are queued. A CU's hit can
       be answered before an earlier miss of the same CU, and the order of the two
       responses is free.
   * - A fetch meets an install of another line in its set
     - The first install slot invalidates the victim way and the second writes the
       new tag, so no lookup reads a half-written line. A fetch of the victim's line
       hits if its tags are read before the first slot's tag write, and otherwise
       misses and its line is fetched again. Both outcomes are correct.
   * - Two lines fill one set
     - They install one after the other, and each picks its victim by the rule
       under Replacement from the tags that the other wrote.
   * - A line fetched again while its set holds it
     - An entry whose line already sits in its set at the first install slot
       installs nothing and only answers its waiters. This happens when the line was
       fetched in a disabled bank that is enabled again before the fill. A line
       never sits in both ways of a set.

On one line
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two CUs miss on one line, also in consecutive cycles
     - One ``l2_req``. Both fetches are answered from the fill, and responses of
       the two CUs for one half can come in one cycle.
   * - Two waves of one CU miss on one line
     - One ``l2_req``. Each wave gets its response in a different cycle, in either
       order.
   * - A fetch of a line whose entry is open and not installed
     - It joins the entry and sends no ``l2_req``, also in a disabled bank. It is
       answered by the slot of its half, or by a later slot if it joined after that
       slot was announced.
   * - A fetch of a line whose entry is installed and still answers waiters
     - It hits. After an eviction of the line, or in a disabled bank, it misses,
       opens a new entry and sends a new ``l2_req``.
   * - A fetch of a line whose entry is being released
     - An entry is not released while a lookup holds a match on it, so such a
       fetch joins and is answered. A fetch whose lookup comes after the release
       hits if its line is in the tags, and otherwise opens a new entry and sends a
       new ``l2_req``, as in a disabled bank.
   * - A full miss table or a full waiter pool
     - A miss that finds no free entry or no free waiter slot waits in its bank's
       miss queue and is looked up again later. That lookup can hit, join, open an
       entry or queue again at the tail, and the order of queued misses is free.
       The fetch is answered like any other and adds no ``l2_req`` for a line
       that has an open entry. No waiting bound is given for a queued miss, in an
       enabled bank as in a disabled one. Its re-entry waits for a free entry and
       waiter slot, which depend on fills, and a lookup ahead of it can take the
       last one each time.
   * - A hot line in a disabled bank
     - An entry that keeps being joined stays open. No waiting bound holds for a
       fetch queued in a disabled bank.

On the L2 link
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several entries with requests pending
     - At most one ``l2_req`` per cycle. The order is free.
   * - ``l2_req_ready`` held low
     - The request on the link waits. Further misses open entries until their
       bank has none free and then queue. Hits go on, slowed by the grant guard
       once misses are queued, and a bank with a full miss queue stops granting.
   * - Beats of several lines and packets
     - They leave the buffer in the order in which they were sampled. A packet acts
       after all beats sampled before it have left, and before any beat sampled
       after it.
   * - A fill beat meets a fetch of its line
     - The fetch joins the entry, since the entry installs only at its slots after
       both beats have left the buffer.
   * - A beat credit meets the start-up credits
     - See Start-up credits.

Configuration against traffic
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - An invalidate against fetches
     - Grants stop at the edge that samples it, and the ports stay open. Data
       follows the rule under Data returned.
   * - An invalidate against fills
     - Beats sampled before the invalidate leave before it, and their entries can
       install before the tag clear, which then removes the line. Beats sampled
       after it wait behind it.
   * - An invalidate against open entries
     - Every entry open at the tag clear is marked. It answers the waiters it holds
       with its fill and does not install it. A miss after the invalidate opens
       a new entry and sends a new ``l2_req``, even while the old entry is open.
   * - Two invalidates, or an invalidate during a tag clear
     - Each waits for the head of the buffer and makes a tag clear. Grants
       stay held until the last one leaves.
   * - A bank disable against fetches and open entries
     - Lookups in a disabled bank miss. Fetches in flight when the mask changes
       can hit or miss, and all get correct data. An entry opened in a disabled
       bank answers its waiters and is not installed, and an entry opened before is
       installed only if the bank is enabled at its first install slot. Lines
       already in the bank hit again once it is enabled.
   * - Weights against arbitration
     - New weights act from the cycle after the packet leaves, and a run under way
       is judged against the new weight. Weights change neither data nor order
       rules.
   * - A parity inject against installs in flight
     - The first install whose tag is written after the arming edge takes it, and
       an install written earlier does not.
   * - An MBIST packet against traffic
     - See MBIST.
   * - Any packet behind a held head
     - It waits in order and acts when it reaches the head.

Parity errors
=============

Each tag way stores {parity, valid, tag[29:0]} with even parity over its 32 bits,
and the IFU's tag writes keep it even. A way that reads back with odd parity does
not hit.

- For each lookup by a fetch or a re-entry that reads such a way, also in a disabled
  bank, ``err_tag_parity`` is high for one cycle, between edges 3 and 4 counted
  from a fetch accepted at edge 0 and granted at edge 1. Errors in several banks in
  one cycle give one cycle high. Install and leftover slots do not raise it.
- The lookup also clears the bad way, so each bad way is reported once. A fetch of
  the line it held misses and fetches the line again, and the install can take the
  cleared way.
- A bad way that no lookup has read yet is preferred as victim after an invalid way,
  and an install in its set replaces it unless the other way is invalid.
- Opcode 5 arms each masked bank. The bank's next install writes its tag with odd
  parity and disarms it. An entry that is not installed (marked, in a disabled bank,
  or with its line already in the set) leaves the bank armed. The next lookup in that
  set raises ``err_tag_parity`` and clears the way, and the next lookup of the line
  misses and sends a second ``l2_req`` for it.

MBIST
=====

Opcode 4 with start = 1 leaves the return buffer as soon as it reaches the head.
Call the edge at which it leaves L. With an empty buffer, L is the edge after the
one that samples the packet.

- Grants can be made up to edge L, and all ``cuN_req_ready`` are low from edge
  L + 1, so the last fetch can be transferred at L + 1. Fetches granted before are
  answered, misses and queued misses included, and fill beats are still taken.
  Fetches accepted but not granted wait in their ports.
- When no entry is open, the miss queues are empty and the pipelines are empty, the
  drain has ended. The BIST select is set, ``bist_done`` and ``bist_fail`` are
  cleared, and March C- runs on all 12 macros at once for 2,560 cycles.
- ``bist_done`` rises at the earliest 2,567 edges after the edge that samples the
  packet, and at most 2,700 edges after the later of that edge and the edge that
  samples the last fill beat before the march. It stays high. ``bist_fail[i]`` is
  set for each macro i that read a wrong bit.
- The BIST select stays set after ``bist_done`` rises, and the ports stay closed,
  until a start = 0 packet.
- Macro i is 3 x bank + 0 for the west data macro (bits 127:0), + 1 for the east
  data macro (bits 255:128) and + 2 for the tag macro.

Packets are taken while MBIST is pending or selected, and opcodes 2, 3 and 5 act as
at any other time.

- An invalidate while MBIST is pending leaves the buffer at once and marks all open
  entries, and the tag clear that ends MBIST takes the place of its tag clear.
- A start = 0 while MBIST is pending leaves the buffer at once and cancels the
  march, as described below.
- A start = 1 while MBIST is pending does nothing, except that it withdraws an
  earlier start = 0 of the same drain.
- A stop or start that reaches the head of the buffer at or before the edge at which
  the drain ends acts as while MBIST is pending.
- An invalidate while the select is set leaves the buffer at once and does nothing,
  since no entry is open and the end of MBIST clears the tags.
- A start = 1 while the select is set restarts the march, which clears ``bist_done``
  and ``bist_fail``. Counted from the edge at which the packet reaches the head,
  ``bist_done`` is low from edge 2 and rises again at edge 2,566.

Opcode 4 with start = 0 while the select is set ends MBIST. A stop while the march
runs cuts it short, and ``bist_done`` then stays low unless the march has reached its
last read. The packet holds the head of the buffer while the select is cleared and
all tags are cleared. It leaves, and returns its credit, 66 edges after the edge at
which it reached the head, and ``cuN_req_ready`` rises at the next edge on every
port that holds at most two fetches. The waiting fetches are then granted and miss.
The macros' data after MBIST is not defined.

After a cancel, the drain runs to its end, the tags are cleared instead of tested,
and the ports reopen 66 edges after the drain has ended, without ``bist_done``
changing. At two entries per bank, the ports reopen at most 296 edges after the later
of edge L and the edge that samples the last fill beat before the drain ends (the
plan derives this bound in section Scan and MBIST). The return buffer is held during
that tag clear. Beats and packets held by it leave from the edge at which the ports
reopen, one per edge. A start = 0 while MBIST is neither pending nor selected does
nothing.

Resets
======

The two resets are independent. Each asserts asynchronously and is released through
a two-flop synchronizer on the clock of its domain.

``rst_n`` alone, with ``trst_n`` high:

- From the moment ``rst_n`` falls, not only from the next edge, ``cuN_req_ready``,
  ``cuN_rsp_valid``, ``l2_req_valid`` and ``l2_rsp_credit`` are low, and they stay
  low until the logic behind them runs. No transfer happens on any port, and
  ``cuN_rsp_credit``, ``l2_rsp_valid`` and ``l2_req_ready`` are ignored.
- In mid-traffic, all fetches in flight, open entries, queued misses, line requests
  and beats in the return buffer are dropped without a response or a credit. The
  CUs and the L2 partner take ``rst_n`` too and drop theirs, and a CU returns no
  credit for a response from before the reset.
- A reset during MBIST or during a tag clear ends it. The configuration state
  returns to its reset values. ``err_tag_parity`` and ``bist_done`` are low from the
  first edge after ``rst_n`` falls, and ``bist_fail`` from the fourth, which for a
  short reset is edge 3 after the release at the latest.
- The ``tclk`` logic is not touched and ``scan_phase`` keeps counting.

After ``rst_n`` rises, with the first edge that samples it high counted as edge 0,
the following holds.

- The logic ignores its inputs at edges 0 and 1 and runs from edge 2. Each port
  again holds 8 response credits.
- The start-up credits follow the rule under Start-up credits.
- All tags are cleared at edges 2 to 65, and ``cuN_req_ready`` then rises on all
  ports at edge 66.
- A fetch transferred at edge 67, the first edge at which ready is high, is
  accepted and answered. It misses, since all tags are clear, and is answered from
  a fill.
- A beat or packet sampled during the tag clear waits in the return buffer and
  leaves at edge 66 or later, one per edge, each with its credit.

``trst_n`` alone, with ``rst_n`` high:

- ``scan_phase`` is 0 from the moment ``trst_n`` falls, and no phase pulse starts
  until its release has passed the synchronizer. In func, capture and bist nothing
  else changes, the ``clk`` ports keep their traffic in mid-traffic, and a fetch in
  the first cycle after the release is handled like any other. In shift the chains
  stop and hold their contents.
- After release the counter counts from 0. The first phase pulse is phase 0, at the
  second ``tclk`` edge after the edge that first samples ``trst_n`` high. The test
  controller starts a new pattern load after ``trst_n``.

After shift or capture, the ``clk`` logic holds test data, and ``rst_n`` must be
applied before functional traffic.

Test ports
==========

=========== ============= =========== =========================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== =========================================
func        0             0           ``clk`` 1,067 MHz, ``tclk`` any
shift       1             1           ``tclk`` 400 MHz, ``clk`` low
capture     1             0           ``clk`` at 100 MHz
bist        0             0           ``clk`` 1,067 MHz, BIST select set
=========== ============= =========== =========================================

The test controller holds ``clk`` and ``tclk`` low across any change of
``test_mode`` or ``scan_en``, and holds ``rst_n`` high in shift and capture.

- Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and starts on phase i mod 4.
  A chain that steps to an earlier phase ends on that phase, which the chain order
  gives. In the RTL ``scan_out`` is tied low and ``scan_in`` is not read. The
  chains exist in the scan-inserted netlist, which comes with its chain order.
  Outside shift, ``scan_out`` carries no meaning.
- ``scan_phase`` changes after each ``tclk`` rising edge while ``trst_n`` is
  released. Phase k rises at the ``tclk`` rising edge that ends a cycle in which
  ``scan_phase`` reads k, stays high for 1.25 ns and repeats every 10 ns.
- In shift, ``scan_in[i]`` is sampled at the rising edge of its first flop's phase
  and can change up to 4 ns after the previous rising edge of that phase.
  ``scan_out[i]`` changes after each rising edge of its last flop's phase and is
  valid from 6 ns after it until the next.
- In capture the scan ports have the same 4 ns against ``clk`` at 100 MHz.

What the IFU assumes
====================

The IFU does not check its partners. The outcome of these is not defined:

- a CU that returns more credits than responses it has sampled
- a beat sent without a return credit
- a fill beat for an id whose request has not been transferred or has been
  answered, or a second beat for one half
- an L2 partner reset without ``rst_n``, which loses its credits for good
- ``rst_n`` low in shift or capture
- a change of ``test_mode`` or ``scan_en`` while ``clk`` or ``tclk`` is high

Testbench checks
================

The testbench checks these rules in the runs named. Its CU and L2 models and its
reference model also check in all runs that the ports are closed at each edge while
``rst_n`` is low, that each response has a credit and a fetch of its wave and
carries data that the rule under Data returned allows, that ``l2_req`` stays stable
until taken, names the bank of its line and reuses no open id, that no second
``l2_req`` breaks the rule under Line requests, that the return credits are
conserved, with the first four credits after ``l2_req_ready`` was sampled high in
consecutive cycles, and that ``err_tag_parity``, ``bist_done`` and
``bist_fail`` stay low unless a test expects them.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rules
     - Run and task
   * - Uncontended hit latency of 7 cycles, four hits per cycle, the hit-and-fill
       workload
     - ``+test=workload`` (``run_workload``)
   * - One grant per bank per cycle, shares under weights, the 23-cycle waiting
       bound, the 8-cycle credit loop, the order of weighted and aged grants
     - ``+test=conflict`` (``conflict_phase``, ``credit_timing_case``,
       ``age_order_case``, ``aged_group_case``)
   * - One ``l2_req`` for a line that all CUs miss together, a full miss table and
       waiter pool with hits going on, the miss queue, the grant guard at 4 - q
       grants in four cycles, immediate id reuse, a hot line beside new misses
     - ``+test=misses`` (``run_misses``, ``guard_rate_case``,
       ``quick_reuse_case``)
   * - Interleaved beats for waiters of one CU in four banks, hits on a set during
       its fills, LRU replacement in every set, late credit returns
     - ``+test=fills`` (``run_fills``, ``lru_case``)
   * - Bank disable and enable, a disabled-bank entry near its release, parity
       inject and victim choice, leftover slots, a line fetched again in a disabled
       bank, marked fills, an invalidate holding the buffer head with its credit,
       no join of a marked entry, invalidates under traffic, hits in 7 cycles while
       beats and packets land in every buffer place after an invalidate
     - ``+test=config`` (``run_config``, ``parity_case``,
       ``parity_victim_case``, ``leftover_case``, ``refetch_case``,
       ``marked_fill_case``, ``held_buffer_case``, ``invalidate_place_case``)
   * - ``rst_n`` in mid-traffic in both release orders (partner 3 cycles ahead and
       20 cycles behind), lines changed during reset, a fetch at the first edge of
       ready, ``trst_n`` in mid-traffic at four hits per cycle
     - ``+test=reset`` (``run_reset``, ``reset_ifu``)
   * - ``trst_n`` and ``scan_phase`` in shift, ``rst_n`` after shift, traffic in
       capture, a stop with MBIST idle, MBIST under traffic, a restart that clears
       ``bist_done``, the ports closed through the tag clear after a stop,
       ``rst_n`` clearing ``bist_done``
     - ``+test=test_modes`` (``run_test_modes``, ``mbist_idle_stop``)
   * - A stop behind a start cancelling the march, an invalidate while MBIST is
       pending, a withdrawn stop, ``bist_done`` 2,560 to 2,700 edges after the
       last fill, the ports reopening within 72 cycles of a stop, a stop sampled
       one edge after its start on an idle block, stops 259, 772 and 1,283 edges
       after a start leaving ``bist_fail`` and ``bist_done`` clear, a start that
       reaches the head as the drain ends withdrawing the stop ahead of it
     - ``+test=mbist`` (``run_mbist``, ``mbist_withdrawn_stop``,
       ``mbist_adjacent_stop``, ``mbist_cut_short``, ``mbist_late_withdraw``)
   * - A random mix of the above with packets and resets
     - ``+test=random`` with seeds 1 and 2
   * - The start-up credits with ``l2_req_ready`` first sampled high at edges 61 to
       64, 70 to 72 and 90, a beat sent on the first start-up credit; with the IFU
       released first and ``l2_req_ready`` first sampled high at edges 63, 70 and
       90, the partner's first beat held 0 to 8 cycles past its first chance, a
       line's two beats back to back, and two lines' beats back to back at edge 90
     - ``+test=late_ready`` (``run_late_ready``), run by ``make late-ready-credit``
       and by CI, not by sign-off's bench check. It failed on the RTL of 929751c
       at edges 63, 64, 71, 72 and 90, where a beat's credit fell in a start-up
       cycle and was lost, and passes since 3cded8f.

The testbench does not check these rules:

- the exact edges of the start-up credits, of ready after reset (it checks only that
  ready is not sampled high before edge 64), of an invalidate's tag clear and of the
  grant after it, and of ``err_tag_parity``
- that the ports close at the moment ``rst_n`` falls, since it samples them at the
  next edge
- two fetches of one wave in flight
- the 7-cycle wait with all weights 0, beyond the 23-cycle bound
- an invalidate or opcodes 2, 3 and 5 while the select is set, and ``rst_n`` during
  MBIST
- the bound of 296 edges on the reopening after a cancelled march
- two invalidates in the buffer at once, and an invalidate or MBIST packet during the
  tag clear after reset
- a set ``bist_fail`` bit, since the macro models do not fail
- the scan ports, which exist only in the scan-inserted netlist, where the scan
  shift simulation (``make scan-shift``) loads, captures and unloads every chain
