Grant loop from registered requests
===================================

Sign-off of the last routed database (func, SS, 5% OCV, propagated clocks) failed
setup on one class of stage A paths, all starting at a port's queue count:

================================================= ==========
Endpoint                                          Worst slack
================================================= ==========
``g_port[].u_port.ready_q`` D                     -46.8 ps
replay queue clock gates (ENA of the ICGs in      -43 ps
``u_queue_head`` and ``u_queue_tail``)
``g_port[].u_port.credit_q`` D                    -41 ps
bank request register in T (``u_t_request``)      -38 ps
arbiter pointers (``pointer_q``, ``last_q``,      -33.8 ps
``run_q``, ``aged_pointer_q``)
================================================= ==========

The path ran from the queue count through the head mux to the bank compare in all
four arbiters, then through the eligibility, age test and rotating priority to the
grant, the OR of the four banks' grants in the top, and the port's pop, move and
occupancy logic into its registers. The clock gates lose a further few tens of ps,
because their clock arrives ahead of the flops that they gate.

Change
------

- Each port keeps its request to each bank (``bank_request_q``, present and head
  bank decoded) and its aged bit (``aged_q``) in registers, loaded from the port's
  next state. The arbiters read these and no longer the head decode.
- The port works out every next state (ready, credit, count, input valid, head and
  tail load, both copies) for a grant and for no grant from its registers, and the
  grant selects last. The two halves are kept as nets (``keep``), because without
  that synthesis folded the grant back into the occupancy compare and left three
  gates after it. The CU inputs come in after the register terms.
- The arbiter gates the chosen grant with its open term instead of gating the
  requests, and works out the pointer update of each port from its registers,
  selected by the one-hot grant, in place of encoding the grant first.

The next states are those of the old logic for each value of the grant, so the
ports, registers and clock gate enables see the same values in every cycle. The old
and new port, and the old and new arbiter of banks 0, 1 and 3, were put in a miter
and proved equal by k-induction (SymbiYosys, outside the repository). The port
proof assumes the rules of the interface that a port is granted only while it
presents a fetch and that a CU returns no more credits than it was given. Two
assertions in the port compare the copies with the state that they stand for, and
each was seen to fail on the bench with its copy broken. The bench's cycle count,
hit rate and latency are unchanged.

Results
-------

Worst path at synthesis, slow corner, ideal clocks (OpenSTA on the synthesized
netlist, func constraints). Before is the netlist of bb433d0 (the fourth routed database's synthesis). Cells count every
cell after the launching flop, and the figure in parentheses leaves out buffers
and inverters. After the change the loop starts at the new registers, and the
queue count reaches these endpoints in at most 10 cells.

=============================== ====== ====== ============ ============ ========== ==========
Endpoint                        Cells  Cells  Arrival (ps) Arrival (ps) Slack (ps) Slack (ps)
                                before after  before       after        before     after
=============================== ====== ====== ============ ============ ========== ==========
``ready_q`` D                   20(17) 15(12) 739          572          155        316
replay queue ICG ENA            19(16) 14(10) 733          566          116        282
``credit_q`` D                  17(15) 15(12) 744          568          157        322
``queue_count_q`` D             18(16) 14(11) 728          575          173        318
``u_t_request`` D               19(15) 15(11) 734          574          159        327
arbiter pointers D              20(17) 16(12) 752          572          149        329
=============================== ====== ====== ============ ============ ========== ==========

From any register, the slot registers of the L2 link now start the worst stage A
paths, at 578 to 586 ps against 732 to 756 ps before. The CU inputs reach the new
request copies, which adds a path from ``cuN_req_valid`` of 5 gates (641 ps, 252 ps
of slack at synthesis) against 572 ps before for the worst input path. The plan's
stage P budget counts it.

The function checks and the models ran on the new RTL, and synthesis on both. The
figures before are those of bb433d0:

================================== ================ ====================
Check                              bb433d0          929751c
================================== ================ ====================
bench (10 runs)                    14 of 14         14 of 14
hits per cycle, hit latency        4.0, 7           4.0, 7
mutants, all                       28 of 30         27 of 30
mutants, control                   20 of 20         19 of 20
coverage, lines                    748 of 748       763 of 763
coverage, branches                 284 of 284       296 of 296
make model (8 models)              pass             pass
logic cells at synthesis           54,360           55,525
flops at synthesis                 14,894           14,934
cell area at synthesis             8,719.8 um²      8,855.5 um²
================================== ================ ====================

The 40 new flops are the five copies in each port. The cells grow by 1,165 (2%),
most of them in the two kept halves of each port's next state.

The mutants are drawn from the text of each expression, so the new expressions
drew new mutants. Three of them first survived and got directed cases in the
conflict run, written from the arbitration rules of the interface specification:

============================================== ================================ ==========
Survivor (mutated RTL)                         Directed case (run)              Caught
============================================== ================================ ==========
run count never rises past 0 (bank 1 arbiter)  weight 1 on all ports, share of  yes
                                               1/8 each on every bank; shares
                                               of the weight 3 set on banks 1
                                               and 2 (conflict)
aged pointer never moves (bank 1 arbiter)      exact order of three fetches     yes
                                               aged in one cycle behind four
                                               runs at weight 3, on every bank
                                               (conflict)
aged bit held for one cycle only (port 6)      same case, where the second and  yes
                                               third aged port must stay aged
                                               (conflict)
============================================== ================================ ==========

The case of 19 grants that checked the age order on bank 0 now runs on all four
banks. The conflict run takes 9,279 cycles, against 5,232 before. The design
review's case R-G3 then added a credit timing phase to it (one CU per bank, each
credit returned in the cycle after its response, 1 to 8 credits held, each credit
taken by the grant on the next edge), which passes and brings the run to 9,786
cycles. The mutant count stays at 27 of 30 and 19 of 20.

Two survivors remain besides the two of the record "Bench and mutants":

- ``queue_count_q == 2'd1`` stuck at 1 in the head load of a grant (port 0). It
  loads the queue head when a grant takes the input register of an empty queue.
  That head is never read, because the next fetch that enters the empty queue loads
  it again. A miter of the old port against the port with this mutant was proved
  equal at every output by induction, so no test can catch it.
- ``done_count_q[3]`` stuck at 0 in the L2 link, which this change does not
  touch. The bit is set only with all eight entries complete and waiting for their
  slots, which the fill rate of one beat a cycle and the slot rate of one a cycle
  do not reach in any of the runs.

The models do not depend on the RTL and were run because the change had to pass
them. No database has been placed or routed with this RTL, so the routed slack of
the class above is not known yet.
