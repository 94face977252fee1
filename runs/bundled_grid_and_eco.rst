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

- a bundle of six 1.6 um straps, 2.6 um apart, under each bump on M8 and M9,
  filling the 16 um pad;
- a bundle of four along each edge that no bump of that rail is near (VDD on
  the north and east edges, VSS on the south and west);
- its own grid over each tag macro, with M5 straps every 1.08 um and M6 straps
  every 2.7 um, since the core's M5 straps cross the 8.4 um macro only once or
  twice.

``signoff/bumps.toml`` gives each bump as three points along every strap of its
bundle, 135 points per rail. Before the rebuild, ``runs/scripts/grid_study.tcl``
compared the two grids on the same placement at uniform activity (10% toggle,
SS, the macros at their estimated power). Only the comparison means anything:

=================== ============ ============ ============
grid                VDD worst    VDD mean     VSS worst
=================== ============ ============ ============
one strap a bump    95.2 mV      22.2 mV      69.5 mV
bundles             33.2 mV      6.9 mV       22.1 mV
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
