024 Whole sign-off at 306f07e: run 023's layout with the corrected scan path check
===================================================================================

``make signoff LAYOUT_THREADS=12 SIGNOFF_JOBS=14`` was run from a clean
clone of commit 306f07e with an empty build folder and an empty HOME. The
commit differs from run 023's (7339fa9) in the scan path check, which now
holds the ``clk_cfg`` gate's test enable to ``test_mode``, and in
documents. Both levels were built again from nothing and came out the
same as in run 023, figure for figure, so the flow repeats exactly at a
fixed thread count.

The run started at 18:51. The partition was signed off at 19:16 and the
top at 20:11, 48 of its 50 minutes in the DRC deck. The project's
checks, the testbench runs outside sign-off, the hand-off views, the
tables and the pictures followed, and the run ended at 21:28 after 2 hours
37 minutes. Every step ran inside the run this time. Flat timing took 18
minutes at SS and 19 at FF.

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
setup SS (func)               +4.3 ps                             +88.9 ps
hold FF (func)                +5.0 ps                             +17.5 ps
power (TT, workload)          33.1 mW                             307.4 mW
============================  ==================================  ==================================

Project checks
--------------

Every check passed but the clock tree check, on the ``clk_cfg`` lag that
run 023 had shown. The run ended with ``make signoff: failed: checks``.

==========================  ==================================================  ========
Check                       Result                                              Verdict
==========================  ==================================================  ========
SLVT share                  6.2% partition, 4.8% top, of 32%                    pass
utilization, channels       53.90% of 54%; widest channel 11.90 um of 12        pass
hold buffers                2.27% partition, 5.43% top                          pass
clock tree                  ``clk_cfg`` 67.2 ps after the ``clk_core``          fail
                            flops' mean at SS, plan 60 ps
scan shift                  4 chains of the partition and 37 of the top         pass
scan paths                  37 scan inputs reach their chains; 58,391 SE        pass
                            pins follow ``scan_en``, the ``clk_cfg`` gate's
                            ``test_mode``; 37 scan outputs
four-state reset            every control output 0 or 1 for 400 cycles          pass
flat timing                 SS: ``clk_core`` setup +29.1, hold +27.5 ps;        pass
                            FF: hold +10.4 (``clk_core``), +18.5
                            (``clk_cfg``, crossings), +14.7 (``clk_rx``)
189-PRB slot boundary       passed after 137,655 core cycles                    pass
hierarchy probes            estimate latency 31 in ``workload``, 53 in          pass,
                            ``recovery``                                        53 open
hand-off views              26 views in build/handoff/manifest.txt              pass
tables, pictures            written                                             pass
==========================  ==================================================  ========

From the scan path check:

.. code-block:: text

   item 1: 37 scan_in ports reach 37 SI pins through 349 buffers and inverters, 0 faults
   item 2: 58391 SE pins (58002 SDF, 389 ICG) in 9 module instances follow scan_en, 1 of them test_mode, 0 faults
   item 3: 37 scan_out ports driven by the last flop of a chain, 0 faults
   PASS

The ``clk_cfg`` lag was cut at its cause in the next runs (runs 025 and
026).
