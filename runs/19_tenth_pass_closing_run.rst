Tenth pass: the closing run, and the route ECO's pins and rules
===============================================================

The tenth pass is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build folder on a clean checkout
of commit d392a17, the closing run of the closure work. It differs from the ninth pass (run record 18) only in the
route ECO's route, described below, and in passing ``--record`` to the sign-off run. Beside it ran one CI run on three
cores during its first 14 minutes, and short read-only OpenROAD sessions on its databases from the route ECO on.

Why the ninth pass's route ECO failed
-------------------------------------

Run record 18 says that the ninth pass's session ended while its ECO route was in its fourth iteration. That is wrong.
The route went on and reached no violation after 53 minutes, in iterations that left 774, 705, 705, 6, 1, 1 and 0
violations and took 19.2, 22.4, 5.7 and 5.3 minutes for the first four, and the stage then stopped on its own check:

.. code-block:: text

   Error: route_eco_route.tcl, the ECO left unrouted nets

The 24 nets that the repair sessions had created with their cells were not routed. The ECO's route had removed the
wires of the 47 changed nets and connected their pins again inside an incremental global route, which reported that it
rerouted no net: the incremental mode follows only the changes made in its own session, and the cells had been added
in the two sessions before it. The older nets among the 47 still had their guides from the first global route and
were routed again, but the new nets had none, and the detailed router routes only nets with guides. Its iterations
went on the conflicts between kept wires and the new cells' pins.

Commit b31fd90 removes the wires of the changed nets and then runs a plain global route, which routes exactly the nets
without wires and leaves every other net's guides as they are. It also takes every net with a wire on M1 to M3 within
0.1 um across and 0.05 um along the rows of a changed cell, since the detailed router holds nets with wires fixed for
three iterations, and the conflicts that the ninth pass's first iterations left were taken to lie between such wires
and the new cells. The tenth pass showed that most of them lay elsewhere (below). On a copy of
the ninth pass's repaired database this took 25 changed cells, their 47 nets and 141 nets beside them, and the global
route gave guides to all 188 in 24 seconds. The search for neighbours took 4 seconds. A scratch detailed route with the
guides alone, without the neighbours, found 911 violations in its first iteration (206 metal spacing on M1, 493 on M2)
and was stopped after 21 minutes; the route with the neighbours was first run in this pass.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tenth pass, seconds at 12 threads
     - ninth pass
   * - synthesis
     - 154
     - 152
   * - floorplan
     - 61
     - 58
   * - placement
     - 346
     - 468
   * - clock tree
     - 838
     - 1,159
   * - global route
     - 905
     - 1,004
   * - detailed route, with the gate
     - 3,545
     - 4,681
   * - route ECO
     - 2,691
     - failed after 53 minutes of its route
   * - final stage with GDS
     - 415
     - not reached
   * - sign-off run, beside the own checks and views
     - 2,455
     - not reached
   * - total
     - 11,410 (3 hours 10 minutes)
     -

The ninth pass's stages up to global route ran beside scratch runs. Alone, the detailed router took 54 minutes
against 76 and no stage waited for another job. The sign-off run's 41 minutes are mostly the timing audits of both
modes (2,442 seconds), which ran beside the own checks and the views.

Gate and detailed route
-----------------------

The tree, global routing and the gate gave the ninth pass's figures to the digit (run record 18):

.. code-block:: text

   met    port-register skew of clk at slow 28.3 ps over 3918 registers, at most 47 ps
   met    hold at fast 8.7 ps, at least 0
   met    clock-pin slew at TT 38.9 ps, at most 60 ps
   PASS global-route: setup, hold, design rules, clock-pin slew and port-register skew inside their limits

The detailed route's iterations left 25,674, 4,233, 3,409, 47, 11, 11 and 0 violations, as in the ninth pass, and it
ended with 888.5 mm of wire and 1,007,056 vias at a peak of 33.9 GB.

Route ECO
---------

The repair sessions did what they did in the ninth pass, on the same database: setup at SS from 8.0 to 10.5 ps, hold
at FF from -3.5 to 3.6 ps, and in the shift mode from 3.0 to 5.8 ps, with 24 cells added. The route then took the 47
nets of the 25 changed cells and 141 nets beside them, gave all 188 guides in a global route of a few seconds, and
routed them:

.. code-block:: text

   ECO 24 cells added, 25 changed, 47 nets on them and 141 nets beside them to reroute
   [INFO GRT-0014] Routed nets: 188
   [INFO DRT-0267] cpu time = 06:18:10, elapsed time = 00:34:16, memory = 31008.64 (MB), peak = 34816.12 (MB)
   ECO after   slow  setup wns     9.0 tns       0.0  hold wns    12.9 tns       0.0
   ECO after   fast  setup wns   177.9 tns       0.0  hold wns     4.5 tns       0.0

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 2,314
     - 12.2
   * - 1
     - 763
     - 13.1
   * - 2
     - 729
     - 4.4
   * - 3
     - 7
     - 3.7
   * - 4 to 6
     - 1, 1, 0
     - 0.9

The route ended clean with every net routed, and setup after it was 1.5 ps below the figure before it. It still took
34 minutes against a target of 20, and the report of each iteration shows why. Of the 763 violations left after the
first iteration, 697 lie on clock nets, 631 of them metal spacing between a clock net and a rail of VDD or VSS on M1
or M2, spread over the whole block and far from any changed cell. All are on nets that carry the trunk rule of double
spacing (246 nets, ``clock_tree_repair.tcl``). On ``clknet_leaf_5_clk`` the violation lies between the net's VIA12 at
y = 105.064 um and the M2 rail below it, whose edge is at 105.039 um: 25 nm, more than the layer's 18 nm but less
than the rule's 36 nm. The first route placed those pin vias itself, and sign-off's routing check holds nets with a
rule to the LEF's spacing. Read back from the database in a new session, the rule counts against them, and since the
router keeps the wires of untouched nets out of its first three iterations, they wait for the fourth, with two whole
passes over the block between. The same 206 violations on M1 and about 490 on M2 stood after the first iteration of the ninth
pass's ECO route (run record 18) and of a scratch route on its database with the guides alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL vbe (not signed off): 21 passed; failed: routing, lvs, parasitics, slack, clocks, electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

``slack``, ``clocks``, ``electrical`` and ``record`` failed only on their pending rows, which sign-off asks to remove
since nothing under them fails: setup in both modes and hold at every corner are met, with no slew, capacitance or
clock violation, and ``runs/signoff.csv`` was written by this run. ``lock`` was not applicable because the run's
checkout had no specification lock beside it; CI compares the lock.

``routing``, ``lvs`` and ``parasitics`` failed on two nets:

.. code-block:: text

   fail opens: 2 of 83202 signal nets open: net959 (u_mem_issue/_4512_/B on M1 at 127.413 75.213 um does not reach
   u_mem_issue/place22617/A), u_mem_issue/_2893_ (u_mem_issue/_4512_/C on M1 at 127.251 75.195 um does not reach
   u_mem_issue/_4510_/Y)

The ECO's setup repair had swapped the B and C pins of the AND3x4 ``u_mem_issue/_4512_``: before it, B was on
``u_mem_issue/_2893_`` and C on ``net959``, after it the other way round. Master and place were unchanged, so the
route took the cell for untouched and left both nets' wires on the old pins. ``design_is_routed`` found every net
with wires and passed; the routing check, LVS and the SPEF's missing connections (STA-1651 on ``_4512_`` in the ECO's
own log) did not.

.. list-table::
   :header-rows: 1

   * - figure
     - tenth pass
     - limit
   * - setup at SS, ``func``
     - 9.0 ps (``u_store_check/g_bank[0].compare_beat[0]`` to ``u_store_check/beat_state[3][0]``)
     - 0
   * - hold at SS / TT / FF, ``func``
     - 12.9 / 13.9 / 4.7 ps
     - 0
   * - hold at SS / TT / FF, ``shift``
     - 12.9 / 12.7 / 4.7 ps
     - 0
   * - clock-pin slew at TT
     - 37.8 ps
     - 60 ps
   * - port-register skew of ``clk`` at SS / TT / FF
     - 28.0 / 21.4 / 17.7 ps
     - 47 ps
   * - static IR drop
     - 1.81% (12.6 mV)
     - 3%, of which 1% is the block's share
   * - die area
     - 39,457 um2
     - at most 39,460 um2
   * - utilisation
     - 53.09%
     - 53% within a point
   * - power in the workload
     - 123.0 mW
     -

The own checks:

.. code-block:: text

   PASS stage-margins: 27890 of 27890 endpoints meet the global-route margin of 12 ps, 0 of them with negative
   extracted setup slack, least extracted slack among them 9.0 ps
   PASS clock-tree: utilisation 53.08% (target 53% within 1 point); clk SS 11907 registers, skew 53.0 ps, insertion
   delay 335.8 to 388.8 ps (mean 364.3); ...
   FAIL rc-correlation: M2, M3, M4, M5, M6, M7 below 90%; ... M2 25.2% of 500, M3 51.5% of 4842, M4 50.7% of 1849,
   M5 60.9% of 2844, M6 42.8% of 2390, M7 41.3% of 903, 13 without a global-route estimate not judged
   FAIL view-timing: 9162 arcs in 3 corners, 1976 clock-to-output and 0 setup or hold arcs over 10 ps, largest
   -76.5 ps (slow vc_inv_line[4] rising_edge rise)
   FAIL ir-share: static drop 1.81% (12.6 mV) is over the block's share of 1%

The reset and scan-shift simulations, the Vt mix, the bad cases, the floorplan and scan check and the views passed.
The grid with M7 straps at 10.8 um brought the block's own drop from 2.89% in the sixth pass to 1.81%, still over its
share.

Fixes, and the route ECO run again
----------------------------------

Commit 1776b2d makes two changes to the ECO. ``route_eco.tcl`` writes each cell's pins and their nets into
``5_2_route_cells.tsv`` beside master, place and status, and ``route_eco_route.tcl`` reroutes the net on any pin
whose net changed and counts that cell as changed for the search of nets beside it. The route session also takes the
non-default rule off every net that keeps its wires and gives it back after the route, so that the trunk rule no longer
turns the first route's pin vias into violations. Sign-off holds these nets to the LEF's spacing in any case.

The stage was run again at 12 threads with ``make signoff`` in a copy of this pass's build folder. It started at
commit 1776b2d, and the two commits made before its sign-off run began changed only the pending rows and added this
pass's record, so the run is that of commit 34925df. Every stage before the ECO found its inputs unchanged and was
not run, so this is not a run from an empty build folder. The repair sessions gave the same figures as before. The
pin comparison found 53 cells with master and place unchanged but other nets on their pins: ``_4512_`` on B and C,
and 52 cells on one input each, 17 BUFx2, 16 OA22x2 and 4 registers among them.

.. code-block:: text

   ECO 24 cells added, 78 changed, 49 nets on them and 685 nets beside them to reroute
   ECO 246 kept nets route without their rule
   [INFO GRT-0014] Routed nets: 734
   [INFO DRT-0267] cpu time = 02:30:15, elapsed time = 00:14:48, memory = 30597.00 (MB), peak = 34631.49 (MB)
   ECO after   slow  setup wns    10.4 tns       0.0  hold wns     8.8 tns       0.0
   ECO after   fast  setup wns   178.8 tns       0.0  hold wns     3.5 tns       0.0

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 6,107
     - 6.8
   * - 1
     - 400
     - 6.7
   * - 2
     - 145
     - 0.8
   * - 3
     - 3
     - 0.4
   * - 4
     - 0
     - 0.1

With four times as many nets rerouted, the first iteration left more violations, but they lay beside the changed
cells, and the router settled them in the second and third iterations without another pass over the block.

The final stage took 439 seconds and the sign-off run 2,335, and the sign-off verdict was:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vbe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was again not applicable in a checkout without the specification lock beside it. ``signoff lock`` in the
project's own checkout gave ``LOCK PASS``. The record group compared the run's figures with ``runs/signoff.csv`` of
the tenth pass and found all within its bounds. The own checks gave the tenth pass's results, with RC correlation at
25.4% (M2) to 60.6% (M5), 1,971 clock-to-output arcs of the views over 10 ps (worst -76.7 ps at SS on
``vc_inv_line[4]``) and the static drop at 1.81%, so RC correlation, the IR-drop share and the view timing still fail,
and no release run was made.

The stages before the ECO have the same inputs at commits d392a17 and 34925df, and two runs from an empty build folder
at 12 threads, the ninth and tenth passes, gave the same results there to the digit. A run from an empty build folder
at 34925df is therefore expected to give this result, but it has not been made, and ``full_pass`` stays open until it
is.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - tenth pass
     - ECO run again with the fix
   * - setup at SS, ``func``
     - -53.9 ps (sixth pass)
     - 9.0 ps
     - 10.4 ps
   * - hold at FF, ``func`` / ``shift``
     - 3.3 / -16.4 ps (sixth pass)
     - 4.7 / 4.7 ps
     - 5.8 / 5.8 ps
   * - pins over the slew limit at SS / TT / FF
     - 6 / 5 / 53 (sixth pass)
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - clock-pin slew at TT
     - 174.0 ps (sixth pass)
     - 37.8 ps
     - 37.8 ps
   * - port-register skew of ``clk`` at SS
     - 64.8 ps (sixth pass)
     - 28.0 ps
     - 28.7 ps
   * - endpoints failing after extraction that met the global-route margin
     - 39 of 27,071 (sixth pass)
     - 0 of 27,890
     - 0 of 27,890
   * - ECO route
     - 53 minutes, 47 nets unrouted (ninth pass)
     - 34.3 minutes, 2 nets open
     - 14.8 minutes, no net open
   * - setup at SS before and after the ECO route
     - 10.5 ps and no result (ninth pass)
     - 10.5 and 9.0 ps
     - 10.5 and 10.4 ps
   * - ``make signoff`` from an empty build folder
     - about 7.5 hours (sixth pass), stopped in the ECO (ninth pass)
     - 3 hours 10 minutes
     - not run from empty
   * - die area
     - 39,707 um2 (sixth pass)
     - 39,457 um2
     - 39,457 um2
   * - sign-off verdict
     - FAIL, 23 passed (sixth pass)
     - FAIL, 21 passed
     - PASS, 28 passed

Worst paths
-----------

The worst setup path at SS in the functional mode, from sign-off's report (``timing/func/SS/setup.rpt``), with the
common clock path up to the root buffers cut:

.. code-block:: text

   Startpoint: u_store_check/g_bank[0].compare_beat[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_store_check/beat_state[3][0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   ...
                       0.0314    0.0007    0.3579 ^ u_store_check/g_bank[0].compare_beat[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.3838    0.0588    0.0865    0.4444 v u_store_check/g_bank[0].compare_beat[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    7.9132    0.0320    0.0445    0.4889 v u_store_check/place20219/Y (BUFx3_ASAP7_75t_L)
       15   20.8854    0.0727    0.0468    0.5357 v u_store_check/place20218/Y (BUFx3_ASAP7_75t_L)
       24   16.2364    0.0817    0.0912    0.6269 v u_store_check/place20212/Y (BUFx2_ASAP7_75t_L)
        8   15.9561    0.0905    0.1107    0.7375 v u_store_check/_25165_/Y (OA211x2_ASAP7_75t_L)
        1    0.5971    0.0167    0.0622    0.7998 v u_store_check/_25718_/Y (OR3x1_ASAP7_75t_L)
        1    0.5830    0.0105    0.0196    0.8194 v u_store_check/_25723_/Y (AND4x1_ASAP7_75t_L)
        1    1.1844    0.0156    0.0262    0.8457 v u_store_check/_25742_/Y (AND5x1_ASAP7_75t_L)
        1    1.6777    0.0188    0.0262    0.8719 v u_store_check/_25769_/Y (AND4x1_ASAP7_75t_L)
        1    2.1560    0.0246    0.0345    0.9064 v u_store_check/_25770_/Y (AO21x1_ASAP7_75t_L)
        2   24.1667    0.0398    0.0257    0.9322 v u_store_check/place16317/Y (BUFx6f_ASAP7_75t_SL)
        3    1.7575    0.0169    0.0644    0.9965 v u_store_check/place16316/Y (BUFx2_ASAP7_75t_L)
        1    0.7403    0.0183    0.0382    1.0347 v u_store_check/_31096_/Y (OA211x2_ASAP7_75t_L)
        1    0.5362    0.0156    0.0338    1.0685 v u_store_check/_31097_/Y (OR3x1_ASAP7_75t_L)
        1    2.0091    0.0196    0.0372    1.1057 v u_store_check/_31098_/Y (OA31x2_ASAP7_75t_L)
        2    1.1078    0.0171    0.0456    1.1514 v u_store_check/_31106_/Y (OA221x2_ASAP7_75t_L)
        1    1.3462    0.0210    0.0395    1.1908 v u_store_check/_31410_/Y (OA211x2_ASAP7_75t_L)
                       0.0210    0.0002    1.1910 v u_store_check/beat_state[3][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.1910   data arrival time
   ...
       10   25.0580    0.0253    0.0293    1.2259 ^ clkbuf_leaf_68_clk_regs/Y (BUFx24_ASAP7_75t_L)
                       0.0407    0.0100    1.2359 ^ u_store_check/beat_state[3][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.2079   clock uncertainty
                                 0.0064    1.2143   clock reconvergence pessimism
                                -0.0142    1.2001   library setup time
                                           1.2001   data required time
   -------------------------------------------------------------------------------------
                                           1.2001   data required time
                                          -1.1910   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0090   slack (MET)

The launch register is clocked at 357.9 ps, behind a balance buffer and an ICGx2 gate, and the capture register at
295.9 ps, straight off a leaf of the ``clk_regs`` tree, so the path loses 62 ps of skew on top of its 833 ps of logic
and wire. The worst hold path at FF, 4.7 ps, runs from ``u_rob/read_address[6]`` through one inverter to the read
address of the reorder bank ``u_rob/g_bank[1].u_bank/u_macro``, whose clock arrives through its own macro buffer;
the macro's hold time of 50 ps comes from its typical-only model.

What was not run
----------------

No ``make signoff`` from an empty build folder has the fix of commit 1776b2d, and no release run was made, since
three own checks fail. The RC correlation's third attempt, which has to change the routing whose coupling the table
cannot follow, was not made. The Liberty views were compared with the database, but no view was read into a top-level
timing run. The hold repair ahead of the router still spends buffers on scan inputs of ``reg_clk`` registers that a
session with one corner finds met, as run record 18 says. The two probes of this record, the geometry of the trunk
rule's violations and the pin swap on ``_4512_``, were read from the databases with short OpenROAD sessions that are
not part of the flow.

CI on a clean clone of commit d392a17 with an empty HOME, on three cores beside the tenth pass, gave "4 passed,
0 failed" in 813 seconds.
