Fourth routed database
======================

The fourth database is the first on the registered fill and BIST selects (RTL of
bb433d0, record "Fill and BIST selects registered"), with the flow of 0b2b1e0: the
grid of 2a9c3d6, the held tree, the phase gate buffers and the trunks' wide rule.
It was built whole by ``make signoff`` from a clean clone, with the thread counts
of the Makefile (eight before the chains, six after, ten in detailed routing).

Stage times
-----------

=================== ======== ===============================================
Stage               Time     Note
=================== ======== ===============================================
synthesis           4 min
floorplan to scan   200 s    2_5_pdn 151 s
global placement    601 s
chains, placement   295 s
clock tree          2,173 s
global route        1,440 s  second attempt, after the fix below
=================== ======== ===============================================

What stopped
------------

The global route stage stopped twice at the clock balance, each time at the first
delay buffer::

    leaf drivers: 27 with slow clock pins, 26 taken one size up
    clock balance: 14890 flops from 342.1 to 543.7 ps, median 452.4, window 25 ps
    [ERROR EST-0104] inconsistent parasitics state

The estimator keeps a list of nets whose parasitics an edit outside the resizer has
made invalid, and ``insert_buffer`` refuses to start while that list is not empty.
Two edits put nets on it here: the detailed placement at the start of the balance,
which moved cells on this netlist (1% of wire length), and the leaf drivers' new
masters. On earlier netlists an input buffer or a phase gate buffer went in first,
and its insert emptied the list. Neither of the first two fixes, a second
``estimate_parasitics -global_routing`` (ec75186) and swapping the masters in the
database instead of ``replace_cell`` (21f2243), empties it: an estimate from the
global routes leaves the list as it is. An estimate from placement empties it, so
the clock edits now make one before the balance and then estimate the global routes
again (0b2b1e0). Two copies of the stage were run to the start of ``repair_design``
on this tree, one with that estimate and one with the swaps moved behind the delay
buffers, and both passed. The first was kept, since it balances on the new drivers.

Clock tree and global route
---------------------------

The tree stage gave the same figures as on the earlier clone of this netlist, so the
stage repeats exactly at six threads:

================================ ============ ============ ===============
Figure (SS setup, FF hold)       Tree stage   Global route Global route,
                                                           repaired
================================ ============ ============ ===============
setup WNS                        -45.0 ps     -144.8 ps    -62.0 ps
setup TNS                        -12,301 ps   -105,716 ps  -26,641 ps
hold WNS                         +7.1 ps      -82.2 ps     -12.6 ps
skew within ``clk`` (estimate)   72.1 ps      126.4 ps     94.8 ps
flop arrivals                    440-512 ps   417-544 ps   424-518 ps
hold cells                       6,922        --           --
overflow                         --           0            0
================================ ============ ============ ===============

The balance on the global routes bypassed 35 delay buffers, moved 44 clock gates
and delayed 42 units. Sub-tree 1 is left at 92.6 ps of skew and the others at 56.5
to 60.5 ps.

After repair the worst paths all start at a port's ``queue_count_q`` and end at
the clock gates of the replay queues, the stage A loop that the requirements name
as a known risk::

    Startpoint: g_port[5].u_port.queue_count_q[0]$_SDFF_PN0_
    Endpoint: g_port[5].u_port.u_queue_head.g_phase[0].u_gate.u_icg     -62.0   slack (VIOLATED)
    Endpoint: g_port[1].u_port.u_queue_head.g_phase[2].u_gate.u_icg_clone1  -61.6
    Endpoint: g_port[4].u_port.u_queue_tail.g_phase[0].u_gate.u_icg     -61.2

At the tree stage the worst paths were the L2 link's beat register into the miss
tables' line buffers (-45.0 ps) and ``slot_cus`` into a bank's request register in
T (-40.3 ps).

.. image:: img/grt_congestion_fourth.png

The picture is the global route stage's congestion map of this database
(``reports/grt_congestion.png``), with no overflow on any layer.

Detailed route
--------------

The detailed route kept the trunks' wide rule (twice the width and spacing on M4 to
M7) on the 149 nets that carry it, so that the routed trunks match the global
routes on which the tree was balanced. It was stopped after its sixth pass,
at 1,182 markers, to free the cores for the other runs of the round, so this
database has no GDS and no sign-off run. The markers after each pass, on ten
threads:

========= ========== ========= ======================================
Pass      Markers    Time      Rect Only on M4 and M5
========= ========== ========= ======================================
first     55,320     41 min    3,962
1         12,274     45 min    2,520
2         10,423     36 min    2,384
3         2,449      22 min    1,686
4         1,656      10 min    1,396
5         1,305      8 min     1,230
6         1,182      8 min     1,155
========= ========== ========= ======================================

The third database, routed with the rule taken off, ended clean in six passes
(32,467, 6,060, 4,831, 201, 5, 0). Here everything but one kind falls as fast.
Of the 1,305 markers in the report after pass 5 (``route_drc.rpt-5.rpt``), 1,212
are Rect Only on clock nets on M4, M5 and M6, on 113 nets, all of them tree nets
that carry the rule (27 more are on signal nets beside them)::

    violation type: Rect Only   on Layer M5   (657 on clock nets)
    violation type: Rect Only   on Layer M4   (546 on clock nets)

The kit's layers from M2 to M7 allow only the widths of their width tables
(``LEF58_WIDTHTABLE``): 0.024, 0.12 and 0.216 um and up on M4 and M5, 0.032, 0.16
and up on M6 and M7, and they take rectangles only (``LEF58_RECTONLY``). The rule's
0.048 um on M4 and M5 and 0.064 um on M6 and M7 are not in the tables, and where a
wide wire meets a via or a normal-width wire the shape is not a rectangle. We did
not check which of the two the router counts under Rect Only. Either way the rule
cannot route clean on these layers, which explains the 48,894 markers of the first
attempt on the third database as well.

The next route gives the trunks a rule that the kit allows: the default width with
twice the spacing, which keeps the neighbours off the trunks, or a width from the
tables (0.12 um on M5, 0.16 um on M6 and M7) with the trunks kept off M4. A second
copy of this route with the rule taken off (as on the third database) was started
beside it on five threads and stopped in its first pass, to leave the cores to this
one.

Netlist checks before the tree
------------------------------

The netlist simulations ran on the stitched netlist of the chain stage
(``3_2_chains.v``), with the six lockup nets renamed apart from their latches as
the finish stage renames them (Icarus rejects the clash otherwise), and the chain
check on the chain stage's database::

    SCAN PASS: 32 of 32 chains                      (4,116 tclk cycles)
    MBIST PASS: bist_done after 2567 cycles, bist_fail all zero on 12 macros
    RESET PASS: no control output unknown after either reset
    PASS chains: 32 chains of 465 to 466 flops, 14888 of 14888 flops

What was not run
----------------

No sign-off group, own check on the final database, hand-off view or ECO stage
has run on this database, since it was never written. The groups and checks were
scripted to start on its final database.
