Tenth routed database
=====================

The ninth routed database (RTL b685634, SDC of d46db98) lost hold in capture, the
skew target and the clocks group that the eighth had met, and had more slew
violations. The tenth is the same RTL and SDC laid out again from the ninth's
placement, with the clock and ECO changes of 975802d and a913a3c.

Causes
------

The ninth database's tree stage (``4_1_cts.odb``) was read with the stage's own
estimates (clock wires on M5), per leaf net and per clock path:

- Sub-tree 2, 110.2 ps of skew. Both data macros of bank 2 hung on one trunk net
  of sub-tree 2 (``clknet_4_13__leaf``, eleven tree buffers below it): two clock
  pins of 25 fF each on a trunk, placed after the leaf balance had balanced the
  leaves without them. With the macro pins taken off, the same tree reads::

      with macros      clk 114.1 ps   sub-trees 46.2  81.8  110.2  55.1
      without macros   clk  85.2 ps   sub-trees 46.2  81.8   48.4  55.1

  On the routed ninth database the macros had moved to a level-1 trunk of
  sub-tree 2 (65.7 fF on ``clkbuf_1_1_0``, 92.6 ps from it to its leaf buffer at
  FF), and the capture hold misses were on flops below it: sign-off's capture
  mode times ``scan_en`` into their SE pins from the mean clock arrival, and the
  capture clock came 48 ps after it.
- Sub-tree 1, 81.8 ps of skew. The leaf balance decided every move of a late unit
  on the arrivals before any move. One leaf net of sub-tree 1
  (``clknet_leaf_30``) ended with 27 clock gates, among them the late gates of the
  L2 link's beat registers and of bank 0's line buffers, which it clocked 35 to
  55 ps after the target. These are the port registers that the clocks group
  found up to 65.3 ps from the mean.
- Capture hold. The final stage has read the ECO stage since 8d2fe8b. Only the
  reroute stage repaired hold with ``scan_en`` free, so on the ninth database
  nothing repaired the ``scan_en`` paths into SE pins that capture mode times.
- The reset constraints (preset and clear arcs, reset inputs from the ideal edge)
  were not laid out separately. The causes above lie in clock arrivals, which
  those constraints do not change.

Changes
-------

- Tree stage (975802d): late units move in up to four rounds, one unit per net a
  round, with the arrivals estimated again between rounds. Macro clock pins take
  no trunk net (one that drives BUFx12 or BUFx16 tree buffers) and no net that
  another macro pin holds.
- Global route stage (975802d, a913a3c): a net takes at most one moved gate; a
  delay buffer's net is no target; a late gate with no target is taken one size
  up; an early unit gets a chain of one to three delay buffers, 28 ps a link.
- ECO stage (975802d): both hold repairs run with ``scan_en`` free and
  ``test_mode`` held, as the reroute stage did.

Stages
------

The tree stage ran by ``make`` with the scripts of 975802d over the ninth database's
placement (``3_3_place.odb``, whose inputs these changes leave alone). The global
route stage ran with the scripts of a913a3c at six threads outside ``make``, as a
trial with a report of the latest units appended, and its database was taken as the
stage's output; the later stages ran by ``make final``.

========================== ================= ================= =================
Figure                     Eighth (3cded8f)  Ninth (d46db98)   Tenth (a913a3c)
========================== ================= ================= =================
tree stage setup WNS, SS   -1.2 ps           -0.6 ps           0.0 ps
tree stage hold WNS, FF    +3.1 ps           -15.9 ps          +4.7 ps
tree stage hold cells      5,294             5,747             5,542
tree stage skew (estimate) not recorded      114.1 ps          61.3 ps
global route setup WNS/TNS -14.9 / -119 ps   -25.6 / -903 ps   -5.0 / -9.5 ps
global route hold, FF      -9.1 ps           -26.8 ps          -18.9 ps
skew, global route stage   67.3 ps           123.4 ps          76.4 ps
detailed route             3,066 s, 0        3,622 s, 0        3,892 s, 0
skew, routed (diagnosis)   not read          125.6 ps          90.4 ps
ECO stage                  5,944 s           3,793 s           6,132 s (route clean
                                                               on its third attempt,
                                                               two DRT-1231)
ECO setup WNS/TNS, SS      -75.8 / -520 ps   -29.9 / -372 ps   -40.2 / -1,799 ps
ECO hold, FF               +4.4 ps           +1.5 ps           +3.8 ps
ECO slew pins (flow)       74                132               112
========================== ================= ================= =================

The tree stage took 806 s. The routed skew (diagnosis) was read from the
detailed route's database with the ECO stage's first extraction
(``5_3_eco_before.spef``), per unit and clock path. Its early end is sub-tree 2's
register tree: the leaf buffers below ``clkbuf_1_1_0`` of that tree in the north
east (x 197 to 215 um, y 144 to 168 um) reach their flops at 387 to 398 ps against
a mean of 429 ps. Its late end is the clock gate clones of bank 2's line buffers
and data register below ``clkbuf_4_8__f`` of sub-tree 0 (466 to 477 ps). The global
route stage's estimate had put every flop between 440.4 and 516.9 ps, and no stage
balances the clock on the routed wires.

The ECO stage's worst setup path runs from bank 1's ``bist_select`` through a chain
of eight buffers into the west data macro's write data (-40.2 ps); the rsp_mask
class of the ninth database is no longer the worst. Its 112 slew pins are 38 SE
pins of clock gate clones, 32 B1, 22 D of the line buffers' fill data, 14 A2 and
six others.

The global route stage's first trial (975802d alone, six threads) ended at 87.2 ps
of skew after repair. Its latest unit, port 6's return register gate clone 1 at
528 ps, hung on a chain of two tree-stage delay buffers 40 um from the gate, where
the balance had moved it, and 29 late units had no earlier net within 50 um, which
led to a913a3c. The same trial at eight threads (outside ``make``) read 88.6 ps of
skew before the balance against 107.6 ps at six, so the global route stage depends
on the thread count; at six threads it gave the same figures in ``make`` and in a
second run with a report appended.

Sign-off
--------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the final database
(``runs/signoff.csv``). The verdict was SIGNOFF OPEN: 24 groups passed, and slack,
clocks and electrical are open against their rows in ``signoff/pending``.

==================================== ======================= =======================
Figure                               Ninth (d46db98)         Tenth (a913a3c)
==================================== ======================= =======================
setup func, SS                       -29.9 ps, 46 endpoints, -40.2 ps, 112 endpoints,
                                     TNS -371.9 ps           TNS -1,799 ps
setup bist, SS                       -29.9 ps                -39.0 ps, 67 endpoints
hold                                 capture -9.6 ps FF      met everywhere (+3.7 ps)
slew pins SS / TT / FF               132 / 111 / 112         112 / 93 / 89
port registers from the mean         65.3 ps (57 over)       within the limit
clock pin slew, TT                   133.1 ps (19 pins)      60.95 ps (2 pins)
skew within clk (make check-skew)    131.1 ps                91.6 ps
skew within the shift phases         69.0 to 101.1 ps        54.6 to 76.8 ps
IR drop, workload VDD / VSS          1.62 / 1.55%            1.63 / 1.54%
IR drop in shift at 1.25 times       0.60 / 0.63%            0.61 / 0.62%
power                                112.8 mW                113 mW
DRC, LVS                             pass                    pass
==================================== ======================= =======================

Against the eighth database (3cded8f), hold and the port registers are met again,
the shift phases are within 80 ps, the clock pin slew misses by 0.95 ps on two pins
where the eighth met it, the skew within ``clk`` is 91.6 ps where the eighth had
69.7 ps, the slew count is 112 where the eighth had 58, and setup at -40.2 ps is
within the eighth's -70.6 ps. The electrical group also names the ``clk`` port,
which meets the tree muxes with no buffer between.

The hand-off views were built from this database (``make handoff``). ``make
handoff-sims`` passes: scan shift on 32 of 32 chains, MBIST with ``bist_done``
after 2,567 cycles and no fail bit, and the four-state reset, once the netlist
models gained ICGx5, which the global route stage's balance now places (87efd21).
``make scan-shift``, ``make mbist-netlist``, ``make reset-x``, ``make check-shares``
(SLVT 6.3%, hold buffers 5.16%) and ``make check-ir-shift`` pass on the final
netlist and database; ``make check-skew`` fails as above.

``make check-views`` passes its layout side (sizes, pins, netlist ports, 32 chains
with 14,988 scan flops) and fails its timing side on both corners::

    FAIL check_views_slow: ... pin cu0_req_ready has a combinational arc, which this check does not compare

The models now carry combinational arcs from ``rst_n`` to the port gates, since
the preset and clear arcs are timed; the check was first stopped by input path
ends with no capture clock, which it now counts (29, all from ``rst_n``) and does
not compare. ``signoff run --release`` was not run.

What was not attempted: a clock balance on the routed wires, a slew repair of the
test enable nets on their global routes, and a second or third layout for the
skew, slew and clock pin slew targets.

.. image:: img/route_tenth.png
