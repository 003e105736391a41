Runs
====

One row for each run that reached a decision. Slacks are in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95 in func mode, on the parasitics of the
stage reached: ideal clocks and placement estimates for placement runs, the
router's extraction with rules from the technology LEF for routed runs from
R26 on. Figures that rest on the SRAM's typical-only view are estimates.
Overflow is the global router's total. DRC counts the router's markers, and
for sign-off runs (S) the kit deck's. Area is standard-cell area with taps.
Sign-off runs give sign-off's own slack on its extraction.
Runs without a row decided nothing that a later run did not decide again.
The build folders of the runs up to R45 were not kept, so only the figures in
the rows and records below remain of them. From R46 on every layout run has a
row. R46 to R62 were made from the working tree on top of commit e82e132,
whose result is commits 8d963cb, bba3096 and fa8e3d1, R63 and R64 from
that of commit 0a8bf48, and R65 to R72 from that of commit 0c4a35e, whose
result is commits f6aca53 to 93f36d6 (``closure_48``). For R65 to R72 the
WNS and hold columns give the global route's figures where the run stopped
there, and the ECO stage's final check otherwise; sign-off's slack and
electrical figures for them are in ``closure_48``. R73 and R74 give sign-off's
own slack of the timing checks over all three modes (``capture``). The runs
E1 to E12 of the release 1.3 ECO started from the routed database of S9, and
E13 to E29 from the same database rebuilt by ``make layout``; all are listed
in ``eco_align``, with the stage's own timing on the router's
extraction. E29 is release 1.3. B0 to B16 are the runs of release 1.4 (B11, a trial that
stopped at global route, is described in ``clock_1_4`` only), and X1 to X13 and Y1 to Y3 trials
of its ECO stage on B14's routed database, of which X12, X13 and Y1 to Y3 have rows
(``clock_1_4``); their WNS and hold are sign-off's where it ran and the
router's at the stage reached otherwise. K1 to K8 are the global-route trials of the coefficient
port-0 change, B17 and B18 its layouts and Y4 the ECO trial between them (``coef_port0``), with the global route's WNS and hold
for K1 to K8.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - ddeedba
     - TAPS = 8, 48% outline
     - placement
     - +0.265
     - 0
     - +0.156
     - 7,388
     -
     - 405,431
   * - P2
     - a311bcc
     - TAPS = 7
     - placement
     - +0.506
     - 0
     - +0.155
     -
     -
     -
   * - P3
     - a311bcc
     - TAPS = 6
     - placement
     - -0.342
     -
     - +0.167
     -
     -
     -
   * - R12
     - ddeedba
     - clock tree at 48%
     - global route
     - +0.555
     - 0
     - +0.102
     - 4,306
     -
     -
   * - R18
     - ddeedba
     - 48% reference for the attempts
     - global route
     - +0.465
     - 0
     - +0.105
     - 4,745
     -
     -
   * - R19
     - ddeedba
     - region for notch, bridge, AHB and registers
     - global route
     - +0.367
     - 0
     - +0.063
     - 102,898
     -
     -
   * - R20
     - ddeedba
     - routability-driven placement, density 0.70, padding
     - global route
     - +0.591
     - 0
     - +0.107
     - 5,373
     -
     -
   * - R21
     - ddeedba
     - west column mirrored
     - global route
     - +0.607
     - 0
     - +0.100
     - 5,963
     -
     -
   * - R9
     - ddeedba
     - 36% outline, single-layer estimates
     - routed, GDS
     - -0.395
     - -1.029
     - +0.103
     - 1
     - 0
     - 424,154
   * - R29
     - d4dd8dc
     - 40% outline
     - global route
     - +0.350
     - 0
     - +0.101
     - 1,932
     -
     -
   * - R25
     - ddeedba
     - R24 (38%) timed on extraction
     - routed
     - -3.604
     -
     - +0.001
     - 0
     - 0
     -
   * - R33
     - d4dd8dc
     - 38% outline, gate copies, extraction-rule estimates
     - routed, GDS
     - +0.338
     - 0
     - +0.102
     - 0
     - 0
     - 469,834
   * - R41
     - working tree
     - tree cells 300 um apart, clocks on met3 and met4
     - routed, GDS
     - +0.162
     - 0
     - +0.061
     - 0
     - 0
     - 477,159
   * - R44
     - c500372
     - R41 with routed repair to 0.2 ns at clock pins
     - routed, GDS
     - +0.195
     - 0
     - +0.067
     - 0
     - 0
     - 478,003
   * - S1
     - d4dd8dc
     - whole sign-off of R33
     - sign-off
     - +0.160
     - 0
     - +0.084
     - 0
     - 11
     - 469,834
   * - S2
     - c500372
     - whole sign-off of R44 (rebuilt at the frozen outline)
     - sign-off
     - +0.010
     - 0
     - +0.087
     - 0
     - 13
     - 478,003
   * - E1
     - ca7c87f
     - 9_eco: and2_0 swapped to and2_1, 351 nets rerouted
     - routed, GDS
     - +0.195
     - 0
     - +0.067
     - 0
     - 0
     - 478,003
   * - S3
     - ca7c87f
     - sign-off drc, routing, antenna, slack, electrical of E1
     - sign-off, part
     - +0.009
     - 0
     - +0.087
     - 0
     - 0
     - 478,003
   * - S4
     - ca7c87f
     - whole sign-off of E1
     - sign-off: rtl fails (pairing)
     - +0.009
     - 0
     - +0.087
     - 0
     - 0
     - 478,003
   * - S5
     - d9288a2
     - make signoff from a clean build
     - SIGNOFF PASS
     - +0.009
     - 0
     - +0.087
     - 0
     - 0
     - 478,003
   * - S6
     - 5b9d0bc
     - S5 layout with the flag arrays indexed 15 down to 0, on_product[33:2] and the scan_in setup cut in func
     - sign-off, part (rtl, function, gatesim, slack)
     - +0.167
     - 0
     - +0.087
     - 0
     -
     - 478,003
   * - R46
     - e82e132
     - floorplan of S5 at the 48% outline, routing measured
     - global route
     - -0.367
     -
     - +0.093
     - 7,177
     -
     -
   * - R47
     - e82e132
     - met4 straps at 165.6 um, side strips of 10 um without rows
     - global route
     - -0.424
     -
     - +0.103
     - 2,195
     -
     -
   * - R48
     - e82e132
     - banks of each word across one read channel
     - global route
     - +0.063
     -
     - +0.102
     - 1,499
     -
     -
   * - R49
     - e82e132
     - free height shared by load
     - global route
     - +0.183
     -
     - +0.104
     - 428
     -
     -
   * - R50
     - e82e132
     - region for the notch state table
     - global route
     -
     -
     -
     - 42,758
     -
     -
   * - R51
     - e82e132
     - band-side mouths at 30% over 90 um
     - global route
     - +0.216
     -
     - +0.102
     - 257
     -
     -
   * - R52
     - e82e132
     - band-side mouths at 50% over 90 um
     - global route
     - +0.140
     -
     - +0.103
     - 1,617
     -
     -
   * - R53
     - e82e132
     - band-side mouths at 30% over 150 um
     - global route
     - +0.164
     -
     - +0.108
     - 2
     -
     -
   * - R54
     - e82e132
     - R53 with placement seed 2
     - global route
     - -0.223
     -
     - +0.100
     - 12
     -
     -
   * - R55
     - e82e132
     - outer macro edges inside a gcell line
     - global route
     - -0.629
     -
     - -0.129
     - 0
     -
     -
   * - R56
     - e82e132
     - profile banks in rows B and C west
     - global route
     - +0.116
     -
     - +0.100
     - 297
     -
     -
   * - R57
     - e82e132
     - profile banks write into channel cd
     - routed
     - +0.204
     - 0
     - +0.100
     - 0
     - 0
     - 470,784
   * - R58
     - e82e132
     - R57 with placement seed 2
     - global route
     - -0.430
     -
     - +0.108
     - 0
     -
     -
   * - R59
     - 8d963cb
     - R57 with partial blockages kept out of the DEF
     - routed, clock report fails
     - +0.204
     - 0
     - +0.100
     - 0
     - 0
     - 470,784
   * - R60
     - 8d963cb
     - tree slew limit at registers 0.17 ns
     - global route
     - -0.934
     -
     - +0.104
     - 2
     -
     -
   * - R61
     - 8d963cb
     - tree skew limit 0.15 and 0.20 ns
     - global route
     - +0.213
     -
     - +0.105
     - 261
     -
     -
   * - R62
     - fa8e3d1
     - ECO stage with clock rounds and longer repair
     - routed, ECO
     - +0.220
     - 0
     - +0.101
     - 0
     - 0
     - 473,059
   * - S7
     - ec16126
     - make signoff from a clean checkout at the 48% outline
     - SIGNOFF OPEN (slack, electrical pending)
     - -0.040
     - -0.052
     - +0.082
     - 0
     - 0
     - 473,059
   * - R63
     - 0a8bf48
     - side strips of 16.56 and 20.70 um, rows under 16 um dropped
     - global route
     - -0.570
     -
     - +0.095
     - 66
     -
     -
   * - R64
     - 0a8bf48
     - east strip alone at 20.70 um
     - global route
     - +0.044
     -
     - +0.101
     - 25
     -
     -
   * - R65
     - 0c4a35e
     - nets that cross a macro row kept to met3-met4
     - routed, ECO
     - +0.237
     -
     - +0.096
     - 0
     - 0
     -
   * - R66
     - 0c4a35e
     - as R65, with every net of 400 um or more
     - global route
     - +0.414
     -
     - +0.100
     - 1
     -
     -
   * - R67
     - 0c4a35e
     - R65 with 0.45 ns setup margin in the routed repairs
     - routed, ECO
     - +0.347
     -
     - +0.070
     - 0
     - 0
     -
   * - R68
     - 0c4a35e
     - crossing nets bounded to half perimeter plus 900 um (met1-met4; met3-met4)
     - global route
     - +0.166; -0.255
     -
     - +0.102; +0.101
     - 3; 3
     -
     -
   * - R69
     - 0c4a35e
     - R68 with channel bc 14 um taller
     - global route
     - +0.113; -0.285
     -
     - +0.102; +0.104
     - 71; 66
     -
     -
   * - R70
     - 0c4a35e
     - bank 0 of word 2 mirrored into channel bc, crossing nets on met3-met4, then clock gate copies sized in the ECO
     - routed, ECO
     - +0.074
     -
     - +0.100
     - 0
     - 0
     -
   * - R71
     - 0c4a35e
     - R70 without the layer rule
     - routed, ECO stopped
     - -0.751
     -
     -
     - 0
     -
     -
   * - R72
     - 0c4a35e
     - word 2 in row C of both columns, profile in row D
     - global route
     - -6.195
     -
     - +0.032
     - 14,401
     -
     -
   * - S8
     - 940f79c
     - make signoff from a clean checkout at the 48% outline
     - SIGNOFF PASS
     - +0.367
     - 0
     - +0.080
     - 0
     - 0
     - 473,105
   * - R73
     - 83425cd
     - capture mode and shift with scan_en free, timed on the layout of S8; removal in capture
       -1.067 at ss on the reset synchronizer
     - timing checks only
     - +0.367
     - 0
     - +0.080
     -
     -
     - 473,105
   * - R74
     - 8560396
     - two delay cells in front of the reset synchronizer's reset pins, in the ECO stage
     - routed, ECO, timing checks
     - +0.363
     - 0
     - +0.079
     - 0
     - 0
     - 473,123
   * - S9
     - 8b10de9
     - make signoff from a clean checkout, three modes
     - SIGNOFF PASS
     - +0.363
     - 0
     - +0.079
     - 0
     - 0
     - 473,123
   * - S10
     - 8e8c4f3
     - make signoff from a clean checkout: release 1.2 again, and the ECO of
       release 1.3 (run E29's stage)
     - SIGNOFF PASS (both)
     - +0.343
     - 0
     - +0.040
     - 0
     - 0
     - 475,118
   * - B0
     - 1e6948c
     - merged RTL (ALIGN_COUNT) on release 1.3's flow, stock clock tree
     - sign-off slack, clocks, electrical, power
     - -0.274
     - 
     - +0.103
     - 0
     - 0
     - 
   * - B1
     - 871e32c
     - designed dsp_clk distribution, first layout (trial T8)
     - global route
     - 
     - 
     - 
     - 136,753
     - 
     - 
   * - B2
     - da7bcd0
     - leaves built by script and sized by load (T13)
     - global route
     - 
     - 
     - 
     - 11
     - 
     - 
   * - B3
     - 5619202
     - shorter leaves and taps, SRAM wrapper clock gates in the RTL
     - sign-off slack, clocks, electrical, power
     - +0.130
     - 0
     - +0.090
     - 0
     - 0
     - 
   * - B4
     - c3a76a1
     - at most three leaves a gate, SRAM pins with own drivers, ECO upsizing
     - sign-off slack, clocks, electrical, power
     - -0.034
     - 
     - +0.095
     - 0
     - 0
     - 
   * - B5
     - 5ae8453
     - taps sized by load, a copy for every group, detector gates in the RTL
     - ECO stage (stopped)
     - -1.378
     - 
     - 
     - 0
     - 626
     - 
   * - B6
     - 07f1668
     - leaves sized for 0.3 fF a micron
     - global route
     - -2.521
     - 
     - +0.098
     - 8
     - 
     - 
   * - B7
     - 9ef6f31
     - thin regions join the nearest cluster before the leaf split
     - global route
     - +0.067
     - 
     - +0.090
     - 488
     - 
     - 
   * - B8
     - 8284651
     - up to four leaves a gate or driver
     - ECO stage (stopped)
     - -2.070
     - 
     - -0.114
     - 0
     - 
     - 
   * - B9
     - 61210f5
     - no clock rounds in the ECO stage, reset chains per net
     - ECO stage (stopped)
     - -5.841
     -
     -
     - 0
     -
     -
   * - B10
     - ca78f3f
     - gate copies bounded by span (b318baa), ECO antenna rework, no ECO sizing
     - ECO stage (stopped)
     - -5.263
     -
     -
     - 0
     -
     -
   * - B12
     - 32b65e9
     - ECO cells only in free row stretches (40 um)
     - sign-off slack, clocks, electrical, power
     - +0.259
     - 0
     - +0.091
     - 0
     - 0
     -
   * - B13
     - 1cf6490
     - ECO buffers and clock copies within 100 um
     - sign-off slack, clocks, electrical, power
     - +0.341
     - 0
     - +0.048
     - 0
     - 0
     -
   * - B14
     - db7646e
     - dsp_clk balanced again on the routed wires in the ECO stage
     - sign-off slack, clocks, electrical, power
     - +0.208
     - 0
     - +0.043
     - 0
     - 0
     -
   * - X12
     - (4509261 less the smaller clock buffers)
     - ECO stage alone on B14's routed database: clock path repair buffers out, three routed balance rounds with promotions and setup-held pads, room for slow drivers made by sliding and downsizing, hold cells last
     - sign-off slack, clocks, electrical, power
     - +0.106
     - 0
     - +0.026
     - 0
     - 0
     -
   * - X13
     - 4509261
     - X12 with a smaller clock buffer for an early driver where setup allows no pad; stopped, since B15 ran the same stage on the same database
     - ECO stage, second round
     -
     -
     -
     -
     -
     -
   * - B15
     - 4509261
     - ``make signoff`` from a clean checkout: the ECO stage of X13 on every stage rebuilt (``8_finish.def`` identical to B14's)
     - whole sign-off: fails electrical (8 slew pins at ss), rebuilt (views of release 1.3), record; goals open; clock report fails at ss by 0.011 ns
     - +0.165
     - 0
     - +0.026
     - 0
     - 0
     - 481,093
   * - Y1
     - (ce59c69 less the size steps, register downsizing, fourth slew round and slew fit)
     - ECO stage alone on B14's routed database: detoured nets routed again, slow buffers beside their driver, late leaves merged into a sibling
     - sign-off slack, clocks, electrical (fails: 2 pins at ss on one net), power
     - +0.394
     - 0
     - +0.028
     - 0
     - 0
     -
   * - Y2
     - (ce59c69 less the slew fit of merges)
     - Y1 with smaller size steps tried, registers downsized for room, four slew rounds
     - sign-off slack, clocks, electrical, power; clock report fails at tt (149 ps)
     - +0.181
     - 0
     - +0.027
     - 0
     - 0
     -
   * - Y3
     - ce59c69
     - Y2 with merges held to a fitted slew of 0.2 ns at ss
     - sign-off slack, clocks, electrical, power; clock report passes
     - +0.399
     - 0
     - +0.030
     - 0
     - 0
     -

   * - B16
     - ce59c69
     - ``make signoff`` from a clean checkout: the ECO stage of Y3 on every stage rebuilt (``9_eco.def`` identical to Y3's); release 1.4's layout
     - whole sign-off: SIGNOFF OPEN after the views and the record (goals open); release run fails on the goals only; clock report passes
     - +0.399
     - 0
     - +0.030
     - 0
     - 0
     - 481,065

   * - K1
     - 0884ad8
     - coefficient port-0 row, strobe and data per bank
     - global route: overflow 15 on 11 gcells
     - -2.894
     -
     - +0.095
     - 15
     -
     -
   * - K2
     - (39b439d's RTL)
     - K1 with one data bus for both banks
     - global route: overflow 8 on 7 gcells
     - +0.391
     -
     - +0.096
     - 8
     -
     -
   * - K3
     - (K1 and blockages)
     - K1, band-side 150 um of the north and south strips at 30%
     - global route: overflow 6 at channel cd's mouth
     - -0.048
     -
     - +0.099
     - 6
     -
     -
   * - K4
     - (K2 and blockages)
     - K2, the same blockages
     - global route: overflow 4 at channel cd's mouth
     - +0.370
     -
     - +0.099
     - 4
     -
     -
   * - K5
     - (K1 and shares)
     - K1, a tenth of channel bc's height to the north strip
     - clock stage: spine to zone cd over 560 um
     -
     -
     -
     -
     -
     -
   * - K6
     - 8162679
     - B16's commit rebuilt on this machine (reference)
     - global route
     - +0.429
     -
     - +0.100
     - 0
     -
     -
   * - K7
     - (K1 and blockages)
     - K1, the north strip's band-side ends only
     - global route: overflow 1
     - +0.448
     -
     - +0.096
     - 1
     -
     -
   * - K8
     - (11d7814)
     - K2, the north strip's band-side ends only
     - global route
     - +0.489
     -
     - +0.101
     - 0
     -
     -
   * - B17
     - 11d7814
     - ``make signoff`` from a clean checkout of K8
     - whole sign-off: FAIL on electrical (9 pins on two nets at 0.502 to 0.504 ns), rebuilt views and record; goals open; own checks pass, scan shift of the routed netlist included
     - +0.065
     - 0
     - +0.031
     - 0
     - 0
     - 487,819
   * - Y4
     - f110b1f
     - the ECO stage of f110b1f (footprint steps) on B17's finished database
     - sign-off slack, electrical, clocks, power
     - +0.039
     - 0
     - +0.031
     - 0
     - 0
     -
   * - B18
     - f110b1f
     - ``make signoff`` from a clean checkout (``9_eco.def`` identical to Y4's)
     - whole sign-off: SIGNOFF OPEN after the views and the record (goals open); release run fails on the goals only; own checks pass, scan shift of the routed netlist included
     - +0.039
     - 0
     - +0.031
     - 0
     - 0
     - 487,813

Records
-------

.. toctree::

   taps
   placement_48
   route_48
   layout_fix
   eco
   signoff_s5
   rtl_retimed
   closure_48
   signoff_s7
   release_1_0
   signoff_s8
   release_1_1
   capture
   signoff_s9
   release_1_2
   eco_align
   release_1_3
   clock_1_4
   release_1_4
   coef_port0
