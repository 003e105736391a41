Integration notes
=================

The NLC is one hard block, ``nlc``, with its eight SRAM macros inside. It sits
between the analysis filter bank on its west side and the equalizer and
tone-map builder on its east side, and software reaches it over AHB-Lite.
Ports and registers are given in :doc:`interface` and the floorplan in
:doc:`floorplan`. Tables that depend on the layout are written by
``make views-commit`` from the build of the routed database, and each names
the run that made it.

Views
-----

``make views`` builds every view from the routed database
``build/flow/9_eco.odb``, one router session a view, and then runs the view
check below. ``make views-commit VIEWS_RUN=<run>`` copies the LEF abstract and
the three timing models into ``views/`` and rewrites the layout's tables in
these notes. The committed views are listed under ``[[rebuilt]]`` in
``signoff/nlc.toml``, so every sign-off run holds them equal to the views that
``make views`` has just built from the layout, the models to within 1%.

=========================  ===============  ====================================================
File                       Kept in          Content
=========================  ===============  ====================================================
nlc.lef                    ``views/``       abstract of the block
nlc_MODE_ss_100C_1v60.lib  ``views/``       timing model of MODE at ss, 1.60 V, 100 C
nlc_MODE_tt_025C_1v80.lib  ``views/``       timing model of MODE at tt, 1.80 V, 25 C
nlc_MODE_ff_n40C_1v95.lib  ``views/``       timing model of MODE at ff, 1.95 V, -40 C
nlc.gds                    ``build/views``  layout with the SRAM layouts merged, its pin shapes
                                            drawn on datatype 20 as well as on the pin datatype
                                            16, so that the top's wires reach them
nlc.v                      ``build/views``  routed gate-level netlist
nlc_power.v                ``build/views``  the same with the vccd1 and vssd1 ports and the
                                            cells' supply pins
nlc_func.sdc               ``build/views``  constraints of the functional mode
nlc_shift.sdc              ``build/views``  constraints of the scan shift mode
nlc_capture.sdc            ``build/views``  constraints of the scan capture mode
nlc_ss_100C_1v60.spef      ``build/views``  parasitics with the kit's maximum wire rules
nlc_tt_025C_1v80.spef      ``build/views``  parasitics with the kit's nominal wire rules
nlc_ff_n40C_1v95.spef      ``build/views``  parasitics with the kit's minimum wire rules
=========================  ===============  ====================================================

The abstract lists the signal pins in the order of the port tables of
:doc:`interface` (filter bank, equalizer, equalizer error, mask stream, AHB,
interrupt, clocks, resets and scan), each bus from its most significant bit,
and then the supply pins vccd1 and vssd1. The router writes the pins in an
order of its own, so ``scripts/order_lef.py`` sorts the pin blocks by those
tables and stops if a port is missing from either. The abstract obstructs li1
to met4 over the whole outline. It has no obstruction on met5, which holds only
the supply straps, so that the chip's straps can continue them.

The constraints are written after the clock tree is built. Their port delays
therefore refer to the register clock pin nearest the mean arrival of the
port's clock, which gives the budgets under Port budgets.

There is a timing model for each mode (func, shift and capture, the MODE of
the file names above) at each corner, nine in all, and the top times each of
its modes against the block's model of the same mode. Each is written in a
session of its own, with its own corner alone and from that corner's
parasitics, because with several corners loaded every model takes the slow
corner's clock-to-output. The port drivers of the constraints are left out, so
that no arc counts a driving cell. htrans[0], which the slave never reads, has
no arc in any model. The func models hold scan_en and scan_mode low, so those
two ports have no arcs there. The shift models hold scan_mode high and leave
scan_en free, so scan_en has setup and hold arcs against both clocks at 50 ns.
The capture models hold scan_en low and scan_mode high, so dsp_rst_n has
recovery and removal arcs against dsp_clk. The setup and hold arcs of the
inputs include the constraints' 5% derate, and the clock-to-output arcs of the
outputs do not, so the top's own derate on the block's cell covers them. A
model holds no date, and two builds from the same database give equal files.

In func and shift dsp_rst_n is bounded in the block by a path delay of one
dsp_clk period that leaves out clock latency, which a Liberty arc cannot
express. The func and shift models time it as a setup arc against dsp_clk,
which counts the clock's insertion delay and so allows the top more than the
block's bound. The top must bound it as
described under Resets.

View check
~~~~~~~~~~

The view check runs at the end of ``make views`` and on its own as
``make views-check``. Each view is read back by the program that the top uses
for it: the abstract and the netlist by the router, the constraints and the
models by static timing against the routed netlist.

=============================== ===============================================================
Check                           Requirement
=============================== ===============================================================
file_*                          every view is present and not empty
lef_ports, lef_order,           the signal pins equal the netlist's ports and follow the
lef_directions                  interface tables in order and direction, with the supplies last
lef_edges                       each pin lies on the edge and layer of the floorplan's pin
                                table, in that table's order along the edge, at its pitch
lef_obstructions                met1 to met4 are obstructed over the outline, met5 is not
lef_placement                   each pin lies where the routed DEF places it
router_lef, router_netlist      the router reads the abstract beside the kit's LEF as it was
                                written, and links the netlist with every instance bound
sdc_read                        each mode's constraints time the netlist with the slow
                                parasitics without a warning or an unconstrained endpoint
flat_read, model_read,          the model, as one cell in a wrapper, agrees with flat timing
model_timing                    of the routed netlist at its corner on every port, and both
                                read the constraints without a warning
gds_pins, gds_above_met4        the pin shapes are drawn on datatype 20 too, and every shape
                                on met5 or via4 lies on a supply strap of the abstract
=============================== ===============================================================

Flat timing and the model's are taken under the same functional constraints,
with their drivers, loads and derates, and with the port delays counted from
the clock at the port. For every port the worst setup slack and the worst hold
slack must agree within 0.020 ns. The models interpolate their tables between
index points of input slew and output load, while flat timing takes each cell
at the slew and load that its wires give, and 20 ps keeps that error under
half of the specification's 50 ps hold uncertainty. A port that has no path in
one timing must have none in the other. A port whose only bound is a path delay
(dsp_rst_n) is listed and not compared.

.. begin generated models, by make views-commit (scripts/integration_tables.py)

In run B18 (commit f110b1f) the models agree with flat timing of the routed
netlist as follows, against a tolerance of 0.020 ns.

=======  ============  =============  =======================  ====================
Mode     Corner        Arcs compared  Largest difference (ns)  On
=======  ============  =============  =======================  ====================
func     ss_100C_1v60  364            +0.0165                  ``hwdata[25]`` hold
func     tt_025C_1v80  364            -0.0115                  ``hwdata[25]`` setup
func     ff_n40C_1v95  364            -0.0085                  ``hwdata[25]`` setup
shift    ss_100C_1v60  373            +0.0165                  ``hwdata[25]`` hold
shift    tt_025C_1v80  374            -0.0115                  ``hwdata[25]`` setup
shift    ff_n40C_1v95  374            -0.0085                  ``hwdata[25]`` setup
capture  ss_100C_1v60  366            +0.0165                  ``hwdata[25]`` hold
capture  tt_025C_1v80  366            -0.0115                  ``hwdata[25]`` setup
capture  ff_n40C_1v95  366            -0.0085                  ``hwdata[25]`` setup
=======  ============  =============  =======================  ====================

.. end generated models

``make views-check-selftest`` edits one view in a copy, reads the edited view
back, and requires the check to fail for each case in ``tests/cases``.

============================= ================================================ =====================
Case                          Edit                                             Failing check
============================= ================================================ =====================
views_pin_renamed.sed         pin hresp renamed in the abstract                lef_ports
views_pin_reordered.sed       fb_valid moved below fb_sample[0] in the         lef_order
                              abstract
views_arc_slowed.sed          clock-to-output tables of eq_valid set to 20 ns  model_timing
                              in the slow model
============================= ================================================ =====================

On the layout of run S5 (commit d9288a2), ``make views`` took 70 s on four
threads from an empty ``build/views``, of which the check took about 55 s, and
``make views-check-selftest`` took 10 s.

Outline and pins
----------------

.. begin generated pins, by make views-commit (scripts/integration_tables.py)

In run B18 (commit f110b1f) the block is 1211.64 um wide and 1928.48 um tall.
Positions are the pin centres, in um from the lower left corner, along the edge
(y on the west and east edges, x on the north edge).

=====  =====  ====  ======================  ==========================  ==========  ===========
Edge   Layer  Pins  First                   Last                        Pitch (um)  Pin (um)
=====  =====  ====  ======================  ==========================  ==========  ===========
West   met3   24    ``fb_valid`` at 978.86  ``fb_sample[0]`` at 916.30  2.72        0.80 x 0.30
East   met3   59    ``eq_valid`` at 987.02  ``tm_drop`` at 908.14       1.36        0.80 x 0.30
North  met2   109   ``dsp_clk`` at 529.23   ``irq`` at 678.27           1.38        0.14 x 0.49
=====  =====  ====  ======================  ==========================  ==========  ===========

.. end generated pins

The fb\_ pins are on the west edge, the eq\_, err\_ and tm\_ pins on the east
edge, and the AHB, irq, clock, reset and scan pins on the north edge, in the
order of the floorplan's pin table. No pin is on the south edge.

============== ===============================================================
Layer          Over the outline
============== ===============================================================
nwell, pwell   obstructed
li1, met1      obstructed
met2 to met4   obstructed, with the pins at the edges
met5           the supply straps only, as pins, with no obstruction
============== ===============================================================

The block needs no halo for itself, since nothing of it lies outside its
outline and its pins lie on it. The top's halo only has to leave its own
router room to reach the north pins at their pitch.

Power
-----

Horizontal met5 straps cross the block, macros included, and are its supply
pins. They join the met4 straps of the block and the macros' supply stripes.

.. begin generated straps, by make views-commit (scripts/integration_tables.py)

In run B18 (commit f110b1f) these straps run from the west edge to the east
edge. Centres are in um from the south edge.

=====  ======  ==========  ==========  ============  ===========
Net    Straps  Width (um)  Pitch (um)  First centre  Last centre
=====  ======  ==========  ==========  ============  ===========
vccd1  38      3.20        50.00       60.88         1910.88
vssd1  38      3.20        50.00       35.88         1885.88
=====  ======  ==========  ==========  ============  ===========

The straps below do not reach both edges, so the chip's straps cannot join them
there.

=====  ===========  ===========  =========
Net    Centre (um)  From x (um)  To x (um)
=====  ===========  ===========  =========
vccd1  25.50        10.12        1201.52
=====  ===========  ===========  =========

.. end generated straps

The chip's met5 straps continue the block's on the same centres and nets, and
must join every strap at both ends on the west and east edges. Nothing else of
the top may cross the block on met5. The block routes signals on met1 to met4
only, which the view check confirms on the GDS.

The static IR drop limit of 3% per rail covers the block's grid and the chip's
grid together, because their drops add. The IR figures below come from an
ideal supply at both ends of every met5 strap that reaches the west and the
east edge, where the chip's straps join the block's (the feed points of
``signoff/nlc_power.toml``, which ``scripts/power_sources.py`` takes from the
routed DEF), with 4 mW assumed per SRAM. The first vccd1 strap of the grid, at
y = 25.50 um, was not carried to the die edges by the grid generator and ends
at the core edges, x = 10.12 um and 1,201.52 um, where no strap of the chip can
reach it. It is left out of the feed points and is fed only through the met4
straps that it crosses. It stays short because carrying it to the edges
changes the power grid stage, and with it every later stage of the layout.

======= ============ ============================================================= ===========
Rail    Static drop  Worst point                                                   Feed points
======= ============ ============================================================= ===========
vccd1   0.189%       3.40 mV at an antenna diode at (17.94, 35.36) um, under the     76
                     short strap at its west end
vssd1   0.145%       2.62 mV at a clock buffer at (620.54, 467.84) um              76
======= ============ ============================================================= ===========

In run B18 (commit f110b1f) the block's own drop is thus at most 0.19% per rail, which leaves
2.81% per rail to the chip's grid up to the strap ends. The met4 straps stand at
165.6 um, a third as many as in run S5, whose drop was 0.10% per rail. The SRAM's power is an
assumption, so the block's figure is an estimate. Release 1.2's run S9 read 0.184% and 0.133%.

The power of run B18 was taken on the testbench's workload (``test=workload``,
from 4,016 ns to 151,738 ns) at tt_025C_1v80 in the functional mode, with the
activity of a simulation without cell delays, so glitch power is left out.

================================= =========
Group                             Power
================================= =========
Clock network                     12.1 mW
Registers                         12.3 mW
Combinational logic               7.6 mW
SRAM macros (an estimate)         56.1 mW
Total                             89.6 mW
================================= =========

Clocks
------

=======  =====================  =====  ==========================================
Clock    func and capture       shift  Logic
=======  =====================  =====  ==========================================
dsp_clk  12.8 ns (78.125 MHz)   50 ns  data path, tables, dsp registers, chains 0 to 6
hclk     20 ns (50 MHz)         50 ns  AHB slave, interrupt, chain 7
=======  =====================  =====  ==========================================

The two clocks are asynchronous. Every crossing between them is synchronized
and constrained inside the block, so the top needs no timing between dsp_clk
and hclk and can build their trees independently.

Each clock has its own tree from its north pin. The top balances the block by
clocking its registers that talk to the block later than the block's clock pin
by the mean insertion delay below, which is the arrival that the port budgets
count from. The timing models also hold minimum and maximum clock tree path
arcs for each clock.

.. begin generated clocks, by make views-commit (scripts/integration_tables.py)

Insertion delay from the clock port to the register clock pins in run B18
(commit f110b1f), on the router's extraction and without derates, in ns. The
last column gives the SRAM clock pin farthest from the register mean.

=======  ============  =====  =====  =====  =====  =========
Clock    Corner        Mean   Min    Max    Skew   SRAM pins
=======  ============  =====  =====  =====  =====  =========
dsp_clk  ss_100C_1v60  3.274  2.968  3.624  0.656  0.191
dsp_clk  tt_025C_1v80  1.862  1.715  2.067  0.352  0.089
dsp_clk  ff_n40C_1v95  1.278  1.175  1.425  0.250  0.055
hclk     ss_100C_1v60  1.324  1.295  1.372  0.077
hclk     tt_025C_1v80  0.759  0.737  0.790  0.053
hclk     ff_n40C_1v95  0.525  0.507  0.548  0.041
=======  ============  =====  =====  =====  =====  =========

.. end generated clocks

Resets
------

hresetn must be released on an hclk edge, as AHB defines. The block uses it
directly as the reset of its hclk logic, and it is timed as an AHB input.
dsp_rst_n is asynchronous and is synchronized inside the block. Either reset
can be asserted alone. The minimum lengths hold with both clocks running.

=========  ================  ==============================================================
Reset      Minimum low time  What it does alone
=========  ================  ==============================================================
dsp_rst_n  4 dsp_clk cycles  resets the dsp registers, the mask, the drop state and the
                             active settings, clears both tables and empties the stream
                             pipeline. An AHB access in flight ends with ERROR, or with OKAY
                             and correct data if the dsp side had answered it.
hresetn    8 hclk cycles     resets the hclk registers (interrupt enable, register image,
                             irq and transfer state). The dsp side finishes an access that it
                             has taken, and the data path and the tables go on undisturbed.
=========  ================  ==============================================================

After each release of dsp_rst_n the block clears both tables for 256 dsp_clk
cycles (3.3 us). Samples and errors in that time are ignored, and AHB accesses
to dsp registers wait in wait states until the clear has ended. An access in
the first cycle after either release is served normally, after wait states
where the dsp side is still clearing or finishing an access cut by hresetn.
After hresetn alone, an access that finds the channel busy for 256 hclk cycles
ends with ERROR. The specification's Resets section gives the outcomes in
full.

The constraints bound dsp_rst_n from the port to its synchronizer by one
dsp_clk period without clock latency. The top must bound its own part of that
path, from its reset source to the block's pin, by the time that the table
leaves to it, with a max delay that also leaves out clock latency.

.. begin generated reset, by make views-commit (scripts/integration_tables.py)

In run B18 (commit f110b1f) the ports below reach their first register at the
arrival given, from a driver at the pin. The required time is the bound of
their path delay with the register's recovery time applied, and the slack is
what is left to the top. The last column gives how much more the models allow
(ns).

=========  =====  ============  =======  ========  ===============  ===============
Port       Mode   Corner        Arrival  Required  Left to the top  Model looser by
=========  =====  ============  =======  ========  ===============  ===============
dsp_rst_n  func   ss_100C_1v60  4.229    13.159    8.930            +3.066
dsp_rst_n  func   tt_025C_1v80  2.212    12.981    10.769           +1.691
dsp_rst_n  func   ff_n40C_1v95  1.477    12.911    11.434           +1.108
dsp_rst_n  shift  ss_100C_1v60  6.860    50.317    43.457           +2.958
scan_en    shift  ss_100C_1v60  10.141   49.529    39.388           +0.540
dsp_rst_n  shift  tt_025C_1v80  3.744    50.188    46.444           +1.630
dsp_rst_n  shift  ff_n40C_1v95  2.414    50.094    47.680           +1.062
=========  =====  ============  =======  ========  ===============  ===============

.. end generated reset

Port budgets
------------

Each budget is the external delay that the top may use on a signal port,
measured against the mean arrival of the port's clock at the block's
registers. The minimum external delay is zero. Every signal port is assumed to
be driven by sky130_fd_sc_hd__buf_4 and to drive 20 fF. The budgets are the
same in all three modes, and in shift mode both clocks run at 50 ns. In
capture dsp_rst_n is a control of dsp_clk with a budget of 4 ns.

=================================  =========  =======  ==============
Ports                              Direction  Clock    External delay
=================================  =========  =======  ==============
fb\_                               input      dsp_clk  5.8 ns
eq\_                               output     dsp_clk  5.1 ns
err\_                              input      dsp_clk  6.4 ns
tm\_                               output     dsp_clk  5.1 ns
AHB inputs and hresetn             input      hclk     10 ns
AHB outputs and irq                output     hclk     10 ns
scan_in[6:0]                       input      dsp_clk  10 ns
scan_out[6:0]                      output     dsp_clk  10 ns
scan_in[7]                         input      hclk     10 ns
scan_out[7]                        output     hclk     10 ns
scan_en, scan_mode                 input      both     4 ns
=================================  =========  =======  ==============

scan_mode is held low in the functional mode and high in shift and capture,
so its budget is not timed. scan_en is held low in func and capture and left
free in shift, where its budget is timed to every scan flip-flop and clock
gate, so its change between shift and capture is timed at the test period.
In func and capture the setup check from scan_in is cut, because scan_en
deselects the scan data pins there, and its hold check is kept. The
equivalence proofs of the placed and the routed netlist, with scan_en held at
0, scan_mode at 0 and again at 1, and scan_in free, show that no output or
SRAM pin depends on scan_in in either mode.

Equalizer
---------

The error of each cancelled output must be returned on err\_ exactly 16 dsp_clk
cycles after that output left on eq\_, with err_index equal to the output's
index. While ADAPT_EN is set, an error that arrives in another cycle or with
another index updates nothing and sets the ALIGN event. While it is clear the
err\_ ports are not looked at.

err_value is the cancelled output less the decision (``y - decision``), in the
output's 14-bit scale. The opposite sign makes every update move its
coefficient the wrong way. For a sample of 100 with decision 80 and one dropped
neighbour of 1000, the right coefficient is +0.02, while the opposite sign
drives it negative until it saturates. The equalizer's owner must use this
convention.

Tone-map builder
----------------

The tm\_ ports carry a message (index and drop bit) whenever a subcarrier's
drop decision changes. The builder need not be reset with the block. After
every release of dsp_rst_n and the table clear, the first sample of each
subcarrier sends its drop bit whether or not it changed, so the builder agrees
with the block again by the end of the first symbol. The builder must
therefore accept a message that repeats the state it already holds.

Scan
----

The block has full scan with eight chains. Chains 0 to 6 are clocked by dsp_clk
and chain 7 by hclk, so no chain crosses clocks. Chain i runs from scan_in[i]
to scan_out[i]. The chains shift at 20 MHz, with both clocks at 50 ns. The
SRAMs are not scanned.

.. begin generated scan, by make views-commit (scripts/integration_tables.py)

The chains of run B18 (commit f110b1f).

=====  =======  =========  ==============  ===============
Chain  Clock    Registers  Input           Output
=====  =======  =========  ==============  ===============
0      dsp_clk  980        ``scan_in[0]``  ``scan_out[0]``
1      dsp_clk  980        ``scan_in[1]``  ``scan_out[1]``
2      dsp_clk  980        ``scan_in[2]``  ``scan_out[2]``
3      dsp_clk  980        ``scan_in[3]``  ``scan_out[3]``
4      dsp_clk  980        ``scan_in[4]``  ``scan_out[4]``
5      dsp_clk  980        ``scan_in[5]``  ``scan_out[5]``
6      dsp_clk  981        ``scan_in[6]``  ``scan_out[6]``
7      hclk     114        ``scan_in[7]``  ``scan_out[7]``
=====  =======  =========  ==============  ===============

.. end generated scan

=======  =======  =========
Mode     scan_en  scan_mode
=======  =======  =========
func     0        0
shift    1        1
capture  0        1
=======  =======  =========

Capture pulses use the functional clocks. With scan_mode high both resets come
straight from their ports, so sign-off times capture as a mode of its own at
the functional periods, with recovery and removal from dsp_rst_n and hresetn
at every register. The two registers of the dsp_rst_n synchronizer still take
the reset from the port in capture and lie late on the clock tree, so two
delay cells stand in front of their reset pins. The tester changes scan_en
within 4 ns of a shift clock edge and leaves one test period of 50 ns from
that edge to the first capture pulse and from the last capture pulse to the
next shift edge, and holds dsp_rst_n high through shift. A capture pulses one
of the two clocks, since no path between them is checked for hold. The top
times shift and capture against the models of those modes or against the
netlist, its parasitics and the constraints of each mode.

SRAM view
---------

The SRAM has a typical Liberty view only, which serves every corner under a
10% derate of its delays. Every figure that passes through a macro is
therefore an estimate: the block's setup and hold at the macro pins, the clock
arrival at the macros' clock pins, the macros' 56.1 mW of the power and the
static IR drop, which assumes 4 mW a macro. In the view check of run S7 the
worst setup and hold paths of every port start or end at a standard-cell
register at every corner, so the arcs of the timing models do not rest on the
SRAM's view.

Release 1.4 layout
------------------

The views in ``views/`` and the generated tables are those of run B18 (commit f110b1f), the layout
of release 1.4 with the coefficient port-0 change; the notes on IR drop and power above give its
figures too. Against release 1.3 the outline, pins, pin order and power grid are unchanged, and the
LEF differs only in the pins' antenna figures. The clock arrival that the top sees is not: the
``dsp_clk`` insertion delay is 3.274 ns at ss, 1.862 ns at tt and 1.278 ns at ff (release 1.3:
5.068, 2.870 and 1.965 ns), so a top built on release 1.3's views must balance its registers that
talk to the block again. B18 passes every sign-off check except two goals, clock power (12.06 mW
against 9.0) and total power (87.97 mW against 87.0), which stay open; the release run fails on
them, so release 1.4 is not released (``runs/coef_port0.rst``).
