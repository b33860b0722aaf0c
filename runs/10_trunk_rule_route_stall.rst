Second pass: detailed routing stalls on the trunk rule
======================================================

The second ``make signoff`` run (``NUM_CORES=14``) started from the placement of the first pass, whose stage inputs
were unchanged, and rebuilt the tree with the divider step of commit 3b94dd1 at commit 093c66e. It passed the tree and
global routing and was stopped in the ninth iteration of detailed routing, whose violations had nearly stopped
falling. There is no GDS from it.

Tree and global routing
-----------------------

The divider step moved the divider gate's clock pin from ``clknet_leaf_21_clk`` to ``clknet_2_2_0_clk`` and brought
the ``reg_clk`` registers' mean arrival at SS from 514.3 to 408.7 ps, against 389.6 ps for the ``clk`` registers
(FLW-0951).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (a6a6821)
     - second pass (093c66e)
   * - setup WNS after the tree's repair, SS
     - -17.6 ps
     - -10.7 ps, TNS -123.6 ps
   * - hold endpoints failing before hold repair
     - 9,103
     - 9,157
   * - hold buffers (repair stopped by RSZ-0064)
     - 14,001
     - 14,396
   * - hold WNS after the tree's repair, SS / FF
     - -128.1 / -222.5 ps
     - -38.5 / -115.3 ps
   * - tree stage time
     - 36 minutes
     - 41 minutes
   * - instances, area, utilisation at global route
     - 93,734 (after the tree), 19,997 um2
     - 94,298, 20,062 um2, 52.7%
   * - global route
     - 0 overflow, 29.75%, 1,019 mm
     - 0 overflow, 29.78%, 1,020 mm
   * - setup WNS at global route, SS
     - +3.9 ps
     - +1.4 ps
   * - hold WNS at global route, SS / FF
     - -122.1 / -219.9 ps
     - -37.7 / -121.7 ps

The divider step cut the worst hold at SS by 90 ps but not the number of hold buffers. Run record
``09_scan_order_by_clock_net`` traces those to the scan inputs. The fast corner's worst hold,
``u_regs/write_address[5]/SI`` from ``scan_in[0]`` with a required time of 350 ps, still carries the slow latency up
to the divider.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time at 14 threads
   * - 0
     - 35,366
     - 33 minutes
   * - 1
     - 7,324
     - 42 minutes
   * - 2
     - 6,214
     - 35 minutes
   * - 3
     - 1,125
     - 17 minutes
   * - 4 to 7
     - 723, 587, 544, 519
     - 4 to 5 minutes each

After iteration 7, 498 of the 519 violations were RECTONLY (M4 270, M5 204, M2 18, M6 3, M7 3), and the 55 nets that
carried them were all clock trunk nets, ``clk``, ``reg_clk`` and ``clknet_*`` nets among the 67 that
``clock_tree_repair.tcl`` gives a rule of double width and double spacing. A wide wire that meets a via or a pin of
the default width makes a shape that is not a rectangle, which M4 and M5 forbid. The router cannot remove such a
shape while the rule stands, and each iteration took off only a few tens of violations. At that rate the router would
have run to its last iteration, so the run was stopped.

Fix
---

The trunk rule keeps double spacing and drops double width (commit b9185f7). On ORFS's gcd design with the same tree
nets under each rule, the double-width rule left 67 to 76 RECTONLY violations after each of the router's first
iterations and 21 after the fourth, and the spacing-only rule none.

Not run
-------

Fill, extraction, the GDS, the views, the full sign-off run and the project's checks on the final database. The
route ECO (``make eco``) was tested only on gcd. The third pass, with the spacing-only trunk rule and the reordered
scan chains (run record ``09_scan_order_by_clock_net``), passed global routing. Its detailed routing, run at 14 threads
on the global route of commit b9185f7, had 32,940 violations after iteration 0 (32 minutes) and no RECTONLY among
them, against 35,366 with 1,434 RECTONLY in the second pass. It was stopped there at the landing, so whether the
router now converges is still open.
