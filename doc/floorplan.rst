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
the core area outside the macros. The specification asks for 48%, at which the global route of the
current netlist overflows (see Routing at the specification's utilization below). The outline is
therefore set at 38%, the densest step at which the global route has no overflow, and the floorplan
check reports the miss against 48%. The core aspect ratio (height over width) is 1.6. The core area
is the macro area plus the cell area divided by 0.38. The core width and height are rounded up to
whole sites (0.46 um) and rows (2.72 um), and the die adds a margin of 10.12 um at the sides and
10.88 um at the top and bottom for the pins.

=========================================== ================ ===================
Quantity                                    Plan (48%)       Current netlist (38%)
=========================================== ================ ===================
Cell area after scan swap                   440,000 um2      357,021 um2
Macro area (8 x 479.78 x 397.5 um)          1,525,700 um2    1,525,700 um2
Core area                                   2,442,400 um2    2,468,584 um2
Core width x height                         1,236 x 1,977 um 1,241.54 x 1,988.32 um
Die width x height                                           1,261.78 x 2,010.08 um
Utilization measured by the floorplan check                  37.87%
=========================================== ================ ===================

The netlist has 27,359 cells from synthesis and 6,959 registers, all swapped to scan registers.
The outline was fixed at RTL freeze (commit 76fb6f1) by setting ``frozen_core_width`` and
``frozen_core_height`` in ``flow/settings.tcl`` to the values above.

Macro slots and channels
------------------------

The width left beside the two macro columns goes to two side strips (9.26% of it each) and the band
between the columns. The height left beside the four macro rows goes to three channels and to a
strip along the south and north edges of half a channel each. These shares give the plan's 25 um
strips, 220 um band, 90 um channels and 45 um edge strips at the plan's cell area.

================= ================ ==================
Space             Plan             Current netlist
================= ================ ==================
Side strips       25 um            26.1 um
Band              220 um           229.8 um
Channels          90 um            99.6 um
Edge strips       45 um            49.8 um
================= ================ ==================

Rows A and C stand in orientation R0 and rows B and D in MX. The macro's read port (``dout1``) is
on its north edge in R0 and its write data (``din0``) on its south edge, so rows A and B read into
channel ab, rows C and D read into channel cd, and rows B and C write from channel bc.

========== ============================= =============================
Row        West column                   East column
========== ============================= =============================
D (north)  coefficient bank 1, word 0    coefficient bank 1, word 1
C          profile bank 1                coefficient bank 1, word 2
B          profile bank 0                coefficient bank 0, word 2
A (south)  coefficient bank 0, word 0    coefficient bank 0, word 1
========== ============================= =============================

The script finds the macros by their master and places each by a pattern on its instance name.
Columns lie on the site grid. A macro's top edge lies 0.8 um above a multiple of 6.9 um, the
global router's cell size, which is where columns of these macros have routed. Every macro has a
keep-out of 5 um, and the cell rows are cut around it. Row pieces narrower than 14 um are dropped,
because they could not hold a tap. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed at a
distance of 14 um.

Soft placement blockages cover the six channel mouths, from the core edge to 60 um inside the
macro columns, over the height of each channel. They keep logic out of the places that every route
into a channel must cross. Taps and cells that legalization moves may still stand there.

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
met4    straps north-south 1.6 um   55.2 um     27.6 um  met1 rails, met5 straps
met5    straps east-west   3.2 um   50.0 um     25.0 um  met4 straps, macro supply stripes
======= ================== ======== =========== ======== =================================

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
spacing deepens the tree to 14 to 16 levels and raises the insertion delay to about 5.2 ns at the
slow corner. Clock nets are routed on met3 and met4 only, whose resistance the estimates of the
tree assume.

The SRAM clock pins (``clk0`` and ``clk1`` of every macro) are taken off ``dsp_clk`` before the tree is
built, because the tree builder would otherwise give them an early tree of their own. Once the
register tree stands, each pin gets a ``clkbuf_4`` of its own beside it. That buffer is fed from the
net that feeds the nearest ungated register leaf, so the macro is clocked at the depth and latency of
the registers around it.

A clock gate (``sky130_fd_sc_hd__sdlclkp``) is clocked ahead of its registers by the delay of the
tree behind it. A gate whose registers are spread over the band was clocked about 1.4 ns before
them, which its enable path loses, and at 36% utilization such an enable missed setup by 0.395 ns
after routing. The tree builder therefore copies each gate once for each cluster of its registers
and places the copy beside them, which makes the 58 gates of synthesis 193. The copies shorten the
trees behind the gates, but the worst gate is still clocked 1.5 ns before the register that launches
its enable, and that enable meets setup by 0.445 ns after routing because repair has shortened its
path.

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
about 1% above the router's (150.28 ps against 149 ps on the same layout). Given a placed design
without a tree, the report fails.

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
Setup slack at ``ss_100C_1v60``                  +0.195 ns            +3.813 ns
Hold slack at ``ff_n40C_1v95``                   +0.067 ns            +0.101 ns
=============================================== ==================== ====================

========================================== ===========================================
Quantity                                   Routed design at 38%
========================================== ===========================================
Cells, without taps, decap and fill        43,639
Cell area, without taps, decap and fill    478,003 um2 (50.7% of the core outside the macros)
Wire length                                2.78 m
Router violations                          0
Antenna violations                         0
Slew violations                            0
Worst clock-pin slew at ``tt_025C_1v80``   142 ps
========================================== ===========================================

In ``shift`` mode the setup slack is +18.477 ns for ``dsp_clk`` and +32.913 ns for ``hclk``, and the
hold slacks equal those of ``func`` mode.

The placement, routing, antenna, electrical, clock and slack checks of sign-off pass on this layout.
Its own extraction reads a worst setup slack of +0.010 ns, on the path from ``scan_in[6]`` to the
first register of its chain in ``func`` mode, and +0.172 ns between registers of ``dsp_clk``. The
scan input paths lost most, because the deeper clock tree adds about 1 ns of insertion delay at the
typical corner (a mean of 3.13 ns against 2.14 ns), on which the constraints' 5% derates act. Its
worst hold slack is +0.087 ns and its worst clock-pin slew at the typical corner 141.3 ps.

A last stage after the finish stage swaps every ``sky130_fd_sc_hd__and2_0`` for
``sky130_fd_sc_hd__and2_1`` on the routed database. The n-implant cut of ``and2_0`` has an arm
0.16 um inside its edge, and beside a decap, buffer or ``o21ai`` cell whose cut rises at the shared
edge it leaves a slot narrower than the kit's 0.27 um spacing (rule npc.2). The two cells have the
same outline and pins, so no cell moves and the fill is kept. Only the nets on the swapped cells are
routed again, and the stage stops on any router or antenna violation or on negative setup or hold
slack after extraction. Synthesis and repair still use ``and2_0``, because leaving it out changed the
placement enough that the global route overflowed. The GDS, the reports, the views and sign-off read
this stage's database.

Routing at the specification's utilization
------------------------------------------

At 48% the global route ends with an overflow of 4,745 tracks. The shortage is spread over the
whole block rather than held in one place. A quarter of the die, which is most of the area outside
the macros, asks for more than the router can fill. A separate global route of the same placement
ended with 4,620, spread evenly over met1 to met4 (1,005, 1,323, 1,321 and 971). On the congestion
map the band is over capacity over nearly its whole height, and so are the middle of every channel
and both side strips. More than half of the overflow (2,689) lies on gcells that cover the edges and
the met4 margins of the macros, where the router pushes routes that find no room between them.

================ ========== ========================================================
Region           Overflow   Cells in the region (largest groups of named registers)
================ ========== ========================================================
Macro edges      2,689      none
West strip       499        detector, input
North strip      462        notch table, bus bridge, bus interface
Channel cd       454        detector, notch table
Channel bc       445        coefficient and profile tables, input, adapter
East strip       190        notch table, adapter, canceller
South strip      6          adapter, input
================ ========== ========================================================

Three changes were tried at 48%, each against one cause that the congestion map suggested. None
reduced the overflow.

================ ============================================================== =========
Change           What was placed or set, and the cause it addressed             Overflow
================ ============================================================== =========
None             Reference run                                                  4,745
Notch region     A region at the top of the band for the notch table, bus       102,898
                 bridge, bus interface and settings, against notch registers
                 spread along the north strip and over channel cd
Padding          Routability-driven placement with a density cap of 0.70 and    5,373
                 one site of padding on each side of every cell, against cells
                 packed into the band and channels
Mirrored column  The west column mirrored, so that its port 0 address pins face 5,963
                 the band rather than the narrow west strip
================ ============================================================== =========

The region held the notch's registers together, but its logic connects to the whole data path, and
the placed wire grew from 2.22 m to 3.10 m. Padding cut the overflow of the west strip from 499 to
282 and raised that of channel cd to 585 and of the east strip to 345. Mirroring cut the west strip
to 361 and raised the north strip to 638 and channel cd to 612. No change lowered the total, because
the demand exceeds the room everywhere outside the macros, and the outline must grow. At 40% the
global route overflows by 1,932 tracks (9 with the single-layer estimates of the earlier flow, which
left fewer repair buffers). At 38% it has no overflow, and detailed routing closes with no
violation.
