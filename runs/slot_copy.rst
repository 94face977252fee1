Slot copy in the miss tables
============================

Sign-off's slack group on the reroute stage's output (RTL 929751c) failed setup at
SS in func and bist in one class only::

    func and bist setup -11.5 ps at SS (5 endpoints, TNS -22.6 ps)
    u_l2_link.slot_cus -> g_bank[*].u_miss.waiter_valid_q / waiter_old_q
    capture register clocked 29.6 ps before its launch register (432.5 and 402.9 ps)

The path starts at the L2 link's slot register at the west of the centre and ends in
the waiter pool of each bank, up to bank 3 at the east edge, after the slot decode,
the per-CU selection of the lowest or older waiter and the waiter update. It has
been the worst real path since the first placement (-113 ps on ideal wires). The
same RTL also lost a return credit in ``make late-ready-credit``::

    late ready: a return credit was lost when l2_req_ready was first sampled high at edges 63 64 71 72 90
    BENCH FAIL: 5 errors

Change (3cded8f)
----------------

Each miss table now loads its own copy of the slot at the edge that loads the slot
register: a claim flag, a re-entry flag, a second-slot flag, the entry and the half
from the scheduler's next slot, and the CU set from its own view register at that
entry and half. For a claiming slot the scheduler's CU set is that view entry, so
only the valid, bank, kind, entry and half (8 bits) cross the block, a cycle earlier.
The claims, the in-flight test and the second slot's bookkeeping read the copy.
Three assertions compare the copy with the announcement every cycle.

The start-up pulse of the return credits is gated by the leaving beat, so a beat
that leaves in a start-up cycle takes that cycle's credit and the start-up count
waits a cycle.

We considered loading the copy's CU set from the scheduler's ``next_cus``, but its
D side had 159.5 ps at placement before the wire across the block, and the wire on
the old path took about 137 ps. We also considered computing each waiter's match a
cycle early, but that path would include the waiter written at the same edge from
the tag macro, already one of the tighter paths.

Checks on the change
--------------------

Run in a work copy of f6b2bdc with the change applied, four threads each:

=========================== ======================== ========================
Check                       929751c                  3cded8f
=========================== ======================== ========================
``make bench``              14 of 14, 4.0 hits per   14 of 14, 4.0 hits per
                            cycle, latency 7         cycle, latency 7
``make mutants``            27 of 30, 19 of 20       27 of 30, 19 of 20
``make coverage``           763 lines, 296 branches  784 of 784 lines, 300 of
                            (100%)                   300 branches
``make model``              8 of 8                   8 of 8 (the models do not
                                                     read the RTL)
``make late-ready-credit``  fails at 5 edges         passes (5 or 6 credits
                                                     back of 5 or 6 owed at
                                                     every edge)
Logic cells, flops          55,525, 14,934           55,166, 14,994
=========================== ======================== ========================

The summary lines of the ten bench runs (cycles, fetches accepted and answered per
CU and per bank, line requests, fills, beats, parity pulses) are the same on both
RTLs. The copies' assertions held in every run. No formal equivalence of the two
tops was run.

The mutant draw changed with the netlist. Its survivors are the two of the record
"Bench and mutants" (the clock root's phase gate 2, and the miss table's in-flight
term, here bit 2 of the delivery's entry, which is always 0 at two entries), the
``done_count_q[3]`` and ``queue_count_q == 2'd1`` survivors of "Grant loop from
registered requests", with two further mutants proved equivalent. No new test was
written for them.

Placement
---------

Both RTLs were placed in the work copy with every stage at four threads, so these
placements are not the flow's own. Setup slack at SS with ideal clocks and placement
parasitics, from ``report_checks`` on each ``3_3_place.odb``:

==== ============================== ==============================
Bank Slot register into the waiter  Copy into the waiter flags
     flags, 929751c (valid / old)   (3cded8f), valid / old
==== ============================== ==============================
0    50.0 / 36.3 ps                 82.7 / 95.7 ps
1    99.0 / 85.1 ps                 126.3 / 105.9 ps
2    75.5 / 63.4 ps                 106.5 / 117.6 ps
3    60.4 / 48.8 ps                 149.1 / 178.2 ps
==== ============================== ==============================

The copies' own D side had 110.5 ps at worst (bank 0's free entry through the
re-entry pick into bank 3's claim flag). The waiter flags are now limited by their
own tag macro (48.8 ps at worst, bank 2), which gains the macro clock's lead once
the tree is built. Three link-local and port endpoints whose logic did not change
moved in the placement and ended near zero before repair (``grant_hold`` 1.7 ps,
``reentry_hold`` 7.5 ps, port 6 ``credit_q`` 7.1 ps); both placements end with no
violation after repair.

Not run here: the routed slack of the change, its hold, and the skew between the
copies' sub-trees. These come from the rebuild of every stage on 3cded8f.

Eighth routed database
----------------------

Every stage ran again on 3cded8f from a clean checkout, with the flow of fa2a71f
(the ECO and reroute stages of 989a323 and 983231c). Stage times: grid 64 s, global
placement 258 s, detailed placement 100 s, tree 735 s, global route 815 s.

================================ ===================== =====================
Figure                           Seventh (929751c)     Eighth (3cded8f)
================================ ===================== =====================
tree stage setup WNS / TNS, SS   0.0 / 0.0 ps          -1.2 / -1.3 ps
tree stage hold WNS at FF        -7.6 ps               +3.1 ps
tree stage hold cells            5,763                 5,294
skew within ``clk``, tree stage  111.1 ps              74.0 ps
global route stage setup WNS     -24.3 ps              -14.9 ps
global route stage setup TNS     -100.2 ps             -119.3 ps
global route stage hold at FF    -31.8 ps              -9.1 ps
skew, global route stage         133.5 ps              67.3 ps
overflow                         0                     0
================================ ===================== =====================

The skews are the stages' own figures on estimated parasitics. The first global
route gave sub-tree means of 454.3, 443.4, 446.3 and 438.5 ps, so the stage
inserted no root buffer. After its repair the five worst paths that the stage
reports at SS run from the tag macros into the miss tables' clock gates (-14.9 ps,
bank 1's line places); the stage's report lists no more.

The route stage ended with no marker after its passes (46,147, 8,249, 6,697, 378,
41 and then 4, 4 and 0 markers) in 3,066 s. The ECO stage ran in 5,944 s, 5,354 s
of it in the detailed route, which stopped twice on DRT-1231 (a miss table line
flop's D pin and a port input flop's SI pin) and ended clean on its third attempt.

==================================== =================== ===================
ECO stage, SS unless named           before (extraction) after (extraction)
==================================== =================== ===================
setup WNS / TNS                      -65.0 / -2,838.5 ps -75.8 / -520.3 ps
hold WNS at SS / FF                  -3.3 / -19.8 ps     +6.2 / +4.4 ps
slew violations (flow's count)       450                 74
cells added, resized                 --                  1,116, 168
nets rerouted                        --                  989
==================================== =================== ===================

On its global routes after the second repair the ECO stage read setup 0.0 ps and
hold -9.1 ps. The worst paths after its detailed route run from bank 0's
``rsp_mask[3]`` into port 3's return register (-75.8 ps), the class of nets routed
far round that the reroute stage takes up.

The reroute stage ran in 1,944 s. It released 115 nets routed far round and took
them with fresh guides, added 11 cells, and routed 153 nets clean in one attempt.
On its global routes after repair it read setup 0.0 ps and hold -1.7 ps at FF.

==================================== =================== ===================
Reroute stage, SS unless named       before (extraction) after (extraction)
==================================== =================== ===================
setup WNS / TNS                      -75.8 / -520.3 ps   -70.6 / -398.1 ps
hold WNS at SS / FF                  +6.2 / +4.4 ps      +5.9 / +5.0 ps
slew violations (flow's count)       74                  59
==================================== =================== ===================

The five failing endpoints of its report all run from bank 0's ``rsp_mask[3]`` into
port 3's return register. On the worst (``q[49]``) the launch clock arrives at
434.7 ps and the capture clock at 356.3 ps, so the capture register, which drives
port 3's response outputs, is clocked 78.4 ps ahead of its launch register. Its data
path spends 874 ps from the clock pin to D through four placement buffers from
the bank to the middle of the block and an OA22 at 163.4 ps behind a slew
buffer. The slot copy's paths are not among the reported failures.


Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` on the clean checkout of 3cded8f
and the project's own checks after it took 52 minutes together::

    OPEN  slack        94 of 96 items passed
            fail setup/func/SS: -0.0706 ns, g_bank[0].u_bank.rsp_mask[3]$_SDFF_PN0_/QN to
                 g_port[3].u_xbar.u_return.q[49]$_DFF_P_/D; 18 of 34108 endpoints miss, by 0.3981 ns in all
            fail setup/bist/SS: -0.0706 ns, same path; 17 of 33848 endpoints miss, by 0.3887 ns in all
    OPEN  electrical   13 of 25 items passed (slew: 58 pins over at SS, 52 at TT, 53 at FF)
    FAIL  clocks       41 of 42 items passed
            fail pending/*: nothing fails under the pending row sastamala_ifu:clocks: remove the row
    SIGNOFF FAIL sastamala_ifu (not signed off): 25 passed; failed: clocks; open: slack, electrical
    PASS skew clk: 69.7 ps over 14990 flops (arrivals 375.0 to 444.7, mean 411.6), limit under 80 ps
    PASS drop VDD: 0.51% (3.23 mV) at the worst phase's power, 0.64% at 1.25 times
    SCAN PASS: 32 of 32 chains
    MBIST PASS: bist_done after 2567 cycles, bist_fail all zero on 12 macros
    RESET PASS: no control output unknown after either reset

Every clocks item passed, among them the port registers (at most 29.7 ps from the
mean at SS, limit 46.9 ps) and the clock pin slew (55.7 ps at TT, limit 60 ps), so
the pending row for clocks was removed, and so was the skew row, since
``make check-skew`` passes within ``clk`` and all four shift phases (66.3, 57.1,
64.5 and 56.3 ps) with the phase offsets at 2,457.8 to 2,521.6 ps. The verdict of
the recorded run is therefore FAIL on a stale row, not on a figure. The clocks
group alone, run again with the new open-item file into its own output folder,
gave ``PASS  clocks  41 of 41 items passed, 4023 s``.

``make classes STAGE=6_final MODE=func`` on sign-off's SS parasitics puts the 18
failing setup endpoints of func in six classes:

===== ======== =============================================================
Count Worst    Class
===== ======== =============================================================
8     -70.6 ps banks' ``rsp_mask`` into the port return registers
3     -20.0 ps ``u_l2_link.slot_valid`` into the port queue tail gates' enables
2     -7.1 ps  ``u_l2_link.slot_valid`` into the port queue head gates' enables
2     -6.5 ps  ``u_l2_link.slot_valid`` into the banks' T request registers
1     -9.5 ps  fill select into a data macro's write data
1     -8.3 ps  port 6's ``aged`` into a queue tail gate's enable
1     -4.7 ps  ``pending_q`` into the link's request address
===== ======== =============================================================

No path from or into the miss tables' slot copy fails. The slot class that failed
by 11.5 ps on 929751c is gone, and the worst class is now the response path from
the banks to the port return registers, whose capture clock comes through the
return register's clock gate clone 78.4 ps ahead of the launch. That clock lead,
not the data path alone, is what the next fix must address.

======================== ===================== =====================
Sign-off figure          Reroute stage on the  Eighth database,
                         balance fix (929751c) 3cded8f, whole run
======================== ===================== =====================
setup at SS, func        -11.5 ps (5)          -70.6 ps (18)
hold, worst mode         +3.7 ps               +4.2 ps
slew pins at SS          84                    58
clocks group             not finished          every item passes
skew within ``clk``      197.7 ps              69.7 ps
workload drop VDD / VSS  pass                  1.60% / 1.49%
DRC                      not finished          pass
LVS                      pass                  pass
======================== ===================== =====================

The hand-off views were built from the same final database. ``make check-views``
passes 15 items (LEF, DEF and GDS sizes and pins, netlist ports, 32 chains with
14,988 scan flops, and 7,004 Liberty arcs at each corner against flat timing), and
``make handoff-sims`` passes scan shift, MBIST and the four-state reset on the
hand-off netlist. ``signoff run --release`` was not run, since the run did not pass.

.. image:: img/route_eighth.png
