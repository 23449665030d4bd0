003 First placement of the top
==============================

``ulc_top`` was placed at commit d620611 with the eight partitions as blocks
(views written from the placed partition of run 002 at the slow corner, with
ideal clocks) on a 543.24 x 274.32 um die (1.98:1). Every channel is
10.8 um. The floorplan check passed every item.

=================================================  =============================  ========
Start                                              End                            Slack ps
=================================================  =============================  ========
``scan_in[26]`` (timed against ``clk_rx6``)        ``u_port6``                    -1,240.0
``scan_in[4k+2]``, the other seven partitions      ``u_portN``                    -476 to -930
``scan_in[33]``                                    ``reg_rdata_q[154]``           -98.5
``cmb_tready``                                     ``u_out.rd_ptr[1]``            -89.7
=================================================  =============================  ========

Causes. As in run 002, chain ``4k+2`` of each partition is still timed
against the partition's receive clock. ``scan_in[33]`` reaches a register's
scan input in functional mode, because ``scan_en`` is left free in the flow
so that shift paths get hold repair, and the scan ports have no budget of
their own yet. ``cmb_tready`` goes straight into the output buffer's read
pointer, which holds it; with 380 ps outside, 28.3 ps uncertainty and the
derate, about 500 ps remain for its logic, and the path uses more.

Next. Scan port budgets by chain clock; a shorter ready path in the output
buffer.

.. image:: ../doc/layout_top.png
   :width: 420
