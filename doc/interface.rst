======================
Ghaghara-CLU interface
======================

``clu_top`` takes points on a 64-bit AXI4-Stream port, returns component IDs
on a second one and holds its registers behind a 32-bit AXI4-Lite port. Each
of its four ``clu_stripe`` partitions talks to the spine on its south edge and
to its neighbours on its east and west edges. The function behind these ports,
the tile phases and the resets are described in *Ghaghara-CLU specification*.
Unless a row says otherwise, a signal is sampled and driven on the rising edge
of ``clk``. A count of cycles from one event to another is the number of
``clk`` (or ``lite_clk``) edges after the edge of the first, up to and
including the edge of the second.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low, at least 16 cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, 0 in the RTL, connected by scan stitching
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - one point: {intensity[63:48], z[47:32], y[31:16], x[15:0]}, signed
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - point valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - point accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last point of a tile
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - four IDs, the earliest point's in [15:0], 0xFFFF for none
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - result beat accepted when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last result beat of a tile
   * - ``lite_clk``
     - out
     - 1
     -
     - forwarded register clock (``lite_clk_fwd``), 2.5 ns, ``clk`` in test
       modes
   * - ``s_axil_aresetn``
     - in
     - 1
     - lite
     - register interface reset, synchronous, active low, at least 4 lite
       cycles
   * - ``s_axil_awaddr``
     - in
     - 8
     - lite
     - write byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``
     - in
     - 1
     - lite
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - lite
     - write address accepted
   * - ``s_axil_wdata``
     - in
     - 32
     - lite
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - lite
     - byte enables, honoured
   * - ``s_axil_wvalid``
     - in
     - 1
     - lite
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - lite
     - write data accepted
   * - ``s_axil_bresp``
     - out
     - 2
     - lite
     - always OKAY (0)
   * - ``s_axil_bvalid``
     - out
     - 1
     - lite
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - lite
     - write response accepted
   * - ``s_axil_araddr``
     - in
     - 8
     - lite
     - read byte address, bits 1:0 ignored
   * - ``s_axil_arvalid``
     - in
     - 1
     - lite
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - lite
     - read address accepted
   * - ``s_axil_rdata``
     - out
     - 32
     - lite
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - lite
     - always OKAY (0)
   * - ``s_axil_rvalid``
     - out
     - 1
     - lite
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - lite
     - read data accepted
   * - ``irq``
     - out
     - 1
     - lite
     - level, STATUS.DONE and CTRL.IRQ_EN, no register between, so it
       changes at the lite edge at which DONE or IRQ_EN changes; low while
       ``rst_n`` holds the lite domain in reset

The AXI4-Lite port has no AWPROT or ARPROT. Its signals are timed against
``lite_clk`` at the output pin, and a lite cycle is two ``clk`` cycles in func.

Point stream
------------

``s_axis_tready`` is high in IDLE and INGEST once the core is out of reset. It
falls in the cycle after the beat with ``s_axis_tlast`` is accepted and rises
again once every stripe has cleared its occupancy and edge state, no later than
12 cycles after the tile's last result beat is accepted, so tiles never
overlap. Within a tile it stays high, and the source may leave gaps of
any length (``s_axis_tvalid`` low). A tile has at least one beat.

``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast`` are registered at the
port before any use. Only the register that drives ``s_axis_tready`` reads
``s_axis_tvalid`` and ``s_axis_tlast`` directly, through one gate, so that the
ready falls in the cycle after the last beat. A beat therefore starts its tile
one cycle after its handshake, and a tile takes one cycle more than it would
without the input register.

Result stream
-------------

Result beats start in EGRESS. Once ``m_axis_tvalid`` is high, the beat and
``m_axis_tlast`` stay unchanged until ``m_axis_tready`` accepts them. The sink
may hold ``m_axis_tready`` low for any length, and the tile then takes longer
without loss. A tile's end is the cycle in which its last result beat is
accepted.

``m_axis_tready`` drives exactly one register, through one two-input gate with
``m_axis_tvalid``. That register records that the beat shown in a cycle was
accepted at its closing edge, and the egress retires the beat in the next
cycle. The result outputs come from a two-beat buffer through a 2:1 select
driven by that register, so a beat still leaves one cycle after its IDs are
decoded. Beats whose IDs are all 0xFFFF wait for no stripe, so leading beats
of unbinned or dropped points leave early, and after one to three of them
``m_axis_tvalid`` is low for up to three cycles before the first beat that
holds a stored point's ID. From that beat on the stream runs at one beat a
cycle while the sink holds ``m_axis_tready`` high. No clock-gate enable and no phase decision depends on
``m_axis_tready``, and the ready's whole input budget (the period less the
550 ps input delay) is left for the wire from the north edge to that one
register.

Registers
=========

Registers are 32 bits wide at byte addresses. Bits not listed read 0 and
ignore writes. Addresses not listed read 0, ignore writes and respond OKAY.
A read returns the value at the lite edge that accepts its address.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x434C5501
     - constant
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] IRQ_EN
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY (RO), a tile is in flight from its first accepted beat to its
       end. BUSY rises one cycle after the handshake of the tile's first
       beat. [1] DONE, set at each tile's end, write 1 to clear. DONE is set
       at the first rising ``lite_clk`` edge after the core values change
   * - 0x0C
     - CELL_SHIFT
     - RW
     - 4
     - [3:0] cell side is 2^CELL_SHIFT
   * - 0x10
     - ORIGIN_X
     - RW
     - 0
     - [15:0] signed
   * - 0x14
     - ORIGIN_Y
     - RW
     - 0
     - [15:0] signed
   * - 0x18
     - THRESH_SQ
     - RW
     - 0
     - [31:0] unsigned squared distance
   * - 0x1C
     - DROPPED
     - RO
     - 0
     - [15:0] points dropped in the last finished tile (number 4,096 or
       above, or stripe full)
   * - 0x20
     - UNBINNED
     - RO
     - 0
     - [15:0] unbinned points among the first 4,096 of the last finished tile
   * - 0x24
     - TILE_CYCLES
     - RO
     - 0
     - [15:0] ``clk`` cycles of the last finished tile from its first accepted
       beat to its end, saturating
   * - 0x28
     - TILE_COUNT
     - RO
     - 0
     - [31:0] tiles finished since the core reset
   * - 0x2C
     - SWEEPS
     - RO
     - 0
     - [3:0] largest sweep count of any active stripe in the last finished
       tile, saturating at 15, 0 when no stripe was active

CTRL, STATUS.DONE and the configuration registers (CELL_SHIFT, ORIGIN_X,
ORIGIN_Y, THRESH_SQ) are lite registers. A read returns the register, never the
shadow copy. STATUS.BUSY and the registers from DROPPED on are core values, read
directly over timed paths. They change in the cycle after a tile's end, all
in the same core cycle, and ``rst_n`` alone clears them.

A write is accepted when both its address and its data have arrived, in either
order. ``s_axil_awready`` and ``s_axil_wready`` are then high together for one
lite cycle, and ``s_axil_bvalid`` follows and stays high until
``s_axil_bready``. One write and one read can be outstanding. The write
handshake outputs stay low while ``s_axil_bvalid`` is high, and
``s_axil_arready`` stays low while ``s_axil_rvalid`` is high.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - configuration write during a tile
     - the register changes at once and is read back, the running tile keeps
       its shadow copy, and the next tile uses the new value
   * - configuration write completing at the ``clk`` edge that accepts a
       tile's first beat
     - the tile takes the old value and the next tile the new one. A write
       completes at the lite edge at which ``s_axil_awready`` and
       ``s_axil_wready`` accept it, and the register holds the new value
       from that edge
   * - read of a core value at a tile's end
     - the read returns either the old or the new value, and every core value
       changes in the same core cycle
   * - DONE set by a tile's end and a write of 1 to DONE in the same lite
       cycle
     - DONE ends set, so no tile end is lost
   * - AXI4-Lite read and write in the same lite cycle
     - independent, and a read of the register being written returns the
       old value
   * - write address and write data on different cycles
     - the write waits for the later one, order free
   * - new read or write while a response is pending
     - held by the ready outputs until the response is accepted
   * - ``s_axis_tvalid`` gaps inside a tile
     - no effect beyond the tile's time
   * - ``m_axis_tready`` low
     - beats held unchanged, stripes stop through their credits, no loss
   * - point number 4,096 or above
     - ID 0xFFFF, counted in DROPPED, also when it would be unbinned
   * - binned point to a stripe that holds 1,024 points
     - ID 0xFFFF, counted in DROPPED, the point is not stored, later points
       of other stripes are stored
   * - unbinned point among the first 4,096
     - ID 0xFFFF, counted in UNBINNED
   * - lanes of one stripe requesting one bank
     - rotating priority among lanes, and within a lane slot 0, slot 1,
       then the inner and outer start walkers. IDs do not depend on the
       order, only the time does
   * - seam list stream against local walks
     - fixed priority per memory (below). The order is free for IDs, and only
       the time changes
   * - consecutive points of one cell
     - the head update is forwarded, and the list holds the points newest
       first in arrival order
   * - unions from three seams and root queries from four stripes
     - unions finish in MERGE before any root query in IDFILL, and within a
       phase the order is free
   * - full seam pair queue or ID queue
     - the stripe waits for a credit
   * - request to an inactive neighbour
     - never sent, and its edge state reads as empty
   * - reset of either domain during a transfer
     - as in *Ghaghara-CLU specification*, Resets. No port accepts a
       transfer while the logic behind it is in reset

.. list-table:: Stripe memory priorities
   :header-rows: 1
   :widths: 26 74

   * - memory
     - requesters, highest first
   * - each point bank
     - ingest write, egress read, ID fill write, ID fill read, seam server
       walker, lanes (rotating, slot 0 first within a lane)
   * - label rows read port
     - ingest, seam server, sweep, pair scheduler, ID fill
   * - label rows write port
     - ingest, sweep
   * - count/base
     - pair scheduler, sweep, ID fill

Stripe ports
============

Every stripe port is registered next to its pin inside the stripe. The stripe
has one parameter, LANES, and takes its index on a port. Only LANES = 1 is
built and tested, and the stripe stops elaboration at any other value.
The top ties stripe 0's ``west_`` inputs and stripe 3's ``east_`` inputs to 0.

.. list-table:: Clock, reset, test and spine
   :header-rows: 1
   :widths: 24 7 7 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - the stripe's gated root clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, ``scan_out`` 0 in the RTL
   * - ``spn_stripe_id``
     - in
     - 2
     - stripe index, tied in the top
   * - ``spn_phase``
     - in
     - 3
     - phase code
   * - ``spn_west_active``, ``spn_east_active``
     - in
     - 1
     - neighbour active in this tile, valid from PAIRS
   * - ``spn_thresh_sq``
     - in
     - 32
     - shadowed threshold, stable from PAIRS to CLEAR
   * - ``spn_pt_valid``
     - in
     - 1
     - one point this cycle, at most one a cycle
   * - ``spn_pt_cell``
     - in
     - 10
     - local cell index {row, col[3:0]}
   * - ``spn_pt_x``, ``spn_pt_y``, ``spn_pt_z``
     - in
     - 16
     - coordinates
   * - ``spn_done``
     - out
     - 1
     - current phase finished, a level valid from the third cycle after a
       phase change
   * - ``spn_sweeps``
     - out
     - 4
     - sweeps used in this tile, valid after SWEEP; it counts up to 15 and
       stays there
   * - ``spn_pair_valid``
     - out
     - 1
     - seam label pair, sent only by the west stripe of a seam
   * - ``spn_pair_a``, ``spn_pair_b``
     - out
     - 12
     - global labels to unite
   * - ``spn_pair_credit``
     - in
     - 1
     - the top freed one pair queue entry (queue depth 4, four credits at the
       start of SWEEP)
   * - ``spn_rq_valid``
     - out
     - 1
     - root query, up to four outstanding, answered in the order sent
   * - ``spn_rq_label``
     - out
     - 12
     - global label
   * - ``spn_rs_valid``
     - in
     - 1
     - root answer
   * - ``spn_rs_root``
     - in
     - 12
     - root
   * - ``spn_id_valid``
     - out
     - 1
     - IDs for the top's queue of this stripe
   * - ``spn_id_count``
     - out
     - 3
     - 1 to 4 IDs in this transfer
   * - ``spn_id_data``
     - out
     - 64
     - ID k in [16k+15:16k], in slot order
   * - ``spn_id_credit``
     - in
     - 3
     - IDs freed in the top's queue this cycle (0 to 4), 32 credits at the
       start of EGRESS

A stripe is the west side of the seam on its east edge and the east side of
the seam on its west edge. The west side owns every test across the seam and
every seam label pair. It sends a request only when its east neighbour is
active.

.. list-table:: East edge (requests to the east neighbour)
   :header-rows: 1
   :widths: 24 7 7 62

   * - port
     - dir
     - width
     - function
   * - ``east_rq_valid``
     - out
     - 1
     - request
   * - ``east_rq_row``
     - out
     - 6
     - row of the neighbour's column-0 cell
   * - ``east_rq_start``
     - out
     - 11
     - list stream: {1, 10'b0} from the cell's head, or {0, slot} to resume
   * - ``east_rq_max``
     - out
     - 3
     - list stream: stop after 1 to 4 points, 0 for the whole list
   * - ``east_rs_valid``
     - in
     - 1
     - one response beat
   * - ``east_rs_data``
     - in
     - 48
     - list {z, y, x}
   * - ``east_rs_last``
     - in
     - 1
     - last beat of the request (list end or count reached)
   * - ``east_rs_next``
     - in
     - 11
     - with last: {1, ...} when the list ended, else the slot to resume from
   * - ``east_rs_credit``
     - out
     - 1
     - one response beat consumed (receive buffer of 8, the server starts
       each phase with 8 credits)
   * - ``east_edge_occ``
     - in
     - 64
     - neighbour's column-0 occupancy by row
   * - ``east_edge_cnt``
     - in
     - 128
     - neighbour's column-0 saturating counts, 2 bits a row
   * - ``east_link``
     - out
     - 64
     - rows of the neighbour's column-0 cells with a seam link, valid from
       SWEEP, cleared in CLEAR
   * - ``east_lab_valid``
     - in
     - 1
     - the neighbour's sweep changed the label of a column-0 cell
   * - ``east_lab_row``
     - in
     - 6
     - row of that cell
   * - ``east_lab_label``
     - in
     - 10
     - its new local label {row, col[3:0]}

.. list-table:: West edge (serving the west neighbour)
   :header-rows: 1
   :widths: 24 7 7 62

   * - port
     - dir
     - width
     - function
   * - ``west_rq_valid``, ``west_rq_row``, ``west_rq_start``,
       ``west_rq_max``
     - in
     - 1, 6, 11, 3
     - the west neighbour's request, as on the east edge
   * - ``west_rs_valid``, ``west_rs_data``, ``west_rs_last``,
       ``west_rs_next``
     - out
     - 1, 48, 1, 11
     - response beats, as on the east edge
   * - ``west_rs_credit``
     - in
     - 1
     - the west neighbour consumed one beat
   * - ``west_edge_occ``
     - out
     - 64
     - own column-0 occupancy by row
   * - ``west_edge_cnt``
     - out
     - 128
     - own column-0 saturating counts
   * - ``west_link``
     - in
     - 64
     - rows of own column-0 cells with a seam link
   * - ``west_lab_valid``, ``west_lab_row``, ``west_lab_label``
     - out
     - 1, 6, 10
     - a change of an own column-0 label at sweep write-back, one a cycle at
       most, registered, with no flow control

Edge state outputs are registered, change only in INGEST and clear in CLEAR. A
list stream is served by the east stripe's own walker at up to one point a
cycle, so a long list crosses the seam at the lane's rate.

Each lane can have up to four list requests outstanding at the east edge
(four with the one lane built), and a request
can be sent before the stream of an earlier one has ended. The serving stripe
queues up to eight requests with their start and count, serves them one after
another in the order received, and sends each stream's beats in that order,
so beats of two streams never interleave.
The requesting stripe reads out the rest of a stream whose job has already
hit and drops it. ``spn_done`` can rise in PAIRS while such a stream is still
open, and the stripe sends no list request after it. The phase change ends
the stream, so no beat arrives once the phase has left PAIRS.
In MERGE, ``spn_done`` can rise with up to four seam pair credits still out,
and the stripe sends no pair after it. Every credit has returned by the first
cycle of IDFILL.
