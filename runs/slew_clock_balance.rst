Clock balance on the slew stage's extraction
============================================

On the clean build of run record "Clean build from the checkout" the project's
``make check-skew`` failed and sign-off's clocks group failed. This record traces
the skew and the clock pin slew to their cause on that build's databases, adds a
clock balance on the extraction to the slew stage (422bf41) and runs the slew and
final stages again by ``make`` on the same build's clean-up database (first run).
It then traces the setup that the first run's sign-off lists to the slew stage's
hold repair, gives that repair a setup margin (9a95a2e) and runs the two stages
once more (second run). Every earlier stage is the clean build's, built by
``make`` with flow files equal to 1bf4f1a's; the later commits change only the
slew stage's script. Each run ended in a whole ``make signoff`` with the own checks.

The flow as it stood
--------------------

``make check-skew`` on the clean build's final database, with sign-off's SS
parasitics from its whole sign-off run, run before the change::

    FAIL skew clk: 99.2 ps over 14990 flops (arrivals 405.8 to 505.0, mean 447.3), limit under 80 ps
    PASS skew tclk_ph0: 70.7 ps over 3897 flops
    PASS skew tclk_ph1: 56.8 ps over 3737 flops
    FAIL skew tclk_ph2: 88.2 ps over 3690 flops (arrivals 5506.5 to 5594.7, mean 5538.8), limit under 80 ps
    PASS skew tclk_ph3: 79.4 ps over 3666 flops
    PASS offset tclk_ph0 to tclk_ph1 ... tclk_ph3 to tclk_ph0: 2472.1 to 2522.0 ps

The other own checks of ``make signoff`` passed on that database in the same
session: ``scan-shift`` (32 of 32 chains), ``mbist-netlist`` (12 macros),
``reset-x``, ``check-shares`` (SLVT 6.4%, hold buffers 5.80% of cell area,
utilization 48.2% at the floorplan) and ``check-ir-shift`` (0.60% on VDD and 0.62%
on VSS at 1.25 times). Sign-off's clocks group had failed on it (clock pin slew
80.4 ps at TT on 61 pins, port register ``g_port[1]`` ``rsp_wave[1]`` 54.9 ps from
the mean at SS).

Cause
-----

Read in diagnosis sessions (not part of the flow) that list the late rise arrival
and slew of every flop's clock pin at SS, each on a stage's database with that
stage's own extraction and the flow's SDC:

=================================== ============ =================== =========
Database, parasitics                Skew in clk  Range (ps)          Tree 2
=================================== ============ =================== =========
global route stage, its own routes  81.7         434.8 to 516.6      74.2
detailed route, ECO stage's input   99.8         384.6 to 484.4      99.8
ECO stage, its output               98.7         391.2 to 489.9      98.7
clean-up stage, its output          99.4         404.9 to 504.3      88.3
=================================== ============ =================== =========

(the first row is the global route stage's own summary). The global route stage
balances the register groups on the global routes' estimates, and the detailed
routes do not keep that balance; no later stage balanced the tree on an
extraction.

On the clean-up stage's extraction 116 flops lay more than 35 ps over the median
(446.1 ps), in nine register groups, and every one of them sat behind a delay
buffer. Eight of the nine hang below one net: the level-1 net ``clknet_1_0_0`` of
bank 0's request gate for phase 2, whose ``BUFx12`` driver at (126.8, 110.2) um has
13 loads. The eight loads on the late groups' paths lie between 25 and 139 um in x
and 126 and 168 um in y. On the ECO stage's extraction the driver's output is at
254.9 ps and those loads' inputs at 343.9 to 372.1 ps, 89 to 117 ps of wire. The
electrical group's 8 pins are inputs on this net and on its twin below the phase 3
gate (``clknet_1_1_0``). The ninth group is a clock gate of bank 1's delivery unit
behind a delay buffer on a leaf of bank 0's request gate for phase 3. The single
links and the lower links of the chain of two read 36.5 to 52.0 ps each on the ECO
and clean-up stages' extractions, and the links of the chain of four 25.4 to 64.4
ps::

    group (flops)                                 from the median   delay link above
    clock_delay_net_1_107323178 (16)              +57.0 ps          BUFx4
    clock_delay_net_3_126323368 (1, rsp_wave[1])  +57.2 ps          chain of four BUFx4
    clock_delay_net_1_109823203 (15)              +53.3 ps          BUFx4
    clock_delay_net_1_109623201 (9)               +50.9 ps          BUFx4
    u_d_delivery g_phase[3] u_icg_clone1 (1)      +49.8 ps          BUFx4
    clock_delay_net_1_111023215 (3)               +47.8 ps          chain of two BUFx4
    clock_delay_net_1_109223197 (30)              +47.6 ps          BUFx6f
    clock_delay_net_0_15822263 (11)               +40.7 ps          BUFx4
    clock_delay_net_1_109323198 (30)              +39.3 ps          BUFx6f

The flop ``g_port[1].u_xbar.rsp_wave[1]``, the port register over sign-off's limit,
is the one behind the chain of four.

On the early side, nine clock gates of sub-tree 0 (one or two flops each) lay 30
to 41 ps under the median. The two that were traced hang on leaves of bank 0's
request gate for phase 0, whose tree lost five unloaded leaf buffers in the
clean-up stage.

The clock pin slew came from the clean-up stage's own early-group buffers: each
``BUFx4`` went ahead of all the flops of its group, and three of them drove 24, 28
and 29 flops, whose clock pins read 83.8, 94.4 and 107.3 ps at SS on the slew
stage's extraction. Sign-off's worst
pin, ``g_bank[2].u_bank.d_mask_q[3]`` at 80.4 ps at TT, is one of the 29.

Change
------

The slew stage reads the last extraction before sign-off, and it routes what it
changes, so the balance goes there (``flow/eco_slew.tcl``, section CLOCK BALANCE ON
THE EXTRACTION). On the stage's own extraction, before its slew targets:

- A register group more than 35 ps over the median leaves as many links of the
  delay chain above it as bring its mean nearest the median, by the links' own
  delays on the extraction. Its pins move to the chain's input net; a link left
  without loads is removed. A net that feeds three or more clock buffers is no
  target.
- A group more than 30 ps under the median gets one ``BUFx4`` ahead of its clock
  gate, or ahead of the input of the leaf buffer that drives it alone, so that its
  flops keep their driver; a group that shares its net takes it ahead of its flops
  only with eight flops or fewer.
- A leaf buffer whose flops' clock pins read over 72 ps at SS is taken two sizes
  up (sign-off holds them to 60 ps at TT, about 73 ps at SS).

Every decision is taken on the arrivals before any edit, and the port budgets'
SDC is read again after the edits. The stage's hold repair on the global routes
follows as before.

First run: slew and final stages
--------------------------------

With the flow of 422bf41, ``make final`` ran the slew stage in 2,411 s (route clean on its first attempt)
and the final stage in 48 s. Its log lists 9 late groups taken off 10 delay links
(one group off two), 9 early clock gates delayed, and three of the clean-up
stage's buffers taken from ``BUFx4`` to ``BUFx8``. The expected offsets after the
moves were -9.0 to +13.3 ps from the median.

=============================== ================== ==================
Figure (the stage's extraction) Before the change  First run
=============================== ================== ==================
skew within ``clk``             99.2 ps            63.8 ps
arrival range                   405.8 to 505.0 ps  416.7 to 480.6 ps
sub-tree skews                  70.7 56.8 88.2     58.3 57.0 63.3
                                79.4 ps            63.5 ps
worst clock pin slew, SS        107.3 ps           70.3 ps
setup WNS / TNS, SS             -64.8 / -5,749 ps  -63.3 / -3,063 ps
hold WNS, FF                    +7.0 ps            +6.7 ps
slew pins, SS                   8                  8
=============================== ================== ==================

(before the change: the clean build's slew stage as recorded in "Clean build from
the checkout"). On the global routes the stage read 68.5 ps of skew, setup -9.3 ps
and hold -1.4 ps at FF; its hold repair added cells and the global routes then read
setup at -57.0 ps and hold at +3.4 ps. The 8 slew pins are the leaf buffer inputs
on ``clknet_1_0_0`` and ``clknet_1_1_0`` of bank 0's request gates for phases 2 and
3, which the stage leaves as they are.

First run: sign-off
-------------------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on the first run's
database, with ``signoff/pending`` as committed in ead91ce (the
clocks row taken out, since the stage's extraction read no clock pin over 70.3 ps
at SS and every port register within 10 ps of the mean). The command and the own
checks after it ran to their end, and ``make signoff`` ended with status 0. The
verdict was SIGNOFF OPEN::

    SIGNOFF OPEN sastamala_ifu (not signed off): 26 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   13 of 25 items passed
      fail slew/func/SS: 8 pins over; worst clkbuf_leaf_1_g_bank[0].u_bank.u_c_request.
        g_phase[2].u_gate.clk_regs/A 0.3552 ns (at most 0.32)  (the same in shift,
        capture and bist; 6 pins at TT, 7 at FF)
    OPEN  slack        94 of 96 items passed
      fail setup/func/SS: -0.06308 ns, l2_rsp_valid to u_l2_link.g_beat[0].u_beat.
        g_phase[3].u_gate.u_icg_clone7/ENA; 115 of 34162 endpoints miss, by 3.042 ns in all
      fail setup/bist/SS: -0.06308 ns, 108 of 33902 endpoints miss, by 3.037 ns in all
    PASS  clocks       41 of 41 items passed
      slew/func/TT: 57.917 ps (at most 60), g_bank[2].u_bank.d_mask_q[3]$_SDFF_PN0_/CLK
      port_skew/func/FF/clk: 0.043281 ns (at most 0.04685), g_bank[3].u_bank.lru_q[63]

Hold is met in every mode (+6.7 ps), IR reads 1.62% on VDD and 1.59% on VSS at
114.3 mW, and DRC, LVS, routing, gatesim, equivalence and the function checks pass
(4.0 hits per cycle, latency 7). The own checks::

    SCAN PASS: 32 of 32 chains
    MBIST PASS: bist_done after 2567 cycles, bist_fail all zero on 12 macros
    RESET PASS: no control output unknown after either reset
    PASS skew clk: 63.8 ps over 14990 flops (arrivals 416.7 to 480.6, mean 446.9), limit under 80 ps
    PASS skew tclk_ph0: 58.3 ps over 3897 flops
    PASS skew tclk_ph1: 57.0 ps over 3737 flops
    PASS skew tclk_ph2: 63.3 ps over 3690 flops
    PASS skew tclk_ph3: 63.5 ps over 3666 flops
    PASS offset tclk_ph0 to tclk_ph1 ... tclk_ph3 to tclk_ph0: 2473.6 to 2520.5 ps
    PASS slvt: 6.4% of cells (4981 of 78112), limit at most 35%
    PASS hold_buffers: 5.80% of cell area (7114 cells, 726.0 of 12526.6 um2), limit under 8%
    PASS floorplan_utilization: 48.2% in 2_6_scan.odb, target 48% +/- 1 point
    PASS drop VDD: 0.48% at the worst phase's power, 0.60% at 1.25 times
    PASS drop VSS: 0.50% at the worst phase's power, 0.62% at 1.25 times

Setup is a listed miss. Its worst slack (-63.1 ps) is better than the -70.6 ps
listed for the eighth database, but 115 endpoints miss in func with -3.04 ns in all,
against that database's 18 endpoints and -398 ps. ``make classes STAGE=6_final
MODE=func`` on sign-off's SS SPEF (a diagnosis report without sign-off's derates)
puts 83 of its 122 failing endpoints in the classes from ``l2_rsp_valid`` to the
enables of the L2 link beat gates' clones, which are clocked at 403 to 426 ps,
before the register at the mean from which the port budget counts. Every one of
those paths runs through the same hold buffer, ``hold31729`` (HB4xp67, 130 ps at
SS), ahead of four of the port's loads. The slew stage's hold repair on the global
routes inserted it: it is not in the clean-up stage's database, and the stage's
global routes read setup at -9.3 ps before that repair (73 hold buffers at a 10 ps
hold margin) and at -57.0 ps after it. The next classes are
``cu4_rsp_credit`` into port 4's bank request register (4 endpoints, -45.5 ps) and
the L2 link's beat read register into the miss tables' buffers (12, -11.1 ps).

``make handoff`` built the views from this database in 558 s, and ``make
check-views`` and ``make handoff-sims`` passed on them; the second run's views
replaced them.


Hold repair's setup margin
--------------------------

The slew stage's hold repair on its global routes ran with 10 ps of hold margin
and 10 ps of setup margin, and only because the global routes read a hold miss
(-1.4 ps at FF, the clean-up stage's figure). It added 73 hold buffers. One of
them, ``hold31729``, went ahead of four of ``l2_rsp_valid``'s loads. Setup at the
beat gate enables behind it read -57.0 ps on the global routes after the repair,
with 124.1 ps of that buffer in the path, so about +67 ps before it; the buffer is
60.4 ps at FF and 129.7 ps at SS on sign-off's parasitics.
The 10 ps margin did not keep the repair from spending more setup slack than the
path had at SS. 9a95a2e sets the setup margin of that repair to 80 ps, which covers
the buffer's difference between the corners with the old margin on top.

Before the change, the stage up to its hold step ran once outside ``make`` as a
dry run, with 80 ps, on the same clean-up database at the same ten threads and
into a folder of its own (its database was not kept): it added 91 hold buffers, and
its global routes read hold at FF +3.4 ps and setup -9.3 ps (TNS -136.6 ps) after
the repair, against -57.0 ps with 10 ps.

Second run: slew and final stages
---------------------------------

With the flow of 9a95a2e, ``make final`` ran the slew stage again on the same
clean-up database in 2,647 s (route clean on its first attempt) and the final stage
in 53 s. The clock balance made the same edits as in the first run, and the hold
repair added 91 hold buffers (401 cells in all).

=============================== ================== ==================
Figure (the stage's extraction) First run          Second run
=============================== ================== ==================
skew within ``clk``             63.8 ps            63.8 ps
sub-tree skews                  58.3 57.0 63.3     58.3 57.0 63.3
                                63.5 ps            63.5 ps
setup WNS / TNS, SS             -63.3 / -3,063 ps  -10.8 / -158 ps
hold WNS, FF                    +6.7 ps            +6.7 ps
slew pins, SS                   8                  8
=============================== ================== ==================

Second run: sign-off
--------------------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on the second run's
database (``runs/signoff.csv``), with ``signoff/pending`` as committed in bcfecb9
(rows for slack and electrical, with the first run's figures). The command and the own checks after it ran to their end, and ``make signoff``
ended with status 0. The verdict was SIGNOFF OPEN::

    SIGNOFF OPEN sastamala_ifu (not signed off): 26 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   13 of 25 items passed
      fail slew/func/SS: 8 pins over; worst clkbuf_leaf_1_g_bank[0].u_bank.u_c_request.
        g_phase[2].u_gate.clk_regs/A 0.3553 ns (at most 0.32)  (the same in shift,
        capture and bist; 6 pins at TT, 7 at FF)
    OPEN  slack        94 of 96 items passed
      fail setup/func/SS: -0.010779 ns, u_l2_link.beat_read_q[0]$_SDFF_PN0_/QN to
        g_bank[3].u_miss.g_entry[1].g_half[1].u_buffer.q[168]$_DFF_P_/D;
        32 of 34162 endpoints miss, by 0.1578 ns in all
      fail setup/bist/SS: -0.010779 ns, 25 of 33902 endpoints miss, by 0.1528 ns in all
    PASS  clocks       41 of 41 items passed
      slew/func/TT: 57.917 ps (at most 60), g_bank[2].u_bank.d_mask_q[3]$_SDFF_PN0_/CLK
      port_skew/func/FF/clk: 0.043279 ns (at most 0.04685), g_bank[3].u_bank.lru_q[63]

Hold is met in every mode (+6.7 ps), IR reads 1.62% on VDD and 1.59% on VSS at
114.3 mW, and DRC, LVS, routing, gatesim, equivalence and the function checks pass
(4.0 hits per cycle, latency 7). The next setup endpoints in the sign-off report
are bank 1's ``lru_q[40]`` (-9.5 ps) and the ``scan_phase[0]`` output (-8.1 ps).
Against the -70.6 ps, 18 endpoints and -398 ps listed for the eighth database,
the worst slack and the TNS are better and the endpoint count is higher. The own
checks::

    SCAN PASS: 32 of 32 chains
    MBIST PASS: bist_done after 2567 cycles, bist_fail all zero on 12 macros
    RESET PASS: no control output unknown after either reset
    PASS skew clk: 63.8 ps over 14990 flops (arrivals 416.7 to 480.6, mean 446.9), limit under 80 ps
    PASS skew tclk_ph0: 58.3 ps over 3897 flops
    PASS skew tclk_ph1: 57.0 ps over 3737 flops
    PASS skew tclk_ph2: 63.3 ps over 3690 flops
    PASS skew tclk_ph3: 63.5 ps over 3666 flops
    PASS offset tclk_ph0 to tclk_ph1 ... tclk_ph3 to tclk_ph0: 2473.6 to 2520.5 ps
    PASS slvt: 6.4% of cells (4981 of 78121), limit at most 35%
    PASS hold_buffers: 5.80% of cell area (7123 cells, 726.9 of 12527.5 um2), limit under 8%
    PASS floorplan_utilization: 48.2% in 2_6_scan.odb, target 48% +/- 1 point
    PASS drop VDD: 0.48% at the worst phase's power, 0.60% at 1.25 times
    PASS drop VSS: 0.50% at the worst phase's power, 0.62% at 1.25 times

Second run: hand-off
--------------------

``make handoff`` built the views from the second run's final database in 525 s.
``make check-views`` passed: LEF, DEF and GDS agree on size and on all 2,854 pins,
the netlist's ports match the LEF, the 32 chains trace through 14,988 scan flops,
and every setup, hold, clock-to-output and combinational arc of both models (7,044
at each corner, 38 of them from ``rst_n`` and ``trst_n``) lies within 2 ps or 1% of
flat timing; the largest difference was 0.00 ps. At a 5 fF port load the models
read early by up to 3.40 ps at the slow corner (``cu0_rsp_data[171]``) and 4.39 ps
at the fast one (``l2_req_addr[14]``), and the earliest clock-to-output arrival is up to 336.1 and
239.6 ps before the latest, which the models give. ``make handoff-sims`` passed on
the hand-off netlist and chain order (32 of 32 chains, MBIST on 12 macros, no
control output unknown after either reset).

.. image:: img/route_slew_balance.png
   :width: 600

The picture is the second run's final routing picture (``reports/final_routing.png``).
