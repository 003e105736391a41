Placement on the 48% outline (run P1)
=====================================

Run P1 (commit ddeedba) placed the TAPS = 8 netlist on the outline that 48%
utilization gives, a core of 1,195.5 x 1,914.9 um, and routed it globally
without a clock tree to measure density and congestion per region. This is
the trial placement that the design review asks for (D8, D9).

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cell area (um2)
     - Density
     - Overflow
   * - south strip
     - 48,752
     - 30,975
     - 0.635
     - 17
   * - channel ab
     - 93,644
     - 49,509
     - 0.529
     - 29
   * - channel bc
     - 93,644
     - 43,810
     - 0.468
     - 672
   * - channel cd
     - 93,644
     - 46,177
     - 0.493
     - 229
   * - north strip
     - 47,656
     - 26,905
     - 0.565
     - 268
   * - west strip
     - 41,223
     - 17,671
     - 0.429
     - 421
   * - east strip
     - 41,223
     - 18,588
     - 0.451
     - 448
   * - band
     - 359,607
     - 222,625
     - 0.619
     - 186
   * - north pins
     - 7,544
     - 5,308
     - 0.704
     - 35

No region is dense (the band is the fullest at 0.62), so the D8 fault of a
crowded band is gone. Congestion is not. The total of 7,388 is spread over
every channel and strip, and the router reported a quarter of the die over
capacity. The clock net, routed here as one net with about 7,000 sinks,
inflates the figure, and run R12 repeated it after the clock tree (4,306).
Run route_48 follows the cause.

Placed timing at ss_100C_1v60 with ideal clocks: dsp_clk setup +0.265 ns,
hold +0.156 ns, hclk setup +3.908 ns, hold +0.401 ns.
