Specification
=============

The reconfigurable dataflow compute cluster is one of 32 on a training
accelerator. Eight identical compute-and-memory tiles stand in two rows of
four and pass data over a switched network with credits on every hop. Below
them a strip of shared logic holds four stream ports, a 16-entry coalescer and
a 256-bit AXI4 master, a 32-bit AXI4-Lite slave, the configuration loader and
the test controller. The design follows Plasticine ("Plasticine: A
Reconfigurable Architecture for Parallel Patterns", ISCA 2017, Sections 3 and
4) in its product form ("Plasticine retrospective", Section III), with BF16
lanes, per-hop credits and parallel configuration load. It is built in ASAP7
for 900 MHz at SS, 0.63 V, 100 C.

Ports, registers and the configuration map are in the interface document.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - tile
     - ``rdc_tile``
     - switch box, compute unit, memory unit with eight ``fakeram7_256x32``
       behind ``sram_256x32``, configuration registers
   * - cluster
     - ``rdc_cluster``
     - eight ``rdc_tile`` (one hardened layout placed eight times, all R0)
       and the shared logic

``LANES`` in ``rdc_pkg`` is 1. The architecture allows 1 to 3, and one lane
comes nearest the planned 28,000 cells a tile (runs, First synthesis and the
choice of LANES). Peak throughput is 8 x ``LANES`` = 8 lane operations per
cycle, where a lane
operation is one BF16 multiply with its FP32 accumulate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - tiles, stream ports, coalescer, AXI4 master, loader, links
   * - ``clk_ctrl``
     - ``clk`` divided by 2 in the shared logic
     - 2.222 ns
     - AXI4-Lite slave and its registers
   * - ``test_clk``
     - port ``test_clk``, asynchronous to ``clk``
     - 10 ns
     - test controller
   * - ``shift_phase0`` to ``shift_phase3``
     - Johnson counter on ``test_clk``
     - 40 ns
     - every register in the shift and capture modes

``clk_ctrl`` comes from a divider register behind the clock-divider wrapper.
It toggles on every rising edge of ``clk`` and is never held. In the cycle in
which the control-domain reset is released it is loaded with 0, which can
lengthen a low half of ``clk_ctrl`` but never shortens one. Paths between
``clk`` and ``clk_ctrl`` registers are synchronous and are timed as such.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``clk_ctrl``
   * - ``shift``
     - 1
     - 1
     - ``test_clk``, ``shift_phase0`` to ``shift_phase3``
   * - ``capture``
     - 1
     - 0
     - ``test_clk``, ``shift_phase0`` to ``shift_phase3``

Resets
------

``rst_n`` resets the core domain: tiles, stream ports, coalescer, loader and
the link ``up`` logic. ``lite_rst_n`` resets the control domain: the
AXI4-Lite slave and its registers. Both pass a two-register synchronizer on
``clk`` and are then used synchronously, because ASAP7 scan flip-flops have
no asynchronous reset. The control registers are reset from the ``clk``-side
reset stretched by two ``clk_ctrl`` cycles after the divider load, so they
see clock edges while in reset. Hold ``lite_rst_n`` low for at least 3
``clk_ctrl`` cycles.

The AXI4 master's port stage (its output registers, the outstanding counts
and the list of owed write beats) is reset only in ``clk`` cycles where the
outputs of both reset synchronizers are asserted together. The interconnect must be idle or in reset at
that time. A reset of either domain alone leaves the port stage running, so
the counts stay right for the interconnect, which is not reset with the
cluster.

Core reset alone (``rst_n``)
   Tiles, stream ports, coalescer and loader return to their reset state,
   ``config_run`` falls, and every tile must be configured again. The link
   ports go down (``up`` low) during the reset and for 8 cycles after, and
   ``up`` rises 11 ``clk`` cycles after ``rst_n`` rises. The
   AXI4-Lite registers keep their values and STATUS shows ``core_reset``.
   The port stage keeps every request that the interconnect has not yet
   accepted, with its payload, until it is accepted. It then sends every
   owed write beat with WSTRB 0, ending each burst with WLAST from the list
   of owed burst lengths, and accepts and drops every outstanding read and
   write response. STATUS shows ``quiesce`` meanwhile. Only when nothing is
   outstanding or owed does it take new requests from streams, loader or
   coalescer.

Control reset alone (``lite_rst_n``)
   The AXI4-Lite slave and every control register return to reset values.
   The slave lowers its ready outputs within 3 ``clk_ctrl`` cycles of
   ``lite_rst_n`` falling (the synchronizer's delay). A transfer taken in
   that window can be completed or discarded, so the AXI4-Lite master must
   be reset together with ``lite_rst_n``. From then on it accepts no transfer until two
   ``clk_ctrl`` cycles after the reset ends. A loader run already started keeps its own copy of its
   settings and finishes. The stream channel registers are not reset by a
   control reset alone. They return to zero only while both synchronized
   resets are asserted, as the port stage does, so a running channel
   finishes with its settings unchanged. ``config_run`` is unchanged, so
   tiles keep running.

Links and credits
-----------------

Every switch port, inside the cluster and across its edge, carries the
vector, scalar and control networks in each direction (interface, Link
signals).

- A sender keeps a credit count of 0 to 4 for each network and sends only
  while it is above zero.
- A receiver has a 4-entry input FIFO for each network. An empty FIFO is
  bypassed, so a flit moves from one output register to the next in one
  cycle.
- A receiver pulses its credit wire from a register, in the cycle after an
  entry leaves (or a bypassed flit moves on). The sender adds the credit at
  the end of that cycle, so it can use it two cycles after the pop. A credit
  therefore returns at most 4 cycles after its flit was sent, and 4 entries
  sustain one flit per cycle.
- Each side drives ``up`` from a register. It holds ``up`` low while it is in
  reset and for 8 cycles after. Each side also keeps its link state in a
  register, which is high in a cycle when both ``up`` wires were high in the
  cycle before, and low while the side is in reset. Both sides sample the
  same two wires at the same edge, so they agree on the link state in every
  cycle except the one after a reset of either side.
- A sender takes a flit off its credit count in the cycle after it sends it,
  from its registered valid, and can send while its count less the flit sent
  in the previous cycle is above zero. So no link input reaches a credit
  counter, and a flit that crosses the tile needs only the bypass, the route
  mux and the output register in its cycle.
- In a cycle where its link state is low, a side empties its input FIFOs,
  drops arriving flits and credits, and holds its credits at zero. A sender
  loads 4 credits at the end of the first cycle where its link state is
  high, and can send from the next cycle. A receiver accepts a flit in that
  first cycle too.
- Flits in flight when a link goes down are lost. This includes a flit sent
  in the cycle after the peer entered reset. Software must restart the
  streams on both sides of a link that went down.
- A flit that waits in an input FIFO for an output whose link is down is
  kept, and leaves on that output once the link is up again. Drain or reset
  the tiles that feed a stream before you restart it.

The Murphi model of the link (``model/link.m``) checks credit conservation,
in-order delivery without loss or duplication while the link stays up, that
both sides load their credits in the same cycle, that the two link states
differ only in the cycle after a reset, and that a sender waits at
most 2 cycles for a credit when its peer takes every flit. A 3-entry FIFO
with 4 credits overflows in the model, and 2 credits do not sustain one flit
per cycle. The 8-cycle ``up`` hold is margin: the model also passes with a
hold of one cycle.

The switch's local port obeys the same rules toward the compute unit's
operand FIFOs and the local vector FIFO of the memory unit write port. The
local port is up whenever the tile is out of reset.

Tile
----

Switch box
~~~~~~~~~~

Five ports (north, east, south, west, local) carry the three networks. The
configuration gives each output of each network a source port or none. A hop
is one cycle: route select, credit check and output register. An input moves
when every output that selects it holds a credit. It then enters all of them
at once. The local output's scalar network feeds the compute unit's scalar
operand FIFO, and its vector network feeds the compute unit's vector operand
FIFO or the memory unit's write port. The local input takes the compute
unit's result queue on the vector or the scalar network, the memory unit's
read-return queue on the vector network, and the memory unit's buffer-ready
tokens on the control network, as configured.

Compute unit
~~~~~~~~~~~~

``LANES`` lanes of 32 bits. Operand A comes from the memory unit's
read-return queue or from the vector operand FIFO. Operand B comes from the
scalar operand FIFO (broadcast to every lane) or the vector operand FIFO.
Both FIFOs hold 4 entries. Results enter a 12-entry result queue, which
drains into the switch's local input.

The unit fires when it is enabled, ``config_run`` is high, both operands are
present, and, if the firing makes a result, the result queue has room for
every result in flight. The unit counts that room itself (12 minus queued
minus in-flight results), so an accumulation of any length never waits for a
credit and the pipeline never stalls.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - operand select, integer ALU, BF16 mantissa multiply and exponent add
   * - 2
     - product normalized to FP32, which is exact
   * - 3
     - FP32 add, align and add
   * - 4
     - FP32 add, normalize and round, partial-sum write
   * - 5, 6
     - each lane's two partial sums added (FP32, two stages)
   * - 7, 8
     - cross-lane reduction and lane shift (two stages for each level of the
       tree: none for one lane, one level for two, two levels in stages 7 to
       10 for three)
   * - last
     - result queue write

Number formats
   BF16 is the upper half of an FP32 number: sign, 8 exponent bits, 7
   fraction bits. A BF16 operand is bits [15:0] of a lane word. Bits [31:16]
   are ignored. Subnormal inputs and results are flushed to zero of the same
   sign. Exponent overflow gives infinity. A NaN input, infinity times zero,
   and the sum of infinities of opposite sign give the canonical NaN
   0x7FC00000. A zero or flushed product has the sign of a xor b, and
   infinity times a subnormal operand gives the canonical NaN, because the
   subnormal is flushed to zero first.

Multiply
   The product of two BF16 numbers has at most 16 significant bits and is
   exact in FP32. A product whose exponent falls below the normal range is
   flushed to zero.

Add
   FP32 addition rounds to nearest, ties to even, then flushes a subnormal
   result to zero. The sum of two zeros is -0 only if both are -0. An exact
   zero sum of nonzero operands is +0. A sum is flushed exactly when its exact
   value is below 2^-126 in magnitude. Such a sum is always exact, so
   rounding never changes a flushed result. An overflowing sum gives infinity
   with the sign of the exact sum.

Accumulate (FMAC)
   Each lane keeps two partial sums, because the FP32 add takes two cycles.
   Product *k* of an accumulation (from 0) is added to partial sum *k* mod 2.
   The first product of each partial sum is added to +0. At the end of the
   accumulation the lane result is partial sum 0 plus partial sum 1 (partial
   sum 1 is +0 when the count is 1). With ``reduce``, the lanes' results are
   added as lane 0 + lane 1 for two lanes, and (lane 0 + lane 1) + lane 2
   for three. With one lane ``reduce`` returns the lane result unchanged.
   ``reduce`` has no effect on other opcodes. Stage 5 and the reduction stages are separate adders, so the
   next accumulation starts in the cycle after the last product of the
   previous one.

Every operation has the same latency, so results enter the result queue in
firing order, also across a configuration change. A result can leave the
queue 9 cycles after its firing with two lanes (7 with one, 11 with three).
The unit counts a result from its firing until its last flit leaves the
queue, and a firing that makes a result needs fewer than 12 counted in that
cycle. The operand FIFOs are not bypassed: a flit can fire in the cycle after
it arrives, which still sustains one firing per cycle. An operand pair on a
tile's link inputs in cycle *t* gives its result on a link output of that
tile in cycle *t* + 10 with one lane.

While ``config_run`` is low the unit keeps its place in an accumulation.
While ``enable`` is low the product count is held at zero, so the first FMAC
firing after ``enable`` rises starts a new accumulation.

The reference model (``model/rdc_model.py``) fixes the order of every
addition, and the testbench compares every result with it bit for bit.

Memory unit
~~~~~~~~~~~

Eight single-port 256 x 32 SRAMs form 4 banks by 2 buffers, 4 KB per buffer.
The write address generator fills one buffer while the read address
generator reads the other, so one ``LANES``-wide read and one write happen in
every cycle without conflict.

Banking maps a buffer word address *w* to a bank and a row:

.. list-table::
   :header-rows: 1

   * - banking
     - bank
     - row
     - capacity
   * - linear
     - *w* mod 4
     - *w* div 4
     - 1,024 words
   * - strided
     - *w* mod 4
     - *w* div 4
     - 1,024 words
   * - duplicated, lane 0
     - *w* mod 2
     - *w* div 2
     - 512 words
   * - duplicated, lane 1
     - 2 + (*w* mod 2)
     - *w* div 2
     - 512 words

Linear banking puts lane *i* at address + *i*. Strided banking puts it at
address + *i* x ``lane_stride``. The lanes fall in distinct banks exactly
when ``lane_stride`` mod 4 is 1, 2 or 3 for two lanes (1 or 3 for three
lanes). Duplicated banking writes every word to both copies, so any two words
can be read in one cycle. It serves two lanes. With one lane, reads use the
first copy. If two lanes of
one access map to one bank, the bank is addressed by the lower lane, and the
higher lane reads that word or, for a write, is not written. A ``lane_stride``
of 0 falls under the same rule. Lane addresses wrap modulo the buffer size,
like the address of a pass, and in duplicated banking ``read_base`` and
``write_base`` are taken modulo 512.

A buffer becomes readable when a write pass has completed in it, and
writable again when a read pass has completed in it. The write generator
starts in buffer 0 and the read generator waits for buffer 0, and each moves
to the other buffer after every pass. When a buffer becomes readable, the
memory unit makes a control token whose value is the buffer number.

The read path is the address generator register, bank mapping, the SRAM,
the read data register at once, the bank crossbar and its output register,
then the switch output register, so a read reaches the switch within 5
cycles of its address. The crossbar feeds an 8-entry read-return queue,
bypassed when empty, whose free entries the read generator counts itself.
It issues only while queued reads and reads in flight (SRAM, read data
register and crossbar register) number fewer than 8, and a freed entry can
be used by the next cycle's read, so reads sustain one per cycle. A read
issued with the pipeline empty is at the queue output 3 cycles after its
address and in the switch output register one cycle later.

The memory unit issues nothing until ``config_run`` has been high for one
full cycle. The local vector write FIFO is not bypassed. Its flits wait
while ``write_enable`` is 0, and each returns a credit in the cycle after it
is written.

With ``tokens_to_switch`` set, up to two buffer-ready tokens (bits [7:1]
zero) wait for the switch, and the write that completes a pass is held while
both wait, so no token is lost. With ``read_waits_token`` set, the read
generator takes one token, of any value, in the cycle it issues the first
read of each pass. With it clear, tokens are dropped on arrival, each
returning its credit in the next cycle. While ``config_run`` is low, arriving
tokens are kept.

Shared logic
------------

Stream ports
~~~~~~~~~~~~

Four stream ports, one per column, are the far side of the south links of
the lower tiles, with the same credits and ``up`` wires. Each has four
channels (interface, Register map): vector load, scalar load, vector store
and scalar store. A channel reads its settings from the channel registers
throughout its run. They cannot change meanwhile, because writes to a running
channel's registers are refused. A load channel reads the beats that its counters give and
sends them to the tile, as ``256 / VEC_BITS`` vector flits (rounded down) or
8 scalar flits per beat, the lowest bits first. A store channel packs the
flits that the tile sends on its network into beats in the same order and
writes them. A channel is busy from ``start`` until its last flit has been
sent (load) or its last write response has arrived (store).

A load channel issues a read only when its buffer has room for the whole
burst, and a store channel issues a write address only when all the burst's
data is in its buffer. So no burst can hold the AXI4 data channels while a
tile waits for another stream. The scalar load channel buffers 5 beats, and
the vector load and store channels buffer 2, so bursts are 1 or 2 beats
long. A load channel issues a read as soon as one beat of its buffer is
free, which lets the buffer refill while it drains.

A load channel issues a 2-beat burst when two buffer beats are free and the
next beat is in the same run and 4 KB page, and otherwise 1 beat. A store
channel writes 2 beats together when both are held and consecutive in
one 4 KB page, and a single beat once the next beat cannot join it. It keeps
up to 15 bursts waiting for their responses.

In gather mode the scalar load channel of a port takes element indices from
the scalar flits that the tile sends to the port (the scalar store channel is
then idle), reads the word at ``base + 4 x index`` through the coalescer, and
sends the words back on the scalar network in request order. Only
CH_COUNT0 is used in gather mode: it is the number of indices taken. Each
index is an unsigned 32-bit word index. While a gather runs, the tile's
scalar flits are indices, and a scalar store channel started meanwhile takes
no flits until the gather ends.

Coalescer
~~~~~~~~~

Sixteen entries, each holding one 32-byte line address, its data once it has
arrived, and the count of requests waiting on it. The coalescer looks up a
request in one stage and allocates in the next. A request that matches a
live entry joins it. Otherwise it takes a free entry and issues a single-beat
line fill with ID 9. The allocate stage sees an entry allocated by the
request just ahead (back-to-back requests to one line join one entry), and
sees an entry that frees in the lookup's cycle as free (the request then
allocates anew). An entry frees when its data has arrived and its last
waiting request has been answered. With all 16 entries live, a new line
waits. The coalescer keeps each port's gathers in request order in a
16-entry queue of entry numbers and word offsets. It answers one gather per
cycle over the four stream ports, round robin among the ports whose head
gather has its data and whose answer buffer has room. The choice is
registered, then the chosen word is read from the entry data and registered
beside it, then written into the port's 5-entry answer buffer, and it can leave on the scalar network three cycles after
the choice, when the link holds a credit. The coalescer counts the free entries of each
answer buffer itself, and an entry counts as free again two cycles after its
word is sent. That loop takes 5 cycles, so 5 entries sustain one answer per
cycle at a port. A tile that stops taking gather answers can therefore hold
entries live and make other ports' new lines wait.

A stream port registers each index before it adds the base, and hands each
request to a slot of its own beside the coalescer, which the lookup stage
empties. The port sees only that slot's registered state, so it issues at
most one gather request every second cycle.

The Murphi model of the coalescer (``model/coalescer.m``) follows the RTL
cycle for cycle from the request slots to the registered answer word. It
holds the slots, the lookup and allocate stages with both bypasses, each
port's order queue with its head, the registered choice and the registered
word. An entry's waiting count drops in the cycle its word is read, one cycle
after the choice, and the entry frees in that cycle. The model runs 2
entries, 3 line addresses, 2 ports and at most 2 gathers per port between
its slot and its answer buffer. It checks that every gather gets its own
line's data, each port's answers come in request order, no entry frees while
a gather waits on it or has its word still to be read, no two live entries
hold one line, and every state can drain. Any message or state that the
model does not expect, such as a line fill for a free entry, is an error.

The model leaves out the answer buffer credits and both round-robin
pointers. Its answer choice may pass over an eligible head in any cycle,
which covers a full answer buffer, and its lookup may take any full slot.
Line fills may return in any order from the cycle after allocation, so the
fill order, the AXI4 arbiter and the port stage are left out. Word offsets,
the stream port's index register and core reset are not modelled either.

You run it with ``make model``. It finds no error in 44,050 states and
181,366 rules fired, in about 11 s on 4 threads. With 3 gathers per port it
also finds none, in 621,556 states and 249 s, which is too close to the
300 s limit for routine runs. Without the bypass for an entry that frees in
the lookup's cycle, it finds this case in 8 cycles. In cycle 1 port 0
requests line 1 and port 1 requests line 0. Port 0 then requests line 0 in
cycle 3, which joins port 1's entry, and port 1 requests line 1 in cycle 5.
Port 0's gather on line 1 is chosen in cycle 6 and its word is read in cycle
7, which frees entry 0 in the cycle port 1's request for line 1 is looked
up, so in cycle 8 the request would join a free entry.

AXI4 master
~~~~~~~~~~~

Requests from the 8 load channels, the loader and the coalescer share the
read address channel, and the 8 store channels share the write address and
data channels, in round-robin order. Each requester hands its request to a
slot of its own beside the arbiter, and the arbiter chooses among the full
slots. A requester sees only its slot's registered state, so it issues at
most one request every second cycle. Write data follows write addresses in
order. The port stage holds each request in its output register until
accepted, under the reset described in Resets. Behind each of the AR, AW and
W output registers it has a skid register, and it takes a request or beat
whenever that register is empty, so its readies toward the arbiters come
from registers and the AXI4 ready inputs reach no further than the port
stage. A core reset drops a request that waits in an AR or AW skid register
and clears the strobes of a beat in the W skid register, because the
interconnect has not seen them. A burst joins the list of owed bursts when
its address enters the output register. A burst leaves the list when its
last beat enters the W output or skid register, and the list holds up to 4
bursts. Write data may go out before its address is accepted, which AXI4
allows. RREADY and BREADY are high whenever the port stage is out of reset,
because every read destination has reserved its room. ``read_error`` and
``write_error`` also count responses dropped during the drain.

AXI4-Lite slave and loader
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``clk_ctrl`` and holds the control, status, loader and
stream registers. The loader runs on ``clk``. On ``load_start`` it lowers
``config_run``, reads ``LOAD_COUNT`` beats from ``LOAD_ADDR`` in bursts of up
to 16 that never cross a 4 KB boundary, and writes beat *a* to
configuration address *a* of every tile, the
word for tile *t* in bits [32t+31:32t]. One cycle after the last write it
raises ``config_run``. ``s_axil_phase`` is a registered output on ``clk``
that is high in the ``clk`` cycles that begin with a rising edge of
``clk_ctrl``.

Test controller
~~~~~~~~~~~~~~~

A 2-bit Johnson counter on ``test_clk`` makes the four shift phases, each
with a 40 ns period and 50% duty, 10 ns apart: ``shift_phase0`` to
``shift_phase3`` rise at ``test_clk`` edges 0, 1, 2 and 3 of each group of
four. The counter is held in reset while ``test_mode`` is low. Clock
multiplexers behind a wrapper select ``shift_phase`` *c* for the tiles of
column *c* and the link side of stream port *c*, and ``shift_phase0`` for the
rest of the shared logic, while ``test_mode`` is high.

Give ``test_clk`` at least one rising edge with ``test_mode`` low before
shifting. ``shift_phase0`` then rises on the first ``test_clk`` edge after
``test_mode`` rises.

``scan_en`` is sampled on the falling edge of ``test_clk`` that lies between
the rising edges of ``shift_phase3`` and ``shift_phase0``, and the sampled
value drives every register's scan enable. A change of ``scan_en`` therefore
takes effect for all four columns at the same point of the shift cycle.
The tester changes ``scan_en`` at least 2 ns before that falling edge. The
sampled value is ANDed with ``test_mode`` before it leaves the test
controller, so every scan enable of the strip and the tiles is 0 in the
functional mode, whatever the sampling register holds.

Clock tree and insertion delay
------------------------------

The insertion delay from the ``clk`` pin to any register or SRAM clock pin
is at most 600 ps at every corner, and at most 700 ps on ``clk_ctrl``, so the
chip tree can balance all 32 clusters. The budget is split as 270 ps for the
cluster tree up to a tile's clock pin, including the test multiplexer, 280 ps
for the tile's own tree, and 50 ps in hand. The SRAM clock pins join the
register tree of their tile. The cluster's own registers are balanced to the
tile registers' mean arrival within 30 ps, all but the divider register and
its lockup latch (Root).

The clock enters at the ``clk`` pin in the middle of the south edge and
reaches the registers through three trees that share only a root buffer
beside the pin. The tile trunk carries it along the top of the strip to the
four column multiplexers and on to the eight tile clock pins. The strip tree
carries it through the shared multiplexer to one tree for each region of the
strip (Floorplan, Strip regions). The control clock leaves the divider beside
the root and has a tree of its own. Every cell and wire above the regions'
trees has a fixed place, given below, and delay cells at a few named points
bring the three trees to one arrival at the registers. The tree stage builds
this structure (Building and checking). Figures are estimates unless they are
marked as measured. The measured ones come from tree trial 7, the first
complete build, on the cluster that the flow placed at commit c00c2b3, with
the placement estimate, which prices every clock wire as M5 as every stage of
the flow does.

The tree of run 23 (runs, Cluster back end, Fifth pass) missed every limit at
SS on extracted wires: tile clock pins at 386.6 to 463.7 ps, ``clk`` registers
at 744.1 ps flat and ``clk_ctrl`` registers at 762.4 ps. Its final database,
read with its extracted parasitics at SS, shows three causes. The builder
balanced about 300 clock gates and 3,272 ungated registers as one tree of path
depth 6 to 7 below the shared multiplexer, with each gate's subtree below that,
and put 10 delay buffers (about 245 ps) in front of the ungated registers to
match the gated branches. The control clock passed the divider's buffer, about
110 um of wire to the control multiplexer and 5 more delay buffers before a
tree over control registers spread across the strip. The wire from each lower
tile's column to the upper tile's pin was routed up a channel beside the tile,
225 um for a 117 um span, and that stage, with the buffer at its end, took
120 ps at SS and 107 ps at FF, so the upper tiles clocked late, and later
still at FF.

Root
~~~~

The ``clk`` pin sits at (250.86, 0) um on M5. The root buffer, a BUFx24,
stands beside it at (250.9, 3) um and drives two loads: the riser of the tile
trunk and the functional input of the shared multiplexer
(``u_clock_mux_shared``), which is placed beside it. The shared multiplexer
drives the strip root buffer and the clock pin of the divider register
(``u_clock_divider``). The divider register, its output inverter, its BUFx12
buffer, its lockup latch and the control multiplexer
(``u_clock_mux_control``) are placed together within 10 um of the root
buffer. The cells of the divider's next value and the lockup latch that reads
its output are moved there with it, since placement left them about 45 um
away, and that output wire made the divider 70 ps slower at SS than planned
(tree trial 5).

The divider register is a scan flip-flop of the shared logic and must see
``shift_phase0`` in the test modes, so it is clocked behind the shared
multiplexer rather than from the root buffer itself. ``clk_ctrl`` therefore
leaves the divider's buffer about 183 ps (nominal) after the ``clk`` pin at
SS (estimate, the first four rows of the control clock's budget below).

The divider register itself clocks 416 to 418 ps (SS) and 270 to 275 ps (FF)
before the strip's other registers. Its output feeds only its own input and
the clock, so no functional path sees this, and its load input, which comes
from registers that clock later, still has about 660 ps at SS. Its scan
output would need about 425 ps (SS) and 285 ps (FF) of data delay to hold at
the next register of its chain, in shift as in the functional mode. The
stitcher therefore puts a ``DLLx1`` lockup latch behind the divider's scan
output, clocked from the divider's own clock net and placed beside it. The
latch holds the bit while that clock is high, so the next register takes it
half a cycle later. The divider and this latch are the only own registers
held out of the 30 ps window.

Tile trunk
~~~~~~~~~~

The tile trunk is an H on the upper layers, so that the four column
multiplexers see the same cells and the same wire. The riser runs 8 um east
on M6 and 90 um north on M7 to two trunk drivers (BUFx16f) at
(258.86, 94) um, the midpoint between the two pairs of columns. Each trunk
driver drives a 123.9 um branch on M6 along the top of the strip to a pair
driver (BUFx16f), and each pair driver drives two 61.8 um column wires on M6 to
the multiplexers of its two columns. Column *c*'s multiplexer
(``u_clock_mux_column``\ *c*, an AO22x2) stands under the clock pins of both
tiles of its column.

.. list-table::
   :header-rows: 1

   * - column
     - pin x (um)
     - pair driver (um)
     - multiplexer (um)
   * - 0
     - 73.21
     - (134.99, 94)
     - (73.21, 95.5)
   * - 1
     - 196.76
     - (134.99, 94)
     - (196.76, 95.5)
   * - 2
     - 320.75
     - (382.74, 94)
     - (320.75, 95.5)
   * - 3
     - 444.73
     - (382.74, 94)
     - (444.73, 95.5)

The positions are those of run 23's layout. Its tiles stand at x = 8.208,
131.76, 255.744 and 379.728 um and y = 99.36 and 224.64 um, each with its
clock pin 65.004 um east of its origin on its south edge. That layout snapped
the tiles to its placement grid, so the strip is 99.36 um tall rather than
the 100.2 um of the floorplan's sizing, the channels across are 9.61 and
10.04 um wide and the channel between the rows is 11.34 um. The trunk script
finds every position by query, so only the lengths given here change with
the floorplan.

Each multiplexer drives two branches in the top row of the strip. The lower
tile's branch is two delay cells (BUFx4) and a pin buffer (BUFx12) at
(*x*, 97.5) um, which drives 2 um of M5 to the lower tile's clock pin at
(*x*, 99.36) um. The upper tile's branch is a crossing driver (BUFx24) beside
that pin buffer, whose wire rises to M7 and runs straight north over the lower
tile for 125 um to a pin buffer (BUFx12) in the channel between the rows at
(*x*, 222.5) um, 2 um below the upper tile's clock pin at (*x*, 224.64) um.
The tile's clock pin is 8.8 fF at SS and 9.3 fF at FF (its Liberty views of
run 23), so each pin buffer drives 9.2 to 9.6 fF. The tile has no shapes on
M7, and the M7 track at each pin's x is clear of the supply straps (the
nearest strap edge is 0.45 um away, at column 1, in run 23's layout).

Both tiles of a column share every cell and wire up to the multiplexer. Below
it the upper branch has the crossing driver and 125 um of wire more, and the
lower branch has the two delay cells instead. At SS the lower pin is then
5 ps ahead of the upper one (247 against 252 ps, estimates). Wire delay does
not shrink at FF as cell delay does, so at FF the upper pin is 12 ps behind
the lower one (184 against 172 ps, estimates).

The far end of each branch sees about 52 ps of slew at TT by the slew formula
of the budget below (60 ps if the wire were 10% longer), and the pair
drivers' rows are taken at that slew. Sign-off's 60 ps limit applies to
register clock pins only. A buffer input on the trunk is held to the Liberty
limit of 320 ps.

Strip tree
~~~~~~~~~~

The strip's registers are clocked by one tree for each region. Each clock
gate is placed at the centre of the registers that it drives, inside its
unit's region, and sized for them before the tree is built. The gates drive 9
to 264 registers. Half of them drive 32 to 35, and the coalescer's entries,
the stream ports' load slots and the AXI4 port drive 256 to 263, so the tree
under a large gate is a small tree of its own: a root, a level and leaf
buffers of 20. Each region's tree is built by the tree builder from the net
after the region's delay chain, over the region's gates and ungated
registers. The builder places its root buffer (BUFx16f) at the centre of the
region's registers, builds an H of BUFx12 down to leaf buffers (BUFx8), and
puts a buffer of its own in front of the ungated registers to match the gated
ones.

The memory core's region spans the strip's width. One tree over it took four
H levels and three balancing buffers above its gates, and its registers
clocked 105 ps apart and 190 ps after the tile registers' mean at SS (tree
trial 3). The memory core is therefore clocked as four quarters, split where
each holds a quarter of the core's clock gates and ungated registers, a gate
counted at its registers' centre. Split under the tile columns instead, the
quarters of the strip of runs 38 to 40 held 61, 490, 831 and 234 clock pins,
and the third quarter's tree was four stages deeper than the second's, so that
its registers clocked 85.6 ps after the tile registers' mean at SS with its
chain at one cell and its latest register at 630.2 ps. Split by load (tree
trial 9), the quarters hold 372 to 489 clock pins each, sit 20.0 to 31.2 ps
after the tile registers' mean at SS with their chains at one cell, and the
latest strip register clocks at 567.7 ps.

A strip root buffer (BUFx16f) beside the shared multiplexer drives an H
trunk of the same form as the tile trunk, and the loader's chain. The trunk
runs at the memory core's centre height, 47.8 um, and feeds the chains of the
four memory-core quarters. It has a riser on M7 beside the tile trunk's
riser, two trunk drivers at x = 258.86 um, 123.9 um branches on M6 to two
pair drivers at x = 134.99 and 382.74 um, and 61.8 um column wires on M6 to
the chains under the columns. The stream-port regions, the top 6.2 um of the
strip (92.07 to 98.28 um), hold the link side of each stream port, which
runs on its column's clock. Each of their chains starts at its column
multiplexer, a few um above the region.

Every region root is preceded by a delay chain of BUFx4 that brings the
region's registers to the tile registers' mean arrival. The loader lies close
to the root, and a chain of cells alone would speed up from SS to FF more than
the tile path, whose trunk and crossing carry wire. Its chain therefore ends in
two BUFx12 in series, each driving a fixed M6 wire of 120 um to the next cell,
out along the band and back. The memory-core quarters are fed over the band
trunk's wire and need no delay wire. The tree stage sets every chain's count
at SS and FF together. In tree trial 7 the memory-core quarters have 1 or 2
cells and the loader 3 (planned: 4 at the loader, and 4 with two 130 um delay
wires at the whole memory core). The stream-port chains, which start at the
column multiplexers, are planned at 7 cells. A delay cell moves a region by
about 22 ps at SS and 14 ps at FF.

The few ``clk`` registers beside the AXI4-Lite slave, and every register
placed outside a region, join the nearest region's tree. If you move a region,
the balance finds its cell count again, and only the wire lengths given here
change.

Control clock
~~~~~~~~~~~~~

The control multiplexer drives a chain of delay cells and a control trunk
driver (BUFx16f), which drives the wire to the root of the control
registers' region beside the memory core (85 um planned, 109 um from the
driver to the centre of the region's registers in tree trial 7). The tree
below has the form of a region tree. The chain brings the ``clk_ctrl``
registers to the mean arrival of the strip's ``clk`` registers, with which
they exchange data through the loader and the stream channel registers. It
was planned with 3 cells, and the tree stage sets it like a region chain.
Measured, no cell is best, because the path through the divider is slower
than planned at SS, and the chain may be empty.

Budget
~~~~~~

Each cell delay is read from the kit's NLDM tables (``asap7sc7p5t_*_nldm``, SS
at 0.63 V and 100 C, FF at 0.77 V and 0 C) for a rising output, at the input
slew and load of its stage. Each wire delay is the Elmore delay R x (C/2 +
load), with the figures of ``setRC.tcl`` per um (M5 19.30 ohm and 0.172 fF, M6
11.86 ohm and 0.176 fF, M7 12.53 ohm and 0.147 fF) and 83 ohm for each stack
of vias between M1 and M7. The crossing, for example, is 1.57 kohm and 18.4 fF
of M7, 1.73 kohm with its vias, and with the 1.2 fF pin buffer input it takes
1.73 x (9.2 + 1.2) = 18 ps at either corner. The slew at the far end of a wire
is the square root of the driver's slew squared plus (2.2 x Elmore) squared.
The port stage is the constraints' driving cell (BUFx4) at the port's load
less its delay at no load, as the timer applies it. Rows are nominal, and each
sum is multiplied by 1.05, the late derate, as ``check_clock_tree`` reads
arrivals. The trunk cells and delay cells are SLVT. The region trees and the
gates are LVT, from the builder's cell list.

The method agrees with run 23's measured stages. A BUFx12 pin buffer at
9.0 fF and 22 ps of input slew reads 30.2 ps from the tables against 30.5 ps
measured (nominal). Run 23's routed crossing net (225 um of M4 and M5) was
extracted at 35.8 fF and 4.92 kohm, and the ``setRC.tcl`` figures give it
40.3 fF and about 4.6 kohm with its vias. They are 6.5% low on resistance and
12.6% high on capacitance, so the wire estimates lean about 5% to the slow
side.

.. list-table:: Tile clock path (ps, estimates except the measured tile tree)
   :header-rows: 1

   * - stage
     - cell or wire
     - lower, SS
     - lower, FF
     - upper, SS
     - upper, FF
   * - ``clk`` port
     - driving cell of the constraints
     - 6
     - 3
     - 6
     - 3
   * - root buffer
     - BUFx24
     - 27
     - 17
     - 27
     - 17
   * - riser
     - 98 um, M6 and M7
     - 17
     - 18
     - 17
     - 18
   * - trunk driver
     - BUFx16f
     - 29
     - 19
     - 29
     - 19
   * - branch
     - 123.9 um, M6
     - 22
     - 22
     - 22
     - 22
   * - pair driver
     - BUFx16f
     - 30
     - 19
     - 30
     - 19
   * - column wire
     - 61.8 um, M6
     - 5
     - 5
     - 5
     - 5
   * - column multiplexer
     - AO22x2, A1 to Y
     - 28
     - 17
     - 28
     - 17
   * - delay cells
     - 2 x BUFx4
     - 47
     - 29
     -
     -
   * - crossing driver
     - BUFx24
     -
     -
     - 28
     - 17
   * - crossing
     - 125 um, M7
     -
     -
     - 18
     - 18
   * - pin buffer
     - BUFx12 and 2 um of M5, 9.2 to 9.6 fF
     - 24
     - 15
     - 30
     - 20
   * - sum
     -
     - 235
     - 164
     - 240
     - 175
   * - tile clock pin
     - sum x 1.05, limit 270
     - 247
     - 172
     - 252
     - 184
   * - tile tree, mean (measured)
     - signed-off tile, extracted
     - 228.4
     - 134.4
     - 228.4
     - 134.4
   * - tile tree, latest (measured)
     - signed-off tile, extracted
     - 246.5
     - 146.6
     - 246.5
     - 146.6
   * - latest tile register
     - limit 600
     - 493.2
     - 318.8
     - 498.5
     - 330.4

The tile registers' mean arrival, the pins' mean plus the tile's mean, is
477.8 ps at SS and 312.4 ps at FF (estimates). The strip's regions are
balanced to it.

.. list-table:: Strip clock path (ps, estimates)
   :header-rows: 1

   * - stage
     - cell or wire
     - memory core, SS
     - memory core, FF
     - loader, SS
     - loader, FF
   * - ``clk`` port and root buffer
     - as the tile path
     - 33
     - 20
     - 33
     - 20
   * - shared multiplexer
     - AO22x2, 4 um from the root
     - 27
     - 16
     - 27
     - 16
   * - strip root buffer
     - BUFx16f, with the wire to a lower-band region
     - 27
     - 17
     - 34
     - 24
   * - delay cells
     - 4 and 4 x BUFx4
     - 86
     - 55
     - 88
     - 56
   * - delay wire
     - 2 x BUFx12, 2 x 130 or 2 x 120 um of M6, and the slower edge at the
       region root
     - 120
     - 92
     - 111
     - 85
   * - region root
     - BUFx16f and wire
     - 30
     - 19
     - 30
     - 19
   * - region level 1
     - BUFx12, four loads over 40 um
     - 34
     - 21
     - 34
     - 21
   * - region level 2
     - BUFx12, five gates over 25 um
     - 35
     - 20
     - 35
     - 20
   * - clock gate
     - ICGx4
     - 27
     - 15
     - 27
     - 15
   * - leaf buffer
     - BUFx8, 20 registers over 50 um, 18 fF
     - 39
     - 22
     - 39
     - 22
   * - sum
     -
     - 458
     - 297
     - 458
     - 298
   * - registers
     - sum x 1.05
     - 481
     - 312
     - 481
     - 313
   * - offset from the tile registers' mean
     - limit 30
     - +3
     - -1
     - +3
     - +1

An ungated register's branch has a balancing buffer from the builder in place
of the gate. The delay-cell counts are the ones that make the larger of the
SS and FF offsets smallest, which leaves at least 25 ps of the 30 ps window
for a region's own spread at either corner. The window is held against the
tile registers' mean, as ``check_clock_tree`` measures it. The latest tile
registers, in the upper tiles, clock 18 ps after the lower band's regions at
both corners. That difference is no part of the window, and the hold
figures of Variation below include it.

The link side of each stream port is clocked by its column's clock, and its
region's chain starts at the column multiplexer, so that it shares every
cell with its column's tiles up to there. In the test modes it is then the
only group of cluster registers on its column's shift phase, and the link
budgets of that phase count from its mean (Timing budgets). An input delay
gets no credit for the clock path that its reference shares with the tile
pin, and the upper tile's inputs sit on the later pin of the column, so the
chain aims 20 ps after the tile registers' mean, and the tree stage stops if
a stream region's mean at FF falls outside -10 to +30 ps of it. Below that window the link inputs of its phase would miss hold at FF in
the test modes, and above it their outputs would.

.. list-table:: Stream region clock path (ps, estimates)
   :header-rows: 1

   * - stage
     - cell or wire
     - SS
     - FF
   * - ``clk`` port to column multiplexer
     - as the tile path
     - 164
     - 120
   * - delay cells
     - 7 x BUFx4
     - 154
     - 98
   * - region tree
     - root, two levels, gate and leaf buffer as above
     - 165
     - 97
   * - sum
     -
     - 483
     - 315
   * - registers
     - sum x 1.05
     - 507
     - 331
   * - offset from the tile registers' mean
     - window -10 to +30 at FF
     - +29
     - +18

.. list-table:: Control clock path (ps, estimates)
   :header-rows: 1

   * - stage
     - cell or wire
     - SS
     - FF
   * - ``clk`` port, root buffer and shared multiplexer
     - as the strip path
     - 60
     - 36
   * - divider register
     - SDFHx1, CLK to QN
     - 69
     - 36
   * - divider output inverter
     - INVx1
     - 29
     - 13
   * - divider buffer, where ``clk_ctrl`` is defined
     - BUFx12
     - 25
     - 14
   * - control multiplexer
     - AO22x2, A1 to Y
     - 19
     - 12
   * - delay cells
     - 3 x BUFx4
     - 66
     - 42
   * - control trunk
     - BUFx16f and 85 um of M6
     - 34
     - 26
   * - region root
     - BUFx16f and wire
     - 34
     - 22
   * - levels 1 and 2
     - 2 x BUFx12 and wire
     - 69
     - 41
   * - clock gate
     - ICGx4
     - 27
     - 15
   * - leaf buffer
     - BUFx8, 20 registers
     - 39
     - 22
   * - sum
     -
     - 471
     - 279
   * - ``clk_ctrl`` registers
     - sum x 1.05, limit 700
     - 495
     - 293

Against the strip registers' mean over its six regions (479.5 ps at SS and
309.2 ps at FF), the ``clk_ctrl`` registers are 15 ps late at SS and 16 ps
early at FF (estimates). The control path carries little wire, and no other
count of delay cells does better: two cells leave them 31 ps early at FF,
four 38 ps late at SS.

.. list-table:: Budget against the limits (ps, estimates)
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - margin
   * - tile clock pins
     - 247 to 252
     - 172 to 184
     - 270
     - 18 at SS
   * - latest tile register
     - 498.5
     - 330.4
     - 600
     - 101.5 at SS
   * - strip regions, from the tile registers' mean
     - +1 to +3
     - -5 to +1
     - 30
     - 25 at FF, for a region's own spread
   * - strip registers' mean, from the tile registers' mean
     - +2
     - -3
     - 17 at SS, 23 at FF, with the derate
     - 15 at SS
   * - ``clk_ctrl`` registers
     - 495
     - 293
     - 700
     - 205 at SS
   * - ``clk_ctrl`` registers, from the strip registers' mean
     - +15
     - -16
     -
     -
   * - upper tile pins after the lower ones
     - 5
     - 12
     -
     -
   * - extra skew from the derate between subtrees
     - 29 to 43
     - 18 to 28
     -
     -

.. list-table:: Measured in tree trial 7, placement estimate with clock wires as M5 (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit or plan
   * - lower tile clock pins
     - 264.1 to 265.6
     - 184.2 to 184.8
     - 270, planned 247 and 172
   * - upper tile clock pins
     - 278.4 to 279.6
     - 202.9 to 203.5
     - 270, planned 252 and 184
   * - tile clock pins, clock wires priced as M6
     - 243.1 to 248.3
     - 163.4 to 172.9
     - 270
   * - latest tile register (pin plus the tile's 246.6 and 146.5)
     - 526.2
     - 350.0
     - 600
   * - tile registers' mean
     - 500.7
     - 328.6
     -
   * - region means, from the tile registers' mean
     - -13.9 to +23.4
     - -10.5 to +11.4
     - planned +1 to +3 and -5 to +1
   * - own ``clk`` registers but the divider, from the tile registers' mean
     - -31.9 to +48.9
     - -22.7 to +26.2
     - 30
   * - strip registers' mean, from the tile registers' mean
     - +8.6
     - -0.1
     - 17 at SS, 23 at FF
   * - latest own ``clk`` register
     - 549.6
     - 354.8
     - 600
   * - ``clk_ctrl`` registers, in a session of one corner
     - 516.3 to 559.2
     - 304.4 to 334.0
     - 700, planned 495 and 293
   * - divider register and its lockup latch
     - 72.2
     - 44.3
     - held out of the window

The upper tile pins miss 270 ps at SS on the flow's estimate, which prices
the 98 um riser, the branches and the 125 um crossing as M5. Priced as M6 they
meet it, 3 to 4 ps below the plan at SS and 8 to 11 ps at FF, and the fixed
wires of step 3 (Building and checking) would hold them on those layers. The
strip's trunks move with them, and its registers' mean stays +11.7 ps (SS) and
+1.1 ps (FF) from the tile registers' mean. The registers of one region
spread over 40 to 60 ps in the memory-core quarters and the loader, against
the 25 ps left for it. The late ones are behind the largest gates, whose own
trees (a root, a level and leaf buffers) the builder matches to the smaller
gates' only roughly, and no delay cell can make a region earlier. The hold
sessions' legalization moves the builder's buffers and widens the range to
-40.7 to +49.2 ps at SS.

What balances what:

- The four columns against each other: the H trunk, with equal cells and
  equal wire. No delay cells are planned between columns.
- The upper tile pins against the lower ones: the two delay cells in front of
  each lower pin buffer, set at SS.
- The strip's regions against the tile registers' mean: the delay chain in
  front of each region root, set at SS and FF together. In the lower band the
  chain's fixed wire lets the region follow the tile path from SS to FF.
- The registers of one region against each other: the tree builder.
- The ``clk_ctrl`` registers against the strip's ``clk`` registers: the chain
  after the control multiplexer, set at SS and FF together.
- In the test modes, column 0's tiles and the control registers against the
  strip on ``shift_phase0``: delay cells in front of the two multiplexers'
  test inputs.

Variation
~~~~~~~~~

The balance above is made on late arrivals, as ``check_clock_tree`` reads
them. A setup or hold check takes one side late and the other early, so
between two subtrees the timer sees a further 5% of each side's path below
the last cell they share, the tile's own tree included. The tile trunk and
the strip tree cannot share anything below the root buffer, because the
strip's registers must take ``shift_phase0`` through the shared multiplexer
and each column its own phase through its column multiplexer. The stream
ports' link side is the exception, since it runs on its column's clock.

.. list-table:: Extra skew from the derate between subtrees (ps, estimates)
   :header-rows: 1

   * - subtrees
     - last shared cell
     - SS
     - FF
   * - stream port link side and lower tile
     - column multiplexer
     - 29
     - 18
   * - loader and upper tile
     - root buffer
     - 43
     - 28
   * - tiles of columns 1 and 2
     - riser
     - 41
     - 27
   * - tiles of columns 0 and 1, or 2 and 3
     - pair driver
     - 33
     - 21
   * - lower and upper tile of one column
     - column multiplexer
     - 29
     - 18
   * - ``clk`` and ``clk_ctrl`` registers
     - shared multiplexer
     - 41
     - 25

At the cluster's edge the tile's own tree does not count, because the
tile's budgets already hold its variation. The edge links' budget (Timing
budgets) leaves 38 ps between the strip's reference register and the tile
registers' mean arrival, and the derate on the cluster's part of the two
paths takes 21 ps of it at SS and 15 ps at FF. The strip registers' mean
must therefore stay within 17 ps of the tile registers' mean at SS and 23 ps
at FF. In this plan it is 2 ps late at SS and 3 ps early at FF.

Inside the cluster, hold repair must cover the planned offset, the extra
skew and the 8 ps of hold uncertainty on every path between two subtrees. At
FF the largest are about 54 ps, from the loader to the latest upper-tile
registers and from the ``clk_ctrl`` registers to the loader, and about 40 ps
from a stream port's link side to the latest registers of its lower tile
(estimates).

Test modes
~~~~~~~~~~

In shift and capture each multiplexer passes its test input, and everything
after the multiplexers is the functional tree. The four phases come from the
test controller's phase registers and phase buffers, which stand beside the
``test_clk`` pin at (213.95, 0) um. The script sizes each phase buffer to a
BUFx12 and routes its phase on M6 and M7, with BUFx12 repeaters every 100 um
or so, to the test input (B1) of its multiplexers: ``shift_phase``\ *c* to
column *c*, and ``shift_phase0`` also to the shared and control multiplexers.

.. list-table:: Test clock path to the multiplexers (ps, estimates)
   :header-rows: 1

   * - stage
     - cell or wire
     - SS
     - FF
   * - ``test_clk`` port
     - driving cell of the constraints
     - 3
     - 1
   * - ``test_clk`` buffer
     - BUFx8
     - 28
     - 16
   * - phase register
     - DFFHQNx1, CLK to QN
     - 66
     - 35
   * - phase buffer and route to the shared multiplexer
     - BUFx12, 39 um
     - 31
     - 19
   * - phase buffer and route to column 0
     - BUFx12, 231 um, 2 repeaters
     - 117
     - 81
   * - phase buffer and route to column 1
     - BUFx12, 107 um
     - 48
     - 34
   * - phase buffer and route to column 2
     - BUFx12, 197 um, 1 repeater
     - 92
     - 66
   * - phase buffer and route to column 3
     - BUFx12, 321 um, 2 repeaters
     - 148
     - 108
   * - delay cell at column 0's test input
     - BUFx4
     - 22
     - 14
   * - multiplexer
     - AO22x2, B1 to Y
     - 26
     - 15

In the functional mode the column multiplexers receive ``clk`` 103 ps (SS) and
83 ps (FF) after the shared multiplexer, the riser, drivers and wires of the
tile trunk. ``shift_phase0`` reaches column 0's test input 86 ps (SS) and 62
ps (FF) after the shared multiplexer's, and the one delay cell restores the
functional relation within 5 ps at SS and 7 ps at FF. The control
multiplexer's test input skips the shared multiplexer, the divider, its
inverter and its buffer (150 ps at SS, 79 ps at FF), and 7 delay cells in
front of it (150 and 95 ps) keep the functional relation at SS and leave the
control registers 16 ps late at FF. Between columns the routes differ by at
most 100 ps, so the phases stay 10 ns apart within 0.1 ns at the registers,
against the 1.2 ns that adjacent phases need. Hold between phases is kept by
the lockup latches (Test).

Capture is clocked as shift is, by the four phases 10 ns apart (Test
controller). A tile of columns 1 to 3 therefore meets the strip and the tiles
of other columns only across phases, with at least 10 ns of hold margin, and
the two tiles of a column share their multiplexer. Their test inputs need no
delay cells, although columns 1, 2 and 3 stand -86, -42 and +14 ps from the
functional relation at SS (-68, -36 and +6 ps at FF).

Building and checking
~~~~~~~~~~~~~~~~~~~~~

The tree stage (``flow/cts.tcl`` with ``flow/cts_structure.tcl`` and
``flow/cts_trunk.tcl``) builds the tree in this order, and its log gives the
figures and the time of each step:

1. The structure script finds the tiles, their clock pins, the ``clk`` pin,
   the multiplexers and the divider in the database and the strip regions in
   the floorplan's database (the regions are lifted after global placement).
   It sizes and places, as fixed cells, the root buffer, the clock cells of
   the RTL, the trunk, pair and crossing drivers, the pin buffers, the delay
   cells and the delay-wire buffers, and builds the tile trunk. It sizes each
   clock gate by its registers (more than 10, 16 and 24 take ICGx2, x3 and
   x4), moves the gate to the centre of its registers within its region and
   legalizes.
2. It splits the clock nets. Every sink of the shared multiplexer's output but
   the divider and the lockup latch behind it moves to the net after the
   chain of the region in which it is placed, and every sink of the control
   multiplexer to the control region's net.
3. The wires above the regions are not yet written as fixed wires, and no
   route stage checks them yet. The global route reaches M7 over the tiles
   by routing up to M8 with no M8 capacity (``flow/rdc_cluster/route.cfg.tcl``),
   so the crossings can stay straight, but nothing holds a trunk wire to its
   layer or length.
4. The tree builder (``clock_tree_synthesis``) builds an H tree with sink
   clusters of 20 within 30 um under each region's net. While it runs, each
   of those nets carries a clock of its own in place of the constraints'
   clocks, because the builder follows clock gates only on nets that the
   constraints make clocks, and given the nets by name (``-clk_nets``) it left
   every gate's registers on the gate's output unbuffered (264 on one ICGx4,
   285 ps at SS). It balances gated branches against ungated ones by the
   gates' insertion delay, which is its default. It builds nothing above the
   region roots, and no net of the trunks is repaired. Where its buffer in
   front of a region's ungated registers left them later than the gated ones
   by more than half the buffer's delay, the script takes that buffer out
   (three memory-core quarters in tree trial 7, 17 to 21 ps at SS).
5. The script sets the delay chains in one session that holds SS and FF, the
   region chains against the tile registers' mean and the control chain
   against the strip registers' mean, each to the count that makes the larger
   of its two offsets smallest. The tile's mean comes from its own clock
   check (228.7 ps at SS and 134.6 ps at FF, ``cts_tile_tree``). No gate is
   resized after the builder, because sizing one from ICGx2 to ICGx4 at
   15 fF moves its registers 14 ps at SS, and from ICGx1 49 ps.
6. Setup and hold are repaired in the first hold session (``func`` at SS),
   and hold in each later session (``flow/hold.tcl``), one mode at one corner.
   No repair touches a clock net. Each shift session puts delay cells in front
   of the control multiplexer's test input until the control registers clock
   no earlier than the strip's on ``shift_phase0`` at its corner. The delay
   cell at column 0's test input, the phase buffers' sizing and the phase
   routes' repeaters are not built.

In a session that holds both corners, OpenSTA gives ``clk_ctrl`` one source
latency for both, the later of the two for late arrivals and the earlier for
early ones. On run 23's final database, read with its extracted wires, the
divider's buffer then shows 268.7 ps late and 123.5 ps early at SS and at FF,
against 143.6 and 123.5 ps in a session with FF alone. The late arrivals of
the ``clk_ctrl`` registers at FF are 496.8 to 556.6 ps with both corners and
371.8 to 431.6 ps with FF alone, 125.1 ps apart, while their early arrivals
and every ``clk`` arrival agree. The part below the divider's buffer is right
at each corner. The structure script therefore reads a ``clk_ctrl`` register
as its arrival less the arrival at the divider's buffer, and adds the
buffer's own arrival, the data arrival at its input through the divider
register plus its delay, at the same corner. In tree trial 7 this reads the
``clk_ctrl`` registers at FF about 10 ps later than a session with FF alone
(the rising and falling paths through the divider differ), and the script
sets the control chain on that reading. The
error is pessimistic in both directions, and hold is repaired one corner at a
time for this reason.

``check_clock_tree`` then judges the final database with its extracted
parasitics at SS, TT and FF: tile clock pins within 270 ps, every own ``clk``
register but the divider and its latch within 30 ps of the tile registers'
mean, ``clk_ctrl`` within 700 ps, and flat insertion within 600 ps. You can
hold each of its SS and FF lines against the budget tables above, which give
the same figures. It times each corner in a session of its own, since in one
session of three corners the TT and FF lines for ``clk_ctrl`` carry the SS
source latency (run 23: 556.6 ps at FF). ``signoff``'s clocks check adds a
clock-pin slew of at most 60 ps at TT and port registers within 55.6 ps of
their clock's mean at every corner (111.1 ps on ``clk_ctrl``). A leaf buffer
drives about 18 fF (20 clock pins of 0.46 fF and 50 um of wire), with 35 ps of
slew at SS and 24 ps at TT.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - AXI4 master ports
     - 500 ps input and output delay on ``clk``
   * - neighbour links
     - 555 ps input and output delay on ``clk``
   * - AXI4-Lite ports
     - 890 ps input and output delay on ``clk_ctrl``
   * - tile link ports
     - 640 ps outside the tile each way, leaving 438 ps inside
   * - tile configuration, reset and scan-enable ports
     - 500 ps outside the tile
   * - uncertainty
     - 33 ps setup and 8 ps hold
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAM, whose view is
       typical only

The tile's link budget follows from the edge tiles. At column 0 or 3 a path
runs through 438 ps inside the tile, about 47 ps of port buffer at the
cluster edge, 30 ps of clock offset and 555 ps outside, which with 33 ps of
uncertainty fills 1,103 ps of the 1,111 ps cycle. A tile-to-tile hop takes
about 916 ps. Every port of both levels is registered near its pin. SLVT
cells are at most 32% of all cells, kept for the accumulate loop and the
switch bypass.

In the shift and capture modes every port but the clocks has 30% of the
40 ns shift period (12 ns) in and out. A port is timed against the shift
phase of the registers it meets: north link *c* against ``shift_phase``\ *c*,
the east links against ``shift_phase3``, and the west links, the AXI4 and
AXI4-Lite ports, the resets and the scan ports against ``shift_phase0``.
Each budget counts from the mean clock arrival of the cluster's own registers
on its phase. On ``shift_phase1`` to ``shift_phase3`` those are the link side
of the column's stream port, whose tree puts them about 20 ps after the tile
registers' mean (Strip tree).
``scan_en`` is sampled on a falling edge of ``test_clk`` and has 3 ns of its
10 ns period. The capture constraints leave the sampled scan enable free, so
its path from the sampling register to every SE pin of the strip and of the
tiles is timed at SS and FF against the phase edges around the sampling
edge: 5 ns to the next rising phase edge for setup, and 5 ns from the last
one for hold. The tile's timing views carry ``scan_en`` setup and hold arcs
for this.

Note that no cluster register runs on ``shift_phase1`` to
``shift_phase3``, only tile registers. The budget's mean arrival counts the
registers of its own level and leaves hardened tiles out, so at the
cluster those phases' port delays count from the clock's source edge, while
the tile registers behind the pins clock one trunk and one tile tree later.
That reads as a hold miss at the link inputs of about 340 ps at FF, which
no layout change can remove without slowing the functional links. The flat
timing check sees the tile registers, so it counts the same budgets from
their mean arrival, and it judges those ports. The hold repair of the test
modes is kept off those inputs for the same reason.

Floorplan
---------

Tile
   The tile is a 113.94 um square, R0 in every position. With one lane the
   placed tile holds about 3,700 um2 of cells (scan, taps, ties, port
   buffers and repair included) beside 2,809 um2 of SRAM, which fills a
   111.78 um core to 52%. Each bank's two SRAMs form a mirrored pair in one
   corner (bank 0 south-west, 1 south-east, 2 north-west, 3 north-east),
   pins facing a 4 um channel between them that opens toward the centre.
   The bank's read registers and write multiplexers sit in that channel.
   The switch sits at the centre with the compute unit beside it. The
   switch ports sit at the middle of their edges, north and south on M5 and
   east and west on M4, with east matching west in height and north
   matching south in position, so every tile instance presents identical
   ports. Configuration, clock, reset and scan-enable pins are on the south
   edge beside the south port, ``scan_in`` on the west edge and
   ``scan_out`` on the east edge at matching heights. Signals use M1 to M6.

Cluster
   Four tiles, three channels of 10 um and two margins of 8 um across. Up
   the die the strip of shared logic, the lower row, a channel, the upper
   row and a margin. The strip is sized from the shared logic's area after
   synthesis (cells plus scan growth and 10%, at 36%), which with 14,236 um2
   of cells and 27,036 flip-flops makes it 100.2 um tall and the cluster
   501.768 x 346.14 um. The strip is filled to only 36% because it carries
   the AXI4 data path and every tile bus, about three times the tile's wire
   length per um2 (at 45% its detailed route did not converge). Channels
   hold only wires, repeaters and clock cells. The AXI4 pins are centred on
   the south edge around the clock pin, the AXI4-Lite and test pins take the
   rest of the south edge, and each link pin faces the tile port it serves.
   Signals use M1 to M7, and M8 and M9 carry only power.

Strip regions
   The strip is placed in regions that follow the data flow. The link side
   of each stream port (link state, receivers, senders and the registers
   that drive the tile) is placed in a thin box under its tile column, next
   to the lower tile's south port. The loader, test controller and reset
   synchronizers stand beside the AXI4 pins toward the test and reset pins,
   and the AXI4-Lite slave and control registers toward the AXI4-Lite pins.
   The memory core, which includes the stream ports' load and store
   channels, takes the rest of the strip, with its middle box over the AXI4
   pins. The channels stay with the core because each stream port exchanges
   690 to 780 nets of 256-bit lines with the coalescer and only about 140
   with its tile, and whole ports under their columns left setup at about
   -110 ps against -25 ps. A unit's registers are found by their names, the
   logic joins the unit of the registers that drive it, and each region is
   sized from its padded cell area at the strip's own fill, at most 45%. The
   regions steer global placement only and are lifted after it
   (``scripts/place_regions.py``, ``flow/place.tcl``).

Power
-----

Bumps sit on a 50 um grid over the whole cluster, VDD and VSS alternating
in a checkerboard, each on a 20 um pad. M9 and M8 form a mesh of 1.6 um
straps at a 10 um pitch, a fifth of the bump pitch, so every pad is crossed
by straps of its net and fed wherever one crosses it. M7 straps of 0.544 um
reach down to the tiles' M6 straps and the strip's grid. Inside the tile
the grid uses M1 and M2 rails with M5 and M6 straps, one M5 strap pair
running down each SRAM channel, and the M6 straps are the tile's supply
pins.

The static drop must stay within 3% per rail at 1.25 times the power of the
sustained matrix multiply. The drop is linear in current, so that is 2.4% at
the workload's own power, shared as 0.4% inside a tile and 2.0% from the
bumps to the tile pins and the strip's cells. Each SRAM counts 1.5 mW at one
access per cycle in place of its Liberty figure. In shift, with every chain
toggling under the stagger, the drop must stay within 3% per rail.

Test
----

Every register is a scan flip-flop (SDFHx1), and every clock gate is an
``ICGx1`` whose test enable is the sampled scan enable. The test
controller's own registers generate the shift clocks and stay out of the
chains. Chains are stitched after placement, in placement order. Each tile
has 8 chains from ``scan_in`` on its west edge to ``scan_out`` on its east
edge at matching heights, each leaving through a ``DLLx1`` lockup latch,
open while the tile clock is low, which holds the old bit until the next
column's phase rises 10 ns later. Cluster chain *j* (row *r* = *j* div 8,
tile chain *t* = *j* mod 8) runs from ``scan_in[j]`` through a segment of
shared-logic registers on ``shift_phase0``, then through tile chain *t* of
tiles (*r*, 0) to (*r*, 3), and ends on an output register beside
``scan_out[j]`` on ``shift_phase0``. In the lower row (*r* = 0) each chain
also passes an eighth of stream port *c*'s link side, on
``shift_phase``\ *c*, just ahead of tile (0, *c*). It takes the bit there from
tile (0, *c*-1)'s lockup latch, which holds it until phase *c* rises, or for
column 0 from the shared segment on the same phase, and hands it to the tile
on its own phase. The output register takes the bit that
tile (*r*, 3)'s lockup latch passes at the falling edge, so the hop across the
die has half a cycle and the port is driven from a register in every mode.
In the functional mode that half period of ``clk`` cannot hold the hop from
the upper row (about 250 um, -125 ps at SS after the tree), and the bit is no
data there, since the tile pins feed only the output registers and these feed
only their ``scan_out`` ports. The constraints therefore leave the hop's setup
unchecked on ``clk``, and its hold check stays. The chain-end check of the
flow (``scripts/check_chain_ends.py``) shows on every stitched cluster that
this holds, before the tree stage runs.
Because ``shift_phase0`` rises while ``shift_phase3`` is still high, that
latch passes each bit after the output register has clocked, so the bit
reaches the output register one shift cycle later than a hop between two
registers would. A tester must count this cycle in each cluster chain's
shift depth.
Where a shared segment passes between ``clk`` and ``clk_ctrl`` registers,
and where a segment ends on a ``clk_ctrl`` register ahead of the tiles, a
``DLLx1`` lockup latch on the first clock holds the bit for half a cycle,
because the two trees are not balanced to each other. All 16 chains are
within 5% of each other in length, and hold must be clean in shift at both
corners.

SDFHx1 has only an inverted output, so every register inverts the bit that
it passes on. The chain and phase map, written beside each final database
and for the tile in ``handoff/rdc_tile.scan_map.csv``, gives for every
chain its registers in shift order, each one's shift clock and whether the
bit arrives inverted, and the lockup latches. A tester must take the
inversions from the map. Until the chains are stitched, each scan input is
tied to its own register's output, so placement sees no tie cells.

Because a tile's chain leaves through a latch that opens at the falling
edge, the tile's ``scan_out`` ports are budgeted 300 ps outside the tile in
``func`` and its ``scan_in`` ports 700 ps, the two halves of the hop from one
tile's latch to the next tile's first register.

Workload
--------

The sustained matrix multiply computes C = A x B in BF16 with FP32 results.
The tiles of column *c* share a block of B columns, K x ``LANES``, which the
vector load channel of stream port *c* multicasts into both tiles' write
buffers. A rows for the lower tiles enter at column 0 and flow east along the
lower row on the scalar network. Those for the upper tiles enter at column 3,
turn north and flow west. Each lane multiplies the broadcast A element by its
own B element, read from the memory unit straight into operand A. The next B
block loads while the current one is read. The upper tiles' results go south
on the vector network, through the lower tile's north input to its south
output, and the lower tiles' results go south on the scalar network, so no
switch output of any network needs two sources.

The bench run ``+test=workload`` counts lane operations over the cycles from
the first read request to the last write response and prints ``FIGURE
lane_ops_per_cycle`` and ``FIGURE lanes``. It must reach 7/8 of 8 x
``LANES``.

The bench run multiplies 32 rows of A for each tile row by 2 blocks of B per
column, with K = 256. The workload holds 7/8 of the peak for read latencies
of 27 to 31 cycles from the AR handshake to the first R beat, drawn evenly
for each burst, with 90% address ready, and measures 7.79 lane operations per
cycle at latencies of 8 to 12 cycles (bench memory of the testbench). At 27
to 31 cycles it measures 7.07 and at 28 to 32 cycles 6.94
(``+memory_latency`` sets the lower end). The 5-beat scalar load buffers set that
limit: each beat drains in 8 cycles, so N beats cover about 8 (N - 1) cycles
of round trip less the port's own 7 cycles, one of which is the request
slot beside the arbiter.

RTL freeze
----------

The RTL is frozen. A later change to it needs a finding in the design review
and the failing test or report that asks for it. Continuous integration runs
the bench's line and branch coverage at both levels, beside the bench and the
mutants, and coverage must stay at 90% of lines and of branches.
