Whole sign-off from a clean checkout at the 48% outline (run S7)
=================================================================

Run S7 is ``make signoff`` in a clean checkout of commit ec16126: it removed the
build folders, rebuilt synthesis, every layout stage through the ECO stage and
the GDS, and the hand-off views, confirmed that the feed points of
``signoff/nlc_power.toml`` are unchanged, ran the whole sign-off with ``-j 12``
and then the project's own checks. The whole run took 1,300 s. A clean
checkout holds no copy of the locked limits to compare with, so the lock check
was not applicable there; the same layout passed it in the recording run on the
working copy. The sign-off
verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  macros       7 of 7 items passed, 55 s
   PASS  crossings    6 of 6 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 83 s
   OPEN  electrical   13 of 19 items passed, 84 s
   OPEN  slack        47 of 48 items passed, 85 s
   PASS  corners      12 of 12 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 189 s
   PASS  sdc          21 of 21 items passed, 193 s
   PASS  gatesim      24 of 24 items passed, 204 s
   PASS  routing      5 of 5 items passed, 239 s
   PASS  power        4 of 4 items passed, 245 s
   PASS  ir           2 of 2 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 266 s
   PASS  rtl          7 of 7 items passed, 342 s
   PASS  lvs          10 of 10 items passed, 404 s
   PASS  drc          3 of 3 items passed, 618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc (not signed off): 28 passed; open: slack, electrical; not applicable: lock, frozen, levels, faults

The two open checks are the items of ``signoff/pending``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 46 pins over; worst antbuf32034/A 1.555 ns (at most 0.5), load_slew31813/A 1.193 ns
   fail slew/func/tt_025C_1v80: 12 pins over; worst antbuf32034/A 1.105 ns (at most 0.5)
   fail slew/func/ff_n40C_1v95: 3 pins over; worst antbuf32034/A 0.7746 ns (at most 0.5)
   fail setup/func/ss_100C_1v60: -0.040369 ns (at least 0), u_profile_mem.s3_index[7]$_DFF_P_/Q to
        u_notch.tm_index[0]$_DFF_PP0_/D; 2 of 14638 endpoints miss, by 0.05208 ns in all

The shift mode gives the same slew items. Their cause and what was tried are in
``runs/closure_48.rst``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - -0.040
     - +0.458
   * - func
     - tt_025C_1v80
     - +3.346
     - +0.192
   * - func
     - ff_n40C_1v95
     - +4.181
     - +0.082
   * - shift
     - ss_100C_1v60
     - +18.906
     - +0.458
   * - shift
     - tt_025C_1v80
     - +20.830
     - +0.192
   * - shift
     - ff_n40C_1v95
     - +21.665
     - +0.082

.. list-table::
   :header-rows: 1

   * - Figure
     - S7
   * - Die, core (um)
     - 1,211.64 x 1,928.48 (2,336,624 um2), 1,191.4 x 1,906.72
   * - Utilization by the floorplan check
     - 47.86%
   * - Cell area, wire
     - 473,059 um2, 2.62 m
   * - Static IR drop, 4 mW per SRAM
     - vccd1 0.162% (2.92 mV), vssd1 0.132% (2.37 mV)
   * - Power on the workload, tt
     - 88.5 mW, 56.1 mW of it in the SRAMs (an estimate)
   * - dsp_clk mean register arrival, ss, tt, ff (sign-off)
     - 4.81, 2.65, 1.73 ns
   * - hclk mean register arrival, ss, tt, ff (sign-off)
     - 1.75, 0.97, 0.64 ns
   * - Worst clock-pin slew at tt
     - 127.6 ps
   * - dsp_clk spread at ss, tt, ff (clock report)
     - 0.328, 0.181, 0.131 ns from the mean, bound 0.384 ns

The project's own checks all passed: the floorplan check (utilization 47.86%,
nothing pending), the clock report at ss, tt and ff, the scan shift through all
eight chains, the four-state simulation, the latency measurement (11 and 5
cycles), the view check (all 192 pins in the order, edges and layers of the
documents, the models within 0.020 ns of flat timing, the largest difference
-0.0128 ns at ss), the equivalence of the placed and the routed netlist with
the RTL, and the self-test of each, which failed as it must. The SRAM has a
typical view only, so every figure through a macro is an estimate.
