ECO of release 1.3: ALIGN_COUNT
===============================

Release 1.3 is release 1.2 with the ALIGN_COUNT register at 0x034, made as a
functional ECO on release 1.2's routed database (``build/flow/9_eco.odb``,
which ``make`` rebuilds bit for bit from the frozen sources). The RTL change
and the bench change are patches in ``eco/``, which ``make eco-sources``
applies to a copy under ``build/eco/src``. The stage is ``flow/eco_align.tcl``
(``make eco-layout``), and its sign-off configuration is
``signoff/nlc_eco.toml``.

Method
------

1. The patched RTL is synthesized with the frozen synthesis script
   (27,819 cells against 27,367, 16 registers more).
2. The patched netlist is compared with release 1.2's, register by register,
   by the equivalence checker. It names 19 hclk registers of the AHB slave
   (``access_address``, ``access_write``, ``hresp``, ``state``, ``wait_count``)
   whose next state differs, with a counterexample for each, and leaves the 16
   ``answer_rdata_held`` bits that read the new register unpaired.
3. ``scripts/eco_patch.py`` simulates both netlists on 32,768 values of their
   registers, ports and macro outputs, half of them held at the
   counterexamples' values. A register whose next state differs is changed (35,
   and 16 are new). Each changed register is mended by moving the loads of one
   net of release 1.2 to a net of its new function (17 moves mend all 35), and
   the gates of that function are copied from the patched netlist down to nets
   that release 1.2 already has. A move may put at most one gate more in front
   of a register than release 1.2 has. From run E23 on, where the new function
   of a moved net differs from the net's own only where a condition holds, one
   patch gate of the old net, the condition and the value under it takes the
   place of the copied cone: the conditions and values are nets of release 1.2
   or small cones of the patched netlist (24 gates at most), found on the same
   simulated values, and the equivalence proof of the routed netlist settles
   them. The 16 read-data nets of the bridge become ``a31o`` gates of the old
   net, two address decodes of release 1.2 and the new register's bit; the
   AHB decode is still copied (10 gates). A new register whose output runs far
   gets the drive of 4.
4. The stage creates the cells and nets, moves the loads, sweeps the gates that
   drive nothing, places every new cell in the free stretch of row nearest to
   it with every start cell locked (decap cells give way), clocks the new
   registers from copies of the leaf buffer of the nearest flip-flop, puts each
   new register into the scan chain after its neighbour with a delay cell on
   the link, routes only the touched nets, sizes up copied gates on failing
   paths, repairs antennas and fills. From E24 on a patch gate, and any new gate
   that drives cells of release 1.2, keeps its place beside them, and other new
   gates follow only the displacement of the new gates that they read. From
   E26 on a new register that found room only away from the register it follows
   moves in the scan chain behind the nearest register of release 1.2 with the
   same clock root, reset and scan enable. From E27 on eight rounds of the
   slew and load mending run on the placement's estimate, and from E28 on one
   on the routes; from E29 on a new driver that still misses after its loads
   were split gets a buffer of drive 8 beside it.

What failed on the way
----------------------

All runs below started from the same release 1.2 database (the build of run
S9) and are timed by the stage's own check on the router's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - dsp_clk setup
     - hclk setup
     - Outcome
   * - E1
     - whole cones copied (328 gates), placed at the mean of their pins
     - -2.675
     - -7.279
     - the legalizer moved cells up to 320 um, since release 1.2 has few gaps
       as wide as a scan register
   * - E2
     - repair on global routes with start cells untouchable
     - 
     - 
     - stopped: without the start's guides the estimates gave 961 slew misses
       and the repair overflowed the global route
   * - E3
     - repair rounds on the extracted routes
     - -2.762
     - -7.306
     - every repair taken back as worse when timed in full
   * - E4
     - decap cells cleared in windows, global placement of the new cells
     - 
     - 
     - still 42 to 49 cells moved over 12 rows
   * - E5
     - own placement in free row stretches, gates one drive up
     - +0.196
     - -0.473
     - the AHB decode copied 12 gates deep from the ports
   * - E6
     - the router's repair on routes with locked start cells
     - 
     - 
     - 17,366 violations left in one round, every round undone
   * - E7
     - copied gates sized up on failing paths
     - +0.169
     - -4.222
     - larger inputs slowed weak start gates that drive them
   * - E8
     - buffers on far nets of the start
     - +0.141
     - -2.427
     - 
   * - E9
     - loads of one net moved to a net of the new function
     - -1.054
     - +3.579
     - the read path gained four gate levels
   * - E10
     - moves limited to one gate level more than release 1.2
     - +0.256
     - +4.898
     - met; clock-pin slew of the new registers 215 ps at tt, hold -0.018 ns
       on a new scan link
   * - E11
     - delay cell on each new scan link, new registers on the nearest leaf,
       copies of leaf buffers
     - +0.270
     - +4.898
     - met, clock report passed; the routed netlist was then found to differ
       from the patched netlist in 215 points (saturation of the count), from
       a net matched by simulation that differs only when all 16 count bits
       are one
   * - E12
     - the routed proof's counterexamples added to the simulation
       (``eco/routed_counterexamples.json``)
     - +0.259
     - +2.691
     - met; routed netlist proved equal to the patched netlist
   * - E13
     - the router's own design repair on the touched nets, every other net
       and every start cell held
     - 
     - 
     - the holds were not honoured: 1,632 buffers in 1,533 nets and 788
       cells resized, and the global route then stopped on congestion
   * - E14
     - own mending rounds on the extracted routes: a new driver one drive up,
       a start driver's new loads behind a buffer beside it; only nets at the
       front of a slow cone mended in a round
     - 
     - 
     - 1,487, 1,076, 1,008 and 1,035 pins within 20 % of the slew limit in
       four rounds; then no free row stretch within 40 rows for a buffer
   * - E15
     - only pins worse than in release 1.2 by 20 ps (or 0.2 fF) counted
     - +0.174
     - +2.251
     - 1,492, 1,111, 1,003 and 1,121 pins within 20 % of the slew limit in
       four rounds, 593 over it at the end; hold -0.002 ns; own clock
       report out of its spread bound
   * - E16
     - eight rounds on the placement's estimate, then one on the routes; each
       load buffer of the strongest size that finds room within 10 um
     - +0.191
     - +2.558
     - 218 pins over the slew limit on the router's extraction; sign-off
       (electrical, slack and clocks only): 240 pins over at ss, slack and
       clocks pass; own clock report out of its spread bound
   * - E17
     - a new driver of drive 4 or more hands the farther half of its loads to
       a buffer, in every round
     - -0.031
     - +2.231
     - five buffers in a row on the count's carry path
   * - E18
     - that halving once for a net; three rounds on the routes
     - +0.198
     - +2.320
     - 318 pins over the slew limit on the router's extraction
   * - E19
     - buffers up to drive 8; fewer than four loads behind one buffer midway;
       nets that cannot be mended no longer hold back those after them
     - 
     - 
     - 246 pins over; 6 router violations left after four antenna rounds
   * - E20
     - two rounds on the routes
     - 
     - 
     - 234 pins over; 7 nets still break an antenna rule after four rounds
   * - E21
     - the mending kept in the stage with no rounds, so that it builds the
       layout of E12's method
     - +0.274
     - +2.691
     - met; the stage's extra extraction and estimate gave a route that
       differs slightly from E12's; own clock report passes (145 ps at tt,
       at its bound)
   * - E22
     - E21 with the eight rounds on the placement's estimate and none on the
       routes (4 threads, so not comparable bit for bit)
     - +0.206
     - +2.393
     - 258 pins over the slew limit on the router's extraction (838 in E21);
       own clock report out of its bounds: spread 0.402 ns at ss, 152 ps
       clock-pin slew at tt on a new register made larger
   * - E23
     - patch gates in place of copied cones (102 cells added, 15 removed)
     - +0.276
     - +2.785
     - 245 pins over the slew limit at sign-off (805 in E21), one driver over
       its load; patch gates pulled up to 178 um towards the new registers
   * - E24
     - patch gates and gates that drive start cells keep their places; new
       registers of drive 4
     - +0.281
     - +2.832
     - 193 pin rows over in the stage's report; the new registers found room
       100 to 200 um from the SKIP_COUNT registers, so their scan links ran
       that far
   * - E25
     - new registers move in the scan chain to a start register beside them
     - +0.279
     - +2.825
     - 166 rows; no register moved, since the clock check compared leaf net
       names, which only 3 of the candidates shared
   * - E26
     - the check compares clock roots through buffers and clock gates, and
       reset and scan enable roots through buffers and inverters
     - +0.281
     - +2.826
     - 68 rows; all 16 registers moved in the chain; the rest on the counter's
       own nets and on the AHB decode, whose copied gates found room only
       40 to 125 um from their loads
   * - E27
     - eight mending rounds on the placement's estimate
     - +0.258
     - +2.575
     - 14 pins over at sign-off (worst 0.556 ns), on two nets whose loads had
       been split once and whose drivers were at their largest drive
   * - E28
     - one mending round on the routes as well
     - +0.258
     - +2.575
     - the same two nets left, since the mending stopped at a net split once
   * - E29
     - a net that misses after its split gets a buffer of drive 8 beside its
       driver
     - +0.288
     - +2.758
     - no pin over in the stage's report; SIGNOFF PASS (below)

Result of E29: release 1.3
--------------------------

E29 is ``make eco-layout`` on commit 6876810 with the release 1.2 database
that ``make layout`` rebuilt on this machine; its views and frozen list are
commit 1f49870. ``signoff run signoff/nlc_eco.toml --record -j 8`` on that
build gave SIGNOFF PASS, and wrote the ECO's figures into
``runs/signoff.csv`` (commit 8e8c4f3):

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  electrical   28 of 28 items passed, 116 s
   PASS  slack        72 of 72 items passed, 122 s
   PASS  frozen       7 of 7 items passed, 158 s
   PASS  clocks       24 of 24 items passed, 180 s
   PASS  lvs          10 of 10 items passed, 352 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlc_eco: 31 passed; not applicable: levels, faults, record

(an excerpt: every other check passed as well). The patch: 16 new registers
(``sdfrtp_4``), 16 ``a31o`` patch gates on the read-data nets, 51 copied gates
(the count's increment and saturation and the AHB decode), 3 buffers on far
nets of release 1.2, 16 delay cells on the new scan links, 11 copies of leaf
clock buffers and 36 buffers of the mending, and one antenna diode; 15 gates
of the old AHB decode drive nothing and go, and 186 decap cells give way under
new cells. The proofs (``make eco-equivalence``) pass all four steps: the
patched synthesized netlist equals the patched RTL, and the routed netlist the
patched synthesized one, with scan_mode low and high. ``make eco-checks``
passes: scan shift through all eight chains of the routed ECO netlist (dsp_clk
chains of 977, 980, 979, 981, 988, 978 and 978 registers, and 114 on hclk,
each pattern out intact), four-state, latency, the bridge proof, the views'
self-test and the proof's self-test. The project's clock report passes at
every corner (worst clock-pin slew 140 ps at tt against its bound of 145 ps,
spread 0.353 ns at ss against 0.384 ns). The ECO's LEF equals release 1.2's
but for the antenna areas of two pins whose nets were routed again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off; setup and hold include the port checks)
     - Release 1.2 (S9)
     - ECO E21
     - ECO E29 (release 1.3)
   * - Setup func and capture, ss / tt / ff (ns)
     - +0.363 / +1.611 / +1.896
     - +0.202 / +1.600 / +1.890
     - +0.343 / +1.605 / +1.893
   * - Hold func, capture and shift, ss / tt / ff (ns)
     - +0.436 / +0.169 / +0.079
     - +0.435 / +0.166 / +0.050
     - +0.432 / +0.153 / +0.040
   * - Setup shift, ss / tt / ff (ns)
     - +19.765 / +21.336 / +21.957
     - +19.764 / +21.338 / +21.945
     - +19.764 / +21.336 / +21.936
   * - Slew and load at ss
     - no pin over
     - 805 pins and 3 drivers over
     - no pin over
   * - cells_added / removed / resized / moved
     - 
     - 353 / 352 / 0 / 0 (bound on added: 707)
     - 149 / 15 / 0 / 0 (bound on added: 707)
   * - nets_rerouted
     - 
     - 4,496
     - 1,401
   * - Clock-pin slew at tt, IR drop vccd1 / vssd1, power
     - 135.4 ps, 0.184% / 0.133%, 89.2 mW
     - 
     - 135.4 ps, 0.184% / 0.133%, 89.5 mW

The worst hold at ff moves from +0.079 to +0.040 ns, on the scan link from
u_notch.g_word[10].mask_bits[29] into u_bridge.answer_rdata_held[3], a path
whose cells the ECO did not touch and whose wires the router moved beside the
new ones. The stage runs in about two minutes (eight threads).

.. image:: images/eco_e29_routed.png
   :width: 400

Why the mending did not converge on the copied cones
----------------------------------------------------

Three findings from runs E13 to E20, read from their reports and databases:

- The copied gates of the read path stand where their inputs meet, often 100
  to 200 um from the start registers that they read (one register's net grew
  from 25 um to 224 um of wire). A buffer beside each such register cures the
  net, but the rows around the notch's registers are full: the nearest free
  stretch for a buffer lay up to 184 um away (median 23 um in E15).
- The slew limit of 0.5 ns leaves little room: after a round on the routes,
  the router moved other wires, and 73 to 128 pins on nets of release 1.2
  that the ECO had not touched came within 20 % of the limit.
- New wires beside the clock nets add coupling capacitance that the extraction
  counts: with the clock nets' wires unchanged, the root net's wire
  capacitance rose from 65.6 to 74.7 fF and that of a level-7 net from 57.9 to
  80.6 fF (database of E16 against release 1.2), and the clock arrival at some
  of the notch's registers rose by 0.20 to 0.36 ns at ss. The project's clock
  report then put u_notch.g_word[11].reported_bits[23] 0.400 to 0.406 ns from
  the mean, against its bound of 0.384 ns (3 % of the period); sign-off's
  clocks check passed.

Result of E21
-------------

E21 is ``make eco-layout`` on commit a911b19, whose release 1.2 database
``make layout`` rebuilt on this machine from the frozen sources. ``signoff run signoff/nlc_eco.toml -j 8`` on it
gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 185 s
   FAIL  electrical   13 of 28 items passed, 154 s
           fail slew/func/ss_100C_1v60: 805 pins over; worst eco13_28041/A2 2.465 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst rebuffer4243/Y 203.8 fF (at most 115.4)
   PASS  slack        72 of 72 items passed, 163 s
   PASS  clocks       24 of 24 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  rtl          7 of 7 items passed, 379 s
   PASS  lvs          10 of 10 items passed, 423 s
   PASS  drc          3 of 3 items passed, 622 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL nlc_eco (not signed off): 29 passed; failed: electrical, rebuilt, record; not applicable: levels, faults

``rebuilt`` failed because the ECO's views are not committed (no
``views/nlc.lef``), and ``record`` because the run was not a recording run.
``make eco-equivalence`` on E21 passed all four steps: the patched
synthesized netlist equals the patched RTL, and the routed netlist equals the
patched synthesized netlist, each with scan_mode low and high. The project's
clock report passes at every corner (dsp_clk's worst clock-pin slew 145 ps at
tt, at its bound of 145 ps; spread 0.366 ns at ss against 0.384 ns).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off; setup and hold include the port checks)
     - Release 1.2 (S9)
     - ECO E21
   * - Setup func and capture, ss / tt / ff (ns)
     - +0.363 / +1.611 / +1.896
     - +0.202 / +1.600 / +1.890
   * - Hold func, capture and shift, ss / tt / ff (ns)
     - +0.436 / +0.169 / +0.079
     - +0.435 / +0.166 / +0.050
   * - Setup shift, ss / tt / ff (ns)
     - +19.765 / +21.336 / +21.957
     - +19.764 / +21.338 / +21.945
   * - cells_added / removed / resized / moved
     - 
     - 353 / 352 / 0 / 0 (bound on added: 707)
   * - nets_rerouted
     - 
     - 4,496

``make eco-views`` built the ECO's views from E21 (into ``build/eco/views``,
not committed), and their check passed. ``make eco-checks`` on E21, after the
fixes of commit fb6500c, passed every step: scan shift through all eight
chains of the routed ECO netlist (dsp_clk chains of 977, 986, 983, 981, 978,
978 and 978 registers, and 114 on hclk, each pattern out intact), the
four-state simulation of the patched RTL, the latency check (11 cycles input
to output, 5 error to write), the bridge proof, the views' self-test, the four
proofs and the proof's self-test. Before those fixes the scan tracer lost
chains 5 and 6 at an inverting buffer of the routed netlist (the simulation
shifted them intact), and the four-state self-test read the frozen sources
instead of the patched ones.

``make signoff`` from a clean checkout of commit e771a4f rebuilt release 1.2
(SIGNOFF PASS, 30 passed, every own check passing) and then the ECO, whose DEF
came out identical to E21's (same SHA-256), with the same sign-off verdict and
figures as above. Its ECO checks failed scan shift and the four-state
self-test, the two faults of the checks named above, which commit fb6500c
mends.

.. image:: images/eco_e21_routed.png
   :width: 400

Result of E12
-------------

E12 is ``make eco-layout`` on the working build of commit 064fe4d, whose
release 1.2 database is that of run S9. ``signoff run signoff/nlc_eco.toml -j
6`` on it gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 150 s
   FAIL  electrical   13 of 28 items passed, 145 s
           fail slew/func/ss_100C_1v60: 789 pins over; worst eco13_28041/A2 2.523 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst rebuffer4243/Y 208.7 fF (at most 115.4)
   PASS  slack        72 of 72 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  rtl          7 of 7 items passed, 360 s
   PASS  lvs          10 of 10 items passed, 539 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL nlc_eco (not signed off): 29 passed; failed: electrical, rebuilt, record

``rebuilt`` failed because the ECO's views are not committed, and ``record``
because the run was not a recording run. The electrical misses come from nets
of release 1.2 that many copied gates now read (the worst driver carries
208.7 fF against 115.4 fF at ss) and from the slow inputs behind them. A buffer
of its own for each start net that three or more copied gates read was tried
next, and its stage had not ended when the session stopped, so it is not
judged here.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (S9)
     - ECO E12
   * - Setup func and capture, ss / tt / ff (ns)
     - +0.363 / +1.611 / +1.896
     - +0.265 / +1.598 / +1.889
   * - Hold func, capture and shift, ss / tt / ff (ns)
     - +0.436 / +0.169 / +0.079
     - +0.437 / +0.169 / +0.070
   * - Setup shift, ss / tt / ff (ns)
     - +19.765 / +21.336 / +21.957
     - +19.763 / +21.336 / +21.939
   * - cells_added / removed / resized / moved
     - 
     - 353 / 352 / 0 / 0 (bound on added: 707)
   * - nets_rerouted
     - 
     - 4,408 (the router also moves the wires beside the touched nets)

The patch: 16 new registers, 35 changed registers mended by moving the loads
of 17 nets, 271 copied gates (of the 691 in the changed registers' cones of
the patched netlist), 27 buffers on far nets of release 1.2, 16 delay cells on
the new scan links and 8 copies of leaf clock buffers. Decap cells under new
cells (316) count as fill for sign-off. The proofs: the patched synthesized
netlist equals the patched RTL, and the routed netlist of E12 equals the
patched synthesized netlist. ``make eco-equivalence`` on E12 passed all four steps, with scan_mode
low and high. The project's clock report on E12 fails by 1 ps (146 ps at tt on
u_detector.s4_flag, a register of release 1.2, against its own bound of 145
ps; sign-off's clocks check passes). The ECO's views, its own checks (scan
shift, four-state, latency) and ``make signoff`` of both configurations from a
clean checkout were not run.
