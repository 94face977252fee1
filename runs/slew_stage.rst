Slew stage on the clean-up stage's database
===========================================

After the clean-up stage the tenth database met every target that the eighth had
met except the slew count: 92 pins at SS over the 320 ps limit, against the
eighth's 58. This run adds a slew stage (``5_6_slew``, 4420256; ``make
slew-eco``) between the clean-up stage and the final stage, and runs it on the
clean-up stage's routed database. Only the slew and final stages ran; every
earlier database is the one of run record "Clean-up stage on the tenth database".

Cause
-----

Read on the clean-up stage's final database with its own SS extraction (the
flow's SDC). The 92 pins lie on 17 nets, each routed three to seven times its
pins' span, with wire on every layer from M2 to M7. The drivers are strong; the
slew is made by the wire's resistance and capacitance, which grow together with
its length, so the slew at the far pins grows about with the square of the
routed length::

    net        driver             loads  pins' box        routed   worst slew
    net29829   BUFx16f, 23 ps     31     32.5 x 55.4 um   250 um   580 ps
    net19908   BUFx3,  230 ps      5     40.0 x  9.7 um   187 um   475 ps
    net29921   BUFx16f, 24 ps      8     71.5 x  9.7 um   234 um   436 ps
    net30026   BUFx6f,  68 ps      4     67.6 x  3.5 um   206 um   414 ps
    _03549_    SDFHx1 QN, 310 ps   3     23.1 x  1.9 um   123 um   335 ps

(driver: cell and slew at its output). Most were built by the ECO stage's
repair and routed by its incremental global route through the congested middle
of the core. ``repair_design`` finds such a pin with the timer, but it sizes its
buffering from a Steiner estimate of the pins' span, which reads these nets as
short; the clean-up stage's repair therefore left the worst net as it was.

Changes
-------

The stage (``flow/eco_slew.tcl``) reads the clean-up stage's database and makes
its own extraction. Then:

- Targets: every pin over 240 ps at SS (the limit less 25%), with the test
  controls free, as a report with a tightened design limit: 442 pins on 67 nets.
  One of them is a clock net inside a register tree (13 buffer inputs); clock
  nets are left out, which leaves 66.
- Weak drivers: a target whose driver pin reads over 100 ps takes a BUFx6f
  beside its driver with all its loads (17 nets).
- Split: every other net is held (``dont_touch``) and ``repair_design`` runs with
  a wire length limit of 30 um and a 30% slew margin, so that a net routed three
  times its Steiner length still stays near 100 ps. It found 57 long wires and
  inserted 179 buffers.
- The new cells are legalized with every other cell held in place, the 66
  changed nets lose their wires, the incremental global route routes them, and
  hold would be repaired on the global routes if either corner read a miss
  (neither did). The detailed route and a second extraction follow.

The first trial took the register tree's net as a target too. Its new buffer
and global route made the flops below it about 70 ps earlier, and hold read
-49.7 ps at FF on the global routes (361 endpoints); the hold repair that
followed took setup to -85.8 ps. It was stopped in the detailed route and clock
nets were taken out of the targets.

Stage figures
-------------

On the stage's own extractions (the flow's SDC, SS for setup and slew):

============================ ================== ==================
Figure                       Before (clean-up)  After
============================ ================== ==================
setup WNS / TNS, SS          -31.5 / -684 ps    -31.4 / -977 ps
hold WNS, SS / FF            +11.6 / +3.8 ps    +11.4 / +4.0 ps
slew pins                    92                 0
skew within clk              60.8 ps            61.0 ps
sub-tree skews               58.1 59.4 54.4     58.2 59.1 54.9
                             55.6 ps            55.7 ps
cells added / resized        --                 196 / 0
nets routed again            --                 66 (and the new
                                                buffers' nets)
route                        --                 1,677 s, 0 markers,
                                                clean on attempt 1
stage time                   --                 2,128 s
============================ ================== ==================

On the global routes the stage read 0 slew misses, setup -31.5 ps (TNS -612 ps),
hold +11.6 and +3.8 ps and a skew of 60.8 ps; ten of the rerouted nets ran more
than three times their span on their guides. After the route, net29829 has 4
loads on 41 um of wire, and the former ``net29453`` one load 22.4 um away on
88 um of wire: the new nets are still routed far round, but short enough.

.. image:: img/route_slew.png
   :width: 600

Sign-off
--------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the final database
(``runs/signoff.csv``), with the electrical row taken out of ``signoff/pending``
before it. The verdict was SIGNOFF OPEN (not signed off): 26 groups passed, and
slack is open against its row::

    PASS  electrical   25 of 25 items passed
    PASS  clocks       41 of 41 items passed
    OPEN  slack        94 of 96 items passed
      fail setup/func/SS: -0.031353 ns, u_l2_link.beat_read_q[0]$_SDFF_PN0_/QN to
        g_bank[3].u_miss.g_entry[1].g_half[0].u_buffer.q[51]$_DFF_P_/D;
        90 of 34162 endpoints miss, by 0.9765 ns in all
      fail setup/bist/SS: -0.031353 ns, ... 65 of 33902 endpoints miss, by 0.8329 ns in all

==================================== ======================= =======================
Figure                               Clean-up (3a98a09)      Slew stage (4420256)
==================================== ======================= =======================
setup func, SS                       -31.5 ps, 76 endpoints, -31.4 ps, 90 endpoints,
                                     TNS -684 ps             TNS -977 ps
setup bist, SS                       -31.5 ps, 48 endpoints, -31.4 ps, 65 endpoints,
                                     TNS -513 ps             TNS -833 ps
hold, worst of every mode and corner +3.1 ps                 +3.2 ps (func, capture
                                                             and bist at FF)
slew pins SS / TT / FF               92 / 82 / 81            0 / 0 / 0 (worst 251.6,
                                                             245.3, 247.3 ps)
port registers from the mean, SS     27.3 ps (limit 46.9)    27.1 ps
clock pin slew, TT                   59.93 ps (0 pins)       59.91 ps (0 pins)
skew within clk (make check-skew)    60.8 ps                 61.0 ps
skew within the shift phases         54.4 to 59.4 ps         54.9 to 59.1 ps
phase offsets                        2,484.0 to 2,516.3 ps   2,483.7 to 2,524.5 ps
SLVT (make check-shares)             6.3%                    6.3% of 77,741 cells
hold buffers (make check-shares)     5.52%                   5.51% (6,737 cells)
IR drop, workload VDD / VSS          1.63 / 1.54%            1.62 / 1.54%
IR drop in shift at 1.25 times       0.61 / 0.63%            0.61 / 0.63%
power                                113 mW                  113.0 mW
DRC, LVS                             pass                    pass
==================================== ======================= =======================

Against the eighth database (3cded8f), hold, the skew within ``clk`` and each
shift phase and the clocks group are met, the slew count is 0 against the
eighth's 58, and setup at -31.4 ps is within the eighth's -70.6 ps. The split
added delay on some near-critical paths: the worst setup path is unchanged, but
14 more func endpoints miss and TNS grew by 292 ps.

``make scan-shift`` (32 of 32 chains), ``make mbist-netlist`` (``bist_done`` after
2,567 cycles, no fail bit), ``make reset-x``, ``make check-skew``, ``make
check-shares`` and ``make check-ir-shift`` pass on the final netlist and database.
``make handoff`` rebuilt the views from it. ``make check-views`` passes on both
corners (7,044 model arcs each, 38 combinational arcs, every one within 0.00 ps of
flat timing; at 5 fF the clock-to-output arcs read up to 3.67 ps early at SS and
4.72 ps at FF, on ``l2_req_addr[14]``), and ``make handoff-sims`` passes (32
chains, MBIST on 12 macros, the four-state reset).
