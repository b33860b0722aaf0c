RTL comparison: flops without reset that synthesis merged, tied or copied
=========================================================================

The ``rtl`` check of the fourth pass's sign-off run failed. It compares the final netlist with the RTL register by
register, starting both from matching states, so each register of the RTL needs a partner in the netlist that holds
the same value in every state. The failures all come from flops without reset whose power-up value Yosys's stock
``synth`` script treats as a don't-care. Synthesis now keeps that value (``-keepdc``) and moves no register into a
memory read port (``-nordff``), and the comparison of the new synthesis passes.

Cause
-----

The check's own lines on the fourth pass's netlist, repeated on its synthesis below:

.. code-block:: text

   fail outputs: 1 of 1499 outputs differ from the RTL: rf_wr_mask[0]
   fail registers: 945 of 11976 registers' next states differ from the RTL: u_addr_gen.instruction_stride[28], ...
   note: 83 registers of the RTL have no partner: request_element[27], request_element[25], ...
   note: 46 registers of the final netlist have no partner: u_rob.drain_row_select[0], ...

Three transformations in the ``synth`` steps account for 53 flops of the RTL. None of them moves a register across
logic, so ``[[retimed]]`` does not describe them.

.. list-table::
   :header-rows: 1

   * - registers of the RTL
     - what synthesis did
     - Yosys pass
   * - 22 of the 32 bits of ``request_element`` in the merge table, whose bits 2 to 7 are the same in every lane and
       whose bits 0 and 1 repeat in pairs of lanes
     - merged into the 10 that remain, since their inputs and enable are the same
     - ``opt_merge``
   * - ``class_offset_sum`` bits 39 to 45 and 47, ``class_offset_carry`` bits 40 to 45 and 47, which follow the sign
       of the stride, and ``class_stride[31]``
     - merged into bit 46 of each and into ``class_negative``
     - ``opt_merge``
   * - bit 0 of ``slot_last_mask`` for the four slots, always written 1, then ``read_mask[0]``, ``readout_mask[0]``
       and ``rf_wr_mask[0]``
     - replaced by a constant 1 (``Setting constant 1-bit at position 0 ... from module vbe_rob``)
     - ``opt_dff``
   * - ``compare_beat`` of the four tag banks, the address of the ``beat_tag`` read
     - moved into the read port (``merged address FF to cell``), and rebuilt by ``memory_map`` as eight unnamed
       flops ``_31799_`` to ``_31806_`` beside the named ones
     - ``memory_dff``

Every other difference lies behind these flops. The merged ``request_element`` bits feed exactly the unmatched bits of
``mem_req_id`` and the two skid entries of each channel. The offset bits feed the range that ``class_low_line``,
``class_high_line`` and the ingress entries take, and ``class_stride[31]`` feeds the header queue and
``instruction_stride[28]``. The constant mask bit feeds the drain decision of the reorder buffer, so
``drain_row_select``, ``drain_slot_select`` and ``drain_slot`` lose their partners too. The copied read address feeds
the lane hits and so ``beat_state`` and the lookup buffer's pointers.

Fix
---

``flow/scripts/synth.tcl`` writes out the coarse and fine steps of ``synth`` with ``-keepdc`` on every ``opt``,
``opt_expr`` and ``wreduce`` and ``-nordff`` on ``memory``, as the Synthesis section of the flow document describes.
``SYNTH_ARGS`` is no longer read and is removed. The written-out steps without the two options give the same 68,417
cells with the same names as the fourth pass's synthesis, so the options alone make the difference. Yosys took about
5 minutes on one core for each synthesis.

With the change, ``cfg_bresp[0]``, ``cfg_rresp[0]`` and ``rf_wr_mask[0]`` are driven by flops, so their
``[[allow]]`` entries as constant outputs are removed from the sign-off configuration.

Results
-------

Each comparison ran ``signoff run --only rtl -j 1`` on a database written by OpenROAD straight from the synthesised
netlist, since no flow stage could run.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``rtl``
     - points not proved
   * - fourth pass, final
     - failed
     - 945 registers and 1 output differ, 41 registers undecided, 83 registers of the RTL and 47 of the netlist
       without a partner
   * - stock ``synth`` steps, synthesised
     - failed, 360 s
     - the same 945 registers and output, 41 registers undecided, 83 and 46 without a partner (the lockup latch is
       added later)
   * - ``-keepdc`` and ``-nordff``, synthesised
     - passed, 133 s
     - none: 1,499 outputs, 12,033 registers with their clocks and resets and 1,724 macro inputs proved

.. list-table::
   :header-rows: 1

   * - synthesis
     - stock steps
     - ``-keepdc``, ``-nordff``
   * - cells
     - 68,417
     - 68,148
   * - flops
     - 12,062
     - 12,114
   * - area
     - 17,101.4 um2
     - 17,080.7 um2
   * - of which sequential
     - 3,517.3 um2
     - 3,532.4 um2

The change keeps 60 flops and drops the 8 copies. The merge table loses 501 cells and the ingress gains 127, because
the logic reaches ABC in a slightly different form.

Not run
-------

No pass has run with the new synthesis, so its scan swap, timing, routing and the final netlist's ``rtl`` and
``equiv`` checks have no result. The result carries over to the final netlist only as far as ``equiv`` passes
between the final and the synthesised netlists, as it did in the fourth pass. ``--only structure`` on the new
synthesis found no constant output besides the scan outputs and no unread input besides the scan inputs, which, like
the missing lockup latch, come from the absent scan chains.
