Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, in two rounds. Each row below is a failing case that was worked through
the plan step by step, with the change that answers it and the test or run
that covers it. Rows R1 to R12 come from the first round, S1 to S6 from the
second, and T1 was found in the RTL after it was frozen. U1 to U3 come from
a review of the clock gate that replaced the ``clk_cfg`` divider, by a
reviewer who had no part in that change. The run names are
those of the top-level testbench (tests/cases/README.rst).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An RU sends each antenna in its own message. With 52-PRB messages antenna 0
       writes 624 positions before antenna 1 writes its first, so it laps the
       512-position buffer. At line rate 512 positions are 2.0 us, not 5.6 us.
     - high
     - Each RU must alternate antennas message by message with at most 8 PRBs a
       message; the header check enforces the 8. The skew window is 416 positions
       (4.5 us paced, 1.6 us at line rate). A sample beyond the window waits, so
       unread data is never overwritten, and the frames that then find the FIFO
       full are dropped and counted.
     - run ``skew`` (300 positions of skew, then one RU 900 positions ahead)
   * - R2
     - Ports 0 and 1 share a CDM group with cover [+1, -1]. Adjacent pilots give
       N(abs(H0)^2 - abs(H1)^2); with abs(H1) > abs(H0) the angle is pi and the
       slope is wrong by 90 degrees a subcarrier.
     - high
     - Pilots four subcarriers apart, which share the cover, are correlated, and
       the angle is divided by four.
     - model test of the CDM case; run ``estimate``
   * - R3
     - The angle of the pilot sum is the phase at the pilot centroid, but the
       derotator applies it at subcarrier 0. At 10 ns every subcarrier is off by
       177 degrees.
     - high
     - The update loads the phase less the slope times the centroid.
     - model test at 10 ns; run ``estimate``
   * - R4
     - Far partitions had a pipeline flop each way and near ones did not, so the
       adder tree added results of different reads.
     - medium
     - Every partition has the same depth, one top flop each way plus the
       partition's own port flops. The adder tree asserts that all valids
       coincide. Read latency 17 cycles.
     - run ``workload`` (read latency figure); assertions in the adder tree
   * - R5
     - A position that restarts every slot reuses addresses across the slot
       boundary at 273 PRBs, so an early RU overwrites unread data.
     - high
     - Running position from the absolute symbol number, compared modulo a power
       of two; width changes only at a resynchronization. S1 refines the moduli.
     - run ``slot273`` (273 PRBs across a slot boundary) in the sign-off set,
       and ``slot189`` by ``make bench-slot189``, which ``make signoff`` runs
   * - R6
     - A core reset alone clears the read pointer while the write pointer stays,
       so stale words are read, and the pointer jump can be caught half changed.
     - high
     - A reset on either side flushes both sides of the FIFO by handshake. Every
       reset is held at least 32 ns with its clock running.
     - runs ``resets`` and ``short_resets``
   * - R7
     - A bad frame shows only at ``tlast``; a frame cut by overflow loses ``tlast``
       and the next header is parsed as payload.
     - high
     - Drop a whole frame only at its first beat, keep an entry for an error end
       word, check headers before any write, count pilots only at a good
       ``tlast``, and document that an errored frame's samples may be used.
     - runs ``estimate`` (FCS error on a DMRS frame), ``frame_length`` and
       ``skew`` (frames dropped for no room). A cut in mid-frame is not shown
       to happen in ``skew``.
   * - R8
     - A partition read in flight when the core resets never returns; after a cfg
       reset a stale acknowledge answers the next access.
     - high
     - Requests carry a toggle that the acknowledge returns; a cfg reset clears
       the core side; core and partition accesses end with SLVERR during a core
       reset.
     - run ``registers``
   * - R9
     - If the ``clk_cfg`` divider is reset by neither reset alone, it starts
       unknown and four-state simulation never sees ``clk_cfg`` toggle.
     - medium
     - The divider is reset while both resets are low, and ``rst_cfg_n`` rises at
       least three ``clk_cfg`` cycles after ``rst_core_n``.
     - four-state simulation script; runs ``resets`` and ``short_resets``
   * - R10
     - With top flops at 350 ps and 100 ps of cross-level skew, any partition tree
       over about 255 ps fails at the top.
     - high
     - Fixed latency plan: spine 200 ps to every partition pin, partition tree
       150 ps, top flops 330 ps, weight RAM clocks 8 to 22 ps early.
     - insertion and skew script on both levels (not run yet: no clock tree)
   * - R11
     - The top's hold budget (about 159 um2) is taken by the weight RAM inputs,
       scan and the paths down to the partitions.
     - high
     - Hold budget by hazard, one delay chain on the shared weight write data,
       early RAM clocks, and hold between levels fixed inside the partitions.
     - hold-buffer area script (not run yet: no clock tree)
   * - R12
     - The macros draw 128 mW; fed at one point a bump on a 50 um grid, the top's
       drop is 2.0% against 1.5%.
     - medium
     - 0.5% to each partition and 2.5% to the top; the top's check is fed at
       bump points; denser straps over the weight RAMs.
     - sign-off IR check at both levels (not run yet)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 273 PRBs, 128 symbols are 419,328 positions, which is not a multiple of
       2048, so a position taken from the symbol modulo 128 jumps by 513 every
       128 symbols and the aligner stalls until it times out.
     - high
     - The position uses the symbol modulo 2048 and is compared modulo 8192.
       2048 x 12 x width is a multiple of 8192 for every width, and the frameId
       wrap (71,680 symbols) is a multiple of 2048.
     - model test of the position at widths 1, 24, 189 and 273; run ``slot273``
   * - S2
     - A lost message leaves old samples at its addresses, and the write position
       moves past them, so the top combines stale data unmarked.
     - high
     - A message that starts beyond its antenna's expected position marks the
       positions between them as a gap, which reads as zeros and is counted
       under GAP_POSITIONS.
     - run ``late_ru`` (a lost message)
   * - S3
     - Summing raw pilots for the phase cancels once the delay turns their phase
       through a full cycle across the band (about 10 ns at 273 PRBs), and inverts
       it near 15 ns.
     - high
     - The estimator takes the pilots after derotation, so it measures the slope
       and phase left over after the current estimate. The phase is taken from
       the pilots of the six PRBs in the middle of the band, which turn through
       less than a cycle up to about 460 ns, and is carried to subcarrier 0 with
       the symbol's own slope. The first estimate after a reset, made with a
       zero slope, is then right in phase as well.
     - model tests at 15 ns from the first and from the second DMRS symbol, run
       ``estimate``, and RU 5 of run ``slot273`` at 15 ns of residual delay from
       power-up, whose first estimate derotates the next slot, checked exactly
   * - S4
     - Positions repeat every 2048, so an RU about 20 us late looks 213 positions
       early and is combined with the wrong subcarriers.
     - high
     - Positions are 13 bits and compared modulo 8192, so data up to 4096
       positions late (44 us at 273 PRBs) is seen as late, dropped and counted,
       and the partition is timed out. Beyond that it would alias.
     - run ``late_ru`` (an RU 20 us late)
   * - S5
     - Nothing ties a weight block to its slot, so late weights or a block cut by
       a reset leave the banks one slot off.
     - high
     - Each block starts with its slot number and is checked for length at
       ``wt_tlast``. A slot is read only from a bank tagged with that slot; after
       WT_TIMEOUT it is read as it is with ``cmb_tuser`` set. ``wt_tready`` stays
       low while the target bank is being read.
     - run ``late_weights``
   * - S6
     - Inputs with a zero minimum input delay into flops 330 to 420 ps down the
       clock tree need about 3,700 hold buffers at the top.
     - none
     - None needed. The case takes the input delays as counted from the clock
       at the block's pin. The port budgets count from the mean arrival of the
       clock at the block's registers, so a minimum input delay of 0 leaves
       only the skew of each input register against that mean to fix. The hold
       table keeps 1% at the top for it. Falling-edge capture was tried and
       removed, because it leaves the weight inputs a negative setup window.
     - sign-off hold at FF (not run yet: no clock tree)

After the RTL freeze
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A configuration reset alone in mid-traffic clears the enable mask. With
       no partition enabled, none holds back the read, so the aligner goes on
       reading and the output carries beats of zeros with ``cmb_tuser`` low,
       which a receiver cannot tell from combined data.
     - high
     - The aligner launches no read while the enable mask is 0, and each read
       takes the mask that its launch decision saw. The output shift is held
       while the configuration domain is in reset, so the reads in flight are
       rounded as set. The interface specification gives what a reset of each
       domain alone does, and what software must do after a configuration reset.
     - run ``resets`` (configuration reset alone in mid-traffic)

``clk_cfg`` by a clock gate
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Both resets fall together in mid-traffic. The gate's toggle flop is
       reset two ``clk_core`` cycles later and closes the gate, so ``clk_cfg``
       stops after one or two edges, before the configuration synchronizer has
       passed the reset on. When both resets rise, the configuration logic runs
       one ``clk_cfg`` cycle on its old state before its reset arrives, and can
       accept an AXI4-Lite transfer that is then lost. At power-up the same
       happens with the flops' random state. The divider had the same fault.
     - high
     - The toggle runs through every reset, so ``clk_cfg`` keeps running and
       the configuration domain takes its reset while both resets are low. It
       is cleared once, in the cycle after a reset of both domains ends, which
       can stretch one ``clk_cfg`` period and never shortens one.
     - four-state run; run ``resets`` (both resets together, an access in the
       first ``clk_cfg`` cycle after them)
   * - U2
     - A ``rst_cfg_n`` pulse of one ``clk_core`` cycle can fall between two
       ``clk_cfg`` edges and be missed, and the specification said nothing of
       such a pulse.
     - medium
     - The interface specification states that a ``rst_cfg_n`` pulse shorter
       than two ``clk_cfg`` cycles may be missed and leaves the configuration
       domain as it was. The 32 ns minimum stands.
     - run ``short_resets``
   * - U3
     - The ``clk_cfg`` branch had no latency target. At its 420 ps cap and with
       top flops at 308 ps, every ``clk_core`` to ``clk_cfg`` end would need
       about 73 ps more hold delay at SS than at the planned 350 ps.
     - low
     - The latency plan gives the ``clk_cfg`` registers a target: within 60 ps
       after the top flops' mean. The project's clock check reports them.
     - runs/017; the sign-off run of record

Release 1.2 flow control
------------------------

V1 to V3 come from a review of release 1.2's read credit, estimate latency
count and receive flush, by a reviewer who had no part in that change.
Back-to-back DMRS symbols, a DMRS symbol after a gap fill, the slot start
wait after a resynchronization, and EST_LATENCY with a header error or a
second frame in flight were worked through as well and held. The figures
of V1 were worked cycle by cycle from the specification's frame and reading
times, with 3 beats of FCS, preamble and gap a frame, and no testbench run
has been made of them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Two RUs send the same stream at line rate plus 100 ppm, one of them
       416 positions (2,409 cycles) ahead, in messages of 8, 1, 1 and 8 PRBs
       in turn. The antennas alternate and neither leads by more than 96
       positions. When the early RU's 8-PRB message at 1,512 to 1,607 passes
       its header check, the late RU has written antenna 1 only to 1,092, and
       the credit waits about 320 cycles for the read to reach 1,096. The 26
       words left of the held frame and the next three frames (8, 8 and about
       25 words) need 67 words, so the third frame is dropped and its 96
       positions are combined as zeros while the read moves. With 8-PRB
       messages alone the credit holds from about 377 positions, and at 416
       the FIFO reaches 53 words against the specification's 33.
     - high
     - The read trails the late RU's sent data by a whole frame, its
       unpacking and 4 cycles a position, and the 416 positions leave no room
       for that once a whole message must fit. The credit should pass a body
       word whose samples are inside the window and hold only the last word
       until the whole message is, which keeps release 1.1's FIFO fill (about
       41 words in this case) and the estimate latency. Otherwise the window
       must be narrowed to about 355 positions and the FIFO figures worked
       again.
       The 1.6 us line-rate figure is only 294 to 343 positions with framing
       and holds nothing.
     - run ``skew_limit``, added for this row (``skew`` and ``slot273`` stop
       at 300 and 360 positions of 8-PRB messages, below the first hold)
   * - V2
     - ``rst_rxN_n`` and ``rst_core_n`` fall together, ``rst_rxN_n`` rises
       after 5 ``clk_rx`` cycles and ``rst_core_n`` after 150 ``clk_core``
       cycles. The receive side stays stopped until the core side has left
       its reset and answered, near offset 20, so a 1-PRB frame at offset 8
       is dropped although the receive flush table says it is received. For
       that frame and one at offset 19, the receive reset row asks for two
       counts and the core reset row for none. The RTL counts one, because it
       keeps a single flag for a receive reset on the assumption that a frame
       starts at most six cycles into the flush.
     - medium
     - The specification must give the outcome when a core reset holds the
       flush that follows a receive reset, for example that the table holds
       only when the core side has left its reset by offset 7 and that later
       frames in the flush are not counted. The count must then follow it.
     - run ``combined_resets``, added for this row (``rx_flush`` reads
       FRAMES_DROPPED only after receive resets alone)
   * - V3
     - The plan and the specification define the credit only as the message
       in the unpacker ending inside the window. Read that way, a late RU's
       message that ends below the read position never gets the credit, its
       FIFO stops for good and the partition never rejoins. In the wait for
       a slot start after a resynchronization there is no read position to
       compare with.
     - low
     - The documents must state that the credit is high outside the running
       state and for a message that ends below the read position, as the RTL
       has it, so that a model written from them does not stall.
     - runs ``late_ru`` (late RUs timed out) and the resynchronization at
       the start of every segment

Gap ranges, time-outs and resynchronization
-------------------------------------------

W1 and W2 come from a review of the aligner's gap ranges, the two time-out
rules and the drop of held frames at a resynchronization, by a reviewer
who had no part in that change, with unit-level simulations of the two
aligners that are not committed. A gap on an odd position, a loss of 3,700
positions with the read 480 behind (dropped as late, with no aliasing), a
range extended while the read sits at its end, a partition rejoining as
the read passes, a resynchronization with and without held frames and with
a frame half received, and the two time-outs, which never count in the
same cycle, were worked through as well and held. A message more than
4,095 positions above the read is dropped as late, as the specification's
comparison modulo 8192 has it.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Antenna 0 leads by 72 to 84 positions with 1-PRB messages after one of
       7 PRBs, and loses two separate messages. The first gap takes the
       antenna's range. The second waits until the read has passed the
       range, while the read needs antenna 1, whose next message waits
       behind it in the FIFO. The aligner stalls for good, and with other
       partitions enabled the RU is timed out.
     - high
     - A gap that the range cannot take is written as zeros through the
       write path, one position a cycle inside the window, and never waits
       on the read.
     - run ``skew``, its last two segments (one partition enabled, and all
       eight)
   * - W2
     - A weight block that completes in the cycle before a flagged slot's
       first read is launched does not stop the launch, because the check
       of the bank is registered for timing, so the slot is still read
       flagged with the bank as it stands.
     - low
     - The specification says that the block must complete at least two
       cycles before the first read. The registered check stays.
     - none in the sign-off bench; a unit-level sweep of the completion
       cycle, not committed
