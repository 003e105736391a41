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
for the buses entering the band. The band-side 150 um of the north strip above each column carries
the same partial blockage, because the strip's cells crowded the gcells where it meets the band.
Taps and cells that legalization moves may still stand in either.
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

Clock distribution
------------------

``dsp_clk`` enters at its north pin, 75 um west of the band's centre line, and reaches 6,861
registers, 58 clock gates and 16 SRAM clock pins. Release 1.3 left the whole tree to the tree builder,
which clocked the registers 5.25 ns after the pin at the slow corner and spent 12 mW on it. Release
1.4 builds the upper levels by script from the floorplan and leaves only the clusters below them to
the tree builder. ``hclk`` keeps the tree builder's tree, since it clocks 114 registers near its pin.

Sinks
~~~~~

The registers lie where the logic of each unit is placed. Most of them are behind the clock gates
of the RTL, and the large gates (``u_input``, ``u_canceller``, ``u_adapter``, ``u_detector`` drain)
each drive 500 to 1,100 registers spread over half the core or more.

=================== ==================== ================== ===================
Space               Ungated registers    Gated registers    SRAM clock pins
=================== ==================== ================== ===================
Band                325                  3,909
North strip         8                    581                 2
Channel cd          274                  52                  4
Channel bc          304                  503                 4
Channel ab          264                  328                 4
South strip         7                    306                 2
=================== ==================== ================== ===================

Figures are from the placed design of release 1.4's netlist. SRAM clock pins lie at the corners of
the macros, on the channel edges.

Stage delay
~~~~~~~~~~~

A ``clkbuf_16`` driving another through a straight wire at the slow corner (``ss_100C_1v60``), with
the estimates of the flow (met4, extraction rules of the router):

======== ============ ============ ==============
Wire     Stage delay  Input slew   Delay per mm
======== ============ ============ ==============
200 um   0.261 ns     0.095 ns     1.31 ns
300 um   0.288 ns     0.120 ns     0.96 ns
400 um   0.314 ns     0.140 ns     0.79 ns
500 um   0.333 ns     0.157 ns     0.67 ns
600 um   0.361 ns     0.181 ns     0.60 ns
======== ============ ============ ==============

Longer stages cost less per mm, but above 500 um the slew passes the tree builder's aim of 0.17 ns.
Stages of the upper levels are therefore at most 500 um long.

Structure
~~~~~~~~~

``flow/clock_distribution.tcl`` builds the distribution from the pin down to the registers, and the
tree builder builds only the ``hclk`` tree. The script finds the macros, the band and the spaces
between the macro rows by query, and the sinks from the placed netlist.

1. The core is cut into regions. The band is cut into eight segments of equal height. Outside the
   band, each strip and channel is cut into a west and an east half. A sink in the band belongs to
   its segment, and any other sink to the half of the space nearest to it.
2. In each region, the registers of each clock gate are halved across their longer side until every
   cluster holds at most 72 registers within a span (width plus height) of 250 um. The gate itself
   serves its largest cluster, and every other cluster gets a copy of the gate with the same enable
   and test enable, placed at the centre of its registers. Registers of a region with fewer than
   four of the gate's registers join its nearest cluster. A cluster is then halved further until
   its registers need at most four leaves (step 3) and span at most 250 um, so that the gate drives
   at most four leaf buffers near it (run B9 showed copies whose leftover registers had stretched
   them across a macro row, at up to 0.74 ns of slew). Ungated registers are clustered in the same way, and each of their clusters gets a
   ``clkbuf_8`` driver in place of a gate, so that every register lies one leaf below a gate or a
   driver.
3. The registers of each gate, copy or driver are halved again into leaves of at most 24 registers
   within 120 um. A leaf buffer at the centre of each takes the smallest of ``clkbuf_4``, ``_8``
   and ``_16`` whose load limit (0.031, 0.054 and 0.093 pF, 0.17 ns of slew at ss) holds the
   leaf's estimated load, its pins at 1.8 fF and a Steiner estimate of its wire at 0.3 fF a
   micron, the routed value of clock wire on met3 and met4 with its vias down to the pins. A leaf
   over the largest limit is halved again.
4. The gates and drivers of each region are grouped into groups of at most 16 within 200 um. A
   tap at the centre of each group drives it, sized like a leaf with clock pins of 4.3 fF.
5. A ``clkbuf_16`` beside the pin starts a spine down the band's centre line, with a ``clkbuf_16``
   node at the centre height of channels cd, bc and ab and of the south strip. Its stages are at
   most 560 um long.
6. Each tap belongs to the zone of the space whose centre height is nearest to it. The taps of the
   south zone hang on the last spine node. In every other zone a chain of pad buffers stands beside
   the spine node, and its last pad drives branch buffers, each at the centre of at most four taps
   within 400 um.
   The number of pads makes up the spine's later arrival at the south node, less the branch stage
   (0.35 ns) and a margin of 0.3 ns, at 0.214 ns a pad, and is at least one.
7. After the distribution stands, the arrivals are estimated on the placement. Each tap whose registers
   are clocked early gets ``clkbuf_4`` pads at its input (0.19 ns each), until the mean arrival of
   its registers matches the 80th percentile of the taps' means.
8. The SRAM clock pins are taken off the clock before the distribution is built. Each gets a
   ``clkbuf_4`` leaf beside the pin, outside the macro's keep-out, and a driver of its own, which
   joins the tap of its region like a gate, so that the macro is clocked at the depth of the
   registers around it.

The enables of the gate copies are the gates' own enable nets, which the copies share, so these
nets are buffered (``repair_design``) before the timing repair after the clock stage.

The upper levels (spine, pads, branches and taps) are kept from resizing. After routing, the ECO
stage first takes out any buffer that the routing stage's repair put on a gated clock net (on the
layout of run B14 two, one of which put 70 registers 0.48 ns after the mean at ss), and gives an
upper buffer that reads over 0.42 ns of slew at ss a copy on the same input for the half of its
loads further away, in the nearest free row stretch within 100 um, or failing that within 300 um
towards those loads. It then balances the distribution on the routed wires at ss, in three rounds
that are each routed and extracted again (``runs/clock_1_4.rst``, trials X1 to X13):

- a tap whose registers stand more than 0.2 ns after the register mean loses balance pads (about
  0.27 ns each at ss);
- a gate or driver whose registers stand more than 0.35 ns after the mean takes its clock from the
  input of the buffer in front of it, where its enable keeps 0.4 ns of setup slack beyond the
  skipped stage, the higher net's driver reads under 0.25 ns of slew and the net has taken no more
  than two such gates in the round;
- a ``clkbuf_4`` or ``clkbuf_8`` leaf whose registers stand more than 0.25 ns after the mean takes
  the next size where its row has room; one with no room that stands more than 0.3 ns after the
  mean hands its registers to a sibling leaf of at least its size on the same driver, within
  150 um and earlier by 0.02 ns, and goes, where a line fitted to the round's leaves (output slew at
  ss against the load of the net, for each size) keeps the sibling under 0.2 ns with the leaf's load
  and the wire between them (run B16: the two latest registers of B15, 0.395 ns after the mean
  behind a light leaf, went to a sibling, and the worst register stands 0.341 ns from the mean);
- an SRAM clock pin more than 0.2 ns before the mean, or a gate or driver whose registers stand
  more than 0.2 ns before it, gets ``clkbuf_4`` pads in front of it, as many as the setup slack of
  the paths that start behind it allows with 0.3 ns to spare; where none is allowed, a driver and
  its leaves take the next smaller clock buffer.

``hclk`` keeps the tree builder's tree.

Expected insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~

The spine reaches its south node in five stages of about 0.4 ns (1.6 ns from the pin buffer's
input), because each stage drives about 480 um of wire and the next zone's first pad. Below the
south node come the tap (about 0.4 ns), the gate (about 0.4 ns) and the cluster tree (one level in
most clusters). On the placement's estimate, with the 5% late derate of the constraints, the
structure of trial T8 gave a mean of 3.36 ns at the slow corner, registers from 3.04 to 3.68 ns and
SRAM clock pins from 3.26 to 3.67 ns. Routed and extracted, runs B3 and B4 read 3.48 and 3.44 ns
(sign-off's ``clock_latency_ns`` 3.61 and 3.56 ns), against 4.91 ns for the tree builder's tree of
run B0. The trees behind the gates are built only below clusters of at
most 24 registers, against up to 1,083 behind one gate in release 1.3, where the gates were clocked
up to 1.5 ns ahead of their registers.

Timing after the tree
~~~~~~~~~~~~~~~~~~~~~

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

The ECO stage measures the extracted tree in up to two rounds. A leaf net slower than 0.20 ns at
the slow corner, an inner net slower than 0.30 ns and the clock path of a register more than
0.34 ns after the mean each get the next larger clock buffer or gate, and only the resized cells and
their row neighbours move. A leaf net whose driver is already the largest clock buffer, and whose
clock pins lie partly more than 150 um from it, gives those far pins to a copy of the driver placed
beside it on the same input net. These rounds were written for the tree builder's tree of release
1.2, where they resized 20 to 42 cells. On the distribution above they resized 87 clock cells in run
B5, whose leaves had been sized for too little wire, and 56 in run B8, and both runs then missed
setup by 1.4 to 2.2 ns, so ``eco_clock_rounds`` is 0 for this distribution (``runs/clock_1_4.rst``).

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
