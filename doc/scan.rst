Scan
====

Every register of the block is a scan flop (``SDFHx1``), and the 11,935 flops of the placed design form eight scan
chains between the scan ports on the north edge. Shift runs at 100 MHz on ``clk``. The flow swaps each flop for its
scan twin right after synthesis, as the Flow section Scan describes, and ties its scan input to its own output. The
chains are stitched later, by location, once global placement has placed the flops.

Ports and modes
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
   * - ``scan_en``
     - input
     - 1 in ``shift`` and 0 in ``func``, on the ``SE`` pin of every scan flop and the test enable of every clock gate
   * - ``scan_in[7:0]``
     - input
     - head of chain ``k``, through a ``BUFx2`` port buffer
   * - ``scan_out[7:0]``
     - output
     - tail of chain ``k``, through a ``BUFx2`` port buffer

The RTL declares the scan ports, leaves ``scan_in`` unread and ties ``scan_out`` low. Sign-off compares the RTL with
the netlist in ``func``, with ``scan_en`` held at 0, and takes the scan ports as added at layout (``[[inserted]]`` in
``signoff/vbe.toml``).

In ``shift`` the test enable of the divider's clock gate is high, so ``reg_clk`` passes every ``clk`` pulse and every
register shifts at each rising edge of ``clk``. Each ``SDFHx1`` has only an inverted output, so each flop inverts the
bit it passes on. A bit presented on ``scan_in[k]`` before rising edge ``t`` appears on ``scan_out[k]`` after rising
edge ``t + N - 1``, where ``N`` is the chain's length, and it is inverted when ``N`` is odd.

Stitching
---------

``flow/scripts/scan_stitch.tcl`` runs as ``POST_GLOBAL_PLACE_TCL``, after timing-driven global placement and before
``repair_design``, so the scan nets get their repair and the detailed placement legalises the cells it adds. The
earlier hook after placement without ports cannot be used, because that step is skipped when every pin is already
placed and so leaves the cells unplaced.

The script takes every instance of an ``SDF*`` master as a scan flop and finds its clock by tracing the clock pin back
through clock gates and buffers. Flops behind the divider's gate (``u_clock_divider/u_clock_gate/u_cell``) belong to
``reg_clk``, all others to ``clk``. The chains get equal lengths, 1,492 flops in the first seven and 1,491 in the last.
Chain ``k`` takes the ``k``-th band of flops counted from the west, and each band is walked down its west half and back
up its east half, so both ends of every chain lie near the scan pins on the north edge. Each half is walked in
horizontal stripes of alternating direction, with a stripe height of ``sqrt(3 / density)``, which gives the shortest
expected path for evenly spread flops. A 2-opt pass then reverses any stretch of up to 60 flops whose reversal
shortens the path, keeping both ends of the chain. At global placement this cuts the chain wire by a quarter, for
15 seconds of run time.

``scan_in[k]`` and ``scan_out[k]`` each get a ``BUFx2`` placed in the top row under the pin, since the flow's port
buffering has already run. The tie cell on each ``scan_out`` is removed. Any ``SE`` pin of a scan flop or clock gate
that is not on ``scan_en`` or a buffer of it is moved there. The script writes each chain, flop by flop with its clock
and location, to ``build/flow/reports/asap7/vbe/base/scan_chains.txt``, which the shift simulation reads. The chain
order is not kept in the database, because the database's scan-chain objects cannot be given names or scan pins from
Tcl.

**Clock domains.** After the clock tree, the ``reg_clk`` flops are clocked later than the ``clk`` flops by the delay of
the divider's gate, less what the tree builder balances out. The 140 ``reg_clk`` flops sit in the north-west by the
scan pins, so they go whole to the chain whose band holds their centre (chain 0). They form the head of that chain,
and that chain takes 140 fewer ``clk`` flops. Between the last ``reg_clk`` flop and the first ``clk`` flop stands the
lockup latch ``scan_lockup_0`` (``DLLx1``, open while its clock is low), clocked by the last ``reg_clk`` flop's clock.
It passes the bit half a cycle after that flop launches it, so shift hold does not depend on the skew between the two
domains. The latch adds no shift cycle. Every other chain holds ``clk`` flops only.

**Synchronisers.** Nothing but a synchroniser's second stage may read its first stage. The script therefore puts each
``vbe_reset_sync`` second stage (``stage2``) right after its own first stage (``stage1``) in the same chain, so no
first stage ends a chain or drives ``scan_out``.

**Order after the tree.** The chains are stitched before the tree exists, so neighbours in a chain often hang on
different clock nets, a gate copy or a leaf buffer each. On the first tree a scan input needed hold buffers in seven
cases of ten where its flop and the flop before it had different clock nets, and in one case of a hundred where they
shared one. ``flow/scripts/scan_restitch.tcl`` therefore reorders every chain once the tree is built, before timing
repair, from ``clock_tree_repair.tcl``. Each chain keeps its flops, its ends, its lockup latch and the ``reg_clk`` flop
that feeds the latch, and a synchroniser's second stage still follows its first. Within each part of a chain the flops
of one clock net are taken together. The clock nets are visited from the nearest centre on, and the flops of a clock net
from the nearest flop on. The last part of each chain is toured from its output buffer and then reversed, so that the
chain still ends beside its ``scan_out`` pin. A 2-opt pass like the stitcher's then reverses stretches that shorten the
path, as long as no change of clock net is added and no synchroniser pair is split. The buffers that the placement's
repair put on the old chain nets, left driving nothing, are removed. The new order goes to ``scan_chains_cts.txt``
beside the stitcher's list, and the shift simulation of the final database reads it.

On the tree of commit 093c66e, with its hold buffers taken out, the reordering cut the changes of clock net along the
chains from 7,093 to 1,189 and the scan inputs below the 15 ps hold margin from 5,065 to 820 (a shortfall of 9,744 ps
against 60,956 ps), for 30.2 mm of chain wire against 16.8 mm. Without the 2-opt pass the chain wire was 33.7 mm.

Results
-------

The figures are from the placement of the design at merge depth 8, with ``POST_GLOBAL_PLACE_TCL`` given on the command
line of ``make place``, against the same placement with the chains left tied. Wire is the Manhattan distance from pin to
cell centres to pin along the chain, an estimate before routing.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clocks
     - wire (um)
   * - 0
     - 1,492
     - 140 ``reg_clk``, lockup latch, 1,352 ``clk``
     - 2,246
   * - 1
     - 1,492
     - ``clk``
     - 2,236
   * - 2
     - 1,492
     - ``clk``
     - 2,108
   * - 3
     - 1,492
     - ``clk``
     - 1,942
   * - 4
     - 1,492
     - ``clk``
     - 2,109
   * - 5
     - 1,492
     - ``clk``
     - 2,525
   * - 6
     - 1,492
     - ``clk``
     - 1,757
   * - 7
     - 1,491
     - ``clk``
     - 1,868

The chains add 16,792 um of wire, 1.4 um a flop on average. The ends of the eastern chains lie about 120 um from the
scan pins, and ``repair_design`` put two buffers on each of the nets from chains 6 and 7 to their ``scan_out``
buffers. The table gives setup at the slow corner after detailed placement.

.. list-table::
   :header-rows: 1

   * - after detailed placement
     - chains tied
     - chains stitched
   * - worst setup slack
     - -144 ps
     - -151 ps
   * - total negative setup slack
     - -15,963 ps
     - -18,515 ps
   * - endpoints with negative slack
     - 439
     - 497

The endpoints that fail in both lose 5.4 ps on average. Each scan input adds its wire to the load of the previous
flop's output, which is also a functional net, and the resizer cannot upsize a scan flop because the don't-use list
bars ``SDF*``. On the worst path into the store check the launching flop's output carries 4.7 fF.

With ideal clocks at the fast corner, the shift paths have at least 1.3 ps of hold slack, and 7,291 of the 11,935
scan inputs have less than 20 ps (10,148 less than 30 ps). The skew of the built tree will therefore make many of them
need hold buffers. The flow leaves ``scan_en`` free while it repairs, so hold repair after the clock tree covers these
paths.

Checks
------

``flow/check/floorplan.tcl`` (``make flow-check``) traces each chain in the placed database from ``scan_in[k]``
through scan inputs, buffers, hold buffers and lockup latches to a ``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - item
     - requires
   * - ``scan-chains``
     - eight chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``, each output with exactly one scan load, no
       flop visited twice, no chain ending on a lockup latch
   * - ``scan-chain-cover``
     - every scan flop on a chain
   * - ``scan-chain-balance``
     - chain lengths differing by at most one flop
   * - ``scan-chain-domains``
     - a change of clock domain only through a lockup latch on the clock domain of the flop before it
   * - ``scan-chain-synchronisers``
     - each synchroniser first stage followed by its own second stage, and no chain ending on a first stage

The items ``scan-flops`` and ``clock-gate-test-enable`` hold every ``SE`` pin on ``scan_en``. Two cases in
``tests/cases`` spoil a copy of the placed database. ``floorplan_scan_chain.tcl`` ties one flop's scan input back to its
own output, as before stitching, and must fail on ``scan-chains``. ``floorplan_scan_lockup.tcl`` removes the lockup
latch and must fail on ``scan-chain-domains``.

Shift simulation
----------------

``make scan-shift`` writes the netlist of the placed database and simulates it with Verilator, and
``make check-scan-shift`` does the same on ``6_final.odb`` once the flow has written it, as one of the project's own
checks in ``make signoff``. The cell models are built by Yosys's ``read_liberty`` from the kit's SS Liberty files (LVT
and SLVT), with the clock gate modelled by ``flow/scan/clock_gate_model.v``, since ``read_liberty`` leaves out cells
whose function is a state table. The SRAMs use the models in ``tb/macros``. Cells without signal pins (taps, fill,
decaps) are left out of the netlist. ``flow/scan/chains.tcl`` turns the stitcher's chain list into the chain lengths and
the places of the synchronisers' first stages for the testbench ``flow/scan/shift_tb.sv``. The testbench runs three
steps:

#. Flush. With ``scan_en`` high, a pseudo-random pattern of the longest chain's length plus 128 bits is shifted into
   all eight chains, and every bit must leave its chain after the chain's length, inverted when the length is odd.
#. Capture. The pattern is loaded, ``scan_en`` is low for one rising edge, and the chains are shifted out and
   compared with the loaded state. This runs twice, with ``rst_n`` and ``cfg_rst_n`` high and then low at the capture
   edge. At least one flop must change at each capture.
#. Synchronisers. Each first stage on ``clk`` must capture a different value in the two runs, since it follows its
   reset input.

The run prints ``SCAN SHIFT PASS`` or a ``FAIL`` line for each miss. ``tests/cases/scan_shift_inverted.tcl`` puts an
inverter between ``scan_in[3]`` and the first flop of chain 3, and the simulation of that netlist must fail with
``FAIL flush chain 3``. Both models are built side by side, two threads each. The target fails when a tool, the
database, the chain list or a model file is missing, or when a build or run times out.

On the placed database the target took 4 minutes 5 seconds. Each model took 3 minutes 45 seconds to build and the
simulation itself 6 seconds.

.. code-block:: text

   flush: 1620 cycles, chain lengths 1492 1492 1492 1492 1492 1492 1492 1491
   capture 0: 1135 of 11935 flops changed at the capture edge
   capture 1: 1134 of 11935 flops changed at the capture edge
   SCAN SHIFT PASS
   scan_shift_inverted: failed as expected (flush chain 3)

The simulation has no delays, so it checks connectivity, order, inversion and the capture, but not shift timing.
Shift setup and hold are judged by sign-off's timing in ``shift``.
