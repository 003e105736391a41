Floorplan
=========

The block is a portrait rectangle with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros in two
columns of four. The macros stand unrotated because their supply is met4 stripes inside a met4
obstruction, which only the east-west met5 straps can reach. The logic fills a band between the
columns, three channels between the macro rows and the strips along the edges. ``flow/floorplan.tcl``
computes every position below from the netlist and the settings in ``flow/settings.tcl``, and
``scripts/check_floorplan.py`` holds the placed design to it in CI.

Outline
-------

Utilization is the standard-cell area after the scan swap, before taps, clock tree and repair, over
the core area outside the macros. It is the specification's 48%, and the core aspect ratio (height
over width) is 1.6. The core area is the macro area plus the cell area divided by 0.48. The core
width and height are rounded up to whole sites (0.46 um) and rows (2.72 um), and the die adds a
margin of 10.12 um at the sides and 10.88 um at the top and bottom for the pins.

=========================================== ================ =======================
Quantity                                    Plan             Netlist at RTL freeze
=========================================== ================ =======================
Cell area after scan swap                   440,000 um2      357,021 um2
Macro area (8 x 479.78 x 397.5 um)          1,525,700 um2    1,525,700 um2
Core area                                   2,442,400 um2    2,271,666 um2
Core width x height                         1,236 x 1,977 um 1,191.4 x 1,906.72 um
Die width x height                                           1,211.64 x 1,928.48 um
Die area                                                     2,336,624 um2
Utilization measured by the floorplan check                  47.86%
=========================================== ================ =======================

The netlist has 27,359 cells from synthesis and 6,959 registers, all swapped to scan registers.
The outline was fixed at RTL freeze (commit 76fb6f1) by setting ``frozen_core_width`` and
``frozen_core_height`` in ``flow/settings.tcl`` to the values above. The die area is within the
specification's 2,337,000 um2.

Macro slots and channels
------------------------

The side strips are about 10 to 14 um wide, narrower than a row that could hold a tap beside the
5 um keep-out, so they hold no cells and carry only the routes to the macros' outer pins. The rest
of the width is the band. The outer edge of each column stands 0.92 um inside a multiple of 6.9 um,
the global router's cell size, so that the address pins on that edge lie in a cell that is mostly
free. The height left beside the four macro rows is shared by the measured load of each space, in
shares of 0.4 (south strip), 0.8 (channel ab), 1.2 (channel bc), 1.0 (channel cd) and 0.6 (north
strip). A macro's top edge lies 0.8 um above a multiple of 6.9 um, which moves each row by up to
3.45 um from its share, so the spaces as placed differ from the shares.

================= ================ ==================
Space             Plan             As placed
================= ================ ==================
West strip        25 um            9.66 um
East strip        25 um            13.8 um
Band              220 um           208.38 um
Channel ab        90 um            57.9 um
Channel bc        90 um            99.3 um
Channel cd        90 um            78.6 um
South strip       45 um            34.0 um
North strip       45 um            46.9 um
================= ================ ==================

The macro's read port (``dout1``) is on its north edge in orientation R0 and its write data
(``din0``) and port-0 read data (``dout0``) on its south edge. MX reverses them. The two banks of
coefficient words 0 and 1 face each other across channel ab, so each word's bank multiplexers stand
between its two banks. Bank 0 of word 2 reads into channel bc, where the canceller and the adapter
take the word and the bank multiplexers of word 2 stand, and writes from channel cd; bank 1 of word
2 reads into cd. With bank 0 reading into cd as well (run S7), its read data, forwarding and bus
reads crossed row C beside a full east strip and went round through the band and channel ab, which
made the slew misses of S7 (runs R65 to R72). The profile banks face their write edges into channel
cd, because the detector's write-back is its longest path and a profile bank writing from the north
strip missed it by 0.63 ns (run R55).

========== ========================================= =========================================
Row        West column                               East column
========== ========================================= =========================================
D (north)  profile bank 1, R0 (writes into cd)       coefficient bank 1, word 2, MX (reads cd)
C          profile bank 0, MX (writes into cd)       coefficient bank 0, word 2, MX (reads bc)
B          coefficient bank 1, word 0, MX (reads ab) coefficient bank 1, word 1, MX (reads ab)
A (south)  coefficient bank 0, word 0, R0 (reads ab) coefficient bank 0, word 1, R0 (reads ab)
========== ========================================= =========================================

The script finds the macros by their master and places each by a pattern on its instance name.
Every macro has a keep-out of 5 um, and the cell rows are cut around it. Row pieces narrower than
14 um are dropped, because they could not hold a tap. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are
placed at a distance of 14 um.

Soft placement blockages cover the outer mouth of each channel, from the core edge to 60 um inside
the macro column. The band-side 150 um of each channel carries a partial blockage that limits
global placement to 30% density there, because the cells that crowded those mouths left no tracks
for the buses entering the band. Taps and cells that legalization moves may still stand in either.
DEF can't hold a blockage that is both soft and partial, so the DEF of each stage leaves the partial
ones out. The choice of each of these settings is recorded in ``runs/closure_48.rst``.

Pins
----

Pins are placed by name in a fixed order, buses with the most significant bit first. The side pins
are on met3 and are centred on the mouth of channel bc. The north pins are on met2 and are centred
over the band. Their pitch is 1.84 um, or less where the band is narrower than the row of pins. The
current outline gives the full 1.84 um.

======= ====== ============================= ======================================================
Edge    Layer  Order                         Pins
======= ====== ============================= ======================================================
West    met3   north to south, 2.72 um       ``fb_valid``, ``fb_index[8:0]``, ``fb_sample[13:0]``
East    met3   north to south, 1.36 um       ``eq_valid``, ``eq_index[8:0]``, ``eq_sample[13:0]``,
                                             ``err_valid``, ``err_index[8:0]``, ``err_value[13:0]``,
                                             ``tm_valid``, ``tm_index[8:0]``, ``tm_drop``
North   met2   west to east, up to 1.84 um   ``dsp_clk``, ``dsp_rst_n``, ``scan_mode``, ``scan_en``,
                                             ``scan_in[7:0]``, ``scan_out[7:0]``, ``hclk``,
                                             ``hresetn``, ``hsel``, ``htrans[1:0]``, ``hwrite``,
                                             ``hsize[2:0]``, ``hready``, ``haddr[11:0]``,
                                             ``hwdata[31:0]``, ``hrdata[31:0]``, ``hreadyout``,
                                             ``hresp``, ``irq``
======= ====== ============================= ======================================================

Power grid
----------

The supply nets are ``vccd1`` and ``vssd1``, which also join the macros' supply pins of the same
names. Signals use met1 to met4 only.

======= ================== ======== =========== ======== =================================
Layer   Shape              Width    Pitch       Offset   Joins
======= ================== ======== =========== ======== =================================
met1    rails on the rows  0.48 um  row height           cells
met4    straps north-south 1.6 um   165.6 um    27.6 um  met1 rails, met5 straps
met5    straps east-west   3.2 um   50.0 um     25.0 um  met4 straps, macro supply stripes
======= ================== ======== =========== ======== =================================

The met4 straps were at 55.2 um, where the grid used a thirtieth of its IR budget and its straps
and via stacks took tracks in every channel. At 165.6 um the band keeps one strap of each net, and
no rail end is more than about 112 um from a strap, which adds about 0.1 mV of drop.

The met5 straps run from the west edge of the die to the east edge, across the macros, at a pitch
of 50 um, which is the chip's strap pitch that they continue. They are the block's supply pins.
Each macro is crossed by about eight of them, and each crossing over the macro's met4 supply
stripes gets a via. The met4 straps are cut around the macros and their keep-outs.

Scan
----

After the floorplan every register becomes its scan twin with ``SCE`` on ``scan_en``. After the
first global placement the registers are stitched into eight chains by location. Chains 0 to 6
hold the ``dsp_clk`` registers in seven slices of equal count from west to east, and chain 7 holds
the ``hclk`` registers. Each slice runs south in bands of 20 um along its western half and back
north along its eastern half, so both ends of a chain lie near its pins on the north edge. No
chain ends on a synchronizer's first stage. The chains are listed in ``build/flow/scan_chains.txt``.

Port buffers
------------

After the chains are stitched every input and output port gets a ``sky130_fd_sc_hd__buf_4`` of its
own, so that no port meets logic directly. The clock ports are left out because each of them starts
its own tree. An input that the buffering step leaves out gets its buffer from ``insert_buffer``.
The placement stage and the finish stage both check that every load of an input port and the driver
of every output port is a cell with one input and one output (a buffer, inverter or delay cell), and
stop otherwise. Antenna diodes on a port net are not counted.

Clock tree
----------

Each clock gets its own tree from its north pin, built from ``sky130_fd_sc_hd__clkbuf_4``, ``_8`` and
``_16`` without inverters, with a root buffer of ``clkbuf_16``. The tree builder aims at a slew of
0.17 ns at the slow corner, limits register clock pins to 0.19 ns there, and holds the skew to
0.25 ns. Tree cells stand at most 300 um apart. The trees behind the clock gates of the notch state
table drive registers spread over about 600 by 450 um, and without that spacing their upper nets
reached 0.61 ns of slew at the slow corner once routed, against the constraints' 0.5 ns. The
spacing deepens the tree to about 14 levels. At the 48% outline the mean insertion delay of
``dsp_clk`` is 4.68 ns at the slow corner (2.66 ns at the typical one). Clock nets are routed on met3
and met4 only, whose resistance the estimates of the tree assume.

The SRAM clock pins (``clk0`` and ``clk1`` of every macro) are taken off ``dsp_clk`` before the tree is
built, because the tree builder would otherwise give them an early tree of their own. Once the
register tree stands, each pin gets a ``clkbuf_4`` of its own beside it. That buffer is fed from the
net that feeds the nearest ungated register leaf, so the macro is clocked at the depth and latency of
the registers around it.

A clock gate (``sky130_fd_sc_hd__sdlclkp``) is clocked ahead of its registers by the delay of the
tree behind it. A gate whose registers are spread over the band was clocked about 1.4 ns before
them, which its enable path loses, and at 36% utilization such an enable missed setup by 0.395 ns
after routing. The tree builder therefore copies each gate once for each cluster of its registers
and places the copy beside them. The copies shorten the trees behind the gates, but the worst gate
is still clocked about 1.5 ns before the register that launches its enable, and these enables and
the notch state reads are the worst setup paths of the 48% layout.

After the tree the constraints are read again, so that the port delays count from the mean clock
arrival at the registers. Setup is then repaired at the slow corner (``ss_100C_1v60``) with a margin
of 0.2 ns, which routing uses up in part, and hold at the fast corner (``ff_n40C_1v95``) with a
margin of 0.1 ns. The SRAM has only its typical view, which serves both corners under the 10% derate
of the constraints.

``scripts/clock_report.tcl`` measures the routed tree on extracted wires, one corner at a time. It
requires that every register of a clock lies within the tighter of 3% of the period and 500 ps of
the clock's mean arrival (0.384 ns for ``dsp_clk`` and 0.5 ns for ``hclk``), that every SRAM clock
pin lies within the same bound of the register mean, that no clock pin has a slew above 145 ps at
the typical corner, and that no pin on a clock net breaks the constraints' slew limit. The 145 ps
bound keeps 5 ps below the specification's 150 ps, because sign-off's extraction read clock-pin slew
about 1% above the router's (150.28 ps against 149 ps on the same layout); on the layout of run S8
it read 135.4 ps where the router read 140 ps, so the gap has either sign. Given a placed design
without a tree, the report fails.

Once routed at the 48% outline, the inner nets of the gated trees of the notch state table read 0.3
to 0.46 ns of slew at the slow corner, a clock pin read 147 ps at the typical corner and a notch
register lay 0.411 ns after the mean. The ECO stage therefore measures the extracted tree in up to
two rounds. A leaf net slower than 0.20 ns at the slow corner, an inner net slower than 0.30 ns and
the clock path of a register more than 0.34 ns after the mean each get the next larger clock buffer,
and only the resized buffers and their row neighbours move. On the layout of run S7 this resized 42
buffers and left the worst register 0.321 ns from the mean and the worst clock pin at 135 ps.
The tree builder's copies of a clock gate keep the gate's size, so a copy that is too slow takes the
next larger gate (``sdlclkp_1`` to ``_2`` to ``_4``): one copy of a detector slot gate drove two tree
buffers 90 um away with 0.552 ns of slew at ss in run R70. A leaf net whose driver is already the
largest clock buffer, and whose clock pins lie partly more than 150 um from it, gives those far pins
to a copy of the driver placed beside it on the same input net, so that each copy drives part of the
wire and the registers keep their arrival. On the layout of run S8 the rounds resized 20 buffers
and gates and copied one leaf buffer, whose ten registers had read 147 ps at tt, and left the worst
register 0.334 ns from the mean at ss and the worst clock pin at 140 ps at tt.

Routing
-------

Signals are routed on met1 to met4 and clocks on met3 and met4. Met5 carries only the supply
straps. Antennas are repaired on the global routes with a margin of 30% below the kit's ratios, and
the SRAM inputs count because the run-time copy of the macro's LEF gives each of them a gate area.
After detailed routing and the repair on extracted routes, the antenna rules are checked again, and
up to four rounds of repair and detailed routing follow until no net breaks them. The finish stage
checks once more and stops on any violation.

The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` a gate area of 0.4347 um2 besides
its diffusion area. Read so, each diode added by repair counts as a gate on its net and lowers the
net's antenna ratio, and the flow's check passed eight nets that sign-off, whose view of the cells
gives the diode no gate area, failed on met4 (for example a ratio of 11,203 against 2,948 at the
reset synchronizer). The floorplan stage therefore reads a run-time copy of the cell LEF under
``build/flow`` in which the diode has its diffusion area only. On the layout that sign-off failed,
the flow's check with that copy finds the same eight nets.

Decap cells
(``sky130_fd_sc_hd__decap_3`` to ``_12``) fill the rows before detailed routing, since decap cells
added after it can break spacing to the wires. ``fill_1`` and ``fill_2`` close the gaps that no decap
cell fits.

Detailed routing starts only when the global route has no overflow. Over the macros met1 to met3 are
blocked and met4 is free only in a margin of about 100 um on either side of each macro, so nearly all
routing runs in the band, the channels and the strips, which are a third of the core.

Every stage estimates wire parasitics with the rules that the router's extraction derives from the
technology LEF, because the single-layer values of met2 and met4 gave 25 to 50% less capacitance
than extraction of the routed design. Under the single-layer values the routed design read a setup
slack of +0.449 ns, and extraction of the same routes read -3.604 ns on 463 endpoints, 201 of them
clock gate enables. After detailed routing, setup, hold and slew are repaired on the extracted
routes, and each round is routed and extracted again. Slew and load are repaired 20% and 10% inside
their limits on the global routes. On detailed routes the repair works to 0.42 ns on data pins and
0.2 ns on clock pins at the slow corner, because sign-off's extraction read 0.546 ns on a net of
893 um where the router's read 0.474 ns. The routed results below come from the same
extraction. Sign-off extracts with its own rules, so they are estimates. The SRAM figures rest on
its typical view only.

=============================================== ==================== ====================
Result after routing (extracted, ``func`` mode)  ``dsp_clk``          ``hclk``
=============================================== ==================== ====================
Setup slack at ``ss_100C_1v60``                  +0.341 ns            +3.577 ns
Hold slack at ``ff_n40C_1v95``                   +0.071 ns            +0.130 ns
=============================================== ==================== ====================

========================================== ===========================================
Quantity                                   Routed design at 48% (layout of run S8)
========================================== ===========================================
Cells, without taps, decap and fill        42,483
Cell area, without taps, decap and fill    473,105 um2 (63.4% of the core outside the macros)
Wire length                                2.49 m
Router violations                          0
Antenna violations                         0
Pins over the slew limit                   0
Worst clock-pin slew at ``tt_025C_1v80``   140 ps
========================================== ===========================================

Sign-off reads a setup slack of +0.367 ns and a hold slack of +0.080 ns on this layout, and no pin
over a limit (run S8). In run S7 its extraction read -0.040 ns from ``u_profile_mem.s3_index[7]``
to ``u_notch.tm_index[0]`` where the router read +0.220 ns, and 46 pins over the slew limit at the
slow corner. Both came from nets between channels cd and bc of the east column: the read data,
forwarding and bus reads of bank 0 of word 2, which read into cd then, and the read data of bank 1,
found the east strip beside row C full and went round through the band, channel ab and the east
strip beside row B, up to 2.9 mm long and partly on met1 and met2. The routing stage's repair on
extracted routes left 81 such pins and the longer repair of the ECO stage 47, and repeaters placed
in the band where those wires passed made timing worse. Bank 0 of word 2 now reads into bc, and the
nets whose pins lie on both sides of a macro row (442 at the ECO stage) keep to met3 and met4, whose
resistance per micron is a fifth of met1's and met2's; sign-off and the router then agree on setup
within 0.03 ns (``runs/closure_48.rst``, R65 to R72).

In ``shift`` mode the router reads a setup slack of +19.670 ns for ``dsp_clk`` and +32.677 ns for
``hclk``, and the hold slacks equal those of ``func`` mode.

A last stage after the finish stage works on the routed database. It first resizes clock buffers as
described under Clock tree, then repairs timing and limits on the extracted routes in up to eight
rounds, and then swaps every ``sky130_fd_sc_hd__and2_0`` for ``sky130_fd_sc_hd__and2_1``. The
n-implant cut of ``and2_0`` has an arm 0.16 um inside its edge, and beside a decap, buffer or
``o21ai`` cell whose cut rises at the shared edge it leaves a slot narrower than the kit's 0.27 um
spacing (rule npc.2). The two cells have the same outline and pins. An edit that needs room takes
the fill out and the decap cells around the edited cells, legalizes only the edited cells and their
row neighbours, fills the gaps again and routes the touched nets again. Antennas on the new wires get
diodes, and the stage stops on any router or antenna violation or on negative setup or hold slack
after extraction. Synthesis and repair still use ``and2_0``, because leaving it out changed the
placement enough that the global route overflowed. The GDS, the reports, the views and sign-off read
this stage's database.

Routing at the specification's utilization
------------------------------------------

On the floorplan of the 38% outline moved to 48% the global route overflowed by 7,177. The
measurement of ``make route-measure`` showed where the wire went and where the tracks ran out, and
each change of the floorplan above answers one measured cause: the routing-only side strips and the
sparser met4 grid (2,195), the banks of each word across one read channel (1,499), the free height
by load (428), the partial blockages at the band-side mouths (2), the outer macro edges on the gcell
grid (0) and the profile banks writing into channel cd, which gave the detector's write-back its
slack back. ``runs/closure_48.rst`` gives each run with its overflow by region, and the variants that
were tried and not kept.
