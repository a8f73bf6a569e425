Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from a later reading of the plan, and the project
adds the faults it found itself. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run (``+test=``),
model or flow run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - In the matrix multiply the compute unit needs A on the scalar network,
       the current B block read back from memory and the next B block written
       to memory at once, but the local vector output has one source, so the
       unit never fires.
     - serious
     - The read-return queue feeds operand A directly. The local vector
       output serves only the write port or the vector operand FIFO.
     - ``workload`` with the routes of the specification (Workload); the
       per-output source select makes two sources for one output
       impossible by construction
   * - 2
     - The upper tile's results and the lower tile's own results both need
       the lower tile's scalar south output.
     - serious
     - Upper tiles send results south on the vector network, lower tiles on
       the scalar network, and each stream port stores from both.
     - ``workload`` stores every result and compares it with the model
   * - 3
     - A read generator that takes a credit at issue reaches only 4 reads in
       5 to 7 cycles, which is 9.1 to 12.8 lane operations per cycle
       against 14.
     - serious
     - An 8-entry read-return queue after the crossbar, bypassed when empty,
       whose free entries the read generator counts itself (a 6-cycle loop).
     - ``full_rate`` measures the read stream and asserts at least 0.95
       reads per cycle
   * - 4
     - A compute unit that takes an output credit on every firing stops after
       4 products of a 256-long accumulation, and runs map operations at
       40%.
     - serious
     - A 12-entry result queue with a locally counted room check. Only
       firings that make a result reserve room.
     - ``workload`` (K = 256) and ``full_rate`` (map operation rate
       asserted)
   * - 5
     - With 2 lanes, four partial sums remain at the end of an accumulation
       and one adder level cannot reduce them.
     - moderate
     - Each lane's two partial sums are added in their own stages, then a
       tree of one level per lane pair. The model fixes the order.
     - ``compute`` against the model's FMAC vectors with and without
       reduction
   * - 6
     - ``lite_rst_n`` resets the divider through a synchronizer on
       ``clk_ctrl``, so ``clk_ctrl`` stops and the control domain stays
       unknown.
     - serious
     - ``lite_rst_n`` is synchronized on ``clk``, the divider never stops and
       is loaded with 0 at the release, and the control registers stay in
       reset for two more ``clk_ctrl`` cycles.
     - ``reset_lite`` (mid-traffic, AXI4-Lite access in the first cycle
       after), and ``make xcheck``, the four-state reset check
   * - 7
     - A reset on one side of a link leaves the other side with stale
       credits and flits, and a one-cycle reset lets 5 flits reach a 4-entry
       FIFO.
     - serious
     - The link goes down in both directions, ``up`` stays low for 8 cycles
       after a reset, both sides flush and zero credits while either is
       low, and credits load only when both are high.
     - ``model/link.m`` (reset of either side, one-cycle reset);
       ``reset_link``
   * - 8
     - The end-of-block token passes empty control FIFOs while block k+1
       waits, so a tile swaps to a buffer that still holds block k-1.
     - serious
     - A buffer becomes readable only after a completed write pass, and
       writable only after a completed read pass.
     - ``buffer_lag`` (one tile of a column held a block behind)
   * - 9
     - A core reset with a write burst half sent and a read outstanding lets
       the next load take old data and the next store finish the old burst.
     - serious
     - Outstanding counts survive a core reset, and the master sends owed beats
       with WSTRB 0 and drops stale responses before new issue.
     - ``reset_core`` (memory model not reset)
   * - 10
     - A coalescer lookup that hits an entry freeing in the same cycle
       merges into a freed or reused entry.
     - serious
     - The allocate stage sees an entry that frees in the lookup's cycle as
       free.
     - ``model/coalescer.m`` (its counterexample without the bypass);
       ``gather``
   * - 11
     - At column 0 or 3, 478 ps inside the tile, the port buffer, the clock
       offset, 555 ps outside and the uncertainty make 1,144 ps against
       1,111.
     - serious
     - Tile link budgets of 640 ps each way, 438 ps inside.
     - tile SDC; flat timing across the hierarchy (open until routing)
   * - 12
     - One feed point per bump reads about 2.5% of drop at 1.5 W/mm2.
     - serious
     - Each bump feeds its pad wherever an M9 strap crosses it, straps at
       least 1.6 um, and a grid-only run first.
     - grid-only drop run of the cluster; ``signoff`` ir at both levels
   * - 13
     - 28,000 cells and 3,400 scan flip-flops need 57% of a 107 um square.
     - moderate
     - The tile is sized from the first synthesis.
     - first synthesis and the floorplan check of utilization and aspect

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - ``lite_rst_n`` alone clears the AXI4 outstanding counts while 5 reads
       are outstanding, so a later ``rst_n`` waits for ever or takes stale
       data.
     - serious
     - The AXI4 port stage is reset only when both resets are asserted
       together.
     - ``reset_lite`` followed by ``rst_n``
   * - 15
     - Streams that share the AXI4 read data channel deadlock when a burst
       waits with RREADY low for a tile that waits for another stream.
     - serious
     - A load channel issues a read only with buffer room for the whole
       burst, and a store channel issues a write address only when all its
       data is held.
     - ``streams`` (a stalled tile beside a running stream)
   * - 16
     - After a core reset, a count of owed write beats cannot place WLAST
       when two bursts of different lengths are owed.
     - serious
     - The port stage keeps the remaining length of each accepted burst in
       order and makes WLAST from it.
     - ``reset_core`` (two bursts of different lengths owed)
   * - 17
     - A core reset drops AXI4 requests that the interconnect has not yet
       accepted.
     - serious
     - The AR, AW and W output registers are outside the core reset and
       hold until accepted, and a request counts at its handshake.
     - ``reset_core`` (AR, AW and W each stalled at the reset)
   * - 18
     - Tiles act on a partly loaded configuration while their links already
       carry data.
     - serious
     - ``config_run`` from the loader. Until it rises nothing moves and
       input FIFOs keep their flits.
     - ``registers`` (traffic on an edge link before the configuration
       completes)
   * - 19
     - ``scan_en`` may change only in the last quarter of the shift cycle,
       and nothing specifies or enforces it.
     - serious
     - ``scan_en`` is retimed on the falling ``test_clk`` edge between
       ``shift_phase3`` and ``shift_phase0``, and its timing is specified.
     - ``scan`` (shift, capture, shift)

Found in the project
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The link state ``up_out & up_in`` taken straight from the input pin
       reaches the move decision and the FIFO count, 240 ps over the tile's
       438 ps inside budget.
     - moderate
     - Each side registers the link state. Both sides sample the same two
       registers, so they still agree in every cycle.
     - ``model/link.m`` with the registered state; placed tile timing
   * - 21
     - With two-beat channel buffers a scalar stream runs at full rate only
       with a read latency of at most about 12 cycles, and the workload
       reached 5.57 of 8 lane operations per cycle at the bench memory's
       latency of 8 to 12 cycles.
     - moderate
     - Scalar load channels buffer 5 beats and issue a read as soon as one
       beat is free. The workload then holds 7/8 up to a latency of 27
       cycles (28 before the request slots of row 22).
     - ``workload`` (7.79 lane operations per cycle)
   * - 22
     - At the first placement of the cluster, paths from the stream ports
       across the strip through the shared gather answer select, and from
       ``m_axi_arready`` through the arbiter grant into the loader, missed
       1.111 ns by up to 1,150 ps.
     - serious
     - The gather answer is chosen and read beside the coalescer and crosses
       the strip register to register into a 5-entry answer buffer at each
       port, whose room the coalescer counts itself. Requesters hand their
       requests to registered slots beside the arbiters, and the AXI4 port
       stage has skid registers, so the ready inputs stop there. A requester
       issues at most every second cycle, and one cycle is added to the
       read round trip.
     - cluster placement (-30.3 ps at SS, ``runs/cluster_placement.rst``);
       ``model/coalescer.m`` with the new answer pipeline; ``gather``,
       ``streams``, ``reset_core`` and ``workload`` (7.785)
   * - 23
     - A core reset while a request waits in an AR or AW skid register, or
       a beat in the W skid register, would let the interconnect see a
       request or data that the quiesce does not count.
     - serious
     - A core reset drops a request in an AR or AW skid register and clears
       the strobes of a beat in the W skid register. A burst joins the owed
       list only when its address enters the output register.
     - ``reset_core`` (it failed on the first version of the skid registers
       with a full-strobe owed beat)
   * - 24
     - In ``func`` each chain's last bit leaves the lockup latch of tile
       (r,3) at the falling edge and must cross the die to ``scan_out`` on
       the south edge within the 500 ps output budget. The cluster's first
       clock tree reads -1,040 ps there.
     - moderate
     - Each chain ends on a register on the shared clock beside its
       ``scan_out`` pin, which takes the latch's bit with half a cycle for
       the hop across the die.
     - cluster clock tree and routing (``runs/cluster_back_end.rst``)
   * - 25
     - The stitched chains pass between ``clk`` and ``clk_ctrl`` registers.
       The scan inputs' hold checks do not depend on SE, and the first
       cluster tree put ``clk_ctrl`` about 600 ps after ``clk``, so hold
       repair added 11,855 buffers and still missed by 584 ps.
     - serious
     - The stitcher puts a ``DLLx1`` lockup latch on the first clock where
       a chain changes between the two, and behind a shared segment that
       ends on ``clk_ctrl``. The divider is clocked from the root of the
       shared logic's tree.
     - cluster clock tree and routing (``runs/cluster_back_end.rst``)
   * - 26
     - The tree builder balances the tile clock pins to the strip's
       registers, so the tiles' registers clock about 260 ps after the
       strip's and the pins see 565 to 783 ps against the 270 ps share.
     - serious
     - The column multiplexers take ``clk`` from a trunk of their own, each
       driving its two tiles through a buffer, and delay cells on the trunk
       and in front of each tile pin bring the tile registers to the shared
       logic's mean. Each tile clock pin has a buffer of its own, since
       one buffer for both tiles of a column left 246 ps of slew at the
       upper tile's pin. The 270 ps share is still missed, because the
       shared logic's own tree takes about 540 ps to its registers, and
       the upper tiles clock late at FF, where the trunk's wire across the
       lower tile does not speed up.
     - cluster clock tree and routing (``runs/cluster_back_end.rst``)
   * - 27
     - In the test modes the control clock's multiplexer takes
       ``shift_phase0`` directly, while in the functional mode its clock
       passes the divider at the root of the shared tree. On the clock tree
       of ``411b074`` the 2,720 control registers then clocked 194 ps
       (mean, SS) before the shared logic's in shift and capture, and
       capture mode had 3,002 hold misses at SS, down to -241 ps.
     - serious
     - After the tree, delay cells in front of the multiplexer's test input
       bring the control registers to the others' mean in the test modes
       (7 cells, 3 ps left, on that tree). Hold is then repaired in shift
       and capture at SS and FF, and in the functional mode at FF, each in
       a session of its own.
     - cluster clock tree (``runs/cluster_back_end.rst``), ``signoff``
       hold in shift and capture
