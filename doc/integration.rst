Rigging-ULC integration
=======================

Rigging-ULC sits between eight 10GbE MACs, the weight-compute cluster and
the demapper, and is configured over AXI4-Lite. Every port, register and
output bit is specified in the interface specification (Rigging-ULC
interface). This page tells you how to connect the block and bring it up.

Connections
-----------

==========================  ==========================================  ==========
Ports                       Connect to                                  Clock
==========================  ==========================================  ==========
clk_core                    chip PLL, 1.0625 GHz
clk_rx0 to clk_rx7          receive clock of MAC port N
fhN_* (N = 0 to 7)          receive AXI4-Stream of MAC port N, no       clk_rxN
                            ready
rst_rx0_n to rst_rx7_n      receive reset of MAC port N                 async
wt_*                        weight-compute cluster, 128-bit stream      clk_core
cmb_*                       demapper, 64-bit stream                     clk_core
cfg_*, cfg_irq              AXI4-Lite master and interrupt controller   clk_cfg
clk_cfg_phase               the AXI4-Lite master's clock enable         clk_core
rst_core_n, rst_cfg_n       chip reset controller                       async
test_mode, scan_en          test controller, 0 in functional mode
scan_in, scan_out [36:0]    scan chains
==========================  ==========================================  ==========

The block makes ``clk_cfg`` itself by dividing ``clk_core`` by two, and does
not bring it out. Run the AXI4-Lite master on ``clk_core`` and let it change
and sample the ``cfg_`` signals only at the ``clk_core`` edges that end a
cycle with ``clk_cfg_phase`` high. Those are the rising edges of
``clk_cfg``. Each direction then has 850 ps of the 1,882 ps ``clk_cfg``
period outside the block.

MAC port N feeds partition N and must carry RU N. The fronthaul pins sit on
the south edge in port order, the weights on the north edge, the output on
the east edge, and the register port, test ports and the core and
configuration resets on the west edge.

Clocks and resets
-----------------

Start every clock before you release a reset, and hold each reset low for
at least 32 ns with its clock running. At power-up, assert ``rst_core_n``
and ``rst_cfg_n`` together, because the toggle flop that enables the
``clk_cfg`` gate is reset only while both are low. Release ``rst_core_n`` first and ``rst_cfg_n`` at least
three ``clk_cfg`` cycles (6 ``clk_core`` cycles) later. You can release the
receive resets in any order once their MAC clocks run.

Leaving core reset starts a resynchronization on its own. A later reset of
one domain alone has the effects listed in the interface specification, in
section Clocks and resets.

Test
----

The block has 37 scan chains, one for each ``scan_in`` and ``scan_out``
bit: 4k to 4k+2 through the ``clk_core`` flops of partition k, 4k+3
through its ``clk_rxk`` flops, 32 to 34 through the top's ``clk_core`` flops
and 35 and 36 through its ``clk_cfg`` flops, which take ``clk_core`` through
the test clock mux while ``test_mode`` is 1. Shift at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and drive each ``scan_in`` within 300 ps
of the clock edge at the block's pins. The scan outputs are valid only in
shift; in functional mode they carry the last flop of each chain and must
not be sampled, and the scan inputs are not read, so their timing in that
mode is free. The scan flops have an inverted output only, so a chain of an
odd number of flops inverts its data; the layout's scan chain report gives
each chain's length and polarity.

Radio units
-----------

Every RU must send its U-plane traffic as follows, because the header
checks reject other formats and the alignment buffers rely on the order:

- one section a message and 9-bit block floating point (udIqWidth 9,
  udCompMeth 1)
- the two antennas in alternate messages
- at most 8 PRBs a message (a longer message is rejected as a header
  error)
- the PRBs of each antenna in increasing order

The RUs may then be up to 416 positions apart, which is about 4.5 us when
an RU spreads its traffic over the symbol and 1.6 us when it sends at line
rate. A later RU is dropped as late and counted, and an earlier one backs
up its FIFO until frames are dropped for overflow.

Bring-up
--------

After the resets, read ID (0x554C4301) to check the register path. Then:

1. Write WIDTH with the carrier's PRB count.
2. Write CTRL with the partition enable mask and the resync bit set. The
   width is taken at a resynchronization, and the length of every weight
   block is checked against the width that was taken last, so this write
   must come before the weights.
3. Write DMRS_MASK, DMRS_CFG (with the estimate enable bit) and NID once
   for all partitions at 0x3000 + offset.
4. Send the weight blocks of the first two slots. Beat 0 of each block
   carries its slot number.
5. Write CTRL again with the same mask and the resync bit set. The output
   then starts at the first subcarrier of the next slot that begins at an
   enabled port.

From then on send one block a slot, ahead of its slot. A block for the
bank that is being read waits with ``wt_tready`` low. Note that CTRL holds
the enable mask, so every write of the resync bit must carry the mask as
well.

To see partition interrupts on ``cfg_irq``, enable them both in the
partition's IRQ_ENABLE and in bits 15:8 of the top's IRQ_ENABLE.

Output
------

Each beat carries one subcarrier, both layers, in position order. The
block sets ``cmb_tlast`` on the last subcarrier of every symbol.
``cmb_tuser`` marks a result that is incomplete:

- an enabled partition was timed out and contributed zero (STATUS bits 7:0
  tell you which), or
- the slot's weights had not arrived within WT_TIMEOUT, and the bank was
  read as it was (IRQ_STATUS bit 1).

Treat such beats as erased or of low reliability. Positions that an RU
never sent are combined as zeros without ``cmb_tuser``, and are counted in
that partition's GAP_POSITIONS.

Views
-----

``make handoff`` writes the views of the partition and the top from their
routed databases into ``build/handoff/ulc_port/`` and
``build/handoff/ulc_top/``, and lists every file with its size and SHA-256
in ``build/handoff/manifest.txt``. The target does not start the layout,
so route both levels first. To take the views from another database, set
``HANDOFF_PORT_DB`` or ``HANDOFF_TOP_DB``.

In the table, LEVEL is ``ulc_port`` or ``ulc_top``, and CORNER is ``WC``
(SS), ``TC`` (TT) or ``BC`` (FF).

=====================  ==================  ================================================
View                   File                Written from
=====================  ==================  ================================================
layout                 LEVEL.gds           the merged GDS of the layout flow
abstract               LEVEL.lef           the routed database, with every used layer
                                           blocked over the block
timing                 LEVEL_CORNER.lib    the routed database and its extracted wires,
                                           with one corner loaded
parasitics             LEVEL_CORNER.spef   extraction of the routed database
netlist                LEVEL.v             the routed database, without fill, decap and
                                           tap cells
physical netlist       LEVEL.phys.v        the routed database, with every cell
power-aware netlist    LEVEL.pg.v          the routed database, with every cell and its
                                           supply pins, for LVS
constraints            LEVEL.func.sdc,     the constraints of each mode, as sign-off
                       LEVEL.shift.sdc     reads them
=====================  ==================  ================================================

The timing views model the functional mode. They are written without the
input drivers of the constraints, so you must drive the pins in your own
constraints. Path exceptions with ``-through`` or ``-to`` are left out, so
a view can be tighter than the block. The top's view contains the eight
partitions by their own views at the same corner. The platform has a
single set of extraction rules, so the three SPEF files of a level carry
the same wires. Both constraint files source the sign-off helper
``/opt/signoff/sdc.tcl`` for their port budgets, which must be present
where you read them.

Estimated figures
-----------------

The FIFO, alignment buffer and weight RAM macros have a typical timing view
only, which is derated by 10% at every corner. The following figures rest
on them and are estimates:

- setup and hold of every path into or out of the 27 macros, at every
  corner
- the partition's timing views, and so the top's timing into the
  partitions
- static IR drop and power, which use 5 mW a 256x64, 8 mW a 256x128 and
  3 mW a FIFO macro

The cycle counts (one output beat per 4 cycles, read latency, estimate
latency) come from the RTL and do not depend on these models.
