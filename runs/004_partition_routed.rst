004 Partition routed
====================

``ulc_port`` went from synthesis to GDS and its timing views at commit
7ac2d65 in 2 minutes 45 seconds on 8 threads (``make route-port
views-port``). The clock tree hangs the SRAM clock pins on the register
tree, and the constraints are read again after it for setup and hold repair
at both corners.

The run before it (on a copy of the constraints with the first interface
budget) decided the budget. With the interface inputs and outputs at 600 ps
maximum and -100 ps minimum, hold repair stopped at -43.4 ps at FF on 82
interface endpoints while setup on the same paths was at 0 to +5 ps, so
the padding had nowhere to go. The budget is now 450 ps maximum with the
same -100 ps minimum, which leaves 462.9 ps inside the partition.

=========================  ==========  ==========  ==========
Figure                     tree        global      routed
=========================  ==========  ==========  ==========
setup WNS, SS              +6.0        +6.1        +7.3
hold WNS, SS               +22.2       +22.8       +23.2
setup WNS, FF              +252.0      +243.4      +252.7
hold WNS, FF               +10.0       +10.0       +9.6
TNS, either                0           0           0
cells                      43,512      44,117      44,117
clk_core insertion, SS     166.3       165.5       152.2 (143.4 to 164.1)
clk_core insertion, FF     104.3       105.2       96.3
clk_rx insertion, SS       84.0        84.9        81.0
overflow                               0
router markers                                     0
=========================  ==========  ==========  ==========

The project's own checks on the routed partition: hold buffers 1.91% of
the standard-cell area (limit 8%), SLVT 5.8% (limit 32%). Utilization is
55.98% against 54%: the floorplan is sized at 54% of the synthesized area,
and repair and the tree add about 2 points. The clock tree lands at
152.2 ps with 20.7 ps of spread at SS against the plan's 150 ps within
20 ps.

.. image:: ../doc/layout_port.png
   :width: 360
