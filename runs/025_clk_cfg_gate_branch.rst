025 clk_cfg gate branch without a buffer at the gate
====================================================

Run 023 left the latest ``clk_cfg`` register 67.2 ps after the mean of the
top's ``clk_core`` flops at SS, against the plan's 60 ps. Its clock path
on the routed top, read with sign-off's SS parasitics, shows the cause.
The branch from the clock root to the ``clk_cfg`` gate is built by the
same path builder as the spine, which puts a buffer at the end of every
segment. Its last buffer therefore stood on the gate itself and drove
nothing but the gate's clock pin:

.. code-block:: text

     1   11.2   14.8   20.4  136.7 ^ cfg_gate_17/Y (BUFx16f_ASAP7_75t_SL)
                27.0    6.7  143.4 ^ cfg_gate_18/A (BUFx16f_ASAP7_75t_SL)
     1    1.6    9.2   18.3  161.7 ^ cfg_gate_18/Y (BUFx16f_ASAP7_75t_SL)
                 9.2    0.1  161.9 ^ u_clocks.u_cfg_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)

``cfg_gate_18`` sat at (126.6, 145.0) um and the gate at (125.9, 144.7).
The rest of the ``clk_cfg`` tree spans the registers from the west edge
(x = 7 um) to the top column (x = 275 um), and its 28 ps of spread follows
from that span, so the one stage that could go was this buffer.

Fix
---

The path builder takes an option that leaves out the buffer at the end of
the last segment, so that the last wire drives the load. Only the
``clk_cfg`` branch uses it. The spine, the receive clocks and the RAM
clocks are built as before (commit 3e0eaef).

Trial
-----

The trial ran in a separate clone at four layout threads, first at the
tree stage without and with the change, then routed with the change. The
tree-stage figures use placement parasitics, the routed ones the flow's
own extraction, all from the project's clock tree check. A trial at four
threads gives a different placement from the record runs at twelve, so
only the differences within the trial count.

==================================  ===================  ===================  ===================
Figure (SS unless marked)           tree stage, before   tree stage, after    routed, after
==================================  ===================  ===================  ===================
``clk_cfg`` registers (ps)          381.6 to 409.7       364.9 to 393.0       322.4 to 349.9
``clk_cfg`` skew (ps)               28.1                 28.1                 27.5
lag after the ``clk_core`` mean     63.7 (fail)          47.0                 37.5
lag at FF                           56.2                 45.0                 34.8
top ``clk_core`` flops (ps)         296.1 to 382.9       296.1 to 382.9       272.5 to 339.5
across the levels (ps)              76.4                 76.4                 86.9
top hold buffers                                                              5.70% (2,678 cells)
==================================  ===================  ===================  ===================

The ``clk_core`` arrivals are the same before and after, since the
``clk_cfg`` branch is built apart from that tree. At the tree stage the top
flops' latest arrival (382.9 ps) exceeds the 350 ps cap on placement
parasitics only, as it did in every run before; routed, it is 339.5 ps.
The flow's ECO stage on the routed trial left setup at +65.9 ps (SS) and
hold at +17.6 ps (FF) on its own extraction.

The trial was not signed off. The change is judged by the next whole
``make signoff`` (run 026).
