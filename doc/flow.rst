Flow
====

The block is implemented with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform, with the project's own synthesis
script, scan swap, floorplan, macro, pin, power-grid, clock-tree and routing scripts as hooks. This document covers the
flow from RTL to GDS, the technology set-up it generates, how the floorplan is derived, the hand-off views and the
sign-off run. The specification gives the plan that the flow implements, and the run records under ``runs/`` give the
measured results.

Stages
------

``mk/flow.mk`` runs the flow by stage into ``build/flow``. Each stage keeps a stamp holding the hash of its inputs'
content and of the stamp of the stage before it. A stage is run again only when that hash changes or its result is
missing, so a changed file reruns its own stage and every later one, whatever the files' dates. ``flow/config.mk`` is
divided into sections named after the stages (synthesis, floorplan, placement, clock tree, routing, eco, final), and each
stage hashes only the settings ahead of the first section and its own section. A changed routing setting therefore
reruns the flow from global routing. Every run uses ``NUM_CORES`` threads, 8 unless set on the command line.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - inputs besides the stage before
     - result
   * - ``make tech``
     - ``flow/tech/generate.tcl``
     - the kit's platform files and SS Liberty files
     - ``build/tech``
   * - ``make synth``
     - Yosys (``flow/scripts/synth.tcl``), then the scan swap (``scan.tcl``)
     - ``rtl/*.sv``, ``constraints/func.sdc``, ``flow/config.mk``
     - ``1_synth.odb``
   * - ``make floorplan``
     - outline (``floorplan.tcl``), macros (``macros.tcl``), pins (``pins.tcl``), taps, grid (``pdn.tcl``)
     - the scripts named
     - ``2_floorplan.odb``
   * - ``make place``
     - timing-driven global placement, port buffers, repair, detailed placement (``detail_place.tcl``)
     - the script named
     - ``3_place.odb``
   * - ``make cts``
     - clock tree (``clock_tree_prepare.tcl``), then setup and hold repair at both corners (``clock_tree_repair.tcl``)
     - ``constraints/func.sdc``
     - ``4_cts.odb``
   * - ``make grt``
     - hold repair, global routing with repair and antenna repair (``global_route_prepare.tcl``,
       ``global_route_finish.tcl``)
     - the scripts named
     - ``5_1_grt.odb``
   * - ``make route``
     - detailed routing with antenna repair
     -
     - ``5_2_route_drt.odb``
   * - ``make eco``
     - extraction (``route_extract.tcl``), setup and hold repair on the extracted slack and an incremental route
       (``route_eco.tcl``)
     - the scripts named
     - ``5_2_route.odb``
   * - ``make final``
     - fill, the final report with extraction (``final_prepare.tcl``, ``final_timing.tcl``), the GDS
     - the scripts named
     - ``6_final.odb``, ``6_final.gds``
   * - ``make views``
     - the hand-off views (``views.tcl``)
     -
     - ``build/views``
   * - ``make flow-image``
     - a picture of the placed design
     -
     - ``build/flow/place.png``
   * - ``make flow-image-route``
     - a picture of the routed design
     -
     - ``build/flow/route.png``
   * - ``make flow-congestion``
     - the global-route congestion map around the tag banks
     -
     - ``build/flow/congestion``
   * - ``make flow-check``
     - ``flow/check/floorplan.tcl`` on the placed design, and on each bad case in ``tests/cases``
     -
     - ``build/flow/checks``
   * - ``make flow-ci``
     - the stages to global placement, then the landing gate in both modes and ``flow-check`` on a legalised copy
     -
     - ``build/flow/checks``

ORFS writes each step's database, log and reports under ``build/flow/results``, ``logs`` and ``reports``
(``asap7/vbe/base``).

Technology set-up
-----------------

``flow/tech/generate.tcl`` reads the installed kit and writes the set-up into ``build/tech``. It stops with an error
naming the file when a kit file it needs is missing or holds less than it expects. The set-up only removes cells from
the platform's choice and never frees a cell that the platform bars. The chip's other blocks take it unchanged. The
flow's hold repairs free the barred delay cells, as the clock tree section says.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dont_use.txt``
     - the platform's own patterns, every flop without a scan twin (``DFFHQx4``, ``DFFLQx4``), every cell with an
       asynchronous set or clear (``DFFASRHQNx1``), and the SLVT flops, latches, clock gates and tie cells
   * - ``scan_map.txt``
     - each LVT flop and its scan twin: same clock edge, same outputs, same drive
   * - ``clock_cells.tcl``
     - the LVT buffers of drive 4, 8, 12, 16 and 24 for the clock tree, the LVT clock inverters and the LVT clock gates
   * - ``rc.tcl``
     - ``set_layer_rc`` for M1 to M9 and the vias, ``set_wire_rc`` for signals and for clocks
   * - ``margins.tcl``
     - ``setup_margin(place)``, ``setup_margin(cts)`` and ``setup_margin(grt)`` in ps

**Cells.** The platform already bars every ``xp`` cell, the ``x1p`` sizes, scan flops and clock gates from the
resizer. The scan flops and clock gates still enter the netlist, from the scan swap and from Yosys, which the resizer
then leaves at their size. The ``x1`` cells stay usable: many complex gates exist at no other size once the platform
has barred ``xp``. The flavours loaded are LVT and SLVT (``ASAP7_USE_VT``), so RVT and the SRAM flavour never enter.
Synthesis maps logic to LVT alone and timing repair may swap a cell to SLVT. Keeping flops, clock gates, latches and
ties in LVT keeps the clock tree and hold alike at every corner and leaves the SLVT share to the repaired logic, whose
limit is 32% of cells.

**RC table.** Each layer's values start from the kit's extraction rules, which sign-off extracts with: resistance per
micron is the rules' own (``RESOVER``), and capacitance per micron is that of a wire between the layers below and
above, with each neighbour track in use by a share ``u`` of the layer, between the isolated wire (``C_iso``) and one
with both neighbours at minimum spacing (``C_dense``)::

    C = C_iso + u x (C_dense - C_iso)

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8, M9
   * - ``u``
     - 0.5
     - 0.9
     - 0.65
     - 0.75
     - 0.65
     - 0.55
     - 0.3
     - 0.3

These values are then multiplied by a capacitance and a resistance factor for each layer, read from
``flow/tech/rc_fit.txt``. ``flow/tech/fit_rc.py`` wrote that table from the sixth pass: each factor puts the median
global-route estimate of the signal nets over 20 um whose main layer it is on their extraction. The factors run from
0.96 (M2) to 1.24 (M7) in capacitance and from 0.94 (M6, M7) to 1.20 (M3) in resistance. The resistance factors
above 1 carry the vias that the global route does not see: they are 23% to 41% of a net's extracted resistance, and the
global route finds 41% (M2) to 90% (M6) of them. Via resistances are the platform's (17.2 ohm for V1 to V3), the
values the extractor itself uses. Signal wires before global routing take the mix of layers that the sixth pass's
signal nets are routed on, with a factor that folds their vias in, 34.6 ohm/um and 0.186 fF/um. Clock wires take the
fitted M5 values, the trunk layer's. Fitted per um on the median clock net, a short leaf whose resistance is mostly
vias, they came to 57 ohm/um, and the first seventh-pass attempt then built and repaired a tree 165 ps slower at TT
and twice as skewed as its extraction (run record 16). M8 and M9 keep their rules' resistance, which the power-grid
analysis needs.

A next block takes the table as it is: the shares, the factors and the clock layer belong to this kit's rules and
routing layers. A block whose routing differs much, in its layers or its density, refits the factors with
``fit_rc.py`` on its own first routed pass. Even with the medians on extraction, only 29% to 46% of the nets of each
layer fall within 12% in both capacitance and resistance, since coupling is half of a net's capacitance and varies net
to net; the ``rc_correlation`` target of 90% is not met by a table of this kind (run records 14 and 16).

**Stage margins.** Each stage's setup margin is the slack that its timing repair keeps so that the endpoint still
meets setup after extraction. The margins are measured on the eighth pass's database after detailed routing and before
the route ECO, whose netlist is the global-route step's. ``flow/tech/stage_shift.tcl`` times every endpoint of that
database at SS three ways with this table: the placement estimate with ideal clocks, the same with propagated clocks,
and the extraction. The global-route figure is the global-route step's own endpoint slack
(``reports/.../5_global_route_slack.txt``), since the script's own global route keeps the platform's layer settings
and no resistance-aware routing. ``flow/tech/fit_margins.py`` takes the 99th percentile of each stage's shift to
extraction over all 27,953 endpoints as its margin, in ``flow/tech/margins.txt``, from which ``margins.tcl`` is
written:

.. list-table::
   :header-rows: 1

   * - stage
     - median shift (ps)
     - 99th percentile
     - margin (ps)
     - used by
   * - placement
     - 8.0
     - 91.4
     - 92
     - the floorplan step's setup repair
   * - clock tree
     - -0.9
     - 20.7
     - 21
     - the tree step's setup repair
   * - global route
     - -3.6
     - 11.3
     - 12
     - the global-route step's setup repair, its last hold repair and the gate before detailed routing

The sixth pass, with the global route of the platform's settings, gave 116, 47 and 40 ps. The resistance-aware
global route and the pin layers' capacity brought the global route's 99th percentile from 40.0 to 11.3 ps and its
largest shift from 83.5 to 30.0 ps (run record 17).

The placement figure includes a built tree's skew, since placement times ideal clocks. A next block keeps the method
and measures its own margins on its first routed pass; the figures above are this block's.

Synthesis
---------

Synthesis is hierarchical (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), so every unit keeps its
cells and its name, and ``synth_stat.txt`` gives the cell count of each unit. It runs at the slow corner
(``CORNER = WC``), with the stock adder map removed (``ADDER_MAP_FILE`` empty), so that Yosys builds fast adders. The
RTL is read by ``read_slang``.

``synth.tcl`` writes out the steps of Yosys's ``synth`` script instead of calling it. The steps run no ABC of their
own, so the mapping is left to the final ABC run at the clock period. Two options differ from the stock ones. Every
optimisation keeps don't-care values (``-keepdc``), and no register is moved into a memory read port (``-nordff``).
The default steps use the unknown power-up value of a flop without reset: they merge such flops when their inputs are
the same, replace one that is always loaded with a constant by that constant, and fold a read address register into
the read port, where it comes back as an unnamed copy. The sign-off comparison with the RTL starts both designs from
matching states, so it finds no partner for these flops, and every register that they feed then differs. On the frozen
RTL the change keeps 60 flops and removes 8 copies. It gives 68,148 cells and 17,081 um2 against 68,417 cells and
17,101 um2, because the logic is mapped from a slightly different start.

Yosys's ``clockgate`` runs ahead of flop mapping. Every set of at least eight flops that share a clock and an enable
gets one ``ICGx1_ASAP7_75t_L``, with its test enable tied low for the moment. Flops then map to ``DFFHQNx1`` (the
don't-use list bars ``DFFHQx4``).

Scan
----

The flow's ``scan_replace`` fails on this kit, so ``scan.tcl`` swaps each flop in the database right after synthesis,
before anything is sized or timed. Each flop in ``scan_map.txt`` is replaced by its twin under the same name, with the
same ``D``, ``CLK`` and ``QN`` nets. ``SE`` goes to ``scan_en``. ``SI`` is tied to the flop's own ``QN`` until the
chains are stitched by location after global placement, since a local net disturbs neither placement nor hold repair
and needs no tie cell. Every clock gate's ``SE`` is moved to ``scan_en``, and the divider's gate already has it there.
Synthesis can leave a clock gate whose enable a later optimisation reduced to a constant 1. Such a gate passes the
clock unchanged, and OpenSTA passes no edge through it, so its registers would go untimed: ``scan.tcl`` moves them to
the gate's clock and removes the gate. ``reports/.../scan_swap.txt`` lists each swapped flop, each moved gate and each
removed one for the stitching step, and the step stops if any edge-triggered register is left without its twin. The
netlist after the swap is written as ``1_synth.v``.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two sign-off modes, in ps and fF. The flow reads
``func.sdc`` with ``SCAN_EN_FREE`` set, which leaves ``scan_en`` free instead of holding it at 0, so the shift paths
get hold repair with the functional ones. ``scan_en`` changes only around scan shift, whose 10 ns period leaves it
ample setup, so ``floorplan.tcl`` drops its setup check at the functional period and keeps its hold check. Without
this, the enable's tree to every scan flop would be timed at 940 ps against a 376 ps input budget. Both files honour
``clock_tree_built``: once it is 1 the clocks are propagated and the port budgets are counted from the mean clock
arrival, so they can be read again after the tree. A stage that reads ``func.sdc`` again must repeat the flow's
``set_false_path -setup -from [get_ports scan_en]``.

Floorplan
---------

**Outline.** The core is fixed at 158.598 by 237.870 um, the size measured at RTL freeze: cells, taps and macros of
19,997 um2 at 53% utilisation, 1.5 times as tall as wide, on the site and row grid. The die adds 2.16 um on every
side, eight rows and forty sites, so that the core stays on both grids, and measures 162.918 by 242.190 um
(39,457 um2, against the goal of at most 39,460 um2). The outline no longer follows each netlist: the sixth pass sized
its core from its own estimate and missed the goal by 247 um2. ``floorplan.tcl`` still estimates ``A``, the placed
area of cells, taps and macros expected after the clock tree and hold repair, and reports it against the fixed core
in ``reports/.../floorplan_size.txt``:

.. list-table::
   :header-rows: 1

   * - term
     - allowance
   * - logic cells
     - the synthesised cells after the scan swap, as they are
   * - clock tree
     - one ``BUFx12`` for every 20 flops, the leaf clusters of the tree
   * - hold buffers
     - five ``BUFx2`` on each macro input that is driven (the SRAM pins need about 50 ps of hold at every corner), and
       three for every ten flops
   * - timing repair
     - 8% of the logic cells, the growth seen from the scan netlist to routing on a run that meets its clock
   * - taps
     - end caps at both ends of about three row segments a row and a tap every 25 um
   * - macros
     - the 12 macros from their LEF

The step stops if the outline is narrower than the macro plan needs. It also bounds every data net to 24 loads
(``set_max_fanout``) for the repairs that follow. The written constraints carry the bound to every later stage. The
sixth pass's worst setup paths and slews lay on a store-check net of 68 loads behind one driver.

**Macros.** ``macros.tcl`` finds the macros by master. The reorder banks stand in two columns of four from the
south-west corner, the west column mirrored (``MY``) and the east column upright, so that both face the 10 um channel
between them. The tag banks stand at the east strip as two pairs, north and south, the west bank of each mirrored,
facing a 12 um channel. Both groups keep an 8 um strip and the 2 um halo from the core's edge. Macro x positions lie
on the site grid and y positions on multiples of 2.16 um, where the rows (0.27 um) and the M4 tracks (0.048 um) meet,
so each macro's M4 pins stay on track. This makes the reorder column 137.3 um and the tag stack 170.4 um tall,
halos not counted. Each macro is fixed (``FIRM``), so the stock macro placer leaves them. Soft blockages cover the
reorder channel's mouth and both ends of the tag channel, from 4.32 um inside to 2.16 um beyond. Every row segment,
including those in the 8 um strips and the channels, gets its end caps, which are tap cells.

**Pins.** ``pins.tcl`` runs after the macros and places every port by name. Each stretch of edge holds its groups in
the order of the data flow and gives them evenly spaced tracks from both of its layers:

.. list-table::
   :header-rows: 1

   * - edge, layers
     - stretch
     - groups, in order
   * - west, M4 and M6
     - above the reorder group, from the north
     - ``lsu_req``, ``lsu_wdata``, ``lsu_done``
   * - west, M4 and M6
     - beside the reorder group
     - ``rf_wr``
   * - east, M4 and M6
     - beside the tag group, from the north
     - ``vc_req``, ``vc_wdata``, ``vc_done``, ``mem_req``, ``vc_fill``, ``vc_evict``, ``vc_inv``
   * - east, M4 and M6
     - below the tag group
     - ``mem_rsp``, channel by channel
   * - north, M5 and M7
     - from 8 um in to the east side of the reorder group
     - ``cfg_*``, ``cfg_phase``, ``cfg_rst_n``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

**Grid.** ``pdn.tcl`` builds follow-pin rails on M1 and M2, straps on M5 (0.12 um, 5.4 um pitch) and M6 (0.288 um,
5.4 um), sparser M7 straps (0.544 um, 10.8 um) and wide M8 and M9 straps (1.6 um, 10.8 um). M7 had a pitch of 21.6 um
up to the seventh pass, and the reorder banks' current then crossed up to 10 um of M6 to reach it (run record 17). The M9 straps are the
block's ``VDD`` and ``VSS`` pins. The macros' M4 supply pins connect to the M5 straps that cross them. The vias from
M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, since the default arrays
break the kit's via spacing.

Placement
---------

Global placement is timing-driven and routability-driven, at a density of the lower bound plus 20% of the remaining
room. The ports are buffered, ``repair_design`` fixes slew, capacitance and fanout, and detailed placement legalises.
The detailed placement step of ORFS loads the platform's RC table again, so ``detail_place.tcl`` restores the
generated one before its reports and connects the supply pins of the cells that placement added.

Clock tree
----------

The tree is built from the generated clock buffers, with the strongest at the root, on two nets alone: ``clk`` and the
output of the divider's gate (``u_clock_divider/u_clock_gate/u_cell``), which is ``reg_clk``. The tree builder
takes the other clock gates as sinks of ``clk`` on a tree of their own, balanced against the registers' tree, and
each gate drives its registers without a tree below it (Clock gates, below). Clock wires are estimated with the
technology set-up's clock values.

The tree builder's balancer finds no timing path to the registers behind the divider's gate (CTS-0179) and takes
their latency as nothing. It then pads the gate's clock input with a chain of 17 delay buffers, about 430 ps at the
slow corner, and the first placement with a tree missed setup by 590 ps on paths from ``reg_clk`` to ``clk``.
``clock_tree_repair.tcl`` takes that chain out, which brings the mean arrival of ``reg_clk`` to within about 35 ps of
that of ``clk``. The repair of long clock wires can also pick a buffer of the fast flavour, which is moved to its
main-flavour twin so that the whole tree stays in LVT.

The tree builder would give the 20 macro clock pins (``rclk`` and ``wclk`` of each reorder bank, ``clk`` of each tag
bank) a tree of their own, whose arrivals miss those of the registers that drive and take the macros' data.
``clock_tree_prepare.tcl`` therefore takes them off ``clk`` before the tree is built. ``clock_tree_repair.tcl`` then
gives each macro a ``BUFx24`` of its own beside the leaf buffer of registers that stands nearest to it, driven from the
same net as that leaf buffer, so that the macro sees the clock one buffer below the same branch as its neighbours.
The sixth pass hung the pins on the leaf nets themselves: a reorder bank's two clock pins of 25 fF each, two banks to a
leaf, drove that leaf's registers to 145 ps of clock slew at TT. The trunk nets, those that drive only tree
buffers, then get a rule of double spacing at the default width. The rule is given after timing repair, since repair
on nets with a rule has stopped on this kit. A rule of double width as well left the detailed router with RECTONLY
violations on M4 and M5 wherever a wide trunk met a via or pin, which no later iteration removed (run record 10).

**Clock gates.** Synthesis gives each enable one clock gate. ``clock_tree_prepare.tcl`` clones each gate until no
copy drives more than ``CLOCK_GATE_MAX_FLOPS`` (16) registers and no copy's registers span more than
``CLOCK_GATE_MAX_SPAN`` (20 um) in width plus height. The registers of a copy come from one half of a recursive split
by location, the copy stands at their centre and drives them directly, and it is sized by its load: ``ICGx2`` up to
six registers, ``ICGx3`` up to twelve and ``ICGx5`` above. Without the span bound the sixth pass had copies whose 16
registers spread over 60 by 57 um, with 174 ps of clock slew at TT against sign-off's 60 ps. The tree builder clusters
clock gates as it does macros, by default four to a leaf over up to 168 um, which spread the gates' arrivals over 39
ps at TT in the sixth pass. ``CTS_ARGS`` clusters them twelve to a leaf within 40 um
(``-macro_clustering_size``, ``-macro_clustering_max_diameter``).

**Trunk split.** The tree builder ends its H-tree once a branch holds 15 sinks or fewer, so each of its last trunk
nets reached 8 to 21 leaf buffers over up to 133 um in the seventh pass. At global route such a net delayed its far
leaves up to 60 ps more than the placement estimate had, after balancing and hold repair had used that estimate.
``clock_tree_repair.tcl`` gives every trunk net with ``CLOCK_TRUNK_LOADS`` (6) buffer loads or more a ``BUFx24`` for
each group of up to four of its loads, grouped by halving along the longer side, at the group's centre. Every branch
below such a net gains one buffer, so the split keeps the branches alike.

**Leaf balancing.** The tree builder balances its branches coarsely: in the seventh pass the branches around the
macros reached their registers about 40 ps after the rest, and leaf means at SS spread over 99 ps. After the macro
buffers and the divider's gate, ``clock_tree_repair.tcl`` measures every leaf net of the ``clk`` tree, a net that drives
registers, clock gates or macros, by the mean arrival at SS of the registers below it, through the gates. It takes the
90th percentile of those means as the target, once, and gives each leaf more than ``CLOCK_BALANCE_STEP`` (15 ps) before
it a ``BUFx12`` between the leaf net and its loads, at their centre, in up to three rounds. The registers of
``reg_clk``, behind the divider's gate, are left as the divider's placement set them.

Before repair, ``scan_restitch.tcl`` reorders the scan chains so that neighbours in a chain share a clock net, which
removes most of the scan inputs' hold misses (Scan, section Order after the tree).

**Gate enables.** Each copy of a clock gate loads its enable net, and design-rule repair alone chained the buffers of
such a net: the enable of ``u_mem_issue/_6854_`` passed six buffers and then 67 ps of wire to its far copies in the
seventh pass, with 200 ps of slew and 67.5 ps of gate setup time. Every net with ``ENABLE_TREE_LOADS`` (8) gate enables
or more is built into a tree upwards from its loads, with a ``BUFx6f`` for each group of up to four, grouped as the
trunks are, before design rules are repaired.

The flow's own repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``). ``clock_tree_repair.tcl`` reads
``constraints/func.sdc`` again (``CTS_SDC_FILE``) with ``clock_tree_built`` set, so that the port budgets count from the
mean clock arrival, and repeats the false setup path from ``scan_en``. It then repairs setup to
``setup_margin(cts)`` on the worst tenth of the violating endpoints (``TNS_END_PERCENT``) and hold to
``HOLD_SLACK_MARGIN`` (15 ps) at both corners, and legalises. Repair of every endpoint took over 30 minutes on a
design whose worst paths wait for an RTL fix.
Both hold repairs, this one and the one before global routing, may use the LVT delay cells ``HB1xp67`` to
``HB4xp67``, which the platform's ``*xp*`` pattern otherwise bars, and bar them again afterwards. ``HB4xp67`` gives
about three ``BUFx2`` delays at FF in one cell. With buffers alone the fifth pass added 8,053 hold buffers before global
routing and the router could not remove the overflow; with the delay cells the sixth pass needed 1,947 in the tree
step and 252 before global routing, and routed without overflow (run record 13). A delay cell can be too slow for a
path's setup margin where a buffer is not, so a few endpoints stay short (RSZ-0064) and are left to the ECO. Freeing
the delay cells breaks the rule that the block is built with the handed-over set-up, and ``make check-cell-set`` fails
on both scripts. With buffers alone, the tree step inserted 7,451 hold buffers and the repair before global routing
4,543 more, and the global route had not removed its overflow after 30 extra iterations (run record 22). The route
ECO frees no cell, but its sizing moves a few delay cells to other barred sizes of their family (run record 23).
``reports/.../4_cts_repair.rpt`` gives the worst and total slack of both checks at each corner after the repair. The
hold buffers on the macro inputs (about 50 ps of hold at every corner) fit in the floorplan's allowance of five buffers
on each driven macro input.

Routing
-------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), with clocks from M4. Before the router
runs, ``global_route_prepare.tcl`` repairs hold to ``HOLD_SLACK_MARGIN`` (15 ps) on placement estimates and legalises
the new buffers, so that they are routed with the rest of the block. The repair may take setup down to
``GRT_HOLD_SETUP_MARGIN`` (5 ps) and may add up to a tenth of the cells. If it stops on that limit (RSZ-0060) the flow
goes on and leaves the rest to the ECO. Global routing then repairs design rules with a 20% margin on slew and
capacitance, setup to ``setup_margin(grt)`` and antennas, and stops on any overflow, so detailed routing only starts
from a routing without one. ``reports/.../5_1_grt_timing.rpt`` gives the slack after global routing.
``make flow-congestion`` draws the router's usage around the two tag-bank pairs (``tag_banks.png``), lists the gcells of
that region from the fullest (``tag_banks.txt``) and keeps the router's table of each layer (``router_table.txt``).
Detailed routing repairs antennas again.

The worst tenth of the nets by slack (``-critical_nets_percentage 10``) are routed with their resistance in mind
(``ENABLE_RESISTANCE_AWARE``), which takes long critical nets to the upper layers: on the seventh pass's tree, setup
at SS ahead of repair went from -58.3 to -20.4 ps, and routing took 12 minutes against 6 (run record 17). After the
setup repair, hold is repaired once more on the global-route parasitics to ``GRT_HOLD_MARGIN`` (10 ps), with the same
setup limit and delay cells as before the router, and the buffers are routed incrementally with the setup repair's.
On the seventh pass this took 135 buffers and under six minutes, and brought hold at FF from -48.8 to -14.6 ps. The
main hold repair stays ahead of the router: in the fourth pass the ECO's 2,180 hold buffers cost an incremental global
route of about 25 minutes and a detailed route that started over on the whole block (run record 11).

The global router keeps 45% of the M2 tracks and 35% of the M3 tracks for pin access (``GRT_PIN_LAYER_ADJUSTMENTS``),
against the platform's flat 0.25 on every layer. The sixth pass's detailed route began with 32,707 violations in its
first iteration, three fifths of them on M2 and 10,329 of those end-of-line keep-outs beside cell pins, where the
global route had filled M2 as if its tracks were free. The same setting is read by the ECO's global route, so that the
rerouted nets are held to the same capacity.

**Route ECO.** ``make eco`` works on the router's copy (``5_2_route_drt.odb``) in four sessions. The first extracts
it, since the detailed router found most existing wires broken after extraction in the same session.

The second, ``route_eco.tcl``, repairs the functional mode. It reads the SPEF for each corner, writes the cells as
routed to ``5_2_route_cells.tsv`` and locks every placed cell. It first delays the clock of each register that
captures a path below ``ECO_SETUP_MARGIN`` (10 ps), where the paths the register launches keep that margin and it is
on no port path (``useful_skew.tcl``). A ``BUFx4`` goes between the register and its leaf net, one stage a round for
up to three rounds. In the sixth pass every setup miss after the ECO was a capture clocked 54 to 93 ps before its
launch (run record 15). It then repairs slew and load with a margin of ``ECO_SLEW_MARGIN`` (20%), setup to
``ECO_SETUP_MARGIN`` by sizing and pin swaps alone, since buffer moves need global routes, which a loaded routed
database lacks (RSZ-0074), and hold to ``ECO_HOLD_MARGIN`` (5 ps), letting hold buffers take setup slack no lower than
``ECO_SETUP_MARGIN``. Design rules come before setup, whose sizing then covers the new buffers: in the other order, 87
slew buffers on the sixth pass's database took setup from +10.1 to -15.8 ps. Only new and resized cells are legalised,
unless there is no room beside the locked cells, when every cell is free. It writes ``5_2_route_eco_func.odb``.

The third, ``route_eco_shift.tcl``, repairs hold under the shift constraints, which a session of its own holds, on the
same parasitics. ``scan_en`` is set free again after the constraints are read: held at 1 it holds the test enable of
the divider's gate, and OpenSTA then passes no clock edge through the gate and leaves the register block untimed,
while sign-off times it. Hold checks do not depend on the period, so the free ``scan_en`` covers shift and capture
alike. On the sixth pass's database the session found 73 endpoints short by up to 21.4 ps and fixed them with 71
buffers. It writes ``5_2_route_eco_shift.odb``.

The fourth, ``route_eco_route.tcl``, reports functional timing after both repairs (``ECO repaired``) and then reroutes
the changed part of the layout. It takes the nets of each new, resized or moved cell, the nets on each pin whose net
changed, and each net with a wire on M1 to M3 within 0.1 um across and 0.05 um along the rows of such a cell. Pins are
compared because a pin swap leaves master and place as they were: in the tenth pass two nets swapped on
``u_mem_issue/_4512_`` kept their wires on the old pins and failed LVS (run record 19). It removes their wires and
runs a plain global route, which routes exactly the nets without wires and keeps every other net's guides, and the
detailed router then routes those nets and repairs antennas.

The nets that keep their wires route without their non-default rule, which returns afterwards: read back from the
database, the trunk rule's double spacing counts against pin vias that the first route placed at the layer's spacing
beside a rail, about 700 violations over the whole block that the router held until its fourth iteration (run record
19). The nets beside a changed cell go with it because the detailed router holds every net that keeps its wires fixed
for its first three iterations, so that a kept wire over a new cell's pin waited for the fourth: on the eighth pass's
routed database 40 nets took 16 minutes an iteration, and the violations between them and kept wires fell only from
857 to 813 in two iterations (run record 17). The incremental global route is not used, since it follows only changes
made in its own session: started after the repair sessions it routed none of the ninth pass's 47 nets, and the 24 new
ones among them, which had no guides, were left unrouted (run record 19).

If the router stops on a pin without an access point (DRT-1231), the nets its message names lose their wires too and
it runs again, up to five times. The pin's name is read from the router's captured output (``tee -variable``), since
the error that the command returns holds only the number. With nothing changed the route is skipped, and the stage
fails if any net is left unrouted. The log's ``ECO before``, ``ECO skew``, ``ECO design``, ``ECO setup``, ``ECO
hold``, ``ECO shift`` and ``ECO after`` lines give the slack at each corner, and the result is ``5_2_route.odb``,
which the final stage reads. Both corners are loaded in each session, so the fast corner's hold into ``reg_clk`` is
judged with the slow latency up to the divider, as after the tree.

**Gate before detailed routing.** ``make route`` first runs ``make check-global-route`` on the global route's
database and parasitics, one corner to a session: setup at SS against ``setup_margin(grt)``, hold at every corner,
no slew or capacitance violation, clock-pin slew at TT within sign-off's 60 ps, and each clock's port registers within
5% of its period or 30 ps of their mean arrival, sign-off's limit on ASAP7. Detailed routing starts only if it passes.

Final stage
-----------

The settings name LVT filler cells without decap, since decap cells placed after routing can break the spacing to
the routed wires. The platform appends the SLVT list, decap cells included, to ``FILL_CELLS``, so the fourth pass
placed SLVT decap cells as fill too. Its sign-off DRC passed with them. The final report writes ``6_final.odb`` and ``6_final.def`` before extraction, which drops the router's
patches from the database. The platform gives M8 and M9 no resistance, and the grid's straps on them stop the drop
analysis, so ``final_prepare.tcl`` applies the RC table's values for both layers first. ``final_timing.tcl`` reads the
extracted SPEF for each corner separately and writes ``reports/.../6_final_timing.rpt``. The GDS has empty cells for
the macros (``GDS_ALLOW_EMPTY``).

Hand-off views
--------------

``make views`` writes the views of the Integration notes, section Hand-off views, into ``build/views``:
``vbe.gds``, ``vbe.lef``, ``vbe_slow.lib``, ``vbe_fast.lib``, ``vbe_typical.lib``, ``vbe.v``, ``vbe.spef``,
``vbe_func.sdc`` and ``vbe_shift.sdc``. Each timing view is written in an OpenROAD session with its corner alone, since
with several corners loaded every view got the slow corner's clock-to-output. The timing views are written from
``func.sdc`` without its input drivers, because ``write_timing_model`` counts the clock port's driver into every arc.
The SDC views are each mode's constraints as the timer reads them on the final layout.

Sign-off run
------------

``make signoff`` builds the flow to GDS and the views, runs ``signoff run signoff/vbe.toml`` into
``build/signoff/full`` with every group in both modes, and then each of the project's own checks named in
``OWN_CHECKS`` in ``mk/flow.mk``: ``check-reset`` (four-state reset simulation), ``check-vt-mix``,
``check-cell-set``, ``check-rc-correlation``, ``check-stage-margins``, ``check-clock-tree`` (skew and insertion
delay) and
``check-scan-shift``. Each is a make target that fails when its target is missed or when it cannot run, so a check not
yet written fails. A failing step does not stop the later ones. The run prints one ``PASS`` or ``FAIL`` line for each
step into ``build/signoff/verdicts.txt`` and exits non-zero if any failed. Only ``SIGNOFF PASS`` counts as a pass of the
sign-off step.

Checks
------

``flow/check/floorplan.tcl`` holds the placed design and the flow's settings to the floorplan and scan targets, and
prints ``PASS`` or ``FAIL`` for each item:

.. list-table::
   :header-rows: 1

   * - item
     - requires
   * - ``outline``
     - core height 1.5 times its width, within 0.005
   * - ``utilisation``
     - cells, taps and macros over the core between 45% and 56%
   * - ``macro-placement``
     - eight reorder banks and four tag banks, fixed, on the site grid, inside the core, apart
   * - ``reorder-banks``
     - two columns of four in the south-west from the south edge, ``MY`` west and ``R0`` east, stacked, a west strip of
       at least 10 um and a channel of at least 10 um
   * - ``tag-banks``
     - two stacked pairs in the east half, ``MY`` west and ``R0`` east, within 4.16 um of the north edge, a channel of
       at least 12 um, an east strip of at least 10 um, at least 24 um from the reorder group
   * - ``macro-halos``
     - no cell within 2 um of a macro
   * - ``channel-blockages``
     - three soft blockages
   * - ``row-taps``
     - a tap cell in every row
   * - ``pin-edges``, ``pin-layers``, ``pin-order``
     - every port on its planned edge and layers, the groups in their planned order along each edge
   * - ``supply-pins``
     - ``VDD`` and ``VSS`` block pins on M9 alone
   * - ``routing-layers``
     - ``MIN_ROUTING_LAYER`` M2 and ``MAX_ROUTING_LAYER`` M7, and no signal pin outside them
   * - ``scan-flops``
     - no flop without scan, and every scan flop's ``SE`` on ``scan_en`` or a buffer of it
   * - ``clock-gate-test-enable``
     - every clock gate's ``SE`` on ``scan_en`` or a buffer of it

Before the clock tree, hold repair and most timing repair, the utilisation sits below the 53% target by up to their
allowance, about 8 points, and above 56% there is no room left for them. ``make flow-check`` also runs the check on
each script in ``tests/cases/floorplan_*.tcl``, which spoils a copy of the placed database (a reorder bank moved out
of its column, a west pin moved to the north edge). Each must fail on the item named in its ``# expect:`` line.

``make flow-ci`` stops the flow after global placement (``3_3_place_gp.odb``), which CI needs, and legalises a copy of
it (``checks/ci_place.odb``) with the detailed placer and the project's detailed-placement hook, which connects the
supply pins. The copy has no resize step and none of the detailed placer's improvement passes, so the legality of the
real detailed placement is checked by ``make place`` and by ``flow-check`` in ``make signoff``. On the copy it runs
``flow-check`` and the landing gate in both modes side by side: the SDC as read, ``check_setup``,
``check_placement``, ``check_power_grid`` on ``VDD`` and ``VSS``, and a list of supply pins left off their net.
``flow/check/ci_report.tcl`` fails on any line of these reports that is not known to mean a clean result, on a missing
report and on reports cut short. A constraint that matches nothing, an unconstrained endpoint, an illegal macro and an
unconnected supply all fail it. Before judging the block, the gate must reject ``tests/cases/ci_report_unmatched.log``,
a report with a constraint that matches nothing. ``check_setup`` runs in ``func`` alone: in ``shift`` OpenSTA passes
no clock through a clock gate whose test enable is held at 1, so every register behind a gate would be listed as
unconstrained. Sign-off's early run times them in both modes.
