Runs
====

Each row is one run of the flow on a committed tree. WNS and TNS are setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, in ps; "flop to
flop" leaves out the paths that start or end at a port. Hold, overflow and
DRC are blank where the stage does not give them yet. The records beside
this file give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - d620611
     - ulc_port
     - synthesis
     - -129.9 (estimate)
     -
     -
     -
     -
     - 34,854
     - 6,474.7
   * - 001
     - d620611
     - ulc_top
     - synthesis
     - -90.6 (estimate)
     -
     -
     -
     -
     - 10,001
     - 5,808.9
   * - 002
     - d620611
     - ulc_port
     - global placement, detailed placement
     - -834.3 (-52.8 flop to flop)
     - -3,256.5
     -
     -
     -
     - 34,854
     - 7,063 (55% of the core)
   * - 003
     - d620611
     - ulc_top
     - global placement, detailed placement
     - -1,240.0 (-89.7 without scan ports)
     - -6,405.0
     -
     -
     -
     - 10,001
     - 543.24 x 274.32 um die
   * - 004
     - 7ac2d65
     - ulc_port
     - routed, GDS, views
     - +7.3 SS
     - 0
     - +9.6 FF, +23.2 SS
     - 0
     - 0 router markers
     - 44,117
     - 6,321.6 cells, 55.98% of the core
   * - 005
     - 7ac2d65
     - ulc_port
     - sign-off without the function group
     - +9.2 (sign-off)
     - 0
     - -51.1 shift FF
     - 0
     - V1.S.3 markers
     - 40,173 (synthesis)
     - 6,321.6 cells
   * - 006
     - f2ba878
     - ulc_top
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - bench 10 of 10, mutants pass
   * - 007
     - 2ad752f
     - ulc_top
     - clock tree, global route
     - -126.0 (scan ports only)
     - -1,600
     - +36.9 SS, +11.8 FF
     - 91 edges
     -
     - 24,115
     -
   * - 008
     - 66cf40e
     - ulc_port
     - routed, sign-off without gate simulation
     - +9.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 43,568
     - 6,288.5 cells, 53.29% of the core
   * - 009
     - b44d29e
     - ulc_top
     - global placement, detailed placement
     - -298.2 (scan ports)
     - -7,388.3
     -
     -
     -
     - 12,027 (synthesis)
     - 582.12 x 289.44 um die
   * - 010
     - 66cf40e
     - ulc_port
     - gate simulation
     -
     -
     -
     -
     -
     -
     - 60 of 80 runs pass; random start 1 fails at the first edge
   * - 011
     - 97a0d2b
     - ulc_port
     - gate simulation
     -
     -
     -
     -
     -
     -
     - 80 of 80 runs pass
   * - 012
     - 50a9ec3
     - ulc_port
     - whole sign-off
     - +9.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 43,568
     - SIGNOFF PASS
   * - 013
     - 13099ca
     - ulc_top
     - global route, after the floorplan changes
     - +71.5
     - 0
     - +39.7, +10.4 (FF)
     - 0
     -
     - 24,790
     - 586.44 x 292.68 um die
   * - 013
     - 4496c21
     - ulc_top
     - routed, filled, GDS
     - +27.8
     - 0
     - +44.1, +15.1 (FF)
     - 0
     - 0
     - 25,083
     - 3,399.4 um2 of cells
   * - 014
     - 5d193a4
     - ulc_top
     - whole sign-off
     - +36.1 (sign-off)
     - 0
     - +0.2 (sign-off, FF)
     - 0
     - 0
     - 25,083
     - SIGNOFF PASS
   * - 015
     - 2408c98
     - ulc_top
     - placement, adder pairs by row, no repair
     - -416.3
     - -2,503.2
     -
     -
     -
     -
     -
   * - 015
     - 2f55f22
     - ulc_top
     - placement with setup repair
     - 0 (worst +87.2)
     - 0
     -
     -
     -
     -
     - 77% of the core with the partitions
   * - 015
     - 2f55f22
     - ulc_top
     - routed, filled, GDS
     - +57.8
     - 0
     - +43.8, +18.7 (FF)
     - 0
     - 0
     - 24,997
     - 3,342.4 um2 of cells
   * - 015
     - 2f55f22
     - ulc_port
     - whole sign-off again, same GDS, top RTL changed
     - +9.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 43,568
     - SIGNOFF PASS
   * - 015
     - 2f55f22
     - ulc_top
     - whole sign-off
     - +72.6 (sign-off)
     - 0
     - +18.3 (sign-off, FF)
     - 0
     - 0
     - 24,997
     - SIGNOFF PASS; clock check failed (clk_core 351.7 ps)
   * - 016
     - dd5abee
     - ulc_top
     - routed, filled, GDS, tree of 64-register clusters
     - +81.2
     - 0
     - +46.4, +18.8 (FF)
     - 0
     - 0
     - 24,688
     - 3,313.1 um2 of cells
   * - 016
     - dd5abee
     - ulc_port
     - whole sign-off, same GDS, new bench
     - +9.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 43,568
     - SIGNOFF PASS
   * - 016
     - dd5abee
     - ulc_top
     - whole sign-off
     - +88.7 (sign-off)
     - 0
     - +17.7 (sign-off, FF)
     - 0
     - 0
     - 24,688
     - SIGNOFF PASS
   * - 017
     - 32ebce5, hooks not committed
     - ulc_top
     - tree, clk_cfg registers beside the divider
     - +30.8
     - 0
     - +10.2 (FF)
     -
     -
     - 21,516
     - clk_cfg 491.2 to 499.6 ps at the tree stage
   * - 017
     - 32ebce5, hooks not committed
     - ulc_top
     - tree, divider at the west edge with an M7 branch
     - -8.9
     - -26.3
     - +10.1 (FF)
     -
     -
     - 21,999
     - clk_cfg 752.3 to 772.3 ps at the tree stage
   * - 017
     - 9eec076
     - ulc_top
     - tree, clk_cfg by a clock gate
     - +48.7
     - 0
     - +10.0 (FF)
     -
     -
     - 21,066
     - clk_cfg 345.0 to 374.6 ps at the tree stage
   * - 018
     - d1fabd0 and ECO stage, not committed
     - ulc_port
     - routed, ECO stage
     - +7.2
     - 0
     - +10.8 (FF)
     - 0
     - 0
     -
     - 769 hold buffers added, 105 cells resized
   * - 018
     - d1fabd0 and ECO stage, not committed
     - ulc_top
     - routed, ECO stage
     - +81.8
     - 0
     - +18.9 (FF)
     - 0
     - 0
     -
     - 893 hold buffers added, 41 cells resized
   * - 020
     - 835a4fc
     - ulc_port
     - sign-off, whole run
     - +1.0
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 45,073
     - SIGNOFF PASS; run cut off in the project's checks
   * - 020
     - 835a4fc
     - ulc_top
     - sign-off, whole run
     - +84.5
     - 0
     - +16.8 (FF)
     - 0
     - 0
     - 22,293
     - SIGNOFF PASS; skew across the levels 101.1 ps
   * - 021
     - f7e0f98, root delay and ECO margins not committed
     - ulc_port
     - routed, ECO hold margin 8 ps, setup margin 4 ps
     - +4.3
     - 0
     - +5.0 (FF)
     -
     -
     -
     - utilization 53.90%; sign-off slack only
   * - 021
     - f7e0f98, root delay not committed
     - ulc_top
     - routed, one BUFx12f of root delay
     - +109.1
     - 0
     - +16.8 (FF)
     -
     -
     -
     - skew across the levels 83.4 ps; sign-off slack only
   * - 022
     - 50aadba
     - ulc_port
     - sign-off, whole run
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     -
     - SIGNOFF PASS
   * - 022
     - 50aadba
     - ulc_top
     - sign-off, whole run
     - +109.6
     - 0
     - +16.9 (FF)
     - 0
     - 0
     -
     - SIGNOFF FAIL: four slew misses; tree 43 ps late
   * - 023
     - 7339fa9
     - ulc_port
     - sign-off of record, whole run
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 44,753
     - SIGNOFF PASS
   * - 023
     - 7339fa9
     - ulc_top
     - sign-off of record, whole run
     - +88.9
     - 0
     - +17.5 (FF)
     - 0
     - 0
     - 22,313
     - SIGNOFF PASS; clk_cfg 67.2 ps after the clk_core mean (plan 60)
   * - 024
     - 306f07e
     - ulc_port
     - sign-off, whole run
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 44,753
     - SIGNOFF PASS; same as run 023
   * - 024
     - 306f07e
     - ulc_top
     - sign-off, whole run
     - +88.9
     - 0
     - +17.5 (FF)
     - 0
     - 0
     - 22,313
     - SIGNOFF PASS; same as run 023; every project check but the clk_cfg
       lag passed
   * - 025
     - 3e0eaef
     - ulc_top
     - routed trial, four threads, clk_cfg branch without a buffer at the gate
     - +65.9 (flow)
     - 0
     - +17.6 (FF, flow)
     -
     -
     - 22,434
     - clk_cfg lag 63.7 -> 47.0 ps at the tree stage, 37.5 routed
   * - 026
     - 398c550
     - ulc_port
     - sign-off of record, whole run; release run
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 44,753
     - SIGNOFF PASS; release run SIGNOFF PASS
   * - 026
     - 398c550
     - ulc_top
     - sign-off of record, whole run; release run
     - +72.1
     - 0
     - +17.1 (FF)
     - 0
     - 0
     - 22,434
     - SIGNOFF PASS; release run SIGNOFF PASS; clk_cfg 47.1 ps after the clk_core
       mean (plan 60)
   * - 027
     - 241726f
     - ulc_port_eco1
     - ECO 1 on run 026's routed partition, sign-off
     - +4.5
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 44,801
     - SIGNOFF PASS; release run SIGNOFF PASS; 250 cells added, 202 removed, 6 resized
   * - 027
     - 080bf7a
     - ulc_top_eco1
     - run 026's routed top with the ECO partition, sign-off
     - +72.1
     - 0
     - +17.1 (FF)
     - 0
     - 0
     - 22,434
     - SIGNOFF PASS; release run SIGNOFF PASS; run 026's routed top unchanged
   * - 028
     - 4909c57
     - ulc_port_eco1
     - clean make signoff from an empty build folder, sign-off
     - +4.5
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 44,801
     - SIGNOFF PASS; release run SIGNOFF PASS; figures as run 027
   * - 028
     - 4909c57
     - ulc_top_eco1
     - clean make signoff from an empty build folder, sign-off
     - +72.1
     - 0
     - +17.1 (FF)
     - 0
     - 0
     - 22,434
     - SIGNOFF PASS; release run SIGNOFF PASS; figures as run 027
   * - 029
     - 26c9841
     - ulc_top
     - routed, sign-off slack and clock check
     - +68.6
     - 0
     - +16.6 (FF)
     - 0
     - -
     - -
     - folded RTL, old RAM lead: top clk_core 313.0 to 365.1 ps, over the 350 ps cap
   * - 029
     - 46da83a
     - ulc_top
     - routed, sign-off slack and clock check, three tree limits
     - +53.8 to +101.4
     - 0
     - +16.4 to +17.1 (FF)
     - 0
     - -
     - -
     - leaves of 32 kept: top clk_core 297.1 to 343.7 ps, 88.7 ps across the levels
   * - 029
     - 1f5607b
     - ulc_port
     - routed, sign-off slack
     - +6.9
     - 0
     - +9.5 (FF)
     - 0
     - -
     - 43,890
     - utilization 53.68%, hold buffers 1.80%
   * - 029
     - 1f5607b
     - ulc_top
     - routed, sign-off slack and clock check
     - +63.7
     - 0
     - +9.1 (FF)
     - 0
     - -
     - -
     - 87.6 ps across the levels at SS
   * - 030
     - 21367b2
     - ulc_port
     - clean make signoff, sign-off
     - +6.9
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 43,890
     - SIGNOFF PASS
   * - 030
     - 21367b2
     - ulc_top
     - clean make signoff, sign-off and the project's checks
     - +63.7
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 22,558
     - SIGNOFF PASS; every project check passed
   * - 030
     - 8f95762
     - ulc_port
     - clean make signoff, sign-off
     - +4.4
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 44,083
     - SIGNOFF PASS
   * - 030
     - 8f95762
     - ulc_top
     - clean make signoff, sign-off
     - +66.6
     - 0
     - +16.9 (FF)
     - 0
     - 0
     - -
     - SIGNOFF FAIL in ir: 2.82% at a tree buffer at a channel edge
   * - 030
     - d1c7c20
     - ulc_top
     - routed, sign-off ir and slack
     - +43.4
     - 0
     - +17.2 (FF)
     - 0
     - -
     - -
     - tree buffers moved next to rail vias: IR drop 1.99%
   * - 031
     - d1c7c20
     - ulc_port
     - clean make signoff, sign-off
     - +4.4
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 44,083
     - SIGNOFF PASS
   * - 031
     - d1c7c20
     - ulc_top
     - clean make signoff, sign-off and the project's checks
     - +43.4
     - 0
     - +17.2 (FF)
     - 0
     - 0
     - 22,945
     - SIGNOFF PASS; clock tree check failed, top clk_core latest 359.2 ps over 350
   * - 032
     - 576f39e
     - ulc_port
     - clean make signoff from an empty build folder, sign-off
     - +4.4
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 44,083
     - SIGNOFF PASS; figures as run 031
   * - 032
     - 576f39e
     - ulc_top
     - clean make signoff from an empty build folder, sign-off and the project's checks
     - +57.7
     - 0
     - +17.4 (FF)
     - 0
     - 0
     - 22,550
     - SIGNOFF PASS; every project check passed
   * - 033
     - d952ca6
     - ulc_top
     - whole sign-off of a scratch top layout with the rounding mend
     - +70.3
     - 0
     - +13.6
     -
     -
     -
     - SIGNOFF FAIL: crossings (rst_cfg_n into 101 registers)
   * - 033
     - f656e02
     - ulc_top
     - scratch top layout with the kept reset bypass; slack and clocks
     - +106.2
     - 0
     - +14.1
     -
     -
     -
     - clocks FAIL: port skew 48.6 ps, skew across the levels 113.1 ps
   * - 033
     - a9a4ef1
     - ulc_top
     - scratch top layout with the ECO's clock pads; slack, clocks, electrical
     - +107.4
     - 0
     - +10.8
     -
     -
     -
     - passed; skew across the levels 91.6 ps
   * - 034
     - a9a4ef1
     - ulc_port
     - clean make signoff from an empty build folder, sign-off
     - +4.4
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 44,083
     - SIGNOFF PASS; the layout of run 032
   * - 034
     - a9a4ef1
     - ulc_top
     - clean make signoff from an empty build folder, sign-off and the project's checks
     - +107.4
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 23,215
     - SIGNOFF PASS; every project check passed
   * - 035
     - 32ad737
     - ulc_port
     - clean make signoff from an empty build folder, sign-off, with the two new testbench segments
     - +4.4
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 44,083
     - SIGNOFF PASS; every figure as in run 034
   * - 035
     - 32ad737
     - ulc_top
     - clean make signoff from an empty build folder, sign-off and the project's checks
     - +107.4
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 23,215
     - SIGNOFF PASS; every project check passed; every figure as in run 034

Outlines at RTL freeze
----------------------

The RTL is frozen at d060c41. The outlines that 54% utilization in the
partition and channels of at most 12 um at the top gave, from the layouts
of runs 012 and 014:

==========  ========================  ========================  ============
Level       Die (um)                  Core (um)                 Die area um2
==========  ========================  ========================  ============
ulc_port    119.88 x 128.52           117.72 x 126.36           15,407
ulc_top     586.44 x 292.68           584.28 x 290.52           171,639
==========  ========================  ========================  ============
