019 Bench function items
========================

Measured estimate latency and the surviving mutants
---------------------------------------------------

The bench's ``estimate_latency_cycles`` was the partitions' own EST_LATENCY
register, which counts from the symbol's last end marker on stream B and
adds a fixed 18 cycles for the unpacker and the derotator. The bench now
times the path itself. Probes bound into each partition's FIFO, parser,
sample emitter, derotator and estimator follow every frame from the FIFO
read of its last word to its end marker on stream B. The latency of an
estimate runs from the cycle in which the FIFO macro presents the word that
holds the symbol's last pilot (one cycle after the read enable) to the
cycle in which the estimator's load pulse reaches the derotator, whose
phase and slope registers hold the new estimate from the next cycle on.
This is how the stage table of the plan (Rigging-ULC plan, section Estimate
latency) counts. When a sample is waiting, the first derotated sample with
the new estimate leaves the derotator 7 cycles after the load, and the log
gives that too.

The probes fail the run when a frame end, an end marker or a load finds no
event before it, when no load follows a symbol end within 1,000 cycles, and
when a run that asks for the figure measured no estimate. With the load
forced off in a copy of the RTL, the workload run reported "no estimate
loaded within 1000 cycles of the symbol end at cycle 3910". The checks on
the frame order between the units were not seen to fail. The testbench
includes the probes' file, so the benches of both levels have the probes
without a change to their file lists. They bind to the partition's RTL modules, which the top's
gate-level simulation still uses for the partitions. A partition netlist
and the flattened netlist of the mutant check have nothing to bind to. The
bench then says so and takes the figure from EST_LATENCY as before, which
a copy of the partition's gate-level build showed on the workload run
(pass, "no probes in this build, the figure is the design's EST_LATENCY of
31").

========================================================================  ========  ===========
Runs                                                                      Measured  EST_LATENCY
========================================================================  ========  ===========
workload                                                                  31        31
estimate, skew, resets, short_resets, registers, late_ru, frame_length    31        31
slot273, late_weights, recovery (segment 0)                               29        31
recovery (segment 1, held read)                                           53        31
========================================================================  ========  ===========

The last row is the new ``recovery`` run, whose second segment holds
``cmb_tready`` low until every aligner's window ends in the last PRBs of
DMRS symbol 3. Antenna 0's last message then waits at the aligner for
reads, and antenna 1's, already read from the FIFO, waits behind it in the
derotator. ``port_derotate`` stops its pipeline while stage 6 holds a beat
that ``port_align`` refuses, so the symbol's last end marker reaches the
estimator 41 cycles after the read in place of 17 to 19. EST_LATENCY adds its
fixed 18 cycles to the count from that end marker and still reads 31:

.. code-block:: text

   ulc_probes: partition 0 estimate latency 53 cycles, pilot read at 13396, symbol end 41 later
   ulc_tb: partition 0 EST_LATENCY 31
   FIGURE estimate_latency_cycles 53

The estimator sees only the beats that the aligner takes, so the 32 cycles
of the interface (Rigging-ULC interface, section Performance) cannot hold
while the output is held back and a window is full. This is not fixed. The
``recovery`` run prints the figure without holding it to the limit, and
sign-off reports it as ``bench_max_estimate_latency_cycles`` 53, while the
goal ``bench_estimate_latency_cycles`` is taken from the workload run (31).
Passing 32 as the limit of that run's figure operation in ``gen_cases.py``
makes the run fail (seen: "estimate latency of 53 cycles, limit 32").

The six mutants that survived the mutant check of run 006 were each applied
by hand to a copy of the RTL (in every partition, and for mutants 0 and 90
also in the named partition alone) and run through all eleven runs.

=======  ==============================================  ============================================================
Mutant   Test                                            First failure on the mutant
=======  ==============================================  ============================================================
0        ``recovery`` segment 0: every RU sends the      segment 0 beat 216: got fe50045c0238ff53, expected
         first antenna-1 message of DMRS symbol 1 with   fe470471023cff48 (u_port4 alone: got fe4404610239ff4a)
         an FCS error and then again, at 9 to 10 ns of
         delay, so that the message's slope sum must
         be taken out again
1        ``recovery`` segments 2 to 10 and a probe:      probe: partition 0: st_slot changed from 0 to 150 at cycle
         ``st_slot`` changes only with ``st_seen`` or    17579 without st_seen
         at a start or resync command
21       probe: an antenna buffer refuses a position     probe: partition 1: antenna 0 buffer refused a position at
         only in a cycle with a read                     cycle 1713 with no read (workload; every run fails)
90       ``recovery`` segments 2 to 10: a slot start     watchdog expired after 30811 core cycles, waiting for the
         held at every aligner's head with no            expected output of segment 3 (u_port1 alone: segment 4)
         partition enabled, a core reset, then each
         partition alone must report the next slot
92       ``recovery`` segment 0 and a probe: symbol 4    probe: partition 0: estimator pilot history changed at cycle
         carries no antenna-0 message and the read is    4604 without a beat of stream B
         held, so the next symbol waits at the
         derotator's head behind an open DMRS symbol
97       none                                            not caught
=======  ==============================================  ============================================================

Every run passes on the original RTL. Mutants 0 and 90 are caught by the
outputs. Mutants 1, 21 and 92 are caught only by probe assertions, so the
sign-off's mutant check, which simulates a flattened netlist, will still
count them as survivors. None of them was seen to change an output:

* Mutant 1 loads a stale slot number and position while no slot start is
  at the head. ``top_align`` takes ``st_slot`` only with ``st_seen``, and
  ``st_wpos`` with ``st_seen`` or into a distance that counts only with
  ``st_valid``. That distance is a cycle old, so the first cycle of
  ``st_valid`` sees the position held while waiting, which the mutant can
  leave stale. A run that is not kept put a stale slot start 1 to 45 slots
  before the next slot start in seven enabled partitions, with their RUs 60
  or 150 ``clk_rx`` cycles behind the eighth, and no output changed.
* Mutant 21 makes an antenna buffer refuse an odd position for a cycle
  after a read that found a pair waiting to be written. The data is the
  same, and the output did not change in any run.
* Mutant 92 lets the pilot-pair flags follow bubbles on stream B. They only
  differ from the flags of the next beat in a bubble that carries the
  header of a held first sample, and that beat sets the flags again.

No formal proof of equivalence was made for any of them.

Mutant 97 lowers the core side's flush level one cycle earlier, so the
receive side can leave a flush one ``clk_rx`` cycle sooner. No rule of the
interface fixes how long a flush takes, so no test tells the two apart. A
run that is not kept sent 1-PRB frames back to back on every port through
320 receive resets, and original and mutant dropped and kept the same
frames. It also showed that frames that start 3 to 8 ``clk_rx`` cycles
after ``rst_rxN_n`` rises are lost in the flush without being counted,
while the interface (Rigging-ULC interface, section Clocks and resets) drops beats only during the reset and
to the end of the frame under way. That is left open.

The bench with eleven runs passed in sign-off (``signoff run
signoff/ulc_top.toml --only bench -j 3``, 22 of 22 items) in 27.8 s of
simulation against 40 s, with the ``recovery`` run 1.9 s of it. An earlier
sign-off run of the same bench under more load took 33.3 s. The probes add
about 1% of instructions (late_weights, counted under a profiler). The
mutant, gate-level and coverage checks of sign-off were not run, and the
partition's sign-off was not run either.
