.. ==========================================================================
.. README.rst : table of layout and synthesis runs
.. ==========================================================================

==================
Runs of the tile
==================

Each run that decided something has a record in this folder. Setup figures
are at SS with 680 ps and 20 ps uncertainty, from the stage named, and at
625 ps for the 1600 MHz grade's rows from r18 on. Hold,
overflow and DRC are blank where the stage does not give them.

======  ==========  ===========  =========  ===========  =========  ========  =====  ==========================
Run     Commit      Stage        WNS (ps)   TNS (ns)     Hold (ps)  Overflow  DRC    Area
======  ==========  ===========  =========  ===========  =========  ========  =====  ==========================
r01     132fb7f     synthesis    +9 (est.)                                           49,725 cells
r02     b7851fd     placement    -215.8     -37.80                                   54.97% utilization
r03     9f2781b     placement    +36.3      0                                        56.00% utilization
r03     9f2781b     glob. route  -6.4       -0.007                  6,005            46,877 cells
r04     acff47c     glob. route                                     577              pre-tree, 2-site padding
r04     acff47c     clock tree   -0.7       -0.001       +9.2
r04     acff47c     routed       +12.6      0            +10.1                3      1,129,342 um wire
r05     87ce482     sign-off     +15.2      0            +3.1                        func SS setup, FF hold
r06e    0e3eb77     routed       +34.1      0            +11.9      115       0      PHY on an M9 pair
r06h    9363563     routed       +11.7      0            +13.3      385       0      region lifted
r07     ab13dc6     sign-off                                                  1      M9.S.5; stopped early
r06i    378de4b     routed       +15.1      0            +12.7      109       0      59,612 cells, 56%
r08     29fb4dd     sign-off     +17.5      0            +1.8                 0      ir: VSS 2.04% (2%)
r09     4fa9692     sign-off ir                                                          VSS 1.65%, VDD 1.71%
r09     338900f     routed       +5.8       0            +11.5                0      SRAM lead 60.4-87.7 ps
r09     a00d5e4     routed       +9.9       0            +12.5                0      one V6 column; 16 SRAM pins out
r09     92934af     routed       +10.7      0            +13.7                0      M5 0.408 um; 1 SRAM pin out
r10     92934af     PHY timing   +10.7                   +21.8                       tx at SS, hold at FF; keep-out clean
r11     92934af     sign-off     +11.1      0            +13.0                0      SIGNOFF PASS; clean checkout
r12     92934af     release      +11.1      0            +13.0                0      SIGNOFF PASS, --release
r13     f58ed4b     routed       +31.9      0            +12.7                0      SRAM branch; lead 62.0-84.1 ps
r13     f58ed4b     routed       +29.4      0            +12.2                0      density 0.65; lead 52.0-82.0 ps
r13     f58ed4b     sign-off ir                                                          VSS 1.65%, VDD 1.71%
r14     f4b4459     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS; clean checkout
r15     f4b4459     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r16     (trial)     ECO routed   -106.6     -0.107       +12.7                0      error event unregistered
r16     121d63a     sign-off                                                          ECO: frozen placement, 1 cell
r16     d492fea     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS, release 1.1 rebuilt
r16     d492fea     sign-off     +19.1      0            +12.5                0      ECO SIGNOFF PASS; 204 added, 45 removed
r17     d492fea     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r17     d492fea     release      +19.1      0            +12.5                0      ECO SIGNOFF PASS, --release
r18     4ea463f     start 625    -45.5      -1.446       +12.7                       release 1.2's database at 625 ps
r18     deee3a8     routed       +15.3      0            +11.0                0      grade layout 1; 158 pins moved
r18     (trial)     routed       +12.8      0            +10.5                0      pins copied; 2 slew misses
r18     6eefa11     routed       +12.8      0            +10.5      326       0      slew margin 25%; 20.9% SLVT
r18     6eefa11     sign-off                                                          trial; killed for memory
r19     7a3d765     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS, release 1.1 rebuilt
r19     7a3d765     sign-off     +11.9      0            +10.6                0      grade SIGNOFF OPEN; bench rows
r19     7a3d765     sign-off     +19.1      0            +12.5                0      ECO SIGNOFF PASS, rebuilt
r19     7a3d765     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r20     7a3d765     release      +11.9      0            +10.6                0      grade SIGNOFF FAIL, --release; bench rows
r20     7a3d765     release      +19.1      0            +12.5                0      ECO SIGNOFF PASS, --release
======  ==========  ===========  =========  ===========  =========  ========  =====  ==========================

From run r06 on, the overflow column gives the gcell edges whose usage passes
the capacity less the 25% reserve, after the tree. The router reported no edge
short of tracks in any of those runs. The DRC column gives the router's
violations after routing, and the deck's markers outside the stock classes
for a sign-off run.
