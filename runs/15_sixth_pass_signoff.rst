Sixth pass to sign-off: the first unbroken make signoff
======================================================

``make signoff NUM_CORES=14`` at commit 7eb8ef7 found every stage up to detailed routing current, since the sixth
pass (run record 13) had built them from the same stage inputs, and ran the route ECO, the final stage, the views,
the project's own checks and ``signoff run signoff/vbe.toml`` without a stop. This is the first pass with a GDS, a
complete sign-off report in both modes and every own check from one ``make signoff``. The verdict line is::

   SIGNOFF FAIL vbe (not signed off): 23 passed; failed: rtl, structure, clocks, record; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` and ``structure`` failed only because their pending rows had nothing left to cover: the RTL comparison and the
structure check pass on this netlist, so the synthesis change of run record 12 is confirmed at sign-off. ``record``
fails until ``runs/signoff.csv`` has a row, which waits for figures that have settled.

Route ECO
---------

The ECO started from the extracted detailed route. Sizing and pin swaps (163 cells resized, 53 swaps) took setup at SS
from -50.1 to +3.7 ps on those parasitics, and 22 hold buffers took hold at FF from -17.7 ps to +5.0 ps. Of the
block's nets, 680 lost their wires. The detailed router's first iteration went through the whole block again, but
converged this time:

.. code-block:: text

   ECO 155 cells added, 680 nets to reroute
   [INFO DRT-0199]   Number of violations = 3936.   (iterations 0 to 4: 3,936 / 689 / 605 / 5 / 0)
   [INFO DRT-0267] cpu time = 14:31:38, elapsed time = 01:14:24, memory = 31430.00 (MB), peak = 36351.27 (MB)
   ECO after   slow  setup wns   -53.9 tns    -886.4  hold wns    10.0 tns       0.0
   ECO after   fast  setup wns   136.8 tns       0.0  hold wns     3.3 tns       0.0

The wire length stayed at 882.2 mm and antenna checks found no violation. The final stage's report gave the same
figures as the ``ECO after`` lines, and sign-off's own setup figure at SS was the same, -53.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -53.9 ps, 64 of 25,830 endpoints, ``u_store_check/g_bank[1].compare_forward`` to
       ``u_store_check/buffer_count[1]``
   * - hold, func, SS / TT / FF
     - met
   * - hold, shift, SS / TT / FF
     - -13.6 / -13.5 / -16.4 ps, 24 / 59 / 63 endpoints, ``cfg_arvalid`` to ``u_regs/read_address_held``
   * - slew (electrical)
     - 6 pins over 320 ps at SS (``u_store_check/_19703_/C``, 333.7 ps), 5 at TT, 53 at FF (``u_rob/_09159_/A``,
       328.3 ps), in both modes
   * - clock-pin slew at TT (clocks)
     - 174.0 ps against 60 ps at ``u_mem_issue/g_channel[0].second[97]``, 193 of 12,034 pins over
   * - port-register clock skew (clocks)
     - 64.8 ps at SS against 47 ps (``u_mem_issue/g_channel[2].first[86]`` at 381.1 ps, mean 316.3 ps), 11 of 3,921
       registers over; 56.8 ps at TT and 53.2 ps at FF, 6 registers over
   * - lock, size, design, bench, placement, crossings, coverage, equiv, rtl, grid, gatesim, lvs, mutants, macros,
       parasitics, corners, power, drc, ir, routing, exceptions, constrained, sdc, goals
     - passed (the ``rtl`` and ``structure`` items themselves passed)
   * - own checks: reset simulation, Vt mix, clock tree, bad cases, scan shift
     - passed; SLVT 1.78% of 79,189 cells; 8 chains of 1,504 to 1,505 flops flushed and captured
   * - own checks: RC correlation
     - failed: M2 31.7% of 772 nets, M3 31.4% of 5,680, M4 33.7% of 1,539, M5 47.5% of 2,438, M6 40.5% of 1,943,
       M7 39.1% of 294, against 90%
   * - own checks: stage margins
     - failed: 39 of the 27,071 endpoints that meet the 15 ps global-route margin miss after extraction, worst
       ``u_store_check/beat_state[2][1]`` at -24.8 ps
   * - views
     - written: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes

The whole run took 90 minutes for the sign-off groups, most of it in the timing audits behind ``clocks``,
``constrained`` and ``sdc`` (5,430 s).

The scan shift check first failed on its own bad case, not on the design. ``scan_shift_inverted.tcl`` walked from
``scan_in[3]`` through buffers only, and the hold repair had put two ``HB4xp67`` cells there. The walk now follows
delay cells as well (commit 26a97c1), and the case fails as intended.

Cause of the setup misses
-------------------------

All 68 endpoints below zero after the ECO share one feature. Their capture register is clocked 54 to 93 ps before
the register that launches the path, as a scratch session on ``5_2_route.odb`` with ``5_2_route_eco.spef`` showed:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - launch clock (ps)
     - capture clock (ps)
   * - ``u_store_check/buffer_count[1]``
     - -53.9
     - 348.9
     - 287.6
   * - ``u_store_check/lookup_ready_register``
     - -42.7
     - 348.9
     - 271.3
   * - ``u_store_check/beat_state[2][1]``
     - -24.8
     - 348.9
     - 273.6
   * - ``u_merge_table/g_entry[4].sector[12]``
     - -22.1
     - 346.9
     - 287.4

The launches sit behind clock gates whose outputs are slow (``u_store_check/_31891_``, an ``ICGx3`` with 24 fF and a
110 ps output slew at SS), and the captures on ungated leaves or faster gates. Over the whole tree the gated and
ungated registers have nearly the same mean arrival: a scratch count over all 12,045 register clock pins, which read
the fast corner's arrivals, put them at 226.1 and 220.0 ps. The tree is not biased. The critical paths merely
run from its late end to its early end. The same paths had 53 to 56 ps of skew at global route and met by 16 to 19 ps
then.
Routing added the rest on the data side: the 68-load net of ``u_store_check/place15148`` (a ``BUFx24``) reached its far
sink in 54.7 ps with a 169 ps slew on global-route parasitics, and in 86.7 ps with 262 ps after extraction, while its
total capacitance barely changed (79.7 and 81.2 fF). The ECO's sizing had repaired these paths on the extracted
wires before its route, but the route moved them again, and sizing alone cannot help behind an ``AOI21x1``, the
largest of its kind.

Useful skew in the ECO
----------------------

``useful_skew.tcl`` (commit dcd785a) delays the clock of each failing capture with room on the paths it launches, by a
``BUFx4`` between the register and its leaf net, up to three rounds. Registers on a port path are left alone, since
their budgets count from the mean arrival and the port-skew check holds them within 47 ps of it. The port registers
are found by tracing the logic from each data input and back from each output (4,026 registers). Scratch sessions
on the same routed database, the first before the port-path rule, gave:

.. list-table::
   :header-rows: 1

   * - state
     - setup SS (ps)
     - setup TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - after the sixth pass's ECO
     - -53.9
     - -886.4
     - +10.0
     - +3.3
   * - with 37 buffers in four rounds, port registers included
     - -13.9
     - -39.0
     - -29.5
     - -26.4
   * - with 31 buffers in three rounds, port registers left alone
     - -13.9
     - -65.8
     - -29.5
     - -26.4

With the port-path rule every miss left is above -14 ps. Among them are two ``beat_state`` registers whose own paths
lack the room, three clock-gate enables and six ``u_mem_issue`` registers on port paths. The ECO's sizing works on
them next. The hold
that the buffers take is left to the ECO's hold repair. A second ECO with this step at commit dcd785a, before the port-path rule, ran with
``make final NUM_CORES=10`` in a separate build folder on the sixth pass's detailed route. Its sign-off run has not
been made:

.. code-block:: text

   ECO skew    slow  setup wns   -31.3 tns    -312.8  hold wns   -30.7 tns     -60.6
   ECO setup   slow  setup wns    10.1 tns       0.0  hold wns   -30.7 tns     -61.6
   [INFO RSZ-0032] Inserted 167 hold buffers.
   ECO 262 cells added, 738 nets to reroute
   [INFO DRT-0199]   Number of violations = 3304.   (iterations 0 to 3: 3,304 / 626 / 597 / 0, 1 h 23)
   ECO after   slow  setup wns   -16.4 tns     -54.8  hold wns     9.6 tns       0.0
   ECO after   fast  setup wns   141.8 tns       0.0  hold wns    -2.2 tns      -3.2

.. list-table::
   :header-rows: 1

   * - route ECO
     - skew buffers
     - setup SS after the route (ps)
     - setup TNS SS (ps)
     - hold FF after the route (ps)
   * - without useful skew (commit 7eb8ef7)
     - 0
     - -53.9
     - -886.4
     - +3.3
   * - with useful skew (commit dcd785a)
     - 95
     - -16.4
     - -54.8
     - -2.2

The reroute again cost about 26 ps against the sized figure, but from a point 40 ps better. Port registers were
still delayed in that run, so its port skew may be worse than the sixth pass's.

What failed or went unchecked
-----------------------------

Setup, shift-mode hold, slew, clock-pin slew and port-register skew remain open, with their rows in
``signoff/pending``. The shift-mode hold misses are input-port paths into the register block. In the shift mode
sign-off's worst path counts ``cfg_arvalid``'s budget from a ``clk`` register whose clock arrives at 193.1 ps at FF,
while the capturing register, behind the divider's gate, is clocked at 235.4 ps. In the functional mode the same
inputs count from a ``reg_clk`` register and meet hold. The flow repairs hold under the functional constraints only,
so it never sees this budget. The worst register of the clock-pin slew and that of the port skew each hang
directly on an ``ICGx5`` copy that drives 16 registers (``u_mem_issue/_6853__copy3`` and ``u_mem_issue/_6848_``).
The other registers over either limit have not been traced, and neither miss has been analysed further. ``runs/signoff.csv`` has no
row yet. The useful-skew step has been through one routed ECO, without the port-path rule, and not yet through sign-off.
