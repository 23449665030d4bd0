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
