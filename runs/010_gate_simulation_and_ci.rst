010 Gate simulation of the partition, and the checks of every change
====================================================================

Gate simulation. The sign-off command ran the ten bench runs on the
partition's synthesized and final netlists (all eight copies at gate
level, the top as RTL) from three random starts and from all ones, at
commit 66cf40e, in 32 minutes on 12 cores. 60 of the 80 runs passed. Every
run from random start 1 failed at its first clock edge:

.. code-block:: text

   fail final/test=estimate: fails from seed1: %Error: top_sum.sv:195:
   Assertion failed in ulc_tb.dut.u_sum: 'assert' failed.

The assertion that every enabled partition delivers in the same cycle was
disabled only while the synchronized reset read low. From a random start the
synchronizer can read high at the first edge, before the reset on the pin
has reached it, and the partial-sum valids are random then. The RTL showed
the same with the simulator's random start (seed 1 of ``estimate``). The
assertions are now armed once a reset has acted (commit 97a0d2b); the RTL
then passes from random starts 1 to 6. The gate-level runs were started
again on that commit.

Checks of every change. ``.ci/run`` ran in a fresh clone of commit b44d29e
with an empty home folder, in 25 minutes:

.. code-block:: text

   == python packages: passed in 3 s
   == model tests: passed in 9 s
   == sign-off function, top: passed in 984 s
   == sign-off function, partition: passed in 68 s
   == four-state reset run: passed in 1 s
   == partition synthesis and placement: passed in 68 s
   == partition equivalence: passed in 31 s
   == early sign-off, partition: passed in 139 s
   == early sign-off, top: passed in 84 s
   9 passed, 0 failed

The top's function step holds the bench, coverage and mutants; mutants take
most of its 16 minutes, so the whole run is over the 20 minutes aimed at.
