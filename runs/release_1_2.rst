Release 1.2
===========

Release 1.2 is commit 8b10de9. It holds release 1.1 (commit 940f79c) with the
scan test timing completed and the records of release 1.1 brought up to date:

- a third sign-off mode, ``capture`` (scan_en low, scan_mode high, the
  functional clocks and budgets), with recovery and removal from dsp_rst_n and
  hresetn timed at every register (``runs/capture.rst``);
- shift with scan_en left free, so that its change between shift and capture is
  timed to every scan flip-flop and clock gate at the 50 ns test period;
- two delay cells in front of the reset synchronizer's reset pins, added by the
  ECO stage, which clear the capture removal miss of 1.07 ns at ss;
- timing models of func, shift and capture at ss, tt and ff in ``views/``, each
  held to flat timing of its own mode by the view check;
- the routed equivalence proofs repeated with scan_mode high;
- feed points only at the straps that reach both die edges;
- the bench's checks that catch mutants 6 and 92, a model fix (FLAG in the
  cycle after the write of its entry), and the proof that mutant 98 changes no
  output of the bridge at the specified clocks and reset lengths.

``make signoff`` in a clean checkout of 8b10de9 is run S9
(``runs/signoff_s9.rst``): SIGNOFF PASS, with the project's own checks passed
and ``signoff/pending`` empty. ``signoff run signoff/nlc.toml --release -j 12``
on the same build, with an output folder of its own, then gave:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 132 s
   PASS  drc          3 of 3 items passed, 717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nlc: 30 passed; not applicable: lock, frozen, levels, faults

A clean checkout holds no copy of the locked limits to compare with, so the
lock check was not applicable there; the recording run on the working copy,
on the same layout, passed it.

Every figure of the README's table of targets comes from these runs:

============================================ ==========================================
Figure                                       Run
============================================ ==========================================
Setup, hold, recovery, removal, slew, ports  S9 (sign-off slack, electrical, clocks)
scan_en in shift, dsp_rst_n in capture       layout report of S9 (the router's extraction)
IR drop, power, DRC, LVS, antenna, routing   S9 (sign-off ir, power, drc, lvs, antenna)
Die area                                     S9 (sign-off goals)
Latency and throughput                       S9 (bench) and latency-check in S9
Mutants                                      S9 (sign-off mutants) and bridge-proof in S9
Utilization and aspect ratio                 check-floorplan in S9
Cells placed at TAPS = 8                     P1
Cells and cell area routed                   S9
============================================ ==========================================

What the release does not cover is listed in the README under Closed and
open: mutant 98 survives in sign-off's count (proved not to change an output
within the specification, by a proof of the bridge alone), 68 compare points of
the rtl check rest on random runs, the SRAM has a typical view only, the lowest
vccd1 strap ends inside the outline and is fed through the block's grid, and
dsp_rst_n's crossing in shift is taken on the test protocol.
