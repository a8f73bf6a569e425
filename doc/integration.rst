Integration notes
=================

The cluster is delivered as a hardened block, ``rdc_cluster``, with its
netlist, abstract, timing views, parasitics and GDS. You place it 32 times on
the accelerator. This page lists what the chip must provide around it.

Clocks
------

Drive ``clk`` at 900 MHz from the chip clock tree. The block's insertion delay
from the ``clk`` pin to any register or SRAM is at most 600 ps, and 700 ps on
the divided clock, so the chip tree can balance all 32 clusters to one
arrival. ``clk_ctrl`` is made inside the block. Time the AXI4-Lite interface
against ``clk`` and ``s_axil_phase``: a transfer on the AXI4-Lite interface
is sampled at the ``clk`` edges where ``s_axil_phase`` was high in the cycle
before.

``test_clk`` runs at 100 MHz in the shift and capture modes and is
asynchronous to ``clk``. Keep it low in the functional mode.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous inputs, synchronized inside.
Hold ``lite_rst_n`` low for at least 3 ``clk_ctrl`` cycles (6 ``clk``
cycles). The AXI4 master keeps its outstanding counts across a reset of
either domain alone. Assert both resets together only while the AXI4
interconnect is idle or in reset itself, because that is the only reset of
the master's port stage.

After ``rst_n`` alone, the master first sends every owed write beat with
WSTRB 0 and drops every stale read and write response. STATUS ``quiesce``
shows this drain. Reload the configuration and restart the streams after it.

Neighbour links
---------------

The north, east and west link ports connect to the facing ports of the
neighbouring clusters, signal for signal (``_out`` to ``_in``). Each port
is registered inside the block, with 555 ps of the cycle left outside it in
each direction. Leave an unused link port's inputs low: its ``up`` input then
stays low and the port never sends.

Memory interface
----------------

The AXI4 master needs a 256-bit interconnect that returns responses of one
ID in order. Every input and output of the master is registered inside the
block, with 500 ps of the cycle left outside.

A scalar load channel buffers five beats and a vector load channel two. The
sustained matrix multiply holds 7/8 of its peak for read latencies of up to
28 ``clk`` cycles from the AR handshake. Longer latency slows the streams but
never deadlocks them.

Test
----

Tie ``test_mode`` low in the functional mode. In shift and capture, ``test_clk``
drives the four shift phases. Change ``scan_en`` at least 2 ns before the
falling edge of ``test_clk`` that follows the rise of ``shift_phase3``, and it
takes effect for all four tile columns at that point. The scan chain and
phase map is a hand-off view of the block.

In shift and capture the registers behind the AXI4 master, the AXI4-Lite
slave and the link outputs hold scan data, so those outputs toggle with the
shift and never follow their protocols. Hold the interconnect and the
neighbors off them until ``test_mode`` has fallen and a reset has followed.

``scan_en`` is timed in shift and capture against ``test_clk``, with 30% of
its period outside the block. The other ports are timed against
``shift_phase0``, with 30% of the 40 ns phase period outside the block. The north links of
columns 1 to 3 and the east links meet tiles whose phases rise 10 to 30 ns
after ``shift_phase0``, so they cannot leave that much time outside. Hold
those inputs steady for the whole test cycle, and sample those outputs only
after ``shift_phase3`` has risen.
