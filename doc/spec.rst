Specification
=============

The vector bypass engine (``vbe``) sits between the load/store unit (LSU) of one vector core and that core's memory
port. Each of the eight cores on the die has one. It takes vector memory instructions from the LSU, passes unit and
small strides to the core's 256 KB vector cache, and executes large-stride and non-allocating instructions itself as
8-byte requests on four memory channels. Load data returns in any order, waits in a reorder buffer and is written to
the vector register file eight elements a cycle, in element order. Every bypassed store is looked up in a copy of the
cache tags, and a hit invalidates the cached line. The block is one flat level in ASAP7 with 12 SRAM macros and about
50,000 placed cells, and its core clock is 940 ps at the slow corner (SS, 0.63 V, 100 C).

Everything seen at the ports and registers is specified in the Interface document and is not repeated here.

The instructions follow the vector load and store of Supercomputer HITAC S-810 Array Processor System (section 4.1,
vector instruction execution, and section 5.2, vector processing unit): a start address, an increment and an element
count of up to 256, the length of one vector register. The bypass path and the merging of requests to data already
being loaded follow the vector cache of Vector cache thesis, summary of contents (chapter 3, on-chip cache for vector
architectures). There, data of low locality bypasses the cache under software control, which the non-allocate hint
carries here. The stride threshold applies the same choice in hardware. With a stride above its default of 64 bytes,
every element lies in a line of its own, and caching it would fetch 64 bytes for every 8 used.

Units
-----

Each unit is one module. The cell figures are the first estimate from the architecture, counted as placed cells.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - region
     - cells
   * - ``vbe_ingress``
     - request and store-data skid buffers, eight tracking entries, ordering check
     - west strip (north half), north-west
     - 3,500
   * - ``vbe_classifier``
     - bypass decision, forwarding of cache-path headers and store data
     - north-west
     - 1,500
   * - ``vbe_addr_gen``
     - four element addresses a cycle, lane ``j`` taking elements ``4k+j``
     - centre, north
     - 3,000
   * - ``vbe_merge_table``
     - sector compare of four lanes against every entry and each other, fold or issue
     - centre
     - 12,500
   * - ``vbe_mem_issue``
     - four channel request registers and their skid queues
     - east strip
     - 2,500
   * - ``vbe_resp``
     - four response registers, waiter expansion, reorder-bank write scheduling
     - south-east
     - 6,500
   * - ``vbe_rob``
     - four slots of 256 elements, presence bits, in-order drain, 512-bit output register
     - reorder channel, centre south, west strip (south half)
     - 6,000
   * - ``vbe_store_check``
     - lookup buffer served per bank, tag compare, fill and evict read-modify-write, invalidate queue, clear walk
     - tag channel, centre east
     - 5,000
   * - ``vbe_regs``
     - AXI4-Lite slave, control fields in the register domain, counters in the core domain
     - north-west, under the ``cfg_*`` pins
     - 2,500
   * - ``vbe_write_drain``
     - count of bypassed store writes in flight across core resets, ``write_drain``
     - east strip
     - 250
   * - wrappers
     - ``vbe_clock_divider``, ``vbe_clock_gate``, ``vbe_reset_sync``, ``vbe_sram_1r1w_128x64``,
       ``vbe_sram_1rw_256x128``
     - north-west, beside the macros
     - 500
   * - buffers
     - hold buffers on macro inputs, clock-tree and repair buffers
     - everywhere
     - 6,500

In the RTL every SRAM, clock gate and synchroniser sits behind its wrapper, and synthesis inserts the other clock
gates on register enables. The reorder banks are ``fakeregfile_128x64`` (1R1W) and the shadow-tag banks
``fakeram_256x128`` (1RW). The merge table is the unit most sensitive to timing and area, and its depth
``MERGE_DEPTH`` is the sizing parameter of the block (see Sizes and margins).

Request and return paths
------------------------

Every functional port is registered at the edge of the block. Edges in the tables below are rising edges of ``clk``,
counted from the transfer that starts the path (edge 0), and each latency is the edge at which the receiver takes the
result. Both paths assume no contention, as the Interface section Latency and throughput defines.

.. list-table:: Request path, ``lsu_req`` in to ``mem_req`` out
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle before the edge
   * - 0
     - ingress register (west strip)
     - ``lsu_req`` transfer
   * - 1
     - classification register
     - bypass decision, ordering check against the eight tracking entries, tracking entry and reorder slot allocation
   * - 2
     - dispatch register
     - dispatch to the address generator
   * - 3
     - address register
     - first address of each lane
   * - 4
     - merge register
     - sector compare, fold or allocate
   * - 5
     - channel request register (east strip)
     - request id assembly, wire across the tag group
   * - 6
     - none
     - memory takes the request: 6 cycles against a limit of 7

.. list-table:: Return path, ``mem_rsp`` in to ``rf_wr`` out
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle before the edge
   * - 0
     - response register (east strip)
     - ``mem_rsp`` transfer of the last element of a row
   * - 1
     - expansion register (south-east)
     - generation check, waiter list of the closed entry, bank and row of each waiter, word select from the sector
   * - 2
     - reorder bank write, presence bits
     - 512-bit crossing to the reorder group, per-bank write select
   * - 3
     - drain select register
     - presence of the next row of the oldest slot, up to its length
   * - 4
     - reorder bank read
     - read address to the eight banks
   * - 5
     - ``rf_wr`` output register (west strip)
     - bank read data to the west strip
   * - 6
     - none
     - register file takes the row: 6 cycles against a limit of 7

The request path keeps one cycle in reserve. The dispatch register lies on the boundary between the ingress units and
the issue units, so that the address generator starts from a registered instruction. The return path keeps one cycle,
and that cycle is reserved for the 512-bit crossing. If the routed crossing does not fit in the bank-write stage, a
register is added halfway along it and the return path becomes exactly 7.

Stores have no latency target. A store beat is handed to the store check at the same edge at which its writes enter
the issue path, and its lookups then pass through the bank queue, the bank read, the compare in the tag channel and the
invalidate queue to the ``vc_inv`` register in the east strip.

Each stage has about 750 ps for logic and wire. That is the 940 ps period less 28 ps of setup uncertainty, about 60 ps
of scan-flop clock-to-output and setup, the 5% late derate, and a share kept for the stage margins. A stage that begins
at a macro output loses a further 218 ps of clock-to-output, 240 ps with the 10% derate that a typical-only model
carries. The macros' timing comes from typical-only models, so every slack on a macro path is an estimate.

Merge table
-----------

The merge table plays the part of the vector cache's miss status handling registers in Vector cache thesis, summary of
contents (chapter 3). It records loads in progress and stops duplicate memory requests, here for 32-byte sectors
outside the cache. Each of its ``MERGE_DEPTH`` entries holds a sector address (``addr[46:5]``, 42 bits), an open flag,
and a waiter list of up to four elements (the issuer and up to three folds), each named by reorder slot, element index
and word within the sector. The fold and allocation rules are those of the Interface section Merge table.

In every cycle each of the four lanes of a load beat compares its sector with every open entry and with the lower
lanes. At depth 16 that is 64 entry compares and 6 lane compares of 42 bits. The compares, the choice of an entry with
room (counting the other folds of the same cycle), the allocation of a free entry and the update of the waiter lists
form one single-cycle loop from the entry registers back to themselves. The loop must stay in one cycle so that
back-to-back duplicates fold. A beat must see the entry allocated by the beat before it, which is common (a unit-stride
load from a base that is not 32-byte aligned puts one sector in two beats). With the compare split over two cycles, the
second beat would have to be compared again against the allocations still in flight, which is the same compare, or its
duplicates would issue. The close of an entry from the return path enters the same loop. From the cycle after the
response is registered the entry takes no fold, so its waiter list is final when the return path reads it. The close
reaches the table late, behind the return path's generation compare, so it is applied to each lane after the lane's
entry hits are combined, which is exact because a lane hits at most one open entry.

Each lane's sector fans out to every entry's comparator and each entry's sector to all four lanes, which is the widest
fanout of the block. The table therefore sits in the centre, between the address generator to its north and the issue
registers in the east strip, so that both directions of its fanout stay short.

The table never limits throughput. An element that finds no entry with room issues by itself, and allocates an entry
if one is free or goes untracked otherwise, so the depth changes only the number of requests of streams that repeat
sectors. Bit ``MERGE_DISABLE`` of ``CONTROL`` stops all folds.

Reorder buffer
--------------

The reorder buffer holds four slots of 256 elements in eight ``fakeregfile_128x64`` banks, 1,024 elements in all.
Element ``e`` of slot ``s`` lives in bank ``e mod 8``, row ``s * 32 + e / 8``. A row index across the eight banks
therefore holds elements ``8r`` to ``8r+7`` of one slot, and one read of all eight banks at one row index gives a
complete ``rf_wr`` row with no multiplexer between banks, since bank ``k`` drives ``rf_wr_data[64k+63:64k]``. Slots are
allocated and drained in order 0, 1, 2, 3. One presence bit per element is set when the element is written and cleared
when its row drains.

A response writes its element and every waiter of its entry in the same cycle. Waiters of one sector from one
instruction are consecutive elements (a sector holds four words, and an instruction whose stride is 32 bytes or more
has at most one element in a sector), so they fall in different banks. Each bank takes one write a cycle, and only
writes that meet in one bank wait, in a small buffer of that bank. A full buffer drops ``mem_rsp_ready``. The reorder
banks' ``wmask_in`` is tied high in the wrapper, so every write is a whole element.

The return path crosses the block. Responses enter at the east edge and rows leave at the west edge, so the 512 bits
of bank write data travel from the expansion register in the south-east to the reorder channel in the south-west, up
to about 110 um, in one stage. They reach the channel over the east column on M6, since the macros block M1 to M4. The
512 bits of read data leave the channel over the west column on M6 to the output register in the west strip. Each
crossing takes between a quarter and a third of the 2,100 M6 tracks over the column it passes, before the power
straps, and the spare cycle of the return path is kept for the write crossing (see Request and return paths).

Store check
-----------

The store check keeps a copy of the cache's tags, 1024 sets of four ways of {valid, tag}, with the tag
``addr[46:16]`` (31 bits). One row of a ``fakeram_256x128`` bank holds the four ways of one set in exactly 128 bits.
The row is ``addr[15:8]``, and the bank is the XOR of the five bit pairs of the set index::

    bank = addr[7:6] ^ addr[9:8] ^ addr[11:10] ^ addr[13:12] ^ addr[15:14]

The banks stay set-interleaved, and bank and row together give the set, since ``addr[7:6]`` follows from the bank and
the row. The XOR spreads the power-of-two strides of 256 bytes and more, which leave ``addr[7:6]`` constant, over the
banks. A multiple of 64 KB keeps the whole set index, and its lanes share one read.

The lanes of each bypassed store beat enter one lookup buffer of four beats. Each bank serves the lanes of its sets from
that buffer, oldest beat first, and reads one row a cycle, so a beat whose four lanes fall in one bank enters at once.
Lanes of one beat that address the same row of the same bank share one read. One shared buffer costs far less than a
queue for each bank (the first version, with four queues of four lookups, came to 3,839 flops) and keeps the order that
the Protocol section requires within each bank. The four-way compare of each pair of banks sits in the pair's own pin
channel, so about 100 signals leave each bank instead of its 267 signal pins. A hit queues the line for ``vc_inv``, and
repeats of a line still waiting are sent once. A beat's writes do not wait for its own invalidates, but a beat whose
lookup hits stays in the lookup buffer until its invalidate is taken, so later beats and their writes wait while the
buffer is full.

.. list-table:: Tag reads of one beat, base 0
   :header-rows: 1

   * - stride
     - sets of lanes 0 to 3
     - banks
     - reads
   * - 8 B (unit stride with the hint)
     - 0, 0, 0, 0
     - 0
     - one, shared
   * - 128 B
     - 0, 2, 4, 6
     - 0, 2, 1, 3
     - four, in four banks
   * - 256 B
     - 0, 4, 8, 12
     - 0, 1, 2, 3
     - four, in four banks
   * - 4 KB
     - 0, 64, 128, 192
     - 0, 1, 2, 3
     - four, in four banks
   * - 64 KB
     - 0, 0, 0, 0 (four tags)
     - 0
     - one, shared
   * - 320 B
     - 0, 5, 10, 15
     - 0, 0, 0, 0
     - four, in one bank

The first five streams therefore sustain the store rate that the Interface section Store check requires. The next beat
of the 4 KB stream uses banks 1, 0, 3 and 2, and every beat of the unit-stride and 64 KB streams shares one read. No
stride falls below one element a cycle, since every bank reads one row a cycle. A stride whose steps cancel in the XOR,
such as 320 B (five lines), reaches that floor for some beats.

**Stores with stride 0.** All elements of such a store address one word, and writes on different channels are not
ordered, so the block sends only the write of the last element, which the Interface section Bypassed stores requires
memory to keep. The address generator gives a lane only to that element, in the last beat. The earlier beats still
take their data from ``lsu_wdata`` and pass through the merge and issue stages with no lane, so a beat's lookups and
writes stay one for one, as the epoch counters require, and the tracking entry waits for one acknowledgement.

**Fill and evict.** The cache sends a fill when it allocates a way and an evict when it drops one. Each rewrites one way
of one row. The row is read at the accepting edge, the merged row is registered at the next edge, and it is written
back at the edge after. A lookup of that row between the read and the write takes the merged row by forwarding. The
bank has one port, so at the edge at which a fill or evict to a bank is accepted no lookup of that bank reads, and
those lookups replay behind the read-modify-write. This read, merge and write is the tag-bank loop, one of the two
tightest paths of the block.

**Epochs.** A store write looked up before a fill arrived sent no invalidate for the fill's line, and it must reach
memory before the cache reads that line. Two write epochs, each with a counter of unacknowledged writes, track this.
Every store write carries the current epoch in bit 3 of its id's element field and is counted in that epoch from the
edge at which it is handed to the store check, before its lookup and before its write is issued, to its
acknowledgement. When a fill arrives the current epoch flips, so every write handed over before the fill is in the
other epoch, and ``vc_fill_ready`` rises when that epoch's counter reaches zero. That epoch takes no new
writes, so the wait is at most one memory round trip. While the fill waits, every lookup of its set is held, and they
replay after the fill is accepted so that they see the new tag. Only one fill waits at a time, so the epoch that a
later fill flips back to has already drained, and two epochs are enough. Evicts do not wait, since a tag that remains a
little longer only causes an extra invalidate.

**Clear walk.** After every core reset the store check writes all 256 rows of the four banks to zero in parallel, which
takes 256 cycles. ``lsu_req_ready``, ``vc_fill_ready`` and ``vc_evict_ready`` stay low until it is done.

The rules of the cache that this design relies on are listed in the Interface section Store check and stated in full,
with the models that fixed them, in the Protocol section.

Clocks
------

There are two clocks and no asynchronous crossing between them.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port, north edge
     - 940 ps in ``func``, 10 ns in ``shift``
     - both
   * - ``reg_clk``
     - ``vbe_clock_divider``, clock gate output
     - 1880 ps, high for 470 ps
     - ``func``

Both have 28 ps of setup uncertainty and 8 ps of hold uncertainty. ``reg_clk`` comes from an ICG cell behind
``vbe_clock_gate``. Its enable is a register that toggles every ``clk`` cycle, so the gate passes every second ``clk``
pulse and the rising edges of ``reg_clk`` coincide with every second rising edge of ``clk``. The constraints define it
as a generated clock on the gate's output with edges 1, 2 and 5 of ``clk``. ``cfg_phase`` is a ``clk`` register that is
high in the cycle before each rising edge of ``reg_clk``, the cycle in which the gate's enable is high.

The register domain holds the AXI4-Lite slave and the control fields. The event counters count in the core domain.
Every path between the two domains, in either direction, is timed as an ordinary single-cycle path of one ``clk``
period. The two clocks share their edges and come from one tree, so the timer knows the phase of every launch and
capture edge and no synchroniser is needed. The tree runs from the ``clk`` pin through the divider's gate, and the
registers of both domains are balanced as one tree. Hold at the shared edges is therefore met by the tree and by
ordinary hold repair.

Synthesis gives each shared register enable one clock gate. Before the tree is built, the flow splits every gate
except the divider's by location, so that no copy drives more than 16 registers, places each copy at the centre of its
registers and builds trees only on ``clk`` and ``reg_clk``. Each copy then drives its registers directly, and its clock
pin sees the clock one gate delay, about 40 ps, before them. With a tree below each gate the difference was 90 to 130
ps, and the enables lost it. The tree builder hangs the divider's gate on a leaf of the ``clk`` tree, which puts the
``reg_clk`` registers more than 100 ps after the ``clk`` registers. Once the tree is built, the flow moves the gate's
clock pin up to the ``clk`` tree net whose arrival, plus the delay below the gate, comes nearest the mean arrival of the
``clk`` registers.

The macros' clock pins hang on the register tree rather than on a tree of their own, so that their arrivals match the
registers around them and the hold buffers on their inputs stay few.

In ``shift`` the divider's gate has its test enable on ``scan_en``, so it passes every ``clk`` pulse and every register
shifts at 100 MHz. OpenSTA passes no rising edge through an ICG cell whose test enable is held at 1, so the flow leaves
the register domain untimed in ``shift``. Sign-off times it.

Resets
------

``rst_n`` resets the core domain, ``cfg_rst_n`` the register domain and ``por_n`` both. All three are active low and
asserted asynchronously outside. The core domain's synchroniser (``vbe_reset_sync``) takes ``rst_n`` and ``por_n``
ANDed, the register domain's takes ``cfg_rst_n`` and ``por_n`` ANDed, and a third synchroniser in the divider takes
``por_n`` alone on ``clk``, giving the power-on signal. No ASAP7 scan flop has an asynchronous reset, so the
synchronisers' flops have none either and the assertion is synchronised too. Each domain therefore needs its clock
running while its reset is asserted. Every other register has a synchronous active-high reset derived from its
domain's synchronised reset, or from the power-on signal for the few that must outlive a core reset, or none where
it only holds data whose valid bit is reset. The exact cycles at which a domain enters and leaves reset are in the
Interface section Resets.

No port accepts a transfer while the logic behind it is in reset. Each ready output is the AND of its register and
the inverse of the synchronised reset, so it falls in the very cycle in which the domain enters reset, and every valid
output is low from the next edge.

.. list-table::
   :header-rows: 1

   * - ports
     - logic behind them
     - ready low because of a reset while
   * - ``lsu_req_ready``, ``vc_fill_ready``
     - core domain
     - the core domain is in reset, until the clear walk ends, and while ``write_drain`` is high
   * - ``vc_evict_ready``
     - core domain
     - the core domain is in reset, and until the clear walk ends
   * - ``lsu_wdata_ready``, ``mem_rsp_ready``
     - core domain
     - the core domain is in reset
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``
     - register domain, and core-domain counters
     - either domain is in reset

``vc_done`` has no ready. The cache shares ``rst_n``, so it sends nothing while the core domain is in reset.

**Core reset.** Every instruction in flight is dropped without ``lsu_done``. The tracking entries, merge table,
reorder buffer, queues, counters and epoch counters are cleared, and the clear walk empties the shadow tags, since the
cache is reset by the same ``rst_n``. The registers keep their values and ``reg_clk`` keeps running.

**Register reset.** ``CONTROL`` and ``STRIDE_THRESHOLD`` return to their reset values and the AXI4-Lite slave
drops any access in progress. Traffic on every other port goes on, and instructions classified meanwhile see the
reset values. The divider keeps dividing.

**Both resets.** ``rst_n`` and ``cfg_rst_n`` asserted together are the two resets above and nothing more. The divider
keeps dividing during either or both, so a ``cfg_rst_n`` pulse inside a core reset reaches the register domain
(finding R12 of the design review), and the generation steps at the end of the core reset as after any other.

**Power-on.** ``por_n`` resets both domains. While its synchronised signal is asserted the divider's enable register
is held high, because it holds no known value at power-on, so the gate stays open and both domains see clock edges
while in reset. The power-on signal alone clears the reset generation and the count of writes in flight.

**Generation.** Memory responses to requests issued before a core reset can arrive after it. Every request id carries a
two-bit generation, which steps at the end of each core reset and is cleared only by ``por_n``, and a response of
another generation is accepted and discarded. A stale response is therefore taken for a new one only if four core
resets, or a multiple of four, end between its request and its response. With ``T`` the longest time the memory can
hold a request of this block, any four successive ends of core reset must span more than ``T``. Ends of core reset
spaced more than ``T / 3`` apart meet this, and that is the minimum spacing of core resets.

**Write drain.** The generation discards a late acknowledgement, but not the write's effect in memory. A write sent
before a core reset could otherwise land after a newer store to its word, or after the cache has read a line that it
fills after the reset. ``vbe_write_drain`` counts the writes in flight between the memory ports. The count rises by one
for each ``mem_req`` transfer with ``mem_req_write`` high and falls by one for each ``mem_rsp`` transfer with
``mem_rsp_write`` high, of any generation, on every channel. The transfers are registered at the port and added one
cycle later. The count is cleared only by the power-on signal. Writes of one generation never exceed eight stores of 256
elements, 2,048, and no instruction is accepted while older writes drain, so the 12-bit count never fills. It also stops
at 0 and at 4,095, so that an acknowledgement without a request cannot wrap it.

Let edge ``E`` be the edge at which the core domain leaves reset. A write can be transferred at the first edge after
the domain enters reset at the latest, which is ``E`` or earlier, so at edge ``E + 1`` the count and the registered
transfers hold every write sent before the reset. At that edge, the one at which the generation steps,
``write_drain`` is set if they are not zero. It is cleared at the end of the first cycle in which the count, with that
cycle's registered transfers, is zero, which is the edge after the last acknowledgement's transfer. While it is
high, the ingress holds ``lsu_req_ready`` low and the store check holds ``vc_fill_ready`` low, in the same way as
during the clear walk. ``write_drain`` is low while the core domain is in reset, and a new core reset during a drain
sets it again at its end. The reorder banks' write buffers are empty after a reset, so ``mem_rsp_ready`` is high when
the domain leaves reset and old acknowledgements are taken from edge ``E + 1`` on.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``reg_clk``
   * - ``func``
     - 0
     - 940 ps
     - ``clk`` divided by two
   * - ``shift``
     - 1
     - 10 ns
     - ``clk``, through the open gate

Every register is a scan flop (``SDFH*``). Synthesis maps flops to plain cells whose scan twins the technology set-up
lists, and the flow swaps each flop for its twin in the database before the floorplan, so that sizing and timing
include the scan flops. The flow's own ``scan_replace`` fails on this kit. ``SDFHx1`` has only an inverted output, so
the chains invert at every flop. Every clock gate is an ``ICGx*`` cell with its test enable on ``scan_en``.

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. The project's own script stitches them by location
after global placement. It splits the flops into eight bands of equal count from west to east, orders each band
by location so that both ends of its chain lie on the north edge by the scan pins, and makes chain lengths differ by
at most one flop. The 140 ``reg_clk`` flops form the head of chain 0. In ``shift`` both domains run on ``clk``, but
the ``reg_clk`` flops sit behind the divider's gate and are clocked later, so one lockup latch (``DLLx1`` on
``reg_clk``) joins them to the ``clk`` flops that follow. No chain ends on the first stage of a synchroniser. The flow
times with ``scan_en`` left free, so the shift paths get hold repair together with the functional ones. The chain
figures and checks are in the Scan document.

Floorplan
---------

The outline is a rectangle whose height (north to south) is 1.5 times its width, sized for 53% utilization of cells,
taps and macros over the core. With ``A`` the placed area of cells, taps and macros after the clock tree and hold
repair, the core's width ``W`` and height ``H`` are::

    W = sqrt(A / (0.53 x 1.5))
    H = 1.5 x W

since 53% of ``W`` times ``1.5 W`` must equal ``A``. The width is rounded to the site (0.054 um) and the height to
whole rows (0.27 um). The die adds a margin of 2.16 um on every side.

The outline is fixed at the figures measured at RTL freeze (commit 89f69d9), after the clock tree and hold repair of
that pass. Cells and taps took 12,132 um2 and the twelve macros the 7,865 um2 of the table below, so ``A`` is
19,997 um2.

.. list-table::
   :header-rows: 1

   * - macro
     - size
     - count
     - area
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 8
     - 2,247 um2
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 4
     - 5,618 um2

At 53% this gives a core 158.598 um wide (2,937 sites) and 237.870 um tall (881 rows), 37,726 um2. With 2.16 um from
core to die on each side, the die is 162.918 x 242.190 um, 39,457 um2, against the goal of at most 39,460 um2
(``die_area_um2`` in the locked limits). The flow's floorplan step must place exactly this core. In the sixth pass
(``make signoff`` at commit 7eb8ef7) it sized the core from its own estimate of ``A`` (20,119 um2) to 159.084 x
238.680 um, which gives a die of 163.404 x 243.000 um, 39,707 um2, above the goal.

**Regions.** Positions are measured from the core's south-west corner, with the first estimate's outline (a core
143.5 um wide and 215.2 um tall), and the macro groups include their halos. The reorder group is anchored at the west
strip and the south edge, and the tag group at the east strip and the north edge, so a new outline moves only the
centre's width and the heights of the north-west and south-east.

.. list-table::
   :header-rows: 1

   * - region
     - position and size
     - contents
   * - west strip
     - x 0 to 8 um, full height
     - edge registers of ``lsu_*`` (north half), ``rf_wr`` output register (south half)
   * - reorder group
     - x 8 to 38.7 um, y 0 to 138.4 um
     - eight reorder banks in two columns of four, the west column mirrored so that both face a 10 um pin channel
       holding the write selects, read address logic and hold buffers
   * - north-west
     - above the reorder group, x 8 to 38.7 um, y 138.4 um to the top
     - ingress, classifier, registers, clock divider and reset synchronisers, under the ``cfg_*`` pins
   * - centre
     - x 38.7 to 86.1 um, full height
     - address generator (north), merge table, presence bits and drain logic (south)
   * - tag group
     - x 86.1 to 135.5 um, y 43.2 um to the top
     - four tag banks as two stacked pairs, the west bank of each pair mirrored, facing a 12 um pin channel that
       holds each pair's compare, fill and evict merge and hold buffers
   * - south-east
     - x 86.1 to 135.5 um, y 0 to 43.2 um
     - response logic and waiter expansion, next to the ``mem_rsp_*`` pins
   * - east strip
     - x 135.5 to 143.5 um, full height
     - edge registers of ``mem_*`` and ``vc_*``, channel request registers

The edge strips are sized from their registers. The east edge has about 2,100 port registers of 0.36 um2
(``SDFHx1``), 765 um2, which at 53% need a strip 6.7 um wide along the whole edge. The west edge has 895, which need
about 3 um. Wider strips would take the width that the tag group, its channel and the centre need (finding R8 of the
design review). The pin channels are sized from the hold buffers that sit at the macro pins, about five on each input
(see Sizes and margins). The 3,200 buffers (``BUFx2``) of the reorder inputs need about 440 um2 at 53%, of the 806 um2
that the reorder channel leaves for placement, and the 2,760 of the tag inputs about 380 um2 of the tag channel's
1,344 um2. The rest of each channel holds the write selects or the compares. The channel widths are measured between
macro edges and include the two 2 um halos.

The regions are not fenced. Macros, halos, pins and blockages are fixed by script, and the units settle into their
regions through their connections. The first placement run and its picture check them, together with the floorplan
check in CI.

**Macros.** Every macro has a 2 um halo, lies on the placement grid and is fixed before placement. The banks of a
column are stacked at the smallest pitch that keeps each on the grid, so a column of four reorder banks is about
138.4 um tall with its halos and a stack of two tag banks about 172 um. Both kinds have all their signal pins on their
west edge on M4, which the mirrored banks turn to face east. No row next to a macro or in a channel is left too short
for a tap cell. Soft blockages keep logic out of the channels' mouths, where the routes enter.

**Pins.** Pins are placed by script from the port groups, in the order of the data flow. No pin is on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - groups in order
     - pins
   * - west
     - M4, M6
     - from the north: ``lsu_req``, ``lsu_wdata``, ``lsu_done``, then ``rf_wr`` along the reorder group
     - 895
   * - east
     - M4, M6
     - from the north: ``vc_req``, ``vc_wdata``, ``vc_done``, ``mem_req``, ``vc_fill``, ``vc_evict``, ``vc_inv``
       beside the tag group, then ``mem_rsp`` below it
     - 2,119
   * - north
     - M5, M7
     - from the west, over the north-west: ``cfg_*``, ``cfg_phase``, ``cfg_rst_n``, ``clk``, ``rst_n``, ``por_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 134

The packed memory ports are ordered by channel, so that each channel's request or response bits sit together. On the
west and north edges, and beside the tag group, pins use at most one track in two. The ``mem_rsp`` group (1,108 pins) is
the densest point of the block. It fits in the 43 um of east edge below the tag group only at about 70% of the M4 and M6
tracks. It is packed there so that no response wire has to run along the narrow east strip beside the tags, and the
first global route's congestion map around the south-east corner checks it.

**Signal routing.** Signals route on M2 to M7, and M8 and M9 carry power only. Over the macros M5 and M7 run north to
south and M6 east to west. About 1,000 signals cross the tag group from the centre to the east strip
(``mem_req``, the cache path's headers and data, and the cache messages), against about 2,700 M6 tracks over the
group's height before the power straps.

Power
-----

The grid has follow-pin rails on M1 and M2, straps on M5 and M6, sparse straps on M7, and wide straps on M8 and M9.
The block's ``VDD`` and ``VSS`` pins are its M9 straps. The macros' supply pins (M4) are strapped by the core grid's
M5. Each reorder bank is taken as 2 mW and each tag bank as 4 mW, 32 mW for the twelve macros. The power of the cells
comes from the testbench's workload run on the final netlist.

The static IR drop limit is 3% of the supply on each rail, from the chip's bumps to every cell. The drops of the levels
of a hierarchy add, so the limit is shared out between them. The block's own share is 1%, measured by sign-off with
the block fed at its M9 pins, and the chip level's share is 2%, from the bumps to the block's M9 pins. At the typical
corner's 0.70 V these are 7 mV and 14 mV of the 21 mV. Sign-off holds the block to the specification's limit of 3%
alone, so the block's 1% share is compared with sign-off's figure by a check of the project's own.

Port budgets
------------

Every port is driven by ``BUFx4_ASAP7_75t_L``. The budgets are the share of the period used outside the block, as
input and output delays. Their minimum is 0, so every port register meets hold with no help from its neighbour.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget outside (``func``)
     - load
   * - west, abutting the LSU
     - ``lsu_*``, ``rf_*``
     - 375 ps of ``clk``
     - 2 fF
   * - east, across the mesh stop
     - ``mem_*``, ``vc_*``
     - 470 ps of ``clk``
     - 6 fF
   * - north, AXI4-Lite
     - ``cfg_*`` on ``reg_clk``, including ``cfg_rst_n``
     - 45% of ``reg_clk``, 846 ps
     - 3 fF
   * - north, AXI4-Lite phase
     - ``cfg_phase`` on ``clk``
     - 45% of ``clk``, 423 ps
     - 3 fF
   * - north, others
     - ``rst_n``, ``por_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of ``clk``, 376 ps
     - 3 fF
   * - every port in ``shift``
     - all
     - 40% of 10 ns, 4 ns
     - as above

The block keeps the rest of each period, 565 ps on the west edge and 470 ps on the east edge, less uncertainty. All of
it is spent on the wire between a pin and its edge register. Since their assertion is asynchronous, the three resets
also have a bound of one period of their synchroniser's clock from the pin, and no hold check. ``por_n`` reaches
synchronisers on both clocks and takes the ``clk`` bound.

Budgets count from the mean clock arrival at the block's registers, not from the clock pin. The constraints set every
port delay against that mean, so the insertion delay of the block's tree is not charged to the neighbour, and a
neighbour whose registers see the same mean arrival can use its share in full. Sign-off holds the clock arrival at
every port register close to that mean, so the edge registers stay on a balanced part of the tree.

Sizes and margins
-----------------

**Cell budget.** The architecture's estimate was about 43,500 logic cells and 6,500 buffers, 50,000 placed cells, the
size that the requirement gives. The measured count is well above it. The table gives the synthesised cells of each
unit at the first synthesis at depth 8 (run record 01) and in the tenth pass (``make signoff`` from an empty build
folder at commit d392a17, its synthesis report ``synth_stat.txt``, run record 19). The counts of the reorder buffer
and the store check include their 8 and 4 macros and the wrappers' tie cells.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - estimate
     - first synthesis, depth 8
     - tenth pass
   * - ``vbe_store_check``
     - 5,000
     - 15,894
     - 17,336
   * - ``vbe_resp``
     - 6,500
     - 14,436
     - 14,391
   * - ``vbe_merge_table``
     - 12,500 (depth 16)
     - 7,625
     - 7,388
   * - ``vbe_ingress``
     - 3,500
     - 6,968
     - 6,990
   * - ``vbe_rob``
     - 6,000
     - 6,520
     - 6,575
   * - ``vbe_classifier``
     - 1,500
     - 4,988
     - 5,045
   * - ``vbe_mem_issue``
     - 2,500
     - 4,470
     - 4,462
   * - ``vbe_addr_gen``
     - 3,000
     - 4,304
     - 4,187
   * - ``vbe_regs``
     - 2,500
     - 1,657
     - 1,903
   * - wrappers, synchronisers, write drain and top level
     - 500
     - 26
     - 251
   * - synthesised, macros included
     - 43,500
     - 66,888
     - 68,528
   * - buffers, hold cells and repair added by the flow
     - 6,500
     -
     - 12,308
   * - placed standard cells
     - 50,000
     -
     - 80,824

The placed count of the tenth pass is that of its final database, which also holds the tap cells and the 12 macros.
It is 62% above the requirement's estimate of about 50,000 placed cells. Every unit but the register block and
the merge table is above its estimate, for these reasons:

* The response unit writes up to sixteen elements a cycle into eight banks through a 16-source multiplexer in front
  of each bank, and holds two 1,024-bit sector registers.
* The store check compares four lanes against the four ways of each of four banks, 64 comparators of 31 bits, so that
  stores keep four elements a cycle at a 64 KB stride.
* The ingress holds a skid buffer for the 98-bit request and one for the 256-bit store beat, and compares each new
  instruction's line range with the eight tracker entries.
* The classifier holds a two-entry queue of 256-bit store beats for the cache path, and the issue unit a two-entry
  queue of 127-bit requests on each channel.
* The address generator keeps four 47-bit element addresses and their steps, behind an 88-flop instruction register.
* The flow adds 12,308 cells against the 6,500 buffers of the estimate.

The merge table is at the bottom of its range (``MERGE_DEPTH`` 8) and is the only unit whose size the depth sets, so
no allowed depth brings the block near 50,000. The ``cells`` figure of the locked limits is that planned size,
50,000, and the sign-off's size check holds the synthesised cells to 1.5 times it, 75,000. The synthesised count meets
that bar, and the placed count stays above the estimate for the reasons above.

The estimate's 6,500 buffers came from the macro pins, which need about 50 ps of hold at every corner, or about five
buffers on each driven input. The 640 reorder-bank inputs (``raddr_in``, ``ren_in``, ``waddr_in``, ``wen_in``,
``wdata_in``, with ``wmask_in`` tied) and the 552 tag-bank inputs (``addr_in``, ``ce_in``, ``we_in``, ``wd_in``) took
5,960 buffers, and about 540 more were allowed for the clock tree and repair. The hold cells of the scan paths were not
in the estimate.

**Merge depth.** ``MERGE_DEPTH`` is planned at 16 and may be set from 8 to 24. Each entry is worth about 780 cells,
and the table at depth 16 about 12,500. The block is sized by its placed cell count after the clock tree and hold
repair, which should come nearest 50,000. At the first synthesis that count is predicted as the synthesised cells, plus
the buffers of the first placement, plus the hold and clock-tree buffers that appear only after the tree (about 6,000
and a few hundred). With ``N16`` the predicted count at depth 16, the depth is::

    MERGE_DEPTH = 16 + round((50,000 - N16) / 780), limited to 8 to 24

The count is measured again after the first clock tree, and the depth is set again if it misses 50,000 by more than one
entry. A count at depth 16 outside 43,760 to 56,240 cannot be brought to 50,000 within the allowed range, and the
remaining difference is recorded with the runs.

**Stage margins.** Every flow stage before extraction estimates wires, and the estimate differs from the extracted
result. The setup margin of a stage is the slack beyond zero that the flow's repair keeps at that stage (placement,
clock tree, global route), so that an endpoint that meets it still has non-negative slack after extraction. The
requirement is stated for the last of them. Every endpoint that meets its global-route margin must keep non-negative
setup slack after extraction. The values are generated by the technology set-up and are not restated here. The project's
own check compares each endpoint's global-route slack with its slack on the detailed route's extraction, before the
route ECO repairs anything, on every full run.

**Vt mix.** LVT is the main flavour. SLVT is allowed for at most 32% of cells. Flops, latches, clock gates and tie
cells stay LVT, so that the clock tree and hold behave alike at every corner.

**One level.** The block is hardened as one flat level. With 80,824 placed cells a flat run from an empty build folder
reaches its sign-off verdict in about 3 hours at 12 threads (run records 19 and 20), and the two paths with least slack,
the 512-bit return crossing and the tag-bank loop, would each cross a partition edge with a budget of its own. Flat
timing is therefore the sign-off timing, and there are no partition budgets.

Technology set-up
-----------------

The technology set-up is generated at build time from the installed kit by ``flow/tech/generate.tcl`` into
``build/tech``, and handed over with the block. It holds:

.. list-table::
   :header-rows: 1

   * - part
     - content
   * - don't-use list
     - the platform's own list, flops without a scan twin, cells with an asynchronous set or clear, and the SLVT flops,
       latches, clock gates and tie cells
   * - scan map
     - each plain flop and its scan twin
   * - clock-cell list
     - the LVT buffers (drive 4 to 24), inverters and clock gates that the clock tree may use
   * - per-layer RC table
     - resistance and capacitance of M1 to M9 from the kit's extraction rules, and the platform's via resistances, for
       placement and global-route estimates
   * - stage margins
     - the setup margin of each stage, in ps

The set-up only removes cells or tightens values. It never frees a cell that the platform bars, and no margin is
negative. Scan insertion and clock gating instantiate the scan twins of the scan map and the gates of the clock-cell
list by name, although the platform's ``SDF*`` and ``ICG*`` patterns bar them from synthesis and repair. The flow
frees one group of barred cells. Both hold repairs before routing, in the clock-tree step and ahead of the global
router, and the hold repair at global route free the LVT delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform's ``*xp*`` pattern bars, for that repair alone. The route ECO frees none, but its sizing moves a few of
them to other barred sizes of the same family. With buffers alone, the hold buffers of those repairs leave
the global route with an overflow that it does not remove. This is a miss of the rule that the flow builds the block
with the handed-over set-up alone, and the project's cell-set check fails on it. The per-layer RC table is held to its target on every full run. For routed nets over 20 um, the estimated
capacitance and resistance are within 12% of extraction for 90% of the nets in each group of nets by main layer. Later
blocks take the set-up unchanged.

Measured figures
----------------

No figure measured from the layout is given in this document. The cell count, placed area, utilization, worst negative
slack and the other results of each run are recorded in the run table and the run records under ``runs/``, and the
README gives the latest against the targets.
