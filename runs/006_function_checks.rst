006 Bench and mutants of the top
================================

The sign-off command's function checks ran on the top at two commits.

At commit 2ca76ca (before the bench was strengthened, with edits of the
partition's timing still open in the tree) the mutant check failed: 19 of 30 mutants drawn over all modules were caught, 63% against
85%. The control-logic draw passed. Eleven survivors of the first draw
were each answered by a test: exact read-back of the top's counters across
bit boundaries (WT_ERRORS reads 257 after 257 one-beat blocks), a short
core reset followed by an access inside and outside the 32-cycle stretch,
truncated and high-exponent frames on every port, FRAMES_ERRORED on every
partition, two late RUs at once, and a segment in test mode.

At commit f2ba878 the bench passed all ten runs and the mutant check
passed both draws (27 minutes on 3 cores). Excerpt:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1673 s
     note: survivor 0 (all): rtl/port/port_estimate.sv:583: ... e3_flags[10]
           stuck at 0 ... in the logic of u_port4.u_estimate.shadow_slope_real
     note: survivor 1 (all): rtl/port/port_align.sv:307: ... head_valid stuck
           at 1 ... in the logic of u_port1.u_align.st_slot
     note: survivor 21 (all): rtl/port/port_align_buffer.sv:45: ... read_now
           stuck at 1 ... in the logic of ...u_buffer.item_ready
     note: survivor 90, 92, 97 (control)

Survivors that remain. Each was run against the full bench and reasoned
about; none is proved equivalent, so each stays listed.

=======  =====================================================================
Mutant   Why no test catches it yet
=======  =====================================================================
0        The clear of the shadow slope sum at a message's end seems redundant,
         since the first sample of the next message resets the running sum.
1        The slot number reported at a slot start is overwritten by the same
         message before it is used.
21       It only removes a cycle in which a staged word is written while the
         next sample is taken, so writes are slower but the data is the same.
90       Needs a stale slot-start message at the head exactly at a
         resynchronization.
92       A clock-gate enable held at 1, which saves no power but changes no
         value.
97       Needs a frame to start within a few cycles of the end of a receive
         FIFO flush.
=======  =====================================================================

Bench figures of the workload run, unchanged through both commits:
``cycles_per_subcarrier`` 4.000, ``read_latency_cycles`` 18,
``estimate_latency_cycles`` 31.

Coverage of the RTL by all ten runs at commit 2ad752f (bench unchanged
since f2ba878): 99.19% of lines (2,459 of 2,479) and 98.41% of branches
(1,302 of 1,323), against 90% for each.
