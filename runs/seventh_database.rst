Seventh routed database: the ECO stage with one detailed route
==============================================================

The build folder and the machine were replaced, so the flow ran again from a
clean checkout of fa2a71f (RTL 929751c) on the new machine, through the global
route stage, and the ECO stage of f6b2bdc then ran on its routed database.

Rebuild to the global route
---------------------------

Stage times on the new machine: synthesis about 4 minutes, grid 62 s, global
placement 202 s, detailed placement 90 s, tree 589 s, global route 895 s (on the
older machine 529 s, 154 s, 1,155 s and 1,321 s for the last four). The tree stage
gave the sixth database's figures once more (setup 0.0 / 0.0 ps, hold at FF -7.6
ps, 5,763 hold cells, skew 111.1 ps on the estimates). The global route stage did
too, this time:

================================ ================ ================= ===============
Global route stage, after repair Sixth (earlier)  Fix, dbb7eb8      This run, fa2a71f
================================ ================ ================= ===============
setup WNS at SS                  -24.3 ps         -48.8 ps          -24.3 ps
setup TNS at SS                  -100 ps          -1,974 ps         -100.2 ps
hold WNS at FF                   -31.8 ps         -34.8 ps          -31.8 ps
skew within ``clk`` (estimate)   133.5 ps         191.2 ps          133.5 ps
overflow                         0                0                 0
================================ ================ ================= ===============

The first global route of the stage gave sub-tree means of 454.7, 445.9, 438.6 and
447.0 ps, a spread of 16.1 ps, so no sub-tree was more than 20 ps early and the
stage inserted no root buffer (``balance round 0``). The runs of ac179a4 and dbb7eb8
had read 464.0, 467.7, 447.4 and 457.4 ps on the same tree and inserted one for
sub-tree 2 (run record "Sub-tree balance on the global routes"). Why the first
global route of one tree differed between those runs and this one was not traced.
The leaf balance read flops from 386.5 to 574.2 ps and delayed 35 units.

Detailed route
--------------

The route stage ended with no marker after 8 passes (45,161, 8,553, 7,189, 490,
66, 26, 20 and 0 markers) in 3,295 s. On the ECO stage's extraction of that
database, setup at SS read -53.7 ps (TNS -1,869 ps), hold -20.3 ps at SS and
-25.0 ps at FF, and 661 pins were over the slew limit.

The ECO stage with one detailed route
-------------------------------------

The ECO stage of f6b2bdc took the reroute stage's steps into itself: the wires
off the nets routed far round, a fresh global route for them and for the ECO's
own changes, hold repaired with ``scan_en`` free, and one detailed route. Two
runs stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state):
the clock and port edits, made after the released nets had been timed on their
global routes, left the estimator in a state that the placement source could not
serve, and setting that source before the edits (92e9b52) did not help. With the
edits moved ahead of the detour release (78214ad) the stage ran to the end:

================================ ============== ============== ==============
Figure                           before         global routes  after the
                                 (extraction)   after repair   detailed route
================================ ============== ============== ==============
setup WNS at SS                  -53.7 ps       0.0 ps         -453.7 ps
setup TNS at SS                  -1,869 ps      0 ps           -55,742 ps
hold WNS at SS / FF              -20.3 / -25.0  -2.8 / -23.7   +5.9 / -4.0 ps
slew violations (flow's count)   661            --             601
far-round nets released          --             99             --
cells added, resized             --             1,503, 157     1,503, 157
rerouted nets                    --             1,543          1,550
router markers, attempts         --             --             0, 3
================================ ============== ============== ==============

The route ended clean after two DRT-1231 restarts, in 5,307 s, and the whole
stage took 6,050 s, against 16,310 s for the ECO and reroute stages before. But
setup broke on the routed result. The worst path, from
``g_bank[0].u_bank.rsp_mask[0]`` into ``g_port[0].u_xbar.u_return.q[32]``, spends
590.5 ps in one long-wire buffer (``wire30930``, BUFx3) and 199.5 ps in another
(``place21892``), so the detailed router took nets that the fresh global route had
laid near their span far round. The reroute stage had done the same for 205 nets
and kept them near their span; with 1,550 nets the fresh global route, which
counts none of the kept wires as use, gives guides through regions that the
detailed router cannot cross. Which nets were routed long was not measured.
The second hold repair also left the macro-input hold at FF at -23.7 ps on the
global routes, while its own estimate read +5.0 ps; after the route hold read
-4.0 ps at FF.

Sign-off groups on the final stage's output, each with its own ``--out``:

================================ ======================================================
Group or check                   Result
================================ ======================================================
slack                            85 of 96 items: setup at SS -453.7 ps in func and bist
                                 (738 and 734 endpoints), -214.0 ps at TT and -70.6 ps at
                                 FF; hold -4.0 ps at FF in func, shift and capture (one
                                 SI pin) and -1.4 ps at SS in shift
electrical                       1 of 25 items: 593 pins over the slew limit at SS
                                 (worst 1.407 ns), 2 over the capacitance limit
corners, parasitics, sdc,        pass
constrained, exceptions
placement, grid, macros,         pass; antenna not applicable (no rules in the kit)
routing, power, ir
drc, lvs                         pass (1,575 s and 191 s)
size, structure, equiv,          pass
crossings
goals                            error when run alone (its figures come from other
                                 groups)
clocks                           not finished before the session's end
``make scan-shift``,             pass
``make mbist-netlist``,
``make reset-x``
``make check-shares``,           pass; figures not read
``make check-ir-shift``
``make check-skew``              fails (figures not read)
================================ ======================================================

Decision
--------

The one-route ECO stage is dropped: the flow goes back to the ECO stage and the
reroute stage of fa2a71f, whose output read -11.5 ps (run record "Reroute stage
on the ECO stage"). What the attempt showed stays: the edits must come ahead of
any timing on global routes in a session, and a fresh global route that ignores
the kept wires serves a few hundred released nets, not fifteen hundred. The
database of this run has not been taken through the ECO and reroute stages of
fa2a71f.

.. image:: img/route_seventh_eco.png
