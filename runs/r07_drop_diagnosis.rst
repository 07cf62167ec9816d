=========================================
r07: where the static drop of route6 lies
=========================================

Sign-off read 6.57% (46.0 mV) of static drop on VSS at tile buffer 0 and
2.66% (18.6 mV) on VDD at tile buffer 1 in the route6 layout, against 3%
(21 mV). Sign-off's own drop scripts (``ir/VDD.tcl`` and ``ir/VSS.tcl``) were
run again on a copy of its ``final.odb``, and gave the same
figures and the same voltage files. Because the voltage file holds one reading
for each instance, the grid's own nodes were read from a second run of the same
scripts in OpenROAD's GUI (offscreen), whose IR drop heat map was dumped for
each layer in 0.5 um bins. Strap currents come from the scripts' current
files.

Drop maps
=========

The maps are drawn by ``scripts/drop_map.py`` (the ``drop-maps`` target of
``scripts/drop.mk``) from sign-off's voltage files and its ``final.def``. A
cell bin shows the worst reading in it, and a macro its own reading.

.. image:: r07_drop_VSS.png

.. image:: r07_drop_VDD.png

The twenty worst instances that draw power are listed below. Fillers, taps
and decaps, which draw none, are left out. A macro's location is the one that
the voltage file gives for it.

.. csv-table:: VSS
   :header: "Rank", "Instance", "Cell", "Drop (mV)", "x (um)", "y (um)"

   1, ``u_expander.u_tile0.u_macro``, fakeram7_128x64, 46.0, 10.41, 12.58
   2, ``u_expander.u_tile1.u_macro``, fakeram7_128x64, 38.2, 10.41, 36.34
   3, ``u_expander.u_tile2.u_macro``, fakeram7_128x64, 37.3, 47.13, 12.58
   4, ``u_label_store.u_bank2.u_macro``, fakeram_256x128, 37.1, 161.67, 123.10
   5, ``_41991_``, AO221x2_ASAP7_75t_L, 37.0, 172.45, 149.58
   6, ``_42920_``, AO221x2_ASAP7_75t_L, 37.0, 173.04, 149.58
   7, ``rebuffer5764``, BUFx3_ASAP7_75t_L, 37.0, 172.31, 150.12
   8, ``rebuffer9868``, INVx4_ASAP7_75t_L, 37.0, 172.31, 154.44
   9, ``_42520_``, AO221x1_ASAP7_75t_L, 37.0, 172.64, 150.12
   10, ``_41990_``, AO32x1_ASAP7_75t_L, 36.9, 172.69, 154.44
   11, ``_42856_``, AO221x2_ASAP7_75t_L, 36.9, 176.23, 149.58
   12, ``remap10009``, AO22x1_ASAP7_75t_R, 36.9, 175.37, 149.58
   13, ``_42391_``, AO32x1_ASAP7_75t_R, 36.9, 172.37, 149.04
   14, ``_42392_``, AO221x2_ASAP7_75t_L, 36.9, 172.61, 149.04
   15, ``_42487_``, AO32x1_ASAP7_75t_R, 36.9, 172.80, 153.36
   16, ``_42519_``, AO32x1_ASAP7_75t_R, 36.9, 172.53, 153.36
   17, ``_42551_``, AO32x1_ASAP7_75t_R, 36.9, 172.53, 152.82
   18, ``_43405_``, AO332x2_ASAP7_75t_R, 36.9, 172.48, 151.20
   19, ``_43689_``, AO332x2_ASAP7_75t_L, 36.9, 172.48, 150.66
   20, ``_42488_``, AO221x1_ASAP7_75t_R, 36.9, 172.85, 150.66

.. csv-table:: VDD
   :header: "Rank", "Instance", "Cell", "Drop (mV)", "x (um)", "y (um)"

   1, ``u_expander.u_tile1.u_macro``, fakeram7_128x64, 18.6, 10.41, 36.72
   2, ``u_label_store.u_bank1.u_macro``, fakeram_256x128, 18.5, 143.90, 123.10
   3, ``u_expander.u_tile3.u_macro``, fakeram7_128x64, 15.4, 47.13, 36.72
   4, ``u_label_store.u_bank0.u_macro``, fakeram_256x128, 15.2, 107.18, 123.10
   5, ``sram_clock_buffer_9``, BUFx4_ASAP7_75t_L, 13.8, 21.95, 23.49
   6, ``_41991_``, AO221x2_ASAP7_75t_L, 13.0, 172.45, 149.31
   7, ``_42391_``, AO32x1_ASAP7_75t_R, 13.0, 172.37, 149.31
   8, ``_42920_``, AO221x2_ASAP7_75t_L, 12.9, 173.04, 149.31
   9, ``rebuffer5764``, BUFx3_ASAP7_75t_L, 12.9, 172.31, 149.85
   10, ``_42392_``, AO221x2_ASAP7_75t_L, 12.9, 172.61, 148.77
   11, ``u_label_store.u_bank3.u_macro``, fakeram_256x128, 12.8, 198.39, 123.10
   12, ``remap10001``, AO22x1_ASAP7_75t_R, 12.8, 175.42, 149.31
   13, ``rebuffer9868``, INVx4_ASAP7_75t_L, 12.8, 172.31, 154.71
   14, ``_41990_``, AO32x1_ASAP7_75t_L, 12.8, 172.69, 154.71
   15, ``remap10009``, AO22x1_ASAP7_75t_R, 12.8, 175.37, 149.85
   16, ``_42520_``, AO221x1_ASAP7_75t_L, 12.8, 172.64, 150.39
   17, ``_42488_``, AO221x1_ASAP7_75t_R, 12.8, 172.85, 150.39
   18, ``_42856_``, AO221x2_ASAP7_75t_L, 12.8, 176.23, 149.85
   19, ``_42503_``, AO32x1_ASAP7_75t_R, 12.8, 173.29, 147.15
   20, ``_43405_``, AO332x2_ASAP7_75t_R, 12.8, 172.48, 151.47

The cells at (172, 150) um lie in the channel east of bank 2 and share its
grid.

Drop along the path from the feed
=================================

Each row reads the node voltages from the nearest feed point of the net to
the worst pin of the macro, so that the segments add up to the macro's drop.
The readings are in mV.

.. list-table::
   :header-rows: 1

   * - Segment
     - Tiles, VSS (tile 0)
     - Tiles, VDD (tile 1)
     - Bank 2, VSS
     - Bank 2, VDD
   * - Feed point
     - (30, 30)
     - (10, 50)
     - (150, 70)
     - (170, 130)
   * - Fed M7 strap, feed to foot
     - 34.2 (to y = 10.7)
     - 17.8 (to y = 35.9)
     - 7.2 (to y = 77.2)
     - 5.8 (to y = 123.1)
   * - Lateral M6 run
     - see the bridge
     - none, the strap is over the tile
     - 11.2 (core M6 below the banks, x = 150 to 158)
     - none
   * - Unfed M7 strap into the macro
     - none
     - none
     - 14.0 (x = 158, y = 77.2 to 83.5, with its V6)
     - none
   * - Bridge, strap to the macro's edge
     - 6.4 (x = 30 to 18.8)
     - none
     - none lands on a fed strap
     - none
   * - Macro grid M6
     - 4.9 (x = 18.8 to 10.4)
     - 0.1
     - 4.8 (with M5)
     - 2.6 (x = 170 to 161.7)
   * - V5, M5, V4 and the M4 pins
     - 0.5
     - 0.7
     - 0.0
     - 0.5
   * - Macro's drop
     - 46.0
     - 18.6
     - 37.1
     - 8.9

The fed M7 strap takes the millivolts at the tiles: 34 of 46 mV on VSS and
18 of 18.6 mV on VDD. A feed point is a 0.544 um square on one 0.544 um strap,
0.74 ohm per um (0.401 ohm a square), and the feed at (30, 30) puts 12.1 mA
into it, 7.3 mA downwards and 4.8 mA upwards. The first 0.8 um below the feed
drops 4.5 mV and the next 4.3 um, at 4.2 mA, another 13.3 mV, before the M6
rows further down take current off the strap. The VDD feed at (10, 10)
gives 9.0 mA, and its strap runs over both west tiles.

Bank 2 has no fed strap of VSS within reach. The fed VSS strap at x = 150 um
runs over bank 1, whose grid stops 3 um short of bank 2's across the 1 um gap
between them. Bank 2's own bridges end at x = 186.0 um (16 um of reach), 4 um
short of the fed strap at x = 190 um. Its current therefore comes up the unfed
straps at x = 158 and 166 um from the core M6 below the bank, and those
straps and that core M6 take 25 of its 37 mV. The same holds for
the channel cells east of bank 2.

The estimate
============

The estimate held that 20 um of M6 from the VSS column at x = 30 um to the
tile block gives about 3 ohm and 40 mV at 13 mA. With sign-off's 0.38 ohm a
square on M6, one net's core M6 (0.288 um every 4 um) is indeed 5.3 ohm a
square, but the rest does not hold:

- The run to the tiles is on the macro grid's bridges, 0.288 um every 3 um,
  which gives 4.0 ohm a square. From the strap to the block's edge it is
  11.2 um long, over the block's 45.4 um height: 1.0 ohm, and 20 um would be
  1.8 ohm (2.3 on core M6), not 3.
- Sign-off gives each tile 5.0 mW (3.0 mW at the workload plus the 2.0 mW of
  macro power that it adds), so the four tiles draw 28.6 mA at 0.7 V and the
  west column 14.3 mA, not 13 mA for the block. 11.2 mA crosses x = 20 um on
  M6 into the west column.
- The lateral run takes 11.2 mV (34.3 mV on the strap at y = 10.7 um to 45.5
  mV over tile 0's pins), about 1.0 ohm at 11.2 mA, and not 40 mV. The other
  34 mV lie in the fed M7 strap, which the estimate leaves out.

Quick evaluator
===============

``scripts/drop_try.tcl`` runs the same analysis as sign-off on a routed or
placed database with its grid: sign-off's resistances, the 24 feed points of
each net from ``signoff/gce_engine.sources.toml`` as the only sources (each a
square of the width of the wire under it), and the instance powers of
sign-off's power step (``power/instances.tsv``) with the macro power of
``signoff/gce_engine.limits.toml`` added. It prints the worst drop of each net
and where, and writes each net's voltage file for the maps. With
``scripts/drop.mk`` included in the Makefile:

.. code-block:: sh

   make drop-try
   make drop-try DROP_DB=build/flow/results/asap7/gce_engine/base/3_place.def DROP_OUT=build/drop/place
   make drop-maps DROP_MAP_IR=build/drop/place DROP_MAP_TITLE="drop-try of 3_place" \
       DROP_MAP_DEF=build/flow/results/asap7/gce_engine/base/3_place.def
   make drop-try DROP_EDITS=grid_change.tcl DROP_OUT=build/drop/try1

The first reads sign-off's ``final.odb``. A DEF is read with
``FINAL_LEFS``. An ``.odb`` must be one that OpenROAD
wrote, such as sign-off's, so the flow's own databases go in as DEF (``make
place-defs``). ``DROP_EDITS`` names Tcl scripts that change the grid on the
database before the analysis. A run takes about a minute a net, and it fails
on a feed point that lies on no wire of its net, or on a power table that it
can't read (seen with a VSS point moved to (31, 30) um, and with a missing
power table).

.. code-block:: text

   drop: 70.05 mW on 52154 instances, of 70.05 mW on 52154 in instances.tsv
   drop: VDD worst 18.6 mV (2.66%) at u_expander.u_tile1.u_macro (10.41, 36.72) um, solved in 46 s
   drop: VSS worst 46.0 mV (6.57%) at u_expander.u_tile0.u_macro (10.41, 12.58) um, solved in 72 s

On sign-off's ``final.odb`` and ``final.def`` it gives sign-off's 2.66% and
6.57%, and the VSS voltage file of the ``.odb`` run equals sign-off's. On the detailed-placed
``3_place.def`` of the same floorplan (written with ``flow/write_def.tcl``) it gives 2.65% and 6.53%, with 67.8 of
the 70.05 mW matched (the clock tree and hold buffers are not there yet), so
a grid or macro place can be judged before the clock tree.

Grid candidates
===============

The evaluator was run on copies of route6's ``final.odb`` with the grid
changed by edit scripts, and the track share was measured with
``scripts/check_grid_tracks.tcl`` on each edited DEF. The edits ignore the
signal wires already routed, and the tile move carries the four tiles with
their macro M5 and V4 but leaves the cells and the core grid in place, so
these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Candidate
     - VDD
     - VSS
     - M6 share
     - M7 share
   * - route6 as routed
     - 2.66% (tile 1)
     - 6.57% (tile 0)
     - 27.5%
     - 18.4%
   * - Fed M7 straps 1.6 um
     - 2.06% (bank 1)
     - 5.00% (tile 0)
     - 27.5%
     - 23.7%
   * - Fed M7 straps 2.4 um
     - 1.90% (bank 1)
     - 4.73% (bank 2)
     - 27.5%
     - 27.9%
   * - M6 mesh, 0.288 um every 4 um a net over core and macros, no bridges
     - 2.88% (tile 1)
     - 6.66% (tile 0)
     - 22.5%
     - 18.4%
   * - Mesh, fed M7 straps 2.4 um
     - 1.25% (tile 1)
     - 4.60% (tile 0)
     - 22.5%
     - 27.9%
   * - Mesh with 0.864 um M6 within 3 um of each feed row, fed M7 2.4 um
     - 1.18% (tile 1)
     - 4.23% (tile 0)
     - 26.7%
     - 27.9%
   * - Tiles centred on x = 20 and 60 um, mesh
     - 2.58% (cells under the moved tiles)
     - 3.79% (tile 0)
     - 22.5%
     - 18.4%
   * - Tiles moved, mesh, fed M7 2.0 um
     - 1.75% (cells under the moved tiles)
     - 2.29% (tile 0)
     - 22.5%
     - 25.6%
   * - Tiles moved, mesh with 0.864 um M6 in the feed rows, fed M7 2.0 um
     - 1.45% (cells under the moved tiles)
     - 2.04% (tile 0)
     - 26.7%
     - 25.6%
   * - Tiles moved, mesh every 3.5 um a net, fed M7 2.0 um
     - 1.65% (cells under the moved tiles)
     - 2.19% (tile 0)
     - 26.2%
     - 25.6%
   * - Tiles at x = 18.04 and 54.76 um, y = 30.24 and 52.92 um, mesh
     - 2.79% (tile 1)
     - 2.17% (tile 0)
     - 22.5%
     - 18.4%
   * - As the last, mesh every 3.5 um a net
     - 2.61% (tile 1)
     - 2.08% (tile 0)
     - 26.2%
     - 18.4%
   * - As the last, fed M7 2.0 um
     - 1.78% (cells under the moved tiles)
     - 1.25% (cells under the moved tiles)
     - 26.2%
     - 25.6%

The mesh alone takes bank 2 from 37.1 to 9.7 mV on VSS, since it then
reaches bank 1's fed strap, and bank 1 from 18.5 to 12.4 mV on VDD, but it
does not help the tiles. Wider fed straps cut the drop at every macro, but
the tile in the corner stays over 3% on VSS unless the block moves.

Two places of the tile block were tried. The first puts the tiles at x =
11.64 and 51.64 um and y = 8.0 and 30.6 um, so that each column has a fed VDD
strap 1.6 um west of it and a fed VSS strap 1.6 um east of it, and the VDD
feed rows (y = 10 and 50 um) and the VSS feed row (y = 30 um) fall within the
stacked pair. The second, 16 um east and 28 um north of the core's corner,
puts the fed VSS straps at x = 30 and 70 um over the two columns, VSS feed
points on the tiles at y = 30 and 70 um and the VDD feed row at y = 50 um
across the lower tiles, with the fed VDD straps 8 and 4.8 um west of the
columns. With the mesh, the second meets 3% on both nets even with the
present straps, and with 2.0 um fed straps it has the most margin (1.78%).

The grid that follows from this is a continuous M5/M6 mesh that runs over the
macros (their obstructions stop at M4), with the macros' own M5 kept at 2.7 um
to pick up their M4 pins with V4, and no bridges. A second M7 stripe set of
2.0 um at a 40 um pitch runs through the feed points of each net, and M6 is
widened in the feed rows where its share leaves room. The tile block goes
where each column has a fed strap of one net over it and of the other within
a few um, with feed points of both nets at or near its tiles' ends: the
second place above does this best of those tried.

Not checked
===========

None of the candidates has been through the flow or sign-off. The mesh edit
kept the core's M5 of 0.12 um every 5.4 um outside the macros, and the strap
edit kept 0.544 um V6 arrays under the wider straps. Spacing to signal wires,
the deck's rules and the timing of a moved tile block were not looked at. The
heat map gives one value for the nodes in each 0.5 um bin, so a segment's
reading can be off by about 0.5 mV where the voltage changes fast along the
fed strap. The edit scripts were scratch work and are not part of the
project. The next run builds the grid and the tile place from
``flow/pdn.tcl`` and ``flow/macro_place.tcl`` and checks the placed DEF with
``make drop-try`` before the clock tree.
