Clock gates split by location, second attempt at the enables
=============================================================

Once the clock tree was built, the worst setup endpoints were clock-gate enables (run records
``05_clock_tree_global_route`` and ``06_clock_gate_enables``). Synthesis gives each shared enable one ``ICGx1`` gate,
and the tree builder builds a tree of three to four levels below each gate. The gate's clock pin therefore sees the
clock 90 to 130 ps before its registers, and an enable that comes at the end of a full cycle of logic loses that time.
This second attempt changes the flow, not the RTL.

Change
------

``clock_tree_prepare.tcl`` now splits every synthesised gate except the divider's before the tree is built. The
registers of a gate are cut in halves by location, along the longer side of their bounding box, until no part holds
more than ``CLOCK_GATE_MAX_FLOPS`` (16) registers. Each part gets its own copy of the gate, with the same clock,
enable and test enable, placed at the centre of its registers and sized by its load (``ICGx2`` up to 6 registers,
``ICGx3`` up to 12, ``ICGx5`` above). Trees are built only on ``clk`` and ``reg_clk`` (``-clk_nets``), so that each
copy drives its registers directly. On the placed database of commit 0a58ec1 the step turned 108 gates into 584
(528 ``ICGx5``, 56 ``ICGx3``).

Scratch trees were built on that database with and without the split, and without repair. Late clock arrivals at SS
(10th percentile, median and 90th percentile, ps)::

    one gate per enable   gates 247 / 317 / 359   registers 376 / 405 / 436
    split gates           gates 303 / 310 / 324   registers 335 / 348 / 364
                          gated registers 341 / 351 / 365, free registers 330 / 340 / 347

The gates now see the clock about 40 ps before their registers instead of about 90, and the registers' insertion
delay fell by 57 ps at the median. Before repair the worst slack was worse, -244.9 against -178.1 ps, because each
enable now drives up to 34 copies over a wide area and its net had not been buffered (slew 681 ps at the gates of
``u_mem_issue``). Repair removes that.

The first run of ``make signoff`` with the split spent 10 minutes taking setup to -56 ps and another 20 holding one
endpoint there. Setup repair after the tree and at global route is now bounded to 400 and 200 moves
(``CTS_REPAIR_ITERATIONS``, ``GRT_REPAIR_ITERATIONS``, commit e2d3739). The repair's last phase, which swaps cells to
the fast flavour along the worst paths, then runs at once and did most of the work.

Results
-------

From the ``make signoff`` run at commit e2d3739, in its stage reports (``4_cts_repair.rpt`` and the repair tables of
``4_1_cts.log`` and ``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt's base (f9ccf89)
     - split gates (e2d3739)
   * - setup WNS after the tree, before repair
     - -178.7 ps
     - -244.9 ps
   * - setup WNS after the tree's repair (SS)
     - -37.3 ps after 95 minutes, not finished
     - -17.6 ps, TNS -281 ps, 29 minutes with hold repair
   * - setup WNS after global-route repair (SS)
     - not reached
     - +3.9 ps against a repair margin of 15 ps (13 endpoints inside it)
   * - hold buffers after the tree
     - not reached
     - 14,001
   * - instances after the tree
     - 78,588 at placement
     - 93,734, 19,997 um2, 53% of the current core
   * - global-route overflow, usage, wire
     - 0, 29.6%, 996 mm (scratch, no repair)
     - 0, 29.75%, 1,019 mm

Setup after the tree is therefore met at global route within the flow's margin, and the enables no longer lead the
list. The worst endpoints left are the merge table's entry counts and the gates of ``u_resp`` and ``u_mem_issue``,
whose enables come from the ``mem_rsp_valid`` and ``mem_req_ready`` ports.

What the run showed beyond setup
--------------------------------

Hold repair after the tree added 14,001 buffers and stopped with RSZ-0064, hold at -128.1 ps (SS) and -222.5 ps (FF).
Three causes were read from the paths.

#. The port registers are gated. 1,209 registers that capture an input port (1,024 of them ``u_resp``'s response
   data) sit behind gate copies and are clocked about 60 ps after the register the port budgets refer to, so every
   such port bit needs hold buffers at a minimum input delay of 0, and enables taken from a port lose the same time
   in setup.
#. The divider's gate hangs on a leaf of the ``clk`` tree and its own tree follows, so ``reg_clk`` registers arrive
   at 474 ps against a mean of 350 ps for ``clk`` registers. Paths from ``clk`` into ``reg_clk`` then miss hold by up
   to 117 ps at SS.
#. With both corners loaded, the flow gives ``reg_clk`` the slow corner's latency up to the divider at the fast corner
   too, so it repairs fast-corner hold misses into ``reg_clk`` (-222.9 ps on ``u_regs/write_address[5]``'s scan
   input) that sign-off, one corner at a time, does not see. Repair could not fix them and spent buffers on them.

Scan inputs account for 100 of the 636 hold misses left at SS after repair; the chains are stitched by location before
the tree, so neighbouring flops often sit under different gate copies.

Detailed routing
----------------

Detailed routing started from the global route at 15:39 with 8 threads and 29 to 32 GB of memory. Iteration 0
ended after 46 minutes with 36,599 violations and iteration 1 after 62 minutes with 7,446. The session ended in
iteration 2, so the run has no routed database, GDS or extracted timing.

Not checked here
----------------

The effect of the split on clock power was not measured. The split was judged on one placement; the placement itself
was not repeated.
