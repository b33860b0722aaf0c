Interface
=========

The vector bypass engine (``vbe``) sits between the load/store unit (LSU) and the memory port of one vector core.
It takes vector memory instructions from the LSU on the west edge, forwards unit and small strides to the vector
cache and executes large-stride and non-allocating ones itself on four memory channels on the east edge.

Conventions
-----------

Every functional port is synchronous to ``clk``, except the AXI4-Lite port ``cfg_*``, which is synchronous to the
divided register clock. A transfer on a valid/ready link happens at a rising edge of its clock at which both are
high. A valid output, once high, stays high with its payload unchanged until the transfer. Ports without a ready
signal transfer whenever valid is high. Multi-channel memory ports are packed vectors, channel ``j`` in bits
``[W*j+W-1 : W*j]`` of a field of width ``W``.

Addresses are 47-bit physical byte addresses. An element is an aligned 64-bit word. A sector is 32 bytes
(``addr[46:5]``) and a line is 64 bytes (``addr[46:6]``). The vector cache is 256 KB, four ways of 1024 sets, with
set index ``addr[15:6]`` and tag ``addr[46:16]``.

Instructions
------------

An instruction has an opcode (load or store), a base address, a signed byte stride, a length of 1 to 256 elements,
a non-allocate hint and a 6-bit LSU tag. Element ``i`` has the address ``base + i * stride`` modulo 2\ :sup:`47`.
The base must be a multiple of 8 and the stride a multiple of 8 (zero allowed). A length of 0 or above 256 is
illegal and its outcome undefined. The LSU keeps the tags of instructions in flight distinct.

An instruction is *bypassed* when its hint is set, when ``CONTROL.FORCE_BYPASS`` is set, or when the magnitude of
its stride is greater than ``STRIDE_THRESHOLD``. Every other instruction takes the *cache path*. Both register
fields are sampled once per instruction, at its ``lsu_req`` transfer, so a register write never changes the path of
an instruction already taken from the LSU.

Store data arrives on ``lsu_wdata`` as ``ceil(length / 4)`` beats for each store, in the order of the stores on
``lsu_req``. Beat ``k`` holds element ``4k+j`` in bits ``[64j+63:64j]``, and lanes past the length are ignored. Beats
may arrive before, with or after their instruction's request. The block takes at most two beats ahead of their store's
request, so the LSU must present each request without waiting for earlier data beats to be taken.

An instruction taken on ``lsu_req`` waits inside the block until it is accepted. Instructions are accepted in the
order taken. An instruction waits, and holds every later one, while any of these is true:

* its line range overlaps the line range of an instruction in flight and either of the two is a store
  (the line range runs from the line of the lowest element address to the line of the highest, in whole 64-byte
  lines, for both paths, so two accesses to different bytes of one line are ordered)
* eight instructions are in flight
* it is a bypassed load and all four reorder slots are in use

Loads never wait for loads. An instruction is in flight from its acceptance until its completion is reported on
``lsu_done``. Acceptance itself is not visible at the ports, but no memory request, cache forwarding or lookup of an
instruction happens before the completion of every older instruction that it must wait for has been reported. A bypassed
load therefore returns the data that memory holds after every older overlapping store, on either path, has completed,
and before any younger overlapping store starts.

Normal operation
----------------

**Cache path.** The header goes out on ``vc_req`` with ``vc_req_id``, the number of the tracking entry that the
instruction holds (0 to 7). A cache-path store's data beats follow on ``vc_wdata`` in the LSU's beat format, never
before the store's ``vc_req`` transfer. The cache answers each ``vc_req`` with exactly one ``vc_done`` carrying the
same id, after which the instruction completes. The block writes nothing to the register file for cache-path loads.

**Bypassed loads.** Element ``i`` is read on memory channel ``i mod 4`` as an 8-byte request (``mem_req_addr`` is
``addr[46:3]``, ``mem_req_write`` low). The block issues four elements a cycle, so a 256-element load issues in 64
cycles whenever the channels are ready. An element whose sector is already requested and not yet answered may be folded
onto that request and sends nothing (see Merge table below), so a stream that repeats sectors sends fewer requests than
it has elements, but every element is still delivered. The memory answers each read on the channel it came from, with
``mem_rsp_write`` low, the request's id, and the whole 32-byte sector in ``mem_rsp_data`` (word ``w``,
``addr[4:3] = w``, in bits ``[64w+63:64w]`` of the channel's 256 bits). Responses may come in any order, within a
channel and across channels. Outside reset ``mem_rsp_ready`` can be low while a reorder bank's write buffer is full,
which can last hundreds of cycles when many waiters fall in one bank.

The elements are written to the register file on ``rf_wr`` eight at a time, in element order. Row ``r`` holds
elements ``8r`` to ``8r+7``. For each bypassed load the block sends rows ``0`` to ``ceil(length / 8) - 1`` once
each, in increasing order, and the rows of different loads in their order of acceptance. ``rf_wr_mask`` bit ``k``
is set when element ``8r+k`` exists (``8r+k < length``), and the element's 64 bits are in ``rf_wr_data[64k+63:64k]``.
Data under a cleared mask bit is undefined. The load completes after its last row is sent.

**Bypassed stores.** Element ``i`` is written on channel ``i mod 4`` with ``mem_req_write`` high and its data in
``mem_req_wdata``. Stores never fold. The memory acknowledges each write on the channel it came from, with
``mem_rsp_write`` high and the request's id, and the data field is ignored. Each element is also looked up in the shadow
tags (see Store check). A store completes when every write is acknowledged and every invalidate it caused has been
accepted on ``vc_inv``.

A store with stride 0 writes all its elements to one word, and that word ends holding the last element (element
``length - 1``) on either path. A bypassed store with stride 0 therefore sends only the write of its last element,
on channel ``(length - 1) mod 4``, and looks up only that element. Its data beats are taken as for any other store,
and it completes when that one write is acknowledged and its invalidate, if any, accepted. For a cache-path store
with stride 0 the cache must give the same outcome. Every other stride gives each element a word of its own, since
the stride is below 2\ :sup:`31` bytes and the length at most 256.

**Completion.** Each instruction is reported exactly once on ``lsu_done`` with its LSU tag. The order of
completions of different instructions is free.

Merge table
-----------

Each bypassed load element is compared in one cycle with every open entry of the merge table and with the lower lanes of
the same cycle. An entry holds one outstanding read of a sector and the elements that wait for it, which are the element
that issued it and up to three folded waiters of any bypassed load.

* A match on the sector with an open entry that has room folds the element onto that entry.
* A match on a lower lane of the same cycle folds the element onto that lane only when the lane holds a tracked
  entry with room left, counting the other folds of the same cycle.
* Otherwise the element issues a read and allocates a free entry. With no free entry it issues untracked.
* An entry is open from its allocation until the cycle in which its response is registered. It takes no fold in
  that cycle or later, and it is freed after its last waiter is written.
* With ``CONTROL.MERGE_DISABLE`` set, no element folds and every read is untracked. A write of the bit applies to
  every element compared after its write response, also to elements of instructions already taken.

Which entry a match chooses, and how many reads a stream sends, is free within these rules. A testbench checks the
data delivered, that no element is lost or delivered twice, and that the number of reads never exceeds the number of
load elements.

Store check
-----------

The store check keeps a copy of the cache's tags, 1024 sets of four ways of {valid, tag}. The cache sends a fill on
``vc_fill`` when it allocates a way to a line and an evict on ``vc_evict`` when it drops one. The block applies
them to its copy in the order accepted. A fill must be accepted before the cache reads the line from memory.

Each bypassed store element is looked up in the copy. When a valid way of the element's set holds the element's tag,
the line is sent on ``vc_inv``. Repeats of one line that are still waiting to be sent are sent once. The block
relies on these rules of the cache, which the Protocol section states in full:

* The cache presents a fill only for an empty way (one that never held a line, or whose evict has been accepted),
  never for a line it holds or is filling, and reads the line from memory only after the fill is accepted.
* The cache sends an evict whenever a line leaves a way, which happens on replacement, when an invalidate drops a
  valid line and when an invalidate cancels a fill.
* An invalidate of a line whose fill is outstanding (accepted, line not yet installed) cancels that fill, so the
  line is not left valid.
* The cache accepts invalidates in every state, including while a fill waits on ``vc_fill``.
* Messages from the block to the cache (``vc_req``, ``vc_wdata``, ``vc_inv``) take effect in the order sent.
* The cache reports ``vc_done`` for a store only after memory has acknowledged all of that store's write-through
  data.
* A store to a line whose fill is reading memory waits until the fill has read it, and the write-through of a line
  reaches memory before any later read of that line.

``vc_fill_ready`` rises only once every bypassed store write that was looked up before the fill arrived has been
acknowledged. While a fill waits, lookups of its set are held and replay after it is accepted, so they see the new
tag. The wait is bounded by one memory round trip. A lookup at the same edge as a fill or evict to its tag bank
replays behind it and sees the updated row.

The store check sustains four store elements a cycle for a hinted unit-stride store and for strides of 128 B,
256 B, 4 KB and 64 KB, with the memory channels always ready, writes acknowledged in one cycle and no lookup hitting.
Each hit sends an invalidate, and ``vc_inv`` takes one a cycle.

Ports
-----

Widths are in bits. *In* and *out* are as seen from the block.

.. list-table:: Clock, resets and scan
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 940 ps; 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``por_n``
     - in
     - 1
     - power-on reset of both domains, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     - register domain reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

.. list-table:: West edge, load/store unit
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``lsu_req_valid``, ``lsu_req_ready``
     - in, out
     - 1, 1
     - instruction handshake
   * - ``lsu_req_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``lsu_req_base``
     - in
     - 47
     - byte address of element 0
   * - ``lsu_req_stride``
     - in
     - 32
     - signed byte stride
   * - ``lsu_req_length``
     - in
     - 9
     - number of elements, 1 to 256
   * - ``lsu_req_hint``
     - in
     - 1
     - non-allocate hint
   * - ``lsu_req_tag``
     - in
     - 6
     - LSU tag, returned on ``lsu_done`` and ``rf_wr``
   * - ``lsu_wdata_valid``, ``lsu_wdata_ready``
     - in, out
     - 1, 1
     - store data handshake
   * - ``lsu_wdata_data``
     - in
     - 256
     - four elements
   * - ``lsu_done_valid``
     - out
     - 1
     - an instruction completed
   * - ``lsu_done_tag``
     - out
     - 6
     - its LSU tag
   * - ``rf_wr_valid``
     - out
     - 1
     - register-file write
   * - ``rf_wr_tag``
     - out
     - 6
     - LSU tag of the load
   * - ``rf_wr_row``
     - out
     - 5
     - row index, elements ``8r`` to ``8r+7``
   * - ``rf_wr_mask``
     - out
     - 8
     - elements present in the row
   * - ``rf_wr_data``
     - out
     - 512
     - eight elements

.. list-table:: East edge, memory channels (four, packed)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 4, 4
     - request handshake per channel
   * - ``mem_req_addr``
     - out
     - 4 x 44
     - word address ``addr[46:3]``
   * - ``mem_req_write``
     - out
     - 4
     - 1 for a write
   * - ``mem_req_wdata``
     - out
     - 4 x 64
     - write data
   * - ``mem_req_id``
     - out
     - 4 x 18
     - request id, returned in the response
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - 4, 4
     - response handshake per channel
   * - ``mem_rsp_write``
     - in
     - 4
     - 1 for a write acknowledgement
   * - ``mem_rsp_id``
     - in
     - 4 x 18
     - id of the request
   * - ``mem_rsp_data``
     - in
     - 4 x 256
     - the requested sector (reads only)

.. list-table:: East edge, vector cache
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``vc_req_valid``, ``vc_req_ready``
     - out, in
     - 1, 1
     - cache-path instruction handshake
   * - ``vc_req_store``, ``vc_req_base``, ``vc_req_stride``, ``vc_req_length``, ``vc_req_tag``
     - out
     - 1, 47, 32, 9, 6
     - the instruction as received
   * - ``vc_req_id``
     - out
     - 3
     - tracking entry, returned on ``vc_done``
   * - ``vc_wdata_valid``, ``vc_wdata_ready``
     - out, in
     - 1, 1
     - cache-path store data handshake
   * - ``vc_wdata_data``
     - out
     - 256
     - four elements, in the LSU's beat format
   * - ``vc_done_valid``, ``vc_done_id``
     - in
     - 1, 3
     - a cache-path instruction completed
   * - ``vc_fill_valid``, ``vc_fill_ready``
     - in, out
     - 1, 1
     - fill handshake
   * - ``vc_fill_line``, ``vc_fill_way``
     - in
     - 41, 2
     - line ``addr[46:6]`` and way being filled
   * - ``vc_evict_valid``, ``vc_evict_ready``
     - in, out
     - 1, 1
     - evict handshake
   * - ``vc_evict_line``, ``vc_evict_way``
     - in
     - 41, 2
     - line and way being dropped
   * - ``vc_inv_valid``, ``vc_inv_ready``
     - out, in
     - 1, 1
     - invalidate handshake
   * - ``vc_inv_line``
     - out
     - 41
     - line to invalidate

.. list-table:: North edge, registers (AXI4-Lite, ``reg_clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``, ``cfg_awprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``, ``cfg_arprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``cfg_phase``
     - out
     - 1
     - high in the ``clk`` cycle before each ``reg_clk`` rising edge

Memory request id
-----------------

The id is opaque to the memory, which returns it unchanged. Its fields are listed for debugging.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - loads
     - stores
   * - 17:16
     - generation
     - core reset generation
     - core reset generation
   * - 15
     - tracked
     - 1 when a merge entry waits for the response
     - 0
   * - 14:10
     - entry
     - merge entry, or the word ``addr[4:3]`` in bits 11:10 when untracked
     - 0
   * - 9:8
     - slot
     - reorder slot
     - 0
   * - 7:0
     - element
     - element index
     - bits 2:0 tracking entry, bit 3 write epoch

Registers
---------

The registers sit behind the AXI4-Lite port in the ``reg_clk`` domain. Accesses are 32 bits wide, at 4-byte aligned
addresses, and ``cfg_awprot`` and ``cfg_arprot`` are not checked. Write strobes select bytes of the read-write
registers. An access to an address not listed returns ``SLVERR`` (2) and reads 0, and every other access returns
``OKAY`` (0). The port handles one write and one read at a time, and a write's address and data may arrive in either
order. Control fields reset with ``cfg_rst_n``. Counters count in the ``clk`` domain, reset with ``rst_n``, are 32 bits
wide and wrap. A counter read returns the count of events up to and including the ``clk`` edge at which its read
address is taken.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``FORCE_BYPASS``, bypass every instruction; bit 1 ``MERGE_DISABLE``, fold no element; other bits read 0
   * - 0x004
     - ``STRIDE_THRESHOLD``
     - RW
     - 64
     - an instruction whose stride magnitude is greater than this many bytes is bypassed
   * - 0x008
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - writing 1 to bit 0 with ``cfg_wstrb[0]`` set clears every counter; reads 0
   * - 0x010
     - ``CACHE_INSTRUCTIONS``
     - RO
     - 0
     - instructions accepted on the cache path
   * - 0x014
     - ``BYPASS_INSTRUCTIONS``
     - RO
     - 0
     - instructions accepted as bypassed
   * - 0x018
     - ``REQUESTS_ISSUED``
     - RO
     - 0
     - memory requests sent, reads and writes
   * - 0x01C
     - ``REQUESTS_FOLDED``
     - RO
     - 0
     - load elements folded onto an outstanding read
   * - 0x020
     - ``INVALIDATES``
     - RO
     - 0
     - invalidates sent on ``vc_inv``
   * - 0x024
     - ``STALL_CYCLES``
     - RO
     - 0
     - ``clk`` cycles with ``lsu_req_valid`` high and ``lsu_req_ready`` low

Clocks
------

``reg_clk`` is ``clk`` divided by two inside the block. Its rising edges coincide with every second rising edge of
``clk``. The AXI4-Lite master runs on ``clk`` and uses ``cfg_phase`` as its clock enable. A master that drives and
samples ``cfg_*`` only at the ``clk`` edges that follow a cycle with ``cfg_phase`` high meets the port's timing. In
scan shift (``scan_en`` high) the divider passes every ``clk`` edge.

Resets
------

The block has three resets, all active low, asserted asynchronously and released synchronously by a two-stage
synchroniser in the domain they reset. The core domain's reset input is low while ``rst_n`` or ``por_n`` is low, and
the register domain's while ``cfg_rst_n`` or ``por_n`` is low. A domain is *in reset* from the second edge of its
clock at which its reset input is sampled low until the second edge at which it is sampled high. While the core
domain is in reset, ``lsu_req_ready``, ``lsu_wdata_ready``, ``mem_rsp_ready``, ``vc_fill_ready`` and
``vc_evict_ready`` are low, and no transfer completes on them from the first ``clk`` edge after the domain enters
reset. The AXI4-Lite ready outputs are low while the register domain is in reset, and from the first ``reg_clk``
edge after the core domain enters reset until the first ``reg_clk`` edge after it leaves it. Valid outputs of a
domain are low from the first edge of its clock after it enters reset.

**Core reset** (``rst_n``). Every instruction in flight is dropped without ``lsu_done``. The merge table, the reorder
buffer, the tracking entries and the counters are cleared, and so are the shadow tags, because the vector cache shares
``rst_n`` and is reset with the block. After the domain leaves reset the store check clears all 1024 sets in 256 cycles,
during which ``lsu_req_ready``, ``vc_fill_ready`` and ``vc_evict_ready`` stay low. The registers keep their values and
``reg_clk`` keeps running.

Memory responses to requests issued before a core reset can still arrive after it. Each request carries a two-bit
generation that steps at the end of every core reset, and a response of another generation is accepted and
discarded. A request must therefore be answered before four core resets have ended after it was sent. Only power-on
clears the generation, and the end of the core domain's reset that comes with power-on steps it, so the first
requests after power-on carry generation 1.

Writes sent before a core reset must also reach memory before anything accepted after it. A write is *in flight* from
its ``mem_req`` transfer to the ``mem_rsp`` transfer of its acknowledgement, of any generation. The block counts the
writes in flight across core resets, and only power-on clears the count. When a core reset ends with writes in flight,
the block drains them. ``lsu_req_ready`` and ``vc_fill_ready`` stay low until every one of them has been acknowledged,
also after the clear walk has ended. The first instruction after a drain can be taken at the third ``clk`` edge
after the transfer of the last acknowledgement. Memory must acknowledge every write it has taken, across core resets
of the block too. A write that is never acknowledged keeps ``lsu_req_ready`` low until power-on. The count holds
2,048 writes in flight (eight stores of 256 elements), which the block never exceeds, so the drain sets no limit on
the memory beyond that rule. Acknowledgements of the old generation are accepted from the first cycle after the core
reset, counted, and otherwise discarded.

**Register reset** (``cfg_rst_n``). ``CONTROL`` and ``STRIDE_THRESHOLD`` return to their reset values and the
AXI4-Lite port drops any access in progress. Traffic on every other port goes on, and instructions classified while
the register domain is in reset see the reset values.

**Both resets.** ``rst_n`` and ``cfg_rst_n`` asserted at the same time, or overlapping in any order, act as the two
resets above, each in its own domain. The divider keeps dividing and the generation steps at the end of the core
reset, so a register reset inside a core reset, or the reverse, is allowed at any time, also while requests of the
block are outstanding at memory.

**Power-on** (``por_n``). ``por_n`` resets both domains. While it is asserted, the divider's gate is held open so that
both domains see clock edges while in reset, and the generation and the count of writes in flight are cleared. It
must be held low across at least eight rising edges of ``clk``, with ``clk`` running, and asserted only while memory
holds no request of the block. ``rst_n`` and ``cfg_rst_n`` may be released before, with or after it. The LSU, the
vector cache and the AXI4-Lite master must be in reset while ``por_n`` is low, because the block drops their
instructions and accesses in progress without an answer and empties its copy of the cache tags.

Latency and throughput
----------------------

The figures below are measured with no contention, that is with channels and caches always ready, memory answering
in a fixed time and no ordering wait.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - to
     - limit
   * - ``request_latency``
     - edge of the ``lsu_req`` transfer
     - edge of the first ``mem_req`` transfer of the instruction
     - 7 cycles
   * - ``cache_request_latency``
     - edge of the ``lsu_req`` transfer of a cache-path instruction
     - edge of its ``vc_req`` transfer
     - 7 cycles
   * - ``return_latency``
     - edge of the ``mem_rsp`` transfer of the last element of a row
     - edge at which that row is on ``rf_wr``
     - 7 cycles
   * - ``stride_load_cycles``
     - first ``mem_req`` transfer of a 256-element load with a stride of 4 KB
     - last, inclusive
     - 64 cycles
