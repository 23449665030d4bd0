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
The two modes of a level differ only in their clocks, their case analysis,
the bounds on the resets in test and, at the top, the false paths on the
scan ports that only ``func`` has. Keep the rest of the two files equal
when you edit one of them.

Clocks
------

=============  =================  =======  ==========  =========  =====
Clock          Source             Period   Setup unc.  Hold unc.  Mode
=============  =================  =======  ==========  =========  =====
clk_core       port               941.2    28.3        8          func
clk_cfg        gated clk_core     1882.4   56.5        8          func
clk_rx0..7     ports of the top   6399     192         8          func
clk_rx         partition's port   6399     192         8          func
every clock    ports              10000    300         8          shift
=============  =================  =======  ==========  =========  =====

The setup uncertainty is 3% of each period. ``clk_cfg`` is created on the
output of the clock gate in ``top_clocks`` (``u_clocks.u_cfg_gate.u_icg``)
with the edges 1, 2 and 5 of ``clk_core``: the gate passes every second
``clk_core`` pulse, so ``clk_cfg`` rises with alternate rising edges of
``clk_core`` and falls at the falling edge between them, which no flop
uses. Paths between ``clk_cfg`` and ``clk_core`` are timed as they are, in
one ``clk_core`` cycle on both edges, with no multicycle path.

In shift ``test_mode`` holds the gate open. Its output then carries a
``clk_cfg`` generated from ``clk_core`` divided by one, so that the
configuration port and the ``clk_cfg`` chains count from the mean arrival
of their own registers, which lie behind the gate and its own tree, as in
``func``. Counted from the ``clk_core`` registers they missed budgets in
both modes.

Besides case analysis on ``test_mode`` and ``scan_en`` and the generated
clock on the ``clk_cfg`` gate, the files hold the following exceptions, each
with its reason in a comment above it:

- a ``set_max_delay`` bound and a false path on hold for each asynchronous
  reset input, and in the partition for ``rst_core_n`` in shift only,
  because in ``func`` it comes synchronized from the top with a port budget
- in the partition, a bound of one ``clk_core`` period on the paths into the
  FIFO's synchronizer stages in both directions and from its side-band flops
  to ``clk_core``, each with a false path on hold
- in the top's ``func`` file only, false paths on the setup of ``scan_in``
  and ``scan_out``, whose setup is timed in shift

Synthesis reads the ``func`` file of each level. The partition is a box in
the top's synthesis, and the top's paths into it are timed by its timing
views once the partition has a layout.
