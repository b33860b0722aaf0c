RC correlation: the spread that a per-layer table cannot follow
===============================================================

The fourth pass's RC correlation (``make check-rc-correlation``, run record 11) put 30% to 48% of the routed nets
over 20 um within 12% of extraction in both capacitance and resistance, against 90% in each group by main layer.
Resistance is close on M5 to M7 and within about 10% in median below. Capacitance fails everywhere, with about half
the nets outside 12%. This record asks whether a better RC table could close it.

Method
------

The check also applies the RC table to each net's routed length on every layer, which removes the difference between
the global route and the detailed route. ``flow/check/rc_correlation.py`` now finds, for each group, the one
capacitance scale that puts the most of those nets within 12% of extraction, and prints that share. A refit table
can do no better than this on the same routing. The figures below are the script's on the fourth pass's files
(``5_global_route_slow.spef``, ``6_final.spef`` and the routed lengths of ``net_wires.tcl``).

Result
------

.. list-table::
   :header-rows: 1

   * - main layer
     - nets
     - within 12% in both, global-route estimate
     - median capacitance error of the table on the routed wires
     - best share within 12% in capacitance, one scale
     - that scale
   * - M2
     - 747
     - 30.1%
     - -1.0%
     - 57.8%
     - 1.08
   * - M3
     - 5,684
     - 29.9%
     - -9.0%
     - 79.7%
     - 1.08
   * - M4
     - 1,658
     - 36.6%
     - -5.9%
     - 67.1%
     - 1.06
   * - M5
     - 2,303
     - 47.9%
     - -7.3%
     - 62.5%
     - 1.11
   * - M6
     - 2,077
     - 43.7%
     - -4.8%
     - 51.9%
     - 1.04
   * - M7
     - 273
     - 38.8%
     - -13.7%
     - 58.6%
     - 1.14

Split by routed length (20 to 50, 50 to 100, 100 to 300 um) in a scratch analysis of the same rows, the table on the
routed wires stayed between 36% and 65% within 12% in capacitance in every group, so long nets are no better than
short ones. Coupling capacitances appear in both nets' sections of the SPEF and are summed into each, so the
spread is not a reading error.

Conclusion
----------

A per-layer table scaled to the extraction would lift capacitance to 52% to 80% within 12%, still below 90%. The
rest of the error is coupling, which depends on each net's neighbours and which ``estimate_parasitics`` cannot see.
The table's medians are 1% to 14% low in capacitance, so a refit of the table is still worth making for the medians
alone. It changes the technology set-up, which every stage reads, so it waits for a pass that starts from synthesis
anyway. The target stays open in ``signoff/pending``.

What was not checked
--------------------

The sixth pass's routing has not been judged, and no refit table has been run through the flow. Estimates other than
``estimate_parasitics`` were not tried.
