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
   of a register than release 1.2 has.
4. The stage creates the cells and nets, moves the loads, sweeps the gates that
   drive nothing, places every new cell in the free stretch of row nearest to
   it with every start cell locked (decap cells give way), clocks the new
   registers from copies of the leaf buffer of the nearest flip-flop, puts each
   new register into the scan chain after its neighbour with a delay cell on
   the link, routes only the touched nets, sizes up copied gates on failing
   paths, repairs antennas and fills.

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
       and the repair overflowed the global route (GRT-0232)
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
