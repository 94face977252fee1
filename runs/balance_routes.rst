Sub-tree balance on the global routes
=====================================

The build folder was lost again, so the flow ran from a clean checkout of
ac179a4 (RTL 929751c). Synthesis, placement and the tree stage gave the sixth
database's tree figures once more (setup 0.0 / 0.0 ps, hold at FF -7.6 ps, 5,763
hold cells, skew 111.1 ps on the estimates). The global route stage did not:

================================ ================ ================= ===============
Global route stage, after repair Sixth (earlier)  Rebuilt, ac179a4  Fix, dbb7eb8
================================ ================ ================= ===============
setup WNS at SS                  -24.3 ps         -91.0 ps          -48.8 ps
setup TNS at SS                  -100 ps          -29,993 ps        -1,974 ps
hold WNS at FF                   -31.8 ps         -46.0 ps          -34.8 ps
skew within ``clk`` (estimate)   133.5 ps         228.3 ps          191.2 ps
flop arrivals (estimate)         not recorded     415-643 ps        419-610 ps
leaf balance: units delayed      not recorded     156               43
hold buffers in the stage        487              2                 452
overflow                         0                0                 0
================================ ================ ================= ===============

Cause
-----

The stage measures the sub-tree means on its first global route, and a
sub-tree more than 20 ps before the latest gets a root buffer. Here sub-tree 2
was 20.3 ps early (means 464.0, 467.7, 447.4 and 457.4 ps), so the round
inserted a buffer, legalized it and called ``global_route`` a second time in
the session. The estimate that followed found no route for 1,001 pins, and the
leaf balance then read flops up to 668.8 ps and acted on those figures::

    balance round 0: sub-tree means 464.0 467.7 447.4 457.4 ps
    [WARNING EST-0026] Missing route to pin place21206/A in net _00000_.
    [WARNING EST-0026] message limit (1000) reached. This message will no longer print.
    clock balance: 14930 flops from 379.3 to 668.8 ps, median 451.6, window 25 ps
    clock balance: 153 delay buffers bypassed, 177 gates moved, 156 units delayed, 26 left

A second run of the same stage from the same tree, in another checkout,
repeated these lines exactly and was stopped after them. Whether the earlier
sixth database's stage inserted a root buffer is not known, since its log was
lost with the build folder.

Clearing the route guides before the second ``global_route`` did not help: the
estimate again missed routes on the first nets of the design. The fix
(dbb7eb8) routes the root buffers and the cells that the placer moves for them
by an incremental route around the edit, estimates from placement once to
empty the estimator's list of edited nets, and stops the stage with FLW-0121
when the estimate still misses a route. On the same tree the balance then read
379.2 to 522.9 ps and delayed 43 units. The stop has not yet been seen to fire
on a bad input.

Skew after repair is still 191.2 ps, 188.4 ps of it within sub-tree 2, whose
latest flops read 610 ps on the estimate. That tail was not traced.

Classes at the global route
---------------------------

``make classes`` groups the failing endpoints of a saved stage by start and
end register, with counts, worst slack and the clock arrivals at both ends. Read
back from the saved global route stage, neither estimate gave the stage's own
figures. Rebuilding the global routes' state from the saved guides missed the
routes of many nets (EST-0026, as in the balance above), so that reading is no
longer offered and the script stops on it (FLW-0120, seen on a run that asked
for it). The placement estimate read setup -58.2 ps on 195 endpoints and hold
-90.0 ps at FF on 2,226, against -48.8 ps and -34.8 ps in the stage, with the
tag macros' write pins and the crossbars' ``u_return`` into ``u_output`` as the
largest hold classes. These figures were not used for any decision. The report
serves on a routed database with its extraction.

Attempts that were dropped
--------------------------

Capture hold into SE pins and shift hold into SI pins are not repaired by the
flow, which times the functional mode with ``scan_en`` at 0. Three ways of
adding them were tried at the tree stage and dropped, and one probe aimed at
the macro-input hold misses that the ECO stage leaves:

================================== ============================================
Attempt                            Result at the tree stage
================================== ============================================
hold repair with ``scan_en`` free  6,338 hold endpoints, -140.6 ps into SI pins
(``test_mode`` at 0)               on chain links between sub-trees, which shift
                                   mode launches and captures on different
                                   phases; a 147 ps delay cell on
                                   ``l2_rsp_valid`` left setup at -163.1 ps
same, with the CLK to SI arcs      2,640 hold endpoints, 14 buffers inserted;
disabled                           setup -163.6 ps, hold -98.9 ps at FF and
                                   -141.0 ps at SS
every mode in one session (the     func setup -360.8 ps and hold -396.2 ps at SS
timer's modes and scenes)          on a tree that the tree stage reads at 0.0
                                   and -8.4 ps; the session used the platform's
                                   clock wire estimate, not the tree stage's
                                   M5 setting, so the two do not compare, and
                                   the probe was not taken further
delay cells on the launch branch   on the global route stage's placement
of each macro-input hold miss      estimate, 1,024 cells in two passes left 400
(probe for the ECO stage)          of the misses, since the tag macros' write
                                   clocks read 133 ps after their launching
                                   flops at FF there; not put in the flow
================================== ============================================

With ``scan_en`` free, the clock gates' SE pins are no longer constant, and the
timer's view of the gated clocks changes with them. The cause of the second
result was not found. The test-mode hold classes therefore stay with the ECO
stage and sign-off, and a repair in each test mode's own session is the next
attempt.

Detailed route of the fixed stage
---------------------------------

The fixed stage went on to the detailed route on ten threads, first beside the
diagnosis runs and a CI run. Markers after each pass: 45,857, 8,523, 6,900, 521,
65, 34, 27, 27, then 1 from the ninth pass to the twenty-sixth (4 once), and 0
after the twenty-seventh (9,086 s, against 5,647 s for the rebuilt sixth
database). The route stage's own extraction reads::

    router_violations 0
    wns_setup_slow_ps 0.0
    tns_setup_slow_ps 0.0
    wns_hold_fast_ps -48.3

So setup at SS is met on the flow's extraction, 48.8 ps better than on the
global routes, and hold at FF misses by 48.3 ps. The final stage ran on the
routed database without the ECO stage (this database's picture below, from
``reports/final_routing.png`` at half size), and sign-off's groups were started
on it, each with its own output folder; those that ended before the work landed
are listed next.

.. image:: img/route_balance_fix.png

Sign-off's slack group (1,386 s) and layout groups ended before the work
landed; clocks and the rest of the timing group had not:

================================ ============================ ==================
Check                            Rebuilt sixth, no ECO         This database, no ECO
================================ ============================ ==================
setup func / bist at SS          -62.3 ps, 158 endpoints,      -38.5 ps, 168 and 110
                                 TNS -2.075 ns                 endpoints, TNS -2.284 ns
worst setup path                 ``aged`` into T request       tag macro into a miss
                                                               table place gate ENA
hold func at SS / TT / FF        -22.6 / -14.3 / -24.2 ps      -19.9 / -12.7 / -30.7 ps
                                                               (FF: 149 endpoints,
                                                               ``op_ce_q`` into a data
                                                               macro's ``ce_in``)
hold capture at SS               -52.4 ps (``scan_en``)        -19.9 ps (a chain link
                                                               into an SI pin)
hold shift at FF                 -17.2 ps (81 endpoints)       -30.8 ps (64 endpoints)
placement, grid, macros, power,  pass (113.59 mW)              pass (113.64 mW)
routing, IR
================================ ============================ ==================

The remaining groups on this database without the ECO ended in the next
session, each with its own output folder (clocks on two jobs took 9,296 s; the
electrical, parasitics, corners, sdc, constrained and exceptions groups 9,380
s; DRC 2,955 s):

================================ ===========================================
Check                            This database, no ECO
================================ ===========================================
clocks                           31 of 41 items: 64 of 3,681 port registers
                                 more than 46.9 ps from the mean at SS (worst
                                 ``u_l2_link`` beat register q[145], 57.8 ps),
                                 36 at TT and 16 at FF; 127 clock pins over
                                 60 ps of slew at TT (worst 75.1 ps at
                                 ``g_port[5]`` ``return_wave_q[0]``)
electrical                       13 of 25 items: 534 pins over the slew limit
                                 at SS, 170 at TT, 245 at FF (worst the SE
                                 pins of miss table clock gate clones on
                                 ``scan_en``, 0.388 ns at FF)
parasitics, corners, sdc,        pass
constrained, exceptions
DRC, LVS                         pass
size, structure, equiv,          pass (frozen: nothing frozen)
crossings
================================ ===========================================

What was not run
----------------

The function group, gatesim, the rtl check and the own checks were not run on
this database. Shift mode's hold classes were not read, and the tail of
sub-tree 2 after the fix was not traced. The ECO stage on it has a record of
its own (ECO stage on the balance fix).
