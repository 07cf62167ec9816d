=====================================================
r15: correlation of the flow's timing with sign-off
=====================================================

Release 1.1's ECO read its worst setup path at +6.6 ps, and the sign-off run
of release 1.1 (run eco1) read +23.6 ps. This run timed release 1.1's routed
layout (``eco1/6_final.odb``) at the slow corner in mode func in several ways
and compared the worst path of each group of ``make path-groups``, and the
same paths, across them. Nothing was rebuilt, and the run's scratch scripts
were not kept in the repository.

Method
======

OpenSTA on sign-off's own SPEF, read in sign-off's order (SPEF, SDC, SPEF
again), reproduces sign-off's setup slack at all 28,584 endpoints to 0.001 ps
and is the reference for each path. The layout session of the first table
reads the SDC first, as the path-group script then did. The difference on
each path was split by changing one input at a time: the parasitics, the
timer and the reference pin of the port delays.

.. csv-table:: Worst setup slack of each group (ps), release 1.1's layout, SS, func
   :header: "Group", "Sign-off (run eco1)", "Sign-off's SPEF, layout session", "Router's extraction", "Global-route estimate", "Placement estimate", "OpenROAD SPEF, OpenSTA"

   Ingress inputs, +23.6, +20.8, +18.0, +7.8, -31.1, +23.9
   ``s_axis_tready``, +104.4, +81.1, +73.5, +65.0, +62.7, +104.2
   Egress outputs, +185.5, +154.7, +143.2, +142.6, +134.8, +185.2
   ``m_axis_tready``, +71.4, +68.7, +61.1, +60.0, +51.0, +71.7
   XOR forward, +138.4, +138.4, +116.6, +97.0, +88.5, +138.4
   Hash loop, +47.2, +39.2, +25.3, +13.2, +19.9, +47.2
   Issue, +183.2, +182.3, +156.0, +110.3, +130.3, +183.2
   Design, +23.6, +20.8, +6.6, -17.2, -31.1, +23.9

Sign-off's worst path is the ingress input ``s_axis_tdata[100]`` into
``u_ingress.beat_data[100]``. The router's extraction puts the ECO's new
logic first, from ``u_ingress.held_valid`` to
``u_ingress.ins_first_order[7]``, which sign-off reads at +31.2 ps. On the
ingress path release 1.0's layout reads +23.0 ps at sign-off and +17.9 ps on
the router's extraction in the path-group order, and the ECO session reads
+22.7 ps in both releases.

.. csv-table:: Same start and end, router's extraction against sign-off (ps)
   :header: "Path", "Sign-off", "Router", "Difference", "Parasitics", "Timer", "Reference pin"

   "Ingress, ``s_axis_tdata[100]``", +23.6, +18.0, -5.7, -3.1, +1.2, -3.8
   ``s_axis_tready``, +104.4, +73.5, -30.9, -7.3, -19.6, -4.0
   "Egress, ``m_axis_tdata[225]``", +185.5, +143.2, -42.3, -11.1, -33.7, +2.6
   ``m_axis_tready`` to ``m_axis_tuser[0]``, +71.4, +61.1, -10.3, -7.7, +1.2, -3.8
   "XOR forward, bank 0 ``rd_out[4]`` to bank 1", +138.4, +137.0, -1.4, -1.3, -0.1, 0
   "XOR forward, bank 3 ``rd_out[117]`` to bank 1", +151.7, +116.6, -35.1, -22.3, -12.8, 0
   "Hash loop, to ``g_unit[0].mid[47]``", +47.2, +30.3, -16.9, -16.5, -0.4, 0
   "Hash loop, to ``g_unit[0].mid[129]``", +51.0, +25.3, -25.7, -13.6, -12.0, 0
   "Issue, ``issue_bypass_a`` to bank 0 ``addr_in[5]``", +183.2, +156.0, -27.2, -26.1, -1.2, 0
   "ECO logic, ``held_valid`` to ``ins_first_order[7]``", +31.2, +6.6, -24.6, -24.6, 0.0, 0

Over the 1,545 endpoints that sign-off reads under 200 ps, the router's
extraction reads a median of 15.6 ps less, 5% of them more than 30.4 ps less
and the largest 46.3 ps less (``u_ingress.error_posted``). It reads more than
sign-off at three endpoints only, by at most 3.0 ps (bank 3 ``wd_in[4]``).

Causes
======

Parasitics account for most of the difference. On the same layout and rules
file the router's extraction holds 103.4 pF of wire capacitance against
92.1 pF in sign-off's SPEF (12% more in total, 24% more on the median net) and
1.6% less resistance. It puts 69.3 pF to ground and 34.1 pF in coupling,
where sign-off has 42.0 pF and 50.0 pF. Setting the router's cut resistances,
or its coupling threshold and context options to OpenROAD's defaults, did not
change its capacitance, and nor did reading the final DEF in place of the
database. The 24.6 ps on the ECO logic path is all parasitic, as at one of
its gates::

  sign-off  2.34  47.38  28.54  1163.53 ^ eco1_383/Y (NOR2x1_ASAP7_75t_R)
  router    2.72  53.32  31.63  1186.46 ^ eco1_383/Y (NOR2x1_ASAP7_75t_R)

The router's timer differs from OpenSTA in two places. On an output delay
with a reference pin it takes the pin's early clock arrival with a
reconvergence credit, where OpenSTA takes the late arrival without one, so
port outputs read 20 to 34 ps lower. Arcs of ``AO332`` and ``OA332`` cells
also read about 5 ps longer at low input slew and 12 ps at high slew from the
same tables and load (``_65508_`` A1 to Y, falling, 68.46 ps against 63.50 ps
before derate), which costs hash loop and XOR forward paths up to 12.8 ps.

The port delays count from the register that ``at_mean_arrival`` picks when
the SDC is read. With the SDC read before any parasitics, the path-group
script picked ``u_ingress.g_key_pair[2].key_even[103]`` and the ECO stage
``u_ingress.beat_data[0]``, while sign-off, reading its SPEF first, picks
``u_ingress.g_key_pair[5].key_even[64]``. On sign-off's parasitics their late
arrivals are 400.40, 397.23 and 396.45 ps, so a port figure moves by up to
4 ps with the order of reading alone, and the ECO session's +22.7 ps comes
close to sign-off partly by this choice. The derates, the SRAM views, clock
propagation, the ECO stage's release of ``scan_en`` and sign-off's copy of
the sequential Liberty move no figure.

Changes
=======

``scripts/path_groups.tcl`` now reads the SPEF before the SDC, so that the
reference register of the port delays is chosen on the parasitics that are
timed. The figures above were taken with the former order.

The timing ECO stays on the router's extraction, which errs on the safe side
for setup. It is optimistic at 3 of the 1,545 endpoints by at most 3 ps,
and pessimistic by a median of 15.6 ps, more than the ECO's 5 ps setup margin
on most paths. The 0.7 ps that ``flow/eco.tcl`` gives for the difference from
sign-off was measured for hold on route6 and does not apply to setup.

Setup figures from the flow are read as a lower bound on sign-off's setup
slack (within 3 ps on this layout), and sign-off's own run is the figure of
record. The views carry the router's extraction too, and with no driving
cell in their SDC they read the ingress group 21.7 ps above the project's.

A correlation step outside the router was suggested and not adopted, and
no make target runs it. It extracts the routed DEF in OpenROAD with the kit's
rules file and the cut resistances of ``scripts/drop_try.tcl`` (17.2 ohms on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6), which matches sign-off's capacitance
and resistance net by net, reads that SPEF before the SDC and times the
groups in OpenSTA. Run by hand here, it brought every group within 0.3 ps of
sign-off.

Not checked
===========

Hold, the fast and typical corners and shift mode were not compared. The
router's extra capacitance and longer ``AO332`` and ``OA332`` arcs were not
traced inside the tool. The 35 ps that release 1.0's layouts moved with the
grid pitch was not traced, because those layouts are not in the build, and
the reference pin effect of at most 4 ps does not explain it alone. The
path-group report has not been run again in its new order.
