=================
Integration notes
=================

Each of the GPU's six shader arrays has one Sastamala IFU between its eight compute
units and the L2. The block is a hard macro of 275.616 x 174.960 um, with its core of
271.296 x 170.640 um at (2.160, 2.160) um from the die's south-west corner, fixed at
RTL freeze. All coordinates below are in the die's frame. The interface
specification gives the ports, handshakes and timing rules, and these notes give
what the chip must provide around the block.

Pins
====

``flow/pins.tcl`` places every signal pin by rule. A group of N pins spread over a
span takes N equal steps, and pin i sits at the centre of step i, moved to the
nearest routing track of its layer. Pin i goes on the first layer of its edge when i
is even and on the second when i is odd. Each pin is a 0.2 um stub running into the
die along its layer, as wide as the layer's wire. The tables below are computed from
these rules and the outline.

===== =========================== ============================= ======== =======
Edge  Ports                       Span (um)                     Layers   Step
===== =========================== ============================= ======== =======
north CU0 to CU3, 307 pins each   x 2.160 to 273.456, a quarter M5, M7   0.221
                                  of 67.824 per CU
south CU4 to CU7, 307 pins each   as north                      M5, M7   0.221
west  ``l2_*``, 310 pins          y 2.160 to 172.800            M4, M6   0.550
east  clocks and test, 86 pins    y 44.820 to 130.140           M4, M6   0.992
===== =========================== ============================= ======== =======

CU ports
--------

Each CU's pins fill its quarter in one order, which starts at the end of the quarter
nearer the centre of the edge, where the request side of all ports sits. Pin k of
that order lies (k + 0.5) x 0.221 um from the centre end before it is moved to its
track, and it is on M5 when k is even and on M7 when k is odd.

================== ====== ========= ====================== ==============================
Field              Bits   k         From the centre end    Layer
                                    (um)
================== ====== ========= ====================== ==============================
``req_valid``      1      0         0.11                   M5
``req_ready``      1      1         0.33                   M7
``req_wave``       4      2 to 5    0.55 to 1.22           M5 for even bits
``req_addr``       39     6 to 44   1.44 to 9.83           M5 for even bits
``rsp_credit``     1      45        10.05                  M7
``rsp_valid``      1      46        10.27                  M5
``rsp_wave``       4      47 to 50  10.49 to 11.16         M7 for even bits
``rsp_data``       256    51 to 306 11.38 to 67.71         M7 for even bits
================== ====== ========= ====================== ==============================

=== ===== ==================== ========== ====================== ==========================
CU  Edge  Quarter, x (um)      Centre end ``req_valid``, x (um)  ``rsp_data[255]``, x (um)
=== ===== ==================== ========== ====================== ==========================
0   north 2.160 to 69.984      east       69.852                 2.268
1   north 69.984 to 137.808    east       137.676                70.092
2   north 137.808 to 205.632   west       137.916                205.500
3   north 205.632 to 273.456   west       205.740                273.324
4   south 2.160 to 69.984      east       69.852                 2.268
5   south 69.984 to 137.808    east       137.676                70.092
6   south 137.808 to 205.632   west       137.916                205.500
7   south 205.632 to 273.456   west       205.740                273.324
=== ===== ==================== ========== ====================== ==========================

West and east edges
-------------------

Pins run from south to north in the order of the tables, each bus from bit 0 up.
Index i counts the pins of the edge, and the layer of each pin follows from it.

=================== ===== ========== ===================== ===========
West port           Bits  Index      y (um), bit 0 to top  Bit 0 on
=================== ===== ========== ===================== ===========
``l2_req_valid``    1     0          2.412                 M4
``l2_req_ready``    1     1          2.960                 M6
``l2_req_addr``     38    2 to 39    3.516 to 23.888       M4
``l2_req_id``       5     40 to 44   24.444 to 26.652      M4
``l2_rsp_credit``   1     45         27.216                M6
``l2_rsp_valid``    1     46         27.756                M4
``l2_rsp_kind``     1     47         28.304                M6
``l2_rsp_id``       5     48 to 52   28.860 to 31.068      M4
``l2_rsp_beat``     1     53         31.632                M6
``l2_rsp_data``     256   54 to 309  32.172 to 172.496     M4
=================== ===== ========== ===================== ===========

=================== ===== ========== ===================== ===========
East port           Bits  Index      y (um), bit 0 to top  Bit 0 on
=================== ===== ========== ===================== ===========
``scan_in``         32    0 to 31    45.324 to 76.048      M4
``scan_en``         1     32         77.052                M4
``test_mode``       1     33         78.032                M6
``trst_n``          1     34         79.068                M4
``tclk``            1     35         80.016                M6
``clk``             1     36         81.036                M4
``rst_n``           1     37         82.000                M6
``scan_phase``      2     38 to 39   83.004 to 83.984      M4
``bist_done``       1     40         85.020                M4
``bist_fail``       12    41 to 52   85.968 to 96.924      M6
``err_tag_parity``  1     53         97.872                M6
``scan_out``        32    54 to 85   98.892 to 129.616     M4
=================== ===== ========== ===================== ===========

Signals use M1 to M7, and M8 and M9 carry the power grid, so chip routes must not
cross the block on M8 or M9.

Power grid and bumps
====================

The block expects VDD and VSS bumps with 16 um pads on 50 um grids, placed so that
they land at these points of the die:

==== ========================================== ================
Rail Bump centres (um)                          Bumps
==== ========================================== ================
VDD  x = 25 + 50i, y = 25 + 50j, i 0 to 4, j 0  15
     to 2
VSS  x = 50 + 50i, y = 50 + 50j, i 0 to 4, j 0  15
     to 2
==== ========================================== ================

The chip's bump grid must therefore put a VDD bump 25 um from the die's south and
west edges, with VSS offset by 25 um in x and y. Under each pad the block has a
bundle of four M9 straps and three M8 straps, 1.9 um wide and 3.95 um apart and
centred on the bump. The M9 straps of the VDD bump at x = 25 + 50i lie at
x = 19.075, 23.025, 26.975 and 30.925 um plus 50i, and those of the VSS bump at
x = 50 + 50i at 44.075, 48.025, 51.975 and 55.925 um plus 50i. The M8 straps lie at
y = 21.05, 25 and 28.95 um plus 50j for VDD, and 46.05, 50 and 53.95 um plus 50j
for VSS.

Halfway between the bundles, at 12.5 + 25k um, each layer has gap straps of
1.9 um, one on M9 and a pair 4.1 um apart on M8. A gap strap carries the rail of the
bump below or left of it. Along the edges it carries the rail of the nearer bumps,
VSS along the south and west edges and VDD along the north and east edges. The M9
gap straps on both sides of a VSS bump column over a tag macro carry VDD, and one
more VSS strap runs on M9 at x = 5 um. Gap straps take their current through the
grid, not from a bump.

Sign-off is given each bump as twelve feed points, three 8 um apart (y = 17, 25 and
33 um plus 50j for VDD) along each M9 strap under its pad, 180 per rail
(``make bumps`` writes them from the floorplan's grid). The block's IR limit, 3% per
rail at 1.25 times its workload's power (2.4% at the workload), covers the path from
those feed points to the cell pins. Drop in the package and bumps above the feed
points belongs to the chip's share of the supply budget.

Sign-off reads 1.62% on VDD and 1.59% on VSS at the workload on the final database,
at 114.3 mW of workload power with the SRAM power estimated, and ``make
check-ir-shift`` reads 0.60% on VDD and 0.62% on VSS in shift at 1.25 times (Clock
balance on the slew stage's extraction, second run). The second routed database, with the grid
before this one, read 4.47% and 3.53%.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 34 24

   * - Clock
     - Period
     - Uncertainty
     - Arrival at the registers
     - Run
   * - ``clk``, func and bist
     - 0.937 ns
     - 28 ps setup, 8 ps hold
     - 416.7 to 480.6 ps at SS (mean 446.9 ps), skew 63.8 ps
     - Clock balance on the slew stage's extraction, second run
   * - ``clk``, func and bist
     - 0.937 ns
     - as above
     - 355.4 to 532.9 ps at SS, skew 177.5 ps
     - Bundled grid and the ECO stage
   * - ``clk``, func and bist
     - 0.937 ns
     - as above
     - 372.5 to 555.4 ps at SS, skew 182.9 ps
     - First sign-off run
   * - ``clk``, func and bist
     - 0.937 ns
     - as above
     - mean 443.6 ps, skew 84.0 ps, on placement estimates
     - Clock tree from the sub-tree roots
   * - ``clk``, capture
     - 10 ns
     - as above
     - the same tree as func
     - --
   * - ``tclk``
     - 2.5 ns
     - as above
     - 43.3 ps at the phase counter at SS, through one clock buffer
     - Clock balance on the slew stage's extraction, second run
   * - ``tclk_ph0`` to ``tclk_ph3``, shift
     - 10 ns, 1.25 ns pulses
     - as above
     - about 700 ps after ``tclk``
     - First sign-off run
   * - ``tclk_ph0`` to ``tclk_ph3``, shift
     - 10 ns
     - as above
     - skew 57.0 to 63.5 ps within a phase
     - Clock balance on the slew stage's extraction, second run
   * - ``tclk_ph0`` to ``tclk_ph3``, shift
     - 10 ns
     - as above
     - skew 110.5 to 155.9 ps within a phase
     - Bundled grid and the ECO stage
   * - ``tclk_ph0`` to ``tclk_ph3``, shift
     - 10 ns
     - as above
     - skew 103.4 to 124.0 ps within a phase
     - First sign-off run

The arrivals and skews are late rise arrivals at the flops' clock pins at the slow
corner with the 5% late derate, from sign-off's extracted parasitics (``make
check-skew``) except in the row on placement estimates. The four phases are generated inside the block from ``tclk``, and
their rising edges are 2,500 ps apart by design.

=============================== ======================= ================================
Phase offsets at the flops      Measured (ps)           Run
=============================== ======================= ================================
each phase to the next          2,473.6 to 2,520.5      Clock balance on the slew stage's extraction, second run
each phase to the next          2,402.0 to 2,567.8      Bundled grid and the ECO stage
each phase to the next          2,450.2 to 2,558.3      First sign-off run
=============================== ======================= ================================

The target is 2,500 ps plus or minus 200 ps, and every run meets it.

The outside delays of the SDC count from the clock pin of the register whose arrival
is nearest the mean arrival of that clock at the block's registers, not from the
``clk`` port. A chip register that talks to a port and is clocked at that mean
arrival sees exactly the budget of the section Port budgets.

Resets
======

- ``rst_n`` resets the ``clk`` logic. It asserts asynchronously and is released
  through a synchronizer inside the block, so the logic runs from the second edge
  after the edge that first samples it high. ``clk`` must run through the release.
- ``trst_n`` resets the ``tclk`` logic and comes from the test controller.
- Either reset can be asserted alone. A ``trst_n`` pulse does not disturb functional
  traffic, and an ``rst_n`` pulse does not disturb the shift phase counter.
- The CUs and the L2 partner take the same ``rst_n`` and drop all fetches, requests,
  beats and credits in flight with it. They may leave reset before or after the IFU,
  each through a separate synchronizer. The L2 partner holds ``l2_req_ready`` low
  until it counts credits, and it receives its four return credits after the IFU
  samples ``l2_req_ready`` high (interface specification, section Start-up
  credits). The testbench's reset run covers the partner leaving reset 3 cycles
  before and 20 cycles after the IFU.
- The CUs need no order. Their ports open once the tags are cleared (interface
  specification, section Resets).

Port budgets
============

Each port budget is the outside delay that the chip must meet, with 0 as the minimum
for hold. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every port carries 5 fF.

=============================== ============== ============== ============== =================
Ports                           func           bist           capture        shift
=============================== ============== ============== ============== =================
``cu*``, in and out             375 ps, clk    375 ps, clk    375 ps, clk    375 ps, each
                                                              at 10 ns       phase
``l2_*``, in and out            470 ps, clk    470 ps, clk    470 ps, clk    470 ps, each
                                                                             phase
``bist_done``, ``bist_fail``,   375 ps, clk    375 ps, clk    375 ps, clk    375 ps, each
``err_tag_parity``                                                           phase
``scan_in``, ``scan_out``       375 ps, clk    375 ps, clk    4 ns, clk      4 ns, the
                                                                             chain's phase
``test_mode``                   held at 0      held at 0      held at 1      held at 1
``scan_en``                     held at 0      held at 0      375 ps, clk    held at 1
``scan_phase``, out             375 ps, tclk   375 ps, tclk   375 ps, tclk   375 ps, tclk
=============================== ============== ============== ============== =================

The assertion of ``rst_n`` is bounded to 937 ps and that of ``trst_n`` to 2,500 ps
from the pin, in every mode, and each release is left to its synchronizer. The bound
is timed through the synchronizers' preset and clear arcs to every port gate and
register, so an output's share is the bound less its output delay (562 ps on the CU
ports, 467 ps on the L2 ports). On the ninth routed database the worst of these
paths, ``rst_n`` to ``cu0_req_ready``, met with 53.8 ps to spare at SS in every mode.

In shift ``clk`` is held low. "Each phase" means that a port is timed once against
each phase's mean arrival, since its registers sit on all four phases. "The chain's
phase" is that of the chain's first flop for ``scan_in`` and of its last flop for
``scan_out``.

Test controller
===============

The test controller drives ``test_mode``, ``scan_en``, ``tclk`` and ``trst_n`` and
reads ``scan_phase``. The block's test clock muxes are plain gates, so ``clk`` and
``tclk`` must be low across any change of ``test_mode`` or ``scan_en``, or a false
edge reaches a quarter of the flops. ``rst_n`` and ``trst_n`` stay high in shift and
capture. A pattern runs as follows, and ``make scan-shift`` drives the netlist
through steps 1 to 6 in this way.

1. With ``clk`` and ``tclk`` low, set ``test_mode`` to 1 and then ``scan_en`` to 1.
2. Pulse ``trst_n`` low with ``tclk`` low. ``scan_phase`` reads 0.
3. Run ``tclk`` at 400 MHz. The release of ``trst_n`` passes a synchronizer, and
   the first pulse is phase 0, at the second ``tclk`` edge after the edge that first
   samples ``trst_n`` high. From then on the phase that pulses at a ``tclk`` rising
   edge is the value of ``scan_phase`` in the cycle before it.
4. Change ``scan_in[i]`` within 4 ns after each pulse of its chain's first phase, and
   sample ``scan_out[i]`` before each pulse of its chain's last phase. Four ``tclk``
   cycles move every chain by one flop.
5. Stop ``tclk`` low after a whole number of four-cycle periods, set ``scan_en`` to 0
   and give the capture pulses on ``clk`` at 100 MHz. Stop ``clk`` low and set
   ``scan_en`` to 1.
6. Unload while the next pattern loads, as in steps 3 and 4.
7. To leave test, stop both clocks low, set ``scan_en`` and then ``test_mode`` to 0,
   and assert ``rst_n`` to the block and its partners before functional traffic.

Chain i starts on phase i mod 4 and has 459 or 460 flops (Scan chains in placement
order). Chains 13, 18 and 23 end on phase 0 through a lockup latch, and every other
chain ends on its starting phase. The kit's scan flop has only an inverted output,
so a bit reaches ``scan_out[i]`` inverted once for each flop that it passed. The
chain order, which comes with the netlist, gives each chain's flops, phases and
latch.

MBIST is run in functional mode through a configuration packet from the L2 side
(opcode 4, start = 1). The block closes its CU ports, drains its misses and runs
March C- on all twelve macros in 2,560 cycles. ``bist_done`` and ``bist_fail`` are
then read, and a packet with start = 0 clears the tags and reopens the ports.

Timing model
============

The views are built by ``make handoff`` from the final database.

=========== ============================================================================
View        Content
=========== ============================================================================
GDS         the block's layout, with the kit's cells and the RAM macros as empty cells
LEF         the abstract, with pins on M4 to M7, routing obstructions and power on M9
Liberty     the block's timing model of the functional mode, one file per corner
netlist     the scan-inserted gate netlist, with the chain order
SPEF        the extracted parasitics of the routed block
SDC         the constraints of each mode (func, shift, capture, bist) with the port
            budgets
=========== ============================================================================

The timing of the block, and of its models, rests on these conditions.

====================== ============================= ==================================
Condition              Slow corner                   Fast corner
====================== ============================= ==================================
cell libraries         ASAP7 SS, 0.63 V, 100 C       ASAP7 FF, 0.77 V, 0 C
RAM macros             typical view only (0.7 V,     the same view, 0.90 early derate
                       25 C), 1.10 late derate
cells and nets         5% derate (0.95 early, 1.05   the same
                       late)
clock uncertainty      28 ps setup, 8 ps hold        the same
parasitics             one OpenROAD extraction with  the same file
                       the kit's rules
====================== ============================= ==================================

Every arc and timing figure that passes through a RAM macro is an estimate, because
the kit gives the macros a typical view only. Sign-off also times the TT corner and
all four modes (First sign-off run). The models cover the functional mode only, and
the models are written from the functional SDC without its driving cell, port
delays, loads or derates, so they carry neither derates nor uncertainty.
The models carry a combinational arc from ``rst_n`` to each of the 18 outputs behind
the reset synchronizer (``cuN_req_ready``, ``cuN_rsp_valid``, ``l2_req_valid``,
``l2_rsp_credit``) and from ``trst_n`` to ``scan_phase`` (its falling edge only). These
arcs are how a chip-level timer sees the reset assertion through the block, so they
are part of the models. ``make check-views`` holds every setup, hold,
clock-to-output and combinational arc of each model to flat timing of the netlist
with the SPEF at the same corner, within 1% or 2 ps, whichever is larger, with no
load on the outputs. At a 5 fF port load the models read early by up to 4.4 ps where
the block's wire to a port is long (``l2_req_addr[14]`` at the fast corner). A model
holds only the latest clock-to-output arrival of an output, and the earliest is up to
336.1 ps earlier at the slow corner (239.6 ps at the fast one), so hold at the chip
level cannot be judged on these models. The views were built and checked from the final
database of the second run of run record "Clock balance on the slew stage's extraction", and none has
been read back by a top level.

Power
=====

============================================= ============== ============================================
Mode                                          Power          Run
============================================= ============== ============================================
func, the bench's all-CU hit-and-fill load    114.3 mW       Clock balance on the slew stage's extraction, second run
shift                                         not measured   --
capture                                       not measured   --
bist                                          not measured   --
============================================= ============== ============================================

The macros' part of the workload figure rests on the estimated SRAM power (3.0 mW
per ``fakeram_256x128`` and 1.2 mW per ``fakeregfile_64x64`` at full rate, 0.1 mW in
shift), so it is an estimate. Shift draws each phase's energy within its 2.5 ns
window, and its drop is given under Power grid and bumps.

Known limits
============

The block is not signed off. The whole sign-off run, every stage built by ``make``
(RTL b685634 with the SDC of d46db98, the flow of 9a95a2e; run record "Clock
balance on the slew stage's extraction", second run), fails the slack and electrical checks and
passes the rest, the clocks group included, and the project's own checks that it
runs all pass (63.8 ps of skew within ``clk``). Hold is met in every mode (+6.7 ps).
Detailed routes differ from build to build, so a rebuild's figures move. Every open
item of the sign-off stands below.

======================== ===========================================================================
Open item                Figure
======================== ===========================================================================
slack                    func and bist setup -10.8 ps at SS (32 and 25 endpoints, TNS -157.8 and
                         -152.8 ps), worst from the L2 link's beat read register to bank 3's miss
                         table buffers; hold met in every mode at every corner
electrical               8 leaf buffer inputs below bank 0's request gates for phases 2 and 3
                         over the 320 ps slew limit at SS (worst 355.3 ps), in every mode
======================== ===========================================================================
