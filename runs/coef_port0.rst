Coefficient port 0 by bank
==========================

A coefficient read command waited for a cycle in which the adapter wrote neither bank. During a
symbol whose every sample is adapted, the adapter writes port 0 of the two banks in turn on every
dsp cycle, so the read was issued only in the symbol's idle gap: the TABLE_CMD write took 275 wait
states, and in a stream without a gap it waited as long as the stream ran. The command's issue term held back on an
adapter write to either bank, and the port-0 row, write strobe and data were shared by both banks.
Commit f8dfd80 gave each bank its own port-0 row, write strobe and data, and holds a command back
only for an adapter write to its own bank; the clear still holds back both.

The bench's new test ``coef_read`` (commit fe3d41e) reads coefficients during such symbols, holds
each read to the 10 wait states of the interface and to the written or modelled data, and asserts
hresetn during or after a read, with a CONTROL read in the first cycle after the release that must
end OKAY. On the RTL before the change it fails (reads of 312 and 325 wait states, the CONTROL read
ERROR after 257 wait states); after it every read takes 7 or 8 wait states and every CONTROL read
ends OKAY after 6.

Layout trials
-------------

Each trial is the flow from synthesis to global route at eight threads, judged by the global
route's overflow and its setup and hold at ss and ff. K6 rebuilds B16's commit on this machine as
the reference, with B16's overflow of zero.

===== ============================================================== ======== ========== =========
Trial Change                                                         Overflow Setup (ns) Hold (ns)
===== ============================================================== ======== ========== =========
K1    row, strobe and data per bank (commit 0884ad8)                 15       -2.894     +0.095
K2    data bus shared by both banks, row and strobe per bank         8        +0.391     +0.096
K3    K1, band-side 150 um of the north and south strips at 30%      6        -0.048     +0.099
K4    K2, the same blockages                                         4        +0.370     +0.099
K5    K1, a tenth of channel bc's height to the north strip          none     -          -
K6    B16's commit 8162679, rebuilt                                  0        +0.429     +0.100
K7    K1, the north strip's band-side ends only                      1        +0.448     +0.096
K8    K2, the north strip's band-side ends only (commit 11d7814)     0        +0.489     +0.101
===== ============================================================== ======== ========== =========

K1 overflowed where the north strip meets the band above the west column, among the bridge's and
the AHB's nets, and at the band's south-east corner among the adapter's multiplier nets; its setup
miss is the notch state gates' enable path, lengthened by 1.7 ns of detour in the crowded north
strip. K2 moved the overflow to the north strip above the east column, among the notch state
registers, their gate copies and clock leaves. Blocking both strips' band-side ends (K3, K4) moved
it to the end of channel cd's band-side mouth, at x = 862 um, because the cells kept out of the
south strip crowded there. K5 stopped at the clock stage, before global routing: the spine to zone cd grew past its
560 um limit. With the north strip's ends alone, per-bank data left one gcell over (K7) and the
shared data bus none (K8).

The two banks never need different write data in one cycle, because a bus write is issued only with
the adapter idle, as the specification's port priorities state and the module asserts. Commit
39b439d therefore keeps one data bus for both banks, and commit 11d7814 adds the north strip's
blockages. Making global placement routability-driven changed nothing, since the placer already
inflates cells by its own congestion estimate: the placed DEFs of K1 and K2 came out identical.

Run B17
-------

B17 is ``make signoff`` of commit 11d7814 in a clean checkout. Its global and detailed routes are
identical to K8's. Sign-off failed on three items (an excerpt; the other 26 checks passed):

::

    FAIL  rebuilt      0 of 10 items passed, 3 s
    FAIL  electrical   25 of 28 items passed, 164 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst ANTENNA_165/DIODE 0.5044 ns (at most 0.5)
    PASS  slack        72 of 72 items passed, 179 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 12.055 (at most 9)
            fail power_mw: 87.964 (at most 87)
    FAIL  record       17 of 19 items passed, 0 s
            fail setup_slack_ns: 0.064765, recorded as 0.39876 (within 0.256)
    SIGNOFF FAIL nlc (not signed off): 26 passed; failed: electrical, rebuilt, record; open: goals

The rebuilt views and the record compare with release 1.4's layout, B16, and are renewed from the
layout that is kept. The nine pins lie on two nets of 567 um, each driven by a repair's
``clkinv_4`` in a full corner of a strip: ``rebuffer472`` in the north-east corner of the north
strip, down the east strip to channel cd, with six antenna diodes on the wire (0.502 to 0.504 ns),
and ``rebuffer115`` in the south-west corner, up the west strip to channel ab (0.502 ns). The ECO
stage read 0.547 and 0.534 ns on its own extraction and left both, since neither corner had room
for a ``clkinv_8``. The setup slack of +0.065 ns is the notch state gates' enable path from
``u_profile_mem.s3_index[0]``, the longest path of the block.

Every one of the project's own checks passed, the clock report at ss, tt and ff among them. The
scan shift of the final netlist, new in ``make signoff``, shifted a pattern through all eight
chains of the routed, ECO-edited netlist, and its self-test failed on the cut chain 3, as it must:

::

    scan chain 0: 980 registers, 1046 bits out intact
    ...
    scan chain 7: 114 registers, 1912 bits out intact
    scan PASS 8 chains
    scan-sim-final-selftest: the simulation failed on the cut chain, as it must

Footprint steps in the ECO stage
--------------------------------

``inv_6`` has the width of ``clkinv_4`` and, at ss, the same rise transition and half the fall
transition for a given load; ``inv_12`` stands in the same way to ``clkinv_8``. Commit f110b1f lets
a slow driver that finds no room for a larger size take that cell on its own footprint. Trial Y4 ran
the ECO stage of f110b1f on B17's finished database: its slew rounds left 95, 36, 22 and 11 drivers
over 0.42 ns and edited 92, 28, 15 and 4 of them, both drivers above took ``inv_6`` in the first
round and ``inv_8`` in a later one, and sign-off's slack, electrical, clocks and power checks then
passed with setup +0.039 ns at ss and hold +0.031 ns at ff.

Run B18
-------

B18 is ``make signoff`` of commit f110b1f in a clean checkout (72 minutes beside other runs). Its
routes up to the finished stage are identical to B17's, and its ``9_eco.def`` to Y4's. Its views
are commit 8950690 (``make views-commit VIEWS_RUN=B18``), whose LEF differs from B16's only in the
pins' antenna figures, and its figures are recorded in commit 3de8ac1. Sign-off in ``make signoff``
failed only on the rebuilt views and the record, which still held B16's, and on the open goals.
With the views committed, the recording run in the working copy gave (an excerpt; the other 22
checks passed):

::

    PASS  rebuilt      10 of 10 items passed, 6 s
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       24 of 24 items passed
    PASS  lvs          10 of 10 items passed, 487 s
    PASS  drc          3 of 3 items passed, 745 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 12.055 (at most 9)
            fail power_mw: 87.969 (at most 87)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nlc (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults,
    record

Every one of the project's own checks passed in ``make signoff``: the floorplan check, the clock
report at ss, tt and ff (worst register 0.350, 0.205 and 0.147 ns from the mean, bound 0.384 ns;
clock-pin slew 115 ps at tt, bound 145 ps), the scan shift of the placed and of the final netlist
through all eight chains with their self-tests, the four-state, latency and bridge checks, the
views' self-test and the equivalence proofs of the placed and routed netlists with scan_mode low
and high.

Before and after, against release 1.4's layout B16. Figures are sign-off's, the insertion rows the
clock report's, and the cell counts those of cells reached from the clock ports through buffers
and clock gates in the routed database (B16 counted on B16's commit rebuilt on this machine, whose
buffer counts equal B16's record).

================================================ ======================== ========================
Figure                                           B16 (ce59c69)            B18 (f110b1f)
================================================ ======================== ========================
Global route overflow                            0                        0
``clock_latency_ns`` (goal 3.6)                  3.518                    3.409
dsp_clk mean at ss / tt / ff (clock report)      3.396 / 1.931 / 1.329    3.274 / 1.862 / 1.278
Worst register from the mean, ss / tt / ff       0.341 / 0.207 / 0.147    0.350 / 0.205 / 0.147
Sign-off's ``clock_skew_ns``, ``port_skew_ns``   0.764, 0.429             0.747, 0.416
Clock buffers _16 / _8 / _4, clock gates         311 / 346 / 737, 432     282 / 400 / 527, 360
Clock power (goal 9.0 mW)                        13.47                    12.06
Sequential / combinational / SRAM power (mW)     12.31 / 7.79 / 56.06     12.27 / 7.59 / 56.06
Total power (goal 87.0 mW)                       89.63                    87.97
Setup ss / tt / ff (ns)                          +0.399 / +1.572 / +1.872 +0.039 / +1.457 / +1.823
Hold ss / tt / ff (ns)                           +0.313 / +0.112 / +0.030 +0.247 / +0.090 / +0.031
Static IR drop vccd1 / vssd1                     0.220% / 0.128%          0.189% / 0.145%
Placed cells / synthesized cells                 42,868 / 27,577          44,015 / 27,567
================================================ ======================== ========================

The clock power fell by 1.4 mW with 72 fewer gate copies and 210 fewer ``clkbuf_4``, since the
copies and leaves follow the clusters of the new placement. The setup slack at ss fell to
+0.039 ns on the notch state gates' enable path, which passes with little margin; the ECO stage
read +0.224 ns on its own extraction. The two power goals stay open, so release 1.4 is not
released: the release run on B18's build fails on them alone (below).

Not done or not checked
-----------------------

- The test holds each coefficient read to the 10 wait states of the interface, so a design that
  issued the read a cycle or two later than it could would still pass. The bound of 20 wait states
  on the CONTROL read after hresetn is the test's own, from the two accesses' bounds, and is not
  written in the specification.
- The clear term in the command's issue condition is caught by no test: no command can be pending
  during the clear, because dsp_rst_n resets the command and the bus waits for the clear to end.
- The test runs at TAPS = 8 and on one hclk phase in sign-off; 24 hclk phases were run once, on the
  RTL of f8dfd80 (data per bank), and not on the kept RTL.
- The ECO stage's log of B17 was overwritten by a later run in the same build; the lines quoted
  above were read before that.

Release run
-----------

``signoff run signoff/nlc.toml --release -j 12 --out ...`` in the working copy of commit 3de8ac1 (the
recorded figures and the pending list with B18's figures) on B18's build failed on the goals alone
(an excerpt):

::

    PASS  rebuilt      10 of 10 items passed
    PASS  drc          3 of 3 items passed, 640 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 12.055 (at most 9)
            fail power_mw: 87.969 (at most 87)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL nlc (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults
