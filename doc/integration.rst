=================
Integration notes
=================

The engine is delivered as a hardened flat block, ``gce_engine``, for the
MPC offload ASIC, which places 16 copies. This note tells you what the chip
level must provide and what the block's views assume.

Views
=====

``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``gce_engine.gds``
   * - Abstract
     - ``gce_engine.lef``
   * - Timing models
     - ``gce_engine_slow.lib``, ``gce_engine_typical.lib`` and
       ``gce_engine_fast.lib``, each written with only its own corner loaded
   * - Netlist
     - ``gce_engine.v``
   * - Parasitics
     - ``gce_engine_slow.spef``, ``gce_engine_typical.spef`` and
       ``gce_engine_fast.spef``
   * - Constraints
     - ``gce_engine_func.sdc`` and ``gce_engine_shift.sdc``

The SRAM macros have only a typical Liberty view, derated by 10% in the block's
constraints. Every figure that rests on them is an estimate.

Clocks and modes
================

Drive ``clk`` with the core clock (0.9375 ns) and ``scan_clk`` with the test
clock (5.0 ns). They are asynchronous and never timed together. The block
selects ``scan_clk`` when ``test_mode`` is 1. In mode ``func`` hold
``test_mode`` and ``scan_en`` at 0. In mode ``shift`` hold both at 1. Capture
is not a timed mode. The clock tree starts at the block's own clock mux, next
to the south pins, so the chip sees only the pin capacitance of ``clk`` and
``scan_clk``.

Both AXI4-Stream interfaces run on ``clk``, so the ring stop and the memory
fabric need no crossing. Their budgets count from the mean clock arrival at
the block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - ``s_axis_*``
     - 610 ps
     - 297.5 ps after 30 ps of uncertainty
   * - ``m_axis_*``
     - 420 ps
     - 487.5 ps after 30 ps of uncertainty

Every ingress input goes straight into a register, and every output comes
straight from one. The one exception is ``m_axis_tready``, which drives the
hold enable of the egress output registers through a buffer tree.

Reset
=====

``rst_n`` may be asserted and released at any time. The block synchronizes
both edges, clears ``s_axis_tready`` and ``m_axis_tvalid`` on a clock edge one
cycle before the rest of its control logic enters reset, and so never drops a
handshake output between clock edges. Hold ``rst_n`` low for at least four
rising edges of ``clk``, with ``clk`` running. The SRAM contents survive a
reset and are not trusted after it, so the host sends a new configuration.
After a scan test, reset the block before functional use.

Scan
====

The 13,329 functional flip-flops are stitched into 16 chains of 833 or 834
flops, from ``scan_in[i]`` to ``scan_out[i]``. No chain inverts. ``scan_en``
also opens every clock gate. ``scan_out`` is unspecified in mode ``func``.

Power
=====

The grid uses M1 to M7 only. The chip feeds VDD and VSS at points on M7 on a
40 um pitch: VDD at (10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um
from the block's lower-left corner. Every such point lies on an M7 strap of its
net. The specification allows 3% of static drop for each rail. At the chip,
the drop of the chip's own grid adds to the block's, so the chip must budget
its share from what is left.

Host rules
==========

The host must keep the ordering rule and the session-number rule of
*Neversink-GCE engine interface*. A session number must never repeat under
the same offset or seeds, across resets and across the 16 engines, or the
evaluator can learn the offset.
