# Sastamala IFU

The Sastamala IFU is the instruction cache that the eight compute units (CUs) of one GPU shader array share. It holds 32 KB in four banks of 8 KB, with 64-byte lines interleaved across the banks at 64 bytes, and returns one 32-byte fetch per bank per cycle. Each bank has 2-way tags with parity in one 64x64 register file and data in two 256x128 single-port macros, so the block carries twelve SRAM macros. Misses to one line are merged in a per-bank miss table, and a credited L2 link carries line requests out and fills and configuration packets back. The block is built in ASAP7 at 1,067 MHz (0.937 ns) and signed off flat as `sastamala_ifu`, in four modes: `func`, `shift`, `capture` and `bist`.

![Routed layout of the final stage after the slew stage's clock balance](runs/img/route_slew_balance.png)

The specification is in [doc/plan.rst](doc/plan.rst), the port-level contract in [doc/interface.rst](doc/interface.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is **not signed off**. The figures below are from one whole `make signoff SIGNOFF_FLAGS=--record THREADS=14`, with every stage from synthesis to GDS built by `make` and the project's own checks run after the command (RTL b685634, the SDC of d46db98, the flow of 9a95a2e, whose slew stage script the next commit changes in a comment only; run record Clock balance on the slew stage's extraction, second run, on the clean build of run record Clean build from the checkout); `runs/signoff.csv` holds that run's figures, and `make signoff` ended with status 0. Sign-off's verdict is SIGNOFF OPEN: 26 checks pass, and slack and electrical fail on items listed in `signoff/pending` with their figures. Setup at SS misses by 10.8 ps in func (32 endpoints, TNS -157.8 ps) and bist (25 endpoints, TNS -152.8 ps), worst from the L2 link's beat read register to bank 3's miss table buffers; hold is met in every mode at every corner (+6.7 ps). 8 leaf buffer inputs below bank 0's request gates for phases 2 and 3 read up to 355.3 ps of slew at SS against 320 ps. The clocks group passes (clock pin slew up to 57.9 ps at TT), and `make check-skew` reads 63.8 ps within `clk`. Detailed routes differ from build to build: two clean builds of the flow before the slew stage's clock balance read -64.9 and -75.6 ps of setup, so a rebuild's figures can move. The hand-off views were built from this run's final database. Each figure names its run record in `runs/`.

| Target (requirements) | Measured | Run |
|---|---|---|
| 1,067 MHz: setup in func, capture and bist at SS, 0.63 V, 100 C | func -10.8 ps (32 endpoints, TNS -157.8 ps), worst from `u_l2_link.beat_read_q[0]` to bank 3's miss table buffers; bist -10.8 ps (25 endpoints, TNS -152.8 ps); capture and shift met | Clock balance on the slew stage's extraction, second run |
| Hold in every mode at SS and FF | met in every mode at every corner (worst +6.7 ps) | Clock balance on the slew stage's extraction, second run |
| Hits per cycle, all CUs without bank conflicts: at least 4.0 | 4.0 | Clock balance on the slew stage's extraction, second run, bench check |
| Uncontended hit latency: at most 7 cycles | 7 | Clock balance on the slew stage's extraction, second run, bench check |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 19 of 20 on b685634; the four survivors are those of Bench and mutants and of Grant loop from registered requests (one proved equivalent, one unreached), all listed in their records | Clock balance on the slew stage's extraction, second run |
| Coverage: 90% of lines and branches | 100% and 100% on b685634, two exclusions with reasons | Clock balance on the slew stage's extraction, second run |
| About 50,000 cells | 55,342 logic cells and 14,994 flops at synthesis of d46db98, `MISS_ENTRIES` = 2; the miss tables, banks, arbiters and the link exceed their estimates | Ninth routed database; Cell count by unit |
| Rectangle at 1.6:1, starting utilization 48% | 275.616 x 174.960 um die (48,221.8 um2, goal at most 48,400), fixed since RTL freeze; 48.2% at the floorplan | `make check-shares`, Ninth routed database |
| Port budgets: CU 375 ps, L2 470 ps, scan 4 ns | in the SDC of every mode; sign-off's sdc check. The assertion of `rst_n` (937 ps) and `trst_n` (2,500 ps) is timed from the pin through the synchronizers to every port gate and register, and met | First sign-off run; CI's early run; Clock balance on the slew stage's extraction, second run |
| SLVT at most 35% of cells | 6.4% of 78,121 cells | `make check-shares`, Clock balance on the slew stage's extraction, second run |
| Skew under 80 ps within clk and each phase | 63.8 ps within `clk` over 14,990 flops; 58.3, 57.0, 63.3 and 63.5 ps within the four shift phases, with sign-off's SS parasitics. Sign-off's clocks group passes: clock pin slew up to 57.9 ps at TT (limit 60), port registers within 43.3 ps of the mean (limit 46.85) | `make check-skew`, Clock balance on the slew stage's extraction, second run |
| Phase offsets 2.5 ns plus or minus 0.2 ns at the flops | 2,473.6 to 2,520.5 ps | `make check-skew`, Clock balance on the slew stage's extraction, second run |
| Hold buffers under 8% of cell area | 5.80% (7,123 cells) | `make check-shares`, Clock balance on the slew stage's extraction, second run |
| Static IR drop 3% at 1.25 times (2.4% at the workload), workload and shift | workload 1.62% on VDD and 1.59% on VSS (sign-off's ir group, SRAM power estimated); shift 0.60% and 0.62% at 1.25 times (`make check-ir-shift`) | Clock balance on the slew stage's extraction, second run |
| Signals on M1 to M7 | routed on M2 to M7 with no marker from the router and the ECO, clean-up and slew stages' routes; sign-off's routing check passes, grid on M8 and M9 | Clock balance on the slew stage's extraction, second run |
| DRC and LVS | DRC passes (0 violations) and LVS passes (black-box SRAMs, no device extraction in the kit) | Clock balance on the slew stage's extraction, second run |
| 32 balanced scan chains; MBIST and shift simulation on the final netlist | 32 chains of 468 to 469 flops (14,988), checked in CI on the stitched global placement; shift, capture and unload pass on all 32, MBIST passes on all 12 macros, no control output unknown after either reset, on the final netlist | `make check-floorplan`, `make scan-shift`, `make mbist-netlist`, `make reset-x`, Clock balance on the slew stage's extraction, second run |
| Hand-off views | built from this run's final database by `make handoff` (525 s); `make check-views` passes (layout side, and every Liberty arc of both corners within 1% or 2 ps of flat timing, 38 combinational arcs from `rst_n` and `trst_n` included) and `make handoff-sims` passes (32 chains, MBIST on 12 macros, four-state reset) | Clock balance on the slew stage's extraction, second run |

Every check that is not met stands in `signoff/pending` with its figure. The RTL was frozen at b154945 (see the plan, section RTL freeze) and changed four times since, each for a reason named in its commit: the scheduler view (648c4f1), the fill and BIST selects (bb433d0), the stage A grant loop (929751c), and each miss table's copy of the announced slot with the start-up credit held back a cycle in which a beat leaves (3cded8f), for the slot path into the miss tables and for a return credit that `make late-ready-credit` showed lost when `l2_req_ready` rose at edge 63 or later. The models, bench, mutants and coverage ran again on each, and each had a design review (see the review's Select review, Grant loop review and Slot copy review). The fifth change (b685634) mends three bugs: the return buffer's grant hold, the choice between the march and the tag clear at the end of an MBIST drain, and the BIST compare. The bench, mutants and coverage ran again on it; the Murphi models were not run again and the change had no design review.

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
| `make -j2 test` | the test command, which CI runs: the bench, mutants and coverage through `signoff`, synthesis, global placement and the scan chains stitched on it, `signoff run --early` on the placed database, the floorplan check on the stitched database (utilization, keep-outs, pin sides, macro orientation, phase balance, the 32 chains and their 5% balance, routing layers) with its failure on a damaged copy, and the ECO stage's SPEF copy script on a small case and a cut-off one (`make check-spef-drop`), and `make late-ready-credit` |
| `make bench`, `make mutants`, `make coverage` | one function check alone, through `signoff` |
| `make model` | the Murphi models (outside CI; about ten minutes on four threads) |
| `make synth`, `make floorplan`, `make global-place`, `make chains`, `make place`, `make place-report`, `make place-modes`, `make cts`, `make global-route`, `make route`, `make eco`, `make clean-eco`, `make slew-eco`, `make reroute`, `make final` | the flow stage by stage; each stage reads the database of the one before from `build/flow/` and reruns only when an input's content changes |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the project's own checks below (hours; outside CI); `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make scan-shift`, `make mbist-netlist`, `make reset-x` | the Icarus runs of the final netlist: scan shift through all chains, MBIST, four-state reset |
| `make check-skew`, `make check-shares`, `make check-ir-shift` | skew and phase offsets, SLVT and hold-buffer shares with utilization, and static drop in shift, on the final database with sign-off's parasitics |
| `make scan-shift-bad` and the other `-bad` targets | each own check on a damaged input, passing only when the check fails |
| `make handoff` | the hand-off views in `build/handoff/`, all from the final database: GDS, abstract LEF, Liberty per corner (estimates, see their headers), SPEF, SDC per mode, netlist, chain order, a README of the views and their md5 sums |
| `make check-views` | the views against each other: LEF size, pins, layers and sides against the DEF and the GDS, netlist ports against the LEF, the chain order against the netlist's scan connections, and each Liberty arc against flat timing of the netlist at the same corner (within 1% or 2 ps) |
| `make check-views-bad`, `make check-views-bad-liberty` | the view check on a LEF with one pin on the wrong edge and on a slow model with one setup arc 30 ps too large, passing only when the check fails |
| `make handoff-sims` | scan shift, MBIST and the four-state reset simulation on the hand-off netlist and chain order |
| `make eco` | the ECO stage on the routed database: extraction, buffers on `tclk` and the unbuffered inputs, leaf drivers sized for clock slew, slew, setup and hold repair, the incremental global route, a second setup and hold repair with the rerouted nets on their global routes and the rest on the extraction, and the changed nets routed again; the clean-up stage reads its output. `ECO_STOP=global_route` stops it before the detailed route, with its detour count and timing on the global routes in `reports/eco_summary.txt`. The leaves are balanced on the global routes only (see Fifth routed database, section The ECO stage) |
| `make clean-eco` | the clean-up stage on the ECO stage's database: extraction, a buffer between the `clk` port and the tree muxes, one more delay buffer ahead of each register group more than 30 ps under the median clock arrival, leaf drivers sized against 70 ps of clock slew at SS, clock buffers that drive nothing removed, slew, setup and hold repair on the extraction, a second setup and hold repair on the global routes, and the changed nets routed again; the slew stage reads its output |
| `make slew-eco` | the slew stage on the clean-up stage's database: extraction, a clock balance on it (register groups more than 35 ps late taken off the delay links above them, groups more than 30 ps early given a BUFx4 ahead of their gate or leaf buffer, leaf buffers whose flops read over 72 ps of clock slew at SS taken two sizes up), every non-clock net with a pin within 25% of the slew limit at SS, a BUFx6f beside each such net's driver where the driver pin reads over 100 ps, and `repair_design` with a 30 um wire length limit on those nets alone (every other net held), then legalization, the incremental global route, hold repair on the global routes only where they read a miss, and the changed nets routed again; `make final` reads its output (`FINAL_INPUT`, default `5_6_slew`) |
| `make balance-stop-bad` | the global route stage's sub-tree balance with its edit routed by a second plain global_route, which must stop with FLW-0121, and with the stage's incremental route, which must not stop; both pass on the balance fix's global route stage (Reroute stage on the ECO stage) |
| `make reroute` | the reroute stage after the ECO stage: nets routed at more than three times their span (twice where the driver's setup slack is under 20 ps) lose their wires and take guides from a global route of their own, then slew, setup and hold (with `scan_en` free) are repaired on the extraction, and the changed nets are routed again. It is outside the build since 8d2fe8b: on the ninth database it took setup at SS from -29.9 to -208.9 ps (Ninth routed database); the eighth database's final stage read it at 3cded8f with the flow of fa2a71f, and `make final FINAL_INPUT=5_4_reroute` runs it so again. `ECO_STOP=global_route` stops it before the detailed route, with its timing in `reports/reroute_summary.txt` (Reroute stage on the ECO stage) |
| `make late-ready-credit` | the bench's `+test=late_ready` in Verilator: the L2 partner raises `l2_req_ready` late and answers the first request at once, and every return credit must come back; part of `make test`. It failed on the RTL of 929751c (a start-up credit and a beat's credit shared a cycle and one was lost) and passes since 3cded8f |
| `make classes STAGE=6_final MODE=func CLASSES_PARASITICS=FILE` | the failing endpoints of a saved stage grouped by start and end register, with counts, worst slack and clock arrivals, in one mode (func, capture or bist) on placement estimates or a SPEF; a diagnosis report, not a check |
| `make bumps` | regenerates `signoff/bumps.toml`, the bump feed points on the M9 straps, from the floorplan's grid |

The front stages run on eight threads, the back-end stages on six and detailed routing on ten. At these counts the tree stage repeated to the tenth of a picosecond in three rebuilds from clean checkouts, and the global route stage repeated in two runs on one day, in two runs of the tenth database's trial and in two runs of a clean build of 1bf4f1a (Clean build from the checkout), whose figures are not the trial's; the same tree gave 88.6 ps of skew before the balance at eight threads and 107.6 ps at six (Tenth routed database); the detailed route did not repeat (Sixth database rebuilt), and two clean builds of 1bf4f1a read -64.9 and -75.6 ps of setup at sign-off (Clean build from the checkout), and the global route stage of ac179a4 did not give the earlier sixth database's figures (Sub-tree balance on the global routes). CI (`.ci/run` on a clean checkout, with an empty HOME) took 932 s on 9a95a2e beside sign-off's own checks and a hand-off, 918 s on bcfecb9 beside a slew stage's dry run, 957 s on 422bf41 beside a slew stage, 948 s on 4cd8adf beside a slew stage's detailed route, 787 s on a clean checkout of 4420256 beside the view checks of a hand-off, 781 s on 539d635 beside a sign-off run's clocks group, 780 s on 7162159 beside the own checks of a sign-off run, 764 s on 9009602 (with the chain stitching and check), 705 s on 80f0e84 beside a sign-off clocks run, 730 s on 8249412 beside the flow's global placement and tree stages, and 557 s on 38cd663 beside the tree and global route stages, on a machine where synthesis took 4 minutes and global placement 202 to 258 s. Earlier runs on a slower machine took 1,124 to 1,627 s (1,256 s on fcfa81e beside sign-off's clocks check on four jobs), over the 20-minute aim in all but one, with synthesis (about 7.5 minutes), the grid (2 minutes) and global placement (about 10) as most of it.
