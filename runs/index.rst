Runs
====

One row per run that reached a stage. Slack is at the slow corner in func mode, in
ps, with ideal clocks until the clock tree exists. Each record is in this folder,
named by its title in the last column.

.. csv-table::
   :header: "Run", "Commit", "Stage reached", "WNS", "TNS", "Hold", "Overflow", "DRC", "Cell area (um2)", "Record"

   "Synthesis at MISS_ENTRIES 2, 3, 4, 6", "b4f1041", "synthesis", "--", "--", "--", "--", "--", "--", "Cell count against MISS_ENTRIES"
   "Placement at 4 entries, SI arcs timed", "before b4f1041", "global placement", "-4,645", "--", "not run", "--", "not run", "--", "First placement of the full RTL"
   "Placement at 2 entries", "d6e4591", "detailed placement", "+0.9", "0", "not run", "433 (3 rounds)", "not run", "11,045", "First placement of the full RTL"
   "Chains and placement at 2 entries", "84270a5, flow of 542baa0", "detailed placement", "-0.3", "-0.4", "not run", "--", "not run", "--", "Scan chains in placement order"
   "Chains and placement at 2 entries", "b154945, flow of 542baa0", "detailed placement", "-26.8", "-41.6", "not run", "--", "not run", "10,964", "Scan chains in placement order"
   "Clock tree at 2 entries", "b154945, flow of 542baa0", "clock tree", "-162.7", "-100,529", "-61.7", "--", "not run", "12,565", "First clock tree"
   "Global route of the clock tree, 6 rounds", "b154945, flow of 542baa0", "global route (overflow)", "-421.1", "-675,638", "-215.4", "74 (6 rounds)", "not run", "12,565", "First global route after the clock tree"
   "Clock gate clones, stock tree", "b154945, flow of aca21d9", "global route", "-215.9", "-203,571", "-19.4", "0", "not run (detailed route stopped)", "14,297", "Clock tree from the sub-tree roots"
   "Roots-only tree with leaf balance", "b154945, flow of 3c7e819", "clock tree", "-46.9", "-6,702", "-0.7", "--", "--", "12,626", "Clock tree from the sub-tree roots"
   "First routed database", "b154945, flow of 97121b4", "GDS", "-163.3 (sign-off)", "-33,530 (sign-off)", "-91.1 (sign-off)", "0", "0 router, DRC pass", "12,491", "First routed database; First sign-off run"
   "Bundled grid, tree of f0edd20", "b154945, flow of bd8a961", "GDS (ECO route stopped at 732 markers)", "-156.6 (sign-off)", "-64,380 (sign-off)", "-98.5 (sign-off)", "0", "0 router, DRC not run", "12,504", "Bundled grid and the ECO stage"
   "Cell count by unit, hierarchical synthesis", "dc38aaf", "synthesis", "--", "--", "--", "--", "--", "--", "Cell count by unit"
   "Grid study on the second database's placement", "2a9c3d6", "power grid (study)", "--", "--", "--", "--", "--", "--", "Drop split and the rebuilt grid"
   "Second database's tree, new global route stage", "b154945, flow of dc38aaf", "global route", "-51.7", "-2,736", "+4.4", "0", "--", "--", "Clock tree held through repair"
   "Same, wide rule on 1,937 clock nets", "b154945, flow of dc38aaf", "detailed route (stopped in the first pass)", "--", "--", "--", "0", "48,894 at 90% of pass 1", "--", "Clock tree held through repair"
   "Tree stage at 648c4f1, muxes swapped by repair", "648c4f1, flow of dc38aaf", "clock tree", "-86.4", "-44,138", "-5.8", "--", "--", "12,725", "Clock tree held through repair"
   "Tree stage at 648c4f1, tree held from setup repair on", "648c4f1, flow of ce97fe8", "clock tree", "-46.2", "-15,828", "-5.8", "--", "--", "12,737", "Clock tree held through repair"
   "Third routed database: same tree, new global route stage, wide rule off at the detailed route", "b154945, flow of dc38aaf", "GDS", "-102.1 (sign-off)", "-10,710 (sign-off)", "-68.2 (sign-off)", "0", "0 router, DRC not run", "not measured", "Clock tree held through repair"
   "Synthesis with registered fill and BIST selects", "bb433d0", "synthesis", "--", "--", "--", "--", "--", "--", "Fill and BIST selects registered"
   "Fourth database, tree stage", "bb433d0, flow of 21f2243", "clock tree", "-45.0", "-12,301", "+7.1", "--", "--", "12,546", "Fourth routed database"
   "Fourth database, global route (two attempts stopped at EST-0104)", "bb433d0, flow of 0b2b1e0", "global route", "-62.0", "-26,641", "-12.6", "0", "--", "--", "Fourth routed database"
   "Fourth database, detailed route with the trunks' wide rule", "bb433d0, flow of 0b2b1e0", "detailed route (stopped after pass 6)", "--", "--", "--", "0", "1,182 after pass 6, 1,161 of them Rect Only", "--", "Fourth routed database"
   "Synthesis with the grant loop from registered requests", "929751c", "synthesis", "--", "--", "--", "--", "--", "--", "Grant loop from registered requests"
   "Fifth database, tree stage", "929751c, flow of b256335", "clock tree", "-1.6", "-1.8", "-7.5", "--", "--", "12,436", "Fifth routed database"
   "Fifth database, global route, trunks at twice the spacing", "929751c, flow of b256335", "global route", "-30.0", "-387", "-21.2", "0", "--", "--", "Fifth routed database"
   "Sixth database, tree stage, macro leads on measured arrivals", "929751c, flow of cf46729", "clock tree", "0.0", "0.0", "-7.6", "--", "--", "12,389", "Fifth routed database"
   "Sixth database, global route", "929751c, flow of cf46729", "global route (detailed route stopped in its first pass)", "-24.3", "-100", "-31.8", "0", "--", "--", "Fifth routed database"
   "Fifth routed database, sign-off groups", "929751c, flow of b256335", "GDS", "-77.2 (sign-off)", "-8,420 (sign-off)", "-27.9 (sign-off)", "0", "0 router, routing check pass, DRC pass", "12,333", "Fifth routed database"
   "Fifth routed database, ECO stage", "929751c, flow of b256335", "ECO (aborted in the clock balance)", "-77.2 (before)", "-8,421 (before)", "-27.9 (before)", "--", "--", "--", "Fifth routed database"
   "Fifth routed database, ECO stage with the abort fixed", "929751c, flow of b256335, ECO of 15ce85e", "GDS", "-54.8 (sign-off)", "-2,433 (sign-off)", "-40.3 (sign-off)", "0", "0 router, routing check pass", "12,362", "Fifth routed database; ECO stage in the flow"
   "Sixth routed database", "929751c, flow of cf46729, ECO of fbd2d75", "GDS before the ECO; ECO route stopped at 59 markers after two DRT-1231 restarts", "-69.7 (ECO extraction)", "-2,142 (ECO extraction)", "-24.2 (ECO extraction)", "0", "0 router", "--", "ECO stage in the flow"
   "Sixth routed database, ECO stage of c4dec63", "929751c, flow of cf46729, ECO of c4dec63", "GDS (ECO route clean after one DRT-1231 restart)", "-207.4 (ECO extraction)", "-28,800 (ECO extraction)", "+1.7 (ECO extraction)", "0", "0 router", "--", "ECO stage in the flow"
   "Sixth database rebuilt from a clean checkout, tree and global route", "929751c, flow of 2e430b8", "global route", "-24.3", "-100", "-31.8", "0", "--", "--", "Sixth database rebuilt"
   "Sixth database rebuilt, routed, sign-off groups without the ECO", "929751c, flow of 2e430b8", "GDS (no ECO)", "-62.3 (sign-off)", "-2,075 (sign-off)", "-52.4 (sign-off)", "0", "0 router, routing check pass, DRC not run", "12,256", "Sixth database rebuilt"
   "Sixth database rebuilt, ECO stage of 989a323", "929751c, flow of 2e430b8, ECO of 989a323", "ECO global route (detailed route stopped on DRT-1231 restart)", "0.0 (ECO global routes)", "0 (ECO global routes)", "-25.3 (ECO global routes)", "0", "--", "--", "Sixth database rebuilt"
   "Tree stage with scan_en free in hold repair", "929751c, flow of ac179a4 with the change", "clock tree (dropped)", "-163.1", "-16,725", "-7.6", "--", "--", "12,386", "Sub-tree balance on the global routes"
   "Tree stage with scan_en free and CLK to SI disabled", "929751c, flow of ac179a4 with the change", "clock tree (dropped)", "-163.6", "-16,804", "-98.9", "--", "--", "12,048", "Sub-tree balance on the global routes"
   "Rebuilt from ac179a4, global route", "929751c, flow of ac179a4", "global route (detailed route stopped in its first pass)", "-91.0", "-29,993", "-46.0", "0", "--", "--", "Sub-tree balance on the global routes"
   "Same tree, sub-tree balance on an incremental route", "929751c, tree of ac179a4, flow of dbb7eb8", "global route", "-48.8", "-1,974", "-34.8", "0", "--", "--", "Sub-tree balance on the global routes"
   "Same, routed (27 passes), no ECO", "929751c, tree of ac179a4, flow of dbb7eb8", "GDS (no ECO)", "-38.5 (sign-off)", "-2,284 (sign-off)", "-30.7 (sign-off)", "0", "0 router, routing check pass, DRC not run", "12,232", "Sub-tree balance on the global routes"
   "Same, ECO stage of 989a323 and final", "929751c, tree of ac179a4, flow of dbb7eb8, ECO of 989a323", "GDS (ECO route clean after one DRT-1231 restart, 17 passes)", "-98.4 (sign-off)", "-618 (sign-off)", "-2.0 (sign-off, capture at FF; func, shift, bist met)", "0", "0 router, routing check pass, LVS pass", "12,427", "ECO stage on the balance fix"
   "Sub-tree balance stop on a bad input", "flow of 1c4664d", "global route (probe session)", "--", "--", "--", "--", "--", "--", "ECO stage on the balance fix"
   "Reroute stage stopped at its global route, hold margins 10 and 5", "929751c, tree of ac179a4, flow of dbb7eb8, ECO of 989a323, reroute of 983231c", "reroute global route", "-1.4 (global routes)", "-2.5 (global routes)", "+0.6 (global routes, FF)", "0", "--", "--", "Reroute stage on the ECO stage"
   "Same, reroute stage to the end and final", "929751c, tree of ac179a4, flow of dbb7eb8, ECO of 989a323, reroute of 983231c", "GDS (reroute route clean in 7 passes)", "-11.5 (sign-off)", "-22.6 (sign-off)", "+3.7 (sign-off, every mode)", "0", "0 router, routing check pass, LVS pass, DRC not finished", "not read", "Reroute stage on the ECO stage"
   "Sub-tree balance stop, plain and incremental edit", "flow of fa2a71f", "global route (make balance-stop-bad)", "--", "--", "--", "--", "--", "--", "Reroute stage on the ECO stage"
   "Seventh database, rebuilt from a clean checkout on a new machine", "929751c, flow of fa2a71f", "global route", "-24.3", "-100", "-31.8", "0", "--", "--", "Seventh routed database: the ECO stage with one detailed route"
   "Seventh database, routed (8 passes)", "929751c, flow of fa2a71f", "detailed route", "-53.7 (ECO extraction)", "-1,869 (ECO extraction)", "-25.0 (ECO extraction)", "0", "0 router", "--", "Seventh routed database: the ECO stage with one detailed route"
   "Seventh database, one-route ECO stage of 78214ad and final (dropped)", "929751c, flow of fa2a71f, ECO of 78214ad", "GDS", "-453.7 (sign-off)", "-55,742 (sign-off)", "-4.0 (sign-off, FF)", "0", "0 router, DRC pass, LVS pass", "not read", "Seventh routed database: the ECO stage with one detailed route"
   "Synthesis and placement with the slot copy, four threads (work copy)", "3cded8f against 929751c", "detailed placement", "0.0 (slot into waiter 82.7, was 36.3)", "0", "--", "--", "--", "--", "Slot copy in the miss tables"
   "Eighth database, tree and global route", "3cded8f, flow of fa2a71f", "global route", "-14.9", "-119", "-9.1", "0", "--", "--", "Slot copy in the miss tables"
   "Eighth database, routed, ECO stage of 989a323 and reroute stage of 983231c", "3cded8f, flow of fa2a71f", "GDS (route clean; ECO route clean on its third attempt; reroute clean on its first)", "-70.6 (sign-off)", "-398 (sign-off)", "+4.2 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,289", "Slot copy in the miss tables"
   "Ninth database, tree and global route", "d46db98, flow of d46db98", "global route", "-25.6", "-903", "-26.8", "0", "--", "--", "Ninth routed database"
   "Ninth database, reroute stage (dropped)", "d46db98, flow of d46db98", "reroute", "-208.9 (reroute extraction)", "-1,747 (reroute extraction)", "+5.1 (FF)", "0", "0 router", "--", "Ninth routed database"
   "Ninth database, routed, ECO stage, final from the ECO stage", "d46db98, flow of 8d2fe8b", "GDS (route clean; ECO route clean on its fourth attempt)", "-29.9 (sign-off)", "-372 (sign-off)", "-9.6 (sign-off, capture FF)", "0", "0 router, DRC pass, LVS pass", "12,410", "Ninth routed database"
   "Tenth database, tree stage on the ninth's placement", "d46db98, flow of 975802d", "clock tree", "0.0", "0", "+4.7 (FF)", "--", "--", "12,391", "Tenth routed database"
   "Tenth database, global route, first trial", "d46db98, flow of 975802d", "global route (dropped)", "-0.5", "-0.5", "-18.9 (FF)", "0", "--", "--", "Tenth routed database"
   "Tenth database, routed, ECO stage, final from the ECO stage", "d46db98, flow of a913a3c", "GDS (route clean; ECO route clean on its third attempt)", "-40.2 (sign-off)", "-1,799 (sign-off)", "+3.7 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,410", "Tenth routed database"
   "Tenth database, clean-up stage, first trial without the second repair", "d46db98, flow of 3038e8b", "global route (stopped in the detailed route)", "-17.3", "-156", "-56.4 (FF)", "0", "--", "--", "Clean-up stage on the tenth database"
   "Tenth database, clean-up stage, final from the clean-up stage", "d46db98, flow of 3a98a09", "GDS (route clean on its second attempt)", "-31.5 (sign-off)", "-684 (sign-off)", "+3.1 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,467", "Clean-up stage on the tenth database"
   "Tenth database, slew stage, first trial with a clock net among the targets", "d46db98, flow before 4420256", "global route (stopped in the detailed route)", "-36.6", "-996", "-49.7 (FF)", "0", "--", "--", "Slew stage on the clean-up stage's database"
   "Tenth database, slew stage, final from the slew stage", "d46db98, flow of 4420256", "GDS (route clean on its first attempt)", "-31.4 (sign-off)", "-977 (sign-off)", "+3.2 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,490", "Slew stage on the clean-up stage's database"
   "Clean build from the checkout, tree and global route (global route twice)", "b685634, flow of 1bf4f1a", "global route", "-32.5", "-552", "-27.7 (FF)", "0", "--", "--", "Clean build from the checkout"
   "Clean build, routed, ECO and clean-up stages", "b685634, flow of 1bf4f1a", "clean-up (route clean; ECO route clean on its second attempt)", "-42.5 (clean-up extraction)", "-317 (clean-up extraction)", "-1.4 (FF, clean-up extraction)", "0", "0 router", "--", "Clean build from the checkout"
   "Clean build, slew stage with clock drivers sized (dropped)", "b685634, flow of 049b558", "slew stage", "-178.8 (slew extraction)", "-37,493 (slew extraction)", "-8.1 (FF, slew extraction)", "0", "0 router", "--", "Clean build from the checkout"
   "Clean build, slew and final stages", "b685634, flow of 1bf4f1a (equal to 4cd8adf)", "GDS (slew route clean on its second attempt)", "-64.9 (sign-off)", "-5,757 (sign-off)", "+7.0 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,528", "Clean build from the checkout"
   "Clean build, slew stage with the clock balance on its extraction, final (first run)", "b685634, flow of 422bf41", "GDS (slew route clean on its first attempt)", "-63.1 (sign-off)", "-3,042 (sign-off)", "+6.7 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,527", "Clock balance on the slew stage's extraction"
   "Clean build, slew stage with the clock balance and 80 ps of setup margin in its hold repair, final (second run)", "b685634, flow of 9a95a2e", "GDS (slew route clean on its first attempt)", "-10.8 (sign-off)", "-158 (sign-off)", "+6.7 (sign-off, every mode)", "0", "0 router, DRC pass, LVS pass", "12,528", "Clock balance on the slew stage's extraction"
