Integration notes
=================

The vector bypass engine is hardened once and placed in every vector core of the die, between the core's load/store
unit (LSU) on its west edge and the mesh stop that leads to memory on its east edge. Its AXI4-Lite register port,
clock, resets and scan ports are on the north edge, and the south edge has no pins. This page gives what chip
integration needs from the block's hand-off: its outline and pins, power, clocks, budgets, resets, scan chains, the
technology set-up that the chip's other blocks take over, and what is still open. The ports, registers and the outcome
of every meeting of requests are in the Interface, and the reasons behind the rules below are in the Specification.

Every figure on this page comes from the eleventh pass, the closing run, ``make signoff`` from an empty build folder
at commit ca480c8 (run record 20). ``make signoff`` wrote the views that this page describes itself, M8 supply pins,
AXI4-Lite arcs, pin map and technology set-up included. Its sign-off run gave SIGNOFF PASS, but the block is not
signed off (see the open items). Each figure is taken from the file named in the table below, in that run's build
folder. The twelfth pass, ``make signoff`` from an empty build folder at commit 325fab1 (run record 23), repeated the
same layout and sign-off record with the project's later checks, and the counts of delay cells come from it.

.. list-table:: Sources of the figures
   :header-rows: 1

   * - figures
     - file
   * - outline, pins, supply pins
     - ``views/vbe.lef``, ``views/vbe_pins.csv``
   * - IR drop
     - ``signoff/full/ir/VDD.log`` and ``VSS.log``, the ``ir`` group of ``signoff/full/report.json``
   * - clock insertion delay and skew
     - the ``clocks`` figures of ``signoff/full/report.json``, and the ``sink`` rows of
       ``signoff/full/timing/func/SS/sta.tsv`` (``TT``, ``FF`` alike)
   * - insertion delay in the Liberty views
     - ``views/vbe_slow.lib``, ``vbe_typical.lib``, ``vbe_fast.lib``
   * - scan chains
     - ``flow/reports/asap7/vbe/base/scan_chains_cts.txt``
   * - Liberty against the database
     - ``checks/view_timing_slow.txt`` (``typical``, ``fast`` alike), written by ``make check-view-timing``, and
       ``checks/cases/view_timing_port_driver/view_timing_slow.txt`` for its bad case
   * - technology set-up
     - ``views/setup/``
   * - open items
     - ``signoff/check-rc-correlation.log``, ``check-ir-share.log`` and ``check-view-timing.log``, and the ``slack``
       check of ``signoff/full/report.json``

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - neighbour
     - edge
     - clock
     - reset
     - what it must do
   * - load/store unit
     - west, abutting
     - ``clk``
     - shares ``rst_n``, in reset while ``por_n`` is low
     - send legal instructions with distinct tags, send store data in the order of the stores, and use 375 ps of each
       cycle on its side of the west edge
   * - vector cache
     - east, across the mesh stop
     - ``clk``
     - shares ``rst_n``, in reset while ``por_n`` is low
     - keep every rule of the cache interface listed in the Interface section Store check, answer each ``vc_req``
       with one ``vc_done``, and use 470 ps of each cycle on its side of the east edge
   * - memory, through the mesh stop
     - east
     - ``clk``
     - its own
     - answer each request on its channel with the id unchanged, within the time that the reset spacing rule allows,
       and use 470 ps of each cycle on its side of the east edge
   * - AXI4-Lite master
     - north
     - ``clk``, enabled by ``cfg_phase``
     - shares ``cfg_rst_n``, in reset while ``por_n`` is low
     - drive and sample ``cfg_*`` only at the ``clk`` edges that follow a cycle with ``cfg_phase`` high, and use
       846 ps (45% of the divided period) on its side, 423 ps for ``cfg_phase``
   * - clock and reset control
     - north
     - none
     - drives all three
     - deliver ``clk`` and keep the reset rules below
   * - test control
     - north
     - ``clk`` at 10 ns in shift
     - none
     - hold ``scan_en`` low in functional operation

The legal instructions and the order of store data are defined in the Interface section Instructions.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. The core sits 2.16 um inside the die on every
side, and the ring between them holds no cells.

.. list-table:: Outline, eleventh pass
   :header-rows: 1

   * - item
     - size
   * - die
     - 162.918 x 242.190 um, 39,457 um2
   * - core
     - 158.598 x 237.870 um, from (2.160, 2.160)
   * - outline fixed at RTL freeze
     - die 162.918 x 242.190 um, 39,457 um2 (Specification, Floorplan)

The eleventh pass's die is exactly the outline fixed at RTL freeze, so the chip floorplan can reserve the size that the
block's LEF gives.

Every signal pin is a rectangle on the die edge, 0.48 um deep, on one of the two layers of its edge. Each group sits on
the stretch of edge given in the second table, measured from the south end (west and east edges) or the west end
(north edge) to the pins' centres.

.. list-table:: Signal pins by edge and layer, eleventh pass
   :header-rows: 1

   * - edge
     - lower layer
     - upper layer
     - pins
   * - west
     - M4, 508
     - M6, 387
     - 895
   * - east
     - M4, 1,212
     - M6, 907
     - 2,119
   * - north
     - M5, 76
     - M7, 58
     - 134
   * - south
     - none
     - none
     - 0

.. list-table:: Pin groups along each edge, eleventh pass
   :header-rows: 1

   * - edge
     - group
     - pins
     - from (um)
     - to (um)
   * - west
     - ``lsu_req_*``
     - 98
     - 212.940
     - 239.696
   * - west
     - ``lsu_wdata_*``
     - 258
     - 141.708
     - 212.652
   * - west
     - ``lsu_done_*``
     - 7
     - 139.788
     - 141.420
   * - west
     - ``rf_wr_*``
     - 532
     - 2.460
     - 139.116
   * - east
     - ``vc_req_*``
     - 100
     - 222.864
     - 239.760
   * - east
     - ``vc_wdata_*``
     - 258
     - 178.768
     - 222.684
   * - east
     - ``vc_done_*``
     - 4
     - 178.092
     - 178.620
   * - east
     - ``mem_req_*``
     - 516
     - 89.964
     - 177.936
   * - east
     - ``vc_fill_*``
     - 45
     - 82.284
     - 89.808
   * - east
     - ``vc_evict_*``
     - 45
     - 74.576
     - 82.092
   * - east
     - ``vc_inv_*``
     - 43
     - 67.260
     - 74.412
   * - east
     - ``mem_rsp_*``
     - 1,108
     - 2.384
     - 66.704
   * - north
     - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 112
     - 10.448
     - 33.948
   * - north
     - ``cfg_phase``, ``cfg_rst_n``, ``clk``, ``rst_n``, ``por_n``, ``scan_en``
     - 6
     - 34.188
     - 35.216
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - 35.436
     - 38.608

The position, layer and direction of every pin are listed in ``vbe_pins.csv`` among the views. The LSU abuts the west
edge and takes its pin positions from the block's LEF, so that every ``lsu_*`` and ``rf_*`` connection is a straight
wire on its own track with no repeater. The ``mem_rsp`` group is the densest: its 634 M4 and 474 M6 pins take about
every second track of both layers (0.048 and 0.064 um pitch) over the south 64 um of the east edge, so the chip's
wires to the mesh stop must leave it eastward on the same layers and tracks.

Keep-outs and routing layers
----------------------------

Signals inside the block are routed on M1 to M7 (in the eleventh pass on M2 to M7 alone, M1 carrying only cell pins and
rails), and M8 and M9 carry the block's power grid and nothing else. The LEF obstructs every layer from M1 to M9 over
the whole die but a strip 0.053 um deep along the south edge, so no chip wire crosses the block and chip wires reach
its signal pins only from outside the die edge. The sign-off's routed length is zero on M1, M8 and M9. The block asks
for no halo of its own around the die, and its placement blockages and macro halos lie inside the core and are not
part of the abstract.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Its grid has follow-pin rails on M1 and M2, straps on M5,
M6 and M7, and wide straps on M8 and M9. The LEF gives the M8 and M9 straps as the supply pins.

.. list-table:: Supply pins, eleventh pass
   :header-rows: 1

   * - layer
     - direction
     - net
     - straps
     - first and last strap
     - extent
   * - M9
     - north to south
     - ``VDD``
     - 14
     - x = 9.46 and 149.86 um
     - y = 2.151 to 240.039 um
   * - M9
     - north to south
     - ``VSS``
     - 15
     - x = 4.06 and 155.26 um
     - y = 2.151 to 240.039 um
   * - M8
     - west to east
     - ``VDD``
     - 22
     - y = 9.46 and 236.26 um
     - x = 9.46 to 151.46 um
   * - M8
     - west to east
     - ``VSS``
     - 22
     - y = 4.06 and 230.86 um
     - x = 4.06 to 156.86 um

Every strap is 1.6 um wide. The straps of one net are 10.8 um apart and those of the two nets 5.4 um apart, and the
table gives the lower or left edge of the first and last.

The straps stop short of the die edge: the M9 straps 2.151 um from the south and north edges, the M8 straps 4.06 um
or more from the west and east edges. The chip's grid must reach every M9 strap of both nets, from the Pad layer through
V9 or with straps of its own joined to them, since sign-off analysed the drop with every M9 strap held at the ideal
supply. The M8 straps are pins as well, so that a chip grid can also join the block on M8.

The static IR drop limit is 3% of the supply on each rail, from the chip's bumps to every cell, and the drops of the
block and of the chip's grid add. The Specification gives the block 1% and the chip 2%. The eleventh pass's sign-off
(``ir``, static, at the typical corner's 0.70 V with the block fed at its M9 pins) measured:

.. list-table:: Static IR drop of the block, eleventh pass
   :header-rows: 1

   * - rail
     - drop
     - share of the 3%
     - worst point
   * - ``VDD``
     - 12.6 mV, 1.81%
     - 60%
     - reorder bank ``u_rob/g_bank[5]`` at (34.744, 53.664)
   * - ``VSS``
     - 11.5 mV, 1.65%
     - 55%
     - reorder bank ``u_rob/g_bank[5]`` at (34.744, 53.28)

The block alone uses more than its 1% share, and leaves 8.4 mV on ``VDD`` (1.19% of the supply) and 9.5 mV on ``VSS``
for the chip's grid from the bumps to the block's M9 pins, against the 14 mV planned. The analysis takes 123.0 mW for
the block (the workload run of the testbench at the typical corner), 90.9 mW of it in the twelve macros, whose power
comes from typical-only models, so the figure is an estimate. It is listed below among the open items.

Clocks
------

The chip delivers ``clk`` alone, with a period of 940 ps in functional operation and 10 ns in scan shift, and 28 ps of
setup and 8 ps of hold uncertainty. ``reg_clk`` is divided inside the block. The table gives the clock arrival at the
block's registers from the rising edge at the ``clk`` pin, with the constraints' port driver on ``clk`` and the 5%
derates, from the sign-off run's arrival at each register's clock pin (midway between its early and late arrival).

.. list-table:: Clock insertion delay and skew, eleventh pass (``func``)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
     - skew
   * - ``clk``
     - SS
     - 11,895
     - 287.7 ps
     - 316.4 ps
     - 344.0 ps
     - 56.3 ps
   * - ``clk``
     - TT
     - 11,895
     - 222.5 ps
     - 244.6 ps
     - 264.2 ps
     - 41.7 ps
   * - ``clk``
     - FF
     - 11,895
     - 184.4 ps
     - 203.4 ps
     - 219.0 ps
     - 34.7 ps
   * - ``reg_clk``
     - SS
     - 143
     - 312.1 ps
     - 315.2 ps
     - 333.8 ps
     - 21.7 ps
   * - ``reg_clk``
     - TT
     - 143
     - 236.9 ps
     - 240.2 ps
     - 252.8 ps
     - 15.9 ps
   * - ``reg_clk``
     - FF
     - 143
     - 194.2 ps
     - 197.5 ps
     - 208.1 ps
     - 13.9 ps

The latest ``clk`` register is ``u_resp/bank_grant[97]`` at SS and TT and the register-file port register
``u_rob/rf_wr_data[346]`` at FF, and the latest ``reg_clk`` element is the scan lockup latch ``scan_lockup_0``.
The mean arrivals are the sign-off figures ``clock_arrival_clk_func_*`` and ``clock_arrival_reg_clk_func_*``.

Every port budget counts from the mean arrival of the port's clock at the block's registers, and the neighbours'
budgets are taken to count from the same mean at their own registers. The chip's clock tree must therefore bring
``clk`` to the block's pin one mean insertion delay (316.4 ps at SS, 244.6 ps at TT, 203.4 ps at FF) ahead of the
clock at the registers of the LSU, the mesh stop and the AXI master, and balance to that mean rather than to the
earliest or latest register. Any skew between the block's mean and a neighbour's registers comes out of that
neighbour's share of the cycle. The Liberty views carry the insertion delay of the block's tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` pin, without derates, for a chip tree builder that
takes macro insertion delay from Liberty.

.. list-table:: Insertion delay in the Liberty views (rising edge), eleventh pass
   :header-rows: 1

   * - view
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``vbe_slow.lib``
     - 257.5 ps
     - 329.2 ps
   * - ``vbe_typical.lib``
     - 203.1 ps
     - 256.7 ps
   * - ``vbe_fast.lib``
     - 171.0 ps
     - 215.2 ps

``reg_clk`` rises with every second rising edge of ``clk`` and reaches its registers 1.1 ps before the mean ``clk``
arrival at SS (4.4 ps at TT, 6.0 ps at FF). It is not a chip clock, and the chip times the AXI4-Lite ports against
``clk``, as the next section says. Their budgets count from the mean arrival of ``reg_clk``, so a master balanced to
the mean of ``clk`` has that much more than its 846 ps on paths from the block and as much less on paths to it.

The ``cfg_phase`` output
------------------------

``cfg_phase`` is a ``clk`` register at the north edge that is high in the ``clk`` cycle before each rising edge of
``reg_clk``. The AXI4-Lite master runs on ``clk`` and takes ``cfg_phase`` as its clock enable: it drives and samples
``cfg_*`` only at the ``clk`` edges that follow a cycle with ``cfg_phase`` high, which are the edges at which the
block's register domain samples and launches. ``cfg_phase`` itself has 423 ps (45% of ``clk``) outside the block
and a load of 3 fF. In the Liberty views every ``cfg_*`` arc is related to the rising edge of ``clk``, so the chip's
constraints make each path between the master and the ``cfg_*`` ports a two-cycle path of ``clk`` (setup multiplier
2, hold multiplier 1), the ``cfg_phase`` path excepted, which is a single-cycle path.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_L``, and every port is registered at the block's edge. The budget is the
share of the period used outside the block, counted from the mean clock arrival at the registers. Minimum delays are 0,
so every port register meets hold without help from its neighbour.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget outside (``func``)
     - load
   * - west, abutting the LSU
     - ``lsu_*``, ``rf_*``
     - 375 ps of ``clk``
     - 2 fF
   * - east, across the mesh stop
     - ``mem_*``, ``vc_*``
     - 470 ps of ``clk``
     - 6 fF
   * - north, AXI4-Lite
     - ``cfg_*`` on ``reg_clk``, including ``cfg_rst_n``
     - 846 ps, 45% of ``reg_clk``
     - 3 fF
   * - north, ``cfg_phase``
     - ``cfg_phase`` on ``clk``
     - 423 ps, 45% of ``clk``
     - 3 fF
   * - north, others
     - ``rst_n``, ``por_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 376 ps, 40% of ``clk``
     - 3 fF
   * - every port in ``shift``
     - all
     - 4 ns, 40% of 10 ns
     - 3 fF

The three resets have in addition a bound of one period of their synchroniser's clock from the pin, and no hold check.

Resets
------

``rst_n`` is the core's own reset and is shared by the block, the LSU and the vector cache. ``cfg_rst_n`` is shared by
the block's register domain and the AXI4-Lite master. ``por_n`` is the chip's power-on reset and resets both domains.
All three are active low, may be asserted asynchronously, and are released through a two-stage synchroniser in the
domain they reset, so ``clk`` must run while any is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - shortest assertion
     - what it does
   * - ``por_n``
     - both
     - eight rising edges of ``clk``
     - resets both domains, holds the divider's gate open so that both see clock edges, and clears the request
       generation and the count of writes in flight
   * - ``rst_n``
     - core (``clk``)
     - three rising edges of ``clk``
     - drops every instruction in flight without ``lsu_done``, clears the merge table, reorder buffer, tracking
       entries, counters and the copy of the cache tags
   * - ``cfg_rst_n``
     - register (``reg_clk``)
     - three ``reg_clk`` cycles, six of ``clk``
     - returns ``CONTROL`` and ``STRIDE_THRESHOLD`` to their reset values and drops any AXI4-Lite access in progress

At power-on ``por_n`` is asserted with ``clk`` running and only while memory holds no request of the block. ``rst_n``
and ``cfg_rst_n`` may be released before, with or after it. After power-on the resets may come in any order, and
``rst_n`` and ``cfg_rst_n`` asserted together or overlapping act as the two resets, each in its own domain.

A reset of one domain alone leaves the other running. During a core reset alone the registers keep their values,
``reg_clk`` keeps running and the AXI4-Lite ready outputs are low, and after it the store check clears its copy of the
tags for 256 cycles with ``lsu_req_ready``, ``vc_fill_ready`` and ``vc_evict_ready`` low. If writes were in flight,
``lsu_req_ready`` and ``vc_fill_ready`` stay low until every one is acknowledged. During a register reset alone the
AXI4-Lite port holds its ready outputs low, traffic on every other port goes on, and instructions classified meanwhile
see the thresholds' reset values. Every ready output of a domain falls in the cycle the domain enters reset, and its
valid outputs fall from the next edge of its clock without a transfer.

The chip must keep three rules:

* **Core reset spacing.** With ``T`` the longest time that the mesh stop and memory can hold a request of the block,
  the ends of successive core resets must be more than ``T / 3`` apart. A request then never meets four ends of core
  reset before its response, and its two-bit generation is enough to discard it.
* **Power-on.** The LSU, the vector cache and the AXI4-Lite master must be in reset while ``por_n`` is low, because
  the block drops their instructions and accesses in progress without an answer and empties its copy of the cache
  tags. Only ``por_n`` clears the generation and the block's count of writes in flight.
* **Write acknowledgements.** Memory must acknowledge every write it has taken, also after a core reset of the
  block.

The mesh stop must accept a ``mem_req_valid`` that falls at a core reset without a transfer, since memory is not reset
with the core. Responses to requests sent before a core reset may still be delivered after it, and the block accepts
and discards them.

Vector cache
------------

The block keeps a copy of the cache's tags, kept current by the cache's fill and evict messages, and sends an
invalidate for every bypassed store that hits it. The cache must keep every rule listed in the Interface section Store
check, on fills, evicts, invalidates, the order of messages, store completion and write-through. The block holds a
fill for at most one memory round trip, and after every core reset it takes no fill or evict for 256 cycles while it
clears its copy.

Scan chains
-----------

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz on ``clk`` with
``scan_en`` high. In functional operation ``scan_en`` must be low. Every register is in a chain, and every stage
inverts, since the kit's scan flop has only an inverted output.

.. list-table:: Scan chains, eleventh pass
   :header-rows: 1

   * - chain
     - ports
     - flops
     - contents
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,505
     - the 142 ``reg_clk`` flops at its head, then the lockup latch ``scan_lockup_0`` (``DLLx2`` on ``reg_clk``),
       then 1,363 ``clk`` flops
   * - 1 to 4
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,505 each
     - ``clk`` flops
   * - 5 to 7
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,504 each
     - ``clk`` flops

The lockup latch holds the last ``reg_clk`` bit for the ``clk`` flops that follow, since the ``reg_clk`` flops are
clocked later, behind the divider's gate. The scan pins lie on the north edge from the west in the order ``scan_en``,
``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``, between 35.2 and 38.6 um. A bit presented on
``scan_in[k]`` appears on ``scan_out[k]`` after as many rising edges of ``clk`` as the chain has flops, less one, and
it is inverted when that count is odd. The chain order of every flop is in the stitcher's list.

Hand-off views
--------------

``make views`` builds the views from the final database into ``build/views``, and ``make views
VIEWS_FROM=path/to/build`` builds them from another finished run's build folder without rebuilding it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``vbe.gds``
     - the layout, with empty cells in place of the kit's SRAM macros, which ship no layout
   * - LEF
     - ``vbe.lef``
     - the abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on M8 and M9, and the obstruction of every layer
   * - pin map
     - ``vbe_pins.csv``
     - each pin's direction, edge, layer and centre
   * - Liberty
     - ``vbe_slow.lib``, ``vbe_typical.lib``, ``vbe_fast.lib``
     - timing models at SS, TT and FF, with the block's clock tree in their arcs
   * - netlist
     - ``vbe.v``
     - the final Verilog netlist, scan chains included
   * - SPEF
     - ``vbe.spef``
     - the extracted parasitics of the final layout
   * - SDC
     - ``vbe_func.sdc``, ``vbe_shift.sdc``
     - the constraints of each mode as the timer reads them on the final layout
   * - technology set-up
     - ``setup/``
     - the five files of the technology set-up, and the run's RC-correlation and stage-margin results
   * - checksums
     - ``SHA256SUMS``
     - SHA-256 of every file above

Each Liberty view is written in a session with its corner alone, from the functional constraints without the port
drivers, so that no arc carries the delay of a driver that the chip replaces with its own. OpenSTA writes the model
without the constraints' derates, so the arcs are nominal. ``reg_clk`` is deleted in the session, so that the
AXI4-Lite ports get arcs related to ``clk`` (a clock generated inside gives none). Every port is registered at the
edge, so no arc passes through a macro. The macros' own timing comes from typical-only models and is an estimate.

``make check-view-timing`` compares the arcs of each view with the final database's own timing at its corner, in
OpenROAD with the SPEF and the functional constraints. It takes the clock-to-output arc of every output and the setup
and hold arcs of the two inputs of each interface that have the least setup slack, since each input needs a search of
its own. The database is timed as the model is written, without the port drivers and derates, and from the block's
pins, and then with the derates and with both, as sign-off times it. The check fails on any difference over 10 ps
between the view and the first of these. Measured alike, the two differ only by the interpolation of the load tables
and the model's simplified output load, and 10 ps, about a third of the setup uncertainty, is as much of that as the
chip can absorb. A port driver counted into the arcs shifts them by up to 20.6 ps at SS, a missing arc fails the check
outright, and a view of another corner or database differs by more. The bad case
``tests/cases/view_timing_port_driver.tcl`` writes the slow view with the port drivers kept, and the check must then
fail on the setup and hold arcs (``make check-view-timing VIEW_TIMING_CASE=tests/cases/view_timing_port_driver.tcl
VIEW_TIMING_CORNERS=slow CHECK_DIR=build/checks/cases/view_timing_port_driver``). On the eleventh pass it did, with 28
of the 40 input arcs over 10 ps. The other twelve, those of ``mem_rsp_valid[2]``, ``mem_req_ready[2]`` and
``vc_evict_valid``, moved by 1.0 to 9.0 ps, so the check finds a port driver on most inputs but not on every one.

The check fails on the eleventh pass's views, which ``make signoff`` built. It compared 3,054 arcs at each corner: the
clock-to-output arcs of all 1,507 outputs and the setup and hold arcs of ten inputs. The setup and hold arcs agree with
the database to within 0.05 ps at every corner, the AXI4-Lite ports' included, so no port driver is counted into them.
The clock-to-output arcs are within the tolerance on the north edge. At the west edge's 2 fF they are within it but
for 67 arcs at SS (66 of the register file on 39 outputs, and one of ``lsu_done_tag[0]``) and 19 register-file arcs at
TT, and they are far outside it on the east edge at 6 fF:

.. list-table:: Clock-to-output arcs of the views less the database, eleventh pass (arcs over 10 ps in parentheses)
   :header-rows: 1

   * - outputs
     - arcs
     - SS
     - TT
     - FF
   * - west, LSU
     - 18
     - -11.1 to +5.1 ps (1)
     - -7.3 to +3.3 ps
     - -5.2 to +2.4 ps
   * - west, register file
     - 1,064
     - -21.6 to +5.9 ps (66)
     - -14.1 to +3.9 ps (19)
     - -9.9 to +2.9 ps
   * - east, memory
     - 1,032
     - -54.7 to +16.9 ps (551)
     - -35.5 to +10.9 ps (188)
     - -24.9 to +7.7 ps (58)
   * - east, cache
     - 800
     - -76.7 to +17.8 ps (725)
     - -49.9 to +11.7 ps (340)
     - -35.0 to +8.4 ps (23)
   * - north, AXI4-Lite
     - 82
     - +6.2 to +8.4 ps
     - +4.3 to +5.4 ps
     - +3.2 to +3.9 ps
   * - north, ``cfg_phase``
     - 2
     - +7.4 to +8.4 ps
     - +5.2 to +5.5 ps
     - +3.8 to +3.9 ps
   * - north, ``scan_out``
     - 16
     - +6.7 to +8.8 ps
     - +4.7 to +5.7 ps
     - +3.5 to +4.0 ps

The model's load table for an output takes the driver's whole load to be the chip's, so it is wrong where an output
buffer drives a long wire to its pin. ``vc_inv_line[4]`` is the worst: its ``BUFx2`` (``output3269``) drives about
42 fF, the 6 fF load and 36.2 fF of wire in the SPEF, and the output arrives 643.1 ps after the clock edge at SS
against the view's 566.4 ps. Until the views are corrected, the chip times the east-edge outputs and the register-file
outputs on the west edge from the block's netlist and SPEF, not from the views.

The views also carry none of the 5% derates. Timed with them, the database's arcs are 18.1 to 34.9 ps larger at SS,
14.5 to 27.1 ps at TT and 11.8 to 22.7 ps at FF, on every kind of arc. The chip covers this by timing the block flat,
which is the sign-off timing of the block, or by a margin of that size on the views' arcs.

Technology set-up
-----------------

The technology set-up is generated at build time from the installed kit by ``flow/tech/generate.tcl`` and only removes
cells or tightens values. The views carry it in ``setup/`` exactly as the run read it.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dont_use.txt``
     - cells that synthesis and repair may not choose, the platform's own list included; the scan twins and clock
       gates it bars are instantiated by name from ``scan_map.txt`` and ``clock_cells.tcl``
   * - ``scan_map.txt``
     - each flop's scan twin
   * - ``clock_cells.tcl``
     - the clock buffers, clock inverters and clock gates that the tree may use
   * - ``rc.tcl``
     - resistance and capacitance per layer for placement and global-route estimates
   * - ``margins.tcl``
     - the setup margin of each stage: 92 ps at placement, 21 ps at the clock tree, 12 ps at global routing
   * - ``rc_correlation.log``, ``stage_margins.log``
     - this run's correlation of the RC table with extraction and its stage-margin check

The block's hold repairs do not keep to ``dont_use.txt``. The repairs in the clock-tree step, ahead of the global
router and at global route free the LVT delay cells ``HB1xp67`` to ``HB4xp67`` for their own run, since with buffers
alone the hold buffers leave the global route with an overflow. The route ECO's sizing then moves a few of them to
other barred sizes, so the final database holds 5,405 ``HB4xp67`` and eight ``HB1xp67``, three of them SLVT. A next block that takes the set-up unchanged cannot
use these cells, and this is listed among the open items.

A next block takes the five set-up files unchanged and edits none of them. A flow that regenerates the set-up from
the installed kit, as ``make tech`` does here, compares its files with the handed ones before it builds, and a
difference means that its kit is not the one this block was built with, so the handed files are the ones to use.
The eleventh pass's files hold no such comparison. The last one, ``make tech`` at commit 6133f89 on this machine,
matched the sixth pass's set-up, whose stage margins have since been refit. The stage-margin check compares each
endpoint's global-route slack with its slack on the detailed route's own extraction, before the route ECO, and its
log goes with the views. The correlation log shows that the RC table does not yet meet its target on this
block (see the open items), so a next block inherits that miss with the set-up.

Open items
----------

The eleventh pass ran the route ECO with the fix of commit 1776b2d, and its sign-off run gave SIGNOFF PASS with setup
at SS of 10.4 ps and hold at FF of 5.8 ps. The block is not signed off, because four of the project's own checks fail
on that run. Each of them stays open under its key in ``signoff/pending``.

.. list-table:: Open items, eleventh pass
   :header-rows: 1

   * - item
     - figure
     - key
   * - RC correlation
     - 25.4% (M2), 51.7% (M3), 50.4% (M4), 60.6% (M5), 43.6% (M6) and 40.3% (M7) of the routed nets over 20 um within
       12% of extraction in both capacitance and resistance, against 90%
     - ``rc_correlation``
   * - IR drop share
     - 12.6 mV (1.81%) of static drop in the block, against its share of 1%
     - ``ir_share``
   * - Liberty clock-to-output arcs
     - 1,971 of 9,162 arcs over 10 ps at the three corners, largest -76.7 ps at SS on ``vc_inv_line[4]`` (``make
       check-view-timing``)
     - ``view_timing``
   * - Cell set
     - 5,405 ``HB4xp67`` and eight ``HB1xp67`` delay cells, barred by ``dont_use.txt``, in the final database
       (``make check-cell-set``)
     - ``cell_set``
