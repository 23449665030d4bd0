031 Sign-off run at d1c7c20: the top's latest register over its cap
===================================================================

``make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=12`` was run from a fresh clone
of d1c7c20 with empty build and home folders. Both levels gave SIGNOFF PASS, and the top's static
IR drop was 1.99% with the tree's large buffers moved next to their rail
vias (runs/030). Of the project's checks, only the clock tree check failed:

::

    ulc_top, WC parasitics spef
      clk_core      4148     312.0     327.1     359.2      47.2     350  FAIL
    FAIL: 1 clock limits missed

The skew across the levels was 78.4 ps at SS, within its 100 ps. Every
other check and run passed: flat timing at SS and FF, hold buffers (1.91%
and 6.36%), utilization, channels, SLVT, scan shift of all chains, the
four-state reset run, every probe run, ``combined_resets``, ``slot189`` and
the hand-off views.

The tree stage put the top's registers at a mean of 312.6 ps and the latest
at 329.9 ps by its estimate, and the root delay took one BUFx6f to bring
the mean to 329.0 ps with the latest at 346.3 ps, within the 354 ps that
it allowed. Sign-off's parasitics put the latest register 12.9 ps later
than that estimate. In run 021 the estimate had read 7.6 ps late instead,
which set the allowance above the cap. The root delay now stops at 338 ps
by the estimate (flow/ulc_top/cts.mk), which on this placement leaves out
the root delay and moves the top's registers about 16 ps earlier.

========================  ==============  ==============
Figure                    ulc_port        ulc_top
========================  ==============  ==============
verdict                   SIGNOFF PASS    SIGNOFF PASS
setup (SS)                +4.4 ps         +43.4 ps
hold (FF)                 +6.3 ps         +17.2 ps
static IR drop            0.29%           1.99%
power (TT, workload)      33.0 mW         307.4 mW
mutants, control          90%, 80%        100%, 90%
placed cells              44,083          22,945
========================  ==============  ==============
