Eleventh pass: the closing run from an empty build folder
=========================================================

The eleventh pass is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build folder on a clean
checkout of commit ca480c8, the closing run of the closure work. Its flow is that of the tenth pass (run record 19)
with the route ECO's fix of commit 1776b2d, which had so far run only from the tenth pass's detailed route. The
checkout stood beside the specification lock, so ``lock`` was judged this time. From its floorplan on, scratch runs
of the flow up to global routing and static drop analyses (run record 21) took three to eight of the machine's 15
cores beside it.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS vbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` rather than compared with it. The file was
committed as it came (commit 620ed05). Against the tenth pass's recording, setup slack went from 9.0 to 10.4 ps, hold
from 4.7 to 5.8 ps and the wire from 888.3 to 888.0 mm, and nothing else changed.

The project's own checks, from ``build/signoff/verdicts.txt``:

.. code-block:: text

   PASS flow
   PASS check-reset
   PASS check-vt-mix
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

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds at 12 threads
     - tenth pass
   * - technology set-up
     - 1
     - 1
   * - synthesis
     - 134
     - 154
   * - floorplan
     - 49
     - 61
   * - placement
     - 319
     - 346
   * - clock tree
     - 877
     - 838
   * - global route
     - 900
     - 905
   * - detailed route
     - 4,090
     - 3,545
   * - route ECO
     - 1,654
     - 2,691
   * - final stage with GDS
     - 397
     - 415
   * - sign-off run, beside the own checks and views
     - 2,496
     - 2,455
   * - total
     - 10,917 (3 hours 2 minutes)
     - 11,410 (3 hours 10 minutes)

The run started at 02:38 and gave its verdict at 05:43, 3 hours 5 minutes in all with the checks between stages. The
detailed route took 68 minutes against 54 in the tenth pass with the same iterations (25,674, 4,233 and so on to 0
violations, 33.6 GB at its peak), since a scratch run's clock tree and global route took four cores for most of
that time. The route ECO's time fell by 17 minutes with the fix.

Route ECO
---------

The repair sessions did what they did in the tenth pass: setup at SS from 8.0 to 10.5 ps, hold at FF from -3.5 to
3.6 ps, 24 cells added. The route then took the changed nets and their neighbours, exactly as in the ECO run again at
commit 34925df:

.. code-block:: text

   ECO 24 cells added, 78 changed, 49 nets on them and 685 nets beside them to reroute
   ECO 246 kept nets route without their rule
   [INFO DRT-0267] cpu time = 02:41:03, elapsed time = 00:15:47, memory = 31164.96 (MB), peak = 35199.93 (MB)
   ECO after   slow  setup wns    10.4 tns       0.0  hold wns     8.8 tns       0.0
   ECO after   fast  setup wns   178.8 tns       0.0  hold wns     3.5 tns       0.0

Its iterations left 6,107, 400, 145, 3 and 0 violations. The route took 15.8 minutes and setup after it is within
0.1 ps of the figure before it, so the ECO meets both of its targets in a run from an empty build folder.

Sign-off
--------

Sign-off's figures, from ``build/signoff/full/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass
     - limit
   * - setup slack at SS, ``func``
     - 10.4 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - 10.6 / 11.0 / 5.8 ps
     - 0
   * - hold slack, ``shift``, SS / TT / FF
     - 9.0 / 11.0 / 5.8 ps
     - 0
   * - clock-pin slew at TT
     - 37.8 ps
     - 60 ps
   * - port-register skew of ``clk``, worst corner
     - 28.7 ps
     - 47 ps
   * - static IR drop
     - 1.81% (12.6 mV)
     - 3%
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - die area
     - 39,457 um2
     - 39,460 um2
   * - utilisation
     - 53.09%
     - 53% within a point
   * - cells synthesised (synthesis report), placed
     - 68,528, 80,824
     - 
   * - wire, vias
     - 888.0 mm, 1,008,266
     - 
   * - power at TT on the workload
     - 123.0 mW, of which 90.9 mW in the macros
     - 

The own checks that fail give the tenth pass's results to within a few tenths:

.. code-block:: text

   FAIL rc-correlation: M2, M3, M4, M5, M6, M7 below 90%; nets over 20 um within 12% in capacitance and resistance,
   by main layer: M2 25.4% of 500, M3 51.7% of 4818, M4 50.4% of 1855, M5 60.6% of 2855, M6 43.6% of 2392,
   M7 40.3% of 909, 13 without a global-route estimate not judged
   FAIL view-timing: 9162 arcs in 3 corners, 1971 clock-to-output and 0 setup or hold arcs over 10 ps, largest
   -76.7 ps (slow vc_inv_line[4] rising_edge rise)
   FAIL ir-share: static drop 1.81% (12.6 mV) is over the block's share of 1%

The stage-margin check found none of 27,890 endpoints that meet the global-route margin of 12 ps below zero after
extraction, the least at 10.4 ps. The clock-tree check passed with a skew of 53.0 ps at SS over 11,907 ``clk``
registers and an insertion delay of 335.8 to 388.8 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tenth pass, d392a17
     - eleventh pass, ca480c8
   * - verdict
     - SIGNOFF FAIL (routing, LVS, parasitics on two open nets)
     - SIGNOFF PASS
   * - ``lock``
     - not applicable (no lock beside the checkout)
     - passed
   * - route ECO, route time and setup after it
     - 34.3 minutes, 9.0 ps (10.5 before)
     - 15.8 minutes, 10.4 ps (10.5 before)
   * - hold at FF, ``func`` / ``shift``
     - 4.7 / 4.7 ps
     - 5.8 / 5.8 ps
   * - ``make signoff`` from an empty build folder
     - 3 hours 10 minutes
     - 3 hours 2 minutes of stages
   * - own checks failing
     - RC correlation, view timing, IR share
     - RC correlation, view timing, IR share

What was not run
----------------

No release run was made, since three own checks fail and a release run admits nothing open. The views were compared
with the database by ``make check-view-timing`` only, and no view was read into a top-level timing run. The stage
times of the detailed route and the sign-off run are longer than on an idle machine, by the share of the cores that
the scratch runs took.
