=====================
r09: scan-input hold
=====================

Run route6 carried 7,039 hold cells, 13.5% of its 52,143 placed cells, and
5,761 of them sat on scan inputs (SI). The chains had been stitched by
location after global placement, before the clock tree existed. This run
found the cause on the route6 databases and restitched the chains along the
built tree, ahead of hold repair.

Paths
=====

The paths were read at the fast corner in both modes, one corner a session.
Since the route6 tree database already holds its repair, the tree stage was
run once more with the route6 scripts and without the repair, on estimated
parasitics. The route6 final database was read with its extracted
parasitics, and each link's slack without its hold cells was derived from
the clock arrivals, clock-to-QN and hold time. Both modes give the same slack
on a flop-to-flop link. In shift mode the clocks arrive 16 ps later through
the mux.

.. list-table:: SI links before hold repair, fast corner, mode func (ps)
   :header-rows: 1

   * - Link
     - Launch clock
     - Capture clock
     - Reconvergence credit
     - Clock to QN
     - SI hold
     - Slack
   * - Worst: ``u_sequencer.job_and[6]`` (no gate) to ``seq_in_x[37]``
       (behind ``u_entry_gate``)
     - 192.9
     - 229.3
     - 8.4
     - 30.4
     - 6.9
     - -12.3
   * - Typical of the 2,075 links under the 10 ps aim:
       ``u_egress.g_entry[2].high[177]`` to ``m_axis_tdata[174]``, behind
       two different gates
     - 183.6
     - 214.8
     - 13.1
     - 39.6
     - 6.5
     - +7.1

Of the 13,313 links, 8,196 (62%) joined flops behind different clock gates.
Such a pair shares only the root buffers, so the 5% derates act on the whole
uncommon path of 100 ps or more: the effective skew of those links had a
median of 11.5 ps and reached 31 ps. A link within one leaf net had 0.4 ps.
The SI hold time (median 7.1 ps) and clock-to-QN (median 39.7 ps) leave
23.6 ps (at least 8.1 ps) over the 8 ps uncertainty on a link without skew, so
the hold time alone needs no cell. The repair also pads ends that meet
hold narrowly where the clocks part high in the tree: the ECO, aiming at
8 ps, put one cell each on about 1,650 links that had 8 to 20 ps at
extraction.

.. list-table:: SI hold cells of route6 by cause
   :header-rows: 1

   * - Cause
     - Cells
   * - Links that needed delay to meet hold (407 of them between gates)
     - 409
   * - Links that met hold but not the 10 ps margin (3,458 between gates)
     - 3,471
   * - Links with 10 ps or more without the cells, padded by the repair
       (1,232 in the ECO)
     - 1,836
   * - ``scan_in`` ports in shift mode
     - 45
   * - Total (2,175 at the tree, 1,894 at global route, 1,692 in the ECO)
     - 5,761

Of the link cells, 5,697 of 5,716 were between clock gates. The SI hold time
accounts for none, and the 140 links taken through an inverter of the
functional net carried 2.

Fix
===

The stitching script now runs twice. After global placement it stitches by
location as before, and the placed database and its checks are unchanged.
The clock tree hook runs it again before hold repair. It takes the chains
apart, keeping the port buffers and removing the cells that fed scan links
alone, walks the tree from the clock mux, and takes the flops behind each
clock gate, and those of each leaf net, together in a nearest-neighbour walk
shortened by 2-opt. The order is cut into 16 chains of 833 or 834 flops, the
reset synchronizer pair kept together, each link from the flop's own QN. Of
the 13,313 links, 11,651 stay within a leaf net, 1,573 join leaf nets behind
one gate and 89 join different gates. A first version took sibling branches
in order of clock arrival (47.3 mm of scan link wire), a second walked leaf
net by leaf net (37.9 mm), and taking each gate's flops together with 2-opt
brought it to 31.9 mm. The kit's HB delay cells, which the
platform bars, are freed for the repair at the tree. The 10 ps margin stays,
with its reason in the flow settings.

The stock flow's stage targets were run as the Makefile's flow variable calls
them, with 4 cores: ``do-cts``, ``do-route``, the ECO recipe, ``do-finish``
and ``do-gds``, then ``make scan-sim`` and ``make check-gds-layers`` on the
result, ``make check-floorplan`` on the placed DEF and the chain check on
the final DEF. Hold and setup were read one corner a session on the final
database with its extracted parasitics.

.. list-table:: route6 against hold4
   :header-rows: 1

   * - Figure
     - route6
     - hold4
   * - Placed cells
     - 52,143
     - 46,189
   * - Hold cells
     - 7,039
     - 915
   * - on SI, links and ports
     - 5,761 (5,716 and 45)
     - 103 (62 and 41)
   * - on flop D, SRAM inputs, other
     - 810, 371, 97
     - 411, 216, 185
   * - Hold cell area
     - 553.7 um2
     - 72.5 um2
   * - Hold cell power at TT, default activity
     - 0.647 mW
     - 0.144 mW
   * - Hold slack, fast, func and shift
     - +11.71, +11.71 ps
     - +12.26, +12.26 ps
   * - Hold slack, slow, func and shift
     - +29.58, +29.58 ps
     - +30.09, +30.09 ps
   * - Setup WNS, slow, func
     - +30.30 ps
     - +60.33 ps
   * - Standard cell area
     - 8,725.5 um2
     - 8,291.7 um2
   * - Scan link wire, register to register
     - 20,483 um
     - 31,868 um
   * - Routed wire
     - 559,646 um
     - 566,686 um
   * - Global route overflow, after repair
     - 59 edges
     - 45 edges
   * - Router markers
     - 0
     - 0
   * - Scan shift simulation, 16 chains
     - pass
     - pass

.. list-table:: Runs on the restitched chains (totals hold one cell from placement)
   :header-rows: 1

   * - Run
     - Change
     - Hold cells at tree, global route, ECO
     - Total
     - Worst hold after the ECO
   * - hold3
     - Restitched, no delay cells
     - 1,099, 234, 235
     - 1,569
     - +11.66 ps
   * - hold4
     - As hold3 with the delay cells (kept)
     - 590, 238, 86
     - 915
     - +12.26 ps
   * - hold5
     - As hold4, margin 0
     - 591, 295, 248
     - 1,135
     - +12.37 ps
   * - hold6
     - As hold4, margin 2 and a copy of the ECO aiming at 2 ps
     - 591, 255, 37
     - 884
     - +5.31 ps

Open points
===========

The placed cell count fell to 46,189, below the 50,000 of the specification's
scope. The scan links now cross between interleaved clock gates, so their
wire grew by 11.4 mm and the routed wire by 1.3%. Global route overflow
varied between runs with the same chains, from 45 edges (hold4) to 275
(hold3), all within the real tracks, and detailed routing ended without a
marker each time. Setup slack also varied from +20 to +63 ps between these
runs. The 41 cells at the ``scan_in`` ports remain. In route6 the first flop
of a chain was clocked up to 69 ps after the mean arrival that the ports'
input delay counts from.

The vectorless power at TT rose from 57.0 to 65.3 mW, because the default
activity reaches each flop's next state through SI although ``scan_en`` holds
it out. With SI held quiet both layouts read 43.7 and 44.1 mW. The sign-off
power runs on a simulated workload and was not run here.

The ECO's own hold margin of 8 ps still sits on top of the specification's
uncertainty. Its reason, that sign-off extracts afresh and times one corner a
session, was measured at 0.7 ps on route6. With both margins at 2 ps (hold6)
the layout needed 31 fewer cells, and the repair's own padding kept hold at
+5.3 ps. Sign-off, the views and the typical corner were not run.
