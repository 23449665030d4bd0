019 Testbench: function items
=============================

First estimate at 15 ns, configuration reset, 189 PRBs
------------------------------------------------------

These changes are to the testbench and its cases only, on the RTL and model
of 32ebce5.

First estimate after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Row S3 of the design review left the first estimate after reset open. With
a zero slope, the pilot sum loses its phase once the delay turns the pilots
through more than a cycle across the band. They turn through
12 x width x 30 kHz x delay cycles, which passes one at 15 ns from 186 PRBs
on. At 16 PRBs they turn through only 0.09 of a cycle, so a narrow run
cannot show the fault. RU 5 of ``slot273`` (and of
``slot189``) now has 15 ns of residual delay. Its first DMRS symbol after
reset is symbol 13 of the first slot, and its estimate derotates the 48 PRBs
of the next slot, which are checked exactly. The generator makes a second
pass over the same pilots and prints the phase that is still left:

=========================================  =========================
Model                                      Left after first estimate
=========================================  =========================
model at 32ebce5, 273 PRBs                 -179.8 degrees
model at 32ebce5, 189 PRBs                 179.9 degrees
phase from the middle six PRBs, 273 PRBs   0.2 degrees
=========================================  =========================

On the RTL of 32ebce5, ``slot273`` passes (195,119 cycles, unchanged). With
cases made from a model that takes the phase from the middle six PRBs, the
same RTL fails at the first beat of the next slot::

    ulc_tb: ERROR at cycle 189934: segment 0 beat 45864: got ff6ffe9e0063008f last 0 user 0, expected ff28ff0800bc00d1 last 0 user 0

Without RU 5's delay, that model and RTL differ only in the last bit of a
few beats (first miss at beat 45872, ``ffe2009b...`` against
``ffe2009c...``), so the large misses come from the 15 ns RU. To repeat
this with a new model, regenerate and run the sign-off bench::

    python3 tests/cases/gen_cases.py slot273
    signoff run signoff/ulc_top.toml --only bench --out build/bench -j 2

Configuration reset
~~~~~~~~~~~~~~~~~~~

The ``resets`` run used to drain the output
without checking after the configuration reset. The testbench now judges
every beat after ``rst_cfg_n`` falls. At most six beats may follow, each
equal to the next beat of the model, and any further beat fails the run
until CTRL enables the partitions again. The next slot is then checked
exactly, as before. That segment now keeps OUT_SHIFT at its reset value
(3), so its expected output changed. On the RTL of 32ebce5 both
``resets`` and ``short_resets`` fail, as they must until the aligner stops
reading with no partition enabled::

    fail run/test=resets: BENCH FAIL segment 1 beat 150: got 0000000000000000 last 0 user 0, expected 0106017affae0103 last 0 user 0
    ulc_tb: ERROR at cycle 4424: segment 1: beat 0000000000000000 last 0 user 0 after the reset, beyond the 6 reads in flight

In a copy of the RTL in which the aligner does not launch a read while the
enable mask is 0 (a one-line change, not kept), both runs passed, with 5
beats after the reset and 27,025 cycles for ``resets`` in place of 31,819.

189 PRBs
~~~~~~~~

``make bench-slot189`` generates ``slot189`` into the build
folder and runs it in the simulator. It passed on the RTL of 32ebce5 in
137,655 core cycles, 6 s of simulation and 13 s with the generator. With
one expected beat changed in a copy of its files it failed::

    BENCH FAIL segment 0 beat 31312: got 0029fef5002fff73 last 0 user 0, expected 0029fef5002fff71 last 0 user 0
    FAIL: slot189 did not pass

Sign-off bench
~~~~~~~~~~~~~~

The sign-off bench (``--only bench``, 2 jobs) on the RTL of 32ebce5 gave:

=====================  =================  ===============================
Run                    Before             After
=====================  =================  ===============================
slot273                pass, 195,119      pass, 195,119
resets                 pass, 31,819       fail at cycle 4,448
short_resets           pass, 33,335       fail at cycle 4,448
other seven            pass               pass, same cycle counts
simulation time        30.3 s             28.0 s (two runs stop early)
=====================  =================  ===============================

Not checked: the whole sign-off bench with a fixed RTL, so the 40 s budget
is estimated (about 29 s, because ``resets`` and ``short_resets`` get
shorter), coverage, mutants and gate-level runs. The partition's sign-off
runs the same ``resets`` cases and fails there too until the RTL is fixed.
The limit of six beats follows from the read latency and the read rate, and
the interface specification does not state it for a configuration reset.

Both resets together
--------------------

These changes are to the testbench and its cases only, on the RTL and model
of 50fc3d8.

The design review (row U1) names ``resets`` as the run that covers a reset
of both domains, and until now that run reset one domain at a time. It now
ends with two more segments, each cut in mid-traffic by ``rst_core_n`` and
``rst_cfg_n`` falling together at a core drive point. The new script
operation 0x28 holds both low for at least 34 core cycles and releases them
together on a chosen value of ``clk_cfg_phase``, 1 for the first segment and
0 for the second. The first ten segments and their expected output are
unchanged. While both resets are low, ``clk_cfg_phase`` must alternate every
core cycle, and from the tenth cycle on the ready and valid outputs
(``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
``cfg_rvalid``, ``wt_tready``, ``cmb_tvalid``) must be low. After the
release, no ``clk_cfg`` period may be shorter than two core cycles, and only
one may last three.

An access is presented at the release itself and held, so it is taken in
the first ``clk_cfg`` cycle after the configuration domain leaves reset. The
first release carries a read of WIDTH, which must give its reset value of
273, and the second a write of 77 to WIDTH, which is read back. A handshake
at the first ``clk_cfg`` edge after the release fails the run, because the
logic behind it is still in reset there. Reads of the top configuration
registers, OUT_BEATS and four partition registers follow, and each must
return its reset value. The partitions are then written again, and the next
slot is checked exactly against a fresh model with estimates of 0, as after
a core reset. The model needs no new call for this.

``short_resets`` replays the same streams with the same 34 and 35-cycle
pulses of both resets, because the interface specification (Clocks and
resets) gives no shorter pulse of both. It now ends with eight ``rst_cfg_n``
pulses of 4 to 6 core cycles (two ``clk_cfg`` cycles or more) at random
phase. Before each pulse WIDTH is written and read back, and after it WIDTH
must read 273.

On the current RTL both runs pass::

    ulc_tb: cycle 23394, both resets released after 37 core cycles, clk_cfg_phase 1
    ulc_tb: read of 0008 presented at the release, taken at clk_cfg edge 4, answered OKAY
    ulc_tb: cycle 25785, both resets released after 34 core cycles, clk_cfg_phase 0
    ulc_tb: write of 0008 presented at the release, taken at clk_cfg edge 4, answered OKAY
    ulc_tb: test resets passed after 31780 core cycles

A copy of the RTL in which the toggle is held at 0 while both resets are low
(``if (!divider_rst_n) cfg_enable <= 1'b0; else cfg_enable <= ~cfg_enable;``,
with no ``divider_run`` stage) fails ``resets``. The copy was made in the
build folder and not kept::

    ulc_tb: ERROR at cycle 23361: clk_cfg_phase stuck at 0 during a reset of both domains
    ulc_tb: ERROR at cycle 25754: clk_cfg_phase stuck at 0 during a reset of both domains
    BENCH FAIL clk_cfg_phase stuck at 0 during a reset of both domains

Note that on that copy both accesses still passed. The configuration reset
synchronizer takes one or two ``clk_cfg`` edges before the gate closes, and
the logic then takes its reset one edge after the release. The ready of the
slave is raised a cycle after it has seen the valid, so a request presented
at the release is not taken before that reset. On this RTL the fault shows at
the pins only as the stopped ``clk_cfg``. The other new checks were seen to
fail on these bad inputs, each in a copy that was not kept:

==========================================  ===================================================================
Bad input                                   Result
==========================================  ===================================================================
toggle set, not cleared, after the release  ``clk_cfg period of 1 core cycle after the release of both resets``
read across the release expects 8           ``read of 0008 gave 00000111, expected 00000008 under mask ffffffff``
``rst_cfg_n`` pulses of one core cycle      4 of 8 pulses missed, ``read of 0008 gave 00000065, expected 00000111``
==========================================  ===================================================================

The sign-off bench (``--only bench``, 2 jobs) passed all 21 items:

=====================  ===============  ==========================
Run                    Before           After
=====================  ===============  ==========================
resets                 pass, 27,025     pass, 31,780
short_resets           pass, 28,031     pass, 33,712
other eight            pass             pass, their cases unchanged
simulation time        28 to 30 s       35.2 s
=====================  ===============  ==========================

The cycle counts before were taken from single runs of the old cases in the
simulator, and the sign-off bench was not run on them here.

The 35.2 s was measured with the machine loaded by other jobs (load average
7.6), with ``slot273`` alone at 18.0 s. From the cycle counts, the two runs
grow by about 1.1 s of simulation, so about 30 s is expected on a quiet
machine. That was not measured. Not checked: the pin check during the hold
and the refusal of a handshake at the first ``clk_cfg`` edge were never seen
to fail, because no bad input at hand trips them. Four-state and gate-level
runs of the new segments, the partition's sign-off and coverage were not
run.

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
