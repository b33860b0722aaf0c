Scan chains reordered by clock net after the tree
=================================================

The tree of the second pass (commit 093c66e, divider step included) still took 14,396 hold buffers and stopped on
RSZ-0064, as the first pass had with 14,001. This record finds where they go, measures a reordering of the scan chains
after the tree in a scratch session, and then in the tree stage of the third pass (commit b9185f7).

Cause
-----

A scratch script on ``4_cts.odb`` followed each of the 10,660 buffers named ``hold*`` to the pins it feeds, and each
scan input back through its buffers to the flop that drives it.

.. list-table::
   :header-rows: 1

   * - pins fed by a hold buffer chain
     - count
   * - scan input (``SI``)
     - 5,120
   * - logic
     - 2,862
   * - data input (``D``)
     - 2,141
   * - scan enable (``SE``)
     - 60
   * - macro input
     - 2

.. list-table::
   :header-rows: 1

   * - clock nets of a scan input's flop and the flop before it
     - pairs
     - with hold buffers
   * - the same net
     - 4,879
     - 42
   * - two clock-gate copies
     - 4,953
     - 3,310
   * - a gate copy and a leaf buffer, either way
     - 1,378
     - 1,324
   * - two leaf buffers
     - 762
     - 469

The chains are stitched by location after global placement, before the tree exists. The tree then puts neighbours on
different clock nets, gate copies of at most 16 registers or leaf buffers, whose arrivals differ by more than a flop's
clock-to-output. Scan inputs are half of the hold endpoints, and nearly all of those that fail sit at a change of
clock net.

Fix
---

``flow/scripts/scan_restitch.tcl`` runs from ``clock_tree_repair.tcl`` after the divider step and before repair. It
walks each chain in the database from its input buffer, through buffers, to its output buffer, and stitches it again
with the flops of one clock net together: clock nets from the nearest centre on, flops from the nearest on, then a
2-opt pass that adds no change of clock net. Each chain keeps its flops and ends, chain 0 keeps its lockup latch and
the ``reg_clk`` flop that feeds it, and synchroniser pairs stay in order. The new order is written to
``scan_chains_cts.txt``, which ``make check-scan-shift`` reads for the final database.

Measurement
-----------

The scratch test read ``4_cts.odb`` of the pass with both corners, removed the 10,660 ``hold*`` buffers
(``remove_buffers``), estimated placement parasitics and counted the scan flops whose ``SI`` or ``D`` hold slack lay
below the 15 ps margin of the tree's repair, before and after the reordering.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched at placement
     - reordered by clock net
   * - changes of clock net along the chains
     - 7,093
     - 1,189
   * - scan inputs below the hold margin
     - 5,065
     - 820
   * - their total shortfall
     - 60,956 ps
     - 9,744 ps
   * - data inputs below the hold margin
     - 2,435
     - 2,406
   * - chain wire, Manhattan, pin to cell centres to pin
     - 16.8 mm
     - 30.2 mm

Ordering the clock nets by the mean position of their flops in the old chain gave 64.7 mm of chain wire, and the
greedy tour without 2-opt 33.7 mm with 787 scan inputs below the margin. The added wire is about 1.3% of the pass's
1,020 mm at global route.

The shift simulation (``flow/scan``, the macro of ``mk/scan.mk``) on the reordered database, with the new list,
flushed all eight chains and captured twice (``SCAN SHIFT PASS``), and its inverted-chain case failed as expected
(``flush chain 3``).

In the flow
-----------

The third pass rebuilt the tree at commit b9185f7 (``make grt NUM_CORES=14``) from the same placement, with the
reordering in the tree stage. The step logged the same figures as the scratch session (FLW-0962).

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - second pass (093c66e)
     - third pass (b9185f7)
   * - hold endpoints failing before hold repair
     - 9,157
     - 4,802
   * - hold buffers (repair stopped by RSZ-0064)
     - 14,396
     - 9,959
   * - area, utilisation
     - 20,029 um2, 53%
     - 19,708 um2, 52%
   * - hold WNS / TNS, SS
     - -38.5 / -15,258 ps
     - -36.8 / -11,158 ps
   * - hold WNS / TNS, FF
     - -115.3 / -39,192 ps
     - -113.5 / -30,429 ps
   * - setup WNS / TNS, SS
     - -10.7 / -123.6 ps
     - -24.3 / -448.6 ps, worst at ``scan_out[7]``
   * - tree stage time
     - 41 minutes
     - 37 minutes
   * - instances, area, utilisation at global route
     - 94,298, 20,062 um2, 52.7%
     - 89,985, 19,754 um2, 51.9%
   * - global route
     - 0 overflow, 29.78%, 1,020 mm
     - 0 overflow, 30.19%, 1,030 mm
   * - setup WNS at global route, SS
     - +1.4 ps
     - +2.3 ps
   * - hold WNS / TNS at global route, SS
     - -37.7 / -8,644 ps
     - -62.6 / -12,787 ps
   * - hold WNS / TNS at global route, FF
     - -121.7 / -26,519 ps
     - -112.4 / -35,372 ps

With a third fewer hold buffers, more hold misses remain at global route, where the tree's repair to 15 ps on
placement estimates no longer holds. The worst endpoint of ``clk`` in the stage's hold report is
``u_mem_issue/g_channel[1].second[11]/SI`` at -76.4 ps, a scan input. These misses are left to the hold repair on the
routed database (``make eco``).

Setup lost 14 ps at the worst endpoint because the greedy tour ended chain 7 at (157.65, 62.23) um, 172 um south of
where the stitcher had ended it and of its ``scan_out`` pin on the north edge. The tour of a chain's last part now
starts at its output buffer and is reversed. In a scratch session on the third pass's tree, with its hold buffers
removed, the eight chains then ended between y = 234.5 and 240.4 um, beside the north edge, for 30.4 mm of chain wire.
That change has not yet been through the tree stage.

Not measured
------------

The routed result of the reordering, the setup of the longer chain nets after extraction, and how many buffers the
route ECO then adds. The data-input misses
(2,406) are untouched by this step, and so is the fast corner's copy of the slow latency into ``reg_clk``.
