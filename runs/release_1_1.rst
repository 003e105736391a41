Release 1.1
===========

Release 1.1 is commit 940f79c. It holds the RTL of the freeze (commit 76fb6f1)
with the detector's declaration change of commit 1e92a2c, the floorplan of the
specification's 48% outline with bank 0 of coefficient word 2 reading into
channel bc, the crossing nets kept to met3 and met4, the ECO stage with its
clock rounds (clock gate copies sized, far leaf pins shared with a copy of
their buffer), and the LEF abstract and Liberty models in ``views/`` built from
its own layout. Release 1.0 (commit ec16126, ``release_1_0``) is superseded.

``make signoff`` in a clean checkout of 940f79c is run S8
(``runs/signoff_s8.rst``): SIGNOFF PASS, with the project's own checks passed
and ``signoff/pending`` empty. ``signoff run signoff/nlc.toml --release -j 12``
on the same build, with an output folder of its own, then gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 626 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nlc: 30 passed; not applicable: lock, frozen, levels, faults

A clean checkout holds no copy of the locked limits to compare with, so the
lock check was not applicable there; the recording run on the working copy of
commit 1c67ccb, on the same layout, passed it.

Every figure of the README's table of targets comes from these runs:

============================================ ==========================================
Figure                                       Run
============================================ ==========================================
Setup, hold, slew, port budgets, clock slew  S8 (sign-off slack, electrical, clocks)
IR drop, power, DRC, LVS, antenna, routing   S8 (sign-off ir, power, drc, lvs, antenna)
Die area                                     S8 (sign-off goals)
Latency and throughput                       S8 (bench) and latency-check in S8
Utilization and aspect ratio                 check-floorplan in S8
Cells placed at TAPS = 8                     P1
Cells and cell area routed                   S8
============================================ ==========================================

What the release does not cover is listed in the README under Closed and
open: capture with scan_mode high and the scan_en change between shift and
capture are not timed, three mutants survive, 68 compare points of the rtl
check rest on random runs, the SRAM has a typical view only, and the timing
models cover func mode only.
