=======================
r02: first placement
=======================

The first placement of the full design, on the floorplan of the plan, reached
detailed placement with timing met at the slow corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core and die
     - 228.744 x 163.35 um (1.40:1), die 232.848 x 167.67 um
   * - Utilization at the start of placement
     - 52.3%
   * - Placed cells (taps excluded)
     - 43,530, 7,846 um2, plus 5,256 taps and 11 macros
   * - Utilization after placement
     - 52.8%
   * - WNS and TNS, mode func, ideal clocks
     - +58.0 ps, 0 ps (mode shift also met)
   * - SLVT share
     - 1,519 of 43,530 cells, 3.5%
   * - Scan
     - 13,053 flops in 16 chains of 815 to 816
   * - Grid share of tracks
     - M2 8.5%, M3 0.2%, M4 1.4%, M5 10.2%, M6 20.2%, M7 15.3%

Setup repair before detailed placement took the worst slack from -12.4 ps to
+58.0 ps. The worst paths after it::

  u_sequencer.execute_write_bank[2] -> u_label_store.u_bank2.u_macro/wd_in[0]   +58.0 ps
  u_hash.take_seq_copy -> u_hash.g_unit[0].mid[80]                             +63.0 ps
  s_axis_tready (output)                                                         +140 ps
  m_axis_tdata[186] (output)                                                     +142 ps

The first path runs through a string of 14 buffers that the repair put on a
bank select, which is the first place to look once the clock tree is in.

A trial global route on M2 to M7 used 21.1% of the resources but left 57
overflowing edges (29 on M4, 24 on M6). The hot spot, at 109%, lies at
(162, 76) um under the control pins of bank 2, where the sequencer band meets
the banks. Denser M6 straps, chosen for the drop at the macros, raised the
overflow from 11 to 57 edges, so the M6 pitch and a soft blockage at the bank
pins are the levers for the next run.

A drop estimate with the flow's analyzer, fed only at the M7 feed points and
with the macros' Liberty power (5.5 mW), gave 18.5 mV on VSS (2.65%) at the
tile buffers and 13.3 mV on VDD at the banks. The specification's macro power
is 26 mW in all, so the drop at the macros is expected to exceed 3% at
sign-off unless the grid near them is strengthened within the 30% track
limit.

Both equivalence jobs passed: the RTL against the synthesized netlist, and the
synthesized netlist against the placed netlist, register by register, with the
scan outputs taken off both. One job from the RTL straight to the placed
netlist gave no answer after 15 minutes.

The check stage after global placement was seen to fail on a constraint file
with a misspelt port and missing output delays (three failures, exit 2), and on
a database with two overlapping macros, one off the grid and unfixed, and one
supply pin disconnected (four failures, exit 1).
