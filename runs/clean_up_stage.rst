Clean-up stage on the tenth database
====================================

The tenth routed database missed three targets that the eighth had met: skew
within ``clk`` (91.6 ps against 80), clock pin slew (60.95 ps at TT on two pins
against 60) and the slew count (112 pins at SS against the eighth's 58). Sign-off's
electrical group also counted ``clk`` as an input with no buffer. This run adds a
clean-up stage (``5_5_clean``, 3038e8b and 3a98a09) between the ECO stage and the
final stage, and runs it on the tenth database's ECO output. The clean-up and
final stages ran by ``make final``; the earlier stages' databases were the tenth's
and did not rerun.

Causes
------

Read from the final database with sign-off's SS parasitics:

- Late end. The latest flops (466 to 481 ps) sat below four leaf buffers of
  ``clknet_4_8`` in sub-tree 0. That net had twelve BUFx12 leaf buffers, five of
  which drove nothing: the global route stage's balance had moved their gates
  elsewhere. Its routed wire was 27.1 fF, and the four loaded leaves nearest the
  driver were electrically the farthest::

      clkbuf_4_8__f  out 326.1 ps
      leaf_127       in 394.3 ps  slew 206.4 ps   3 gates
      leaf_124       in 393.9 ps  slew 205.2 ps   3 gates
      leaf_116       in 354.2 ps  slew 102.5 ps   5 gates

- Early end. 37 flops under 400 ps, all behind the global route stage's delay
  buffers on sub-tree 2's register tree (``clkbuf_1_1_0``), whose routed wires came
  out shorter than their estimates.
- Clock pin slew. The two pins (bank 2's ``d_mask_q``) see 74.1 ps at SS, under the
  ECO stage's 75 ps limit for sizing a leaf driver; 60 ps at TT is about 72.9 ps at
  SS.
- Slew. The 112 pins lie on 17 nets that the ECO stage's repair had built and
  estimated from placement. Routed, they are 1.7 to 3.7 times their pins' span,
  so their wire is two to four times the estimate::

      net        span    routed   wire C (extracted / estimated)   worst slew
      net29829   88 um   245 um   47.8 / 23.1 fF                    569 ps
      net19908   50 um   184 um   39.0 /  8.7 fF                    493 ps
      net29453  127 um   231 um   46.9 / 22.1 fF                    403 ps

Changes
-------

The stage reads the ECO stage's database and extraction and makes these edits:

- a BUFx16f between the ``clk`` port and the four tree muxes;
- one more BUFx4 ahead of each register group more than 30 ps under the median
  flop arrival (four groups, 58 flops, 375 to 384 ps against a median of 414.8 ps
  on the stage's extraction);
- leaf drivers whose flops see more than 70 ps at SS taken one size up (seven);
- clock buffers that drive nothing removed (the five on ``clknet_4_8``).

Then it repairs slew, setup and hold on the extraction, legalizes the new cells,
routes globally, and repairs setup and hold once more on the global routes
before the detailed route.

The first trial had no second repair. On its global routes the flops below
``clknet_4_8`` came about 50 ps earlier and hold read -56.4 ps from them, so it
was stopped in the detailed route and the second repair was added (3a98a09),
with 10 ps of hold margin.

Stage figures
-------------

On the stage's own extractions (the flow's SDC, SS for setup and slew):

============================ ================== ==================
Figure                       Before (tenth)     After
============================ ================== ==================
setup WNS / TNS, SS          -40.2 / -1,799 ps  -31.5 / -684 ps
hold WNS, SS / FF            +5.1 / +3.8 ps     +11.6 / +3.8 ps
slew pins                    112                92
skew within clk              91.6 ps            60.8 ps
clk arrivals                 389.6 to 481.2 ps  420.7 to 481.4 ps
sub-tree skews               76.8 59.2 67.6     58.1 59.4 54.4
                             54.6 ps            55.6 ps
cells added / resized        --                 532 / 23
route                        --                 2,433 s, 0 markers,
                                                clean on attempt 2
                                                (one DRT-1231)
stage time                   --                 3,156 s
============================ ================== ==================

Of the 532 cells added, 467 are hold buffers (HB4xp67), 60 the slew repair's
buffers, four the delay buffers of the early groups and one the clock port
buffer; the resizer's messages counted 12 and 103 hold buffers for its two hold
repairs, so those counts are not counts of cells. The global route estimate read
91.3 ps of skew after the second repair, and the
routed extraction 60.8 ps. The clock port buffer moved every arrival by about
19 ps.

Repair found 139 slew violations and reported 138 nets repaired, but the worst
net (``net29829``, 31 SE pins of bank 1's data register gates) came out of it
unchanged. The same call on the same database and extraction, with and without
placement estimates, left that net alone and 92 and 87 pins over the limit.
``repair_design`` finds violations with the timer but sizes its buffering from
its own Steiner estimate of the net, which reads 138 ps there, so it cannot
mend slew that comes from a routed detour. 92 pins remain: 28 SE, 24 B1, 22 D,
14 A2 and 4 A.

Sign-off
--------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the final database
(``runs/signoff.csv``). The verdict was SIGNOFF FAIL: 24 groups passed, slack and
electrical are open against their rows, and clocks failed on one item only::

    FAIL  clocks       41 of 42 items passed, 3056 s
            fail pending/*: nothing fails under the pending row sastamala_ifu:clocks: remove the row

Every clock item passed, so the row was removed, and ``signoff run --only clocks``
with its own output folder then passed::

    PASS  clocks       41 of 41 items passed, 2247 s

==================================== ======================= =======================
Figure                               Tenth (a913a3c)         Clean-up (3a98a09)
==================================== ======================= =======================
setup func, SS                       -40.2 ps, 112 endpoints, -31.5 ps, 76 endpoints,
                                     TNS -1,799 ps           TNS -684 ps
setup bist, SS                       -39.0 ps, 67 endpoints  -31.5 ps, 48 endpoints,
                                                             TNS -513 ps
hold, worst of every mode and corner +3.7 ps                 +3.1 ps (func FF)
slew pins SS / TT / FF               112 / 93 / 89           92 / 82 / 81
unbuffered inputs                    1 (clk)                 0
port registers from the mean, SS     within the limit        27.3 ps (limit 46.9)
clock pin slew, TT                   60.95 ps (2 pins)       59.93 ps (0 pins)
skew within clk (make check-skew)    91.6 ps                 60.8 ps
skew within the shift phases         54.6 to 76.8 ps         54.4 to 59.4 ps
phase offsets                        2,483.9 to 2,517.4 ps   2,484.0 to 2,516.3 ps
hold buffers (make check-shares)     5.16%                   5.52%
IR drop, workload VDD / VSS          1.63 / 1.54%            1.63 / 1.54%
IR drop in shift at 1.25 times       0.61 / 0.62%            0.61 / 0.63%
power                                113 mW                  113 mW
DRC, LVS                             pass                    pass
==================================== ======================= =======================

Against the eighth database (3cded8f), hold, the skew within ``clk`` and each shift
phase and the clocks group are met again, setup at -31.5 ps is within the eighth's
-70.6 ps, and the slew count is 92 where the eighth had 58. The worst setup path
is now the L2 link's ``beat_read_q`` into bank 3's line buffer; bank 1's
``bist_select`` class of the tenth database is no longer the worst.

``make scan-shift`` (32 of 32 chains), ``make mbist-netlist`` (``bist_done`` after
2,567 cycles, no fail bit), ``make reset-x``, ``make check-skew``, ``make
check-shares`` (SLVT 6.3%) and ``make check-ir-shift`` pass on the final netlist and
database.

The hand-off views were built from this database (``make handoff``). ``make
check-views`` passes on both corners with the comparison of the combinational
arcs from ``rst_n`` and ``trst_n`` (539d635): 38 such arcs at each corner within
0.00 ps, 20 output ports and nine unloaded gate outputs ending the paths with no
capture clock. ``make check-views-bad-liberty`` fails both damaged models, as it
must, and ``make handoff-sims`` passes. ``signoff run --release`` was not run.

Slew is the one target of the layout issue left. Its two attempts (the ECO
stage's repair with a 30% margin, and this stage's repair on the extraction)
could not reach the detoured nets; a third, which would split those nets by
their loads' places or route them again before repair, was not run.

.. image:: img/route_clean.png
