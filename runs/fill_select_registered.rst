Fill and BIST selects registered
================================

Sign-off on the third routed database (record "Clock tree held through repair")
failed 671 setup endpoints in func at SS. Grouped by class with
``runs/scripts/endpoint_classes.py`` on its ``timing/func/SS/sta.tsv``, the data
macros' write data led::

    671 failing max endpoints in 56 classes
        56   -102.1 ps  g_bank[].u_bank.u_data_east.u_macro/wd_in[]  <-  g_bank[].u_bank.u_c_request.q[]$_DFF_P_
         8    -61.3 ps  u_l2_link.slot_cus[]$_SDFF_PN0_/D  <-  g_bank[].u_miss.waiter_q[]$_DFFE_PP_
        32    -54.8 ps  g_bank[].u_bank.u_data_west.u_macro/wd_in[]  <-  g_bank[].u_bank.u_c_request.q[]$_DFF_P_
        55    -45.7 ps  g_bank[].u_bank.u_data_west.u_macro/wd_in[]  <-  u_mbist.select$_SDFFE_PN0P_

The worst path starts at the half bit of bank 1's request register in C and ends
at ``wd_in[63]`` of its east data macro. The bit is decoded with the entry bits in
the miss table's fill multiplexer, where the decode is folded into the AND-OR
gates of all four line buffer halves, so the one register drives about 1,000 gate
inputs through four buffer levels, from the bank into the miss table strips and
back. Of the 924 ps from its clock pin to the macro pin, 534 ps is the register's
own delay and its buffer tree. The macro is clocked 44 ps before the register,
which is the intended lead, and takes 50 ps of setup.

The second class is the MBIST select. One register in the controller switches the
input multiplexers of all twelve macros, about 1,650 pins, across the block.

Neither has a fix in the flow, so both were fixed in the RTL (bb433d0):

- The bank decodes the fill select from its request in T, one bit per line buffer
  half, and registers it with the enable of the request register in C. The miss
  table's multiplexer uses that bit in place of its own decode.
- Each bank keeps a copy of the MBIST select, loaded from the controller's next
  state on the same edge.

Both registers equal the signals that they replace in every cycle, so latency and
behaviour do not change. Synthesis keeps the copies of banks 0, 2 and 3. Bank 1's
copy shares its clock net and next state with the controller's register and is
merged into it, which the plan now states.

================================ ============== ==============
Run on the RTL                   648c4f1        bb433d0
================================ ============== ==============
bench (10 runs)                  14 of 14       14 of 14
hits per cycle, hit latency      4.0, 7         4.0, 7
mutants, all                     28 of 30       28 of 30
mutants, control                 20 of 20       20 of 20
coverage, lines                  738 of 738     748 of 748
coverage, branches               276 of 276     284 of 284
make model (8 models)            pass           pass
logic cells at synthesis         55,827         54,360
flops at synthesis               14,875         14,894
cell area at synthesis           8,842 um²      8,720 um²
================================ ============== ==============

The two surviving mutants are the two of the record "Bench and mutants" and stay
listed there. The models do not depend on the RTL and were run because the
change had to pass them. The review of the change (Select review in the design
review) found three minor faults in the plan's budgets, which are fixed in the
plan. No database with this RTL had been routed when this record was written.
