Release 1.4
===========

Release 1.4's layout is run B16: ``make signoff`` of commit ce59c69 in a clean checkout
(``clock_1_4``, "Run B16"). Its views are commit 844d347 (``make views-commit VIEWS_RUN=B16`` on
that build), and its recorded figures commit d619d0f. Release 1.4 is not released: the release run
fails on the two power goals, which stay open in ``signoff/pending``.

Recording run
-------------

``signoff run signoff/nlc.toml --record -j 12`` in the working copy of commit 844d347, whose
``build`` was B16's build and whose lock check had the locked limits to compare with (an excerpt;
the other 22 checks passed):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  electrical   28 of 28 items passed, 97 s
    PASS  slack        72 of 72 items passed, 108 s
    PASS  clocks       24 of 24 items passed, 168 s
    PASS  lvs          10 of 10 items passed, 328 s
    PASS  drc          3 of 3 items passed, 516 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 13.47 (at most 9)
            fail power_mw: 89.629 (at most 87)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nlc (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults,
    record

Release run
-----------

``signoff run signoff/nlc.toml --release -j 12 --out ...`` in the working copy of commit d619d0f
(the recorded figures and the pending list with B16's figures) on the same build:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  clocks       24 of 24 items passed, 140 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 13.47 (at most 9) [open: best 11.61 mW (run B3) against 9.0, and 13.47 mW
            fail power_mw: 89.629 (at most 87) [open: best 87.98 mW (run B3) against 87.0, and 89.63 mW in run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL nlc (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The release bars allow nothing open, so the pending goals fail it. Every other check passes, the
lock, the rebuilt views and the record included.

Before and after
----------------

Release 1.3 is run S10's build of commit 8e8c4f3; each figure is from sign-off's report except the
clock report's rows and the buffer counts, which are taken on clock nets of the routed database.

================================================ ======================== ========================
Figure                                           Release 1.3 (S10)        Release 1.4 layout (B16)
================================================ ======================== ========================
``clock_latency_ns`` (goal 3.6)                  5.257                    3.518
dsp_clk mean at ss / tt / ff (clock report)      5.077 / 2.875 / 1.969    3.396 / 1.931 / 1.329
dsp_clk skew at ss / tt / ff (clock report)      0.506 / 0.320 / 0.243    0.668 / 0.361 / 0.255
Worst register from the mean, ss / tt / ff       0.342 / 0.203 / 0.141    0.341 / 0.207 / 0.147
Sign-off's ``clock_skew_ns``, ``port_skew_ns``   0.447, 0.313             0.764, 0.429
Clock buffers on clock nets, _16 / _8 / _4       422 / 505 / 452          311 / 346 / 737
Clock gates on clock nets                        125 (54 / 36 / 35 of     398 (all ``sdlclkp_4``)
                                                 sizes 1 / 2 / 4)
Clock power (goal 9.0 mW)                        11.99                    13.47
Sequential / combinational power (mW)            14.04 / 7.38             12.31 / 7.79
SRAM power / total power (goal 87.0 mW)          56.06 / 89.48            56.06 / 89.63
Setup ss / tt / ff, func and capture (ns)        +0.343 / +1.605 / +1.893 +0.399 / +1.572 / +1.872
Hold ss / tt / ff (ns)                           +0.432 / +0.153 / +0.040 +0.313 / +0.112 / +0.030
Placed cells / synthesized cells                 42,619 / 27,811          42,868 / 27,577
Pins over the slew limit at ss                   0                        0
================================================ ======================== ========================

Release 1.3's synthesized cells include its ECO patch; release 1.4 has ALIGN_COUNT and the new
clock gates in the RTL. The views' LEF differs from release 1.3's only in the pins' antenna figures;
outline, pins and their order are unchanged.
