Integration notes
=================

The vector bypass engine is hardened once and placed in every vector core of the die, between the core's load/store
unit (LSU) on its west edge and the mesh stop that leads to memory on its east edge. Its AXI4-Lite register port,
clock, resets and scan ports are on the north edge, and the south edge has no pins. This page gives what chip
integration needs from the block's hand-off: its outline and pins, power, clocks, budgets, resets, scan chains, the
technology set-up that the chip's other blocks take over, and what is still open. The ports, registers and the outcome
of every meeting of requests are in the Interface, and the reasons behind the rules below are in the Specification.

Every figure on this page comes from the sixth pass, whose final database and sign-off run were made by ``make
signoff`` at commit 7eb8ef7 (run records 13 and 15). The block is not signed off. The views that this page describes
were built again from that final database with the views step of this page's commit (``make views VIEWS_FROM=``
that pass's build folder), which adds the M8 supply pins, the AXI4-Lite arcs, the pin map and the technology set-up
to what ``make signoff`` wrote. The closing run rebuilds the views, and each figure is refreshed from the file named in
the table below, in that run's build folder.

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
   * - scan chains
     - ``flow/reports/asap7/vbe/base/scan_chains_cts.txt``
   * - Liberty against the database
     - ``checks/view_timing_slow.txt`` (``typical``, ``fast`` alike), written by ``make check-view-timing``
   * - open items
     - ``signoff/pending``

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
     - shares ``rst_n``
     - send legal instructions with distinct tags, send store data in the order of the stores, and use 375 ps of each
       cycle on its side of the west edge
   * - vector cache
     - east, across the mesh stop
     - ``clk``
     - shares ``rst_n``
     - keep the three rules of the cache interface, send a fill before reading a line from memory, answer each
       ``vc_req`` with one ``vc_done``, and use 470 ps of each cycle on its side of the east edge
   * - memory, through the mesh stop
     - east
     - ``clk``
     - its own
     - answer each request on its channel with the id unchanged, within the time that the reset spacing rule allows,
       and use 470 ps of each cycle on its side of the east edge
   * - AXI4-Lite master
     - north
     - ``clk``, enabled by ``cfg_phase``
     - shares ``cfg_rst_n``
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

.. list-table:: Outline, sixth pass
   :header-rows: 1

   * - item
     - size
   * - die
     - 163.404 x 243.000 um, 39,707 um2
   * - core
     - 159.084 x 238.680 um, from (2.160, 2.160)
   * - outline fixed for the closing run
     - die 162.918 x 242.190 um, 39,457 um2 (Specification, Floorplan)

The sixth pass's die is 247 um2 larger than the outline fixed at RTL freeze, since its floorplan step sized the core
from its own area estimate. The chip floorplan should reserve the fixed outline and take the final size from the
closing run's LEF.

Every signal pin is a rectangle on the die edge, 0.48 um deep, on one of the two layers of its edge. Each group sits on
the stretch of edge given in the second table, measured from the south end (west and east edges) or the west end
(north edge) to the pins' centres.

.. list-table:: Signal pins by edge and layer, sixth pass
   :header-rows: 1

   * - edge
     - lower layer
     - upper layer
     - pins
   * - west
     - M4, 510
     - M6, 385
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

.. list-table:: Pin groups along each edge, sixth pass
   :header-rows: 1

   * - edge
     - group
     - pins
     - from (um)
     - to (um)
   * - west
     - ``lsu_req_*``
     - 98
     - 213.516
     - 240.492
   * - west
     - ``lsu_wdata_*``
     - 258
     - 141.712
     - 213.228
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
     - 223.568
     - 240.540
   * - east
     - ``vc_wdata_*``
     - 258
     - 179.292
     - 223.404
   * - east
     - ``vc_done_*``
     - 4
     - 178.620
     - 179.148
   * - east
     - ``mem_req_*``
     - 516
     - 90.064
     - 178.448
   * - east
     - ``vc_fill_*``
     - 45
     - 82.332
     - 89.872
   * - east
     - ``vc_evict_*``
     - 45
     - 74.640
     - 82.188
   * - east
     - ``vc_inv_*``
     - 43
     - 67.260
     - 74.448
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

Signals inside the block are routed on M1 to M7 (in the sixth pass on M2 to M7 alone, M1 carrying only cell pins and
rails), and M8 and M9 carry the block's power grid and nothing else. The LEF obstructs every layer from M1 to M9 over
the whole die but a strip 0.325 um deep along the south edge, so no chip wire crosses the block and chip wires reach
its signal pins only from outside the die edge. The sign-off's routed length is zero on M1, M8 and M9. The block asks
for no halo of its own around the die, and its placement blockages and macro halos lie inside the core and are not
part of the abstract.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Its grid has follow-pin rails on M1 and M2, straps on M5,
M6 and M7, and wide straps on M8 and M9. The LEF gives the M8 and M9 straps as the supply pins.

.. list-table:: Supply pins, sixth pass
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
     - x = 9.46 and 151.46 um
     - y = 2.151 to 240.849 um
   * - M9
     - north to south
     - ``VSS``
     - 15
     - x = 4.06 and 155.26 um
     - y = 2.151 to 240.849 um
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
block and of the chip's grid add. The Specification gives the block 1% and the chip 2%. The sixth pass's sign-off
(``ir``, static, at the typical corner's 0.70 V with the block fed at its M9 pins) measured:

.. list-table:: Static IR drop of the block, sixth pass
   :header-rows: 1

   * - rail
     - drop
     - share of the 3%
     - worst point
   * - ``VDD``
     - 20.2 mV, 2.89%
     - 96%
     - ``clkbuf_leaf_197_clk_regs`` at (27.594, 87.21)
   * - ``VSS``
     - 19.9 mV, 2.84%
     - 95%
     - reorder bank ``u_rob/g_bank[5]`` at (34.744, 53.28)

The block alone uses almost the whole limit, and leaves about 0.8 mV, 0.11% of the supply, for the chip's grid from
the bumps to the block's M9 pins, against the 14 mV planned. The analysis takes 120.6 mW for the block (the workload
run of the testbench at the typical corner), 90.9 mW of it in the twelve macros, whose power comes from typical-only
models, so the figure is an estimate. It is listed below among the open items.

Clocks
------

The chip delivers ``clk`` alone, with a period of 940 ps in functional operation and 10 ns in scan shift, and 28 ps of
setup and 8 ps of hold uncertainty. ``reg_clk`` is divided inside the block. The table gives the clock arrival at the
block's registers from the rising edge at the ``clk`` pin, with the constraints' port driver on ``clk`` and the 5%
derates, from the sign-off run's arrival at each register's clock pin (midway between its early and late arrival).

.. list-table:: Clock insertion delay and skew, sixth pass (``func``)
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
     - 11,891
     - 287.7 ps
     - 316.3 ps
     - 381.1 ps
     - 93.4 ps
   * - ``clk``
     - TT
     - 11,891
     - 221.5 ps
     - 247.1 ps
     - 303.9 ps
     - 82.3 ps
   * - ``clk``
     - FF
     - 11,891
     - 184.6 ps
     - 208.7 ps
     - 261.9 ps
     - 77.3 ps
   * - ``reg_clk``
     - SS
     - 143
     - 339.3 ps
     - 341.7 ps
     - 362.6 ps
     - 23.3 ps
   * - ``reg_clk``
     - TT
     - 143
     - 259.0 ps
     - 261.7 ps
     - 276.8 ps
     - 17.8 ps
   * - ``reg_clk``
     - FF
     - 143
     - 214.3 ps
     - 217.2 ps
     - 229.8 ps
     - 15.5 ps

The latest ``clk`` register is ``u_mem_issue/g_channel[2].first[86]``, a memory-channel port register, and the latest
``reg_clk`` element is the scan lockup latch ``scan_lockup_0``. The mean arrivals are the sign-off figures
``clock_arrival_clk_func_*`` and ``clock_arrival_reg_clk_func_*``.

Every port budget counts from the mean arrival of the port's clock at the block's registers, and the neighbours'
budgets are taken to count from the same mean at their own registers. The chip's clock tree must therefore bring
``clk`` to the block's pin one mean insertion delay (316.3 ps at SS, 247.1 ps at TT, 208.7 ps at FF) ahead of the
clock at the registers of the LSU, the mesh stop and the AXI master, and balance to that mean rather than to the
earliest or latest register. Any skew between the block's mean and a neighbour's registers comes out of that
neighbour's share of the cycle. The Liberty views carry the insertion delay of the block's tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` pin, without derates, for a chip tree builder that
takes macro insertion delay from Liberty.

.. list-table:: Insertion delay in the Liberty views (rising edge), sixth pass
   :header-rows: 1

   * - view
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``vbe_slow.lib``
     - 247.6 ps
     - 355.7 ps
   * - ``vbe_typical.lib``
     - 197.0 ps
     - 290.9 ps
   * - ``vbe_fast.lib``
     - 167.8 ps
     - 254.8 ps

``reg_clk`` rises with every second rising edge of ``clk`` and reaches its registers 25.4 ps after the mean ``clk``
arrival at SS (14.6 ps at TT, 8.5 ps at FF). It is not a chip clock, and the chip times the AXI4-Lite ports against
``clk``, as the next section says. Their budgets count from the mean arrival of ``reg_clk``, so a master balanced to
the mean of ``clk`` has that much less than its 846 ps on paths from the block and as much more on paths to it.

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
     - as above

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
* **Power-on.** Only ``por_n`` clears the generation and the block's count of writes in flight.
* **Write acknowledgements.** Memory must acknowledge every write it has taken, also after a core reset of the
  block.

The mesh stop must accept a ``mem_req_valid`` that falls at a core reset without a transfer, since memory is not reset
with the core. Responses to requests sent before a core reset may still be delivered after it, and the block accepts
and discards them.

Vector cache
------------

The block keeps a copy of the cache's tags, kept current by the cache's fill and evict messages, and sends an
invalidate for every bypassed store that hits it. The cache must keep three rules:

* an invalidate of a line whose fill is outstanding (accepted by the block, line not yet installed) cancels that fill,
  so that the line is not left valid;
* the cache accepts invalidates while a fill waits on ``vc_fill``;
* messages from the block to the cache (``vc_req``, ``vc_wdata``, ``vc_inv``) take effect in the order sent.

A fill must be accepted by the block before the cache reads its line from memory. The block holds a fill for at most
one memory round trip, and after every core reset it takes no fill or evict for 256 cycles while it clears its copy.

Scan chains
-----------

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz on ``clk`` with
``scan_en`` high. In functional operation ``scan_en`` must be low. Every register is in a chain, and every stage
inverts, since the kit's scan flop has only an inverted output.

.. list-table:: Scan chains, sixth pass
   :header-rows: 1

   * - chain
     - ports
     - flops
     - contents
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,505
     - the 142 ``reg_clk`` flops at its head, then the lockup latch ``scan_lockup_0`` (``DLLx1`` on ``reg_clk``),
       then ``clk`` flops
   * - 1 to 7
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
chip can absorb. A port driver counted into the arcs shifts them by 16 to 34 ps at SS, a missing arc fails the check
outright, and a view of another corner or database differs by more. The bad case
``tests/cases/view_timing_port_driver.tcl`` writes the slow view with the port drivers kept, and the check must then
fail on the setup and hold arcs (``make check-view-timing VIEW_TIMING_CASE=tests/cases/view_timing_port_driver.tcl
VIEW_TIMING_CORNERS=slow CHECK_DIR=build/checks/cases/view_timing_port_driver``). On the sixth pass it did, with all 40
input arcs over 10 ps.

The check fails on the sixth pass's views, built with ``VIEWS_FROM`` set to the sixth pass's build folder. It
compared 3,054 arcs at each corner: the clock-to-output arcs of all 1,507 outputs and the setup and hold arcs of ten
inputs. The setup and hold arcs agree with the database to within 0.05 ps at every corner, the AXI4-Lite ports'
included, so no port driver is counted into them. The clock-to-output arcs are within the tolerance on the north edge
and at the west edge's 2 fF but for 23 register-file outputs at SS, and far outside it on the east edge at 6 fF:

.. list-table:: Clock-to-output arcs of the views less the database, sixth pass (arcs over 10 ps in parentheses)
   :header-rows: 1

   * - outputs
     - arcs
     - SS
     - TT
     - FF
   * - west, LSU
     - 18
     - -9.5 to +5.0 ps
     - -6.2 to +3.3 ps
     - -4.4 to +2.3 ps
   * - west, register file
     - 1,064
     - -15.0 to +6.2 ps (23)
     - -9.8 to +4.1 ps
     - -7.0 to +3.0 ps
   * - east, memory
     - 1,032
     - -72.1 to +17.2 ps (566)
     - -46.8 to +11.1 ps (203)
     - -32.7 to +7.8 ps (60)
   * - east, cache
     - 800
     - -67.0 to +18.1 ps (733)
     - -43.6 to +11.7 ps (416)
     - -30.6 to +8.5 ps (35)
   * - north, AXI4-Lite
     - 82
     - +5.6 to +8.4 ps
     - +3.9 to +5.4 ps
     - +2.9 to +3.9 ps
   * - north, ``cfg_phase``
     - 2
     - +7.4 to +8.3 ps
     - +5.1 to +5.4 ps
     - +3.8 to +3.9 ps
   * - north, ``scan_out``
     - 16
     - +7.0 to +9.0 ps
     - +4.9 to +5.8 ps
     - +3.6 to +4.1 ps

The model's load table for an output takes the driver's whole load to be the chip's, so it is wrong where an output
buffer drives a long wire to its pin. ``mem_req_addr[34]`` is the worst: its ``BUFx2`` drives 40.2 fF, the 6 fF load
and about 34 fF of wire, and the output arrives 559.5 ps after the clock edge at SS against the view's 487.5 ps. Until
the views are corrected, the chip times the east-edge outputs from the block's netlist and SPEF, not from the views.

The views also carry none of the 5% derates. Timed with them, the database's arcs are 18.3 to 35.0 ps larger at SS,
14.3 to 26.3 ps at TT and 11.8 to 22.4 ps at FF, on every kind of arc. The chip covers this by timing the block flat,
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
     - cells that no stage may use, the platform's own list included
   * - ``scan_map.txt``
     - each flop's scan twin
   * - ``clock_cells.tcl``
     - the clock buffers, clock inverters and clock gates that the tree may use
   * - ``rc.tcl``
     - resistance and capacitance per layer for placement and global-route estimates
   * - ``margins.tcl``
     - the setup margin of each stage: 50 ps at placement, 30 ps at the clock tree, 15 ps at global routing
   * - ``rc_correlation.log``, ``stage_margins.log``
     - this run's correlation of the RC table with extraction and its stage-margin check

A next block takes the five set-up files unchanged and edits none of them. A flow that regenerates the set-up from
the installed kit, as ``make tech`` does here, compares its files with the handed ones before it builds, and a
difference means that its kit is not the one this block was built with, so the handed files are the ones to use.
``make tech`` at commit 6133f89 on this machine gave files identical to those of the sixth pass. The two logs show that
the RC table and the stage margins do not yet meet their targets on this block (see the open items), so a next block
inherits those misses with the set-up.

Open items
----------

The block is not signed off. These items are open after the sixth pass, each with its figure. Those with a key are
listed in ``signoff/pending``, and the last four were found in preparing this hand-off.

.. list-table:: Open items, sixth pass
   :header-rows: 1

   * - item
     - figure
     - key
   * - setup in ``func`` at SS
     - -53.9 ps on 64 of 25,830 endpoints, ``u_store_check/g_bank[1].compare_forward`` to
       ``u_store_check/buffer_count[1]``
     - ``vbe:slack``
   * - hold in ``shift``
     - -13.6, -13.5 and -16.4 ps at SS, TT and FF on 24, 59 and 63 endpoints, from the port ``cfg_arvalid`` to
       ``u_regs/read_address_held``
     - ``vbe:slack``
   * - slew
     - 6, 5 and 53 pins over the library's 320 ps at SS, TT and FF, worst 333.7 ps at SS
     - ``vbe:electrical``
   * - clock-pin slew at TT
     - 174.0 ps against 60 ps, 193 of 12,034 pins
     - ``vbe:clocks``
   * - port-register skew
     - 64.8 ps from the mean at SS against 47 ps (11 of 3,921 port registers), 56.8 ps at TT, 53.2 ps at FF
     - ``vbe:clocks``
   * - recorded sign-off run
     - ``runs/signoff.csv`` not yet written
     - ``vbe:record``
   * - RC correlation
     - 31.4% (M3) to 47.5% (M5) of the routed nets over 20 um within 12% of extraction, against 90%
     - ``rc_correlation``
   * - stage margins
     - 39 of the 27,071 endpoints that meet the global-route margin fail after extraction, worst -24.8 ps
     - ``stage_margins``
   * - placed cells
     - 79,189 placed cells in the final database (86,967 instances at global route with taps and macros), against
       about 50,000
     - ``placed_cells``
   * - locked cell figure
     - ``cells`` = 100,000 in the locked limits is a ceiling at twice the estimate
     - ``planned_cells_limit``
   * - ``make signoff`` in one piece
     - not yet run from an empty build folder (about 7.5 hours)
     - ``full_pass``
   * - IR drop share
     - 2.89% (``VDD``) and 2.84% (``VSS``) of the 3% used by the block, against its share of 1%
     -
   * - outline
     - die 39,707 um2 against the goal of at most 39,460 um2
     -
   * - Liberty clock-to-output arcs
     - up to -72.1 ps at SS on the east-edge outputs (``mem_req_addr[34]``), 2,036 of 9,162 arcs over 10 ps at
       the three corners (``make check-view-timing``)
     -
   * - Liberty without derates
     - the 5% derates add 18.3 to 35.0 ps to the database's arcs at SS that the views leave out
     -
