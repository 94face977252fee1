Reroute stage on the ECO stage
==============================

The ECO stage on the balance fix's routed database closed hold and cut the slew
pins by two thirds, but setup at SS fell from -38.5 to -98.4 ps on nets that it
had rerouted (run record "ECO stage on the balance fix"). That record left open
how much of the loss was the length of those nets and how much their layers.
This record measures it, and adds a stage after the ECO stage that routes such
nets again.

Diagnosis
---------

The routed wire length of each net that the ECO stage rerouted was read from the
final stage's DEF of that database, layer by layer, and set against the span
of its pins (half the perimeter of their bounding box). The two nets on the
worst setup paths::

    net        span     routed   M2    M3    M4    M5    M6    M7   (um)
    net16934   55.7     176.4    1.0  12.1  32.2  76.9  21.2  33.0
    net16140   47.1     199.0    7.8  26.1  46.9  98.0   3.0  17.3

Both run mostly on M4 to M7, the layers of least resistance, but at 3.2 and 4.2
times their span: the loss is length, not layers. Of the 98 rerouted nets over
20 um that the ECO stage's guide count had flagged, 33 were routed at more than
three times their span and 63 at more than twice. Over the whole database, 811
signal nets over 20 um are routed at more than twice their span and 126 at more
than three times.

Two further readings explain why the ECO stage's figures did not show it:

- The layer use of the routed database, from the same DEF, is low on average
  (M2 12.6%, M3 21.4%, M4 19.5%, M5 17.1%, M6 26.0%, M7 10.3% of the tracks
  over the die, power straps and macro blockages not counted), so the design is
  not short of tracks. The ECO stage's incremental global route starts from the
  guides that the detailed router saved, in which every net already holds its
  edges, and so it sends new nets round regions that the detailed router could
  have crossed.
- The guide count of the ECO stage (the longer side of each guide box, summed)
  is no measure of a detour: on the fresh global route below, with 0.43% of the
  edges used, it still flagged 69 of 150 nets, since each layer's guide and each
  via's guides are counted. The new stage measures routed wire length from the
  database instead.

The reroute stage
-----------------

``flow/eco_reroute.tcl`` (stage ``5_4_reroute``, read by the final stage):

1. Extraction of the ECO stage's routed database in a session of its own, as in
   the ECO stage.
2. Every signal net over 20 um across whose wires are more than three times its
   span, or more than twice where its driver's setup slack at SS is under
   20 ps, loses its wires. Nets on a clock pin keep theirs.
3. ``global_route`` with the global route stage's layers and adjustments. It
   routes only the nets without wires, and does not count the kept nets' wires
   as use, so the released nets get guides close to their span; the detailed
   router then finds the tracks among the kept wires.
4. Timing with the released nets on these global routes and every other net on
   the extraction, then repair on those parasitics: slew 10% under the limit,
   setup 15 ps over the target, and hold 5 ps over it with ``scan_en`` free, so
   that its paths into the SE pins are timed as sign-off's capture mode times
   them. Only new and resized cells move; their nets are routed by an
   incremental global route.
5. The detailed route of the changed nets and the extraction, as in the ECO
   stage (the procedures are shared in ``flow/eco_common.tcl``).

At the global route
-------------------

Two runs on the ECO stage's database, stopped before the detailed route
(``ECO_STOP=global_route``). The first repaired hold 10 ps over the target with
``scan_en`` held at 0; the committed stage uses 5 ps with ``scan_en`` free:

================================ ============== ============== ==============
Figure                           before         released nets  after repair,
                                 (extraction)   on new global  global routes
                                                routes
================================ ============== ============== ==============
setup WNS at SS                  -98.4 ps       -12.0 ps       -1.4 ps
setup TNS at SS                  -617.9 ps      -38.5 ps       -2.5 ps
hold WNS at SS / FF              +5.6 / +2.1 ps +5.6 / +0.6 ps hold margin 10:
                                                               +1.9 / -0.5 ps;
                                                               margin 5, scan_en
                                                               free: +6.2 / +0.6 ps
overflow                         --             0              0
cells added, resized             --             --             margin 10: 503, 17;
                                                               committed: 22, 17
rerouted nets                    --             150            margin 10: 683;
                                                               committed: 205
================================ ============== ============== ==============

With a hold margin of 10 ps the repair found 505 endpoints within it and added
408 hold buffers, where the ECO stage's 5 ps had left func hold met at every
corner on the extraction; with 5 ps and ``scan_en`` free it found 22 and added
7. The released nets' timing on their new global routes (-12.0 ps) is the L2
link's slot path into the miss tables, which was within -12.0 ps before the ECO
stage too.

The whole stage
---------------

The committed stage (``flow/eco_reroute.tcl`` of 983231c) then ran to the end
on the ECO stage's routed database, on ten threads, followed by the final
stage. Its summary (``reports/reroute_summary.txt``), timed on OpenROAD's
extraction before the stage and of its own routed output:

================================ ============== ============== ==============
Figure                           before the     global routes  after the
                                 stage          after repair   detailed route
================================ ============== ============== ==============
setup WNS at SS                  -98.4 ps       -1.4 ps        -11.5 ps
setup TNS at SS                  -617.9 ps      -2.5 ps        -22.6 ps
hold WNS at SS                   +5.6 ps        +6.2 ps        +6.1 ps
hold WNS at FF                   +2.1 ps        +0.6 ps        +4.8 ps
slew violations (flow's count)   184            --             96
cells added, resized             --             22, 17         22, 17
rerouted nets                    --             205            205
router markers                   --             --             0
================================ ============== ============== ==============

The detailed route ended with no marker in one attempt (passes: 4,383 markers,
then 202, 92, 5, 4, 4 and 0), in 4,229 s against the ECO stage's 12,081 s. Step
times: extraction 255 s, selection 29 s, fresh global route 181 s, repair
177 s, incremental global route 167 s, detailed route 4,229 s, extraction
216 s.

Routed lengths on the stage's output, by the same reading as above: net16934
is 109.6 um for its 55.7 um span (176.4 um before), net16140 64.8 um for 47.1
um (199.0 um), and signal nets over 20 um at more than three times their span
fell from 126 to 26 (more than twice: 811 to 745).

The worst setup paths left on the stage's extraction are the L2 link's slot
registers into the miss tables (``u_l2_link.slot_cus[5]`` into
``g_bank[0].u_miss.waiter_valid_q[5]``, -11.5 ps, and into ``waiter_old_q[5]``,
-9.7 ps), the cross-block class that has been the worst real path since the
first placement, then two within 1 ps.

.. image:: img/route_reroute.png

The sub-tree balance's stop
---------------------------

``make balance-stop-bad`` had failed as a listed miss: its bad input made the
second plain global route before the balance, so the session had printed
EST-0026 up to the logger's limit of 1,000 before the balance's own estimate,
which the stop (FLW-0121) alone read (run record "ECO stage on the balance
fix"). A probe on the balance fix's saved global route stage showed that one
global route and an estimate in a new session print no EST-0026, and that
OpenSTA's ``report_parasitic_annotation`` finds no partly annotated driver even
where the estimate prints 1,001 of them, so it cannot stand in for the
messages.

fa2a71f reads the messages from the start of the balance's edit (the root
buffers, the placement, the route and the estimates), and the bad input now
runs the stage's sequence, one global route and an estimate, before the
balance, whose edit ``::balance_plain_route`` routes by a second plain
``global_route``, the sequence that missed the routes on the rebuilt tree
stage. The target runs the balance twice, and passed (``make balance-stop-bad`` in a
work copy of fa2a71f with the saved global route stage):

================================ =================================================
Input                            Result
================================ =================================================
edit by a plain global route     1,001 EST-0026 printed within the edit, stopped
(``PLAIN_ROUTE=1``)              with FLW-0121 (probe on four threads, then the
                                 make target on six)
edit by the stage's incremental  no EST-0026, no stop (probe on four threads,
route (``PLAIN_ROUTE=0``)        then the make target on six)
================================ =================================================

Sign-off groups on the stage's output
-------------------------------------

The final stage's output of that work copy (stages to the ECO stage from the
balance fix's database, RTL 929751c, ECO stage of 989a323; reroute stage of
983231c) was judged by sign-off groups, each with its own ``--out``, and by the
project's own checks with sign-off's SS parasitics. The machine was shut down
while the clocks and drc groups and ``make check-ir-shift`` were still running,
and the database and its reports were lost with it: those three have no result
from this run, and the figures below are those read off the reports while the
run stood. No whole ``signoff run`` was made on it.

================================ ======================================================
Group or check                   Result
================================ ======================================================
slack                            94 of 96 items pass: setup at SS in func and bist
                                 -11.5 ps at 5 endpoints (TNS -22.6 ps), capture and
                                 shift met; hold met in every mode at every corner,
                                 capture too (worst +3.7 ps)
electrical                       13 of 25 items pass: 84 pins over the slew limit at
                                 SS, 79 at TT and 88 at FF (worst 0.452 ns at SS on
                                 ``place21741/A``; clock gate SE pins on ``scan_en``
                                 at 0.431 ns at FF); parasitics pass
placement, grid, macros, power,  pass
routing, ir
lvs                              pass (420 s)
logic (size, structure, equiv,   pass
crossings)
clocks, drc                      no result (machine shut down mid-run)
``make check-skew``              fails: 197.7 ps within clk (378.2 to 575.8 ps),
                                 shift phases 91.3, 103.5, 197.7 and 73.8 ps; phase
                                 offsets pass (2,507.9 ps from phase 0 to phase 1)
``make check-shares``            passes: SLVT 5.9% of 77,541 cells, hold buffers 5.50%
                                 of cell area (6,695 cells), utilization 53.6%
``make scan-shift``              passes on all 32 chains
``make mbist-netlist``           passes on all 12 macros
``make reset-x``                 passes
``make check-ir-shift``          no result (machine shut down mid-run)
================================ ======================================================

The five setup endpoints are the class named above. On the worst,
``u_l2_link.slot_cus[5]`` into ``g_bank[0].u_miss.waiter_valid_q[5]``, the
launch clock arrives at 432.5 ps and the capture clock at 402.9 ps: the capture
register is clocked 29.6 ps before its launch register, which is more than the
path misses by. ``make classes STAGE=6_final MODE=func`` on sign-off's SS
parasitics groups 8 setup endpoints (three of them lockup latches at 0.0 ps)
and no hold endpoint.

Against the ECO stage's output (run record "ECO stage on the balance fix"), the
stage takes setup at SS from -98.4 ps at 26 endpoints to -11.5 ps at 5, closes
the capture hold miss (-2.0 ps to +3.7 ps), and cuts the slew pins from 177 to
84 at SS (130 to 79 at TT, 136 to 88 at FF). Skew within clk is unchanged
(198.0 to 197.7 ps): the stage keeps the clock nets' wires.

Open after this run: setup in one cross-block class, the slew pins (half of
them on ``scan_en`` and its clock gate SE pins), skew within clk and the shift
phases, and no clocks, drc or shift drop result on this database.
