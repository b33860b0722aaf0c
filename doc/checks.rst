Own checks
==========

The block is signed off by the installed ``signoff`` command, which judges function, logic, layout and timing. Six
targets of the requirements lie outside what it measures: a four-state simulation in which no control output is
unknown after reset, the Vt mix, a cell set that no stage widens beyond the technology set-up, the correlation of the
per-layer RC table with extraction, the stage margins, and the utilisation after the clock tree with the tree's skew
and insertion delay. The project checks these with its own
scripts, run by the make targets of ``mk/checks.mk`` (listed in ``OWN_CHECK_TARGETS``), which ``make signoff`` runs
after the flow. Two more guard the flow itself: the gate before detailed routing (``check-global-route``), which
``make route`` runs first, and the check of the hand-off views' timing (``check-view-timing``), which ``make signoff``
runs after the views.

Each target prints exactly one line, ``PASS name: figure`` or ``FAIL name: reason and figure``, and exits non-zero on
a failure. ``flow/check/verdict.sh`` runs each check and fails it when it prints no verdict, more than one, or exits
with an error after a ``PASS``, so a missing tool, file or report section, a line that cannot be read, a crash or a
time-out is a failure and never a pass. The log of each check is in ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - verdict name
     - measures
     - limit
     - input
   * - ``check-reset``
     - ``reset-sim``
     - control outputs that are unknown after power-on, in Icarus Verilog 13
     - none in 600 cycles
     - the RTL files that ``design.json`` lists, and the macro models
   * - ``check-vt-mix``
     - ``vt-mix``
     - share of SLVT cells, and the flavour of flops, latches, clock gates and ties
     - SLVT at most 32% of cells, those cells all LVT
     - ``6_final.odb``
   * - ``check-cell-set``
     - ``cell-set``
     - calls that free a barred cell or set the don't-use list in the flow's scripts and settings, and barred cells in
       each stage's database other than scan twins, clock gates, fill and taps
     - none
     - ``flow/scripts/*.tcl``, ``flow/config.mk``, the databases of every stage from ``1_synth.odb`` to
       ``6_final.odb``, ``build/tech``
   * - ``check-rc-correlation``
     - ``rc-correlation``
     - global-route estimate of each routed net over 20 um against extraction, by main layer
     - 90% of the nets of each main layer within 12% in both capacitance and resistance
     - ``5_global_route_slow.spef``, ``6_final.spef``, ``6_final.odb``
   * - ``check-stage-margins``
     - ``stage-margins``
     - setup slack at SS on the detailed route's extraction, before the route ECO, of every endpoint that meets its
       global-route margin
     - not negative
     - ``5_global_route_slack.txt``, ``5_2_route_drt.odb`` with ``5_1_grt.sdc`` and ``5_2_route_drt.spef``,
       ``build/tech/margins.tcl``
   * - ``check-clock-tree``
     - ``clock-tree``
     - utilisation after the clock tree and hold repair, and skew and insertion delay of ``clk`` and ``reg_clk`` at
       SS and FF
     - utilisation of 53% within one point
     - ``5_1_grt.odb`` and ``5_1_grt.sdc``
   * - ``check-global-route``
     - ``global-route``
     - setup at SS, hold at SS, TT and FF, slew and capacitance violations, clock-pin slew at TT, and each clock's
       port-register arrivals against their mean at every corner, on the global route
     - setup at least ``setup_margin(grt)``, hold at least 0, no violation, 60 ps, the larger of 5% of the period and
       30 ps
     - ``5_1_grt.odb``, ``5_1_grt.sdc``, ``5_global_route_slow.spef``, ``build/tech/margins.tcl``
   * - ``check-view-timing``
     - ``view-timing``
     - each Liberty view's clock-to-output arcs of every output and setup and hold arcs of the two least-slack inputs
       of each interface, against the final database timed at that corner as the views are written
     - 10 ps
     - ``build/views/vbe_*.lib``, ``6_final.odb``, ``6_final.spef``, ``constraints/func.sdc``
   * - ``check-cases``
     -
     - every bad case in ``tests/cases``
     - each fails its check with its own reason
     - the files named below

The databases, reports and SPEF files are those of the flow in ``build/flow`` (``results`` and ``reports`` under
``asap7/vbe/base``). Each input can be given on the command line instead, for example ``make check-vt-mix
VT_MIX_DB=path/to/other.odb``. The variables are ``RESET_PATCH``, ``VT_MIX_DB``, ``CELL_SET_DBS``,
``CELL_SET_SCRIPTS``, ``FINAL_DB``, ``FINAL_SPEF``, ``ROUTED_DB``, ``ROUTED_SDC``, ``ROUTED_SPEF``,
``GLOBAL_ROUTE_SPEF``, ``RC_TABLE``, ``GLOBAL_ROUTE_SLACK``, ``STAGE_MARGINS``, ``CLOCK_TREE_DB``, ``CLOCK_TREE_SDC``
and ``CLOCK_TREE_SPEF``, and ``NET_WIRES`` and ``EXTRACTED_SLACK`` replace the step that derives them from the routed
database. The OpenROAD sessions use ``CHECK_THREADS`` threads, 2 unless set, and a check that runs longer
than ``CHECK_TIMEOUT`` seconds, 3600 unless set, is stopped and fails.

Reset simulation
----------------

``tests/reset/run.sh`` copies the RTL files that ``design.json`` lists, applies ``RESET_PATCH`` to the copy if one is
given, and simulates ``tests/reset/vbe_reset_tb.sv`` with the macro models of the testbench and a model of the clock
gate cell (``ICGx1_ASAP7_75t_L``, an enable latch open while the clock is low). Every register and memory starts
unknown. Every input is held at a known value: valid inputs low, ready inputs high, data zero and ``scan_en`` low.

``por_n``, ``rst_n`` and ``cfg_rst_n`` are asserted from time zero with ``clk`` running at 940 ps, held across 16
rising edges of ``clk`` (``por_n`` needs eight), and released together between two edges, as the Interface section
Resets allows. From the first falling edge after the release, every control output is sampled at each falling edge
for 600 cycles, which covers the 256-cycle clear walk and the rise of ``lsu_req_ready`` after it. A sample that is
``x`` or ``z`` fails the check, and the first one is named in the verdict.

The control outputs are every valid and ready output and ``cfg_phase``, 23 bits. The script fails if the top gains a
valid or ready output that the testbench does not sample. Fields of a transfer (``mem_req_write``, ``vc_req_store``,
the response codes and the data) are payload qualified by their valid, which stays low in this simulation, so they are
not judged. The check also fails unless the simulator is Icarus Verilog 13.

Vt mix
------

``flow/check/vt_mix.tcl`` counts cells as sign-off counts placed cells, that is every standard cell instance except
fill, decap (LEF class ``CORE SPACER``) and taps (``CORE WELLTAP``). Macros are not cells. The flavour is read from the
master's name (``_L``, ``_SL``, ``_R``, ``_SRAM``), and an instance of any other name or class fails the check. The
verdict gives the share of each flavour. As the specification's section Sizes and margins requires, a flop, latch, clock
gate or tie cell in any flavour but LVT also fails it.

RC correlation
--------------

The estimate is the flow's own at global route. ``flow/scripts/global_route_slack.tcl``, sourced by the flow after
global routing, writes the global-route parasitics (``estimate_parasitics -global_routing``, with the per-layer RC table
of ``build/tech/rc.tcl`` that the flow loaded) to ``results/.../5_global_route_slow.spef``, and the same for the fast
corner, which is equal since the table has one set. Extraction is the final SPEF. For each net, the capacitance is the
sum of its ground and coupling capacitances, and the resistance the sum of its resistors.

``flow/check/net_wires.tcl`` decodes the detailed routes of the final database and writes each signal and clock net's
routed length on every layer. A net is judged when its routed length is over 20 um. Its main layer is the layer that
carries most of its routed length, and the nets are grouped by main layer. In each group, at least 90% of the nets must
have both their estimated capacitance and their estimated resistance within 12% of extraction.

``flow/check/rc_correlation.py`` fails when a judged net has no extraction, and names the count of judged nets that
have no global-route estimate (nets added after global routing), which are not judged. The log gives each group's
share within 12% for capacitance and resistance apart, their median error and the five worst nets. It also gives the
median error of the RC table (``RC_TABLE``, the flow's ``build/tech/rc.tcl``) applied to each net's routed length on
every layer and its vias. That figure leaves out the difference between the global route and the detailed route, and
is what a refit of the table's track shares starts from. The log also gives, for each group, the largest share of
nets within 12% in capacitance that a single capacitance scale for the layer could reach on those routed lengths, with
that scale. It bounds what any per-layer table can reach, since the rest of the error is coupling that varies from
net to net. Neither figure is judged.

Stage margins
-------------

``flow/scripts/global_route_slack.tcl`` also writes the worst setup slack of every endpoint at SS (the flow's ``slow``
corner), in ps, to ``reports/.../5_global_route_slack.txt``, from the global-route parasitics that the flow's repair
used. ``flow/check/extracted_slack.tcl`` writes the same list from the detailed route before the route ECO
(``5_2_route_drt.odb``), timed with the slow corner alone, the global route's SDC and the route's own extraction
(``5_2_route_drt.spef``), as the ECO times it, and names that database and SPEF in a line after its header. The ECO
repairs setup on that extraction, so after it only an endpoint the ECO could not repair would show, and the list is
never taken from a later database. Both lists come from ``flow/scripts/endpoint_slack.tcl``, and each file ends with a
line ``# end``, so a list cut short fails. If the hook cannot write its list, the file holds the error and the check
fails on it, while the flow goes on.

``flow/check/stage_margins.py`` reads ``setup_margin(grt)`` from ``build/tech/margins.tcl`` and fails a list that
is not timed on ``5_2_route_drt.odb`` with ``5_2_route_drt.spef``. Every endpoint whose global-route slack is at
least that margin must have setup slack of zero or more on the detailed route's extraction. An endpoint below the
margin at global route is not judged. The log gives the spread of extracted minus global-route slack over all
endpoints.

Cell set
--------

``flow/check/cell_set.tcl`` reads ``dont_use.txt``, ``scan_map.txt`` and ``clock_cells.tcl`` of the set-up. In every
flow script and in ``flow/config.mk`` it fails each line, comments aside, that calls ``unset_dont_use`` or assigns
``DONT_USE_CELLS`` from anything but ``dont_use.txt``. It then reads the database of every stage and fails each cell
whose master a don't-use entry matches. Scan twins and clock gates are instantiated by name from the set-up's own
lists, and fill and tap cells are placed by the platform's physical steps, so these are counted apart and allowed. The
gate that CI runs on the global placement also runs this check and its bad cases on that database.

Clock tree and utilisation
--------------------------

``flow/check/clock_tree.tcl`` runs once with the slow corner and once with the fast one, on the database after the clock
tree and hold repair, with its clocks propagated and placement parasitics (or ``CLOCK_TREE_SPEF``). The last hold repair
runs in the global-route step ahead of the router, so that database is ``5_1_grt.odb``. The tree itself is unchanged
from ``4_cts.odb``. The utilisation is the area of cells, taps and macros, without fill and decap, over the core area.
The specification sizes the outline for 53%, so the check allows one point either side, beyond which the outline must be
derived again from the measured area.

For each clock, the sinks are the clock pins of its edge-triggered registers, macros included, since the macros' clock
pins hang on the register tree. The timer also finds the registers of ``reg_clk`` under ``clk``, its master, so they are
taken out of ``clk``'s set. At every sink the arrival of the clock's own rising edge is read with the derates removed,
so the figures are those of the tree itself. It is taken from the path whose tag names that clock and edge, since a
pin's worst arrival can belong to another clock. The log names the three earliest and latest sinks. Insertion delay is
that arrival, from the edge at the ``clk`` port, and skew is the latest arrival less the earliest. The specification
sets no limit on either, so both are reported and not judged. The check fails when a clock has no register, when an
arrival is missing, or when a register still hangs on its clock's source net, since there is then no tree to measure.
``report_clock_skew`` and ``report_clock_latency`` are printed in the log for comparison.

Bad cases
---------

``make check-cases`` runs every check on each of its bad inputs in ``tests/cases``. Each case states in an ``expect:``
line a part of the reason its check must give, and fails ``check-cases`` if the check passes or fails for another
reason. Cases for the database checks are scripts that spoil a copy of the flow's database.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - expected reason
   * - ``reset_rvalid_unreset.patch``
     - the reset of the register behind ``cfg_rvalid`` removed from a copy of the RTL
     - ``cfg_rvalid is x``
   * - ``vt_mix_slvt_excess.tcl``
     - every second logic cell swapped to SLVT, about 41% of the cells
     - ``above the limit``
   * - ``vt_mix_slvt_flop.tcl``
     - one scan flop swapped to SLVT
     - ``not LVT``
   * - ``rc_correlation_m4_capacitance.spef``
     - an extraction excerpt with one of two M4 nets 21% above its estimate
     - ``M4 below 90%``
   * - ``rc_correlation_bad_line.spef``
     - a resistor line without its second node
     - ``cannot be read``
   * - ``rc_correlation_missing_net.spef``
     - a routed net left out of the extraction
     - ``has no extracted parasitics``
   * - ``cell_set_database_delay_cell.tcl``
     - one buffer swapped to the delay cell ``HB4xp67``
     - ``HB4xp67_ASAP7_75t_L``
   * - ``cell_set_script_hold_repair.tcl``
     - a flow script whose hold repair frees the delay cells
     - ``frees barred cells``
   * - ``stage_margins_negative.txt``
     - an endpoint with 48 ps at global route and -3.2 ps on the detailed route's extraction
     - ``1 of them with negative setup slack on the detailed route``
   * - ``stage_margins_repaired_by_eco.txt``
     - an endpoint with 15 ps at global route and -5.0 ps on the detailed route's extraction, which the route ECO
       repairs
     - ``1 of them with negative setup slack on the detailed route``
   * - ``stage_margins_after_eco.txt``
     - the same endpoints timed after the route ECO, all positive
     - ``not on the detailed route before the route ECO``
   * - ``stage_margins_bad_line.txt``
     - a slack with its unit attached
     - ``cannot be read``
   * - ``stage_margins_cut_short.txt``
     - a list without its ``# end`` line
     - ``cut short``
   * - ``clock_tree_bypassed_register.tcl``
     - one register moved from the tree onto the ``clk`` port's net
     - ``hang on its source net``
   * - ``clock_tree_sparse_core.tcl``
     - every combinational cell of the units removed
     - ``utilisation off its target``
   * - ``global_route_typical_clock_slew.txt``
     - figures at TT with one clock pin at 74 ps
     - ``clock-pin slew at TT 74.0 ps``
   * - ``global_route_typical_port_skew.txt``
     - figures at TT with a port register 52.6 ps from the mean
     - ``port-register skew of clk at typical 52.6 ps``
   * - ``global_route_typical_cut_short.txt``
     - figures without their ``# end`` line
     - ``ends early``
   * - ``view_timing_port_driver.tcl``
     - the slow view written with the constraints' port drivers kept
     - ``setup or hold arcs over``

The database case of the cell set spoils ``5_1_grt.odb`` (``CELL_SET_CASE_DB``), and its script case is read as
one more flow script beside the real ones. The SPEF cases are compared with ``global_route_estimate.spef`` and ``routed_net_wires.tsv``, the slack cases with
``global_route_slack.txt``, and the global-route cases with ``global_route_good_slow.txt`` and
``global_route_good_fast.txt``, all hand-written in ``tests/cases``.
