.. ==========================================================================
.. r03_placement_repaired.rst : placement after the RTL timing fixes
.. ==========================================================================

=================================================
Run r03: placement with repair and global route
=================================================

1 Run
=====

The RTL restructured after run r02 (one-hot selects, relay copies for each
lane pair, load write copies, flop-driven PHY and trace outputs, early
lane priority) was synthesized to 46,877 cells and 7,974 flops, and laid out
with ``make groute`` at commit ``9f2781b``. Placement now repairs design and
setup with placement parasitics, buffers ``scan_en`` as a tree and stitches
the scan chains by location. The floorplan took 6 s, placement about 35 s
and global route 10 s on 8 threads.

2 Results
=========

The figures of this run against run r02 are given in the following table.

================================  ===========  ============
Figure                            r02          r03
================================  ===========  ============
Synthesized cells                 49,725       46,877
Utilization (sign-off count)      54.97%       56.00%
Placed setup WNS (ps)             -215.8       +36.3
Placed setup TNS (ns)             -37.80       0
Global-route setup WNS (ps)                    -6.4
Global-route overflow (tracks)                 6,005
Scan chains on clk / hclk         none         16 / 1
Static drop VDD / VSS (mV)                     7.06 / 8.33
Drop at PHY VDD / VSS pins (mV)                2.24 / 1.94
================================  ===========  ============

The worst placed paths are all met. The crossbar path from
``u_crossbar.g_pair[4].relay_q[188]`` to ``g_slot[79].operand_q`` has 36 ps,
the import window comparison 39 ps, and the bank write data 40 ps. The PHY
transmit and ``ld_ready`` paths, the worst of run r02 after the crossbar, now
start at a flop and no longer appear among the worst.

The 16 clk chains hold 494 or 495 flops each and the hclk chain 54. All 7,970
scan flops are on a chain, and the synchronizer first stages are plain flops.

3 Congestion
============

Global route leaves 6,005 tracks of overflow on 5,127 gcell edges (M2 3,837,
M3 828, M4 564, M5 192, M6 472, M7 112), and 2.26% of the gcells are at or
over capacity in the project's own map (``doc/images/congestion.png``). The
hot spots are the crossbar clusters in the spine, where each relay copy and
its 16 slot multiplexers sit in one dense patch, and the write-back logic
above the banks in the link band. Lowering the placement density to 0.45
reduced the overflow of the older netlist from 13,146 to 7,881 tracks but
worsened TNS from -14.8 to -35.8 ns, so the density stays at 0.60 and the
congestion is taken up at the clock-tree stage by spreading those clusters.
Detailed routing was not started.

4 Not checked
=============

The drop was computed before the clock tree, with default switching
activity. Four clock gates side by side on one channel rail read 14.8 mV
before the gates were padded by 4 sites, so the drop is judged again once
the tree exists. Hold was not timed at this stage.
