Fifth routed database
=====================

The fifth database is the first on the registered stage A grant loop (RTL of
929751c, record "Grant loop from registered requests"), with the flow of b256335.
That flow gives the clock trunks the default width with twice the spacing on M4 to
M7, in place of the wide rule that the fourth database's detailed route could not
finish (record "Fourth routed database"). It was built whole by ``make final`` from
a clean clone, with the thread counts of the Makefile.

Stage times
-----------

=================== ======== ===============================================
Stage               Time     Note
=================== ======== ===============================================
synthesis           4 min
floorplan to scan   177 s    2_5_pdn 139 s
global placement    613 s
chains, placement   267 s
clock tree          1,397 s
global route        1,598 s
=================== ======== ===============================================

Clock tree and global route
---------------------------

The registered grant loop takes the stage A class out of the tree stage. Setup
there is 43 ps better than on the fourth database's tree, and the worst paths left
are ``slot_cus`` into a bank's request register in T and an L2 input into the
link's start-up counter, both within 2 ps.

================================ ============ ============ =============== ===============
Figure (SS setup, FF hold)       Fourth, tree Fifth, tree  Fifth, global   Fifth, global
                                                           route           route, repaired
================================ ============ ============ =============== ===============
setup WNS                        -45.0 ps     -1.6 ps      -88.0 ps        -30.0 ps
setup TNS                        -12,301 ps   -1.8 ps      -10,770 ps      -387 ps
hold WNS                         +7.1 ps      -7.5 ps      -78.3 ps        -21.2 ps
skew within ``clk`` (estimate)   72.1 ps      83.9 ps      152.7 ps        112.6 ps
flop arrivals                    440-512 ps   400-484 ps   395-548 ps      416-528 ps
hold cells                       6,922        6,217        --              --
overflow                         --           --           0               0
================================ ============ ============ =============== ===============

153 trunk nets carry the spacing rule. The balance on the global routes bypassed
85 delay buffers, moved 87 clock gates and delayed 31 units, and repair then
inserted 335 hold buffers. The repaired global route fails on 475 endpoints, most
of them within 10 ps.

The worst repaired paths run from a tag macro into the ``ce_in`` pin of a data
macro of the same bank::

    Startpoint: g_bank[2].u_bank.u_tag.u_macro
    Endpoint: g_bank[2].u_bank.u_data_west.u_macro       -30.0   slack (VIOLATED)
     491.1  491.1   clock network delay (propagated)          (tag rclk)
     163.9 1318.6 v hold30764/Y (HB4xp67_ASAP7_75t_R)
     411.6 1348.6   clock network delay (propagated)          (data macro clk)

The plan hangs every macro clock pin 40 ps ahead of the flops around it, so that
the tag read gains that much. Here the tag's clock came 44 ps after the mean of
its flops (447 ps) and the data macro's 36 ps before it. The tree stage had hung
the tag on a net whose driver arrived at 392.9 ps, but it chose by the driver's
arrival alone: the pin's own load and a 45 um wire put the pin at 453.9 ps by the
end of the tree stage, and the global routes at 491.1 ps. Every macro pin came out
12 to 63 ps later than the net that it was hung on. The next worst paths are the
replay queue gates again (-19.1 ps from ``g_port[7].u_port.aged``, whose gate is
clocked 173 ps ahead of it) and the data macro's fill select.

The fix (cf46729) sets the lead on measured pin arrivals, in rounds, at the tree
stage and once more after the balance on the global routes. On this database's tree
it takes the 16 pins from leads of -28 to +22 ps to +4 to +68 ps. The sixth
database below carries it to the global route.

.. image:: img/grt_congestion_fifth.png

The picture is the global route stage's congestion map (``reports/grt_congestion.png``),
with no overflow on any layer.

Sixth database, to the global route
-----------------------------------

The sixth database takes the fifth's placement (the same RTL and the same flow up
to placement, copied with their checksums) and reruns the tree and global route
stages with the flow of cf46729, to judge the macro leads before any detailed
route. Its detailed route was started by the same make run and stopped in its
first pass, to leave the cores to the fifth's route.

The tree stage hangs the macros as before and then moves the pins in five rounds
of measured arrivals (16, 9, 9, 8 and 11 moves, and 11 pins back on their best net).
The global route stage does the same after its balance, where the pins settle in
five rounds (8, 7, 4, 2, 1):

================================ =============== ===============
Figure                           Fifth database  Sixth database
================================ =============== ===============
macro leads, tree stage          -28 to +22 ps   +19 to +59 ps
macro leads, global route        not measured    +29 to +44 ps
tree stage setup WNS / TNS       -1.6 / -1.8 ps  0.0 / 0.0 ps
tree stage hold WNS (FF)         -7.5 ps         -7.6 ps
tree stage skew (estimate)       83.9 ps         111.1 ps
tree stage hold cells            6,217 (5.10%)   5,763 (4.75%)
repaired setup WNS               -30.0 ps        -24.3 ps
repaired setup TNS               -387 ps         -100 ps
repaired hold WNS (FF)           -21.2 ps        -31.8 ps
repaired skew (estimate)         112.6 ps        133.5 ps
hold buffers at the global route 335             487
overflow                         0               0
================================ =============== ===============

The tag-to-data-macro class is gone from the worst repaired paths. What leads now
is a port's ``aged`` register into a bank's request register in T (-24.3 ps), a
tag macro into its miss table's waiter register (-15.8 ps) and ``slot_cus`` into
the miss tables (-8.4 ps)::

    Startpoint: g_port[3].u_port.aged$_SDFF_PN0_
    Endpoint: g_bank[1].u_bank.u_t_request.q[81]$_DFF_P_        -24.3   slack (VIOLATED)

Skew on the estimates rose, most in sub-tree 3 (101.8 ps at the tree stage against
73.5 ps, 130.0 ps repaired against 99.6 ps). Each macro clock pin adds its load to a
leaf net that also clocks flops, and the rounds move pins onto nets without
counting what they do to those flops. That cost has not been measured, and the
moves leave the flops to the balance on the global routes. The sixth database has
not been routed, so these figures are not sign-off figures.
