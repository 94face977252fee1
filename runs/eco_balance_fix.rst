ECO stage on the balance fix
============================

The flow's ECO stage (``flow/eco.tcl`` as of 989a323, unchanged since) ran on
the routed database of the balance fix (RTL 929751c, tree of ac179a4, global
route stage of dbb7eb8, 27 passes to no marker; run record "Sub-tree balance on
the global routes"), on ten threads, followed by the final stage. The build
folder of that database survived, so the stage was run from a clean checkout of
51d2d13 with the saved stages copied in. Sign-off then judged the result in
groups, each with its own output folder.

ECO stage
---------

The stage's summary (``reports/eco_summary.txt``), timed on OpenROAD's extraction
of the routed database before the stage and of the stage's own routed output:

================================ ============== ============== ============== ==============
Figure                           before         first repair,  second repair, after the
                                                global routes  global routes  detailed route
================================ ============== ============== ============== ==============
setup WNS at SS                  -38.5 ps       -28.0 ps       0.0 ps         -98.4 ps
setup TNS at SS                  -2,283.8 ps    -48.4 ps       0.0 ps         -617.9 ps
hold WNS at SS                   -19.9 ps       -9.8 ps        -9.8 ps        +5.6 ps
hold WNS at FF                   -30.7 ps       -15.7 ps       -10.2 ps       +2.1 ps
hold TNS at FF                   -1,513.6 ps    --             --             0.0 ps
slew violations (flow's count)   574            --             --             184
rerouted nets                    --             1,304          1,364          1,372
nets over 20 um routed at more   --             107            107            --
than three times their span
================================ ============== ============== ============== ==============

The repairs added 1,451 cells (61 of them in the second repair) and resized 143.
Step times: extraction 223 s, clock and port edits 13 s, repair_design 58 s,
setup repair 109 s, hold repair 29 s, legalization 11 s, incremental global
route 192 s, second repair 223 s, detailed route 12,081 s, extraction 246 s;
13,270 s for the stage and 69 s for the final stage.

The detailed route stopped once on DRT-1231 (a pin without an access point), in
an early pass with about 1,000 markers, about 45 minutes in, on two pins of miss table
buffer flops::

    [ERROR DRT-1231] Pin g_bank\[1\].u_miss.g_entry\[0\].g_half\[0\].u_buffer.q\[54\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_bank\[2\].u_miss.g_entry\[0\].g_half\[0\].u_buffer.q\[94\]$_DFF_P_/SE does not have access point

The stage released every signal net of the two cells (eight nets) and started the
router again; the second attempt reached no marker after 17 passes (markers
after each: 20,998, 1,309, 714, 37, 18, 18, 4, 5, then 1 for eight passes,
then 0).

Setup after the route
---------------------

Hold is met at both corners and slew pins fell from 574 to 184, but setup at SS
fell from 0.0 ps on the global routes to -98.4 ps on the extraction. The worst
paths run through nets that the stage rerouted and whose global routes are far
longer than their span (``reports/eco_grt2_detours.txt``: name, span in um,
guide length in um)::

    -98.4 ps  g_bank[0].u_bank.u_data_east.u_macro/rd_out[25] to
              g_bank[0].u_bank.u_data_east.bist_fail D:
              place16934/Y (BUFx3) 65.7 ps, wire30523/Y (BUFx12f) 144.5 ps,
              _85603_/Y (AO21x1) 206.7 ps
    -54.6 ps  u_l2_link.beat_read_q[0] to a miss table buffer q[63] D:
              place16140/Y (BUFx2) 98.0 ps, wire30535/Y (BUFx6f) 189.3 ps

    net16934 55.7 227.4
    net16140 47.1 297.5

So the sixth database's ECO failure recurs here at a smaller scale (run record
"ECO stage in the flow"): with the smaller route adjustments of 2e430b8 the
incremental global route still takes 107 of the rerouted nets round, and the
second repair, timed on those global routes, read 0.0 ps where the routed
extraction reads -98.4 ps. How much of the gap is the global routes' length and
how much the layers that the detailed router gave those nets was not measured.
Candidates for the next ECO stage, none of them tried: repair the setup paths
that cross detoured nets again on the routed extraction in a second ECO round;
keep repair_design to the pins over the limit and not 30% under it, since most
of the new long-wire buffers (``wire*``) came from it; or give the rerouted nets
the guides of a fresh global route of every net, as the closing notes of the
sign-off tool describe for an ECO (every wire destroyed, guides kept).

.. image:: img/route_balance_fix_eco.png

Sign-off groups
---------------

Each group ran on the final stage's database of the ECO stage, with its own
output folder, beside the others (slack 1,345 s; clocks on four jobs 5,152 s;
electrical and parasitics 1,887 s; layout 1,559 s; LVS 383 s; DRC 3,568 s; logic 242 s). The same database without the
ECO stage is the right-hand column of the run record "Sub-tree balance on the
global routes":

================================ ============================ ============================
Check                            No ECO                       With the ECO stage
================================ ============================ ============================
setup func / bist at SS          -38.5 ps, 168 and 110        -98.4 ps, 26 endpoints,
                                 endpoints, TNS -2.284 ns     TNS -0.618 ns
hold func at SS / TT / FF        -19.9 / -12.7 / -30.7 ps     +5.6 / +4.5 / +2.1 ps
hold capture at FF               -30.7 ps                     -2.0 ps (1 endpoint,
                                                              ``scan_en`` into a miss
                                                              table buffer SE pin)
hold shift at SS / FF            -19.9 / -30.8 ps             +5.6 / +2.1 ps
slew pins at SS / TT / FF        534 / 170 / 245              177 / 130 / 136
worst slew                       0.409 ns at SS (a gate       0.685 ns at SS, the input
                                 input), 0.388 ns at FF (SE   of ECO buffer wire30982;
                                 pins of clock gate clones)   0.623 ns at a miss table
                                                              buffer's D at TT
clocks                           31 of 41: port registers     35 of 41: 64 port registers
                                 (64 over at SS), clock pin   over 46.9 ps at SS (worst
                                 slew at TT (127 pins, worst  57.7 ps), 36 at TT, 16 at
                                 75.1 ps)                     FF; clock pin slew passes
cells, cell area                 76,068, 12,232.1 um2         77,519, 12,427.3 um2
power, IR drop VDD / VSS         113.64 mW, 1.64 / 1.55%      113.95 mW, 1.65 / 1.57%
placement, grid, macros,         pass                         pass
routing, power, IR, parasitics
DRC (258 rules), LVS; size,      pass                         pass (DRC 3,568 s)
structure, equiv, crossings
================================ ============================ ============================

Failing setup endpoints by class on sign-off's SS parasitics (``make classes
STAGE=6_final MODE=func``, which also lists three lockup latch endpoints at
0.0 ps that sign-off does not count)::

    ## setup at slow: 29 failing endpoints, 13 classes
        1    -98.4  g_bank[*].u_bank.u_data_east.u_macro -> g_bank[*].u_bank.u_data_east.bist_fail D
       12    -54.6  u_l2_link.beat_read_q -> g_bank[*].u_miss.g_entry[*].g_half[*].u_buffer.q D
        2    -28.5  g_bank[*].u_bank.rsp_mask -> g_port[*].u_xbar.u_return.q D
        1    -14.1  g_bank[*].u_bank.u_data_west.u_macro -> g_bank[*].u_bank.u_data_west.bist_fail D
        1    -12.0  u_l2_link.slot_cus -> g_bank[*].u_miss.waiter_valid_q D
        1    -10.2  u_l2_link.slot_cus -> g_bank[*].u_miss.waiter_old_q D
        1     -7.2  u_l2_link.slot_bank -> g_bank[*].u_miss.waiter_old_q D
        5     -7.2  u_l2_link.slot_valid -> g_bank[*].u_bank.u_t_request.q D
        1     -1.8  g_bank[*].u_bank.u_tag.u_macro -> g_bank[*].u_bank.lru_q D
        1     -1.4  u_l2_link.slot_entry -> g_bank[*].u_miss.waiter_valid_q D
    ## hold at slow: 0 failing endpoints, 0 classes
    ## hold at fast: 0 failing endpoints, 0 classes

The two worst classes are the detoured nets above; the L2 link's slot classes
are the known cross-block paths of the issue's setup list, now within 12 ps.
The ECO stage closed hold in every mode but one capture endpoint and cut the
slew pins by two thirds, but its reroutes cost setup, and its own long-wire
buffers now carry the worst slews.

Own checks
----------

On the final database of the ECO stage and sign-off's SS parasitics:

================================ ===============================================
Check                            Result
================================ ===============================================
``make scan-shift``              pass, 32 of 32 chains (214 s)
``make mbist-netlist``           pass, bist_fail all zero on 12 macros (105 s)
``make reset-x``                 pass, no control output unknown after either
                                 reset (62 s)
``make check-shares``            pass: SLVT 5.9% of 77,519 cells, hold buffers
                                 5.49% of cell area (6,680 cells), 48.2% at the
                                 floorplan
``make check-skew``              fails: 198.0 ps within ``clk`` (flops 378.8 to
                                 576.8 ps, mean 419.6), shift phases 91.3, 103.9,
                                 198.0 and 74.0 ps; the four phase offsets pass
                                 (2,471.8 to 2,518.6 ps)
``make check-ir-shift``          pass: 0.46% on VDD and 0.42% on VSS at the worst
                                 phase's power, 0.58% and 0.53% at 1.25 times
                                 (630 s)
================================ ===============================================

The first run of these checks timed on placement estimates, and said so in its
output (``INFO parasitics: placement estimates (PARASITICS=placement)``): ``make
classes``, added in d987934, set a make variable PARASITICS with a default of
placement, which the physical checks' own default of spef could no longer
override, since the flow's file is read first. 320648e gives the classes
variable a name of its own; the figures above are from the run after it. No
recorded figure of these checks came from a run between d987934 and 320648e.

The sub-tree balance's stop
---------------------------

The stop that dbb7eb8 put into the global route stage (FLW-0121: the estimate
after a root buffer prints EST-0026) had not been seen to fail. ``make
balance-stop-bad`` now runs the balance on a bad input: the saved global route
stage, routed once in the session, with a root buffer on sub-tree 2 and a second
plain ``global_route``, the sequence that left 1,001 pins without a route on the
rebuilt tree stage. The stop did not fire, and the target fails:

    [WARNING EST-0026] message limit (1000) reached. This message will no longer print.
    balance round 0: sub-tree means 279.1 264.1 305.3 264.0 ps
    balance_sub_trees ended without a stop

The session had printed EST-0026 up to the logger's limit of 1,000 messages of
one kind before the balance, and the balance's own estimate then printed none,
so the stop, which reads that estimate's messages, could not see them. A probe
showed that one global route of the saved stage in a new session, with an
estimate from it, already prints the 1,000 messages, beginning with the same pin
as the rebuilt tree stage did (``place21206/A`` in net ``_00000_``), so it is not
known whether the bad input reproduces that stage's state or only the read-back
one. The stop is therefore listed as not seen to fail, with a second weakness:
in a session that has already printed 1,000 EST-0026 it cannot fire.

A replacement that read the global routes' guides instead (pins outside every
guide box of their net) was tried in a probe and dropped: on a normal global
route it found 5,967 pins outside their guides, all within 0.3 um of one (pins
whose centre lies on a guide's edge), and the same count after the buffer and
the second global route, so it tells neither state from the other.

What was not run
----------------

No whole ``signoff run`` was made on this database, so ``runs/signoff.csv``
still holds the first routed database. On the ECO stage's database the
function group, gatesim, the rtl check, corners, sdc, constrained and
exceptions, and the project group (rebuilt, levels, goals, faults, record) were
not run; corners, sdc, constrained and exceptions passed on the database
without the ECO stage, whose constraints are the same. The
hand-off views were not rebuilt from this database. The ECO stage's own log was
lost: once the stage had ended, a make target of the final stage started it
again, since a flow file of the work copy had changed its content in between
(a probe's edit, since reverted), and the new run, stopped a few minutes in, wrote over
the log; the stage's summary and reports, whose figures are quoted here, had
been written by the first run and were kept. The setup classes of the ECO
stage's routed database were read on sign-off's SS parasitics only, and the
layers of the detoured nets were not read.
