Clean build from the checkout
=============================

``make signoff`` on a clean checkout of 1bf4f1a did not give the figures of run
record "Slew stage on the clean-up stage's database": sign-off's clocks and
electrical groups failed, and setup at SS read -75.6 ps against the recorded
-31.4 ps. This run builds every stage from synthesis to GDS by ``make`` in one
clean checkout (RTL b685634, SDC of d46db98, the flow of 1bf4f1a, whose flow files
equal 4cd8adf's), with the committed thread counts (eight, six, and ten for
detailed routing), and then runs the whole ``make signoff SIGNOFF_FLAGS=--record
THREADS=14``.

Where the recorded database came from
-------------------------------------

The stages up to the tree repeat the recorded ones. The global route stage does
not::

    figure                         recorded tenth     this build
    tree stage setup WNS, SS       0.0 ps             0.0 ps
    tree stage hold WNS, FF        +4.7 ps           +4.7 ps
    tree stage hold cells          5,542              5,542
    tree stage skew (estimate)     61.3 ps            61.3 ps
    global route setup WNS/TNS     -5.0 / -9.5 ps     -32.5 / -552.4 ps
    global route hold, FF          -18.9 ps           -27.7 ps
    skew, global route stage       76.4 ps            81.7 ps

The global route stage was run a second time here from the same tree stage
database, outside ``make``, at the same six threads and into its own folder; its
summary (``reports/grt_summary.txt``) equals the first line for line. The stage
therefore repeats, and the tenth database's global route (run record Tenth routed
database, section Stages: "ran with the scripts of a913a3c at six threads outside
``make``, as a trial with a report of the latest units appended, and its database
was taken as the stage's output") is not what the committed flow builds. Every
later recorded stage, and the recorded sign-off figures in ``runs/signoff.csv``
before this run, were built on that trial's database.

Stages of this build
--------------------

Stage times from ``logs/stage_times.txt``: global placement 271 s, detailed
placement 135 s, tree 793 s, global route 666 s, detailed route 3,349 s (clean
after six optimization passes), ECO 4,698 s (route clean on its second attempt,
after DRT-1231 on ``g_port[5].u_port.u_input.q[14]``'s SI pin), clean-up
2,372 s (route clean on its first attempt), slew 3,565 s (route clean on its
second attempt, after DRT-1231 on ``g_bank[3].u_bank.u_data_register.q[34]``'s D
pin), final 54 s.

Each stage's own extraction at its end (the flow's SDC, SS for setup and slew):

============================ ================== ================== ==================
Figure                       ECO stage          Clean-up stage     Slew stage
============================ ================== ================== ==================
setup WNS / TNS, SS          -88.3 / -1,916 ps  -42.5 / -317 ps    -64.8 / -5,749 ps
hold WNS, SS / FF            +6.5 / +3.4 ps     +10.2 / -1.4 ps    +10.2 / +7.0 ps
slew pins, SS                76                 85                 8
skew within clk              98.7 ps            99.4 ps            99.2 ps
sub-tree skews               68.8 56.8 98.7     70.6 56.8 88.3     70.7 56.8 88.2
                             74.9 ps            79.6 ps            79.4 ps
============================ ================== ================== ==================

The slew stage took 493 pins on 68 nets as targets (two clock nets left out),
buffered 17 weak drivers and split the rest. Its global routes read setup at
-9.3 ps (TNS -144 ps) and hold at FF -1.4 ps, so hold was repaired there; it
added 393 cells in all and 261 nets were routed again. On its extraction after
the detailed route setup read -64.8 ps (TNS -5.75 ns): the worst path now runs
from ``l2_rsp_valid`` through a hold buffer (HB4xp67, 130 ps at SS) into an L2
link beat gate's enable. The 8 slew pins left are the leaf buffer inputs on the
two clock nets named below.

The recorded stages read -40.2, -31.5 and -31.4 ps of setup and 60.8 to 61.0 ps of
skew after the clean-up stage. Here the clock arrivals of the ECO stage's
extraction already spread over 98.7 ps, and the clean-up stage's edits (a
``clk`` port buffer, delay buffers ahead of 30 ps early groups, six leaf drivers
one size up, five unloaded clock buffers removed) left 99.4 ps. Its global routes
read the mean insertion at 384.3 ps against 432.6 ps before and 446.5 ps after on
the extractions: rerouted clock nets timed on their global routes read about 50 ps
early, so the stages' hold repairs on the global routes work on clock arrivals
that the routed wires do not keep.

On the clean-up stage's extraction two register-tree nets of bank 0's request
gates come over the slew limit at their buffers' inputs: the net of
``clkbuf_1_0_0`` below ``g_bank[0].u_bank.u_c_request.g_phase[2].u_gate`` at
355.0 ps and that of ``clkbuf_1_1_0`` below ``g_phase[3]`` at 331.0 ps. The slew
stage leaves clock nets alone.

A slew stage that sized clock drivers (dropped)
-----------------------------------------------

049b558 made the slew stage take every clock gate and clock buffer one size up
whose flop clock pins read over 62 ps at SS, or whose buffer and gate inputs read
over 240 ps, on its extraction. On the detailed route's database of this build,
as a dry run that stopped after its lists (``SLEW_STOP=targets``), it listed 95
drivers and their clock pins read 44 to 49 ps after the swaps on the same wires.
On the clean-up stage's database it took 87 drivers one size up (55 ICGx2, 16
BUFx12, 11 BUFx4, five BUFx6f). The global routes then read hold at -148.1 ps (a
bank 3 data macro's address register clocked at 235 ps against about 440 ps),
hold repair added 97 buffers, and after the detailed route the stage's own
extraction read setup at -178.8 ps (TNS -37.5 ns), hold at FF -8.1 ps and a skew
of 118.7 ps within ``clk``. A driver's size moves its flops' clock, and no stage
balances the tree after the slew stage, so 4cd8adf took the change out and the
slew stage ran again as committed before. Sign-off was started on that database
and stopped before it ended; none of its figures is used.

Sign-off
--------

One whole ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on this build's
final database (``runs/signoff.csv``), with ``signoff/pending`` as committed in
c64db26. The verdict was SIGNOFF FAIL::

    OPEN  electrical   13 of 25 items passed
      fail slew/func/SS: 8 pins over; worst clkbuf_leaf_1_g_bank[0].u_bank.u_c_request.
        g_phase[2].u_gate.clk_regs/A 0.3549 ns (at most 0.32)   (the same in shift,
        capture and bist; 6 pins at TT, 7 at FF)
    OPEN  slack        94 of 96 items passed
      fail setup/func/SS: -0.064851 ns, l2_rsp_valid to u_l2_link.g_beat[0].u_beat.
        g_phase[3].u_gate.u_icg_clone7/ENA; 214 of 34162 endpoints miss, by 5.757 ns in all
      fail setup/bist/SS: -0.064851 ns, 144 of 33902 endpoints miss, by 4.623 ns in all
    OPEN  clocks       31 of 41 items passed
      fail port_skew/func/SS/clk: 0.054887 ns (at most 0.04685),
        g_port[1].u_xbar.rsp_wave[1]$_SDFFE_PN0P_/CLK at 0.4719, mean 0.417
      fail slew/func/TT: 80.389 ps (at most 60), g_bank[2].u_bank.d_mask_q[3]$_SDFF_PN0_/CLK;
        61 of 14997 pins over          (the same in shift, capture and bist;
                                        port_skew 53.3 ps at TT, 52.0 ps at FF)
    FAIL  record       0 of 1 items passed
      fail pending/*: nothing fails under the pending row sastamala_ifu:record: remove the row

With ``--record`` the record check writes the figures and compares none, so the row
that the interim pending list held for it failed; it is removed. The other 25
checks passed (DRC, LVS, routing with 0 opens of 80,066 signal nets, IR at 1.62%
on VDD and 1.59% on VSS, power 114.3 mW at TT, gatesim, equivalence, the function
checks with 4.0 hits per cycle, latency 7, 100% line and branch coverage and the
mutants as before). Hold is met everywhere (+7.0 ps).

Another clean checkout's ``make signoff`` of the same flow files read setup at
-75.6 ps, clock pin slew up to 133.5 ps at TT on 59 pins, the port register 50.1
ps from the mean at SS, and 8 slew pins at SS with 346.2 ps the worst, on the
same leaf buffers. The two builds' detailed routes differ, so the figures of a
rebuild move by some picoseconds to tens of picoseconds; the record check allows
2% of the period (18.7 ps) on slack.

The project's own checks that ``make signoff`` runs after the command
(``scan-shift``, ``mbist-netlist``, ``reset-x``, ``check-skew``, ``check-shares``,
``check-ir-shift``) had not ended when the session that ran it stopped. They were
run to their end on this build's final database afterwards, with the sign-off run's
parasitics (run record "Clock balance on the slew stage's extraction", section The
flow as it stood): ``check-skew`` failed at 99.2 ps within ``clk`` and 88.2 ps
within ``tclk_ph2``, and the others passed. The hand-off views were not rebuilt
from this build.

.. image:: img/route_clean_build.png
   :width: 600

The picture is the final stage's routing picture (``reports/final_routing.png``).
