.. ==========================================================================
.. r02_first_placement.rst : first placement on the band floorplan
.. ==========================================================================

===================================
Run r02: first placement
===================================

1 Run
=====

The netlist of run r01 was placed with ``flow/floorplan.tcl`` and
``flow/place.tcl`` (commit ``b7851fd``): timing-driven global placement,
``repair_design`` and detailed placement, with no timing repair. Timing is at
SS with ideal clocks, placement parasitics, 680 ps and 20 ps uncertainty. The
floorplan took 6 s and placement 35 s on 8 threads.

The die is 368.064 x 298.350 um and the core 363.744 x 294.030 um. A lane pod
is 45.468 um, so eight pods fill the core width. Utilization as sign-off
counts it is 54.97%, against the 56% target. No cell lies in the PHY halo.

2 Worst paths
=============

The worst endpoints of each group are listed in the following table.

=====================================================  ==========  ==========
Endpoint                                               Slack (ps)  Group
=====================================================  ==========  ==========
``u_crossbar.g_group[2].g_slot[88].operand_q/D``       -215.8      clk
``g_lane[8].u_lane.u_select_sram.u_macro/wd_in[12]``   -191.6      clk
``u_phy/tx_data[40]`` (PHY setup 440 ps)               -63.7       clk
=====================================================  ==========  ==========

The crossbar path spends 480 ps distributing one relay bit to its 32 slot
multiplexers over four pods (about 180 um), and 370 ps in the synthesized
320-to-1 tree::

    72.8   72.8 ^ u_crossbar.g_group[2].relay_q[243]/QN (SDFHx1_ASAP7_75t_R)
   ...
  458.9  480.6 v u_crossbar._49196_/A3 (AO332x1_ASAP7_75t_R)
  ...
  853.1        v u_crossbar.g_group[2].g_slot[88].operand_q/D
  -215.8 slack (VIOLATED)

The load write data leaves ``u_program_load`` in the spine and reaches all 32
lane SRAMs through one buffered net, which arrives with 826 ps of slew at the
far pin. The transmit data passes the reset and valid gating (OA222, five
inverters, AND2) after its flop, which the PHY's 240 ps share can't hold.

3 Fixes
=======

The causes are in the RTL, so they are fixed there before the next
placement:

- the operand selects are pre-decoded into one-hot bank and bit fields ahead
  of the lane's select register, so the slot multiplexer becomes a shallow
  AND-OR tree, and the relay registers are copied for each pair of lanes
  (eight copies), which halves the distance a relay bit covers;
- the load write request is registered once more near each group of lanes;
- ``tx_data``, ``tx_valid``, ``trace_result`` and ``trace_valid`` come
  straight from flops, whose inputs take the reset one cycle ahead from the
  reset synchronizer's second stage;
- the write-back merge uses destinations decoded at the write register.

Timing repair is added to the placement stage. The M8 straps of the power
grid were missing in this run, and no global route was made, so congestion
was not yet measured.
