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
detailed route      9,389 s  17 passes, about 18 GB on ten threads
final               104 s    fill, DEF, netlist, GDS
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
inserted 335 hold buffers. Setup repair found 475 failing endpoints and, with
``-repair_tns 0``, worked on the worst alone, which left a TNS of -387 ps.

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

Detailed route
--------------

With the trunks at the default width and twice the spacing, the detailed route
ended clean. The markers after each pass fell as on the third database, which had
no rule, only more slowly in the first passes (the machine was shared with the
sixth database's tree and global route during the first two)::

    44,588  8,660  7,328  409  59  7  7  1  1  1  1  1  1  1  3  3  0

The first pass took 44 minutes and the second and third 37 and 36, so the route
took 2 hours 36 minutes against 78 minutes on the third database. Most of the
markers after the second pass were end-of-line keep-outs on M2 (2,406 of 7,328),
none of them of a kind tied to the rule. Sign-off's routing check passes (no open,
no short, no rule violation, nothing above M7) and notes that it held the ruled
nets to the LEF's spacing, not to the rule's.

.. image:: img/route_fifth.png

Sign-off on the final database
------------------------------

The final database was judged by ``signoff run`` in three groups, each with its
own ``--out``: ``parasitics,slack,clocks,electrical`` on four cores,
``placement,macros,grid,routing,antenna,power,ir,goals`` and ``drc,lvs`` on two.
The project's own checks ran on the same database with sign-off's SS parasitics,
and the hand-off views were built from it.

============================ ============================ ==========================
Check                        Third database               Fifth database
============================ ============================ ==========================
setup, func SS               -102.1 ps, 671 endpoints     -77.2 ps, 395 endpoints,
                                                          TNS -8.42 ns
setup, bist SS               -61.3 ps                     -77.2 ps, 390 endpoints
setup, capture and shift     met                          met
hold, SS                     -68.2 ps (chain heads)       -27.9 ps, 6 endpoints
hold, FF                     -56.3 ps (chain heads)       -13.8 ps, 51 endpoints
slew pins over, SS / TT / FF 485 / 140 / --               542 / 172 / 209
IR drop, VDD / VSS           4.47% / 3.53% (second)       1.67% / 1.54% (pass)
routing, placement, grid     pass (first)                 pass
LVS                          pass (first)                 pass
DRC                          pass (first)                 pass (101 of 504 windows)
============================ ============================ ==========================

IR drop passes for the first time on a routed database: 11.7 mV (1.67%) on VDD at
a leaf clock buffer of bank 0 and 10.8 mV (1.54%) on VSS at a clock buffer of
sub-tree 2, against 2.4%, at 113.5 mW of workload power (76.6 mW of it the
estimated macro power). The grid is the one of 2a9c3d6, whose study predicted
1.71% and 1.63%.

The setup misses at SS, grouped by class (``runs/scripts/endpoint_classes.py``)::

    395 failing max endpoints in 42 classes
       120    -77.2 ps  g_bank[].u_bank.u_t_request.q  <-  g_port[].u_port.aged$_SDFF_PN0_
         4    -71.0 ps  g_port[].u_xbar.u_return.g_phase[].u_gate.u_icg_clone5/ENA  <-  g_bank[].u_bank.rsp_mask[]$_SDFF_PN0_
         3    -68.4 ps  g_bank[].u_bank.u_data_west.u_macro/wd_in[]  <-  g_bank[].u_bank.c_fill_select[]$_DFFE_PP_
        23    -52.2 ps  g_port[].u_port.u_queue_head.g_phase[].u_gate.u_icg/ENA  <-  g_port[].u_port.aged$_SDFF_PN0_
        53    -50.3 ps  g_bank[].u_bank.u_t_request.q  <-  g_port[].u_port.bank_request[]$_SDFF_PN0_
        14    -48.5 ps  g_bank[].u_miss.waiter_old_q[]$_SDFF_PN0_/D  <-  u_l2_link.slot_cus[]$_SDFF_PN0_
        36    -38.2 ps  g_bank[].u_bank.lru_q[]$_SDFFE_PN0P_/D  <-  u_rst_sync.u_second

The largest class is new with the registered grant loop: the ports' ``aged`` and
``bank_request`` copies now start the grant, and their paths into the four banks'
T request registers cross the block on routed wires. The response crossbar's gate
clones and the replay queue gates are the clock gate class of the requirements'
first known risk. The hold misses at FF are short scan shift paths between
neighbouring flops of a chain and ``l2_rsp_data`` into the link's beat registers,
none worse than -13.8 ps.

The netlist simulations pass on the final netlist and again on the hand-off
netlist, and the view check passes on the hand-off views::

    SCAN PASS: 32 of 32 chains                      (4,124 tclk cycles)
    MBIST PASS: bist_done after 2567 cycles, bist_fail all zero on 12 macros
    RESET PASS: no control output unknown after either reset
    PASS chains: 32 chains, 14931 flops and latches traced from scan_in to scan_out
    PASS arcs_slow: 7004 model arcs; without a flat path: none
    PASS arcs_fast: 7004 model arcs; without a flat path: none

The project's own checks on the final database, with sign-off's SS parasitics::

    FAIL skew clk: 113.3 ps over 14930 flops (arrivals 373.5 to 486.7, mean 411.2), limit under 80 ps
    PASS skew tclk_ph0: 70.8 ps over 3882 flops
    FAIL skew tclk_ph1: 100.8 ps over 3722 flops
    FAIL skew tclk_ph2: 98.3 ps over 3675 flops
    FAIL skew tclk_ph3: 101.4 ps over 3651 flops
    PASS offset tclk_ph0 to tclk_ph1: 2488.7 ps, target 2500 +/- 200 ps
    PASS slvt: 5.9% of cells (4525 of 77057), limit at most 35%
    PASS hold_buffers: 6.00% of cell area (7252 cells, 740.0 of 12333.0 um2), limit under 8%
    PASS floorplan_utilization: 48.2% in 2_6_scan.odb, target 48% +/- 1 point
    PASS drop VDD: 0.50% (3.18 mV) at the worst phase's power, 0.63% at 1.25 times
    PASS drop VSS: 0.43% (2.73 mV) at the worst phase's power, 0.54% at 1.25 times

Skew within ``clk`` is 113.3 ps against 112.6 ps on the global routes, so the
routed clock wires now follow the estimates on which the tree was balanced (the
third database read 61.7 ps on its estimates and 101.4 ps routed). What is left
is the balance itself: it moves each unit once against the median and keeps no
second look, and the estimate after it already spread 112.6 ps. The skew target
has now missed on three flow attempts, listed in ``signoff/pending``.

DRC passes in 67 minutes on 101 of the die's 504 windows, the sign-off's draw.
86,340 markers lie in the 16 rules that stock blocks break too, which are not
judged. Sign-off's clocks check, which took 95 minutes, passes 31 of its 41
items, the ``tclk`` tree among them, and misses two kinds: 145 of 3,681 port
registers lie more than 46.9 ps from the mean clock arrival at SS (the worst, a
port's new ``bank_request`` copy, 68.4 ps late), and 129 clock pins exceed 60 ps
of slew at TT (the worst 115.5 ps, at a bank's ``lru_q`` flop).

The ECO stage
-------------

The ECO stage (``make eco``) was started on the routed database beside the
sign-off groups. Its extraction gave the figures before any edit, close to
sign-off's (setup -77.2 ps at SS, hold -27.9 ps at SS and -13.8 ps at FF, 561 slew
pins)::

    before_wns_setup_slow_ps -77.2
    before_wns_hold_slow_ps -27.9
    before_wns_hold_fast_ps -13.8
    before_slew_violations 561
    leaf drivers: 13 with slow clock pins, 13 taken one size up
    clock balance: 14930 flops from 373.5 to 486.7 ps, median 409.5, window 30 ps
    stl_vector.h:1130: ... operator[](size_type) ...: Assertion '__n < this->size()' failed.
    Signal 6 received

The session aborts in the clock balance. Six
copies of the stage, cut off after the clock edits and reading the same
extraction, abort at the same place, and three short sessions that insert one
buffer each pass. A copy that prints each step before it runs showed the cause:
the one delay buffer of the balance goes in, and the session aborts in the bypass
loop that follows. A tree-stage delay buffer that drives a late clock gate and
late flops beside it is listed for bypass once for each unit, and the second
bypass calls ``findITerm`` on the buffer that the first one destroyed (the
assertion). The fix (15ce85e) makes the list unique and drops a gate move onto a
bypassed buffer's net. On this database 9 buffers were listed twice::

    clock balance: 9 delay buffers listed twice
    clock balance: 15 delay buffers bypassed, 48 gates moved, 1 units delayed, 1 left

With the fix the stage ran whole on five threads (the cores were shared with the
sixth database's route), in 7,705 s, 6,835 of them in its detailed route. The
router redid its first pass over the whole die (44 minutes, 5,252 markers) and
ended with no marker and no unrouted net in one attempt. The stage's own
extraction before and after:

=============================== ================ ================
Figure (ECO's extraction)       Before           After
=============================== ================ ================
setup WNS / TNS at SS           -77.2 / -8,421   -54.8 / -2,482
hold WNS at SS / FF             -27.9 / -13.8    -40.3 / -18.5
slew violations                 561              173
cells added / resized           --               231 / 83
nets routed again               --               325
router markers / unrouted nets  --               0 / 0
=============================== ================ ================

Two of the worst paths after it come from the stage's own clock balance. The
balance found the reset synchronizer early and put a second delay buffer ahead
of it (the global route stage had put the first), and its fanout then led setup
at -54.8 ps (-38.2 ps on the routed database before). It took the clock gate of
``g_port[6]``'s input register off its tree-stage delay buffer; the placement
estimate of the changed net showed the gate earlier, and once routed its
registers were clocked 12.4 ps later than before (463.6 to 476.0 ps), so the
shift path from the replay queue into that register missed hold by -40.3 ps,
which repair had not seen. The next worst, the data macro write data from
``c_fill_select`` (-49.9 ps), was there before. 173 slew violations remain, most
on the clock gate clones' SE pins on ``scan_en`` (the worst 463 ps against 320).

So the balance was taken out of the ECO stage (f7305a9): it runs on the global
routes only, where the parasitics of a changed net come from its global route.
With the route clean, the final stage now reads the ECO's output (0803228). The
ECO'd fifth database, with the balance in it, was judged by sign-off groups in
folders of their own; see "ECO stage in the flow" for those figures.

What was not run
----------------

No whole ``signoff run`` was made on this database, so the function and logic
checks on its netlist (gatesim, size, equiv, rtl, structure, crossings), the
corners, sdc, constrained and exceptions checks, goals with the bench figures and
the record were not run on it, and ``runs/signoff.csv`` was not renewed. The
constraint checks ran in CI's early run on its placement. The ECO stage's
first two attempts wrote no database; the third, with the fix, wrote one.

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
