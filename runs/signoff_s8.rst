Whole sign-off from a clean checkout at the 48% outline (run S8)
=================================================================

Run S8 is ``make signoff`` in a clean checkout of commit 940f79c: it removed the
build folders, rebuilt synthesis, every layout stage through the ECO stage and
the GDS, and the hand-off views, confirmed that the feed points of
``signoff/nlc_power.toml`` are unchanged, ran the whole sign-off with ``-j 12``
and then the project's own checks. The whole run took 1,971 s. A clean
checkout holds no copy of the locked limits to compare with, so the lock check
was not applicable there. The recording run before it
(``signoff run signoff/nlc.toml --record`` on the working copy of commit
1c67ccb, with a build of the same layout files, whose routed DEF and picture
are byte for byte those of S8) passed the lock check and wrote
``runs/signoff.csv``, which S8's record check compares with. The sign-off
verdict lines of S8, without the line of the lock check:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  macros       7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  crossings    6 of 6 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        48 of 48 items passed, 111 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 194 s
   PASS  exceptions   3 of 3 items passed, 195 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  sdc          21 of 21 items passed, 199 s
   PASS  gatesim      24 of 24 items passed, 200 s
   PASS  routing      5 of 5 items passed, 227 s
   PASS  power        4 of 4 items passed, 233 s
   PASS  ir           2 of 2 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 258 s
   PASS  rtl          7 of 7 items passed, 319 s
   PASS  lvs          10 of 10 items passed, 380 s
   PASS  drc          3 of 3 items passed, 578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nlc: 30 passed; not applicable: lock, frozen, levels, faults

``signoff/pending`` is empty. The items that S7 left open now read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed (slew, capacitance and fanout at ss, tt and ff, both modes)
   PASS  slack        48 of 48 items passed
   slew/func/tt_025C_1v80 (clocks): 135.42 ps (at most 150), u_detector.s4_flag$_DFF_P_/CLK; 0 of 6959 pins over

Their cause and the runs that removed it are in ``runs/closure_48.rst`` (R65
to R72).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +0.367
     - +0.435
   * - func
     - tt_025C_1v80
     - +1.610
     - +0.170
   * - func
     - ff_n40C_1v95
     - +1.896
     - +0.080
   * - shift
     - ss_100C_1v60
     - +19.765
     - +0.435
   * - shift
     - tt_025C_1v80
     - +21.336
     - +0.170
   * - shift
     - ff_n40C_1v95
     - +21.957
     - +0.080

At tt and ff the worst setup paths end at the ``scan_out`` ports in func mode,
whose output budget does not scale with the corner; at ss the worst path runs
from ``u_profile_mem.s3_index[5]`` to the enable of the notch state gate of
word 7, the same notch state paths that missed in S7.

.. list-table::
   :header-rows: 1

   * - Figure
     - S8
   * - Die, core (um)
     - 1,211.64 x 1,928.48 (2,336,624 um2), 1,191.4 x 1,906.72
   * - Utilization by the floorplan check
     - 47.86%
   * - Cells placed and routed, cell area, wire
     - 42,483, 473,105 um2, 2.49 m
   * - Static IR drop, 4 mW per SRAM
     - vccd1 0.168% (3.02 mV), vssd1 0.133% (2.40 mV)
   * - Power on the workload, tt
     - 89.2 mW, 56.1 mW of it in the SRAMs (an estimate)
   * - dsp_clk mean register arrival, ss, tt, ff (sign-off)
     - 5.25, 2.89, 1.89 ns
   * - hclk mean register arrival, ss, tt, ff (sign-off)
     - 1.93, 1.08, 0.71 ns
   * - Worst clock-pin slew at tt
     - 135.4 ps
   * - dsp_clk insertion delay, mean (min to max) and skew (clock report)
     - ss 5.068 (4.913 to 5.402) 0.489; tt 2.870 (2.757 to 3.068) 0.310;
       ff 1.965 (1.867 to 2.104) 0.237 ns
   * - hclk insertion delay, mean (min to max) and skew (clock report)
     - ss 1.879 (1.818 to 1.918) 0.100; tt 1.078 (1.045 to 1.103) 0.058;
       ff 0.744 (0.722 to 0.767) 0.045 ns
   * - dsp_clk spread at ss, tt, ff (clock report)
     - 0.334, 0.198, 0.140 ns from the mean, bound 0.384 ns

The project's own checks all passed: the floorplan check (utilization 47.86%,
every macro in its slot and orientation, nothing pending), the clock report at
ss, tt and ff (worst clock pin 140 ps at tt against its bound of 145 ps), the
scan shift through all eight chains, the four-state simulation, the latency
measurement (11 and 5 cycles), the view check (the models within 0.020 ns of
flat timing, the largest difference -0.0124 ns at ss), the equivalence of the
placed and the routed netlist with the RTL, and the self-test of each, which
failed as it must. The SRAM has a typical view only, so every figure through a
macro is an estimate.
