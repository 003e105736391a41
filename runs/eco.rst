Cell swap ECO for the n-implant spacing markers
===============================================

Sign-off run S2 read the routed layout of R44 and passed every layout check except the kit's DRC
deck, which found 13 markers of rule npc.2 (spacing of the n-implant cut layer under 0.27 um).

.. code-block:: text

   FAIL  drc          fail rule/npc.2: 13 of 'npc.2 : min. npc spacing, should be manually merged
         if less than : 0.27um' at (683.48, 866.48) in nlc, (680.42, 1388.72) in nlc,
         (612.64, 308.56) in nlc and 10 more

Cause
-----

Every marker lies on the vertical edge between a ``sky130_fd_sc_hd__and2_0`` and the cell that abuts
it. Of the 13 neighbours, 8 are decap cells (``decap_3`` to ``decap_12``), 3 are ``buf_1``, one is a
``clkbuf_1`` and one an ``o21ai_1``. In the kit's layout the npc shape of ``and2_0`` fills the
common band from 0.975 to 1.345 um above the cell's origin and has an arm that rises to 1.900 um at
0.16 um from the cell's left edge. Each of these neighbours draws its npc above 1.345 um at the
shared edge (to 1.41 um for the buffers and up to 1.645 um for the others), so a slot 0.16 um wide
is left between that shape and the arm, under the rule's 0.27 um. The npc of ``and2_1`` is the
plain band from 0.975 to 1.345 um across the whole cell, which merges with every neighbour.
Placement repair sizes gates down to ``and2_0``, so the netlist holds 124 of them, and these 13 meet
such a neighbour on the arm's side.

Taking ``and2_0`` out of synthesis and repair, or padding it, changed the placement enough that the
38% outline overflowed in global routing, so the fix is made on the routed database instead.

Fix
---

``flow/eco.tcl`` runs as stage ``9_eco`` after the finish stage, and the GDS, the reports, the
views and sign-off read its database. It takes these steps:

#. read ``8_finish.odb`` and the flow constraints
#. open an incremental global route
#. swap every ``and2_0`` for ``and2_1``, which has the same 2.30 by 2.72 um outline and the same pins
#. remove the wires of every signal net on a swapped cell, because the pin shapes differ
#. connect the supplies, close the incremental global route and route those nets in detail
#. check antennas, with up to four rounds of rerouting, and stop on any violation left
#. check the whole design with the router's checker, and stop on any violation
#. check placement and port buffers
#. extract the routed wires and stop if setup at ``ss_100C_1v60`` or hold at ``ff_n40C_1v95`` is
   negative for either clock
#. write ``9_eco.odb``, ``9_eco.def`` and the routed netlists

No cell moves, so the fill is kept as it is. On this layout the stage swapped 124 cells and routed
351 nets again. The first detailed-routing iteration left 133 violations around the new wires, and
the second none. The stage takes under a minute.

Given a setup uncertainty of 0.7 ns on ``dsp_clk`` in place of the constraints' 0.384 ns, the stage
stopped with a slack of -0.121 ns at the slow corner and wrote no database, as it must.

Result
------

Sign-off was run on the ECO's DEF and GDS with the checks ``drc``, ``routing``, ``antenna``,
``slack`` and ``electrical`` only (run S3, output in ``build/signoff/eco``). All five passed, and the
deck found no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 642 s
   PASS  routing      5 of 5 items passed, 191 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  slack        48 of 48 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 111 s

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (8_finish)
     - S3 (9_eco)
   * - DRC markers of the kit's deck
     - 13 (npc.2)
     - 0
   * - router violations
     - 0
     - 0
   * - antenna nets
     - 0
     - 0
   * - setup slack at ss, sign-off (ns)
     - +0.009633
     - +0.009473
   * - hold slack at ff, sign-off (ns)
     - +0.087118
     - +0.087118
   * - setup slack of ``dsp_clk`` at ss, flow's extraction (ns)
     - +0.195
     - +0.195
   * - hold slack of ``dsp_clk`` at ff, flow's extraction (ns)
     - +0.067
     - +0.067
   * - cells, without taps, decap and fill
     - 43,639
     - 43,639
   * - cell area (um2)
     - 478,003
     - 478,003
   * - wire length (um)
     - 2,779,292
     - 2,779,275

The worst setup path at sign-off is the same port path (``scan_in[6]`` to the first register of its
chain) and lost 0.16 ps. The other checks of sign-off were not run on the ECO's layout. LVS,
equivalence of the routed netlist, the power grid, IR drop and the clock checks are still to be
seen in the next whole sign-off run.
