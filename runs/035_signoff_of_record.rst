035 Sign-off of record at 32ad737, release 1.5
==============================================

Commit 32ad737 adds two segments to the testbench and changes nothing
else that the build reads. The last segment of ``late_ru`` has RUs 2 and 5
send antenna 0's PRBs 4 to 11 again after PRBs 0 to 7 of a symbol, a
message that starts below its antenna's next position and ends 48
positions above it. The interface specification (Alignment) drops it
whole and counts it as late. The last segment of ``recovery`` starts the
read while an 8-PRB message of RU 0, which began the slot before the
resynchronization, passes RU 0's aligner. The specification has that RU
contribute zeros up to its first message after the read position is set,
so the message must be dropped to its end.

Before they were committed, both runs were played in the simulator
against scratch copies of the RTL with one line of the aligner changed,
the line that decides whether the rest of a popped message is dropped.
Each copy failed where the segment aims, and the unchanged RTL passed
every sign-off run:

==========================================  ==========================================  ==========================================
Drop condition of the aligner               ``late_ru``                                 ``recovery``
==========================================  ==========================================  ==========================================
``purge || state != RUN && head_late``      BENCH FAIL segment 2 beat 288               BENCH FAIL segment 15 beat 140
``purge || head_late``                      BENCH PASS                                  BENCH FAIL segment 15 beat 140
``purge || state != RUN``                   BENCH FAIL segment 2 beat 288               BENCH PASS
unchanged (``... || state != RUN || ...``)  BENCH PASS                                  BENCH PASS
==========================================  ==========================================  ==========================================

The first failing line of ``late_ru`` reads ``got 010f00fefff70001 last 0
user 0, expected 016b0080009e005c``, and that of ``recovery`` ``got
02e9ff3204baffdf last 0 user 0, expected 02a8ffe203d6ff46``. The testbench
stops after eight errors, so the counter reads at the segments' ends are
not reached on these copies.

``make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=12`` was then run from a fresh
clone of 32ad737 with empty build and home folders, from 07:35 to 08:48,
and ended with no failed step.

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
setup SS / TT / FF (func)     +4.4 / +163.2 / +250.0 ps           +107.4 / +224.7 / +282.2 ps
hold SS / TT / FF (func)      +36.2 / +21.6 / +6.3 ps             +40.2 / +25.3 / +10.8 ps
static IR drop                0.29% of 0.5%                       2.00% of 2.5%
mutants caught, control       90%, 80%                            100%, 90%
lines, branches covered       99.7%, 99.3%                        99.2%, 98.7%
cells: synthesis, placed      40,420, 44,083                      12,060, 23,215
============================  ==================================  ==================================

Every figure in runs/signoff.csv came out as in run 034, and so did the
sign-off tables and the pictures, apart from the commit that the tables
name. The clock tree check gave the top's ``clk_core`` sinks 290.1 to
347.7 ps and 91.6 ps across the levels at SS, 66.4 ps at FF, as in run 034.
The mutant survivors are those of runs 032 and 034: 6, 22, 24, 98, 102,
106 and 108 of the partition and 90 and 92 of the top. The twelve sign-off
runs took 19.0 s of simulation at the top.

``make bench-slot189``, ``make bench-probes`` and ``make
bench-combined-resets`` passed, and the hand-off views were written.
``bash .ci/run`` passed all nine steps at 32ad737 in a fresh clone with an
empty home folder, beside this run. ``signoff run --release`` was not run.

Not covered: a message that starts below the read position and ends above
it, which only a timed-out RU sends. The ``recovery`` segment places the
read start inside the message by the stream timing alone, with about six
``clk_rx`` cycles of margin on either side, and no check confirms it.
