Design review
=============

The plan was reviewed against the requirements alone, in three passes that had no part in writing it: ordinary
operation, limits with errors and mode changes, and the budgets. Each finding below was shown with a failing case.
The table gives the case, the fix now in the plan and where the fix is tested. Bench runs are named by their
``+test`` plusarg, and a case by the name that the run prints with ``CASE``. Protocol model faults are those of the
Protocol section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hinted one-element load at 0x1000 allocates a merge entry. A store to 0x1008 does not overlap it by bytes,
       runs, and is acknowledged before the load's read data returns. A load of 0x1008 then folds onto the old entry
       and returns the value from before the store.
     - serious
     - Ordering ranges are rounded out to whole 64-byte lines on both paths, so the store waits for the first load
       and no entry older than a completed store can take a fold.
     - bench run ``review_a``, case ``R1``, with the read answered after the write; run ``ordering``; message
       model fault 1
   * - R2
     - With the table full, lane 0 of a hinted unit-stride load issues untracked and lanes 1 to 3 fold onto it and
       are never answered. A fold that lands in the cycle its entry is freed is lost.
     - serious
     - A lane folds onto a lower lane only if that lane holds a tracked entry with room left, counting the folds of
       the cycle. An entry takes no fold from the cycle its response is registered, and its waiter list is read only
       after it is closed.
     - bench run ``review_a``, case ``R2`` (full table, full waiter lists, fold at free over every entry and
       lane); pipeline model faults 1, 2, 3 and 5
   * - R3
     - A hinted unit-stride store puts its four lanes in one line and one tag bank, and a stride that is a multiple
       of 256 bytes keeps ``addr[7:6]`` constant, so stores are checked one element a cycle.
     - serious
     - Lanes that address one row share one read. The tag bank is the XOR of the set index's bit pairs.
     - bench run ``review_b``, case ``R3``: figures ``store_rate_*`` at unit stride with the hint and at 128 B,
       256 B, 4 KB and 64 KB, each 400 (four elements a cycle)
   * - R4
     - The block accepts a fill of line L and the cache requests L. A store to L hits, its invalidate is accepted,
       and its write reaches memory after the cache's read, so the cache installs L valid with old data.
     - serious
     - An invalidate of a line whose fill is outstanding cancels the fill. This is a rule of the cache interface.
     - bench run ``review_b``, case ``R4``, with the cache's read answered first; run ``coherence``; message
       model faults 2 and 3
   * - R5
     - A stream of disjoint stores to one set keeps a write of that row unacknowledged at every moment, so
       ``vc_fill_ready`` stays low. A cache that takes no invalidate while a fill waits deadlocks with a store waiting
       for its invalidate.
     - serious
     - A store's write does not wait for its invalidate. A waiting fill waits only for writes handed over before it
       arrived, counted in two epochs, and every lookup of its set is held until it is accepted. The cache accepts
       invalidates while a fill waits.
     - bench run ``review_b``, case ``R5``, with the figure ``fill_wait_r5`` (34 cycles, bound 70); message
       model faults 4 to 8 and its deadlock check
   * - R6
     - ``vc_fill_ready`` was set the cycle before, and at one edge the fill and a store lookup of its row both
       happen. The forwarding covers only lookups between the fill's read and its write, so the store misses.
     - serious
     - At the edge at which a fill or evict to a bank is accepted no lookup of that bank reads. Those lookups replay
       behind the read-modify-write, with forwarding from the write-back register.
     - bench run ``review_b``, case ``R6`` (fill offsets from 3 cycles before to 14 after a lookup); pipeline
       model faults 6, 7 and 8
   * - R7
     - After ``rst_n`` alone, a request issued before the reset answers into a new load's slot and entry, or an old
       write acknowledgement completes a new store early.
     - serious
     - A two-bit reset generation in the request id steps at the end of each core reset and clears only at
       power-on (``por_n``). Responses of another generation are accepted and discarded. The interface states the
       reset spacing that the two bits cover.
     - bench run ``resets``, cases ``R7`` and ``R7_generations`` (stale responses after one and after three core
       resets)
   * - R8
     - A reorder column is 138.4 um tall with halos, leaving too little height for a tag row of 88 um, and with
       20 um edge strips only 14.4 um remain for pin channels and the store check.
     - serious
     - Edge strips are sized from their registers. The tag banks stand as two stacked mirrored pairs in the east
       centre and the reorder columns in the south-west.
     - the placement picture and the floorplan check (``make flow-check``), in the run records under runs/
   * - R9
     - All 1,064 tag-bank signals cross the east-most bank on M6, 94% of its free tracks.
     - serious
     - Each pair's compare and fill and evict merge sit in the pair's own pin channel, and the stacked pairs halve
       what crosses any bank.
     - the global-route congestion map of the tag-bank region (``make flow-congestion``), in run record
       ``05_clock_tree_global_route``: no overflow in the region or the block, and again on the sixth pass's global
       route (run record ``13_hold_delay_cells``)
   * - R10
     - In a hinted unit-stride load the last response of a row has three waiters. Writing them one a cycle gives
       9 cycles against 7.
     - serious
     - A response's element and all its waiters are written in the same cycle. Only writes that really conflict on
       a bank wait.
     - bench run ``review_a``, case ``R10``: figure ``return_latency_waiters`` 6
   * - R11
     - Every macro input needs about five hold buffers, and scan flops add more, so a merge depth of 16 lands near
       57,000 placed cells.
     - serious
     - The depth is set from the synthesised count plus the buffers of the first placement, and checked again after
       the first clock tree. ``wmask_in`` is tied in the wrapper and the macro clock pins hang on the register tree.
     - the cell counts in the run records under runs/, and the hold buffers' pins in ``09_scan_order_by_clock_net``
   * - R12
     - If the divider's gate is shut while ``rst_n`` is asserted, ``reg_clk`` stops, and a ``cfg_rst_n`` pulse
       inside a core reset, or the power-on reset, is never seen.
     - minor
     - The divider keeps dividing during a reset of either domain, alone or together. During the power-on reset
       (``por_n``) its gate is held open.
     - bench run ``resets``, case ``R12``; the four-state reset simulation (``make check-reset``)
   * - R13
     - A ready register cleared by the synchronised reset falls one edge after the domain samples reset, so a
       transfer can complete at the edge at which the logic is reset.
     - minor
     - Each ready output of the core domain is the AND of its register and the inverse of the synchronised reset.
       The AXI4-Lite readies take the core reset through a ``reg_clk`` register, because a ``clk`` edge between two
       ``reg_clk`` edges would leave them 94 ps against their 846 ps budget. They follow the register domain's
       reset directly.
     - bench run ``resets``, cases ``core_reset``, ``config_reset`` and ``R13``, each in mid-traffic with an access
       in the first cycle after the reset ends
   * - R14
     - (8,500 + 7,870) / (146 x 219) is 51.2%, not 53%.
     - minor
     - The core width is the square root of A / (0.53 x 1.5), with A the placed area of cells, taps and macros after
       the clock tree and hold repair, derived again at RTL freeze.
     - the utilisation figure of the floorplan check, and ``make check-clock-tree`` after the tree and hold repair:
       51.80% in the fourth pass (run record ``11_first_routed_pass``), outside its point, and 52.00% on the sixth
       pass's global-route database (run record ``13_hold_delay_cells``), within it

Second review
-------------

A second reading of the plan against the requirements gave the five cases below. Each was written as a bench case
before any change. S1, S4 and S5 failed on the design as it was and pass after their fix. S2 and S3 test rules of
the cache and passed on the design as it was. The cases are in bench run ``review_c``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A bypassed store's write to A waits in a slow memory channel when ``rst_n`` alone is pulsed. After the clear
       walk a new store writes A on another channel and completes, and the old write then lands last. A cached load
       of A after the reset has its fill accepted at once, and the cache reads the line before the old write lands.
     - serious
     - A count of writes in flight, kept across core resets and cleared only at power-on, holds
       ``lsu_req_ready`` and ``vc_fill_ready`` low after a core reset until every older write is acknowledged.
     - case ``reset_writes_in_flight``
   * - S2
     - A write-through cache reports ``vc_done`` for a cached store before its memory write lands, so a hinted load
       reads the old value and a hinted store can be overtaken by the late write-through.
     - serious
     - A cache rule: ``vc_done`` for a store is sent only after memory has acknowledged all its write-through
       data. The bench's cache delays its write-through and a checker flags a cache that breaks the rule.
     - case ``cache_store_done``; message model fault 12
   * - S3
     - The cache replaces A by B in one way and sends the evict and the fill on their own ports. If the fill is
       applied first, the evict then clears the way, B is missing from the shadow tags and a later store to B
       sends no invalidate.
     - serious
     - The plan's first cache rule already allowed a fill only into an empty way, one whose evict has been
       accepted. Once accepted, the evict's write reaches the row before the fill can read it, in every timing. The
       bench's cache now sends fills and evicts with random gaps within that rule, and a checker flags a cache that
       breaks it.
     - case ``fill_after_evict`` (fill 0 to 4 cycles after the evict, with and without lookups of the row); message
       model fault 9
   * - S4
     - Power-on was recognised as both resets asserted together. A ``cfg_rst_n`` pulse inside a core reset while
       memory still answers old loads cleared the generation, and an old response was written into a new load's
       slot.
     - serious
     - A power-on reset input ``por_n`` is the only reset that clears the generation and the count of writes in
       flight. Both domain resets together step the generation like a core reset alone.
     - case ``both_resets_stale_load`` (four rounds, so that the old generation takes every value)
   * - S5
     - A hinted store with stride 0 sends four writes to one address in one cycle on four channels, which memory
       may apply in any order.
     - minor
     - A bypassed store with stride 0 sends only its last element's write, so memory holds the last element.
     - case ``stride_zero_store`` (lengths 1, 4 and 256, channels answered in reverse order and with random delays)

Physical design findings
------------------------

The sixth pass (run records 13 and 15) was read against the requirements after it reached sign-off, stage by stage,
for the cause of each class of sign-off miss. Each finding gives the run that shows it closed or still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - id
     - finding
     - fix
     - covered by
   * - P1
     - Every estimate before extraction was optimistic. The per-layer table was 1% to 14% low in median capacitance,
       the global route missed up to 59% of the vias that carry a third of a net's resistance, and clock wires were
       taken as M5 while the tree ran mostly on M2 and M3. Setup lost 20 to 50 ps from global route to extraction
       against a margin of 15 ps.
     - The table is refit per layer on the sixth pass's extraction, in capacitance and resistance, and the clock
       values follow the layers the tree is routed on. Each stage's setup margin is the 99th percentile of the
       measured shift from that stage's estimate to extraction.
     - run record 16 (refit); run record 17: the eighth pass's shift from global route to extraction has a 99th
       percentile of 11.3 ps against 40.0, the margins are refit from it (placement 92, tree 21, global route 12 ps),
       and ``make check-stage-margins`` passes on its routed database; run record 23: timed on the detailed
       route's extraction before the route ECO, no endpoint of 27,890 that meets the global-route margin has negative
       slack on the twelfth pass (least 8.0 ps), while the figures of run records 19 and 20 (least 9.0 and 10.4 ps)
       were read after the ECO's repair and prove nothing of the margin; run record 20:
       ``make check-rc-correlation`` puts 25.4% (M2) to 60.6% (M5) of the nets within 12%; run record 21: the third attempt, double spacing on one long net in
       eight, overflowed the global route, so the target stays missed by three attempts in ``signoff/pending``
       (``rc_correlation``)
   * - P2
     - One driver for a block-wide data net: the worst setup paths and slews lay on high-fanout nets in the store
       check.
     - Data nets are bounded to 24 loads for every repair from the floorplan on, and the route ECO repairs slew and
       load with a 20% margin. The one register that fanned out to all four tag banks, the clear walk, has a copy for
       each bank in the RTL. The 68-load net of the worst path lies within one bank and is left to the bound.
     - run record 16; run record 19: sign-off of the tenth pass finds no slew, capacitance or fanout violation at
       any corner, and setup at SS is 9.0 ps
   * - P3
     - Clock gates drove their registers with no tree below them: copies of 16 registers spread over 60 um gave 174
       ps of clock-pin slew at TT, macro clock pins loaded leaf nets, and gates were clustered four to a leaf over
       up to 168 um. The tree builder balanced its branches coarsely.
     - Gate copies are bounded by the span of their registers as well as their count and sized for their load, each
       macro has a buffer of its own, gates are clustered twelve to a leaf within 40 um, and the leaves are balanced
       to one arrival after the tree is built. A gate before detailed routing judges clock-pin slew at TT and
       port-register skew with sign-off's limits.
     - run record 16: at global route, clock-pin slew at TT 39.4 ps (174 ps in the sixth pass) and port-register skew
       47.1 / 43.2 / 41.1 ps at SS / TT / FF (64.8 / 56.8 / 53.2); run record 17: with trunk split and enable trees,
       33.5 ps and 31.7 / 23.2 / 19.1 ps at the eighth pass's global route, and hold met at every corner there;
       run record 19: at the tenth pass's sign-off, clock-pin slew at TT 37.8 ps and port-register skew
       28.0 / 21.4 / 17.7 ps, and ``make check-clock-tree`` passes
   * - P4
     - The route ECO rerouted the whole block: 680 to 738 changed nets took the detailed router through every
       region again, for over an hour.
     - With the tree and margins of the eighth pass the ECO changes some 25 cells, not 700 nets. The route removes the
       wires of their nets, of nets on any pin whose net changed, and of nets with wires beside them, gives those
       nets guides in a plain global route, and takes the trunk rule off the nets that keep their wires for the
       route, since read back from the database the rule made some 700 violations far from any change that waited
       for the router's fourth iteration. A stop on DRT-1231 names its pin and is retried.
     - run records 17 and 19: the tenth pass's ECO route took 34 minutes and left two nets open after a pin swap;
       with commit 1776b2d, run again from that pass's detailed route, 14.8 minutes with setup 10.4 ps after it
       against 10.5 ps before; run record 20: in the eleventh pass, from an empty build folder, 15.8 minutes with
       setup 10.4 ps after it against 10.5 ps before, and sign-off passes
   * - P5
     - Hold in scan shift was repaired under the functional constraints only.
     - A second ECO session repairs hold under the shift constraints, with ``scan_en`` left free so that the clock
       passes the divider's gate in OpenSTA, and the route session reports functional timing after both repairs.
     - run record 16 (73 endpoints repaired on the sixth pass's database); run record 18: in the ninth pass the shift
       session found hold at FF at 3.0 ps and left 5.8 ps; run record 19: sign-off of the tenth pass has hold in the
       shift mode of 12.9 / 12.7 / 4.7 ps at SS / TT / FF
   * - P6
     - A full run did not fit a working session (about 7.5 hours from an empty build folder).
     - Stage times are recorded at a pinned thread count, the stock metrics reports are skipped, and the clock
       tree's repair shrinks with the skew: synthesis to global route took 65 minutes against 104.
     - run record 16 (stage times of the seventh pass); run record 18: the ninth pass, the first ``make signoff``
       from an empty build folder, took 2 hours 5 minutes to the end of detailed routing at 12 threads, with the
       refit margins cutting the global route's setup repair from 597 to 81 seconds, and was stopped in its route
       ECO; run record 19: the tenth pass, ``make signoff`` from an empty build folder at 12 threads, finished in
       3 hours 10 minutes; run record 20: the eleventh pass in 3 hours 5 minutes, with SIGNOFF PASS
   * - P7
     - The outline followed each netlist and missed the die-area goal by 247 um2.
     - The core is fixed at 158.598 by 237.870 um, the RTL-freeze figures, a die of 39,457 um2.
     - seventh pass floorplan (Specification, Floorplan); run record 19: sign-off's ``goals`` passes on the tenth
       pass's die of 39,457 um2
   * - P8
     - The placed count of about 87,000 instances was read as a miss of the planned cell count, and the locked
       ``cells`` ceiling as a restatement of it.
     - The Specification's cell budget states the measured count by unit. The locked ``cells`` figure is the planned
       size of 50,000, whose 1.5 times the sign-off's size check applies to the synthesised cells, and the two pending
       rows that misread it are removed.
     - Specification, Cell budget; README
