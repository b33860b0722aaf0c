Hold repair without the barred delay cells, judged at global route
==================================================================

The hold repairs in the clock-tree step and before and at global routing free the LVT delay cells ``HB1xp67`` to
``HB4xp67``, which the platform's ``*xp*`` pattern and the handed-over ``dont_use.txt`` bar (run record 13). A next
block that takes the set-up unchanged cannot do the same, so three scratch runs repaired hold with the cells that the
set-up allows and were judged at global route. None reached a global route without overflow, so the flow keeps the
delay cells and ``make check-cell-set`` fails on it, listed as ``cell_set`` in ``signoff/pending``.

Cause
-----

The first scratch run is main at commit 07dbc14 with the two ``unset_dont_use`` calls of each script removed, run
from an empty build folder at 12 threads. Its tree step found 4,321 hold endpoints at placement estimates and
inserted 7,451 ``BUFx2`` buffers. In the twelfth pass (run record 23), on the same netlist and tree with the delay
cells freed, the same repair reported 594 hold buffers, while its database holds 5,246 ``HB4xp67`` cells. How the
repair's count relates to the cells it placed was not traced:

.. code-block:: text

   [INFO RSZ-0046] Found 4321 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7451 hold buffers.

Before the repair the worst endpoints of ``clk`` are the response unit's data registers behind ``mem_rsp_data``, at
-66.6 ps at SS (``u_resp/response_data[85]``). Their paths start at ports with a minimum input delay of 0 from the
mean clock arrival, and the registers' clock arrives after the mean and carries the 5% late derate, so each of about
a thousand bits needs 65 to 80 ps of delay. A ``BUFx2`` gives about 11 ps at FF against about 29 ps for an
``HB4xp67``, so a bit takes a chain of six or seven buffers. Traced from each hold buffer to the first cell that is
not one, 2,915 chains end at a flop, 4,201 at logic in front of flops and 335 at a macro input.

The repair ahead of the global router then found 1,680 endpoints and inserted 4,543 more buffers, 87,225 cells in
all. The global router used all 30 extra iterations, took the trunk rule off one clock net and started a second
round, as the fifth pass did in run record 13:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_trunk_22
   [INFO GRT-0102] Start extra iteration 1/30

The run was stopped there.

Attempts
--------

The first attempt's congestion reports were overwritten by the second's and are not given. The second attempt lowered ``HOLD_SLACK_MARGIN`` from 15 to 5 ps, so that both repairs before routing pad each
endpoint by about one buffer less and leave the rest to the repair at global route and the route ECO. It reused the
first run's placement and ran at 3 threads. The third attempt kept that margin and gave the global router ten more
points of M2 and M3 (``GRT_PIN_LAYER_ADJUSTMENTS`` ``M2 0.35 M3 0.25`` in place of ``M2 0.45 M3 0.35``), since the
hold buffers' short nets lie on those layers. It reused the second attempt's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - twelfth pass, delay cells
     - first, buffers
     - second, margin 5 ps
     - third, margin 5 ps and pin layers
   * - hold buffers reported by the tree step
     - 594 (5,246 ``HB4xp67`` in its database)
     - 7,451
     - 5,084
     - as the second
   * - hold after the tree step, SS / FF
     - 15.1 / -53.5 ps
     - -29.6 / -108.8 ps
     - -29.6 / -108.8 ps
     - as the second
   * - hold cells before global routing
     - 1
     - 4,543
     - 2,784
     - as the second
   * - cells at global route
     - 80,737
     - 87,225
     - 83,099
     - as the second
   * - global route
     - no overflow after 13 extra iterations
     - overflow after 30 extra iterations, second round
     - overflow after 30 extra iterations, second round
     - overflow after 30 extra iterations, second round
   * - gcells over capacity after 10 extra iterations, total overflow
     - 1, 1
     - not kept
     - 2,247, 13,133
     - 1,864, 10,416
   * - the same after 25 extra iterations
     - no overflow from the 13th
     - not kept
     - 3,171, 14,248
     - 2,849, 11,370

The router's congestion reports (``reports/.../congestion-*.rpt``, every five extra iterations) put all but a few
dozen of the overflowing gcells of the buffer runs east of x = 120 um and south of y = 60 um. The 1,024
``mem_rsp_data`` pins enter there, on the east edge between y = 3.6 and 66.7 um, and the hold chains of their bits
are placed beside them. The third attempt's capacity lowers the overflow by about a fifth and leaves it in the same
corner, where it rises again after the tenth iteration, so capacity on the pin layers alone does not remove it.

In both buffer runs the tree step leaves the same -108.8 ps at FF, whatever the margin, so the repair stops on
endpoints that a buffer cannot repair within the setup margin (RSZ-0064), and the delay cells leave -53.5 ps on the
same ones.

What was not run
----------------

No buffer run was routed in detail, since none passed global routing. The third attempt's pin-layer capacity was
judged at global route alone. Its effect on the detailed route's pin access, which the adjustments protect since the
sixth pass (flow notes, Routing), has not been measured. Clocking the registers behind the east-edge inputs ahead of the mean, which would
take most of the hold need away, has not been tried, because it spends the port-register skew budget of 47 ps and the
setup of the same paths.
