ECO stage in the flow
=====================

This record follows the ECO stage from its abort on the fifth routed database
(see "Fifth routed database", section The ECO stage) into the flow, and the
sixth database's detailed route. Two databases are judged here:

- the fifth routed database with the ECO stage of 15ce85e (the abort fixed, the
  clock balance still in the stage), judged by sign-off groups in folders of
  their own;
- the sixth database (the fifth's placement, the tree and global route of
  cf46729), routed, with the ECO stage of fbd2d75 (no balance in the stage, slew
  repaired 30% under the limit).

Both ran in clones of the repository, the fifth's at b256335 and the sixth's at
f88063d, whose flow files for the stages up to the detailed route are those of
their commits. The ECO stage's two files (``flow/eco.tcl`` and
``flow/eco_clock.tcl``) of the commit named were copied in for that stage alone,
so that ``make`` did not see its inputs change and rerun the global route. The
ECO stage and the final stage were run by the commands that ``flow/flow.mk``
gives, with the same thread counts (five threads for the fifth's ECO, whose
cores were shared). The copy is why these databases are not ``make`` output of
one commit: the global route stage sources ``flow/eco_clock.tcl`` too, and its
three changes since (a unique bypass list, no balance on extracted parasitics,
the slew margin in ``flow/eco.tcl``) do not change what that stage does, since
a duplicate bypass there would have aborted it as it aborted the ECO.

Sixth database: detailed route
------------------------------

The route took 8,232 s on ten threads, the final stage 75 s. Markers after each
of its nine passes: 44,602, 8,529, 7,351, 418, 36, 12, 9, 9 and 0. The fifth
took 9,389 s and 17 passes to reach no marker.

.. image:: img/route_sixth.png

The picture is the final stage's routing picture of the sixth database before
the ECO stage (``reports/final_routing.png``, half size).

The ECO stage's extraction of the routed database, before any edit, compared
with the fifth's:

=============================== ================ ================
Figure (ECO's extraction)       Fifth            Sixth
=============================== ================ ================
setup WNS / TNS at SS           -77.2 / -8,421   -69.7 / -2,142
hold WNS at SS / FF             -27.9 / -13.8    -24.2 / -24.2
slew violations                 561              619
=============================== ================ ================

The macro leads took the TNS down by three quarters, and the worst path is now a
bank's ``rsp_mask`` register into a port's return register, across the block: its
clock comes 439.8 ps late at the bank and 344.4 ps at the port, so 95 ps of the
spread between the trees stands against it, and three repair buffers in a row
carry its select to 256 bits. Next come a port's ``aged`` register into a bank's
T request register (-48.1 ps, the fifth's worst class). Hold at FF is a miss
table line into a data macro's write data (-24.2 ps).

The fifth database with the ECO stage
-------------------------------------

The stage's own extraction and sign-off agree to the tenth of a picosecond on
setup and hold. Sign-off ran in three groups (timing, layout, decks) on five
threads in all, beside the sixth database's ECO stage:

================================ ========================= =========================
Check                            Fifth routed database     Fifth with the ECO stage
================================ ========================= =========================
setup func / bist at SS          -77.2 / -77.2 ps          -54.8 / -54.8 ps
endpoints, TNS (func)            395, -8.42 ns             128, -2.43 ns
hold at SS / FF                  -27.9 / -13.8 ps          -40.3 / -18.5 ps
slew pins at SS / TT / FF        542 / 172 / 209           167 / 119 / 131
IR drop VDD / VSS                1.67% / 1.54%             1.67% / 1.54%
power (TT, workload)             113.5 mW                  113.6 mW
routing, placement, grid, macros pass                      pass
LVS                              pass                      pass
DRC (101 of 504 windows)         pass                      pass
skew within clk (own check, SS)  113.3 ps                  105.9 ps
skew within the shift phases     70.8, 100.8, 98.3, 101.4  61.0, 71.5, 68.8, 101.1
phase offsets                    2,488.7 to 2,506.2 ps     2,488.8 to 2,505.8 ps
SLVT share, hold buffers         5.9%, 6.00%               5.9%, 6.10%
================================ ========================= =========================

The own checks ran with sign-off's SS parasitics from the timing group
(``make check-skew check-shares SPEF_DIR=...``); ``make check-ir-shift`` passes
at 0.63% and 0.54% at 1.25 times, as on the fifth database.

The failing setup endpoints of func at SS, by start and end (sign-off's
``timing/func/SS/sta.tsv``):

========================================================= =========
Start and end                                             Endpoints
========================================================= =========
reset synchronizer into banks' ``lru_q``, ``d_mask_q``    48
reset synchronizer into ``cu*_rsp_valid`` outputs         3
``u_l2_link.slot_cus`` into T request registers           32
``u_l2_link.slot_cus`` into miss table waiter registers   20
``u_l2_link.slot_cus`` into a queue gate                  1
``u_l2_link.slot_valid`` into queue gates, T request      9
fill select into data macros' write data                  18
========================================================= =========

The ports' ``aged`` registers into the T request registers, the fifth's worst
class (120 endpoints), are gone: the ECO's setup repair took them.

The clocks check passes 35 of its 41 items (31 before the ECO). It misses on port
register skew at SS in func and bist (42 of 3,681 registers over 46.9 ps from the
mean, against 145; the worst ``g_port[6]``'s output register, 63.9 ps late) and
on clock pin slew at TT in four modes (38 pins over 60 ps, against 129; the worst
136.9 ps at ``g_port[6]``'s ``rsp_wave`` register, on a net that the balance
changed). TT and FF port skew now pass.

The worst setup path is the reset synchronizer into a bank's ``lru_q`` (delayed a
second time by the stage's balance), and the worst hold path the shift path from
``g_port[6]``'s replay queue into its input register, whose gate the balance took
off a delay buffer. Both are the stage's own doing, and the balance was taken out
of it (f7305a9). The same balance took skew within ``clk`` from 113.3 to 105.9 ps
and brought three of the four shift phases under 80 ps, so taking it out gives
that back; a balance that leaves alone the units that launch failing paths, and
judges a bypass on routed parasitics, is not written yet. The worst slew pins are the SE pins of the phase 3 clock gate
and its clones in bank 0's data register, on ``scan_en`` (0.463 ns against 0.32),
which were over the limit before the stage too and got worse; that is why repair
now aims 30% under the limit (fbd2d75). The netlist simulations (scan through 32
chains, MBIST on 12 macros, the four-state reset), ``make handoff`` and
``make check-views`` pass on this database.

The sixth database's ECO stage
------------------------------

The flow's ECO stage (fbd2d75: no balance, slew 30% under the limit) ran on the
sixth database on ten threads. Repair found 754 slew violations and put in 926
buffers on 725 nets; setup repair resized 92 cells and hold repair added 462
buffers. The incremental global route rerouted 2,480 nets and took 1,328 s, with
no overflow. It turned off the non-default rule on one clock leaf net to relieve
congestion (GRT-0273).

The detailed route stopped twice on DRT-1231 (a pin with no access point), on
nets that the stage had not touched: first 5 minutes into its first pass on the
SE pin of a T request flop, then in its third pass on the D pin of a miss table
line. Each time the stage removed that net's wires and started the router again
from its first pass. The third attempt got past both: markers 22,781, then 777,
91 and 61, and 59 at 60% of its fifth pass, when the runs were
stopped. So the sixth database has no ECO output, and none of its figures
here is a sign-off figure.

The sixth database's ECO stage, second run
-----------------------------------------

Two changes went into the stage for this run (c4dec63). Setup repair now aims
15 ps over the target on every violating endpoint, since on the fifth database
repair had ended at 0 ps on its estimates and the routed result read -54.8 ps.
And on DRT-1231 the stage releases every signal net of the cell that owns the
named pin (its clock net keeps its wires), with up to five restarts, since the
two pins named in the first run had no changed cell within 4 um. The run was on
ten threads, on the same sixth database (its ECO stage and final stage from
c4dec63, the stages before from the commits named at the head of this record).

What the stage did, from its log:

=========================================== =====================================
Step                                        Result
=========================================== =====================================
extraction before any edit                  setup -69.7 ps (TNS -2.14 ns), hold
                                            -24.2 / -24.2 ps, 619 slew violations
slew repair                                 754 violations, 926 buffers on 725 nets
setup repair (+15 ps margin)                276 endpoints, 98 cells resized, 27
                                            buffers
hold repair                                 462 buffers
incremental global route                    2,533 nets, no overflow, 766 s
detailed route, attempt 1                   DRT-1231 on the SE pin of
                                            ``g_bank[2]`` T request ``q[42]``,
                                            5.5 minutes into pass 0 (the pin of
                                            the first run: the stop repeats)
detailed route, attempt 2                   the cell's four signal nets released;
                                            0 markers after 20 passes (23,968,
                                            1,278, 736, 60, 29, 29, 5, 5, 4, 4, 4,
                                            3, 3, 1 ... 0) in 1 h 37 min
whole detailed route step                   7,065 s; 1,415 cells added, 139
                                            resized, 1,338 nets rerouted
=========================================== =====================================

So the stage's route now ends with no marker on the sixth database too. But its
output is worse than its input. On the stage's own extraction after the route:

=============================== ================= =================
Figure (ECO's extraction)       Before the stage  After the stage
=============================== ================= =================
setup WNS at SS                 -69.7 ps          -207.4 ps
setup TNS, endpoints            -2.14 ns          -28.8 ns, 560
hold WNS at SS / FF             -24.2 / -24.2 ps  +6.1 / +1.7 ps
slew violations                 619               371
=============================== ================= =================

Sign-off groups were started on this output and stopped before they ended, so
none of these is a sign-off figure. The failing setup endpoints by class, from
the stage's report after the route:

=============================================================== ========= =========
Start and end                                                   Endpoints Worst (ps)
=============================================================== ========= =========
``u_l2_link.beat_read_q`` into miss buffer lines                80        -207.4
the same into the miss buffer line gates' enables               many      -119 to -25
``bist_fail`` from a data macro                                 1         -141.3
``rsp_mask`` into the ports' return registers                   40        -140.7
``c_fill_select`` into a data macro's write data                2         -50.9
=============================================================== ========= =========

The cause is the incremental route's detours. The worst path runs through a new
slew repair buffer (``wire30834``) whose output net spans 88 um and was routed
336 um, on global route guides of about 463 um, into ``place16138``, a BUFx2
whose own net spans 27 um and was routed 104.5 um; that buffer's delay is
354 ps. Counted over the DEF's routed nets, nets with a span over 20 um routed
over three times their span rose from 52 before the stage (at most 4.68 times)
to 235 after it (at most 11.5 times), and those over twice from 715 to 981. The
global route guides were already this long, so the detours come from the
incremental global route around wires that the route left in place, not from the
detailed router.

A probe on the same edits, stopped after the incremental global route, compared
its layer adjustments: with those of this run (M2 0.25, M3 0.2, M4 to M7 0.1),
130 of the 439 rerouted nets over 20 um had guides over three times their span
and the route took 800 s; with M2 0.1, M3 0.05 and M4 to M7 0.0, 101 did, in
96 s, and ``net16138``'s guides fell from 164 to 43 um. The stage now uses the
smaller adjustments and, after its incremental global route, writes the detour
count (``reports/eco_detours.txt``) and setup and hold on the global routes
(``grt_*`` in ``reports/eco_summary.txt``), so that a bad route can be judged
before the detailed route (2e430b8). That gain is modest; the likely cure is a
second repair on global route parasitics of the rerouted nets before the
detailed route, or a smaller footprint for the slew repair, and neither has been
written or run.

The final routing picture of the sixth database with this ECO output
(``reports/final_routing.png`` of its final stage, half size):

.. image:: img/route_sixth_eco.png

What was not run
----------------

No whole ``signoff run`` was made, so ``runs/signoff.csv`` was not renewed. The
hand-off simulations (``make handoff-sims``) were not run on the ECO'd hand-off
netlist, only the final netlist's simulations. The sixth database was not judged
by sign-off, with or without the ECO stage. The ECO stage of fbd2d75 wrote no
database; that of c4dec63 wrote one, judged only by the stage's own extraction.
The stage of 2e430b8 has run only as the probe above, to its incremental global
route.
