Twelfth pass: the stage-margin check before the route ECO and the cell-set check
================================================================================

The twelfth pass is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build folder on a clean
checkout of commit 325fab1, beside the specification lock with ``cells = 50000``. Its flow is the eleventh pass's
(run record 20), since the commits between ca480c8 and 325fab1 change comments, documents and the project's own
checks only. Two checks changed. The stage-margin check now times the detailed route on its own extraction before the
route ECO, and the new cell-set check fails a stage that frees a cell the technology set-up bars. The run started at
20:03 and gave its verdict at 23:16, beside the scratch runs of run record 22 and a CI run.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS vbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` byte for byte as the eleventh pass had, so every figure sign-off records is
unchanged. The detailed route's iterations (25,674, 4,233 and so on to 0 violations) and the route ECO's figures
(setup at SS from 8.0 to 10.4 ps, hold at FF from -3.5 to 3.5 ps, 24 cells added) repeat the eleventh pass's, as a run
at the same thread count should. The size check now holds the 68,528 synthesised cells to 75,000.

.. code-block:: text

   PASS flow
   PASS check-reset
   PASS check-vt-mix
   FAIL check-cell-set (build/signoff/check-cell-set.log)
   FAIL check-rc-correlation (build/signoff/check-rc-correlation.log)
   PASS check-stage-margins
   PASS check-clock-tree
   PASS check-cases
   PASS check-scan-shift
   PASS flow-check
   PASS views
   FAIL check-view-timing (build/signoff/check-view-timing.log)
   PASS signoff: SIGNOFF PASS vbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL check-ir-share (build/signoff/check-ir-share.log)

Stage margins before the route ECO
----------------------------------

The check used to time the final database, after the route ECO had repaired setup on the same extraction, so it could
only fail on an endpoint the ECO could not repair. It now reads ``5_2_route_drt.odb`` with ``5_1_grt.sdc`` and
``5_2_route_drt.spef``, and fails a slack list that names any other database:

.. code-block:: text

   27890 endpoints at global route, 27890 on the detailed route's extraction, 27890 in both
   extracted minus global-route slack: least -39.9 ps, median 3.3 ps, most 122.4 ps
   PASS stage-margins: 27890 of 27890 endpoints meet the global-route margin of 12 ps, 0 of them with negative setup
   slack on the detailed route's extraction, least slack there among them 8.0 ps

The least slack before the ECO is 8.0 ps, the ECO's own figure before repair, against 10.4 ps after it. The largest
loss of 39.9 ps falls on an endpoint with enough slack at global route to absorb it, so the margin of 12 ps holds on
this run without growing. ``stage_margins_after_eco.txt``, a list of positive slacks timed on ``6_final.odb``, passes
the old check and fails the new one.

Cells the flow frees
--------------------

.. code-block:: text

   26 flow scripts and settings files read, 3 offences
     clock_tree_repair.tcl:444 frees barred cells (unset_dont_use $delay_cells)
     global_route_prepare.tcl:30 frees barred cells (unset_dont_use $delay_cells)
     global_route_prepare.tcl:48 frees barred cells (unset_dont_use $delay_cells)
   3_place.odb: 80513 instances, 12146 scan twins and clock gates, 0 barred cells otherwise
   4_cts.odb: 88390 instances, 13170 scan twins and clock gates, 1 barred cells otherwise: 5246 HB4xp67_ASAP7_75t_L
   5_1_grt.odb: 88718 instances, 13170 scan twins and clock gates, 1 barred cells otherwise: 5395 HB4xp67_ASAP7_75t_L
   5_2_route.odb: 88742 instances, 13170 scan twins and clock gates, 3 barred cells otherwise: 5405 HB4xp67_ASAP7_75t_L,
     5 HB1xp67_ASAP7_75t_L, 3 HB1xp67_ASAP7_75t_SL

The synthesis, floorplan and placement databases hold no barred cell beyond the scan twins and clock gates. The tree
step brings 5,246 ``HB4xp67`` and the repair before and at global routing 149 more. The route ECO frees no cell, but
its session ends with 5,405 ``HB4xp67`` and eight ``HB1xp67``, three of them SLVT, so its sizing moved delay cells
within their own family although the set-up bars the sizes it chose. The count after "barred cells otherwise" is the
number of masters, which later commits print as "barred masters". Run record 22 gives the three attempts to repair
hold without the delay cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass, ca480c8
     - twelfth pass, 325fab1
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, ``runs/signoff.csv`` unchanged
   * - stage-margin check
     - passed after the ECO, least 10.4 ps
     - passed before the ECO, least 8.0 ps
   * - cell-set check
     - none
     - fails, 5,413 barred delay cells in the final database
   * - own checks failing
     - RC correlation, view timing, IR share
     - cell set, RC correlation, view timing, IR share
   * - stages, sign-off included
     - 10,917 s
     - 11,547 s, beside scratch runs

Stage times in seconds at 12 threads were synthesis 158, floorplan 64, placement 345, clock tree 933, global route
1,032, detailed route 4,035, route ECO 1,820, final stage 492 and sign-off 2,667.

What was not run
----------------

No release run was made, since four own checks fail. The views and the integration notes' figures are the eleventh
pass's, which this run reproduced, and ``check-view-timing`` gives the same 1,971 arcs over 10 ps. The routed picture
was not drawn again.
