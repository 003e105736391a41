Whole sign-off in three modes (run S9)
======================================

Run S9 is ``make signoff`` in a clean checkout of commit 8b10de9: it removed the
build folders, rebuilt synthesis, every layout stage through the ECO stage and
the GDS, and the hand-off views, confirmed that the feed points of
``signoff/nlc_power.toml`` are unchanged, ran the whole sign-off with ``-j 12``
and then the project's own checks. The whole run took 2,751 s. Its routed DEF
is byte for byte that of R74 (``capture``). A clean checkout holds no copy of
the locked limits to compare with, so the lock check was not applicable there.
The recording run before it (``signoff run signoff/nlc.toml --record`` on the
working copy of commit cd12651 with the bench of commit 9bcbbea, on the build of
R74) passed every check, the lock check included, and wrote
``runs/signoff.csv``, which S9's record check compares with. The sign-off
verdict lines of S9 (the lock line shortened: a clean checkout holds no copy
of the locked limits, so nothing was compared):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         nothing was compared
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  macros       7 of 7 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   28 of 28 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  slack        72 of 72 items passed, 152 s
   PASS  corners      15 of 15 items passed, 154 s
   PASS  crossings    11 of 11 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 261 s
   PASS  clocks       24 of 24 items passed, 264 s
   PASS  constrained  26 of 26 items passed, 266 s
   PASS  gatesim      24 of 24 items passed, 269 s
   PASS  sdc          30 of 30 items passed, 270 s
   PASS  routing      5 of 5 items passed, 304 s
   PASS  power        4 of 4 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 318 s
   PASS  ir           2 of 2 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 438 s
   PASS  lvs          10 of 10 items passed, 531 s
   PASS  drc          3 of 3 items passed, 835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nlc: 30 passed; not applicable: lock, frozen, levels, faults

``signoff/pending`` is empty. Sign-off slack by mode and corner (ns):

======== ============ ======== ====== ================== ====================
Mode     Corner       Setup    Hold   Recovery           Removal
======== ============ ======== ====== ================== ====================
func     ss_100C_1v60 +0.363   +0.436 +4.896             +0.632 (hresetn)
func     tt_025C_1v80 +1.611   +0.169 +7.397             +0.333 (hresetn)
func     ff_n40C_1v95 +1.896   +0.079 +8.064             +0.234 (hresetn)
shift    ss_100C_1v60 +19.765  +0.436 +34.776            +0.632 (hresetn)
shift    tt_025C_1v80 +21.336  +0.169 +36.497            +0.333 (hresetn)
shift    ff_n40C_1v95 +21.957  +0.079 +37.164            +0.234 (hresetn)
capture  ss_100C_1v60 +0.363   +0.436 +1.294 (dsp_rst_n) +0.632 (hresetn)
capture  tt_025C_1v80 +1.611   +0.169 +4.565 (dsp_rst_n) +0.333 (hresetn)
capture  ff_n40C_1v95 +1.896   +0.079 +5.897 (dsp_rst_n) +0.234 (hresetn)
======== ============ ======== ====== ================== ====================

At ss the worst setup path runs from ``u_profile_mem.s3_index[5]`` to the
enable of the notch state gate of word 7, in func and capture alike; at tt and
ff the worst setup paths end at the ``scan_out`` ports. Capture's setup and hold
equal func's, because the two modes differ only in scan_mode, which reaches the
reset bypass alone. The layout report of S9 (the router's extraction) gives
scan_en in shift +35.644 ns of setup at ss and +0.162 ns of hold at ff, and
dsp_rst_n in capture +1.475 ns of recovery at ss and +0.204 ns of removal at
ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9
   * - Die, core (um)
     - 1,211.64 x 1,928.48 (2,336,624 um2), 1,191.4 x 1,906.72
   * - Utilization by the floorplan check
     - 47.86%
   * - Cells placed and routed, cell area, wire
     - 42,484, 473,123 um2, 2.49 m
   * - Static IR drop, 4 mW per SRAM, 76 feed points a rail
     - vccd1 0.184% (3.31 mV), vssd1 0.133% (2.40 mV)
   * - Power on the workload, tt
     - 89.2 mW, 56.1 mW of it in the SRAMs (an estimate)
   * - dsp_clk mean register arrival, ss, tt, ff (sign-off)
     - 5.25, 2.89, 1.89 ns
   * - hclk mean register arrival, ss, tt, ff (sign-off)
     - 1.93, 1.08, 0.71 ns
   * - Worst clock-pin slew at tt
     - 135.4 ps
   * - Mutants
     - 30 of 30 and 19 of 20; 98 survives

The project's own checks all passed: the floorplan check (utilization 47.86%,
every macro in its slot and orientation, nothing pending), the clock report at
ss, tt and ff (worst clock pin 140 ps at tt against its bound of 145 ps), the
scan shift through all eight chains, the four-state simulation, the latency
measurement (11 and 5 cycles), the proof on the bridge's take (mutant 98) and
its self-test, the view check (each of the nine models
within 0.020 ns of flat timing, the largest difference -0.0124 ns at ss), the
equivalence of the placed and the routed netlist with the RTL with scan_mode at
0 and at 1, and the self-test of each, which failed as it must. The SRAM has a
typical view only, so every figure through a macro is an estimate.
