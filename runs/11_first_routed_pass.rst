Fourth pass: the first routed database and sign-off run
=======================================================

The fourth ``make signoff`` run (``NUM_CORES=14``) started at commit 9b81f26 from the placement of commit 0a58ec1,
whose stage inputs were unchanged, and its ECO stage ran the script of commit 229eea1. It rebuilt the tree with the scan chains reordered by clock net and ended near
their output pins, routed globally and in detail without a violation, and started the route ECO. The ECO was stopped
during its detailed route, for the reasons below. The final stage (fill, extraction, the GDS) was then run by hand on
the detailed router's database with the same ORFS targets as ``make final``, and ``signoff run signoff/vbe.toml`` and
the project's own checks were run on its result. So there is a GDS and a sign-off report, but not from one unbroken
``make signoff``, and the database has no hold repair after the tree's.

Tree and global routing
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (b9185f7)
     - fourth pass (9b81f26)
   * - scan chain changes of clock net, before and after reordering
     - 7,093 and 1,189
     - 7,093 and 1,189
   * - setup WNS after the tree's repair, SS
     - -24.3 ps (``scan_out[7]``)
     - -19.3 ps, TNS -426.3 ps
   * - hold endpoints before repair, hold buffers
     - 4,802, 9,959
     - 4,818, 9,960
   * - tree stage time
     - 37 minutes
     - 29 minutes
   * - global route
     - 0 overflow, 30.19%, 1,031 mm
     - 0 overflow, 30.24%, 1,033 mm
   * - setup WNS at global route, SS
     - +2.3 ps
     - -0.6 ps
   * - hold WNS at global route, SS / FF
     - -62.6 / -112.4 ps
     - -58.1 / -110.1 ps
   * - area and utilisation at global route
     - 19,708 um2, 52%
     - 19,748 um2, 52%

Ending each chain beside its output pin took ``scan_out[7]`` off the worst paths after the tree.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time at 14 threads
   * - 0
     - 32,918
     - 32 minutes
   * - 1
     - 6,017
     - 43 minutes
   * - 2
     - 4,749
     - 29 minutes
   * - 3
     - 179
     - 15 minutes
   * - 4
     - 2
     - 2 minutes
   * - 5
     - 0
     - under a minute

The whole stage took 2 hours 7 minutes with a peak of 34.7 GB, and left 875.6 mm of wire. None of the violations
was a RECTONLY, so the spacing-only trunk rule (run record ``10_trunk_rule_route_stall``) removed the second pass's
stall.

Extracted timing of the routed database (``6_final_timing.rpt``, both corners in one session):

.. code-block:: text

   slow  setup wns    -20.0 tns     -393.1  hold wns    -51.3 tns   -11005.5
   fast  setup wns    140.2 tns        0.0  hold wns    -94.2 tns   -30953.2

Setup lost about 20 ps from global route to extraction. The worst path runs from ``u_addr_gen/lanes_addr[65]`` into
``u_merge_table/g_entry[6].sector[15]``: its capture clock arrives 46 ps before its launch clock, and two long nets
(a BUFx24 to 43 loads and a BUFx6f to 16) add over 200 ps of wire delay.

Route ECO
---------

The ECO found 1,812 hold endpoints on the extracted database and inserted 2,180 buffers, which met hold to its 5 ps
margin on the extracted parasitics. Its incremental global route of the 4,360 touched nets then took about 25
minutes in FastRoute's maze router, on one thread. The detailed route that followed did not stay incremental. Its
iteration 0 worked through the whole block, had 12,266 violations half-way through, and reported a pin without an
access point (DRT-1231) on ``u_store_check/g_bank[3].merge_row[127]/SE``, a net the ECO had not touched, without
stopping. At that rate
it would have taken about as long as the first route, and it was stopped.

A scratch session on the same extracted database tested the next ECO. Repair by sizing and pin swaps alone took
setup at SS from -20.0 to +8.3 ps in 9 minutes (33 cells upsized, 19 pin swaps). With buffer moves allowed, the
repair stopped with RSZ-0074, since a loaded routed database has no global routes. Hold repair after it left +18.4 ps
at SS and +5.0 ps at FF, with setup still +8.3 ps.

Fix
---

Hold is now repaired before global routing, on placement estimates, in the global-route step's first hook (commit
f94e306), so that its buffers are routed with the rest of the block. On the tree's database that repair took about 5
minutes and stopped at its limit of 4,487 buffers (5% of the cells) with hold still short. The limit is now 10%, and
a repair that reaches it leaves the rest to the ECO. The ECO sizes for setup before its hold repair and skips the
route when nothing changed. The global-route repair now fixes slew and capacitance with a 20% margin (commit 2b21821).
None of this has yet run in a pass.

Sign-off run
------------

``signoff run signoff/vbe.toml --out build/signoff/full -j 12`` ran on the hand-made GDS and database, with both
modes and the SS, TT and FF corners. The groups below had finished when this record was written.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, design, bench, coverage, mutants, crossings, equiv, gatesim, placement, macros, grid, corners,
       power, drc, ir, routing, parasitics
     - passed
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - slack
     - failed: setup in func at SS -20.0 ps on 58 endpoints; hold -51.3 ps at SS, -54.0 at TT, -57.1 at FF in func
       (700, 925 and 1,496 endpoints) and about the same in shift
   * - electrical
     - failed: 203 pins over the library's 320 ps slew at SS (79 at TT, 109 at FF), one output over its capacitance
       limit
   * - rtl
     - failed: ``rf_wr_mask[0]`` and the next states of 945 registers differ from the RTL
   * - structure
     - failed: 3 constant outputs and 37 unread inputs not listed under ``[[allow]]``. They are constant or unread by
       the interface's design, and are now listed with their reasons (commit 3662791); ``signoff run --only
       structure`` on the same netlist then passed, 7 of 7

LVS, clocks, sdc, constrained, exceptions, levels, goals, faults and record had not printed a result after 70
minutes, while two single-threaded timing audits on the extracted block (one a mode, at SS) were still running after
50 minutes. The run was stopped there at the landing, so those checks have no result from this pass. ``record`` cannot
pass until ``runs/signoff.csv`` has a row, which waits for settled figures.

The ``rtl`` difference in ``rf_wr_mask[0]`` has a plain cause. Bit 0 of ``alloc_last_mask`` in the reorder buffer is
always 1, so every slot's ``slot_last_mask`` bit 0 is written 1 and has no reset. Synthesis replaced those register
bits with a constant, and the comparison, which starts the RTL's registers at random, sees the output differ. The
other 945 registers, most of them ``u_ingress.entry_high_line`` and ``entry_low_line``, are not yet traced.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-reset``, ``check-vt-mix`` (SLVT 1.85%), ``check-cases``, ``check-scan-shift`` (eight chains of 1,497
       and 1,498 flops in the order after the tree, on the routed netlist)
     - passed
   * - ``check-rc-correlation``
     - failed: 29.9% (M3) to 47.9% (M5) of the nets over 20 um within 12% in both capacitance and resistance; the RC
       table on the routed wires has median errors within 1.2% in resistance, -1% to -14% in capacitance
   * - ``check-stage-margins``
     - failed: 45 of the 27,207 endpoints that meet the 15 ps global-route margin have negative extracted slack,
       worst -20.0 ps
   * - ``check-clock-tree``
     - failed on utilisation, 51.80% against 53% within a point; ``clk`` skew 91.3 ps at SS (insertion 340 to 431 ps)
       and 82.2 ps at FF, ``reg_clk`` 3.1 ps and 4.8 ps

Not run
-------

The hand-off views were not written, since ``make views`` would have rerun the stopped ECO. The final stage placed
the platform's SLVT fill list, decap cells included, beside the project's LVT fillers: the platform appends the
other flavour's list to ``FILL_CELLS``.
