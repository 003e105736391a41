Routing at 48% and the outline at 38%
=====================================

Cause
-----

On the 48% outline (core 1,191 x 1,907 um) the global router ends with 4,306
overflow after the clock tree (R12), and 4,745 on the netlist of commit
ddeedba (R18). A probe route of R18 spreads the overflow evenly over the
layers (met1 1,005, met2 1,323, met3 1,321, met4 971) and over the regions
(macro edges and the met4 margins beside the macros 2,689, west strip 499,
north strip 462, channel cd 454, channel bc 445, east strip 190, south strip
6). The eight macros cover 67% of the core. Over them met1 to met3 are
blocked and met4 is free only beside their supply stripes, so every signal
crosses the band, the channels and the strips, a third of the core, on four
layers. The demand is about 3.9 m of wire against that area. The design
review's figure (D8) that a final density of 68% routes on met1 to met4 does
not hold for these narrow channels: the 38% outline routes at a final density
of 49.8% with taps, tree and repair cells.

Attempts at 48%
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cause addressed
     - Change
     - Overflow
   * - R19
     - notch, bridge, AHB and register logic smeared along the north strip
     - a placement region at the top of the band for those units
     - 102,898 (placed wire 2.22 m to 3.10 m)
   * - R20
     - cells packed into the band and channels
     - routability-driven placement, density limit 0.70, one site of padding
     - 5,373
   * - R21
     - port-0 address pins facing the 21 um west strip
     - west column mirrored
     - 5,963

Earlier variants (north pins on two layers, wider side strips, soft
blockages on the strips, more router iterations) gave 2,055 to 9,508, each
relieving one region and loading another. Demand exceeds supply everywhere
outside the macros, so no placement change at 48% can remove it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Core (um)
     - Overflow
   * - R29
     - 40%
     - 1,230 x 1,969
     - 1,932
   * - R33
     - 38%
     - 1,241.5 x 1,988.3
     - 0

The outline is set at 38%, the densest that routes with no overflow, and the
miss against the specification's 48% is listed in ``signoff/pending``.

Timing on extracted wires
-------------------------

R24 met timing on single-layer wire estimates (+0.449 ns) but failed by
-3.604 ns on 463 endpoints once its routed metal was extracted (R25), 201 of
them clock-gate enables. The estimates gave 25 to 50% less capacitance than
the extraction. From R26 on every stage estimates with the rules that the
router's extraction takes from the technology LEF, the flow keeps a 0.2 ns
setup margin, and timing is repaired again on the extracted routes. The 58
clock gates of synthesis are copied per leaf cluster (193 in all), which
moved the worst enable from +0.087 to +0.449 ns on the same routes.

Result (R33, commit d4dd8dc): 0 router violations, 0 antenna violations,
dsp_clk setup +0.338 ns, hold +0.102 ns, hclk setup +3.938 ns, hold
+0.119 ns, 42,349 cells, 469,834 um2, 2.76 m of wire. Twelve slew misses
(up to 0.57 ns against 0.5 ns) remain on the trees behind two notch clock
gates. These are the router's own figures, not sign-off's.
