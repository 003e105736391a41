Release 1.0
===========

Release 1.0 is commit ec16126. It holds the RTL of the freeze (commit 76fb6f1)
with the detector's declaration change of commit 1e92a2c, the floorplan of the
specification's 48% outline, the ECO stage with its clock rounds, and the LEF
abstract and Liberty models in ``views/`` built from its own layout.

``make signoff`` in a clean checkout of ec16126 is run S7
(``runs/signoff_s7.rst``): SIGNOFF OPEN, with the project's own checks passed.
``signoff run signoff/nlc.toml --release`` on the same build then gave:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 66 s
   FAIL  slack        47 of 48 items passed, 67 s
   SIGNOFF FAIL nlc (not signed off): 28 passed; failed: slack, electrical; not applicable: lock, frozen, levels, faults

The release bars allow nothing open, so the two items of ``signoff/pending``
fail there: 46 pins over the slew limit at ss (worst 1.555 ns) on nets that go
round the east macro column, and -0.040 ns of setup at ss on two notch state
paths. The block is therefore released as a partition that is not signed off.
A clean checkout holds no copy of the locked limits to compare with, so the
lock check was not applicable there; on the working copy the same layout passed
it.

Every figure of the README's table of targets comes from these runs:

============================================ ==========================================
Figure                                       Run
============================================ ==========================================
Setup, hold, slew, port budgets, clock slew  S7 (sign-off slack, electrical, clocks)
IR drop, power, DRC, LVS, antenna, routing   S7 (sign-off ir, power, drc, lvs, antenna)
Die area                                     S7 (sign-off goals)
Latency and throughput                       S7 (bench) and latency-check in S7
Utilization and aspect ratio                 check-floorplan in S7
Cells placed at TAPS = 8                     P1
Cells and cell area routed                   S7
============================================ ==========================================
