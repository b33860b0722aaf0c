Port registers without clock gates and the divider gate moved up the tree, third attempt
========================================================================================

The split clock gates of run record ``07_split_clock_gates`` left three causes of slack after the tree: gated port
registers, a ``reg_clk`` tree that starts below a ``clk`` leaf, and the fast corner's copy of the slow latency into
``reg_clk``. This third attempt took on the first two, on a separate build from commit e2d3739 with two changes, and
ran it to the end of the clock tree stage with the same bounded repair. It was not merged.

Changes
-------

Port registers. 2,207 registers were marked ``(* ungated *)`` in the RTL: the response registers of ``vbe_resp``, the
AXI4-Lite address, data and strobe registers of ``vbe_regs``, the fill and evict registers of ``vbe_store_check`` and
the channel request register and skid entries of ``vbe_mem_issue``. Synthesis turns their enables back into
multiplexers (``dffunmap -ce-only``) before ``clockgate``, so that they stay on the free-running clock. The attribute
changes no function.

Divider gate. After the tree, the clock pin of the divider's gate moves from its leaf to the ``clk`` tree net whose
arrival, plus the delay from the gate to its registers, comes nearest the mean arrival of the ``clk`` registers, with
0.3 ps for each micron between the net's driver and the gate against it. It moved from ``clknet_leaf_24_clk`` to
``clknet_3_5_0_clk``, and the ``reg_clk`` registers' mean late arrival at SS went from 459.7 to 419.1 ps against 385.1
ps for ``clk`` registers. A scratch test of the same step on the database of record 07 took them from 474.2 to 368.6
ps against 350.4 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - split gates (e2d3739)
     - port registers ungated, divider moved
   * - synthesised cells, area
     - 68,417, 17,101 um2
     - 74,240, 17,634 um2
   * - clock gates after the split
     - 584
     - 443
   * - placed WNS / TNS (SS, ideal clocks)
     - -15.8 / -1,394 ps
     - -36.5 / -2,194 ps
   * - setup WNS after the tree, before repair
     - -244.9 ps
     - -202.5 ps
   * - setup WNS after the tree's repair
     - -17.6 ps, 502 endpoints
     - -3.8 ps, 558 endpoints
   * - hold endpoints failing before hold repair
     - 9,103
     - 10,600
   * - area added by hold repair
     - 5.4%, then stopped (RSZ-0064)
     - 7.1%, then stopped (RSZ-0064)
   * - hold WNS / TNS after the tree's repair, SS
     - -128.1 / -15,745 ps
     - -51.6 / -3,769 ps
   * - hold WNS / TNS after the tree's repair, FF
     - -222.5 / -41,897 ps
     - -146.3 / -23,419 ps
   * - instances and area after the tree
     - 93,734, 19,997 um2
     - 104,191, 20,896 um2

Setup after the tree improved by 14 ps, from a placement that was 21 ps worse, and hold after repair by 77 ps at SS
and 76 ps at FF. The multiplexers cost 5,823 cells, against a cell count that is already over its plan, and the build
ended with 10,457 more instances and 899 um2 more area, most of it repair buffers. The worst hold misses were again
into ``reg_clk`` at the fast corner (-146.4 ps on ``u_cfg_reset_sync/stage1``'s scan input), which is the third cause
and untouched here. The two changes were not run apart, so the share of each in the hold gain is not known; the
``reg_clk`` paths that lead the hold list are the ones the divider step moves.

The divider step was then tried alone, in a scratch session on the repaired tree of the pass (its ``4_1_cts.odb``,
placement parasitics, both corners loaded). Moving the gate from ``clknet_leaf_21_clk`` to ``clknet_2_2_0_clk`` took
the ``reg_clk`` registers from 474.2 to 368.6 ps against 350.4 ps for ``clk``, and::

    before  slow setup -15.1 ps  hold -116.7 ps (TNS -4,701)   fast hold -217.6 ps (TNS -24,716)
    after   slow setup -15.1 ps  hold  -33.4 ps (TNS -5,298)   fast hold -112.1 ps (TNS -22,620)

The worst hold paths at SS are then ``clk`` paths into ``u_ingress``, and the worst ``reg_clk`` one is -11.2 ps.

Verdict
-------

Together the changes help setup and hold, but the ungated port registers cost more cells than the block can spare,
and the sample is one placement. The divider step is kept for the next pass on its own, since it costs no cells and
corrects a tree fault. It is in ``clock_tree_repair.tcl`` from the commit after the pass's, with buffers that the move
leaves without a load taken out. The ungated port registers are not taken. With the second attempt (record 07) setup reaches +3.9 ps at global route;
whether it holds after extraction is for the full pass to show.

Not checked here
----------------

This build was not taken to global route or further, and its bench and mutant runs were not repeated, since the RTL
change is an attribute only.
