Hold repair with delay cells: the fifth and sixth passes
========================================================

The fifth ``make signoff`` run (commit c56ecc0, ``NUM_CORES=14``) reused the fourth pass's tree, whose stage inputs
were unchanged, and was the first to repair hold before global routing (``global_route_prepare.tcl``). On top of the
tree step's 9,960 hold buffers that repair added 8,053 more, and the global router could not remove the overflow they
caused. The run was stopped in the global-route step after 85 minutes. Hold repair now takes the HB delay cells,
which the platform bars, in the tree step and before global routing. The sixth pass, which also carries the synthesis
change of run record 12, then needed 2,199 hold buffers in all, and its global route had no overflow.

Fifth pass: hold buffers before global routing
----------------------------------------------

On the tree's database, with placement parasitics, the hook found 2,460 hold endpoints and inserted 8,053 buffers, all
``BUFx2``, which brought hold to +15.0 ps at both corners. The router then needed all 30 extra iterations, took the
trunk rule off one leaf net and started a second round:

.. code-block:: text

   [INFO RSZ-0032] Inserted 8053 hold buffers.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_5__leaf_clk
   [INFO GRT-0102] Start extra iteration 9/30

Each extra iteration took about three minutes by then, against one in the fourth pass, which ended its overflow after
11. The run was stopped there.

Cause
-----

A scratch session on the fourth pass's tree database (``estimate_parasitics -placement``) counted the endpoints
below the 15 ps hold margin:

.. list-table::
   :header-rows: 1

   * - corner
     - endpoints
     - flop data pins
     - scan inputs
     - macro inputs
   * - FF
     - 1,591
     - 1,050
     - 114
     - 427
   * - SS
     - 714
     - 661
     - 53
     - 0

Most are ordinary data pins, so the count follows the tree's skew (91 ps at SS in the fourth pass) more than the
SRAMs. At FF a ``BUFx2`` gives about 11 ps, so a 40 ps miss takes a chain of four buffers and four nets. The ASAP7
library has delay cells, ``HB1xp67`` to ``HB4xp67``, which the platform's ``*xp*`` pattern in ``DONT_USE_CELLS``
bars. ``HB4xp67`` gives about 29 ps at FF for 0.102 um2 against 0.073 um2 for a ``BUFx2``.

Fix
---

Both hold repairs, the tree step's (``clock_tree_repair.tcl``) and the one ahead of global routing
(``global_route_prepare.tcl``), free the four LVT delay cells with ``unset_dont_use`` and bar them again afterwards, so
that no other repair uses them (commit 7adcd03). The same repair on the fourth pass's tree database, in a scratch
session, inserted 3,503 cells instead of 8,053, 2,101 of them ``HB4xp67``, and left one corner short
(``RSZ-0064``, hold -11.1 ps at FF), since a delay cell can be too slow for a path's setup margin where a buffer is
not.

Sixth pass: tree and global routing
-----------------------------------

The sixth ``make signoff`` run started at commit d1e50d5 with the new synthesis (68,148 cells), rebuilt every stage,
and ran the tree and global-route steps of commit 7adcd03.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (9b81f26)
     - fifth pass (c56ecc0)
     - sixth pass (7adcd03)
   * - hold endpoints in the tree step, hold buffers
     - 4,818, 9,960
     - as the fourth
     - 4,967, 1,947
   * - after the tree step, setup SS, hold FF
     - -19.3 ps, -38.5 ps
     - as the fourth
     - -19.5 ps, -79.0 ps (TNS -601.7 ps)
   * - hold buffers before global routing
     - none
     - 8,053
     - 252, one endpoint left at -17.5 ps (``u_regs/write_address[0]`` scan input)
   * - global route
     - 0 overflow after 11 extra iterations, 30.24%, 1,033 mm
     - stopped with overflow after 30 extra iterations and 9 more
     - 0 overflow after 14 extra iterations, 30.56%, 1,041 mm
   * - setup at global route, SS
     - -0.6 ps
     - no result
     - -11.9 ps, TNS -59.5 ps, 13 endpoints (``u_mem_issue`` clock-gate enables)
   * - hold at global route, SS / FF
     - -58.1 / -110.1 ps
     - no result
     - -3.9 / -25.4 ps (``u_mem_issue/mem_req_addr[0]``), TNS -276.6 ps at FF
   * - instances at global route, utilisation
     - 89,926, 52%
     - no result
     - 86,967, 52.00% (``make check-clock-tree``: pass)
   * - tree step time
     - 29 minutes
     - reused
     - 41 minutes

``make check-clock-tree`` on the sixth pass's global-route database, the first after the tree and hold repair,
passed:

.. code-block:: text

   PASS clock-tree: utilisation 52.00% (target 53% within 1 point); clk SS 11903 registers, skew 80.9 ps,
   insertion delay 343.1 to 424.0 ps (mean 372.3); clk FF 11903 registers, skew 66.1 ps, insertion delay 226.4 to
   292.5 ps (mean 247.9); reg_clk SS 142 registers, skew 3.6 ps ...; reg_clk FF 142 registers, skew 5.1 ps ...

The congestion map of the tag-bank region (``flow/scripts/congestion.tcl`` on the sixth pass's global-route
database, run by hand into a scratch folder) counts 564 gcells at 100% or more and 13,681 at 90% or more of 46,784,
against 775 and 13,959 in run record 05. The fullest lie again in the column at x = 105.5 um beside the western
pair, and the router reports no overflow anywhere.

Sixth pass: detailed routing and the route ECO
-----------------------------------------------

Detailed routing took 2 hours 7 minutes at 14 threads with a peak of 34.4 GB, as in the fourth pass. Its iterations
left 32,707, 6,105, 4,873, 124, 10 and 0 violations, for 882.1 mm of wire.

The route ECO's extraction then gave much worse setup than global routing had estimated:

.. code-block:: text

   ECO before  slow  setup wns   -50.1 tns   -1890.0  hold wns     5.1 tns       0.0
   ECO before  fast  setup wns   116.0 tns       0.0  hold wns   -17.7 tns    -201.5

.. list-table::
   :header-rows: 1

   * - setup at SS
     - fourth pass
     - sixth pass
   * - at global route
     - -0.6 ps
     - -11.9 ps, 13 endpoints
   * - after extraction
     - -20.0 ps, 58 endpoints
     - -50.1 ps, 329 endpoints (``u_store_check/buffer_count[1]``)

Both passes lose 20 to 40 ps between global routing and extraction, more than the global-route margin of 15 ps. The RC
table's capacitance lies 1% to 14% below extraction in median on every layer (run record 14), so every estimate up to
global routing is optimistic. The ECO's sizing and pin swaps held at -17.0 ps (``u_merge_table/g_entry[4].count[1]``)
for about 100 moves and then went on to close setup on the extracted parasitics. Its hold repair followed:

.. code-block:: text

   [INFO RSZ-0051] Resized 163 instances: 155 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0043] Swapped pins on 53 instances.
   ECO setup   slow  setup wns     3.7 tns       0.0  hold wns     5.1 tns       0.0
   ECO setup   fast  setup wns   117.3 tns       0.0  hold wns   -17.7 tns    -201.5
   [INFO RSZ-0046] Found 122 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO 155 cells added, 680 nets to reroute

The hold repair ended at +5.0 ps at FF on the same parasitics. The ECO's detailed route of the 680 nets then worked
through the whole block in its first iteration, as in the fourth pass: 1,400 violations at 30% after 7 minutes. The
run was stopped there at the landing, so the rerouted database, its extraction and the final stage have not run, and
the figures above are estimates on the routed wires before the reroute.

What was not checked
--------------------

The delay cells' pin access has not been looked at apart from the detailed router's result. The split of the
sixth pass's hold buffers between delay cells and buffers is not counted here.
