Interface
=========

This document is what you see at the ports and registers of ``rdc_cluster``
and of the tile ``rdc_tile``. Where two requests can meet on one address or
one resource, the outcome is stated here. Behaviour inside the units is in
the specification.

The sizing parameter ``LANES`` lives in the package ``rdc_pkg`` and is 1. A
lane word is 32 bits, so a vector is ``VEC_BITS`` = 32 x ``LANES`` bits.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. All ports of a
level are sampled and driven on the rising edge of the clock named in its
table. "Word" always means 32 bits. A configuration or register field that
is wider than the value written keeps the low bits, and unused bits read as zero.

Link signals
------------

A link port carries three networks in each direction: vector, scalar and
control. The signals below exist once for each port. ``P`` is the port's
prefix: ``north_``, ``east_``, ``south_`` or ``west_`` on the tile, and
``link_north0_`` to ``link_north3_``, ``link_east0_``, ``link_east1_``,
``link_west0_`` and ``link_west1_`` on the cluster. Signals ending in
``_out`` leave the level, signals ending in ``_in`` enter it.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``P_vec_valid_out``, ``P_vec_valid_in``
     - 1
     - a vector flit is on ``P_vec_data`` this cycle
   * - ``P_vec_data_out``, ``P_vec_data_in``
     - ``VEC_BITS``
     - lane *i* in bits [32i+31:32i]
   * - ``P_sca_valid_out``, ``P_sca_valid_in``
     - 1
     - a scalar flit is on ``P_sca_data`` this cycle
   * - ``P_sca_data_out``, ``P_sca_data_in``
     - 32
     - scalar word
   * - ``P_ctl_valid_out``, ``P_ctl_valid_in``
     - 1
     - a control token is on ``P_ctl_token`` this cycle
   * - ``P_ctl_token_out``, ``P_ctl_token_in``
     - 8
     - token value
   * - ``P_vec_credit_out``, ``P_sca_credit_out``, ``P_ctl_credit_out``
     - 1
     - one pulse for each input FIFO entry freed on that network
   * - ``P_vec_credit_in``, ``P_sca_credit_in``, ``P_ctl_credit_in``
     - 1
     - one pulse for each entry the peer freed; adds one credit
   * - ``P_up_out``
     - 1
     - this side is out of reset and ready
   * - ``P_up_in``
     - 1
     - the peer is out of reset and ready

A flit is valid for exactly one cycle. The data signals carry a flit only in
a cycle where their valid is high, and can change in other cycles. Every
``_out`` signal comes from a register. A sender holds 0 to 4 credits for each network and sends a flit
only while it holds at least one, and each flit sent uses one credit. The link
is up in a cycle where both ``P_up_out`` and ``P_up_in`` are high. The link
protocol, including what happens when it goes down, is in the specification
(Links and credits).

Tile ports
----------

All tile ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - tile clock (``clk``, or a shift phase in test modes)
   * - ``reset``
     - in
     - 1
     - synchronous reset, active high, from the cluster's core reset
   * - ``config_valid``
     - in
     - 1
     - write ``config_data`` to configuration word ``config_address``
   * - ``config_address``
     - in
     - 8
     - configuration word address
   * - ``config_data``
     - in
     - 32
     - configuration word
   * - ``config_run``
     - in
     - 1
     - the configuration is complete; while low the tile is idle
   * - ``north_*``, ``east_*``, ``south_*``, ``west_*``
     - both
     - see Link signals
     - switch ports
   * - ``scan_en``
     - in
     - 1
     - scan enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, west edge
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, east edge; driven low until the chains are stitched

While ``config_run`` is low, the switch moves no flit, the address
generators issue nothing and the compute unit does not fire. Input FIFOs keep
their flits and return no credits for them, and flits that arrive are stored
as usual. The link ``up`` protocol runs regardless of ``config_run``.
The tile registers ``config_valid``, ``config_address``, ``config_data`` and
``config_run`` at its boundary and ignores a write presented during reset. A
configuration write takes effect two cycles after it is presented, and a
change of ``config_run`` one cycle after. A loader that raises ``config_run``
in the cycle after its last write therefore starts the tile with its complete
configuration. The loader never writes while ``config_run`` is high.

Tile configuration map
----------------------

Each tile has 256 configuration words. Addresses not listed are reserved:
writes to them are ignored. Every word resets to zero.

Switch routes
~~~~~~~~~~~~~

Words 0x00 (vector network), 0x01 (scalar network) and 0x02 (control
network) give each output of that network its source. Each field is a 3-bit
source code.

.. list-table::
   :header-rows: 1

   * - bits
     - output
   * - [2:0]
     - north
   * - [5:3]
     - east
   * - [8:6]
     - south
   * - [11:9]
     - west
   * - [14:12]
     - local

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0
     - none
   * - 1
     - north input
   * - 2
     - east input
   * - 3
     - south input
   * - 4
     - west input
   * - 5
     - local input
   * - 6, 7
     - none

An input may be the source of several outputs (multicast). It leaves only in
a cycle where every output that selects it holds a credit, and then it leaves
on all of them together. An input that no output selects keeps its flits.
An output that selects its own port's input (for example north from north)
is allowed and returns the flit to the sender's peer.

Local connections
~~~~~~~~~~~~~~~~~

Word 0x03 connects the switch's local port to the units.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [0]
     - ``vec_to_compute``
     - 0: the local vector output feeds the memory unit's write port. 1: it
       feeds the compute unit's vector operand FIFO
   * - [1]
     - ``result_scalar``
     - 0: compute results enter the local vector input. 1: they enter the
       local scalar input, ``LANES`` flits per result
   * - [2]
     - ``read_to_switch``
     - 0: the read-return queue feeds the compute unit's operand A. 1: it
       enters the local vector input
   * - [3]
     - ``tokens_to_switch``
     - 1: the memory unit's buffer-ready tokens enter the local control
       input. 0: they are dropped
   * - [4]
     - ``read_waits_token``
     - 1: the read address generator waits for one token at the local
       control output before each pass. 0: tokens at the local control
       output are dropped on arrival

The local vector output keeps one credit count for whichever unit
``vec_to_compute`` selects. Change ``vec_to_compute`` only while that output
holds all 4 credits and both units' input FIFOs are empty.

The local vector input takes the read-return queue when ``read_to_switch``
is 1. Compute results on the vector network (``result_scalar`` = 0) then wait
in the result queue, so this combination stops the compute unit once its
queue is full, and should not be configured.

Compute unit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - name
     - meaning
   * - 0x10
     - [3:0]
     - ``opcode``
     - operation, see below
   * - 0x10
     - [4]
     - ``a_from_vector``
     - 0: operand A is the read-return queue. 1: the vector operand FIFO
   * - 0x10
     - [5]
     - ``b_from_vector``
     - 0: operand B is the scalar operand FIFO, broadcast to every lane. 1:
       the vector operand FIFO
   * - 0x10
     - [6]
     - ``reduce``
     - FMAC only: add the lanes' results into one value
   * - 0x10
     - [8:7]
     - ``shift``
     - rotate the result by this many lanes (taken modulo ``LANES``)
   * - 0x10
     - [9]
     - ``enable``
     - the compute unit may fire
   * - 0x11
     - [15:0]
     - ``accumulate_count``
     - FMAC: products in one accumulation; 0 acts as 1

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - lane result
   * - 0
     - ADD
     - A + B (modulo 2^32)
   * - 1
     - SUB
     - A - B (modulo 2^32)
   * - 2
     - AND
     - A and B
   * - 3
     - OR
     - A or B
   * - 4
     - XOR
     - A xor B
   * - 5
     - SHL
     - A shifted left by B[4:0]
   * - 6
     - SHR
     - A shifted right by B[4:0], zeros in
   * - 7
     - SRA
     - A shifted right by B[4:0], sign in
   * - 8
     - MIN
     - the smaller of A and B, signed
   * - 9
     - MAX
     - the larger of A and B, signed
   * - 10
     - CMPLT
     - 1 if A < B signed, else 0
   * - 11
     - CMPEQ
     - 1 if A = B, else 0
   * - 12
     - FMUL
     - BF16 A[15:0] times BF16 B[15:0], as FP32
   * - 13
     - FMAC
     - FP32 sum of ``accumulate_count`` BF16 products
   * - 14, 15
     - (ADD)
     - reserved codes act as ADD

If both operands come from the vector operand FIFO, one entry serves as both
A and B. Every operation except FMAC makes one result per firing. FMAC makes
one result per ``accumulate_count`` firings. With ``reduce`` set, an FMAC
result is one word (the sum over the lanes) that leaves as a single scalar
flit on the scalar network, or in lane 0 of a vector flit with the other
lanes zero, and ``shift`` is then ignored. Without it, lane *i* of the result moves
to lane (*i* + ``shift``) modulo ``LANES``, and on the scalar network the
result leaves as ``LANES`` flits, lane 0 first.

Memory unit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - name
     - meaning
   * - 0x20
     - [1:0]
     - ``banking``
     - 0 linear, 1 strided, 2 duplicated, 3 acts as linear
   * - 0x20
     - [2]
     - ``write_enable``
     - the write address generator runs
   * - 0x20
     - [3]
     - ``read_enable``
     - the read address generator runs
   * - 0x20
     - [15:8]
     - ``lane_stride``
     - strided banking: word distance between adjacent lanes
   * - 0x21
     - [9:0]
     - ``write_base``
     - first word address of each write pass
   * - 0x22, 0x23, 0x24
     - [10:0]
     - ``write_count0..2``
     - iterations of write counter 0 (innermost) to 2; 0 acts as 1
   * - 0x22, 0x23, 0x24
     - [26:16]
     - ``write_stride0..2``
     - word stride of that counter, two's complement
   * - 0x26
     - [9:0]
     - ``read_base``
     - first word address of each read pass
   * - 0x27, 0x28, 0x29
     - [10:0]
     - ``read_count0..2``
     - iterations of read counter 0 (innermost) to 2; 0 acts as 1
   * - 0x27, 0x28, 0x29
     - [26:16]
     - ``read_stride0..2``
     - word stride of that counter, two's complement

A pass of an address generator visits ``count0 x count1 x count2`` addresses,
``base + c0 x stride0 + c1 x stride1 + c2 x stride2``, with counter 0 the
fastest, modulo the buffer's size (1,024 words, or 512 in duplicated banking).
Each visit is one access of ``LANES`` words: lane *i* uses the address plus
*i* (linear and duplicated) or plus *i* x ``lane_stride`` (strided). The
banking modes, the strides that strided banking serves and the outcome of a
bank conflict are in the specification (Memory unit).

Each vector flit that reaches the write port is one write visit. Each read
visit makes one vector flit in the read-return queue.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - control-domain reset, active low; hold at least 3 ``clk_ctrl`` cycles
   * - ``test_clk``
     - in
     - 1
     - 
     - test clock, 100 MHz, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the shift and capture modes
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - 1 in shift mode; retimed inside, see Test controller
   * - ``scan_in``
     - in
     - 16
     - shift phases
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift phases
     - scan chain outputs, each from a register on the shared clock that takes the row's last tile chain
   * - ``m_axi_*``
     - both
     - see AXI4 master
     - ``clk``
     - AXI4 master, 256-bit data
   * - ``s_axil_*``
     - both
     - see AXI4-Lite slave
     - ``clk_ctrl``
     - AXI4-Lite slave, 32-bit data
   * - ``s_axil_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycles that begin with a rising edge of ``clk_ctrl``
   * - ``link_north0_*`` to ``link_north3_*``
     - both
     - see Link signals
     - ``clk``
     - north switch ports of the upper tiles, columns 0 to 3
   * - ``link_east0_*``, ``link_east1_*``
     - both
     - see Link signals
     - ``clk``
     - east switch ports of tiles (0,3) and (1,3)
   * - ``link_west0_*``, ``link_west1_*``
     - both
     - see Link signals
     - ``clk``
     - west switch ports of tiles (0,0) and (1,0)

Tile (*r*, *c*) is in row *r* (0 is the lower row, next to the strip) and
column *c* (0 is the west column). Its tile index is 4 x *r* + *c*.

AXI4 master
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - signals
   * - write address
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awvalid``,
       ``m_axi_awready``
   * - write data
     - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``, ``m_axi_wready``
   * - write response
     - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``
   * - read address
     - ``m_axi_arid[3:0]``, ``m_axi_araddr[39:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arvalid``,
       ``m_axi_arready``
   * - read data
     - ``m_axi_rid[3:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``

Every burst is INCR (``awburst`` = ``arburst`` = 1) of full 32-byte beats
(``awsize`` = ``arsize`` = 5), 32-byte aligned, and never crosses a 4 KB
boundary. The interconnect must keep the cluster's other attributes at their
defaults (normal, non-secure, data, non-modifiable). Every output comes from
a register, and no path runs from an input port to an output port without
one.

.. list-table::
   :header-rows: 1

   * - ID
     - user
   * - 0 to 7
     - read: stream port *p* vector load (2p) and scalar load (2p + 1).
       write: stream port *p* vector store (2p) and scalar store (2p + 1)
   * - 8
     - read: loader
   * - 9
     - read: coalescer line fills

Responses of different IDs may come back in any order, but responses of one ID
must come back in request order. An ``rresp`` or ``bresp`` other than OKAY
sets a sticky bit in ERROR and the data is used as returned.

AXI4-Lite slave
~~~~~~~~~~~~~~~

``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid``, ``s_axil_rready``. All are on ``clk_ctrl``. Address bits
[1:0] are ignored. The slave takes one write and one read at a time, and the
write address and data may arrive in either order or together. A byte whose
strobe is low is not written.

``s_axil_bresp`` and ``s_axil_rresp`` reset to OKAY and hold the last
response while their valid is low.

Responses: OKAY (0) for an access to a listed register, SLVERR (2) for a
write to a read-only register or to a register that is locked while its unit
is busy (nothing changes), and DECERR (3) for an address outside the map
(writes change nothing, reads return zero).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - write
     - [0] ``load_start``: start the loader. [1] ``error_clear``: clear ERROR.
       Reads return zero
   * - 0x004
     - STATUS
     - read
     - [0] ``load_busy``. [1] ``config_done``: the tiles' ``config_run``.
       [2] ``error``: ERROR is not zero. [3] ``quiesce``: 1 from the start of a
       core reset until the AXI4 master has drained after it, also when
       nothing was outstanding. [4] ``core_reset``: the core domain is in
       reset
   * - 0x008
     - STREAM_BUSY
     - read
     - bit *n* is 1 while stream channel *n* runs
   * - 0x00C
     - ERROR
     - read
     - [0] a read response was not OKAY. [1] a write response was not OKAY.
       Sticky until ``error_clear`` or a control-domain reset. A non-OKAY
       response that arrives while the control domain is in reset may be
       lost
   * - 0x010
     - LOAD_ADDR_LO
     - read/write
     - [31:5] image byte address bits [31:5]; bits [4:0] read as zero
   * - 0x014
     - LOAD_ADDR_HI
     - read/write
     - [7:0] image byte address bits [39:32]
   * - 0x018
     - LOAD_COUNT
     - read/write
     - [8:0] configuration words per tile, 1 to 256; 0 acts as 1 and
       values above 256 as 256
   * - 0x100 + 0x20 *n*
     - CH_CTRL(*n*)
     - write
     - [0] ``start``. [1] ``gather`` (scalar load channels only). Reads return
       zero
   * - 0x104 + 0x20 *n*
     - CH_BASE_LO(*n*)
     - read/write
     - byte address bits [31:0]; bits [4:2] are used only in gather mode,
       and bits [1:0] are ignored
   * - 0x108 + 0x20 *n*
     - CH_BASE_HI(*n*)
     - read/write
     - [7:0] byte address bits [39:32]
   * - 0x10C + 0x20 *n*
     - CH_COUNT0(*n*)
     - read/write
     - [15:0] beats in each innermost run (gather: requests); 0 acts as 1
   * - 0x110 + 0x20 *n*
     - CH_COUNT1(*n*)
     - read/write
     - [15:0] runs per outer step; 0 acts as 1
   * - 0x114 + 0x20 *n*
     - CH_STRIDE1(*n*)
     - read/write
     - byte distance between runs, two's complement; bits [4:0] read as zero
   * - 0x118 + 0x20 *n*
     - CH_COUNT2(*n*)
     - read/write
     - [15:0] outer steps; 0 acts as 1
   * - 0x11C + 0x20 *n*
     - CH_STRIDE2(*n*)
     - read/write
     - byte distance between outer steps, two's complement; bits [4:0] read
       as zero

The channel registers (CH_BASE_LO to CH_STRIDE2) reset to zero only when
both resets are asserted together. The other registers reset with the
control domain.

Stream channel *n* = 4 *p* + *k* belongs to stream port *p* (column *p*).
Kind *k* is 0 for vector load, 1 for scalar load, 2 for vector store and 3
for scalar store. A channel's registers are locked while it runs, and the
loader's while it is busy: a write then returns SLVERR. CH_CTRL writes to a
running channel, and CTRL ``load_start`` while the loader is busy, are
ignored and return OKAY. ``gather`` on a channel that is not a scalar load is
ignored. Addresses wrap modulo 2^40. The stream ports send no control tokens
and drop the ones they receive.

A unit counts as busy from the accepted start write. From then on its
registers return SLVERR, and its bit reads 1 in STATUS ``load_busy`` or
STREAM_BUSY, until its own busy bit has crossed from ``clk`` (at most three
``clk_ctrl`` cycles). The ``gather`` bit is taken from the CH_CTRL write that
starts the channel. A start written while the core domain is in reset is
lost. A start whose write is taken while ``rst_n`` is low is lost, and one
taken after ``rst_n`` rises runs (either can happen within a ``clk`` cycle
of the rise). A non-OKAY response that arrives in the cycle of ``error_clear`` leaves
its ERROR bit set. When a read and a write of one register execute in the
same ``clk_ctrl`` cycle, the read returns the value before the write.

The slave lowers its ready outputs within 3 ``clk_ctrl`` cycles of
``lite_rst_n`` falling. A transfer in that window can be discarded by the
reset, so reset the AXI4-Lite master together with ``lite_rst_n``.

Concurrent access outcomes
--------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an AXI4-Lite write to a loader register while the loader runs
     - SLVERR, the register keeps its value, the load is not disturbed
   * - an AXI4-Lite write to a channel register while the channel runs
     - SLVERR, the register keeps its value
   * - ``load_start`` while streams run
     - allowed; ``config_run`` falls at the tiles 3 ``clk`` cycles after
       the ``clk_ctrl`` edge that takes the ``load_start`` write, and every
       tile then stops moving flits and firing until the new configuration
       is complete. Streams keep their state and go on when the tiles do
   * - a configuration write while a tile runs
     - cannot happen: the loader lowers ``config_run`` before its first
       write and raises it one cycle after its last
   * - multicast with one selected output out of credit
     - the input keeps the flit and no selected output sends it; it leaves
       on all of them in the first cycle where all hold a credit
   * - two gather requests to one 32-byte line
     - one line fill is issued; both get their word, each stream in its own
       request order
   * - a gather request to a line whose entry frees in the same cycle
     - the request allocates a new entry and a new line fill (the freeing
       entry is not reused by that request)
   * - the buffer swap of a memory unit
     - a buffer becomes readable only when a write pass has completed in
       it, and writable only when a read pass has completed in it; a
       control token cannot overtake the data it marks
   * - read and write generators in one buffer
     - cannot happen: the write generator uses only writable buffers and the
       read generator only readable ones
   * - AXI4 requests from several channels in one cycle
     - served round robin among the requesting channels, loader and line
       fills included; order between channels is free
