Rigging-ULC integration
=======================

Rigging-ULC sits between eight 10GbE MACs, the weight-compute cluster and
the demapper, and is configured over AXI4-Lite. It is delivered as one hard
block, ``ulc_top``, which contains eight copies of the hardened RU-port
partition ``ulc_port`` and three weight RAMs. Every port, register and
output bit is specified in the interface specification (Rigging-ULC
interface), and the structure behind them in the plan (Rigging-ULC plan).

Placing the block
-----------------

The outline is a rectangle of 586.44 x 292.68 um (171,639 um2, core
584.28 x 290.52 um) in run 026, under the sign-off goal of 171,640 um2.
The partitions (119.88 x 128.52 um each) sit in two rows of four, with a
top column between partition columns 1 and 2. Partition ``u_portN`` is in
column ``N / 2``, the south row for even ``N`` and the north row for odd
``N``. The derivation of the sizes is in the plan, section Floorplan.

==========================  =====  =========  =================================================
Ports                       Edge   Clock      Connect to
==========================  =====  =========  =================================================
clk_core                    north             chip PLL, 1.0625 GHz
wt_*                        north  clk_core   weight-compute cluster, 128-bit stream
fhN_* (N = 0 to 7)          south  clk_rxN    receive AXI4-Stream of MAC port N, no ready
clk_rx0 to clk_rx7          south             receive clock of MAC port N
rst_rx0_n to rst_rx7_n      south  async      receive reset of MAC port N
cmb_*                       east   clk_core   demapper, 64-bit stream
cfg_*, cfg_irq              west   clk_cfg    AXI4-Lite master and interrupt controller
clk_cfg_phase               west   clk_core   clock enable of the AXI4-Lite master
rst_core_n, rst_cfg_n       west   async      chip reset controller
test_mode, scan_en          west              test controller, 0 in functional mode
scan_in, scan_out [36:0]    west   per chain  tester
==========================  =====  =========  =================================================

``clk_core`` is placed at the middle of the top column, and the weight pins
over the column. The fronthaul pins, clock and reset of MAC port N lie
under partition N, so the strips of ports 2k and 2k+1 lie under partition
column k and the south edge keeps MAC port order. MAC port N feeds
partition N and must carry RU N. In run 026's layout the signal pins are on
M5 on the north and south edges and on M4 on the east and west edges.

Power
~~~~~

The block routes its signals on M2 to M7, and only M7 crosses a partition.
The partitions bring their supplies out on M6, and the top joins those
pins through M7 vias to its own grid of M7 straps on a 10.8 um pitch and
M8 and M9 straps 2.0 um wide on 10.8 um. M8 and M9 carry power only (plan,
section Routing and power). In run 026's layout the VDD and VSS pins of
the block are its M9 straps, so you feed the supply from above onto M9.
The abstract blocks every layer that the block uses over its whole area,
so your own wires must go around it.

The static IR analysis assumed 16 um bumps on a 50 um grid for each rail,
set on the die's lower-left corner as follows:

- VDD bumps at x = 25 + 50i and y = 25 + 50j um, 72 of them
- VSS bumps at x = 50 + 50i and y = 50 + 50j um, 55 of them

Each bump feeds the M9 straps of its rail under it at points 4 um apart,
which gave 432 VDD and 320 VSS feed points on run 026's layout. If your
bumps differ in pitch or position, the drop given below does not apply,
and the analysis must be run again with your feed points.

In run 026 the block drew 307.3 mW at TT on the testbench's workload run
(eight RUs at line rate), with each partition counted at the 33.1 mW of
its own run. The static drop was 2.00% on VSS (14.0 mV) and 1.69% on VDD
(11.8 mV) against the top's share of 2.5%, and at most 0.29% inside the
partition against its 0.5%. The activity comes from a simulation without
cell delays, so glitch power is left out, and the power and drop rest on
the SRAM estimates given under Estimated figures.

Clocks
------

``clk_core`` enters on the north edge, runs down the top column to its
middle and then along the channel between the rows as a balanced trunk to
every partition's ``clk_core`` pin, with 200 ps of spine planned to each.
Each ``clk_rxN`` runs from its pin up its own column channel to partition
N. The trees below are built to fixed latency targets (plan, section Clock
latency plan). In run 026 they put every ``clk_core`` register of both
levels at 299 to 389 ps after the pin at SS, and the ``clk_cfg``
registers, one clock gate later, at 335 to 361 ps.

Every port budget counts from the mean arrival of the port's clock at the
block's registers, not from the clock pin (plan, section Input capture,
and Timing constraints, section Clocks). You must therefore clock the registers that face
the block at that mean arrival, so your tree must reach the block's clock
pin earlier than those registers by the block's mean insertion delay of
that clock. The insertion and skew of every clock at SS and FF, as
signed off, are given on the page Sign-off tables, section Clock
insertion and skew. Note that each ``clk_rxN`` has its own
insertion, because each runs a different distance to its partition, and
that the ``clk_cfg`` registers arrive later than the ``clk_core`` ones.

Configuration port
~~~~~~~~~~~~~~~~~~

The block makes ``clk_cfg`` (531.25 MHz) itself, with a clock gate on
``clk_core`` that passes every second pulse, and does not bring it out.
``clk_cfg`` rises with alternate rising edges of ``clk_core``. The gate's
enable is a ``clk_core`` flop that toggles every cycle, and it drives
``clk_cfg_phase``, which is therefore high in the ``clk_core`` cycle that
ends on a rising edge of ``clk_cfg``.

Run the AXI4-Lite master on ``clk_core`` and use ``clk_cfg_phase`` as the
clock enable of every register that drives or samples a ``cfg_`` signal.
The master then changes and samples the port only at ``clk_cfg`` edges,
and each ``cfg_`` path has a whole ``clk_cfg`` period of 1,882 ps, of
which 850 ps each way is outside the block. Time these paths over two
``clk_core`` cycles in your constraints. ``clk_cfg_phase`` itself is an
output on ``clk_core`` with 380 ps outside.

``clk_cfg`` and ``clk_cfg_phase`` keep running through every reset, of one
domain or of both. When a reset of both domains ends, the toggle flop is
cleared once, which can stretch one ``clk_cfg`` period to three ``clk_core``
cycles and never shortens one. In shift, ``test_mode`` holds the gate open and
``clk_cfg_phase`` has no use.

Resets
------

Every reset pin is asynchronous and active low, and is synchronized inside
in its own domain (``rst_rxN_n`` in partition N on ``clk_rxN``), so it
needs no timing relation to a clock. Start every clock before you release
a reset, and hold each reset low for at least 32 ns with its clock
running. At power-up:

1. Start ``clk_core`` and the MAC clocks.
2. Assert ``rst_core_n`` and ``rst_cfg_n`` together. ``clk_cfg`` runs
   through the reset, so both domains take it.
3. Release ``rst_core_n`` after at least 32 ns.
4. Release ``rst_cfg_n`` at least three ``clk_cfg`` cycles (6 ``clk_core``
   cycles) after ``rst_core_n``, so that a four-state simulation of the
   block resets the configuration domain on known edges.
5. Release the receive resets in any order once their MAC clocks run. If a
   MAC clock starts only after ``rst_core_n`` has risen, its partition can
   count one dropped frame as the clock starts. Clear that partition's
   FRAMES_DROPPED and IRQ_STATUS after you release that receive reset.

A shorter pulse on ``rst_core_n`` alone is stretched on the block to 32
``clk_core`` cycles, but a pulse on ``rst_core_n`` and ``rst_cfg_n``
together is not. A pulse on ``rst_cfg_n`` shorter than two ``clk_cfg``
cycles, or on ``rst_rxN_n`` shorter than a ``clk_rx`` period, may be missed,
which leaves that domain as it was.

A later reset of one domain alone has the effects listed in the interface
specification, section Clocks and resets. What you do afterwards:

==========  =======================================================================
Reset       Afterwards
==========  =======================================================================
rst_core_n  The top configuration registers keep their values, and leaving the
            reset starts a resynchronization. The partition registers and both
            weight banks are lost, so repeat steps 3 to 5 of Bring-up. An
            AXI4-Lite access to a core or partition register ends with SLVERR
            while the reset lasts.
rst_cfg_n   The enable mask returns to 0 and the output stops, usually in
            mid-symbol. An access under way gets no response, so your master
            must abandon it. Write the top configuration registers again and
            then CTRL with the mask and the resync bit. Of the beats up to the
            first ``cmb_tlast``, keep only the last ``12 * width`` (symbol 0 of
            the new slot) and discard the rest, which belong to the cut symbol.
rst_rxN_n   Only the receive side of partition N and its FIFO are reset. Nothing
            needs writing, and the lost messages show as gap positions or a
            time-out of the partition.
==========  =======================================================================

Test
----

Every flop is on one of 37 scan chains, and a chain holds flops of one
clock only. Each chain has its own ``scan_in`` and ``scan_out`` bit. The
lengths and polarity below are those of run 026's layouts, from the scan
chain reports of both levels. The scan flops have an inverted output only,
so a chain of an odd number of flops inverts its data.

===============  ==========  ===================================  ======  ========
Chains           Level       Clock                                Flops   Data
===============  ==========  ===================================  ======  ========
4k, 4k+1         partition   ``clk_core``                         2,071   inverted
4k+2             partition   ``clk_core``                         2,069   inverted
4k+3             partition   ``clk_rxk``                          487     inverted
32, 33           top         ``clk_core``                         1,382   kept
34               top         ``clk_core``                         1,380   kept
35, 36           top         ``clk_cfg``, ``clk_core`` in shift   137     inverted
===============  ==========  ===================================  ======  ========

The chains are ordered by placement, and the top's chains are ordered
again by clock leaf once the tree is built, so their lengths and polarity
can change with every layout. The layout's scan chain report gives them.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run every clock
(``clk_core`` and ``clk_rx0`` to ``clk_rx7``) at 100 MHz. ``scan_en`` opens
the clock gates of the register banks, and ``test_mode`` opens the
``clk_cfg`` gate and bypasses the reset synchronizers, so a reset pin then
reaches its flops directly and must be held steady while you shift.
``scan_in`` and ``scan_out`` each have 300 ps outside, counted
from the mean arrival of the chain's clock at its registers. In functional
mode the scan outputs carry the last flop of each chain and must not be
sampled, and the scan inputs are not read.

Port budgets
------------

Each outside delay counts from the mean arrival of the port's clock at the
block's registers (see Clocks), and the minimum outside delay of every port
is 0.

=================================  =========  ==============  =======================================
Ports                              Clock      Outside delay   Notes
=================================  =========  ==============  =======================================
fh0_* to fh7_*                     clk_rxN    2.6 ns of 6.4   captured in the partition
wt_tdata, wt_tvalid, wt_tlast      clk_core   470 ps          ``wt_tready`` gets 470 ps as an output
cmb_*                              clk_core   380 ps          ``cmb_tready`` gets 380 ps as an input
cfg_*                              clk_cfg    850 ps          each way, of 1,882 ps
clk_cfg_phase                      clk_core   380 ps
scan_in, scan_out                  per chain  300 ps
=================================  =========  ==============  =======================================

The block's constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and
load every output with 4 fF. The functional budgets stand in shift as
well, where every clock has a 10 ns period.

Radio units
-----------

Every RU must send its U-plane traffic as follows, because the header
checks reject other formats and the alignment buffers rely on the order:

- one section a message and 9-bit block floating point (udIqWidth 9,
  udCompMeth 1)
- the two antennas in alternate messages
- at most 8 PRBs a message
- the PRBs of each antenna in increasing order

The RUs may then be up to 416 positions apart, which is about 4.5 us when
an RU spreads its traffic over the symbol and 1.6 us when it sends at line
rate. Two RUs are apart by the distance between the last positions that
their ports have received at the same moment. A later RU is dropped as late
and counted, and an earlier one backs up its FIFO until frames are dropped
for overflow.

Bring-up
--------

After the resets, read ID (0x554C4301) to check the register path. Then:

1. Write WIDTH with the carrier's PRB count. Write TIMEOUT for your RUs'
   pace. It must be longer than the longest wait for the next message of a
   working RU that trails the others, and shorter than the time in which the
   others send 512 positions less their skew (about 2,000 cycles at line
   rate with the RUs in step), or they drop frames while an RU is missing.
2. Write CTRL with the partition enable mask and the resync bit set. The
   width is taken at a resynchronization, and the length of every weight
   block is checked against the width that was taken last, so this write
   must come before the weights.
3. Write DMRS_MASK, DMRS_CFG (with the estimate enable bit) and NID once
   for all partitions at 0x3000 + offset.
4. Send the weight blocks of the first two slots. Beat 0 of each block
   carries its slot number.
5. Write CTRL again with the same mask and the resync bit set. Every frame
   that a partition holds whole at the write is dropped. The output then
   starts at the first subcarrier of the next slot that begins at an
   enabled port after the write. An RU that began that slot earlier
   contributes zeros at first (Rigging-ULC interface, section Alignment).

From then on send one block a slot, ahead of its slot and not before the
slot two earlier has begun to be read, or it replaces that slot's weights.
A block for the bank that is being read waits with ``wt_tready`` low. Note
that CTRL holds the enable mask, so every write of the resync bit must carry
the mask as well.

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
never sent are combined as zeros without ``cmb_tuser``. They are counted in
that partition's GAP_POSITIONS for each antenna as they are read.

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
constraints            LEVEL.func.sdc,     the layout flow's constraints of each mode,
                       LEVEL.shift.sdc     with every value resolved on these views
=====================  ==================  ================================================

The timing views model the functional mode. They are written without the
input drivers of the constraints, so you must drive the pins in your own
constraints. Path exceptions with ``-through`` or ``-to`` are left out, so
a view can be tighter than the block. The top's view contains the eight
partitions by their own views at the same corner. The platform has a
single set of extraction rules, so the three SPEF files of a level carry
the same wires.

The constraint files hold plain SDC commands only, so you can read them
in any timer without the sign-off installation. Each contains the mode's
clocks and their uncertainty, its case analysis, the derates, the input
drivers and output loads, the port budgets and the path exceptions, each
exception with its reason in a comment above it. Times are in ps and
capacitances in fF, as the ``set_units`` line states. A port budget counts
from the arrival of its clock at one register of the block, the one nearest
the mean arrival of that clock at WC, which ``-reference_pin`` names and a
comment above the budgets lists. Read the files with the netlist
``LEVEL.v`` for that reason, and keep the clocks propagated as the files
set them. The receive clocks reach no register of the top, so the top's
fronthaul budgets count from the clock edge. ``make handoff`` checks each
file in OpenSTA on the WC views, where it must read without a message and
give the same clocks, constraints, constrained endpoints and slack at every
endpoint as the flow's own file.

At TC and BC another register lies nearest the mean. In the functional
files, measured on run 026's hand-off views, its arrival differs from that
of the WC register by up to 1.0 ps in the partition and 5.3 ps for
``clk_cfg`` at the top, so at those corners the budgets can differ from
the flow's by that much. Note also that in the top's shift file
``test_mode`` holds the ``clk_cfg`` gate open by case analysis, and OpenSTA
then starts ``clk_cfg`` at the gate's output without the tree in front of
it (about 160 ps at WC). Paths between ``clk_cfg`` and ``clk_core`` in
shift therefore read that much off in OpenSTA, with the flow's constraints
as with these.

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

What was not checked
--------------------

The figures on this page come from run 026, the sign-off of record at
commit 398c550 (release 1.1), in which both levels gave SIGNOFF PASS. The
project's front page (Rigging-ULC), section Known weaknesses, lists every
open item. These concern integration:

- DRC ran on the windows that the sign-off command draws, 354 of the top's
  1,770 and 36 of the partition's 156, and the rest were not checked.
  Markers in rules that stock blocks break as well were not judged
  (286,536 markers in 14 rules at the top, 17,941 in 12 rules in the
  partition).
- The SRAM macros have no layout, so DRC and LVS took them as their LEF
  pins.
- LVS is only sign-off's connectivity check, because ASAP7 has no LVS deck.
  The GDS's metal and vias were traced to the cells' pins and every pin and
  port was found on the net that the database gives it, with no short and
  no open, but no device was extracted. At the top the partitions were
  traced to their pins only, and each was checked inside in its own run.
  Run your own LVS on the power-aware netlist.
- No gate-level simulation with timing was run. The testbench ran on the
  synthesized and routed netlists without cell delays, from three random
  starts and from all ones.
- The testbench places each receive clock edge on the core clock's falling
  edge, so the simulations never see a receive edge near a core edge. The
  crossings between ``clk_rxN`` and ``clk_core`` were checked for their
  structure only.
- The top's insertion and skew rest on one layout. The tree builder's
  result moved by 43 ps between placements that differed only in the
  partition's timing views (run 022), so take the insertion for your tree
  from the Sign-off tables of the layout that you receive.
- Only the functional and shift modes are constrained. A capture cycle
  (``test_mode`` at 1, ``scan_en`` at 0) is not timed, and the project
  generates no test patterns.
