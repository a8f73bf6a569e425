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
   * - 48
     - The assertion guard of every module stayed armed from the functional
       reset into the test modes, because only a rising ``scan_en`` cleared
       it and the tiles' scan enable is the sampled one, low in capture and
       for the first ``test_clk`` edges of a shift. With ``clk`` stopped low
       and ``link_east0_vec_credit_in`` held high, the east vector sender of
       tile (0,3) failed its credit check at the instant ``test_mode`` rose
       (columns 2 and 3 get a clock edge then), and with every input toggling
       in shift and capture a sender of tile (1,2) failed at that instant too.
     - minor (simulation only)
     - The guard judges nothing while test mode is set, and waits for a
       reset after it ends. The test controller copies the ``test_mode``
       pin to the guards (``rdc_pkg::test_mode_seen``) in simulation, in a
       process that waits on the pin, which Verilator runs ahead of the
       tiles' clocked processes at the column clocks' edge.
     - ``+test=scan``, whose last two passes drive only the pins, enter test
       mode on those inputs and run traffic after the reset

Review of the clock structure
-----------------------------

The redesigned clock structure (specification, Clock tree and insertion
delay) was reviewed as a plan, before it was built, by a reviewer who had only
the requirements and the plan. Rows 28, 32, 33 and 36 are cases that the
design already covers, and they give the reason. The figures of row 35 were
measured on run 23's final database with its extracted wires. Every other
figure is an estimate of the plan. The structure has since been built with
the differences that the specification gives (the memory core clocked as
four quarters from a second H, the strip trunk at 95.2 um, a small tree under
each large clock gate, the divider's cells moved beside it). Those
differences have not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - A chip that makes its own 450 MHz clock, released apart from the
       cluster's divider, can sit 1,111 ps off ``clk_ctrl``. An AXI4-Lite
       input with 890 ps of input delay then has 221 ps where the
       constraints assume 1,332 ps.
     - none
     - None needed. The block gives the phase of its divided clock at the
       boundary. ``s_axil_phase`` is registered on ``clk`` and high in the
       ``clk`` cycles that begin with a rising edge of ``clk_ctrl``. The
       integration notes (Clocks) tell the chip to run its AXI4-Lite master
       on ``clk``, enabled by a registered copy of it, so the chip needs no
       divider of its own.
     - ``registers`` and ``reset_lite``, whose AXI4-Lite master runs on
       ``clk`` and waits for ``s_axil_phase``; ``signoff`` port budgets
       (890 ps on ``clk_ctrl``, and on ``clk`` for ``s_axil_phase``)
   * - 29
     - Clocked straight from the shared multiplexer, the divider register
       clocks 416 to 418 ps (SS) and 270 to 275 ps (FF) before the strip's
       regions, outside the 30 ps window. In shift the next register of its
       chain needs about 425 ps of data delay at SS to hold.
     - moderate
     - The stitcher puts a ``DLLx1`` lockup latch behind the divider's scan
       output, clocked from the divider's own clock net, so the next register
       takes the bit half a cycle later. The divider and its latch are held
       out of the 30 ps window, since the divider's output reaches only
       itself and the clock. The RTL is unchanged. A non-scan divider was not
       taken, because it would leave a register out of full scan.
     - the stitcher's log and the chain and phase map; ``signoff`` hold in
       ``shift`` and ``func`` at SS and FF; the shift simulation through every
       chain on the final netlist; ``check_clock_tree`` at SS and FF
   * - 30
     - The plan balanced late arrivals only. The 5% derate adds skew between
       subtrees that no budget held: 42/27 ps (SS/FF) between a stream port
       and its lower tile, 43/28 between the loader and an upper tile, 41/27
       between columns 1 and 2, 33/21 between columns 0 and 1, and 41/25
       between ``clk`` and ``clk_ctrl`` registers.
     - moderate
     - A variation table and a row in the budget. In the edge links' budget
       the derate takes 21 ps (SS) and 15 ps (FF) of the 38 ps between the
       strip and the tiles, so the strip registers' mean must stay within
       17 and 23 ps of the tile registers' mean (planned +2 and -3). Hold
       repair pads paths between subtrees by up to about 54 ps at FF. The
       shared point cannot move below the root buffer, since the strip's
       registers take ``shift_phase0`` through the shared multiplexer and
       each column its own phase through its column multiplexer.
     - ``signoff`` setup, hold and port budgets in ``func`` at SS and FF;
       flat timing across the hierarchy
   * - 31
     - At FF the cell-only delay chains of the lower band put the loader
       17 ps and the memory core 12 ps before the tile registers' mean, and
       35.6 and 30.6 ps before the latest tile register. That left 13 ps of
       the window for the loader's own spread.
     - moderate
     - Both chains are now 4 delay cells and two BUFx12, each driving a
       fixed M6 wire (2 x 120 um at the loader, 2 x 130 um at the memory
       core), so every region is within 5 ps of the tile registers' mean at
       SS and FF and at least 25 ps is left for its spread. The window is
       stated against the mean, and the 18 ps to the latest tile register
       is counted in the hold figures.
     - ``check_clock_tree`` at SS and FF
   * - 32
     - If capture pulses the four phases together, columns 1 to 3 sit -86,
       -42 and +14 ps (SS) from the functional relation, and hold from
       column 1's tiles to its stream port needs about 105 ps at FF.
     - none
     - None needed. Capture uses the same four phases 10 ns apart
       (specification, Test controller), so those tiles meet the strip and
       other columns only across phases, with at least 10 ns of hold
       margin. The plan now says so and gives the offsets.
     - ``signoff`` hold in ``capture`` at SS and FF; ``scan`` (shift,
       capture, shift)
   * - 33
     - A lockup latch that is open while phase *c* is low protects a
       crossing to phase *c* + 1 only if phase *c* is still high when phase
       *c* + 1 rises 10 ns later.
     - none
     - None needed. Each phase is high for 20 ns of its 40 ns period
       (specification, Test controller), so phase *c* is still high when
       phase *c* + 1 rises.
     - the shift simulation through every chain on the final netlist;
       ``signoff`` hold in ``shift`` at SS and FF
   * - 34
     - Gates were sized after the tree builder had balanced them. ICGx2 to
       ICGx4 at 15 fF moves a gate's registers 14/5 ps (SS/FF) earlier, and
       ICGx1 to ICGx4 49/20 ps, beyond a region's spread allowance.
     - moderate
     - The trunk script sizes each gate for its load before the builder
       runs, and no gate is resized afterwards.
     - ``check_clock_tree`` at SS and FF; the tree stage's log
   * - 35
     - The plan read ``clk_ctrl`` at SS only, saying that a two-corner
       session takes its source latency at SS for both, so the control
       chain's offset at FF was never checked.
     - moderate
     - Compared on run 23's final database. With SS and FF loaded, the source
       latency at the divider's buffer is 268.7 ps late and 123.5 ps early
       at both corners (FF alone: 143.6 and 123.5 ps), and the ``clk_ctrl``
       registers' late arrivals at FF are 496.8 to 556.6 ps against 371.8 to
       431.6 ps, 125.1 ps later. Early arrivals and every ``clk`` arrival
       agree. The error is pessimistic in both directions. The trunk script
       now reads ``clk_ctrl`` as its part below the divider's buffer plus the
       buffer's arrival at the same corner, and sets the control chain at SS
       and FF together (+15 and -16 ps).
     - the tree stage's log; ``check_clock_tree`` at SS and FF, once it
       reads ``clk_ctrl`` the same way; ``signoff`` setup and hold between
       ``clk`` and ``clk_ctrl``, one corner per session
   * - 36
     - The far end of each trunk branch reaches 52 ps of slew at TT, and
       60.5 ps with a 10% longer route, which fails if the 60 ps clock-pin
       limit covers buffer inputs.
     - none
     - None needed. ``signoff`` applies the 60 ps limit to register clock
       pins only, and a buffer input is held to Liberty's 320 ps. The plan
       now gives the branch slew, at which the pair drivers are taken.
     - ``signoff`` clocks (clock pins at TT) and electrical checks
   * - 37
     - The route guard was placed in the tree stage, which runs before any
       routing. The phase routes and the strip root's 25 and 80 um feeds
       were not fixed wires, so column 0's test-input delay cell rested on
       estimates of wire not yet drawn.
     - minor
     - The phase routes, the lower band's feeds and the new delay wires are
       fixed wires written in the tree stage, and the global and detailed
       route stages each check every fixed clock wire after routing.
     - the global and detailed route stages; ``signoff`` hold in ``shift``
       and ``capture`` at SS and FF
   * - 38
     - Figures that did not follow from the plan's own data: the crossing's
       resistance by ``setRC.tcl`` (about 4.6 kohm, not 5.2), the strip
       registers' mean (481/305 ps over six regions, not 483/302), the pin
       buffer rows without their load, a leaf buffer at 39 ps with the slew
       of a lighter load, and tile pin positions that do not match 10 um
       channels and a 100.2 um strip.
     - minor
     - Corrected: ``setRC.tcl`` is 6.5% low on resistance and 12.6% high on
       capacitance, about 5% slow. Means are taken over the six regions. The
       pin buffers drive 9.2 to 9.6 fF (the tile's clock pin is 8.8 fF at
       SS), giving 24/15 and 30/20 ps. A leaf buffer drives 18 fF with 35 ps
       of slew at SS. The positions are run 23's, whose tiles were snapped
       to a grid (a 99.36 um strip, channels of 9.61 to 11.34 um). The strip
       height of the floorplan's sizing is outside the clock plan and was
       not rechecked.
     - ``check_clock_tree`` at SS and FF against the budget tables

None of these fixes has been built. The latch behind the divider in the
stitcher, the trunk script's gate sizing, wires and ``clk_ctrl`` reading, and
the route stages' guard are flow work still to be done, and
``check_clock_tree`` must still learn to hold out the divider and its latch
and to read ``clk_ctrl`` one corner at a time.

Review of the built clock structure
-----------------------------------

The clock structure as built by the tree stage was reviewed again against
the specification and the figures of runs 36 to 39, by a reviewer who had
not worked on it. The figures are placement estimates with clock wires priced
as M5 unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - Link inputs on ``shift_phase1`` to ``shift_phase3`` (north links 1 to
       3, east links) miss hold by about 300 ps at FF and 400 ps at SS. No
       cluster register runs on those phases, so their budgets count from the
       phase clock's source, while the tile registers behind the pins clock
       a trunk and a tile tree later: 101 ps to the column multiplexer, 55 ps
       to the upper tile pin, times 1.05, plus the tile tree's 134.6 ps and
       8 ps of uncertainty at FF. Measured -291.7 ps in shift at FF (run 36).
       Hold buffers of that size would cost the same links about 470 ps at
       SS in the functional mode.
     - serious
     - The link side of each stream port runs on its column's clock, so
       that every phase has cluster registers at the tile registers'
       arrival (rows 49 to 52).
     - ``signoff`` hold in ``shift`` and ``capture`` at SS and FF; the tree
       stage's hold-session lines (run 49: no miss on the placement
       estimate)
   * - 40
     - The 30 ps window between strip and tile registers cannot hold the
       region trees as built. Registers behind a gate of 256 registers sit
       about four stages (130 ps at SS) below the gate's clock pin, against
       two (66 ps) behind a gate of 32, 64 ps apart. Run 36 spread -41.5 to
       +49.0 ps at SS.
     - serious
     - Clone large gates so that each drives at most about 35 registers
       through one leaf stage, then set the region chains again.
     - the tree stage's "strip registers on clk" line; ``check_clock_tree``
       at SS and FF
   * - 41
     - A region chain cannot make a region earlier than one delay cell. With
       the floorplan of runs 38 to 40, the memory core's third quarter (831
       clock pins, against 61 to 490 in the others) sits at +85.6 ps at SS
       with its chain at one cell, and its latest register at 630.2 ps, over
       the 600 ps insertion limit (run 40).
     - serious
     - Find the third quarter's cause and give the quarters room both ways
       (for example quarters of equal register count, or chains of two or
       three cells with the trunk shortened to match). The tree stage must
       fail when a chain at its floor leaves a region outside the window or
       over 600 ps.
     - the tree stage on the floorplan of run 40; ``check_clock_tree``
       insertion at SS
   * - 42
     - Upper tile pins reach 279.6 ps against the 270 ps split on the flow's
       own estimate (run 36), and the row lag is 15.5 ps at SS and 19.3 ps at
       FF against the planned 5 and 12. The trunk, crossing and delay wires
       are not fixed wires, so the route can move them off the layers that
       the plan priced.
     - moderate
     - Write the trunk, crossing and delay wires as fixed wires, or check
       them after routing, and price clock wires as their layers when
       balancing.
     - ``check_clock_tree`` on extracted parasitics; the route stages' wire
       check
   * - 43
     - The test clock cells are not built. Each phase buffer is a
       ``BUFx2_ASAP7_75t_R`` driving 231 to 321 um with no repeater, about
       55 fF on column 3's net, which gives about 400 ps of slew at the
       driver and about 560 ps at the column multiplexer's B1 pin at SS,
       against 320 ps.
     - moderate
     - Size the phase buffers and add repeaters and column 0's delay cell as
       fixed clock cells in the tree stage.
     - ``signoff`` electrical in ``shift`` and ``capture``; the arrival at the
       four test inputs in shift
   * - 44
     - The budget tables of the strip and control trees do not describe the
       built structure (chains of 7, 1 to 2 and 3 cells against 5, 4 with
       delay wires, and 4; the strip riser is 92.2 um, not 67; nine regions,
       not six), so the tree stage's lines cannot be held against them.
     - minor
     - Redo the strip table for the built structure.
     - the tree stage's log against the specification's tables

Row 39 is fixed by clocking each stream port's link side from its column
(rows 49 to 52 below). The fixes of rows 40 to 44 have not been built, and
rows 41 and 43 are misses that sign-off will show in the next complete run.

Review of the test-mode link isolation
--------------------------------------

An AND with ``test_mode`` low on each of the 888 edge link inputs was proposed
as the fix of row 39, so that the tiles would see zeros in shift and capture
and the link inputs would reach no register there. The change was reviewed,
with the capture constraints that time the scan enable, by a reviewer who
had only the requirements and the plan. It was not built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 45
     - The AND adds a stage on every edge link input in the functional mode.
       The edge budget leaves 8 ps of the 1,111 ps cycle (555 outside, 47 for
       the port buffer, 30 of clock offset, 438 inside, 33 of uncertainty),
       and the fastest AND2 takes 19.0 to 22.3 ps at SS (23.4 ps derated),
       so an edge link would miss setup by about 15 ps with SLVT and up to
       34 ps with RVT.
     - serious
     - Isolation not built.
     - ``signoff`` setup in ``func`` at SS; the flat timing check
   * - 46
     - With the inputs forced to 0, no pattern can see a fault on the wires
       between two clusters: a stuck-at-0 on cluster A's ``link_east0``
       vector data bit 0, which B's tile (0,0) captures today on
       ``shift_phase0`` after A's tile (0,3) launched it on
       ``shift_phase3``, is no longer detected. The integration notes ask
       the chip to drive and sample each link in the test modes.
     - serious
     - Isolation not built. The test-mode link budgets stay on the phase of
       the tiles they meet, and the hold miss of row 39 stays listed.
     - the integration notes, Test
   * - 47
     - Nothing in the plan said that the strip's scan enables are 0 in the
       functional mode. If the sampling register kept a 1 from the last
       pattern, every strip register would take its scan input on ``clk``.
     - moderate
     - None needed in the design: the test controller ANDs the sampled
       value with ``test_mode``. The specification (Test controller) now
       says so.
     - the test controller's RTL only; no bench run shows it, because the
       RTL's registers have no scan multiplexer

Review of the stream port link-side clock
-----------------------------------------

As the fix of row 39, the link side of stream port *c* (link state,
receivers, senders and the control credit register) is clocked from column
*c*'s multiplexer instead of the shared one. In the functional mode both are
``clk``. In shift and capture the link side then runs on ``shift_phase``\ *c*,
so each of ``shift_phase1`` to ``shift_phase3`` has registers of the cluster,
and the link budgets of that phase count from their mean, which the tree
stage puts at the tile registers' arrival. No register is added. The change
was reviewed before it was built by a reviewer who had only the requirements
and the plan. The review estimated the hold at the worst north input at
+89.5 ps at SS and +22.6 ps at FF with the link side exactly at the tile
registers' mean, against -423.8 and -339.3 ps before, and found the four
faults below in the proposal. The fixes are built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 49
     - Stitched after tile (0,3), port 3's link side would end the lower
       chains instead of tile (0,3)'s latch. The chain-end check would then
       fail on all eight lower chains, the functional setup exception
       through ``u_tile_0_3/scan_out*`` would cover the wrong hops, and 32
       lockup latches would be added.
     - moderate
     - Each lower chain passes its share of port *c*'s link side ahead of
       tile (0,\ *c*), behind the latch of tile (0,\ *c*-1) or the shared
       segment. That latch holds the old bit across the rise of phase *c*
       as before, the hop into the tile is between equal phases, and no
       latch is added.
     - ``scripts/check_chain_ends.py`` on the stitched cluster; the hand-off
       map's phase check; the shift simulation on the final netlist
   * - 50
     - An input delay with a reference pin gets no credit for the clock path
       that the reference registers share with the tile pin, so at FF the
       worst north input keeps only about 23 ps of hold with the link side
       exactly at the tile registers' mean, and -5.9 ps at 30 ps before it.
     - moderate
     - The stream regions' chains aim 20 ps after the tile registers' mean,
       and the tree stage stops if a region's FF mean leaves -10 to +30 ps
       of it. Test-mode hold repair stays off these inputs. Aimed at 10 ps,
       column 3's region came out 4.2 ps after the mean at FF, and the upper
       tile's inputs missed hold by 5.0 ps in shift at FF on the placement
       estimate (run 49's first tree stage).
     - the tree stage's stream region lines; ``signoff`` hold in ``shift``
       and ``capture`` at FF
   * - 51
     - Sorting sinks into regions by place would put a shared register that
       legalization leaves in a stream region on that column's phase, and
       it would then take its predecessor's new bit in shift. Equivalence,
       shift timing and the tree check would all pass.
     - moderate
     - The stream regions take exactly the sinks of their column clock
       wherever they are placed, and the shared clock's sinks are sorted
       among the band regions only. The hand-off map checks each strip
       element's phase against the column of the multiplexer that clocks it.
     - ``scripts/handoff_scan_map.py``; the shift simulation
   * - 52
     - With the link side on the column clocks, the strip trunk would drive
       nothing.
     - minor
     - The strip trunk is removed. Each stream region's chain starts at its
       column multiplexer.
     - the tree stage's log
