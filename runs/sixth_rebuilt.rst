Sixth database rebuilt
======================

The build folder of the earlier runs was lost, so the sixth database was built
again from a clean checkout of 2e430b8 (``make route``, RTL 929751c, the flow
files up to the detailed route as at cf46729) on a shared machine. The ECO
stage and the final stage then ran from later commits in the same checkout
(``git pull``, then ``make signoff SIGNOFF_FLAGS=--record``); no input of a
stage before the ECO changed, so ``make`` went on from the routed database.

Stages up to the detailed route
-------------------------------

Stage times from ``logs/stage_times.txt``: global placement 529 s, detailed
placement 154 s, tree 1,155 s, global route 1,321 s, detailed route 5,647 s.

The tree stage (setup 0.0 / 0.0 ps, hold at FF -7.6 ps, 5,763 hold cells) and the
global route stage after its repair (setup -24.3 ps, TNS -100.1 ps, hold at FF
-31.8 ps, no overflow) equal the sixth database's figures in Fifth routed
database to the tenth of a picosecond. The detailed route did not repeat: on
the same ten threads its markers after each pass were 44,967, 8,211, 7,415, 521,
123, 29 and 0 (seven passes, 86 minutes), against 44,602, 8,529, 7,351, 418, 36,
12, 9, 9 and 0 before. So the stages up to the global route repeat exactly at
their thread counts and the detailed route does not; this database is not the
sixth database of the earlier records, only built from the same files.

.. image:: img/route_sixth_rebuilt.png

The picture is the final stage's routing picture of the routed database
without the ECO stage (``reports/final_routing.png``, half size).

Sign-off of the routed database without the ECO stage
-----------------------------------------------------

The final stage (``flow/finish.tcl``, 91 s) ran on ``5_2_route.odb`` in a copy of
the checkout, and sign-off ran its timing and layout groups there, each with
its own output folder, three threads each. This is the first sign-off of a
sixth database.

================================ ===========================================
Check                            Rebuilt sixth database, no ECO stage
================================ ===========================================
setup func / bist at SS          -62.3 / -62.3 ps, 158 endpoints, TNS -2.075 ns
worst setup path                 ``g_port[4]`` ``aged`` into ``g_bank[1]`` T request
hold func SS / TT / FF           -22.6 / -14.3 / -24.2 ps (FF: 193 endpoints,
                                 a miss buffer line into a data macro's write data)
hold shift FF                    -17.2 ps (81 endpoints), into SI pins
hold capture SS                  -52.4 ps, ``scan_en`` into a miss buffer SE pin
slew pins SS / TT / FF           614 / 302 / 356 (worst 0.411 ns at SS)
clocks                           31 of 41 items; 73 port registers over 46.9 ps
                                 at SS (worst 71.6 ps), 35 at TT, 14 at FF; 111
                                 clock pins over 60 ps at TT (worst 83.5 ps)
parasitics, corners, sdc,        pass
constrained, exceptions
placement, grid, macros, power,  pass (power 113.59 mW, die 48,222 um2)
routing, IR
================================ ===========================================

Sign-off's setup figure equals the ECO stage's own extraction before its edits
(-62.3 ps, TNS -2.075 ns). DRC, LVS, the logic and function groups and the own
checks were not run on this database.

The ECO stage with its second repair
------------------------------------

The first run of the stage of 438cd74 stopped in its second repair with
RSZ-0074 (the resizer, with the global routes as its source, found a saved
guide that reached one of a net's three pins). Its figures up to there, and
those of the fixed stage (989a323: the second repair estimates what it changes
from placement, inside its own incremental global route), from
``reports/eco_summary.txt`` lines in the stage's log:

=================================== ================= ====================
Figure (ECO stage)                  First repair      After the second
=================================== ================= ====================
extraction before the stage         setup -62.3 ps, TNS -2.075 ns, hold
                                    -22.6 (SS) / -24.2 (FF) ps, 646 slew pins
nets rerouted                       1,396             1,427
rerouted nets over three times      99                99
their span on the guides
setup WNS / TNS at SS, rerouted     -25.1 / -37.4 ps  0.0 / 0.0 ps
nets on global routes
hold WNS at SS / FF                 -4.2 / -25.3 ps   -3.5 / -25.3 ps
cells added / resized               --                36 / 11 more
=================================== ================= ====================

So on the global routes the two repairs take setup from -62.3 to 0.0 ps, and
hold at FF stays at -25.3 ps. The detailed route stopped on DRT-1231 at
``g_port[5]`` ``u_return`` ``q[37]`` SI in its second pass (23,202 and 1,410
markers) and the stage began its second attempt, releasing that cell's nets;
the run was stopped there so that the work could land, so this ECO has no output and no
figure after a detailed route. Whether the detailed route keeps the global
routes' setup is the open question: on the earlier sixth database it did not
(-207.4 ps, ECO stage in the flow).

What was not run
----------------

No whole ``signoff run`` ended, so ``runs/signoff.csv`` was not renewed. The ECO
route, the final stage on its output, DRC and LVS of this database, the netlist
simulations and the hand-off views were not run on it.
