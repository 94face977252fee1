Bundled grid and the ECO stage
==============================

The first sign-off run read a workload drop of 12.53% on VDD and 9.51% on VSS
against 2.4%, and left the clocks, slew and hold items above. This run rebuilt
the database from the power grid stage with a new grid (bd8a961), the tree
stage of f0edd20 and the bump feed points of 28500f0, routed it, and then ran
the new ECO stage (f024075) on the routed database. RTL and synthesis are those
of b154945, and the placement came out as before.

Grid
----

M8 and M9 have about the same sheet resistance as M7 in the extraction rules
(0.34 and 0.36 ohm a square), and the deck allows straps 2 um wide at most. One
1.6 um strap under each bump therefore carried a bump's current through about
11 ohm for each 50 um. The grid now has:

- a bundle of 1.6 um straps under each bump on M8 and M9. Six straps 2.6 um
  apart were asked for, and pdngen kept every other one, so three straps
  5.2 um apart stand under each 16 um pad (found in the database after the
  run; the figures below are for this grid);
- straps 10.4 um apart along each edge that no bump of that rail is near (VDD
  on the north and east edges, VSS on the south and west), of which pdngen
  kept those clear of other straps;
- its own grid over each tag macro, with M5 straps every 1.08 um and M6 straps
  every 2.7 um, since the core's M5 straps cross the 8.4 um macro only once or
  twice.

``signoff/bumps.toml`` gives each bump as three points along each of the three
straps under its pad, 135 points per rail. Before the rebuild, ``runs/scripts/grid_study.tcl``
compared the two grids on the same placement at uniform activity (10% toggle,
SS, the macros at their estimated power). Only the comparison means anything:

=================== ============ ============ ============
grid                VDD worst    VDD mean     VSS worst
=================== ============ ============ ============
one strap a bump    95.2 mV      22.2 mV      69.5 mV
bundles as built    33.2 mV      6.9 mV       22.1 mV
=================== ============ ============ ============

An M7 grid over the tag macros as well left the macros' supply pins unconnected
in the study (PSM-0069), and was dropped.

On the routed database, before the ECO, sign-off's ir check at the workload
reads 4.47% on VDD and 3.53% on VSS, from 12.53% and 9.51%::

    fail drop/VDD: 4.4719 % (at most 2.4), 31.3 mV at g_bank[1].u_bank.u_tag.u_macro (99.868, 147.6)
    fail drop/VSS: 3.5281 % (at most 2.4), 24.7 mV at clkbuf_4_1__f_g_bank[0].u_bank.u_c_request.g_phase[3].u_gate.clk (61.506, 44.28)

.. image:: img/ir_vdd_bundles.png

The worst VDD pins are still the tag macros, whose power is drawn at their
centre, and the band between the data macros. The worst VSS pin is a clock
tree buffer 12 um from a VSS bump, so its drop is in the rails and M5 around it.
The drop still misses.

Tree, route and timing
----------------------

.. image:: img/route_bundles.png

Placement and the clock tree came out as in the first routed database (84.0
ps of skew and -46.9 ps of setup at the tree stage on estimates). Removing the
leaf buffers that the balance left unloaded took 26 buffers out, and freeing
``scan_en`` for the tree stage's repair buffered it again after cloning.
Global route had no overflow, with -160.9 ps of setup after repair against
-126.2 ps before. Detailed routing ended with no marker in 73 minutes on ten
threads. Sign-off's slack and electrical checks on this database, before the
ECO (``--only slack,electrical,clocks``; the clocks audit was stopped unfinished
to free the machine for the ECO):

=============================== ====================== ======================
item                            first routed database  this database
=============================== ====================== ======================
setup, func at SS               -163.3 ps, 1,271 ends  -156.6 ps, 1,779 ends
setup, bist at SS               -98.5 ps               -156.6 ps
hold at SS, every mode          -91.1 to -97.0 ps      -88.5 to -98.5 ps
pins over the slew limit at SS  1,591, worst 1.49 ns   778, worst 0.60 ns
=============================== ====================== ======================

The worst setup path now runs from a miss table's ``waiter_valid_q`` into
``u_l2_link.slot_cus[4]``, and the worst hold path is still ``scan_in[27]`` into
its chain's first SI pin. The worst slew is still on ``scan_en``, at the SE pin
of a clock gate clone, at 0.60 ns.

ECO stage
---------

``make eco`` (flow/eco.tcl with flow/eco_clock.tcl) ran on this routed
database. Its own extraction agreed with sign-off's: -156.6 ps of setup at SS
before any edit, the figure that sign-off reads. The edits, in order:

=============================== =====================================================
step                            result
=============================== =====================================================
port buffers                    34 inputs (``scan_en``, ``test_mode``, ``scan_in``)
``tclk`` buffer                 one ``BUFx6f`` ahead of its 8 loads
leaf drivers                    25 drivers of clock pins over 75 ps at SS, one size up
leaf balance (window 30 ps)     61 delay buffers bypassed, 97 gates moved to earlier
                                nets, 476 units delayed, 19 left
``repair_design``               88 nets changed
setup repair                    -156.6 to -103.1 ps, on placement estimates for
                                the changed nets
hold repair                     185 hold buffers, +5.0 ps worst on estimates
detailed route                  stopped at 732 markers after 85 minutes
=============================== =====================================================

The detailed route did not converge. A pin access failure (DRT-1231 on a flop's
SI pin next to a new cell) cost one restart, and the second route held at 732
markers for its last rounds, 397 of them on M2 and 200 on M3, over a third of
them in two 25 um tiles, at (100, 25) and (125, 125) um. The stage stops with an
error when markers are left, so it wrote no database, and the final stage
still reads the detailed route. The ECO stage therefore stands beside the flow
(``make eco``) until its route ends clean; ``make final`` does not run it.
The markers' cause has not been settled. The restart ran detailed_route a
second time in the same session, and the 732 markers never changed in its last
rounds, so the first thing to try is the restart in a fresh session; the 476
delay buffers of the leaf balance, placed next to their flops in the densest
rows, are the other suspect.

Own checks
----------

On this database (before the ECO) with sign-off's SS parasitics:

=============================== =================================================== ========
check                           figure                                              verdict
=============================== =================================================== ========
``check-skew``, within clk      177.5 ps (355.4 to 532.9 ps), limit under 80        fail
``check-skew``, within phases   110.5 to 155.9 ps, limit under 80                   fail
``check-skew``, phase offsets   2,402.0 to 2,567.8 ps, 2,500 plus or minus 200      pass
``check-shares``, SLVT          8.5% of cells, at most 35%                          pass
``check-shares``, hold buffers  6.19% of cell area (7,580), under 8%                pass
``check-shares``, utilization   53.8% routed, 48.1% at the floorplan                figure
``check-ir-shift``              0.86% VDD, 1.03% VSS at 1.25 times, phase 0 worst   pass
``scan-shift``                  32 of 32 chains shift, capture and unload           pass
``mbist-netlist``               ``bist_done`` after 2,567 cycles, no fail bit       pass
``reset-x``                     no control output unknown after either reset        pass
=============================== =================================================== ========

The drop in shift fell from 1.65% and 1.48% at 1.25 times. The shift drop
check now finds the bundles under the bumps from the straps that pdngen built,
and leaves out the edge straps off the bump pitch. With one bump per rail
(``make check-ir-shift-bad``) it fails as it must, at 9.29% on VDD and 6.43% on
VSS at 1.25 times.
