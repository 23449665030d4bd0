Rigging-ULC plan
================

Rigging-ULC is built as eight copies of one hardened RU-port partition,
``ulc_port`` (instances ``u_port0`` to ``u_port7``), and a top level,
``ulc_top``, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C). Partition ``N``
serves MAC port ``N`` and RU ``N``. The ports, registers and arithmetic are
in doc/interface.rst.

Partition units
---------------

==============  ==========  ===============================================================
Unit            Clock       Function
==============  ==========  ===============================================================
port_ingress    clk_rx      captures MAC beats (falling then rising edge), drops a frame
                            whose first beat finds no room, keeps one FIFO entry for an
                            end word, counts drops
port_fifo       both        64-word two-clock FIFO on ``fakeregfile_64x64``, 7-bit Gray
                            pointers, flush handshake on a reset of either side
port_unpack     clk_core    header parsing and checks, BFP unpacking, one sample a cycle
port_derotate   clk_core    phase ``phi + s * k``, sine and cosine, one complex multiply
port_estimate   clk_core    pilot stripping with the Gold sequence, sums, CORDIC, update
port_align      clk_core    alignment buffers (two ``fakeram_256x64``), window, gap fill,
                            reads with priority over writes
port_combine    clk_core    current and next weights, ``COMPLEX_MULTIPLIERS`` complex
                            multipliers, partial sums of both layers
port_regs       clk_core    register bus slave, counters, interrupt status
==============  ==========  ===============================================================

Interface between the levels
----------------------------

Every port between the levels is registered inside the partition, except
clocks, resets and test ports, and runs through one pipeline flop in the top
each way. Names are those of the partition's ports.

================  =====  ====================================================================
Port              Dir    Notes
================  =====  ====================================================================
clk_core          in
clk_rx            in
rst_core_n        in     core reset, already synchronized by the top (active low)
rst_rx_n          in     raw receive reset from the block's pin, synchronized inside
test_mode         in
scan_en           in
scan_in[3:0]      in     0, 1 core rising; 2 rx rising; 3 rx falling
scan_out[3:0]     out
fh_tdata[63:0]    in     fronthaul, ``clk_rx``, straight from the block's pins
fh_tkeep[7:0]     in
fh_tvalid         in
fh_tlast          in
fh_tuser          in
rd_cmd[1:0]       in     0 idle, 1 read, 2 start, 3 resync (shared)
rd_group          in     with a read: first subcarrier of a weight group (shared)
rd_pos[12:0]      in     read or start position; with resync, bits 8:0 carry the width
wb_data[31:0]     in     weight broadcast data (shared)
wb_beat[1:0]      in     quarter of the 128-bit weight word (shared)
wb_load           in     this partition takes the beat (one per partition)
reg_req           in     toggles for each request (shared)
reg_sel           in     the request is for this partition (one per partition)
reg_write         in     (shared)
reg_addr[7:0]     in     word offset (shared)
reg_wdata[31:0]   in     (shared)
reg_ack           out    toggles when the request with the same toggle value is done
reg_rdata[31:0]   out    read data, valid with the acknowledge
st_wpos[12:0]     out    every position below it is written for both antennas, or with
                         st_seen, the position of a slot start seen while waiting
st_valid          out    the partition has started writing
st_seen           out    one-cycle pulse: slot start seen while waiting
st_slot[7:0]      out    slot number (mod 256) with st_seen
st_irq            out    an enabled interrupt status bit is set
ps_valid          out    partial sum
ps_layer          out    layer of the partial sum
ps_re[17:0]       out
ps_im[17:0]       out
================  =====  ====================================================================

A read at position ``p`` that reaches the partition's ``rd_`` input flop at
edge ``E`` gives layer 0 in the ``ps_`` output flop from edge ``E + 7`` and
layer 1 from ``E + 8``, for both values of ``COMPLEX_MULTIPLIERS``. Reads
come at most one every 4 cycles with one multiplier and one every 2 cycles
with two. The weights for a read with ``rd_group`` set are the ``next``
weights, loaded before it by four ``wb_`` beats (beat 0 is bits 31:0).

Read latency
------------

===========================================  ======
Stage                                        Cycles
===========================================  ======
read issue register in top_align             1
down: top pipeline flop, partition input      2
RAM address and read                          2
combiner to layer 1 partial sum flop          6
up: partition output, top pipeline flop       1
adder tree                                    3
rounding, saturation and output register      2
total                                         17
===========================================  ======
