Ninth routed database
=====================

The ninth database carries three RTL fixes and a constraint change, laid out together
from synthesis on a clean checkout of d46db98 with the flow of 8d2fe8b.

Causes and fixes
----------------

- Return buffer (``ifu_l2_link``). The grant hold read the stored invalidate flag of
  every place in ``beat_valid_d``, which includes the place written at this edge,
  whose flag still belonged to its last occupant and has no reset. Any beat or
  packet landing where an invalidate had been held every bank's grants for a cycle.
  The stored flags are now read only for places that hold a beat before the edge and
  keep it (b685634).
- MBIST drain (``ifu_l2_link``, ``BIST_DRAIN``). The march or the tag clear was
  chosen from ``cancel_q`` alone, so a stop or start that left the buffer in the
  cycle in which the drain ended was dropped. The choice now counts that packet.
- BIST compare (``ifu_sram_data``, ``ifu_sram_tag``). ``check_q`` followed
  ``op_check_q`` whatever the select, so reads still in the operation register when
  a stop cleared the select were compared against the macro's held output. Only a
  read taken with the select set is compared now.
- Reset assertion (``common.sdc``). OpenSTA times no path through a preset or clear
  arc unless ``sta_preset_clear_arcs_enabled`` is set, so the 937 ps bound on
  ``rst_n`` and the 2,500 ps bound on ``trst_n`` ended at the synchronizers' SETN
  and RESETN pins (32 excepted endpoints in sign-off). The SDC sets the variable,
  and the reset inputs count from the clock's ideal edge, since the bounds ignore
  clock latency. The bounds now reach every port gate and register behind the
  synchronizers, in every mode.

Each RTL fix has a bench case that fails on 6370a12 and passes on b685634::

    BENCH ERROR ... invalidate place: a hit transferred with beat 4 after an invalidate took 8 cycles, not the uncontended 7
    BENCH ERROR ... mbist: the ports were still closed 72 edges after a stop sampled on the edge after its start
    BENCH ERROR ... mbist: bist_fail is fff after a stop 259 edges after the start
    BENCH ERROR ... mbist: bist_fail is 6db after a stop 1283 edges after the start
    BENCH ERROR ... mbist: the ports reopened 66 edges after a start sampled as the drain ended

On b685634 the function group passes (``make function``, four threads): bench 14 of
14 (4.0 hits per cycle, latency 7), coverage 100% of lines and branches, mutants 27
of 30 and 19 of 20 with the same four survivors as before (10, 14, 31 and 96), and
``make late-ready-credit`` passes. The Murphi models do not read the RTL and were
not run again.

Stages
------

========================== ================= =================
Figure                     Eighth (3cded8f)  Ninth (d46db98)
========================== ================= =================
logic cells, flops         55,166, 14,994    55,342, 14,994
tree stage setup WNS, SS   -1.2 ps           -0.6 ps
tree stage hold WNS, FF    +3.1 ps           -15.9 ps
tree stage hold cells      5,294             5,747
global route setup WNS/TNS -14.9 / -119 ps   -25.6 / -903 ps
global route hold, FF      -9.1 ps           -26.8 ps
skew, global route stage   67.3 ps           123.4 ps
detailed route             3,066 s, 0        3,622 s, 0
ECO stage                  5,944 s           3,793 s (route clean on its
                                             fourth attempt, three DRT-1231)
ECO setup WNS/TNS, SS      -75.8 / -520 ps   -29.9 / -372 ps
ECO hold, FF               +4.4 ps           +1.5 ps
ECO slew pins (flow)       74                132
========================== ================= =================

The global route stage's skew is on estimated parasitics; sub-trees 1 and 2 carried
108.4 and 87.9 ps of it after repair.

The reroute stage (1,743 s) routed its 112 nets clean, but on its own extraction it
took setup at SS from -29.9 to -208.9 ps (TNS -1,746.5 ps) and the slew pins from
132 to 156::

    g_bank[1].u_bank.rsp_mask[3] -> g_port[3].u_xbar.u_return.q[55]
      54.8  756.7 v wire30001/Y (BUFx16f_ASAP7_75t_R)
     302.9 1059.6 v _54948_/Y (OA22x2_ASAP7_75t_R)
     219.3 1278.8 ^ _54950_/Y (NAND2x1_ASAP7_75t_R)
    -208.9   slack (VIOLATED)

The final stage therefore reads the ECO stage's output (``FINAL_INPUT``, default
``5_3_eco`` since 8d2fe8b), and ``make reroute`` stays outside the build. The cause
of the reroute stage's loss was not traced.

.. image:: img/route_ninth.png

Sign-off
--------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` on the final database
(``runs/signoff.csv``), 47 minutes for the command, then the own checks. The verdict
was SIGNOFF FAIL: 24 groups passed, slack and electrical open, clocks failed.

==================================== ======================= =======================
Figure                               Eighth (3cded8f)        Ninth (d46db98)
==================================== ======================= =======================
setup func and bist, SS              -70.6 ps, 18 endpoints  -29.9 ps, 46 endpoints,
                                                             TNS -371.9 ps
hold                                 met (+4.2 ps)           capture -4.5 ps TT,
                                                             -9.6 ps FF (5 endpoints)
slew pins SS / TT / FF               58 / 52 / 53            132 / 111 / 112
port registers from the mean, SS     within 46.9 ps          65.3 ps (57 over)
clock pin slew, TT                   55.7 ps                 133.1 ps (19 pins)
skew within clk (make check-skew)    69.7 ps                 131.1 ps
skew within the shift phases         56 to 66 ps             69.0 to 101.1 ps
``rst_n`` to the ports, SS           not timed               +53.8 ps, every mode
IR drop, workload VDD / VSS          1.60 / 1.49%            1.62 / 1.55%
power                                112.5 mW                112.8 mW
DRC, LVS                             pass                    pass
==================================== ======================= =======================

The setup misses are the rsp_mask class of the eighth database, smaller. The hold
misses run from ``scan_en`` into the SE pins of the BIST fail flags in capture mode;
their cause was not traced. The clocks items
follow the tree: the global route stage already read 123.4 ps of skew, sub-trees 1
and 2 carried most of it, and the ECO stage left the leaves as the global route
stage balanced them. ``make scan-shift`` (32 of 32 chains), ``make mbist-netlist``
(``bist_done`` after 2,567 cycles, no fail bit), ``make reset-x``,
``make check-shares`` (SLVT 6.3%, hold buffers 5.19%) and ``make check-ir-shift``
(0.60% and 0.63% at 1.25 times) pass; ``make check-skew`` fails as above.

Not run on this database: the hand-off views and their checks, ``signoff run
--release``, and any ECO on the final database for the setup, hold, slew and clock
items. The skew regression was not traced beyond the stage figures above.
