Grid density, output buffers and a spacing sample, judged at global route
=========================================================================

This record takes the three own checks that the eleventh pass fails (run record 20) and judges a change for each at
global route. The runs were made in scratch folders beside the eleventh pass, from its synthesis, with changes that
are not on main, and none of them was routed in detail.

The block's drop at the reorder banks
-------------------------------------

Sign-off puts the block's own static drop at 12.6 mV (1.81%) against the share of 1% that the Specification (Power)
gives it. Run record 17 placed the worst drop in spots beside the reorder banks and found that denser M7 and wider M5
shave them only a little. To see where the drop arises, the eleventh pass's placed database was analysed with
``analyze_power_grid`` on its own grid and on variants built in its place by ``pdngen``, all fed over the M9 pins,
with the typical corner, placement parasitics, the tool's default activity for the cells and the macros' power set to
the workload figures of sign-off (7.87 mW for each reorder bank, 6.97 mW for each tag bank). The analysis is not
sign-off's, and its figures are higher, but it compares grids on one placement:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, VDD
     - worst drop, VSS
   * - M5 and M6 at 5.4 um (main)
     - 21.2 mV
     - 19.4 mV
   * - M5 at 2.7 um, M6 at 5.4 um
     - 12.9 mV
     - 10.4 mV
   * - M5 and M6 at 2.7 um, M6 straps 0.16 um wide
     - 11.6 mV
     - 8.8 mV
   * - M5 and M6 at 2.7 um
     - 7.75 mV
     - 6.13 mV

On the main grid the eight worst nodes are the reorder banks' own supply nodes, 15.6 to 21.2 mV down, and the worst
standard cell lies in the channel between the two columns at 9.5 mV. A bank's 11 mA enters the grid through the M5
straps that cross its M4 supply pins, and at a pitch of 5.4 um one or two straps of each net cross a bank 8.36 um
wide. With
M5 and M6 at 2.7 um the worst node falls by 63% and the worst cell to 4.6 mV. If sign-off's figure fell alike, it
would be about 4.6 mV, 0.66%, within the share, but that has not been measured.

A grid of its own over each macro, with M5 straps at 1.08 um and M6 at 2.16 um, was tried first and dropped.
``pdngen`` connected the four reorder banks of the east column but left those of the mirrored west column without a
via between their M4 pins, the new straps and the M7 straps (``PSM-0038`` on 176 M4 shapes and ``PSM-0069`` on both
nets), and it placed no M4 to M5 via on 458 crossings at the tag banks (``PDN-0110``). The same happened without the
halo, with ``-grid_over_boundary``, with ``-snap_to_grid`` and with one grid for each orientation.

Output buffers at a distance from their pins
--------------------------------------------

The views' clock-to-output arcs leave out the wire between an output buffer and its pin (run record 20 and the
integration notes), and the eleventh pass's placement left 409 of its 1,507 output buffers more than 20 um from their
pins, 299 of them on the east edge. A hook before detailed placement (``port_buffers.tcl``, ``PRE_DETAIL_PLACE_TCL``)
moves each buffer and lets the legaliser place it.

The first version moved all 3,110 port buffers, inputs too, onto their pins, 10.6 um each on average. Together with
the M5 and M6 straps at 2.7 um and the spacing sample below, its global route was still overflowing in its second
round of extra iterations, over the east edge's pin rows and west of the tag banks, and was stopped. The second version moves only
output buffers, and only those more than 5 um from their pins, to 5 um from the pin along the line to it. It moved
755 buffers by 20.8 um on average, and setup after detailed placement came out at -50.6 ps against the eleventh pass's
-51.1 ps.

The third attempt at RC correlation
-----------------------------------

The table on the routed wires themselves puts at best 52% to 78% of the nets within 12% in capacitance, since the
coupling to neighbours differs from net to net (run record 14). The third attempt changes the routing rather than the
table: a net kept at double spacing from its neighbours has a coupling that depends little on them. To measure this
without a second routing of the whole block, one signal net in eight of those over 20 um (1,379 of 11,039, every
eighth by name, clock nets excluded) got a double-spacing rule before global routing, so that their share within 12%
at the best single scale could be compared with that of the other nets after extraction.

With the straps at 2.7 um and the first output-buffer version, the global route still had 2,331 overflowed gcells at
its 20th extra iteration, 7,409 tracks over, nearly all horizontal and west of the tag banks. Run again without the
spacing rule and with the second buffer version, it ended with 7 gcells over by one track (``GRT-0116``). One net in
eight at double spacing therefore costs the block far more routing than it has, and spacing every net, which the
target would need, does not fit at 53% utilisation on M2 to M7. The attempt ends at global route, and the target stays
missed by three attempts at the eleventh pass's figures.

Each change alone
-----------------

Each change was then run alone from the eleventh pass's synthesis, at 7 threads, to global routing and its gate
(``make check-global-route``):

.. code-block:: text

   grid alone:      FAIL global-route: 1 missed: setup at SS 5.5 ps, at least the global-route margin 12 ps
   buffers alone:   FAIL global-route: 2 missed: setup at SS -0.8 ps, at least the global-route margin 12 ps;
                    slew violations at slow: 20

.. list-table::
   :header-rows: 1

   * - global route
     - eleventh pass
     - M5 and M6 at 2.7 um
     - output buffers within 5 um
   * - extra iterations to no overflow
     - 14
     - 18
     - 12
   * - wire
     - 1,056.4 mm
     - 1,091.5 mm
     - 1,053.2 mm
   * - M6 / M7 usage
     - 34.9% / 11.6%
     - 38.5% / 16.9%
     - 34.6% / 11.6%
   * - setup at SS, margin 12 ps
     - 14.7 ps
     - 5.5 ps
     - -0.8 ps
   * - hold at SS, slew violations at SS
     - 12.0 ps, 0
     - 14.2 ps, 0
     - 10.1 ps, 20
   * - port-register skew of ``clk`` at SS
     - 28.3 ps
     - 31.0 ps
     - 31.6 ps

Both route without overflow, but neither passes the gate. The grid takes 7% of M5's and 13% of M6's tracks, the
router moves wire to M7 and makes 3% more of it, and setup loses 9 ps. The buffers' move left the wire from each
buffer's driver to the buffer longer than the placement's repair had sized it for, since the hook ran after that
repair: 20 pins are over the slew limit and setup is below zero. A third run moves the buffers before the placement's
repair (``PRE_RESIZE_TCL``), so that the repair sizes the drivers for the new wires.

The views were judged on the global route as well. The slow Liberty view was written from each global-route database
and its estimated parasitics, and ``check-view-timing`` compared it with the same database. On the eleventh pass this
gives 1,316 clock-to-output arcs over 10 ps at SS, close to the 1,343 that the check finds at SS on its final database,
so the estimate is a fair judge here:

.. list-table:: Clock-to-output arcs of the slow view less the database, on the global route (arcs over 10 ps)
   :header-rows: 1

   * - outputs
     - arcs
     - eleventh pass
     - output buffers within 5 um
   * - west, LSU
     - 18
     - -18.2 to +3.2 ps (12)
     - +1.2 to +3.8 ps
   * - west, register file
     - 1,064
     - -24.5 to +4.9 ps (87)
     - +0.5 to +4.8 ps
   * - east, memory
     - 1,032
     - -57.9 to +16.7 ps (514)
     - +2.7 to +16.4 ps (1,017)
   * - east, cache
     - 800
     - -79.1 to +17.3 ps (703)
     - +1.7 to +17.3 ps (752)
   * - north, every output
     - 100
     - +5.1 to +8.1 ps
     - +5.1 to +8.4 ps

The move removes every negative difference, the wire that the views leave out, and the west edge then passes. On the
east edge a second error remains, the view's arc above the database by up to 17.3 ps. It was there before, hidden on
most arcs by the first: the eleventh pass already had 995 east-edge arcs more than 10 ps above the database. It grows
with the load on the port, within 5 ps at the west edge's 2 fF, 8 ps at the north edge's 3 fF and 17 ps at the east
edge's 6 fF, so it lies in how the model's load table is written or read at that load. It has not been traced.

The third run, with the move before the placement's repair, passed the gate. The repair found 14 slew violations on
the moved buffers' nets and mended them with 20 buffers, and the view comparison gave the second run's result:

.. code-block:: text

   [INFO FLW-0901] moved 741 output buffers to within 5 um of their pins, 20.7 um each on average
   [INFO RSZ-0038] Inserted 20 buffers in 14 nets.
   PASS global-route: setup, hold, design rules, clock-pin slew and port-register skew inside their limits
   FAIL view-timing: 3054 arcs in 1 corners, 1775 clock-to-output and 0 setup or hold arcs over 10 ps, largest
   +17.2 ps (slow vc_req_length[7] rising_edge rise)

At its global route, setup at SS is 14.8 ps, hold 16.8 / 10.8 / 8.5 ps at SS / TT / FF, clock-pin slew at TT 39.6 ps
and port-register skew of ``clk`` 36.8 ps at SS against 28.3 ps in the eleventh pass. The hook is not on main, since
it closes nothing until the east edge's error is found and it has not been routed in detail. It runs as
``PRE_RESIZE_TCL`` in the placement stage, and its core is:

.. code-block:: tcl

   foreach term [$block getBTerms] {
     if {[$term getIoType] ne "OUTPUT"} continue
     # the term's net has one instance pin, that of a BUF* cell that is not fixed
     set length [expr {hypot($x - $pin_x, $y - $pin_y)}]
     if {$length <= $reach} continue
     set scale [expr {$reach / $length}]
     $inst setLocation [expr {round($pin_x + ($x - $pin_x) * $scale)}] [expr {round($pin_y + ($y - $pin_y) * $scale)}]
     $inst setPlacementStatus PLACED
   }

with ``reach`` at 5 um and the pin's centre from ``[$term getBBox]``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass
     - with the change
   * - worst drop of the static analysis, VDD / VSS
     - 21.2 / 19.4 mV
     - 7.75 / 6.13 mV with M5 and M6 at 2.7 um
   * - setup at SS at global route, margin 12 ps
     - 14.7 ps
     - 5.5 ps with M5 and M6 at 2.7 um; 14.8 ps with output buffers moved before the placement's repair
   * - gcells over capacity at global route
     - 0
     - 2,331 at the 20th extra iteration with one long net in eight at double spacing
   * - clock-to-output arcs of the slow view over 10 ps, on the global route
     - 1,316, from -79.1 to +17.3 ps
     - 1,775, from +0.6 to +17.2 ps, with output buffers within 5 um of their pins
   * - of them on the west edge
     - 99
     - 0

What was not run
----------------

No variant was routed in detail, extracted or signed off, so neither the drop at sign-off nor the views' arcs have
been measured with the changes. The static analysis above uses the tool's default activity for the standard cells,
not the workload's. The spacing sample was judged at global route only, so its effect on the extracted capacitance is
not known.
