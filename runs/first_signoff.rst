First sign-off run
==================

The whole ``signoff run signoff/sastamala_ifu.toml -j 12`` was made on the first
routed database (First routed database): GDS, final netlist and database of the
clock tree of 3c7e819 and the flow of 97121b4, RTL of b154945. It timed func,
shift, capture and bist at SS, TT and FF with the extracted parasitics. The
project's own checks ran on the same database and netlist afterwards, the skew
and drop checks with sign-off's SS parasitics.

The first attempt did not finish. After 95 minutes every check but eight had
its verdict, and the timing audit of shift mode was still working when the
session ended. The run was made again whole with ``-j 9 --record`` on the same
database, with the configuration and constraints of 007c4d2 (shift mode's data
ports timed against each phase, the reset crossing listed for capture and the
two constant outputs listed). It took 126 minutes, 78 of them in the shift
audit, and gave every check a verdict::

    SIGNOFF FAIL sastamala_ifu (not signed off): 22 passed; failed: structure, crossings,
      clocks, record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt,
      levels, faults

Structure, crossings and record failed only on rows of ``signoff/pending``
under which nothing failed any more. Those rows are removed, and
``runs/signoff.csv`` now holds the run's 18 main figures.

What passed
-----------

- Function: design, bench (hits per cycle 4.0, hit latency 7), coverage (100% of
  lines and branches), mutants (28 of 30, 20 of 20), goals, and the bench on the
  synthesized and final netlists (gatesim).
- Logic: size, equivalence of the final netlist to the synthesized one and to
  the RTL (with ``scan_en`` and ``test_mode`` at 0), structure with the lockup
  latches and the two constant ``l2_req_id`` bits listed, and crossings.
- Layout: placement, grid, routing (the router's checker run afresh, with no
  open, short or wire outside the die), power, DRC (the flow's deck on 101 of the
  die's 504 windows, only markers in the 16 rules that stock blocks break too)
  and LVS, with the two RAMs as black boxes.
- Timing: corners, parasitics, sdc, constrained, exceptions and macros. Power is
  114.1 mW at the workload.

What missed
-----------

Setup at SS misses in func and bist, with capture met::

    fail setup/func/SS: -0.1633 ns (at least 0), g_bank[2].u_bank.u_c_request.q[51]$_DFF_P_/QN
        to g_bank[2].u_bank.u_data_west.u_macro/wd_in[114]; 1271 of 33630 endpoints miss, by 33.53 ns in all
    fail setup/bist/SS: -0.098527 ns (at least 0), g_bank[2].u_miss.waiter_valid_q[2]$_SDFF_PN0_/QN
        to u_l2_link.slot_cus[4]$_SDFF_PN0_/D; 945 of 33373 endpoints miss, by 21.88 ns in all

The worst func path ends at a data macro's write data, which hold repair had
given a 197 ps ``HB4xp67`` delay cell for the macro's 50 ps hold, and the macro
is clocked 45 ps ahead of the register that launches it::

     1   11.1150    0.2648    0.1973    1.3259 ^ hold34509/Y (HB4xp67_ASAP7_75t_R)
                    0.0872    0.0005    1.4461 v g_bank[2].u_bank.u_data_west.u_macro/wd_in[114] (fakeram_256x128)

Hold misses by 91 to 97 ps at SS in every mode on ``scan_in[27]`` into a
chain's first SI pin, whose flop the leaf balance clocked 95 ps after the mean.
In the first attempt shift also missed by up to 619 ps on 1,666 paths from the
CU inputs into scan flops' D pins, because shift timed the ports against
``tclk``, whose own registers have 30 ps of latency, while the phase trees have
about 700. Shift now times the data ports against each phase's mean arrival,
and those misses are gone.

Slew misses on 1,591 pins at SS in every mode, worst 1.49 ns at the clock gate
clones' SE pins. Placement buffered ``scan_en`` for the 404 gates; the clones
added 2,107 loads after that, and the clock tree stage did not buffer the net
again because case analysis holds it.

The drop at the workload's power, at TT with the bump feed points of
``signoff/bumps.toml``, is 12.53% on VDD against the limit of 2.4%::

    Supply voltage   : 7.00e-01 V
    Worstcase voltage: 6.12e-01 V
    Average IR drop  : 2.24e-02 V
    Worstcase IR drop: 8.77e-02 V
    Percentage drop  : 12.53 %

VSS drops by 9.51% (66.6 mV), also worst at a tag macro. The worst pins are
the four tag macros' supply pins, where each macro's power
is drawn at one point, and the drop rises towards the north edge. The top VDD
strap of M8 lies at y = 125 um, so the 48 um above it is fed from one side.

.. image:: img/ir_vdd.png

The map (``flow/ir_map.py`` from ``ir/VDD.voltage.csv``) gives each micron the
worst drop of the pins in it, blue for none and red for the worst; macros are
black.

The clocks check, which had no verdict in the first attempt, fails on three
counts. ``tclk`` drives the phase counter, its reset synchronizer and the
phase gates with no buffer between. 222 flops' clock pins see more than 60 ps
of slew at TT (worst 73.5 ps), behind leaf drivers with up to 29 flops. And 11
port registers lie more than 46.9 ps from the mean clock arrival, the reset
synchronizer 79 ps early and ``g_port[6]``'s ``ready_q`` 64 ps late. The
electrical check also finds 34 inputs (``scan_en``, ``test_mode`` and the scan
inputs) with no buffer ahead of their logic, since the flow's port buffering
skips inputs under case analysis and the scan inputs were tied off then.

Own checks
----------

=============================== =================================================== ========
check                           figure                                              verdict
=============================== =================================================== ========
``scan-shift``                  32 of 32 chains shift, capture and unload           pass
``mbist-netlist``               ``bist_done`` after 2,567 cycles, no fail bit       pass
``reset-x``                     no control output unknown after either reset        pass
``check-skew``, within clk      182.9 ps (372.5 to 555.4 ps), limit under 80        fail
``check-skew``, within phases   103.4 to 124.0 ps, limit under 80                   fail
``check-skew``, phase offsets   2,450.2 to 2,558.3 ps, 2,500 plus or minus 200      pass
``check-shares``, SLVT          8.1% of cells, at most 35%                          pass
``check-shares``, hold buffers  6.10% of cell area (7,461), under 8%                pass
``check-shares``, utilization   53.7% routed, 48.1% at the floorplan                figure
``check-ir-shift``              1.65% VDD, 1.48% VSS at 1.25 times, phase 0 worst   pass
=============================== =================================================== ========

The skew at the tree stage was 84.0 ps on placement estimates. On the extracted
routes it is 182.9 ps, so the leaf balance must be repeated on the routed
parasitics, which the flow does not do yet. The skew check first stopped on 25
drivers without parasitics, the unloaded leaf buffers (First routed database);
it now counts drivers that drive nothing apart.

Hand-off views
--------------

``make handoff`` built every view from the same database in about ten minutes:
the GDS, an abstract LEF, the SPEF from OpenROAD's extraction, a Liberty model
at the slow and the fast corner, the SDC of each mode as the timer writes it,
the final netlist and the chain order. None of the views has been read back by
a top level yet.

Next work
---------

- Buffer ``scan_en`` after cloning (in the flow from f0edd20), and remove the
  unloaded leaf buffers.
- Buffer ``tclk`` and the unbuffered inputs, upsize the leaf drivers with slow
  clock pins, and balance the leaves again on the extracted routes, as a
  scripted ECO stage on the routed database.
- Give the macro write-data paths fast hold buffers, or clock the data macros
  later, and repair setup on the routed database by ECO.
- Feed the north edge and the tag macros: M8 and M9 nearer the edges, and the
  macros' supply pins joined by more of the grid.
