028 Clean sign-off of release 1.2
=================================

Run 027 signed off ECO 1 on a build folder that already held release 1.1's
databases, and its run ``combined_resets`` failed. This run corrects that
run's specification and script and then rebuilds everything from a fresh
clone of 4909c57 with an empty build folder and an empty home folder, on a
machine without the specification's lock folder.

The run ``combined_resets``
---------------------------

The run failed on every RTL version, and the cause was in its stimulus and
in the interface specification, not in the RTL. Two faults were found by
reading the bench's trace and a sweep of 14 core reset lengths over 112
partition trials:

- The specification said that the receive flush ends 4 to 5 ``clk_rx``
  cycles after ``rst_core_n`` rises. The core side takes 7 to 8
  ``clk_core`` edges to end its part of the flush (the core reset
  synchronizer, ``core_run_n``, the partition's reset register, the read
  side's three states and the fall of ``rd_flush``), and the receive side
  then takes two edges of its synchronizer and one state. The sweep saw the
  flush end 3.06 to 4.12 ``clk_rx`` cycles after the rise, so the first
  frame is taken at the 4th ``clk_rx`` edge in 98 trials and at the 5th in
  14.
- The case script offered the reference model each RU's anchor message
  first, but a message other than a slot start (antenna 0, PRB 1, at offset
  24) could reach a partition before any slot start after the reset. The
  partition drops such a message without counting it, since it has no read
  position yet, and the model kept it.

Fix: the interface specification now says that the flush ends three to four
``clk_rx`` cycles after ``rst_core_n`` rises and that a message reaching a
partition before its read position is set is dropped and not counted
(sections Receive flush and Alignment). tests/cases/gen_cases.py sets the flush
window to 3 to 5 cycles and sends every non-start message after its slot
start (``COMBINED_OFFSETS``), and the case files of ``combined_resets`` were
written again. Every other case file came out byte for byte as before. The
RTL, the ECO patches and the bench are unchanged.

==================================  ========================  ==========================
Figure                              Run 027 (080bf7a)         Run 028 (4909c57)
==================================  ========================  ==========================
``make bench-combined-resets``      ``test combined_resets    ``test combined_resets
                                    failed with 8 errors``    passed after 24791 core
                                                              cycles``, PROBE PASS
estimate latency in that run        not reached               31 cycles (probes 31)
signoff/pending                     one row                   empty
==================================  ========================  ==========================

The bench releases ``rst_core_n`` one core cycle earlier than its script
asks (cycles 149, 152 and 155 for 150, 153 and 156), because the release
cycle is counted before the bench steps. tests/cases/README.rst states it.
The bench is an input of the sign-off, so it was left as it is.

The clean run
-------------

``make signoff LAYOUT_THREADS=12 SIGNOFF_JOBS=12`` ran from 11:30 to 13:59
(2 h 29 min) and ended with exit 0. It built release 1.1's databases,
applied ECO 1 at both levels, signed off both ECO configurations and ran
``make eco1-checks``.

.. code-block:: text

   SIGNOFF PASS ulc_port_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ulc_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clone without the lock folder,
hence one check fewer than in run 027. ``signoff lock`` in the working
checkout at 4909c57 gave ``LOCK PASS`` (``0 of 36 locked files are missing
or changed``).

Every figure of the two reports equals run 027's:

=============================  ==================================  ==================================
Figure                         ulc_port_eco1                       ulc_top_eco1
=============================  ==================================  ==================================
setup SS / TT / FF (func)      +4.5 / +168.1 / +251.1 ps           +72.1 / +215.9 / +277.4 ps
hold SS / TT / FF (func)       +27.5 / +15.7 / +5.0 ps             +42.3 / +27.1 / +17.1 ps
setup SS / TT / FF (shift)     +293.5 / +494.7 / +603.6 ps         +2,457.1 / +2,663.8 / +2,773.1 ps
static IR drop                 0.29% (2.05 mV)                     2.00% (13.99 mV)
power (TT, workload)           33.1 mW                             307.4 mW
DRC                            0; 17,868 stock markers, 36 of      0; 286,670 stock markers, 354 of
                               156 windows                         1,770 windows
mutants caught, control        90% (27 of 30), 75% (15 of 20)      93.3% (28 of 30), 90% (18 of 20)
lines, branches                99.6%, 99.2%                        99.2%, 98.5%
bench estimate latency         28 to 31 cycles                     28 to 31 cycles
ECO cells                      250 added, 202 removed, 6           0 added, 0 removed
                               resized, 0 moved; 870 nets
                               rerouted
=============================  ==================================  ==================================

``make eco1-checks`` passed every check: SLVT 6.2% and 4.1%, utilization
53.94%, 20 channels at most 11.90 um, hold buffers 2.27% and 5.70%, the
clock tree limits, 4 partition chains and 37 top chains shifting, the
four-state reset run, flat timing at WC and BC, ``bench-slot189``, the
probe runs of ``bench-probes-eco1`` (estimate latency and design count
equal in every run: 31, or 28 in ``slot273``, ``late_weights`` and
``recovery``), ``bench-combined-resets``, the hand-off views (26 listed,
each level's resolved SDC of both modes reads on its own and times as the
flow's), the tables and the pictures. The pictures came out byte for byte
as committed, and the tables differ only in the commit of their header.

Timing views per corner
-----------------------

The partition's timing view is written once for each corner, in an
OpenROAD session of its own with only that corner's libraries, so that
the fast view never carries the slow delays. The views of this run
differ as expected. The largest rising delay in each Liberty file is
783.65 ps at WC, 525.27 ps at TC and 384.17 ps at BC.

Release runs
------------

``signoff run signoff/ulc_port_eco1.toml --release -j 12`` on the same
build, 14:31 to 14:52:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ulc_port_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``signoff run signoff/ulc_top_eco1.toml --release -j 12`` followed,
14:52 to 15:40:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ulc_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Release 1.2 is therefore 4909c57, the commit of this run. The commits
after it change only the sign-off tables' header, the run records and the
README.

Not checked
-----------

The surviving mutants are the same as in run 027, and none was analysed:

======  ======  =================================  ==================================================
Level   Mutant  Source                             Mutation
======  ======  =================================  ==================================================
port    5       port_estimate.sv, line 506         ``e1_i_by_partner_i_low[2]`` stuck at 0 in the
                                                   adder of ``e2_pair_real``
port    22      ulc_sync.sv, line 12               ``u_fifo.u_sync_drop.q`` inverted
port    24      port_estimate_angle.sv, line 183   ``g_pair[6].x_drop[13]`` stuck at 0
port    96      port_unpack.sv, line 316           ``~counted`` stuck at 1 in ``ev_frame_errored``
port    100     port_unpack_emit.sv, line 253      ``skid_valid`` stuck at 0 as the ``advance``
                                                   condition in ``beat_ok``
port    104     port_unpack_emit.sv, line 322      ``to_output`` stuck at 1 in ``a_end``
port    106     port_align.sv, line 339            the buffer's ``rst_core_n`` stuck at 1 in
                                                   ``st_valid``
port    110     port_regs.sv, line 124             ``latency_valid`` stuck at 1
top     1       port_align.sv, line 348            ``head_valid`` stuck at 1 in ``st_slot``
top     21      port_align_buffer.sv, line 45      ``read_now`` stuck at 1 in ``item_ready``
top     91      port_unpack.sv, line 195           ``rd_last`` stuck at 1 in the estimator's
                                                   ``body_read``
top     93      port_estimate.sv, line 397         the work gate's enable stuck at 1 in
                                                   ``work_seen``
======  ======  =================================  ==================================================

Mutants 1, 21 and 91 are caught by the hierarchy probes (runs/019 and
runs/027); this was not run again here. The others need better tests,
which were not written.
