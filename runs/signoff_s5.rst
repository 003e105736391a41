Whole sign-off from a clean build (run S5)
==========================================

Run S5 is ``make signoff`` on commit d9288a2: it removed the build folders,
rebuilt synthesis, every layout stage through the ECO stage and the GDS, and
the hand-off views, confirmed that the feed points of ``signoff/nlc_power.toml``
are unchanged, ran the whole sign-off with ``-j 12`` and then the project's
own checks. It took about 22 minutes. The sign-off verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  macros       7 of 7 items passed, 57 s
   PASS  crossings    6 of 6 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        48 of 48 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  corners      12 of 12 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 147 s
   PASS  exceptions   3 of 3 items passed, 148 s
   PASS  sdc          21 of 21 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 198 s
   PASS  routing      5 of 5 items passed, 213 s
   PASS  power        4 of 4 items passed, 214 s
   PASS  ir           2 of 2 items passed, 228 s
   PASS  rtl          7 of 7 items passed, 328 s
   PASS  lvs          10 of 10 items passed, 396 s
   PASS  drc          3 of 3 items passed, 617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run S4, which recorded them in ``runs/signoff.csv``:
setup +0.009 ns and hold +0.087 ns, power 90.4 mW, IR drop 0.10% on each
rail, 43,639 cells and 478,003 um2 of cell area.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +0.009
     - +0.423
   * - func
     - tt_025C_1v80
     - +1.168
     - +0.169
   * - func
     - ff_n40C_1v95
     - +1.625
     - +0.087
   * - shift
     - ss_100C_1v60
     - +18.367
     - +0.423
   * - shift
     - tt_025C_1v80
     - +20.565
     - +0.169
   * - shift
     - ff_n40C_1v95
     - +21.457
     - +0.087

The project's own checks all passed: the floorplan check (with utilization
and its setting open, as ``signoff/pending`` lists), the clock report at ss,
tt and ff (worst register 0.313 ns from the mean at ss, worst clock-pin slew
142 ps at tt), the scan shift through all eight chains, the four-state
simulation, the latency measurement (11 and 5 cycles), the equivalence of the
placed and the routed netlist with the RTL, and the self-test of each, which
failed as it must.

The rtl check passed only with the two ``[[retimed]]`` entries of
``signoff/nlc.toml``. One of them, ``u_detector.drain_flag``, is no moved
register: the check pairs the sixteen flip-flops of that one-bit array
crosswise, and the entry hands their next state to its random runs. The
routed netlist, those flip-flops included, is proved equal to the RTL by
``make eqcheck-final``.
