Ninth pass: the first run of make signoff from an empty build folder on one machine
===================================================================================

The ninth pass is ``make signoff NUM_CORES=12`` from an empty build folder, started on a clean checkout of commit
f4d983c, the eighth pass's flow with the stage margins refit on its routed database (run record 17). It was the first
attempt to take the whole flow through in one run within a working session. This record follows it as far as it got.

Commit 6fd280f, which changes only ``route_eco_route.tcl``, was pulled into the run's checkout while the run was in
detailed routing, before its ECO stage began. Each stage hashes its inputs when it starts, and the stages before the
ECO have the same inputs at both commits, so the run is the run of commit 6fd280f.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds at 12 threads
     - beside it
   * - synthesis
     - 152
     - scratch global route at 3 threads
   * - floorplan
     - 58
     - the same
   * - placement
     - 468
     - the same, and the scratch ECO route of the eighth pass at 12 threads
   * - clock tree
     - 1,159
     - the scratch ECO route at 12 threads
   * - global route
     - 1,004
     - the same, until 15:29
   * - detailed route, with the gate
     - 4,681
     - nothing
   * - route ECO
     - see below
     - a CI run on three cores for its first 15 minutes

The stages up to global route ran beside scratch runs and took longer than alone: the eighth pass, alone, took 123,
50, 295 and 795 seconds for the first four. The refit margins show in the global route's setup repair, 81 seconds
against 597 for the eighth pass at a margin of 40 ps, and in the tree step's, which aimed at 21 ps against 47.

Gate and detailed route
-----------------------

The gate passed:

.. code-block:: text

   met    setup at SS 14.7 ps, at least the global-route margin 12 ps
   met    hold at fast 8.7 ps, at least 0
   met    port-register skew of clk at slow 28.3 ps over 3918 registers, at most 47 ps
   met    clock-pin slew at TT 38.9 ps, at most 60 ps
   PASS global-route: setup, hold, design rules, clock-pin slew and port-register skew inside their limits

Hold at SS and TT was 12.0 and 14.9 ps, and port-register skew of ``clk`` at TT and FF 22.3 and 20.3 ps. The tree step
split 24 trunk nets with 101 buffers, built 43 enable nets into trees with 424 buffers and balanced 312 leaves with 97
buffers. Global routing took 6 minutes 52 seconds, without overflow, at 41.1% of M2, 51.1% of M3 and 11.6% of M7.

The detailed route took 76 minutes and ended with no violation, 888.5 mm of wire and 1,007,056 vias, at a peak of
34.5 GB. Its first iteration found 25,674 violations, 14,118 on M2:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 25,674
     - 14.8
   * - 1
     - 4,233
     - 25.8
   * - 2
     - 3,409
     - 16.9
   * - 3
     - 47
     - 9.3
   * - 4 to 6
     - 11, 11, 0
     - 5.9

Route ECO
---------

After extraction, setup at SS was 8.0 ps and hold at FF -3.5 ps (TNS -4.7 ps). The two repair sessions added 24 cells
between them, and the route had 47 nets to reroute:

.. code-block:: text

   ECO before  slow  setup wns     8.0 tns       0.0  hold wns     3.5 tns       0.0
   ECO before  fast  setup wns   178.5 tns       0.0  hold wns    -3.5 tns      -4.7
   ECO repaired slow  setup wns    10.5 tns       0.0  hold wns    13.0 tns       0.0
   ECO repaired fast  setup wns   178.5 tns       0.0  hold wns     3.6 tns       0.0
   ECO 24 cells added, 47 nets to reroute
   ECO shift before  fast  setup wns  2882.0 tns       0.0  hold wns     3.0 tns       0.0
   ECO shift hold    fast  setup wns  2882.0 tns       0.0  hold wns     5.8 tns       0.0

The ECO's detailed route began with pin access in about two and a half minutes. Its first iteration took 19 minutes 10
seconds and left 774 violations, 206 of them metal spacing on M1 and 492 on M2, the same pattern as the eighth pass's
ECO route (run record 17):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 774.
   Metal Spacing      206    492      2      0      1      0      0      2
   [INFO DRT-0267] cpu time = 03:34:14, elapsed time = 00:19:10, memory = 31698.66 (MB), peak = 35499.93 (MB)

The second and third iterations left 705 violations each, since the router keeps the wires of untouched nets out of
its first three iterations. The route reached no violation after 53 minutes, and the stage then failed because the 24
nets of the new cells had no wires (run record 19 gives the cause), so the run has no final database, no GDS, no own checks,
no views and no sign-off verdict. Its build folder is not kept.

The cause of the ECO route's length is the same in both passes: 24 to 19 added cells and 40 to 47 rerouted nets land
among kept wires, mostly on M1 and M2 beside the new cells, and those conflicts wait for the fourth iteration. The next
attempt removes, with the changed nets, the wires of every net that crosses a new or resized cell or reaches a pin
beside it, and reconnects them inside the incremental global route so that they get guides, so that the first
iteration settles them. A run within 5.5 hours needs that: at the times above, synthesis to detailed route takes
about 1 hour 55 minutes alone, the ECO's sessions five minutes, fill and the final report with GDS about 15 minutes,
and sign-off beside the own checks and views about 40, which leaves the ECO's route about two hours at most, and it
needs five iterations or more as it stands.

RC correlation of the refit table
---------------------------------

``make check-rc-correlation`` was run on the ninth pass's database after detailed routing and its extraction, the
first routed pass with the refit table of commit 4b37a27 (run record 16). It compares the global route's estimate of
each net over 20 um with its extraction, by main layer:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - within 12% in both
     - sixth pass, first table
     - capacitance within 12%
     - median error in capacitance
     - resistance within 12%
   * - M2
     - 500
     - 25.6%
     - 31.7%
     - 38.0%
     - +8.3%
     - 55.6%
   * - M3
     - 4,836
     - 51.6%
     - 31.4%
     - 64.8%
     - +4.2%
     - 67.8%
   * - M4
     - 1,855
     - 51.0%
     - 33.7%
     - 61.1%
     - +3.6%
     - 80.4%
   * - M5
     - 2,856
     - 61.4%
     - 47.5%
     - 66.4%
     - -0.1%
     - 93.0%
   * - M6
     - 2,381
     - 43.5%
     - 40.5%
     - 49.6%
     - +0.6%
     - 87.0%
   * - M7
     - 906
     - 40.8%
     - 39.1%
     - 47.7%
     - -0.2%
     - 79.1%

.. code-block:: text

   FAIL rc-correlation: M2, M3, M4, M5, M6, M7 below 90%; nets over 20 um within 12% in capacitance and resistance,
   by main layer: M2 25.6% of 500, M3 51.6% of 4836, M4 51.0% of 1855, M5 61.4% of 2856, M6 43.5% of 2381, M7 40.8% of 906

The refit moved the medians onto extraction above M2 and raised the share on M3 to M5 by 13 to 20 points, but the
target is missed on every layer. Capacitance is the limit, as in run record 14: the same table applied to the routed
wires themselves, which removes the global route's error in length and layer, puts at best 52% (M2) to 78% (M3) of
the nets within 12% in capacitance at the best single scale, since the coupling to neighbours differs from net to net.
This is the second of the three attempts that the target asks for. The third has to differ in kind, by changing the
routing whose coupling the table cannot follow rather than the table.

What was not run
----------------

Sign-off, the own checks other than RC correlation and the stage-margin check, the views and their timing check were
not run on the ninth pass. The IR drop of the grid with M7 at 10.8 um has no routed sign-off figure yet. The scratch
ECO route of the eighth pass stopped on DRT-1231 before commit 6fd280f, and the fix was tested only with a stand-in
for the router. The hold repair ahead of the router still spends buffers on scan inputs of ``reg_clk`` registers that a
session with one corner finds met (49 buffers in the ninth pass, at -9.8 ps on ``u_regs/write_address[0]``).

CI on a clean clone of commit 2c7838d with an empty HOME, on three cores beside this run, gave "4 passed, 0 failed" in
1,242 seconds.
