Layout pictures
===============

These pictures show the routed layouts of run 026. Every power strap and
rail is left out, because the M8 and M9 mesh of the top and the M5 and M6
straps of the partition would cover the cells and macros under them. Signal
wires are drawn in light grey, the placed logic cells in blue and each macro
in its own colour. Fill, tap and decap cells are not drawn. Each pin is a
short tick outside its edge, coloured by its group as the legend shows.

Top level
---------

.. image:: layout_top_floorplan.png

The top column runs between partition columns 1 and 2 and holds most of the
top's cells, with the three weight RAMs at its north end under the weight
pins. The top's repeaters and pipeline flops fill the channels around the
partitions. The fronthaul pins of each MAC port form a strip on the south
edge (fh0 to fh7), and the strips of ports 2k and 2k+1 lie under partition
column k. A partition is drawn as its abstract, which hides the top's M7
wires that cross it.

Partition
---------

.. image:: layout_port_floorplan.png

The FIFO stands just west of the fronthaul strip on the south edge, and the
two alignment buffers stand by the east edge, either side of the ``clk_core``
pin, with the interface pins beside them.

Clock trees of the top
----------------------

.. image:: clock_tree_top.png

The picture shows every routed net of the two clock trees over a faint
outline of the floorplan. A tree is followed from its root through buffers,
inverters, delay cells and clock gates, and ends at the pins that are none
of these. ``clk_core`` starts at its port on the north edge and includes the
spine to the eight partitions' ``clk_core`` pins and the branches to the
weight RAMs. ``clk_cfg`` starts at the output of its clock gate
(``u_clocks.u_cfg_gate``). Buffers are drawn at least 4
pixels wide and wires 1.6 pixels wide, whatever their real size.

=========  ====  =======  =====  ===========================================
Clock      Nets  Buffers  Sinks  Block pins among the sinks
=========  ====  =======  =====  ===========================================
clk_core   340   339      4,429  8 partition ``clk_core`` pins, 3 RAM clocks
clk_cfg    44    43       274    none
=========  ====  =======  =====  ===========================================

The ``clk_core`` tree is followed through the ``clk_cfg`` gate, so its
sinks are the 4,144 registers of the clock tree report, the 274 ``clk_cfg``
registers and the 11 block pins.

Drawing the pictures
--------------------

You can redraw every picture into ``doc/`` from the routed layouts with
``make pictures``. It reads ``build/`` unless you give another folder as
``BUILD=...``, and it never starts a layout stage. The scripts use
KLayout's Python module and took about 56 s on one core for run 026.
A script stops with an error if an input is missing, if a level does not
hold the expected macros and partitions, or if a clock tree has a net
without routing.

===========================  ===============================  =================================
Picture                      Script                           Drawn from
===========================  ===============================  =================================
layout_top_floorplan.png     scripts/floorplan_picture.py     top DEF, partition LEF
layout_top_small.png         scripts/floorplan_picture.py     top DEF, partition LEF (600 px)
layout_port_floorplan.png    scripts/floorplan_picture.py     partition DEF
clock_tree_top.png           scripts/clock_tree_picture.py    top DEF, partition LEF
===========================  ===============================  =================================

The pictures ``layout_top.png`` and ``layout_port.png`` in the run records
of runs 003 and 004 show the power grid over everything. They were drawn by
``scripts/layout_picture.py``, which the layout flow still uses for the
placement picture of each level.
