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
every beat after ``rst_cfg_n`` falls. At most six (now eight) beats may follow, each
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
The limit of six beats followed from the read latency and the read rate.
The partition's sign-off at 2e2c975 then failed its gate-level runs
``resets`` and ``short_resets`` from one random start state, with seven
beats after the reset (``beat 00c9fde4fca1ff86 ... after the reset, beyond
the 6 reads in flight``): a start state shifted the reset by a cycle
against the read launches. The reset reaches the enable mask through the
configuration domain's synchronizer, up to three ``clk_cfg`` edges after
``rst_cfg_n`` falls, in which two more reads can start. The interface
specification now states the limit as eight beats, and the cases carry it
(835a4fc). The partition's final netlist then passed both runs from all
three random starts.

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

The partitions' EST_LATENCY register counts from the symbol's last end
marker on stream B and adds a fixed 18 cycles for the unpacker and the
derotator, so it cannot show a stall between the FIFO and the estimator.
The latency is therefore also timed by probes (``tb/ulc_probes.sv``), which
are bound into each partition's FIFO, parser, sample emitter, estimator,
derotator and aligner. They follow every frame from the FIFO read of its
last word to its end marker on stream B. An estimate's latency runs from
the cycle in which the FIFO macro presents the word that holds the symbol's
last pilot (one cycle after the read enable) to the cycle in which the
estimator's load pulse reaches the derotator. This is how the stage table of
the plan (Rigging-ULC plan, section Estimate latency) counts.

Probe run
~~~~~~~~~

A first version included the probes in the sign-off testbench. The sign-off
design check refused it, because its bench rule forbids a bench that reaches
inside the design:

.. code-block:: text

   fail bench/inside: 6 places where the bench reaches inside the design:
        tb/ulc_probes.sv:396 bind port_fifo, ...

The sign-off testbench is now free of the probes again and takes its
``estimate_latency_cycles`` figure from EST_LATENCY, as before. The probes
run in a simulation of their own, outside sign-off and CI, with ``make
bench-probes``. It compiles the RTL, the macros' models, the testbench and the
probes, and plays ``workload`` and ``recovery`` with the probes bound. At
the end of each run the probes print the largest latency of every partition
and of the run (``PROBE estimate_latency_cycles N``), then ``PROBE PASS`` or
``PROBE FAIL``. A run fails when the testbench or the probes fail, or when
``PROBE PASS`` is missing, and the target fails when any run fails.

The probes fail a run when a frame end, an end marker or a load finds no
event before it, when no load follows a symbol end within 1,000 cycles, when
the run measured no estimate, and when a partition has not all six probes.
The ``workload`` run is also held to 32 cycles (``+probe_limit=32``).

==============================================  ==============================================================
Input                                           Probe run
==============================================  ==============================================================
current RTL                                     both runs pass, ``PROBE estimate_latency_cycles`` 31 and 53
mutant 21 (below)                               ``workload`` fails, 221 probe errors, target exits 2
``recovery`` with ``+probe_limit=32``           ``estimate latency of 53 cycles, limit 32``
cases folder given as a relative path           no script read, ``no estimate latency measured``
==============================================  ==============================================================

The checks on the frame order between the units were not seen to fail.

Stalled estimate latency
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ========  ===========
Run                                 Measured  EST_LATENCY
==================================  ========  ===========
workload                            31        31
registers                           31        31
recovery, segment 0                 29        31
recovery, segment 1 (held read)     53        31
==================================  ========  ===========

The second segment of ``recovery`` holds ``cmb_tready`` low until every
aligner's window ends in the last PRBs of DMRS symbol 3. Antenna 0's last
message then waits at the aligner for reads, and antenna 1's, already read
from the FIFO, waits behind it in the derotator. ``port_derotate`` stops its
pipeline while stage 6 holds a beat that ``port_align`` refuses, so the
symbol's last end marker reaches the estimator 41 cycles after the read in
place of 17 to 19:

.. code-block:: text

   ulc_probes: partition 0 estimate latency 53 cycles, pilot read at 13396, symbol end 41 later
   ulc_probes: partition 0 largest estimate latency 53 cycles over 2 estimates
   PROBE estimate_latency_cycles 53

The estimator sees only the beats that the aligner takes, so the 32 cycles
of the interface (Rigging-ULC interface, section Performance) cannot hold
while the output is held back and a window is full. This is a listed miss
and is not fixed. The probe run does not hold ``recovery`` to the limit, and
sign-off sees 31 from the register in every run.

Mutants
~~~~~~~

The six mutants that survived the mutant check of run 006 were applied by
hand to copies of the RTL, in every partition, which were not kept. Mutants 0,
1, 21 and 92 were run again on the current RTL through the probe run. The
results for mutant 90 and 97 are from the RTL before the estimator took its
phase from the middle six PRBs, and were not run again.

=======  ====================================  =====================================================
Mutant   Caught by                             First failure on the mutant
=======  ====================================  =====================================================
0        sign-off bench, ``recovery`` output   segment 0 beat 216: got fe5204610239ff4f, expected
                                               fe470471023cff48
90       sign-off bench, ``recovery`` output   watchdog expired after 30811 core cycles, waiting for
                                               the expected output of segment 3
1        probe run only, ``recovery``          partition 0: st_slot changed from 0 to 150 at cycle
                                               17582 without st_seen
21       probe run only, ``workload``          partition 1: antenna 0 buffer refused a position at
                                               cycle 1713 with no read
92       probe run only, ``recovery``          partition 0: estimator pilot history changed at
                                               cycle 4604 without a beat of stream B
97       none                                  not caught
=======  ====================================  =====================================================

The mutants were applied as follows. Mutant 0 keeps ``shadow_slope_real``
when ``e3_flags.valid`` is high, which is bit 10 of the flags before the
``phase`` flag was added. Read as ``e3_flags.last``, which is bit 10 now, the
mutant passes both runs. Mutant 1 loads ``st_slot`` without ``head_valid``,
mutant 21 holds ``read_now`` at 1 in ``item_ready`` of the aligner buffer, and
mutant 92 holds the enable of the estimator's ``u_work_gate`` at 1.

The sign-off mutant check simulates the sign-off testbench without the
probes, so it will still count mutants 1, 21 and 92 as survivors. None of
them was seen to change an output:

* Mutant 1 loads a stale slot number while no slot start is at the head.
  ``top_align`` takes ``st_slot`` only with ``st_seen``, so the stale value
  is never used.
* Mutant 21 makes an antenna buffer refuse an odd position for a cycle after
  a read that found a pair waiting to be written. The data is the same.
* Mutant 92 lets the pilot history follow bubbles on stream B. It only
  differs in a bubble that carries the header of a held first sample, and
  the next beat loads the history again.

No formal proof of equivalence was made for any of them.

Mutant 97 lowers the core side's flush level one cycle earlier, so the
receive side can leave a flush one ``clk_rx`` cycle sooner. No rule of the
interface fixes how long a flush takes, so no test can tell the two apart.
A run that was not kept sent 1-PRB frames back to back on every port
through 320 receive resets, and original and mutant dropped and kept the
same frames. It also showed that frames that start 3 to 8 ``clk_rx`` cycles
after ``rst_rxN_n`` rises are lost in the flush without being counted, while
the interface (Rigging-ULC interface, section Clocks and resets) drops beats
only during the reset and to the end of the frame under way. That is left
open.

Sign-off bench
~~~~~~~~~~~~~~

The ``recovery`` case had been generated before the model's phase change
was merged, and its expected output no longer matched the RTL (``segment 0
beat 218: got ffe9fe2d026cff0c, expected ffe9fe2c026eff0e``). It was
generated again from the current model, with the same seed.

=====================  =====================================  ========================
Check (``-j 2``)       Before                                 After
=====================  =====================================  ========================
design                 fail, 6 places inside the design       pass, 14 of 14
bench                  fail, 21 of 22 (``recovery`` stale)    pass, 22 of 22, 11 runs
simulation time        not recorded                           34.7 s
=====================  =====================================  ========================

The 34.7 s was measured with the machine loaded by other jobs (load average
5 to 8 on 15 cores), against the limit of 40 s. The probe run takes about 3 s
a run. The partition's sign-off checks ``design`` and ``bench`` passed as
well (14 of 14 items, 26.1 s of simulation). The mutant, gate-level and
coverage checks of sign-off and four-state runs were not run. The probes were
run in the simulator only, not in Verilator.
