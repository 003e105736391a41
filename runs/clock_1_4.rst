Release 1.4: dsp_clk distribution
==================================

Release 1.4 lays out the RTL with ALIGN_COUNT merged and replaces the tree builder's ``dsp_clk``
tree with the distribution of ``doc/floorplan.rst``. Run B0 is the merged RTL on the unchanged flow
of release 1.3. The trials T1 to T14 were judged on the placement's estimate after the clock stage,
with the 5% late derate of the constraints, and the runs B1 to B3 went on to routing.

Run B0: the merged RTL on the release 1.3 flow
----------------------------------------------

Commit 1e6948c, ``make layout`` in 27 minutes, then sign-off's slack, clocks, electrical, power and
IR checks on the routed layout.

================================ ==========================
Figure                           B0
================================ ==========================
Setup slack at ss (func)         -0.274 ns
Hold slack at ff                 +0.103 ns
Pins over the slew limit at ss   50
``clock_latency_ns``             5.040 ns
Clock report mean at ss, tt, ff  4.914, 2.796, 1.913 ns
Clock power                      12.07 mW
Sequential power                 13.99 mW
Total power                      89.57 mW
================================ ==========================

The worst setup path ends at a copy of a notch state gate
(``u_profile_mem.s3_index[0]`` to ``clone_1_u_notch_g_word_2__u_state_gate_u_cell/GATE``), and the
slew misses are on long data nets at the slow corner. The flow that closed release 1.2 therefore
does not close the merged RTL as it stands.

The tree of B0 by level
-----------------------

``make clock-levels`` on the routed database of B0, with sign-off's instance power of the same
layout. Delays are rising arrivals at ss on extracted wires, midway between early and late so that
the derate cancels. Power is at tt on the workload.

===== ===== ================================== ======= ========= ======== =========
Level Cells Cells by size                      Fanout  Wire (um) Stage    Power (uW)
===== ===== ================================== ======= ========= ======== =========
1-3   3     clkbuf_16 3                        1.0-2.0 1,011     0.35 ns  104
4-8   42    mostly clkbuf_16 and clkbuf_8      1.3-2.3 6,824     0.31 ns  788
9-12  258   clkbuf_16 84, _8 59, _4 76, gates  1.4-2.1 37,759    0.32 ns  2,647
13    237   clkbuf_16 69, _8 41, _4 80, gates  2.6     32,945    0.33 ns  1,778
14    563   clkbuf_16 218, _8 185, _4 134      10.2    69,158    0.32 ns  5,212
15-16 156   clkbuf_8 96, _16 38, _4 20         8.1     19,488    0.31 ns  1,176
Total 1,259                                    6.5     167,451   0.32 ns  11,704
===== ===== ================================== ======= ========= ======== =========

The mean insertion at ss is 4.914 ns, and nearly every register lies 13 to 16 levels below the pin.
It divides as follows:

- The run from the north pin to the first branching, three ``clkbuf_16`` over 760 um, takes
  1.345 ns, of which 0.264 ns is the port's driver and wire up to the first buffer.
- About five levels (1.6 ns) lie between the first branching and the clock gates.
- A gate takes 0.35 ns, and the tree behind an original gate another 5.0 levels (1.61 ns). The
  tree builder's 60 clones stand deeper (output at 3.94 ns) with 3.2 levels (1.04 ns) behind them.
- 175 buffers drive a single load over less than 50 um. They exist to delay the ungated registers
  to the depth of the gated ones, and cost 0.456 ns of the mean and 0.93 mW.
- The 16 SRAM clock buffers take one stage of 0.295 ns and lie at 4.832 to 5.141 ns against the
  register mean of 4.914 ns. They draw 0.12 mW.

The leaf level holds 45% of the tree's power. The ``hclk`` tree has 25 buffers for 114 registers
and draws 0.37 mW, 0.4% of the block, so it keeps the tree builder's tree.

Register clock power
--------------------

The register power of B0 by unit, summed over sign-off's instance power (total of internal,
switching and leakage). The ungated groups were measured on the workload for the share of cycles in
which their value changes.

================ ========= ====== ======== ============ ==================
Unit             Registers Gated  Ungated  Power (mW)   Of it ungated (mW)
================ ========= ====== ======== ============ ==================
u_adapter        1,117     1,083  34       3.567        0.140
u_input          810       786    24       3.025        0.100
u_canceller      1,044     1,020  24       2.720        0.113
u_coef_mem       589       0      589      1.848        1.848
u_detector       1,333     1,094  239      1.534        1.005
u_profile_mem    154       0      154      0.562        0.562
u_bridge         94        0      94       0.281        0.281
u_regs           224       160    64       0.252        0.236
u_ahb            60        0      60       0.141        0.141
u_notch          1,548     1,536  12       0.056        0.045
u_dsp_reset_sync 2         0      2        0.007        0.007
Total            6,975     5,679  1,296    13.992       4.478
================ ========= ====== ======== ============ ==================

======================================== ===== ========== ====== ===================================
Ungated group                            Regs  Changes    mW     Decision
======================================== ===== ========== ====== ===================================
SRAM wrappers' ``forward_data``          256   1.7-45%    0.830  gated by the read-write collision
Coefficient wrappers' ``port0_rdata``    192   0%         0.596  gated by the command read state
Coefficient wrappers' ``read_data``      192   2-2.6%     0.599  not gated: loads after 80% of cycles
Profile wrappers' ``read_data``          64    38%        0.232  not gated: loads after 40% of
                                                                 cycles, about 0.16 mW to gain
Detector products and drain limit        70    5%         0.277  not gated: 0.35 mW at best, behind
                                                                 a new enable in the detector
Bridge held answers and request fields   72    0%         0.223  not gated: crossing registers,
                                                                 whose qualified scheme stays as it
                                                                 is proved
SKIP_COUNT and ALIGN_COUNT               32    0%         0.118  not gated: 0.16 mW at best
Detector ``pending_sub`` and drain valid 42    0%         0.155  not gated: 0.2 mW at best
Sums, samples, ports, error pipes        222   77-100%    0.89   not gated: load in most cycles
Other groups                             151   -          0.51   not gated: each under 0.04 mW
======================================== ===== ========== ====== ===================================

A register that is clocked without changing costs about 4.75 uW with its share of the clock net,
and a closed gate about 3.8 uW. The two groups gated in the RTL (commit 8e8e7b9) are the largest
that load in few cycles, and the one module that holds them serves all eight macros. The other
groups save less than 0.4 mW each, several of them need new enable logic, and the bridge's
registers belong to the proved crossing schemes. The bench never makes a read and a write of one
row meet in a cycle, so it does not reach the forwarding path, before or after the change.
Sign-off's design, bench, coverage and mutant checks passed on the gated RTL
(``fn_gating``), with the known survivor of the bridge.

Trials of the distribution
--------------------------

Each trial ran the clock stage of the flow on the placed design of the merged RTL, with
``flow/clock_distribution.tcl`` as it then stood. Insertion is the mean register arrival at ss on
the placement's estimate with the late derate. Spread is the earliest and latest register.

===== ============================================================== ========= ============ =====================
Trial Structure                                                      Insertion Spread       Clock cells
===== ============================================================== ========= ============ =====================
T1    plan as reviewed: binary tree over 18 region taps, gate copies 4.63 ns   3.38-5.52    1,369 hold buffers
      per region, tree builder below taps and gates
T2    spine with a node at each space, zone branches, pads by model  4.20 ns   3.22-5.08
T3    drivers for ungated registers, gate copies per cluster of 48,  3.77 ns   3.30-4.21    183 copies
      taps drive gates directly, no branch
T4    zone nets given to the tree builder                            4.14 ns   3.63-4.83
T5    taps of at most 16 loads, measured pads to the latest tap      3.85 ns   3.59-4.56
T6    branches among the taps, zone pads less the branch stage       3.74 ns   3.37-4.40
T7    clusters within 150 um, copies for any two registers           3.72 ns   3.49-4.10    639 copies
T8    zone pads with 0.3 ns margin, taps to the 80th percentile      3.36 ns   3.04-3.68    941 clkbuf_16 (B1)
T9    gates as leaves, at most 8 registers within 40 um              3.28 ns   3.06-3.88    1,878 copies, slew
                                                                                            up to 0.88 ns
T10   clusters of 32 within 150 um                                   3.27 ns   2.97-3.74    914 clkbuf_16
T11   the tree builder's roots sized from the buffer list            3.30 ns   2.98-3.74    672 clkbuf_16
T12   leaves built by script, sized by register count                3.29 ns   3.01-4.05    slew p99 0.34 ns
T13   leaves sized by estimated load                                 3.30 ns   2.99-3.64    332/280/329
                                                                                            clkbuf_16/8/4 (B2)
T14   gates per 72 registers within 250 um, leaves of 24 within      3.36 ns   2.99-3.85    298 copies
      200 um
===== ============================================================== ========= ============ =====================

T1 to T8 brought the insertion down by removing stages (the binary tree, the branch level, the
trees below gates) and by balancing by delay rather than depth. T8's gate copies shared their
enable nets unbuffered, and run B1 stopped at global routing: the setup repair of the clock stage
started from -21.2 ns at the copies' enables, resized 22,446 cells and left 136,753 of overflow. The
enable nets are since buffered by ``repair_design`` before the timing repair.

From T9 on, the clock cells were counted against the power goal. At B0's mean power for each cell
(``clkbuf_16`` 15.2 uW, ``clkbuf_8`` 8.8, ``clkbuf_4`` 4.8, gates 2.4), T8's cells would draw about
14 mW and T13's about 10 mW, against B0's 12.1 mW. The tree builder's own trees below the gates put
a ``clkbuf_16`` at the root of each, so from T12 the script builds the leaves itself, each sized by
its estimated load, and the tree builder builds only ``hclk``.

Run B2 (T13, commit da7bcd0) stopped at global routing with 11 gcells over by one or two tracks, in
the north strip east of the band and in channel cd east, all in horizontal layers. The north-east
strip then held 80% of cells against 75% in B0, with 2,391 um2 of clock cells against 1,256. A whole
route of every net after the repair left 9. On the same placement, three variants of the clock
stage, each routed globally with three threads, gave:

======= ================================================================ ==========
Variant Clustering                                                       Overflow
======= ================================================================ ==========
A       gate copies of 72 registers within 250 um, leaves of 24 within   780
        200 um, taps of 16 loads within 300 um
B       as B2                                                            47
C       as A, leaves within 120 um and taps within 200 um                0
======= ================================================================ ==========

The overflow of B2 and B moved with the thread count, so it stood at the edge. Shorter leaves and
taps keep the clock's horizontal wire in the strips short, and C became the clustering of run B3.

Runs B3 to B8
-------------

Each run is ``make layout`` of the commit named, and B3 and B4 were then judged by sign-off's slack,
clocks, electrical and power checks. Setup and hold are sign-off's where it ran, and the router's
otherwise.

===== ======= ============================================================= ==========================================
Run   Commit  Change                                                        Result
===== ======= ============================================================= ==========================================
B3    5619202 variant C, SRAM wrappers' clock gates in the RTL              routed; insertion 3.610 ns, setup
                                                                            +0.130 ns, 87.98 mW (clock 11.61,
                                                                            sequential 12.59); 176 pins over the slew
                                                                            limit, a register 0.87 ns after the mean
B4    c3a76a1 at most three leaves a gate or driver, drivers clkbuf_8,      routed; insertion 3.557 ns, setup
              SRAM pins with a driver and leaf of their own, driver         -0.034 ns at a notch state gate copy,
              upsizing in the ECO stage (667b5fd)                           88.55 mW (clock 12.33); 163 pins over the
                                                                            slew limit, clock pins to 247 ps at tt
B5    5ae8453 taps sized by load, a copy for every register group, branches ECO stage stopped: its clock rounds
              within 400 um, detector gates in the RTL (d541dce)            resized 87 cells, setup fell to -1.38 ns
                                                                            and 626 route violations were left
B6    07f1668 leaves sized for 0.3 fF a micron                              global route: overflow 8, setup -2.52 ns
                                                                            at notch state gate enables
B7    9ef6f31 thin regions join the nearest cluster before the leaf split,  global route: overflow 488 over the east
              copies where a region holds four registers, 0.24 fF a micron  edge of the north-west macro
B8    8284651 up to four leaves a gate or driver                            routed, setup +0.218 ns; ECO stage stopped:
                                                                            its clock rounds left setup at -2.07 ns,
                                                                            and the routed repair had buffered the
                                                                            reset synchronizer's resets apart
B9    61210f5 no clock rounds in the ECO stage, a delay chain for each      routed, setup +0.217 ns after the routed
              reset net of the synchronizer                                 repair; ECO stage stopped at -5.84 ns
                                                                            after 11 drivers were sized up and 625
                                                                            nets routed again
===== ======= ============================================================= ==========================================

B3 showed the cost of a gate driving many leaves: the profile wrapper's new forwarding gate drove six
leaves across the macro's width at 0.74 ns of slew, and its registers lay 0.87 ns after the mean. Its
clock power by level was:

========================================= ====== ==========
Cells                                     Count  Power (mW)
========================================= ====== ==========
Leaves (clkbuf_16, _8, _4)                909    5.16
Taps and their pads                       132    2.31
Clock gates and their copies (sdlclkp_4)  387    1.82
Spine, zone pads and branches (clkbuf_16) 29     1.21
Drivers of ungated registers and SRAMs    46     0.67
``hclk`` tree                             25     0.37
========================================= ====== ==========

Against B0, the leaves draw 1.2 mW less, but the taps and the 387 gate copies, which are clocked in
every cycle, draw more than the upper levels that they replace. The distribution cut the insertion
delay by 1.4 ns, and the clock power by 0.5 mW only.

B5 to B7 show how near the edge the north strip and the notch state gates stand. More gate copies
lengthen the gates' shared enable nets, whose paths from the profile memory through the notch
decision are the longest of the block, and B6 missed setup by 2.5 ns there at global route. B7's
overflow lay over the east edge of the north-west macro, among the notch state nets, their repair
buffers and the clock leaves of the north strip.

B9's failing path after the ECO runs from ``u_profile_mem.s3_index[0]`` to ``u_notch.tm_index[6]``
through an ``a22oi_1`` of 4.59 ns and a ``buf_2`` of 2.91 ns, on nets that the stage had routed
again; the cause was not found. The ECO stage run again on B9's finished database without the driver
upsizing (a scratch run, not a commit) sized up nothing and routed 356 nets again, and then stopped
on one net that still broke an antenna rule after four rounds, before its timing check. No run of release 1.4 reached a layout
that passes sign-off, so release 1.4 is not released, and the views stay those of release 1.3.

Runs B10 to B12: causes found in the layout
-------------------------------------------

The routed databases of B4 and B9 were measured cell by cell before B10.

- **The ECO stage moved cells.** Between B4's finished and ECO databases, 127 cells moved by more
  than 20 um, up to 452 um. Every data pin over the slew limit in B4's sign-off sits on a net of such
  a cell: for example, an ``or2_0`` moved 214 um from its register, and its net went from 9 um
  (global route) to 222 um. A scratch run of B9's ECO stage, with the locations recorded after each
  step, showed the cause. The routed repair moved 21 cells by more than 5 um. Legalizing the
  sized-up drivers among locked neighbours moved 55 cells by more than 20 um, up to 1,307 um, and
  that is B9's setup miss of -5.84 ns.
- **Gate copies spanned macro rows.** Registers from a region too thin for a copy of their own
  joined the nearest cluster, and the leaf split did not bound the cluster's span. In B9, copies
  drove three or four leaves over 600 to 700 um, at 0.47 to 0.74 ns of slew at ss (router's
  extraction), and one leaf drove a register 430 um away (0.26 ns of clock-pin slew at tt).
- **The band and the north strip are full.** On B10's placement, cells take 78.8% of the band's
  rows and 81.2% of the north strip's. After the tree and the repairs they take 86.2% and 91.2%,
  and the channels 62.0%. The placer raises its density target to 0.79 (GPL-0302), because the
  channel-mouth blockages leave too little free area for 0.60. No row stretch wide enough for a
  buffer or a delay cell is left within 40 um of the worst drivers in the north strip, nor within
  200 um of the reset synchronizer, whose row there is packed from end to end.

Trials at global route, from B9's placement (clock and global-route stages only):

===== ==================================================================== ======== ===========
Trial Change                                                               Overflow Setup (ns)
===== ==================================================================== ======== ===========
(B9)  as B9                                                                0        +0.375
G1    gate copies by span, pad copies for half the branches (stacked),     371      -0.782
      far registers to a nearer or new leaf
G2    pad copies and far registers only                                    774      -0.332
G3    gate copies by span only (commit b318baa)                            0        +0.429
G4    far registers only                                                   0        -0.132
G5    G3, and the legalizer bounded to 60 x 20 um after the repairs        0        +0.438
G6    G3, pad copies at their branches' centre                             53       -1.354
G7    G3, pad copies beside the pad chain                                  8,731    -0.430
===== ==================================================================== ======== ===========

In G5, 198 cells still moved by more than 100 um in the clock stage, against 245 in B9. The bound
therefore does not hold those moves: they come from the repair after the tree, and G5 was not
taken. Every form of pad copy at placement crowded the north strip or a channel mouth, so the copy
was moved to the ECO stage, where nothing else moves.

Trials of placement balance, from B10's netlist (floorplan to global route):

===== ==================================================================== ======== ===========
Trial Change                                                               Overflow Setup (ns)
===== ==================================================================== ======== ===========
(B10) as B10                                                               0        +0.429
P1    band and north strip held to 60% (partial blockages)                 47,564   -7.362
P2    held to 50%                                                          40,045   -5.601
P3    band 70%, north strip 60%                                            51,251   -1.415
Q1    band-side channel mouths at 60% in place of 30%                      970      +0.481
Q2    Q1, band-side mouths 100 um deep, outer mouths 40 um                 87       +0.301
Q3    Q2, band and north strip held to 75%                                 319      -0.052
===== ==================================================================== ======== ===========

The placer's target rises to 0.99 once the band and the north strip are held down (P1 to P3), so
every other space overflows. Relaxing the mouths (Q1, Q2) moves the overflow to the mouth of channel
cd, east of the band. No balance was found that both empties the band and routes. Run B11 (a
scratch branch from B10's placement, not on main) repaired at global route to the routed repair's
slew limit of 0.42 ns, so that weak drivers would be sized before routing: its global route
overflowed by 1,559, and 582 weak drivers read over 0.30 ns on B10's global routes.

ECO stage trials on B9's and B10's routed databases (scratch runs of the stage alone):

===== ===================================================================== =========================
Run   Stage                                                                 Result
===== ===================================================================== =========================
X1    B9's stage, locations recorded after each step                        moves as above
X2    drivers sized up in place only, where fill and decap give way         0 of 13 fitted; stopped on
      (commit b318baa)                                                      an antenna net (met3 side
                                                                            area 825 against 400)
X3    X2, decap cleared beside a violating net's pins, the net routed       passed: setup +0.222 ns,
      again from round 2 (723e0db)                                          hold +0.090 ns
B10   ``make layout`` of b318baa (its ECO stage stopped on an orientation   setup -5.32 ns: 4 of 17
      check), the ECO stage run again with 723e0db, and ``make layout`` of  fitted in place, and the
      ca78f3f (no sizing: -5.26 ns)                                         nets of six row neighbours
                                                                            of the delay cells were
                                                                            routed again, one of them
                                                                            from 70 um to 452 um
                                                                            (an a221oi_1 at 4.58 ns)
X4    B10's database, cells placed only in free row stretches (6412ee4)     passed: setup +0.241 ns,
                                                                            hold +0.088 ns; 4 of 17
                                                                            slow drivers buffered, no
                                                                            room for the other 13 or
                                                                            for a clock copy within
                                                                            40 um
===== ===================================================================== =========================

At B10's routed stage (router's extraction, ss), 17 outputs read over 0.45 ns, against 25 in B9. No
gate copy is among them, and the worst clock-pin slew at tt is 0.123 ns (B9: 0.265 ns). Left are
five data drivers in the north strip at 0.95 to 1.32 ns, and the pad of zone cd at 0.52 ns. One of
them is an ``inv_6`` whose net of 240 um HPWL was routed over 2,012 um.

Runs B12 to B14
---------------

Both place every cell that the ECO stage adds in a free row stretch, with no other cell moved. B12
is ``make layout`` of 32b65e9 (buffers and clock copies within 40 um; the run was started at
6412ee4, and its ECO stage, the only stage whose script changed in between, read 32b65e9's), B13 of
1cf6490 (within 100
um, which found room for six slow drivers and the copies of the pads of zones cd and bc), and B14 of
db7646e (B13 with the distribution balanced again on the routed wires at ss, below). Each was then
judged by sign-off's slack, clocks, electrical and power checks
(``signoff run signoff/nlc.toml --only slack,clocks,electrical,power``).

======================================= ======================== ======================== ========================
Figure (sign-off, func)                 B12                      B13                      B14
======================================= ======================== ======================== ========================
Setup at ss / tt / ff (ns)              +0.259 / +1.544 / +1.857 +0.341 / +1.491 / +1.828 +0.208 / +1.488 / +1.834
Hold at ss / tt / ff (ns)               +0.366 / +0.174 / +0.091 +0.342 / +0.122 / +0.048 +0.336 / +0.114 / +0.043
``clock_latency_ns`` (goal 3.6)         3.601                    3.510                    3.502
Clock report mean at ss / tt / ff (ns)  3.454 / 1.966 / 1.348    3.373 / 1.919 / 1.318    3.366 / 1.916 / 1.316
Worst register from the mean, ss        0.612 (fails 0.384)      0.693 (fails)            0.492 (fails)
SRAM clock pins from the mean, ss       0.460 (fails 0.384)      0.559 (fails)            0.306
Worst clock-pin slew at tt              119.5 ps                 120.9 ps                 120.9 ps
Sign-off's clocks check                 fails port skew 0.507    fails port skew 0.598    passes, 24 of 24
Pins over the slew limit at ss          61                       41                       41
Clock / sequential / combinational (mW) 12.30 / 12.31 / 7.76     12.35 / 12.31 / 7.76     12.47 / 12.31 / 7.76
Total power (mW)                        88.42                    88.48                    88.59
Clock buffers 16 / 8 / 4, clock gates   305 / 346 / 554, 396     307 / 346 / 554, 396     307 / 346 / 579, 396
======================================= ======================== ======================== ========================

B13's sign-off summary (lines cut at 110 characters; the shift and capture lines repeat func's):

::

    signoff 1.6d: nlc (block, sky130hd); logs in /var/cache/nlc-build/s13/signoff_b13
    FAIL  electrical   22 of 28 items passed, 118 s
            fail slew/func/ss_100C_1v60: 41 pins over; worst wire32226/A 1.244 ns (at most 0.5), _39421_/Y 1.242 n
            fail slew/func/tt_025C_1v80: 15 pins over; worst wire32226/A 0.6654 ns (at most 0.5), _39421_/Y 0.6638
            fail slew/capture/ss_100C_1v60: 41 pins over; worst wire32226/A 1.244 ns (at most 0.5), _39421_/Y 1.24
    PASS  slack        72 of 72 items passed, 118 s
    PASS  power        4 of 4 items passed, 130 s
    FAIL  clocks       23 of 24 items passed, 194 s
            fail port_skew/capture/ss_100C_1v60/dsp_clk: 0.59814 ns (at most 0.5), u_notch.g_word[1].known_bits[13
    figures: power_mw=88.475 period_ns=12.8 setup_slack_ns=0.34058 hold_slack_ns=0.048358

B14's sign-off summary, the same way:

::

    FAIL  electrical   22 of 28 items passed, 89 s
            fail slew/func/ss_100C_1v60: 41 pins over; worst wire32226/A 1.243 ns (at most 0.5), _39421_/Y 1.242 n
            fail slew/func/tt_025C_1v80: 17 pins over; worst wire32226/A 0.6653 ns (at most 0.5), _39421_/Y 0.6637
    PASS  slack        72 of 72 items passed, 89 s
    PASS  power        4 of 4 items passed, 132 s
    PASS  clocks       24 of 24 items passed, 177 s
    figures: power_mw=88.594 period_ns=12.8 setup_slack_ns=0.20766 hold_slack_ns=0.042989

Slack and power pass in all three, at every corner and mode, and B14 passes sign-off's clocks check
too. What fails in B12 and B13:

- **Slew.** Five drivers in the north strip and the band keep 0.79 to 1.24 ns (``nand2_1``,
  ``a221oi_1``, ``o21ai``, ``or3_1``, ``o31ai``), with no free stretch for a buffer within 100 um,
  or with the buffer 100 um away behind the same weak driver. The reset synchronizer's delay cells
  found room only 170 um away, so the port buffer of ``dsp_rst_n`` (a ``buf_1``) drives 209 um to
  the first of them and the last one 211 um back to the registers, both at 0.88 ns: a miss that the
  stage itself brings. A buffer at the end of the chain would mend only the second wire, so it was
  not run. The end of the spine drives the nine taps of the south strip at 0.52 ns.
- **Clock balance at ss.** The registers of ``u_notch.g_word[1]`` arrive 0.61 to 0.69 ns after the
  mean at ss (0.33 to 0.37 ns at tt). Their tap waits behind two balance pads that the placement's
  estimate asked for, and the gate copy behind it drives its four leaves at 0.37 ns of slew once
  routed. The SRAM clock pins stand 0.46 to 0.56 ns from the register mean at ss. Both are within
  the bound at tt and ff; the margin at ss is what the spread scales into.

B13's copies of the two pads cleared the tree's slew misses at ss but made the registers below them
earlier, so that the mean fell and the spread to the late notch registers grew.

B14 balances the distribution again on the routed wires at ss, in the ECO stage. Six taps whose
registers stood 0.21 to 0.33 ns after the register mean lost one of their two balance pads, and six
SRAM clock pins and 23 gates or drivers whose registers stood 0.25 to 0.46 ns before it got 31 pads
in front of them, in free row stretches (one SRAM pin found no room). Sign-off's clocks check then
passes, with the capture port skew within its bound, and the SRAM clock pins come within 0.306 ns of
the mean at ss. The project's clock report still fails at ss: ``u_adapter.write_data[15]``, a late
register, stands 0.492 ns after the mean (0.285 ns at tt, and within the bound at ff). The pads cost
0.12 mW of clock power and 0.13 ns of setup at ss; hold at ff fell from +0.048 to +0.043 ns.

The record's next steps are room for the ECO stage's cells in the north strip (the mouths, the band
and the north strip balanced in placement, which the trials P and Q did not yet find), the delay
cells of the reset synchronizer placed before routing, and a balance of single late registers such
as ``u_adapter.write_data[15]`` at ss.

What was not done: the clean-checkout ``make signoff``, the views and the release run of release
1.4, the level table of a release 1.4 tree with its power by level (only B3's power by cell kind
above), and the register power table on the gated RTL. The insertion goal was met by B4 (3.557 ns),
B13 (3.510 ns) and B14 (3.502 ns), on layouts that fail other checks. The ECO trials and run B15
below follow on the flow of B14.

ECO trials X1 to X13 on B14's routed database
---------------------------------------------

Each trial X is the ECO stage alone, with the flow of the working copy at the time, run on B14's
``8_finish.odb`` (B14's layout up to the fill, built by db7646e, whose earlier stages main has not
changed since). Each was judged by the project's clock report at ss, tt and ff on its
``9_eco.odb`` and, where noted, by sign-off's slack, clocks, electrical and power checks on its DEF
(``signoff run signoff/nlc.toml --only slack,clocks,electrical,power`` in a checkout whose build
holds B14's synthesis and the trial's DEF). X8 ran on seven threads and the others on eight; X5 (X4 with
no promotions) and X10 (X9 with pads placed by making room) were stopped once the cause they were to
separate was found or a later trial had their change.

The causes found on B14's routed database, cell by cell:

- **Repair buffers on gated clock nets.** The routing stage's repair took two clock gates' output
  nets, which are signal nets to it, for long wires and put a ``buf_6`` on each
  (``wire31824``, ``wire31265``). The 70 registers behind ``u_adapter``'s stage gate stood
  0.48 ns after the mean at ss for that buffer alone.
- **Copies of upper buffers came after the balancing.** ``clock_upper_13``'s copy made the 14
  detector registers below it 0.2 ns earlier after their pads had been chosen, so they stood
  0.46 ns before the mean.
- **Late gates under taps that are on time.** A gate whose registers stand late behind a tap whose
  other gates are on time cannot be mended at the tap.
- **No room at all beside the weak drivers.** The rows round the north strip's slow drivers hold no
  fill cell for 40 um either side, and a tap every 27.6 um bounds each row segment. A buffer 50 um
  from an ``o31ai_1`` raised its slew from 0.57 to 1.24 ns, since the weak cell then drove the
  buffer's input and the wire to it.

What each trial changed, and what it gave:

===== ======================================================================= =========== ===================================
Trial Change                                                                  Clock       Sign-off
                                                                              report, ss
===== ======================================================================= =========== ===================================
X1    repair buffers on clock paths taken out; upper copies before the        0.478       slack fails (hold -0.036 ns at ff
      balancing; balance routed and done again (2 rounds); leaves late by                 on ``err_value`` inputs); 19 slew
      0.25 ns take the next size; slow drivers upsized in room before a                   pins at ss; clocks and power pass
      buffer is tried
X2    X1 with row neighbours sliding aside for an upsized cell; gates late    --          stopped: cells outside their rows
      by 0.35 ns take their clock one stage higher; no buffer for a weak                  (a slide past a row's end)
      driver on under 30 fF; 3 balance rounds; a hold delay cell before an
      input under 0 ns of hold at ff with 1.5 ns of setup
X3    X2 with the slide kept inside the row                                   0.434       power fails: the workload mismatches
                                                                                          on ``tm_``; 20 slew pins; hold
                                                                                          -0.008 ns
X4    X3 with at most two promotions a net, none onto a driver over           --          (the fault of X3 below)
      0.25 ns of slew, none to more than 0.2 ns before the mean
X6    X4 with all of a removed pad's loads moved to its input, the net        0.426       power passes; setup -0.043 ns on a
      check, and downsizing of row neighbours for room                                    promoted gate's enable; 22 slew
                                                                                          pins
X7    X6 with the enable's setup kept 0.2 ns beyond the skipped stage, and    0.385       --
      pads for gates 0.2 ns early (0.3 before), which raises the mean
X8    X7 with room made in any row segment within 40 um                       0.387       15 slew pins; setup -0.023 ns at a
                                                                                          promoted gate; hold +0.026 ns
X9    X8 with a weak driver's one buffer load brought beside it, and          0.387       22 slew pins (a buffer pulled
      buffers placed by making room too; the hold cells after the slew                    439 um); setup -0.034 ns
      edits, at 0.03 ns
X11   X9 with pulls up to 100 um, room within 80 um, pads placed by making    --          the stage's own check stopped it:
      room, 3 slew rounds, the enable kept 0.4 ns beyond the stage                        setup -0.257 ns at ss
X12   X11 with pads held to the setup slack of the paths that start behind    0.416       slack, clocks and power pass
      them, and no buffer for a driver with under 0.5 ns of setup slack or                (setup +0.106 ns, hold +0.026 ns);
      one that is itself a buffer of size 4 or more                                       13 slew pins at ss, none at tt
X13   X12 with a smaller clock buffer for an early driver and its leaves      --          stopped in its second round: run
      where setup leaves no room for a pad (commit 4509261)                               B15 runs the same stage on the
                                                                                          same database (below)
===== ======================================================================= =========== ===================================

X3's workload mismatch was a fault of the stage: a gate that one round had moved onto a tap pad's
net was left without a driver when a later round took that pad out, since only the tap was moved
to the pad's input. Each load of a removed pad now goes to its input, and the stage checks at its
end that every net with loads has exactly one driver (``flow/net_drivers.tcl``). That check fails
on X3's database and passes on X1's:

::

    == x3
    NETCHECK FAILED: probe: 3 nets without exactly one driver: clknet_clock_tap_band_7_0_pad_2 (0 drivers,
    1 loads), clknet_clock_tap_north_east_0_pad_2 (0 drivers, 2 loads), clknet_clock_tap_north_east_2_pad_2
    (0 drivers, 1 loads)
    == x1
    probe: every net with loads has one driver
    NETCHECK PASSED

X11's miss came from two of its edits on one path of 10 ns from ``u_profile_mem.s3_index[0]`` to a
notch state gate's enable: pads behind the driver of the launching register (0.29 ns), and two
buffers put on one net of the path for its slew. X12 holds both to the setup slack at hand.

X12's slew misses at ss are side effects of its own edits: a driver that moved up to 80 um into
room made for it lengthened the net of the register that feeds it
(``u_notch.g_word[12].known_bits[12]``, 0.79 ns), and a ``clkbuf_8`` repeater whose loads moved
reads 0.59 ns. The second and third slew rounds saw both and found room for neither a larger size
nor, for the register, a buffer; a buffer beside the ``clkbuf_8`` would be no stronger than it.

Run B15: ``make signoff`` of commit 4509261 from a clean checkout
-----------------------------------------------------------------

B15 is ``make signoff`` in a clean clone of commit 4509261 (the flow of trial X13), on eight
threads. It rebuilt every stage; its ``8_finish.def`` has the same SHA-256 as B14's, so its ECO stage
ran on the same database as the trials. The stage took about 50 minutes (B14's: 7), most of it in
the incremental routing of its three balance rounds, three slew rounds and the hold round. Its own
end check read setup +0.267 ns at ss and hold +0.043 ns at ff on the router's extraction, and every
net with loads has one driver.

The project's clock report (``make layout``'s clock-report step), ``dsp_clk``:

====== ========== ========== ========== ========== ================================== =======
Corner Mean (ns)  Min (ns)   Max (ns)   Skew (ns)  Worst register from the mean (ns)  Verdict
====== ========== ========== ========== ========== ================================== =======
ss     3.403      3.075      3.798      0.723      0.395 (bound 0.384)                fails
tt     1.935      1.782      2.144      0.362      0.209                              passes
ff     1.331      1.222      1.482      0.260      0.151                              passes
====== ========== ========== ========== ========== ================================== =======

SRAM clock pins stand within 0.184 ns of the register mean at ss, the worst clock-pin slew at tt is
135 ps (bound 145), and ``hclk`` passes at every corner. The spread at ss is 0.723 ns, inside the
0.768 ns that the bound allows about the mean, but its late end is 0.011 ns over: five registers of
``u_notch.g_word[13]`` behind ``clone_7_u_notch_g_word_13_u_state_gate_u_cell``, whose enable path
from ``u_profile_mem.s3_index[0]`` is the design's worst setup path, so the stage does not give that
gate an earlier clock; and the registers behind ``clock_driver_bc_west_18``, which launch that same
path, stand 0.328 ns early with too little setup slack for a pad.

Sign-off's summary, in order of finishing (lines cut at 110 characters; the shift and capture
lines repeat func's; the lock check had no locked limits to compare with in the clean clone and
was not applicable there, and the lines of 16 further passing checks are left out):

::

    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      0 of 10 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 92 s
    FAIL  electrical   22 of 28 items passed, 101 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst rebuffer26793/A 0.8715 ns (at most 0.5), rebuffer2
            fail slew/func/tt_025C_1v80: 2 pins over; worst rebuffer26793/A 0.5042 ns (at most 0.5), rebuffer2
    PASS  slack        72 of 72 items passed, 114 s
    PASS  clocks       24 of 24 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  power        4 of 4 items passed, 251 s
    PASS  ir           2 of 2 items passed, 265 s
    PASS  lvs          10 of 10 items passed, 397 s
    PASS  drc          3 of 3 items passed, 627 s
    OPEN  goals        4 of 6 items passed, 0 s
    FAIL  record       16 of 19 items passed, 0 s
    SIGNOFF FAIL nlc (not signed off): 26 passed; failed: electrical, rebuilt, record; open: goals; not
    applicable: lock, frozen, levels, faults

What fails, and why:

- **electrical.** Eight pins at ss and two at tt, on three nets. ``rebuffer26792`` (``inv_2``)
  drives 130 um to ``rebuffer26793`` at 0.87 ns: neither cell moved, and the net was under 0.42 ns
  in the stage's first slew round and 0.86 ns from its second, so the router took its wire round
  after the first round's edits; it had room for neither a larger size nor a buffer. The repeater
  ``rebuffer6103`` (``clkbuf_8``) reads 0.59 ns, and ``u_notch.g_word[15].known_bits[15]`` 0.53 ns;
  neither found room for a larger size, and a buffer beside the ``clkbuf_8`` would be no stronger.
- **rebuilt.** The views in ``views/`` are still release 1.3's, since no release 1.4 layout passes
  sign-off. The Liberty models differ in their groups and the LEF in its antenna figures
  (``ANTENNAPARTIALMETALAREA`` and the like, from the new routes at the pins); the outline and pins
  were not seen to differ in the LEF's diff.
- **record.** ``runs/signoff.csv`` holds release 1.2's figures, and B15's wire length (2.618 m
  against 2.486), timed endpoints (58,386 against 57,208) and excepted endpoints (23,702 against
  23,060) lie outside their tolerances. It was not re-recorded, since the layout is not signed off.
- **goals (open).** ``clock_power_mw`` 13.48 mW against 9.0 and ``power_mw`` 89.64 mW against 87.0,
  both in ``signoff/pending``. Against B14 (12.47 mW of clock power), the ECO stage's balancing at
  ss (pads, copies of upper buffers, larger leaves) added about 1 mW.

The rest passes, DRC, LVS, antennas, gate-level simulation, equivalence and IR included, and slack
passes at every corner and mode (setup +0.165 ns at ss, hold +0.026 ns at ff).

Before and after (release 1.3 is run S10's build of commit 8e8c4f3; each figure from sign-off's
report, except the clock report's rows):

================================================ ======================== ========================
Figure                                           Release 1.3 (S10)        Release 1.4 candidate B15
================================================ ======================== ========================
``clock_latency_ns``                             5.257                    3.522
dsp_clk mean at ss / tt / ff (clock report)      5.077 / 2.875 / 1.969    3.403 / 1.935 / 1.331
dsp_clk skew at ss / tt / ff (clock report)      0.506 / 0.320 / 0.243    0.723 / 0.362 / 0.260
Worst register from the mean, ss / tt / ff       0.342 / 0.203 / 0.141    0.395 / 0.209 / 0.151
Sign-off's ``clock_skew_ns``, ``port_skew_ns``   0.447, 0.313             0.769, 0.433
Clock buffers on clock nets, _16 / _8 / _4       422 / 505 / 452          312 / 345 / 744
Clock gates on clock nets                        125 (54 / 36 / 35 of     398 (all ``sdlclkp_4``)
                                                 sizes 1 / 2 / 4)
Clock / sequential / combinational power (mW)    11.99 / 14.04 / 7.38     13.48 / 12.31 / 7.79
SRAM power / total power (mW)                    56.06 / 89.48            56.06 / 89.64
Setup ss / tt / ff, func and capture (ns)        +0.343 / +1.605 / +1.893 +0.165 / +1.596 / +1.891
Hold ss / tt / ff (ns)                           +0.432 / +0.153 / +0.040 +0.305 / +0.107 / +0.026
Placed cells / synthesized cells                 42,619 / 27,811          42,856 / 27,577
Pins over the slew limit at ss                   0                        8
================================================ ======================== ========================

Clock buffers and gates are counted on clock nets of the routed database (both clocks). Release
1.3's synthesized cells include its ECO patch; release 1.4 has ALIGN_COUNT and the new clock gates in
the RTL.
