Release 1.3
===========

Release 1.3 is release 1.2 (commit 8b10de9) with the ALIGN_COUNT register at
0x034, made as a functional ECO on release 1.2's routed database. Its sources
are commit 8e8c4f3: the frozen design of release 1.2, the patches in ``eco/``,
the ECO stage ``flow/eco_align.tcl`` with ``scripts/eco_patch.py``, the
sign-off configuration ``signoff/nlc_eco.toml`` with its ``[frozen]`` table,
the ECO's views in ``views/`` and its recorded figures in
``runs/signoff.csv``. The layout is run E29 (``runs/eco_align.rst``).

``make signoff`` in a clean checkout of 8e8c4f3 is run S10 (45 minutes on
eight threads). It rebuilt release 1.2's layout, whose DEF came out identical
to the working build's, and then the ECO, whose DEF came out identical to
E29's (same SHA-256), and ended:

.. code-block:: text

   SIGNOFF PASS nlc: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS nlc_eco: 31 passed; not applicable: lock, levels, faults
   signoff: SIGNOFF PASS (release 1.2) and SIGNOFF PASS (ECO, release 1.3), feed points and frozen list unchanged, views and own checks passed

The project's own checks passed on both: for the ECO, scan shift through all
eight chains of its routed netlist, the four-state and latency checks on the
patched RTL, the bridge proof, the views' self-test, the four equivalence
proofs and their self-test, each self-test failing on its bad input as it
must. ``signoff run signoff/nlc_eco.toml --release -j 8`` on the working copy's
build of the same commit (the same ECO DEF), where the lock check has the
locked limits to compare with, then gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  electrical   28 of 28 items passed, 138 s
   PASS  slack        72 of 72 items passed, 141 s
   PASS  frozen       7 of 7 items passed, 164 s
   PASS  clocks       24 of 24 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 360 s
   PASS  drc          3 of 3 items passed, 544 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nlc_eco: 32 passed; not applicable: levels, faults

(an excerpt; every check listed passed or was not applicable).

Frozen figures (sign-off's ``[frozen]`` check and goals):

=================== ======== ==========================================
Figure              E29      Goal
=================== ======== ==========================================
cells_added         149      at most 707, the patch's synthesized size
cells_removed       15       recorded
cells_resized       0        recorded
cells_moved         0        at most 0
nets_rerouted       1,401    recorded
=================== ======== ==========================================

Sign-off's slack in ns, setup and hold including the port checks:

========= ========== ========= ========== =========
Mode      Setup ss   Hold ss   Setup ff   Hold ff
========= ========== ========= ========== =========
func      +0.343     +0.432    +1.893     +0.040
capture   +0.343     +0.432    +1.893     +0.040
shift     +19.764    +0.432    +21.936    +0.040
========= ========== ========= ========== =========

At tt, setup is +1.605 ns in func and capture (+21.336 ns in shift) and hold
+0.153 ns. Release 1.2's figures stay as recorded in ``release_1_2.rst``.

What the release does not cover is listed in the README under Closed and
open, as for release 1.2. Besides those items: a count that lands one cycle
late would still pass the patched bench, and the order of a count read
against an event in the same cycle is free; the timing models of release 1.3
rest on the SRAM's typical view as those of release 1.2 do.
