009 Top placement on the current tree
=====================================

``ulc_top`` was placed at commit b44d29e with the partition views of run
008 (``make place-top``, 4 threads). The floorplan check passed every item.
No repair runs in this stage, so the figures are before buffering.

=====================================================  ===========================  ========
Start                                                  End                          Slack ps
=====================================================  ===========================  ========
``u_port6`` (its scan chain's last flop)               ``scan_out[26]``             -298.2
``scan_in[30]``                                        ``u_port7``                  -253.3
``u_clocks.core_run_n``                                ``rd_cmd[3]``                -173.1
``rst_core_n``                                         ``u_port6``                  -102.5
=====================================================  ===========================  ========

The scan ports of the partitions in columns 2 and 3 are the cause of the
worst slack, as in run 007: the outside budget of 300 ps and the
partition's own budget leave about 200 ps for up to 550 um between the
west edge and the partition. The synchronous core reset fans out from one
synchronizer to every top flop, now including the eight sets of pipeline
flops in the channels; after the tree, repair buffers it (run 007 shows no
such path at global route). The ``rst_core_n`` path runs through the
test-mode bypass of the partitions' reset, which the functional
constraints leave free so that the flow repairs hold on the shift paths.
