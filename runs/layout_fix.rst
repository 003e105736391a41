First sign-off of the routed layout and its layout misses
=========================================================

Sign-off run S1 read the routed layout of R33 (commit d4dd8dc). It passed
slack, grid, ir, lvs, crossings, equivalence, routing and power, and failed
these layout items:

.. code-block:: text

   FAIL  antenna      fail nets: 8 nets break an antenna rule: _23682_ on met4 at
         u_dsp_reset_sync.stage1$_DFF_PN0_/D (ratio 11203.17, at most 2947.76), ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 31 pins over; worst
         clkbuf_2_0__f__00568_/A 0.6094 ns (at most 0.5)
         fail port_buffers: 23 ports meet logic with no buffer or pad between
   FAIL  clocks       fail slew/func/tt_025C_1v80: 168.58 ps (at most 150),
         u_input.line_sample[306]$_DFF_P_/CLK; 22 of 6959 pins over
   FAIL  drc          fail rule/npc.2: 11 markers

Causes and fixes
----------------

Antenna. The flow's own check reported no violation, because it read the
kit's cell LEF, in which the repair diode's pin also has a gate area. Every
diode the repair added therefore lowered its net's ratio in the flow but not
in sign-off's view of the cells. The flow now reads a run-time copy of the
cell LEF without that gate area (on R33's layout its check then finds the same
8 nets), and routing ends with a check, repair and reroute loop.

Port buffers. Every switching port now gets a buffer at placement, including
the inputs that buffer_ports skips, and a check at placement and at the end of
the flow stops the run on a port without one.

Clock slew. The trees behind the notch's state clock gates reach registers
spread over about 600 x 450 um, and their upper nets were about 1,000 um long.
Tree cells are now at most 300 um apart, clock nets route on met3 and met4,
and repair after routing holds clock pins to 0.2 ns and data pins to 0.42 ns,
since the router's extraction read 0.474 ns where sign-off read 0.546 ns on
one 893 um net. Larger spacings (450 and 600 um) and a larger port buffer each
broke the tree's spread limit at ss (R38 to R40, R45).

The DRC markers (npc.2, spacing of the n-implant cut layer) are not addressed
by these changes, and run S2 shows whether they remain.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (R33)
     - R44, sign-off checks of layout and timing
   * - antenna nets
     - 8
     - 0
   * - ports without a buffer
     - 23
     - 0
   * - slew over 0.5 ns at ss
     - 31 pins, worst 0.609 ns
     - 0
   * - worst clock-pin slew at tt
     - 168.58 ps
     - 141.3 ps
   * - setup slack at ss (sign-off)
     - +0.160 ns
     - +0.010 ns
   * - hold slack at ff (sign-off)
     - +0.084 ns
     - +0.087 ns
   * - cells, area
     - 42,349, 469,834 um2
     - 43,639, 478,003 um2

The setup margin fell because the deeper tree (14 to 16 levels, about 1 ns
more insertion at tt) delays the launch of the scan_in[6] port path to the
first register of its chain, which the func mode still times. Register to
register, dsp_clk keeps +0.172 ns.
