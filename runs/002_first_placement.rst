002 First placement of the partition
====================================

``ulc_port`` was placed at commit d620611 on the generated floorplan
(110.16 x 120.96 um, 55% utilization after placement) with scan flops
swapped in and four chains stitched by location (1,933 flops on each
``clk_core`` chain, 486 on the ``clk_rx`` chain). The floorplan check
passed every item.

The worst paths, ideal clocks:

====================================================  ================================  ========
Start                                                 End                               Slack ps
====================================================  ================================  ========
``u_combine...delay_im[0][10]``                       ``scan_out[2]``                   -834.3
``scan_in[2]``                                        ``u_estimate.total_phase_real``   -672.8
``u_fifo.done_gray[*]``                               ``u_fifo.u_sync_frames.meta[*]``  -106.7
``u_estimate.u_phase_angle.cordic_x[1][2]``           ``...cordic_y[2][16]``            -52.8
====================================================  ================================  ========

Causes. The shift-mode chain map moved chain 2 to ``clk_core``, but the
functional constraints still time ``scan_in[2]`` and ``scan_out[2]``
against ``clk_rx``. The complete-frame counter added for the frame checks
brings a new synchronizer, ``u_sync_frames``, that the crossing constraint
does not list yet, so its Gray count is timed as a normal path between
unrelated clocks. The CORDIC stage of the phase angle is a real miss of 53 ps
in the RTL.

Next. Constrain the scan ports by their chain's clock and list every
``u_sync_*`` in the crossing bound; split the CORDIC iteration stage.
