# Sastamala IFU

The Sastamala IFU is the instruction cache that the eight compute units (CUs) of one GPU shader array share. It holds 32 KB in four banks of 8 KB, with 64-byte lines interleaved across the banks at 64 bytes, and returns one 32-byte fetch per bank per cycle. Each bank has 2-way tags with parity in one 64x64 register file and data in two 256x128 single-port macros, so the block carries twelve SRAM macros. Misses to one line are merged in a per-bank miss table, and a credited L2 link carries line requests out and fills and configuration packets back. The block is built in ASAP7 at 1,067 MHz (0.937 ns) and signed off flat as `sastamala_ifu`, in four modes: `func`, `shift`, `capture` and `bist`.

![Routed layout of the eighth database with the ECO and reroute stages](runs/img/route_eighth.png)

The specification is in [doc/plan.rst](doc/plan.rst), the port-level contract in [doc/interface.rst](doc/interface.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is **not signed off**. The figures below are from one whole `make signoff` on a clean checkout of 3cded8f, the eighth routed database: every stage from synthesis, a route with no marker, the flow's ECO stage (989a323), its reroute stage (983231c) and the final stage (run record Slot copy in the miss tables). `runs/signoff.csv` holds that run's figures. Setup at SS in func and bist misses by 70.6 ps at 18 endpoints (TNS -398.1 ps), and 58 pins at SS are over the slew limit; these are the two open rows of `signoff/pending`. Everything else passes: hold in every mode at every corner, the clocks group (tree, clock pin slew, port registers within 46.9 ps of the mean), skew within `clk` and each shift phase under 80 ps, placement, grid, macros, routing, power, IR drop, parasitics, DRC, LVS, the function checks and the logic checks, and every own check. The run's verdict was SIGNOFF FAIL, because `signoff/pending` still held a clocks row under which nothing failed; that row is removed, and the clocks group alone, run again with the new file, passes 41 of 41 items. Each figure names its run record in `runs/`.

| Target (requirements) | Measured | Run |
|---|---|---|
| 1,067 MHz: setup in func, capture and bist at SS, 0.63 V, 100 C | func and bist -70.6 ps (18 and 17 endpoints, TNS -398.1 and -388.7 ps) in six classes, worst from the banks' `rsp_mask` into port 3's return register, clocked 78.4 ps ahead of its launch; capture and shift met; the slot path into the miss tables, the worst before 3cded8f, no longer fails | Slot copy in the miss tables |
| Hold in every mode at SS and FF | met in every mode at SS, TT and FF (worst +4.2 ps, shift at FF) | Slot copy in the miss tables |
| Hits per cycle, all CUs without bank conflicts: at least 4.0 | 4.0 | Slot copy in the miss tables, bench check |
| Uncontended hit latency: at most 7 cycles | 7 | Slot copy in the miss tables, bench check |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 19 of 20 on 3cded8f; the four survivors are those of Bench and mutants and of Grant loop from registered requests (one proved equivalent, one unreached), all listed in their records | Slot copy in the miss tables |
| Coverage: 90% of lines and branches | 100% and 100% (784 lines, 300 branches on 3cded8f), two exclusions with reasons | Slot copy in the miss tables |
| About 50,000 cells | 55,166 logic cells and 14,994 flops at synthesis of 3cded8f, `MISS_ENTRIES` = 2; the miss tables, banks, arbiters and the link exceed their estimates | Slot copy in the miss tables; Cell count by unit |
| Rectangle at 1.6:1, starting utilization 48% | 275.616 x 174.960 um die (48,221.8 um2, goal at most 48,400), fixed since RTL freeze; 48.2% at the floorplan, 53.3% routed | `make check-shares`, Slot copy in the miss tables |
| Port budgets: CU 375 ps, L2 470 ps, scan 4 ns | in the SDC of every mode; sign-off's sdc check | First sign-off run; CI's early run |
| SLVT at most 35% of cells | 6.2% of 75,985 cells | `make check-shares`, Slot copy in the miss tables |
| Skew under 80 ps within clk and each phase | 69.7 ps within `clk` over 14,990 flops; 66.3, 57.1, 64.5 and 56.3 ps within the four shift phases, with sign-off's SS parasitics | `make check-skew`, Slot copy in the miss tables |
| Phase offsets 2.5 ns plus or minus 0.2 ns at the flops | 2,457.8 to 2,521.6 ps | `make check-skew`, Slot copy in the miss tables |
| Hold buffers under 8% of cell area | 4.80% (5,785 cells) | `make check-shares`, Slot copy in the miss tables |
| Static IR drop 3% at 1.25 times (2.4% at the workload), workload and shift | workload 1.60% on VDD and 1.49% on VSS (sign-off's ir group, SRAM power estimated); shift 0.64% and 0.71% at 1.25 times (`make check-ir-shift`) | Slot copy in the miss tables |
| Signals on M1 to M7 | routed on M2 to M7 with no marker from the router, the ECO and reroute stages' routes too; sign-off's routing check passes, grid on M8 and M9 | Slot copy in the miss tables |
| DRC and LVS | DRC passes (0 violations) and LVS passes (black-box SRAMs, no device extraction in the kit) | Slot copy in the miss tables |
| 32 balanced scan chains; MBIST and shift simulation on the final netlist | 32 chains with 14,988 scan flops; shift, capture and unload pass on all 32, MBIST passes on all 12 macros, no control output unknown after either reset, on the final and on the hand-off netlist | `make scan-shift`, `make mbist-netlist`, `make reset-x`, `make handoff-sims`, Slot copy in the miss tables |
| Hand-off views | built from the eighth final database; `make check-views` passes (LEF, DEF, GDS, netlist, chains, and 7,004 Liberty arcs at each corner against flat timing) | Slot copy in the miss tables |

Every check that is not met stands in `signoff/pending` with its figure. The RTL was frozen at b154945 (see the plan, section RTL freeze) and changed four times since, each for a reason named in its commit: the scheduler view (648c4f1), the fill and BIST selects (bb433d0), the stage A grant loop (929751c), and each miss table's copy of the announced slot with the start-up credit held back a cycle in which a beat leaves (3cded8f), for the slot path into the miss tables and for a return credit that `make late-ready-credit` showed lost when `l2_req_ready` rose at edge 63 or later. The models, bench, mutants and coverage ran again on each, and each had a design review (see the review's Select review, Grant loop review and Slot copy review).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds our behavioural models of the two macros (simulation only) |
| `tb/` | the self-checking top-level bench, with CU, L2 and reference models |
| `model/` | the Murphi models of the messages and the bank pipeline |
| `constraints/` | one SDC per mode, with a shared file and the scan chain phase map |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages, with the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits, the generated bump feed points and the list of open items (`signoff/pending`) |
| `checks/` | the project's own sign-off checks on the final netlist and database, each with a damaged-input run |
| `doc/` | the plan, the interface, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, `jq` for `make late-ready-credit`, and, for `make model` only, the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 test` | the test command, which CI runs: the bench, mutants and coverage through `signoff`, synthesis and global placement, `signoff run --early` on the placed database, the floorplan check with its failure on a damaged database, and the ECO stage's SPEF copy script on a small case and a cut-off one (`make check-spef-drop`), and `make late-ready-credit` |
| `make bench`, `make mutants`, `make coverage` | one function check alone, through `signoff` |
| `make model` | the Murphi models (outside CI; about ten minutes on four threads) |
| `make synth`, `make floorplan`, `make global-place`, `make chains`, `make place`, `make place-report`, `make place-modes`, `make cts`, `make global-route`, `make route`, `make eco`, `make reroute`, `make final` | the flow stage by stage; each stage reads the database of the one before from `build/flow/` and reruns only when an input's content changes |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the project's own checks below (hours; outside CI); `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make scan-shift`, `make mbist-netlist`, `make reset-x` | the Icarus runs of the final netlist: scan shift through all chains, MBIST, four-state reset |
| `make check-skew`, `make check-shares`, `make check-ir-shift` | skew and phase offsets, SLVT and hold-buffer shares with utilization, and static drop in shift, on the final database with sign-off's parasitics |
| `make scan-shift-bad` and the other `-bad` targets | each own check on a damaged input, passing only when the check fails |
| `make handoff` | the hand-off views in `build/handoff/`, all from the final database: GDS, abstract LEF, Liberty per corner (estimates, see their headers), SPEF, SDC per mode, netlist, chain order, a README of the views and their md5 sums |
| `make check-views` | the views against each other: LEF size, pins, layers and sides against the DEF and the GDS, netlist ports against the LEF, the chain order against the netlist's scan connections, and each Liberty arc against flat timing of the netlist at the same corner (within 1% or 2 ps) |
| `make check-views-bad`, `make check-views-bad-liberty` | the view check on a LEF with one pin on the wrong edge and on a slow model with one setup arc 30 ps too large, passing only when the check fails |
| `make handoff-sims` | scan shift, MBIST and the four-state reset simulation on the hand-off netlist and chain order |
| `make eco` | the ECO stage on the routed database: extraction, buffers on `tclk` and the unbuffered inputs, leaf drivers sized for clock slew, slew, setup and hold repair, the incremental global route, a second setup and hold repair with the rerouted nets on their global routes and the rest on the extraction, and the changed nets routed again; `make reroute` reads its output. `ECO_STOP=global_route` stops it before the detailed route, with its detour count and timing on the global routes in `reports/eco_summary.txt`. The leaves are balanced on the global routes only (see Fifth routed database, section The ECO stage) |
| `make balance-stop-bad` | the global route stage's sub-tree balance with its edit routed by a second plain global_route, which must stop with FLW-0121, and with the stage's incremental route, which must not stop; both pass on the balance fix's global route stage (Reroute stage on the ECO stage) |
| `make reroute` | the reroute stage after the ECO stage: nets routed at more than three times their span (twice where the driver's setup slack is under 20 ps) lose their wires and take guides from a global route of their own, then slew, setup and hold (with `scan_en` free) are repaired on the extraction, and the changed nets are routed again; `make final` reads its output. `ECO_STOP=global_route` stops it before the detailed route, with its timing in `reports/reroute_summary.txt` (Reroute stage on the ECO stage) |
| `make late-ready-credit` | the bench's `+test=late_ready` in Verilator: the L2 partner raises `l2_req_ready` late and answers the first request at once, and every return credit must come back; part of `make test`. It failed on the RTL of 929751c (a start-up credit and a beat's credit shared a cycle and one was lost) and passes since 3cded8f |
| `make classes STAGE=6_final MODE=func CLASSES_PARASITICS=FILE` | the failing endpoints of a saved stage grouped by start and end register, with counts, worst slack and clock arrivals, in one mode (func, capture or bist) on placement estimates or a SPEF; a diagnosis report, not a check |
| `make bumps` | regenerates `signoff/bumps.toml`, the bump feed points on the M9 straps, from the floorplan's grid |

The front stages run on eight threads, the back-end stages on six and detailed routing on ten. At these counts the tree stage repeated to the tenth of a picosecond in three rebuilds from clean checkouts, and the global route stage repeated in two runs on one day; the detailed route did not repeat (Sixth database rebuilt), and the global route stage of ac179a4 did not give the earlier sixth database's figures (Sub-tree balance on the global routes). CI (`.ci/run` on a clean checkout, with an empty HOME) took 705 s on a clean checkout of 80f0e84 beside a sign-off clocks run, 730 s on 8249412 beside the flow's global placement and tree stages, and 557 s on 38cd663 beside the tree and global route stages, on a machine where synthesis took 4 minutes and global placement 202 to 258 s. Earlier runs on a slower machine took 1,124 to 1,627 s (1,256 s on fcfa81e beside sign-off's clocks check on four jobs), over the 20-minute aim in all but one, with synthesis (about 7.5 minutes), the grid (2 minutes) and global placement (about 10) as most of it.
