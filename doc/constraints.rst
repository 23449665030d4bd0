Timing constraints
==================

Rigging-ULC is constrained at two levels, the RU-port partition
(``ulc_port``) and the top (``ulc_top``), each in two modes. All times are
in ps and all capacitances in fF, as the ASAP7 libraries give them.

====================================  ======  =====  ==========================
File                                  Level   Mode   Read by
====================================  ======  =====  ==========================
flow/constraints/ulc_port.func.sdc    port    func   synthesis, layout, sign-off
flow/constraints/ulc_port.shift.sdc   port    shift  layout, sign-off
flow/constraints/ulc_top.func.sdc     top     func   synthesis, layout, sign-off
flow/constraints/ulc_top.shift.sdc    top     shift  layout, sign-off
====================================  ======  =====  ==========================

Each file stands alone, because the layout flow copies the constraints into
its results folder, where a second file beside them would not be found.
The two modes of a level differ only in their clocks, their case analysis
and the bounds on the resets in test. Keep the rest of the two files equal
when you edit one of them.

Clocks
------

=============  =================  =======  ==========  =========  =====
Clock          Source             Period   Setup unc.  Hold unc.  Mode
=============  =================  =======  ==========  =========  =====
clk_core       port               941.2    28.3        8          func
clk_cfg        clk_core / 2       1882.4   56.5        8          func
clk_rx0..7     ports of the top   6399     192         8          func
clk_rx         partition's port   6399     192         8          func
every clock    ports              10000    300         8          shift
=============  =================  =======  ==========  =========  =====

The setup uncertainty is 3% of each period. ``clk_cfg`` is created on the
output gate of the test clock mux in ``top_clocks``
(``u_clocks.u_cfg_clock_mux``), one cell after the divider flop, because
the clock tree builder stops on a clock that starts at a flop's own output.
The constraints find that gate as the cell inside the mux whose output
leaves it. Synthesis keeps the mux as a module of its own so that its name
holds, and before the netlist exists the mux's output pin stands in. Paths
between ``clk_cfg`` and ``clk_core`` are timed as they are, in one
``clk_core`` cycle on both edges, with no multicycle path.

In shift the clock mux passes ``clk_core``. The mux's output gate then
carries a ``clk_cfg`` generated from ``clk_core`` divided by one, so that the
configuration port and the ``clk_cfg`` chains count from the mean arrival
of their own registers, which lie behind the mux and the divided clock's
tree, as in ``func``. Counted from the ``clk_core`` registers they missed
hold in ``shift`` alone by up to 271 ps.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis,
and in ``shift`` both are held at 1. The reset synchronizers are then
bypassed, the clock gates are open and every flop takes its scan input.
Both modes carry the same port budgets, so that the layout repairs one set
of port paths for both.

Derates and ports
-----------------

Cells and nets are derated by 5% early and late. The three SRAM macros
have a typical view only, so their cell delays are derated by 10% each way
(``set_timing_derate -cell_delay`` on their library cells). Figures that
rest on these macros are estimates.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
4 fF. Note that the partition's timing views must be written from a copy
of its constraints without the ``set_driving_cell`` line, because a view
would otherwise count the clock port's driver into every arc.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). After clock tree synthesis the layout flow must set
``clock_tree_built`` to 1 and read the constraints again, so that the
budgets follow the built tree.

Top budgets
-----------

==========================  ====  =========  ====  ====
Ports                       Dir   Clock      Max   Min
==========================  ====  =========  ====  ====
fh0_* to fh7_*              in    clk_rxN    2600  0
wt_tdata, wt_tvalid, ...    in    clk_core   470   0
wt_tready                   out   clk_core   470   0
cmb_tready                  in    clk_core   380   0
cmb_tdata, cmb_tvalid, ...  out   clk_core   380   0
cfg_* inputs                in    clk_cfg    850   0
cfg_* outputs, cfg_irq      out   clk_cfg    850   0
clk_cfg_phase               out   clk_core   380   0
scan_in, scan_out           both  per chain  300   0
==========================  ====  =========  ====  ====

Every input is captured on the rising edge of its clock. Because the
budgets count from the mean clock arrival, a minimum delay of 0 leaves the
hold repair only the spread of the port registers about that mean. The
window is the period less the budget and the setup uncertainty. An input
must fit its buffer, wire, logic and the flop's setup time into it, and an
output its flop's clock to output, logic, wire and buffer:

============================  ======  ======  ===========  ======
Ports                         Period  Budget  Uncertainty  Window
============================  ======  ======  ===========  ======
fh* (to the partition)        6399    2600    192          3607
wt_* inputs, wt_tready        941.2   470     28.3         442.9
cmb_*, cmb_tready             941.2   380     28.3         532.9
clk_cfg_phase                 941.2   380     28.3         532.9
cfg_*                         1882.4  850     56.5         975.9
============================  ======  ======  ===========  ======

``cmb_tready``, ``cfg_bready`` and ``cfg_rready`` go straight into the
flops that they hold, so their logic must fit in the window as well.

Scan chains 4k to 4k+2 pass the top into the ``clk_core`` flops of
partition k, and 4k+3 into its ``clk_rx`` flops. Chains 32 to 34 are on
``clk_core`` and 35 and 36 on ``clk_cfg``. The scan budgets are timed in
``shift``. In ``func`` the top's scan ports have no setup check (see
Exceptions), because the west edge lies up to 550 um from the chains of
the east partitions, more than a ``clk_core`` cycle less 300 ps and the
partition's share can carry.

Partition budgets
-----------------

Every interface port of the partition is registered inside it, and the top
puts one pipeline flop on each side, so each path between the levels runs
from a flop to a flop in one ``clk_core`` cycle. The cycle is split as
follows:

==================================================  ======
Share of the 941.2 ps cycle                         ps
==================================================  ======
setup uncertainty                                   28.3
cross-level skew, as planned for the clock spine    100
top flop, clock to output                           70
top wire and repeaters, to the partition's pin      280
partition, from its pin to its port flop            462.9
==================================================  ======

The partition therefore sees its interface inputs 450 ps after its mean
clock arrival (100 + 70 + 280), and gives the top 450 ps after its outputs
(wire, skew and the top flop's setup), keeping 462.9 ps from its own clock
to the pin. The share inside the partition is the larger one because the
hold repair of a -100 ps minimum delay takes about 140 ps of delay at the
fast corner, which is about 250 ps at the slow one. A split of 600 and 312.9
was tried first and left hold 40 ps short at the fast corner with setup at
0 on the same paths. The minimum delay of both is -100, the planned cross-level
skew, so that hold on every path between the levels is repaired inside the
partition and the top needs no hold buffers on them.

The fronthaul ports come straight from the block's pins. The partition
gets the outside budget of 2600 ps plus 150 ps for the top's wire from the
south edge to the north row of partitions, 2750 in all, with a minimum of
0. That leaves 3457 ps inside the partition (6399 less 2750 and 192).

====================================  ====  ========  ====  ====
Ports                                 Dir   Clock     Max   Min
====================================  ====  ========  ====  ====
fh_tdata, fh_tkeep, fh_tvalid, ...    in    clk_rx    2750  0
rst_core_n, rd_*, wb_*, reg_req, ...  in    clk_core  450   -100
reg_ack, reg_rdata, st_*, ps_*        out   clk_core  450   -100
scan_in[2:0], scan_out[2:0]           both  clk_core  450   -100
scan_in[3], scan_out[3]               both  clk_rx    450   -100
====================================  ====  ========  ====  ====

``rst_core_n`` of the partition comes from the top's reset synchronizer and
is timed like any other interface input. The partition registers it at
the port before it fans out, so only that one flop must fit in the
462.9 ps.

Exceptions
----------

Every exception is bounded, and none covers a whole clock. Crossings use
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
never clock groups, so that each keeps a bound in sign-off. Hold is
dropped on each of these paths, because the synchronizer stages absorb any
arrival time.

The crossings end at the first stage (``meta``) of every ``ulc_sync``
instance named ``u_sync_*``, taken by the clock of that stage, so a new
synchronizer needs no new line. Only paths from the other clock are
bounded, and a scan path inside one domain keeps its hold check.

=============================  =====  ======  ===============================================
Paths                          Level  Bound   Reason
=============================  =====  ======  ===============================================
rst_rx_n, every path           port   3000    raw pin reset into its synchronizer, half a
                                              ``clk_rx`` period with an equal share at the
                                              top
clk_rx to core synchronizers   port   941.2   Gray write pointer, Gray count of finished
                                              frames, flush request and acknowledge, drop
                                              toggle (``u_sync_wr_ptr``, ``u_sync_frames``,
                                              ``u_sync_wr_flush``, ``u_sync_drop``); one
                                              period of the faster clock keeps the bits of
                                              a Gray word within one cycle
clk_core to rx synchronizers   port   941.2   Gray read pointer and flush level
                                              (``u_sync_rd_ptr``, ``u_sync_rd_flush``), for
                                              the same reason
side band to clk_core          port   941.2   ``u_fifo.side_band`` words are read at least
                                              two ``clk_core`` cycles after their pointer
                                              crosses
rst_core_n, rst_cfg_n          top    941.2   raw pin resets into the synchronizers of
                                              ``top_clocks``, one ``clk_core`` period
rst_rx0_n to rst_rx7_n         top    3000    straight to the partitions, the top's half
rst_core_n, rst_cfg_n, shift   top    5000    the bypass reaches every flop of the domain,
                                              half the shift period
=============================  =====  ======  ===============================================

In ``func`` the setup of every path from a ``scan_in`` port and to a
``scan_out`` port of the top is false. With ``scan_en`` at 0 each scan flop
loads its D input, so a scan input reaches only SI pins that are not
selected, and a scan output carries the last flop of a chain, which the
tester reads only in ``shift``. Hold stays timed, because the layout repairs
only the ``func`` constraints and the chain heads need the same padding in
``shift``. ``make check-scan-paths`` proves the first two facts on the
routed netlists of both levels: every ``scan_in`` port reaches only SI
pins through buffers and inverters, every SE pin of a scan flop or clock
gate follows ``scan_en`` with even polarity, the Liberty next state of the
scan flops is the SE mux, and every ``scan_out`` port is driven by a scan
flop through buffers and inverters alone. The partition keeps its scan
budgets in both modes.

Case analysis on ``test_mode`` and ``scan_en`` and the generated clock on
the mux gate are the only other exceptions, with one disabled arc. The
mapped mux keeps a redundant term through which ``clk_core`` still
reaches its output with ``test_mode`` at 0, although it cannot change it
there. In ``func`` the mux's inputs that carry a clock are therefore
disabled, so that the latency of ``clk_cfg`` runs through the divider
flop.

Synthesis reads the ``func`` file of each level. The partition is a box in
the top's synthesis, and the top's paths into it are timed by its timing
views once the partition has a layout.
