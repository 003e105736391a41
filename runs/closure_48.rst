Routing at the specification's outline
======================================

The outline of the specification, 48% utilization at 1.6:1, gives a core of
1,191.4 x 1,906.72 um and a die of 1,211.64 x 1,928.48 um (2,336,624 um2,
against the goal of 2,337,000 um2). On the floorplan of run S5 it overflowed
the global route. Runs R46 to R62 measured the cause, changed the floorplan one
measured cause at a time, and closed the routed tree in the ECO stage. The
layout runs were made from the working tree on top of commit e82e132 with the
settings named below, and their result is commit 8d963cb (floorplan) and
bba3096 (ECO stage). Slacks in the table are the router's own, at the global
route (setup at ss, hold at ff), on the extraction rules of the technology LEF.

Measurement
-----------

R46 is the floorplan of S5 moved to the 48% outline, measured by
``make route-measure`` (``scripts/route_measure.py``). Each net's routed length
by layer is shared out over the regions that its guides cross, and set against
the free track length there. The supply is an estimate: track length inside
the region, less what macro obstructions and supply shapes cover. It leaves out
the die margin beside the side strips, so a figure above 100% there is not an
overflow by the router's own count.

.. code-block:: text

   wire by net class (global route, mm)
   class                      nets    total  share    met1    met2    met3    met4
   logic u_coef_mem           3640    767.4  17.7%   141.8   268.3   151.0   206.3
   logic u_notch              7483    757.4  17.4%   228.5   263.3   167.0    98.7
   logic u_adapter           10327    579.0  13.3%   149.8   213.8   125.3    90.1
   logic u_detector           7644    490.1  11.3%   152.1   182.5    98.8    56.8
   logic u_input              6254    339.8   7.8%    98.1   128.5    80.0    33.2
   clock                      1500    316.1   7.3%    53.4    77.8   105.8    79.0
   logic u_canceller          5877    275.8   6.3%    80.1    96.8    66.9    32.0
   scan enable                 923    122.5   2.8%    44.2    56.8    17.0     4.4
   scan chain                 1306     41.2   0.9%    17.2    15.2     5.3     3.5
   reset                       253     39.4   0.9%    14.4    19.1     4.7     1.3
   all                       49584   4344.0

   global-route length against free track length (mm, percent of supply)
   region                 met1              met2              met3              met4
   west strip         46.1/ 83.4  55%  114.0/ 87.7 130%   31.2/ 58.5  53%   55.4/ 34.8 159%
   band              416.6/667.7  62%  772.4/775.3 100%  391.9/521.7  75%  449.1/356.1 126%
   east strip         57.2/ 83.8  68%  122.4/ 87.6 140%   36.4/ 58.4  62%   72.4/ 33.9 214%
   channel bc east    78.0/ 74.0 105%   64.2/ 81.4  79%   61.3/ 54.8 112%   18.7/ 37.7  50%
   channel cd east    79.3/ 74.0 107%   69.8/ 81.4  86%   63.3/ 54.8 116%   21.6/ 37.6  57%
   north edge east    61.4/ 38.0 162%   45.6/ 41.4 110%   41.4/ 27.9 148%   12.3/ 19.2  64%

The coefficient memory's logic carries the most wire, because each word's two
banks stood in opposite halves of the outline, so its bank multiplexers, its
write fan-out and its bus read data crossed about 1,000 um. The clock is 7% of
the wire. The notch state table spread over about 520 x 480 um at the top of
the band and into channel cd and the north strip. The side strips held cells
and overflowed by 735 vertical tracks. The met4 straps of the grid, at 55.2 um,
took 9% of the band's met4 supply, for 0.10% of static drop against 3%.

.. image:: images/congestion_r46.png
   :width: 300
   :alt: overflowing gcells of run R46 over the floorplan

The picture shows the overflowing gcells of R46, red for horizontal and blue
for vertical, over the macros in grey. They lie at the band-side mouths of
channels bc and cd, along the north strip, in the side strips beside the
macros' address pins, and over the macro edges next to all of these.

Attempts
--------

Overflow by region is horizontal over vertical, in gcells of the router's
report, which counts by direction and not by layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Cause addressed
     - Change
     - Overflow
     - Strips
     - Band
     - Edge strips
     - ab
     - bc
     - cd
     - Macro edges
     - Setup
     - Hold
   * - R46
     - (measurement)
     - floorplan of S5 at 48%
     - 7,177
     - 43/735
     - 61/2
     - 542/3
     - 7/1
     - 506/43
     - 374/60
     - 2,334/2,466
     - -0.367
     - +0.093
   * - R47
     - supply lost to the grid and to cells in the strips
     - met4 straps at 165.6 um, side strips of 10 um without rows
     - 2,195
     - 0/0
     - 80/6
     - 156/0
     - 0/0
     - 79/0
     - 521/32
     - 937/384
     - -0.424
     - +0.103
   * - R48
     - coefficient buses across the outline
     - both banks of each word across one read channel
     - 1,499
     - 0/0
     - 68/7
     - 256/0
     - 0/0
     - 351/17
     - 0/0
     - 609/191
     - +0.063
     - +0.102
   * - R49
     - channels and strips loaded unevenly
     - free height shared by load (0.4, 0.8, 1.2, 1.0, 0.6)
     - 428
     - 0/6
     - 71/8
     - 8/0
     - 0/0
     - 116/5
     - 103/6
     - 65/40
     - +0.183
     - +0.104
   * - R53
     - cells crowding the band-side channel mouths
     - partial blockages of 30% on the band-side 150 um of each channel
     - 2
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 2/0
     - +0.164
     - +0.108
   * - R55
     - address pins of the east column in a gcell that is mostly macro
     - outer macro edges just inside a gcell line, strips of 9 um
     - 0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - -0.629
     - -0.129
   * - R57
     - detector write-back to profile bank 1 in the north strip
     - profile banks face their write edges into channel cd
     - 0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - +0.355
     - +0.101

R48 cut the coefficient memory's wire from 767 to 503 mm and the total from
3,741 to 3,433 mm. In R55 the profile bank 1, writing from the north strip,
missed the detector's write-back (``u_detector.drain_pair[2]`` to the macro's
port 0) by 0.63 ns. R57 turns the profile banks so that both write into
channel cd, and the detector's path no longer leads the list.

Variants that were tried and not kept:

- R50, a region at the top of the band for the notch state table and its clock
  gates: 42,758. As in R19, the region packs the band's top and everything
  crossing it overflows.
- R51 and R52, band-side blockages of 90 um at 30% and at 50%: 257 and 1,617.
  A limit of 50% moved cells into the band-side mouths again.
- R56, the profile banks in rows B and C west with word 0 unpaired in rows A
  and D: 297, and the coefficient memory's wire back at 772 mm.
- R60, the tree's slew limit at the registers lowered from 0.19 to 0.17 ns:
  overflow 2 and -0.934 ns, since the new tree moved the repairs after it.
- R61, the tree's skew limit lowered from 0.25 to 0.15 or 0.20 ns: 261.

The same floorplan with the placement seed 2 (R54 for the floorplan of R53,
R58 for that of R57) routes with an overflow of 12 and of 0, with setup of
-0.223 and -0.430 ns at the global route: the worst paths then end at the notch
state gates' enables and at the first register of a scan chain. The outline
routes, but its setup margin rests on the placement. Results repeat exactly at
a fixed seed, and were the same at 4 and 8 threads.

Routed tree
-----------

R59 routes R57 to the end. The routed tree missed the project's clock report:
clock-pin slew of 147 ps at tt against 145 ps, and a notch register 0.411 ns
after the mean at ss against 0.384 ns. Both sit behind the notch state gates,
whose inner tree nets reached 0.3 to 0.46 ns of slew at ss once routed. Letting
the router even out the routed clock trees by itself kept worse
skew and cost 76 ps of setup. R62 adds clock rounds to the ECO stage: a leaf
slower than 0.20 ns, an inner net slower than 0.30 ns and the path of a
register more than 0.34 ns after the mean each get the next larger clock
buffer, with only the resized buffers and their row neighbours legalized.

.. code-block:: text

   eco: 32 clock buffers resized, 113 cells moved, 11776 fill and decap cells taken out and the gaps filled again
   eco: 8 clock buffers resized, 24 cells moved, 12335 fill and decap cells taken out and the gaps filled again
   eco: dsp_clk setup at ss worst slack 0.090
   eco: dsp_clk hold at ff worst slack 0.099
   clock PASS ss dsp_clk_spread: worst register 0.321 ns from the mean of 4.668 ns
   clock PASS tt dsp_clk_slew: worst clock-pin slew 135 ps, bound 145 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (38%)
     - S7 (48%)
   * - Core (um)
     - 1,241.54 x 1,988.32
     - 1,191.4 x 1,906.72
   * - Die area (um2)
     - 2,536,280
     - 2,336,624
   * - Global-route overflow
     - 0
     - 0
   * - Routed wire (m)
     - 2.78
     - 2.62
   * - Cells, area without taps, decap and fill (um2)
     - 43,639, 478,003
     - 42,473, 473,059
   * - dsp_clk mean register arrival at ss (ns)
     - 5.2 to 5.9
     - 4.81
   * - Setup at ss, func (ns)
     - +0.009
     - -0.040
   * - Hold at ff (ns)
     - +0.087
     - +0.082
   * - Pins over the slew limit at ss
     - 0
     - 46
   * - Static IR drop, vccd1 and vssd1
     - 0.10%, 0.10%
     - 0.162%, 0.132%

Setup, hold, slew and IR drop are sign-off's own figures; wire, cells and area
are the router's.

Sign-off of this layout is run S7 (``runs/signoff_s7.rst``).

What was not done
-----------------

The clock tree itself was not restructured (R60 and R61 show how any change
to it moves the repairs and the routes after it), so the notch state gates
are still clocked about 1.5 ns before the registers that launch their
enables, and those enables are the worst setup paths with another placement.
Pin access was measured only through the overflow at the macro edges, not
edge by edge. No RTL change was needed for routing: the measurement asked for
none once the banks were paired.

Sign-off of the 48% layout leaves two items open, both listed in
``signoff/pending``: 46 pins over the slew limit at ss on the nets that go
round the east column, and -0.040 ns of setup on two notch state paths, where
sign-off's extraction reads 0.26 ns less than the router's. Repeaters placed
in the band where the long nets pass were tried in the ECO stage (59 of them):
the count of pins over the limit rose to 76 and a mask-stream output path lost
0.9 ns, so they were taken out again. Wider side strips, which would give those nets
a way beside the column, were tried after S7 on commit 0a8bf48 and not kept:
strips of 16.56 and 20.70 um (R63) overflowed by 66 with -0.570 ns of setup at
the global route, and the east strip alone at 20.70 um (R64) by 25 with
+0.044 ns, since each narrows the band that carries most of the wire.

Closing slew and setup (R65 to R72)
-----------------------------------

Runs R65 to R72 were made from the working tree on top of commit 0c4a35e and
judged by ``signoff run signoff/nlc.toml --only slack,electrical``, each with
its own output folder; their result is commits f6aca53 to 93f36d6.

Cause, read from S7. Sign-off's slew report names 46 pins on nets from the
channel cd of the east column to its channel bc. The routed wires of the worst
(read back from S7's database, wire by wire) run from cd west into the band,
down the band to channel ab, east along ab to the east strip and up that strip
to bc: 2.2 to 2.4 mm, of which 0.5 to 0.6 mm on met1 and up to 0.45 mm on met2,
whose resistance per micron is five times that of met3 and met4. Their drivers
are size 16 buffers already, so the slew is the wire's own. The nets carry the
read data of both banks of coefficient word 2 (rows C and D of the east
column, both reading into cd) to the bank multiplexers in channel bc, the
forwarding and bus reads of bank 0 (whose write edge faced bc), and the
adapter's write data back. The failing setup path of S7 runs through one of
them (a 309 fF net behind a size 16 buffer). Channel bc is full at its west
mouth, beside the band, where 150 pins of the write edges of B east and C east
meet, and the east strip beside row C is full, so the router takes the long
way. 458 nets at the clock tree have pins on both sides of a macro row.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route (overflow, setup)
     - Routed, ECO (setup, hold)
     - Sign-off slack and electrical
   * - R65
     - nets that cross a macro row kept to met3-met4
     - 0, -0.142
     - +0.237, +0.096
     - setup +0.286; 121 pins over the slew limit (worst 2.087 ns), 7 over
       the load limit
   * - R66
     - as R65, with every net of 400 um or more (869 nets)
     - 1, +0.414
     - stopped in routing
     -
   * - R67
     - R65 with 0.45 ns of setup margin in the routed repairs
     - as R65
     - +0.347, +0.070
     - setup +0.430; 183 pins over the slew limit (worst 2.308 ns)
   * - R68
     - crossing nets bounded to their half perimeter plus 900 um, on
       met1-met4 and on met3-met4
     - 3 and 3 (channel bc, west mouth), +0.166 and -0.255
     -
     -
   * - R69
     - R68 with channel bc 14 um taller, taken from cd and north
     - 71 and 66 (channel cd), +0.113 and -0.285
     -
     -
   * - R70
     - bank 0 of word 2 mirrored to read into channel bc, crossing nets on
       met3-met4
     - 0, +0.079
     - +0.077, +0.101
     - setup +0.371; 3 pins over the slew limit (0.552 ns), all on one copy
       of a detector clock gate (size 1) that drives two tree buffers 90 um
       off
   * - R70, ECO again
     - clock gate copies sized in the ECO's clock rounds
     -
     - +0.074, +0.100
     - setup +0.271, hold +0.091; no pin over a limit
   * - R71
     - R70 without the layer rule
     - 0, -0.528
     - ECO stopped at -0.751
     -
   * - R72
     - word 2 in row C (both columns, reading into bc), profile in row D
     - 14,401, -6.195
     -
     -

R65 and R67 show that the layer rule alone closes setup (sign-off and the
router then agree within 0.1 ns) but sends more nets round through channel ab,
because met3 in the channels fills: the slew count rose. R68 and R69 show that
channel bc cannot take the crossing nets at its west mouth, and that the
height it needs cannot be taken from channel cd. R70 removes most of the
crossing instead: mirrored, the macro in slot C east reads into bc, beside the
bank multiplexers, and writes from cd, so its read data, forwarding and bus
reads stay in one channel, and only the read data of bank 1 and the write data
cross row C. R71 shows that both changes are needed. R72 moved too much: the
profile banks left the detector and the notch, and placement failed.

The layout of commit 940f79c, built with these changes, is signed off in run
S8 (``runs/signoff_s8.rst``): SIGNOFF PASS with nothing pending, setup +0.367
ns at ss and hold +0.080 ns at ff, and no pin over a slew, load or fanout limit.
