Seventh pass: closure work at the cause of each miss
=====================================================

The sixth pass reached sign-off with setup, shift-mode hold, slew, clock-pin slew, port-register skew, RC correlation
and stage margins open (run record 15). This record covers the changes made for each of those at its cause, the
measurements on the sixth pass's databases that set them, and the seventh pass, a run from synthesis at commit
81f3ff5 and later commits named below, judged at global route.

Estimates before extraction
---------------------------

``flow/tech/fit_rc.py`` compared, net by net, the sixth pass's global-route estimate with its extraction
(``6_final.spef``) and with the routed wires themselves (``flow/check/net_wires.tcl``, 81,584 nets). Resistance per
layer is right on the routed wires: the rules' resistance on the routed lengths, plus the routed vias at the kit's
17.2 ohm, puts every net within 12% of extraction. Vias are 23% to 41% of a net's extracted resistance, and the
global route finds only 41% (M2) to 90% (M6) of them, so its resistance was 7% to 10% low on M2 to M4. Capacitance
misses come from the assumed share of neighbour tracks in use: on the routed wires the rules were 6% high on M2 and
6% to 23% low on M3 to M7, with coupling 48% to 64% of a net's capacitance. Clock nets ran 40% on M3, 25% on M2 and
14% each on M4 and M5, not on M5 as the set-up assumed, and their extracted resistance per um was 2.2 times the
rules' value for that mix of layers.

The refit (commit 4b37a27) multiplies the rules' values of each layer by factors that put the median net of that main
layer on its extraction, and gives signal and clock wires for placement the mix of layers they are routed on, with
the vias folded in. Estimated on a new global route of the sixth pass's final database:

.. list-table::
   :header-rows: 1

   * - main layer
     - nets
     - factor C
     - factor R
     - median error C
     - median error R
     - within 12% in both
   * - M2
     - 772
     - 0.957
     - 1.116
     - +1.5%
     - -2.5%
     - 29.7%
   * - M3
     - 5,682
     - 1.159
     - 1.197
     - -0.3%
     - -2.0%
     - 46.4%
   * - M4
     - 1,539
     - 1.072
     - 1.067
     - -1.8%
     - -1.2%
     - 31.8%
   * - M5
     - 2,441
     - 1.064
     - 0.960
     - -1.6%
     - +1.4%
     - 38.5%
   * - M6
     - 1,944
     - 1.047
     - 0.944
     - 0.0%
     - +3.1%
     - 29.7%
   * - M7
     - 294
     - 1.238
     - 0.944
     - +1.1%
     - +5.1%
     - 28.9%

The medians now sit on extraction, but the spread does not narrow: even the best single scale for each layer puts
only 50% to 80% of the nets within 12% in capacitance, so no per-layer table reaches the 90% that
``rc_correlation`` asks. The new global route used here skips pin access and allows congestion, so its spread is
wider than the flow's own; the figures of the seventh pass's routing replace them.

Stage margins
-------------

``flow/tech/stage_shift.tcl`` timed every endpoint of the sixth pass's final database at SS four ways, with the refit
table: the placement estimate with ideal clocks, the same with propagated clocks, a global route with its estimate,
and the extraction. Each stage's setup margin is the 99th percentile of its shift to extraction over all 27,337
endpoints (commit f7f3952, ``flow/tech/margins.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - median shift (ps)
     - 90th percentile
     - 99th percentile
     - largest
     - margin, before and now (ps)
   * - placement
     - 7.3
     - 58.9
     - 115.8
     - 338.6
     - 50, 116
   * - clock tree
     - -1.6
     - 4.6
     - 32.9
     - 107.3
     - 30, 33
   * - global route
     - -2.8
     - 3.3
     - 40.0
     - 83.5
     - 15, 40

The placement figure includes the real tree's skew, since placement times ideal clocks. On the 2,633 endpoints within
100 ps of failing after extraction the 99th percentile is higher, 61 to 174 ps.

Clock gates and macro clocks
----------------------------

A timing run on the sixth pass's final database at SS and TT (all 12,045 register clock pins) placed the clock misses:

.. code-block:: text

   TT  gated   arrival mean 268.0  p1 249.0  p99 291.8  max 326.4   slew p50 25.9  p99 67.0  max 174.0  163 over 60
   TT  free    arrival mean 260.2  p1 238.8  p99 289.5  max 317.4   slew p50 15.7  p99 62.2  max 145.4   38 over 60
   TT  gate clock inputs  mean 238.2  p1 221.2  p99 260.1;  gate to register  mean 29.9  p99 46.2  max 91.0
   u_mem_issue/_6853__copy3  ICGx5  16 registers over x 96.4..156.8, y 150.5..207.8   174.0 ps
   clkbuf_leaf_197_clk_regs  BUFx24 12 loads, two reorder banks' rclk and wclk     145.4 ps

Gated and free registers were balanced in the mean to 8 ps, so the misses were spread, not offset. Gate copies whose
16 registers lay across 60 um gave the worst clock-pin slews; the leaves that took the macro clock pins (25 fF each,
four on a leaf) gave the worst among free registers; and the tree builder clustered the gates as macros, four to a
leaf over up to 168 um. Commit 32ed7b3 bounds each gate copy's registers to a span of 20 um as well as 16 registers
(108 gates became 1,226 copies, against 587 before), gives each macro a ``BUFx24`` beside its leaf, and clusters
gates twelve to a leaf within 40 um. The cloned gates load their enable nets: before any repair one merge-table enable
drove 60 copies and arrived 470 ps late, so the tree step now repairs design rules ahead of timing (commit 72b4f92).

Route ECO
---------

The ECO is split into sessions (commits 7bbc9f7 and 2fa0c44). Run on the sixth pass's routed database:

.. code-block:: text

   ECO before  slow  setup wns   -50.1 tns   -1890.0  hold wns     5.1 tns       0.0
   ECO skew    slow  setup wns   -31.3 tns    -496.2  hold wns   -30.7 tns     -60.6
   ECO setup   slow  setup wns    10.1 tns       0.0  hold wns   -30.7 tns     -61.6
   [INFO RSZ-0038] Inserted 87 buffers in 90 nets.                 (88 slew, 8 capacitance violations)
   ECO design  slow  setup wns   -15.8 tns     -15.8  hold wns   -30.7 tns     -61.6
   [INFO RSZ-0032] Inserted 156 hold buffers.
   ECO hold    fast  setup wns   137.4 tns       0.0  hold wns     5.0 tns       0.0
   ECO shift before  fast  hold wns   -19.9 tns    -601.1     (scan_en free)
   [INFO RSZ-0032] Inserted 71 hold buffers.                        (73 endpoints)
   ECO shift hold    fast  hold wns     5.0 tns       0.0

This run repaired slew after setup, and the slew buffers cost 26 ps of setup: the committed order repairs slew first.
The shift session first ran with ``scan_en`` held at 1, as the shift constraints give it, and found no hold miss at
all: OpenSTA passed no clock through the divider's gate, whose test enable was held, and left the register block
untimed, where sign-off had found -16.4 ps at FF. With ``scan_en`` free the session found 73 endpoints.

The route session reconnected the pins of 306 changed cells (900 nets) inside the incremental global route, which
gave them guides. Its detailed route was stopped in the first iteration, at 13.5 GB and rising, to keep memory for
the seventh pass beside it; pin access alone took 12 minutes 39 seconds at 6 threads. The route's time on a whole
pass is measured in the next routed pass.

Continuous integration
----------------------

CI now stops after global placement and runs the landing gate in both modes and the floorplan and scan check on a
legalised copy, beside ``signoff run --early`` on the global placement (commit 1410f5e). A clean clone with an empty
HOME passed ("4 passed, 0 failed") in 1,456 s, 24 minutes, on a machine loaded by other runs (load 11 to 29 on 15
cores), against 38 minutes before. The ORFS metrics reports, which nothing read, took 1.5 to 3.5 minutes a stage and
are skipped in every stage (commit 81f3ff5). With that, a clean clone of commit 5bf49d2 with an empty HOME passed in
1,060 s, 17 minutes 40 seconds::

   4 passed, 0 failed
   exit 0 wall 1060 s

Seventh pass, first attempt
---------------------------

The first attempt ran from synthesis at commit 81f3ff5, with the tree step of commit 72b4f92, at 12 threads.
Synthesis took 5 minutes 22 seconds, the floorplan 2 minutes 5 seconds and placement 15 minutes 43 seconds, against
about 5, 4 and 25 minutes in the sixth pass, the floorplan and placement faster mostly for the skipped metrics
reports. The floorplan reported ``A`` at 20,145 um2, 53.4% of the fixed core.

The clock tree step took 61 minutes, 55 of them in timing repair, and left setup at -56.3 ps (TNS -11,241 ps) at SS
and hold at -142.4 ps (TNS -11,109 ps) at FF, with only 63 hold buffers placed: the hold repair may not take setup
below its margin, and setup was short almost everywhere. A timing run on its database at TT, with the placement
estimate, showed why:

.. code-block:: text

   gated registers  arrival mean 385.1  p1 325.9  p99 450.4   clock-pin slew max 31.1  0 over 60 ps
   free registers   arrival mean 393.5  p1 349.3  p99 508.9   clock-pin slew max 31.4  0 over 60 ps
   divider gate moved ...: clk registers 480.9 ps, reg_clk registers 636.9 ps before, 586.5 ps after

Clock-pin slew was inside sign-off's limit everywhere, but register arrivals spread over 124 to 160 ps and
``reg_clk`` came 105 ps after ``clk``. The same timing run on the sixth pass's own tree gave the cause: with the
refit set-up's clock wire values that tree came 165 ps later at TT, and its arrivals spread over 112 to 123 ps,
against 50 ps with the old M5 values and 43 to 51 ps after extraction. The clock values had been fitted per um on the
median clock net, a short leaf whose resistance is mostly vias (57 ohm/um, three times M5's), and applied to every
clock wire, trunks included, so the tree builder and every repair after it worked on a tree much slower and more
skewed than the routed one. The attempt was stopped in global routing.

Clock wires now take the refit M5 values again (commit 1fd2416), and the stage margins were measured again with them
(commit 3d68e69): the clock-tree stage's 99th percentile shift is 47 ps (33 before), the others unchanged. The
divider's gate now tries the six nearest tree nets with the parasitics estimated again and keeps the one that brings
the two clocks' mean arrivals closest (commit 51a0339).

Seventh pass
------------

The seventh pass ran from synthesis to global route at commit 3d68e69, at 14 threads, in 65 minutes against 104 for
the same stages of the sixth pass:

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - sixth pass, 14 threads
     - seventh pass, 14 threads
   * - synthesis
     - 5 min
     - 4 min 7 s
   * - floorplan
     - 4 min
     - 1 min 29 s
   * - placement
     - 25 min
     - 12 min 1 s
   * - clock tree
     - 41 min
     - 20 min 27 s
   * - global route
     - 29 min
     - 27 min 20 s

Synthesis gave 68,528 cells, 380 more than the sixth pass with the store check's clear-walk copies. The floorplan
reported ``A`` at 20,145 um2, 53.4% of the fixed core. The divider's gate, tried on six nets, brought ``reg_clk`` to
22.4 ps after ``clk`` (105 ps in the first attempt). The tree step repaired setup to -25.5 ps at SS and hold to
-56.5 ps at FF with 1,715 hold buffers (1,947 in the sixth pass), leaving the scan path into
``u_regs/write_address[0]``, which crosses from ``clk`` to ``reg_clk``, short. Global routing had no overflow (30.65%
usage) and its repair left setup at -51.0 ps at SS (TNS -1,016 ps) and hold at -34.0 ps at FF (TNS -3,186 ps) in the
flow's two-corner session. The gate before detailed routing, one corner to a session, failed:

.. code-block:: text

   missed setup at SS -41.5 ps, at least the global-route margin 40 ps
   missed hold at slow -2.1 ps, at typical -18.6 ps, at fast -34.5 ps
   met    slew and capacitance violations at slow, typical and fast: 0
   missed port-register skew of clk at slow 62.2 ps, typical 55.2 ps, fast 49.9 ps over 3920 registers, at most 47 ps
          (u_classifier/header_waiting_valid)
   met    port-register skew of reg_clk 3.7 / 4.3 / 4.5 ps, at most 94 ps
   met    clock-pin slew at TT 36.5 ps, at most 60 ps (u_store_check/g_bank[0].merge_row[71])
   FAIL global-route: 7 missed

Clock-pin slew at TT came down from 174 ps to 36.5 ps and no pin is over the limit, and slew and load are clean at
every corner. Port-register skew barely moved, and every one of the worst setup endpoints is a clock gate's enable
(``u_addr_gen/_6811__copy10/ENA`` at -51 ps, then 24 copies of ``u_mem_issue/_6854_``). The worst path runs from a
register on the registers' tree, clocked at 417 ps at SS through eight buffers, to a gate on the gates' tree clocked at
230 ps through six: the tree builder balances the two trees only in their mean, and their branches differ by up to
190 ps. The split by span doubled the gate copies and with them the enable nets' load, which makes those paths the
first to show the difference.

Leaf balancing
--------------

Commit e9c0125 balances the leaves after the tree is built (Flow, Clock tree). The tree step and global route were run
again on the seventh pass's placement at 11 threads, in 30 and 28 minutes. The first round found the 319 leaf means
from 330.7 to 429.5 ps at SS and set the target at 393.8 ps, the 90th percentile. Two rounds added 271 ``BUFx12`` and
left the leaves between 378.8 and 429.5 ps. A scratch run of an earlier version, which took the 90th percentile again
in each round, added 487 buffers and moved its target up to 413.9 ps.

.. list-table:: Global route, one corner to a session (``make check-global-route``)
   :header-rows: 1

   * - figure
     - limit
     - no balancing
     - balancing, fixed target
     - balancing, rising target (scratch)
   * - setup at SS
     - 40 ps (margin)
     - -41.5 ps
     - -47.1 ps
     - -12.5 ps
   * - endpoints below 0 ps at SS, flow's session
     - 0
     - many (TNS -1,016 ps)
     - 21 (TNS -316 ps)
     - TNS -201 ps
   * - hold at SS / TT / FF
     - 0
     - -2.1 / -18.6 / -34.5 ps
     - -10.4 / -21.2 / -32.8 ps
     - -5.4 / -13.1 / -27.1 ps
   * - port-register skew of ``clk``, SS / TT / FF
     - 47 ps
     - 62.2 / 55.2 / 49.9 ps
     - 47.1 / 43.2 / 41.1 ps
     - 53.6 / 48.3 / 45.8 ps
   * - clock-pin slew at TT
     - 60 ps
     - 36.5 ps
     - 39.4 ps
     - 38.6 ps
   * - slew and capacitance
     - no violation
     - none
     - none
     - none
   * - hold buffers, tree step
     -
     - 1,715
     - 571
     - 1,726

With the fixed target, port-register skew fell to 47.1 ps at SS, 0.1 ps over sign-off's limit, and is met at TT and
FF, and the endpoints below zero fell from about a thousand to 21. Ten of those, down to -49.7 ps, are the enables of
copies of one gate in the memory issue unit, ``u_mem_issue/_6854_``, whose enable comes from the input port
``mem_req_ready[0]`` through a few gates with a budget of 470 ps outside the block. The copies far from the port, such
as ``_6854__copy1``, ``copy2``, ``copy20`` and ``copy21``, miss most: the split by span gave this gate about 40 copies
across the channels' registers. The rising target clocked the gates later still and gave those enables the time, at
the cost of port skew. The worst of these paths, on the balanced tree at global route:

.. code-block:: text

   470.0  862.0 v input external delay                (mem_req_ready[0])
    ...   1135.8 v load_slew23477/Y (BUFx16f)          6 loads, 34.6 fF
   66.7  1202.5 v u_mem_issue/_6854__copy20/ENA        slew 200.4 ps
  -67.5  1155.4   library setup time
         -47.1    slack (VIOLATED)

The enable reaches the far copies over a long last wire at 200 ps of slew, and the gate's setup time grows with that
slew to 67.5 ps. Both are inside the library's 320 ps limit, so no repair touches them: a tighter slew bound on enable
nets, or fewer copies for a gate whose enable comes from a port, is the next step. At global route 155 of the 1,201
gate enables are above 150 ps of slew at SS, and 20,090 input pins of the whole block, so a bound on the enables alone
costs little where one on every net would not. Hold at global route is still short at every corner. The gate before detailed routing stays
failed, and no detailed route was started in this session.

What failed or went unchecked
-----------------------------

- The seventh pass was not routed, extracted or signed off. RC correlation, stage margins, the ECO's route time and
  every sign-off figure of this record's changes wait for a routed pass.
- The route ECO's sessions ran on the sixth pass's database only up to the route, which was stopped for memory; the
  reordered functional session (slew ahead of setup) has not run.
- The setup margins of 116, 47 and 40 ps were measured on the sixth pass's database, before the changes of this record
  moved the tree; the global-route repair reached 40 ps on all but 913 endpoints.
- The block's share of the IR drop and the Liberty views' clock-to-output on the east edge were found and listed, not
  worked on.
- CI was timed once on the final code, with global-route checks of this record running beside it for its first
  minutes.
