Integration notes
=================

The NLC is one hard block, ``nlc``, with its eight SRAM macros inside. It sits
between the analysis filter bank on its west side and the equalizer and
tone-map builder on its east side, and software reaches it over AHB-Lite.
Ports and registers are given in :doc:`interface`.

Views
-----

``make views`` builds every hand-off view into build/views/ from the final
routed database, and then checks that each view is present and not empty,
that the pins of the LEF abstract and of the Liberty cell equal the ports of
the netlist, and that every LEF pin lies where the floorplan placed it.

=========================  ===================================================================
File                       Content
=========================  ===================================================================
nlc.gds                    layout of the routed block, with its pin shapes drawn on datatype 20
                           as well as on the pin datatype 16, so that the top's wires reach them
nlc.lef                    abstract with the pins as placed, the met5 straps as the vccd1 and
                           vssd1 pins, and obstructions over the whole block on every layer
nlc.v                      routed gate-level netlist
nlc_power.v                routed gate-level netlist with the vccd1 and vssd1 ports and the
                           cells' supply pins
nlc_func.sdc               constraints of the functional mode
nlc_shift.sdc              constraints of the scan shift mode
nlc_ss_100C_1v60.lib       timing model of the functional mode at ss, 1.60 V, 100 C
nlc_tt_025C_1v80.lib       timing model of the functional mode at tt, 1.80 V, 25 C
nlc_ff_n40C_1v95.lib       timing model of the functional mode at ff, 1.95 V, -40 C
nlc_ss_100C_1v60.spef      parasitics extracted with the kit's maximum wire rules
nlc_tt_025C_1v80.spef      parasitics extracted with the kit's nominal wire rules
nlc_ff_n40C_1v95.spef      parasitics extracted with the kit's minimum wire rules
=========================  ===================================================================

The constraints are written after the clock tree is built. Their port delays
therefore refer to the register clock pin nearest the mean arrival of the
port's clock, which gives the budgets in the table below.

Each timing model is written with its own corner alone and from that corner's
extracted parasitics. The port drivers of the constraints are left out, so
that no arc counts the driving cell twice. The top must give the block's ports
its own drivers and loads. The models hold the functional mode only, with
scan_en and scan_mode low, and the scan shift paths are not in them.

The SRAM has a typical Liberty view only, so every timing arc of the block
that passes through a macro is an estimate.

Clocks
------

=======  =====================  =====  ==========================================
Clock    func                   shift  Logic
=======  =====================  =====  ==========================================
dsp_clk  12.8 ns (78.125 MHz)   50 ns  data path, tables, dsp registers, chains 0 to 6
hclk     20 ns (50 MHz)         50 ns  AHB slave, interrupt, chain 7
=======  =====================  =====  ==========================================

The two clocks are asynchronous. Every crossing between them is synchronized
and constrained inside the block, so the top needs no timing between dsp_clk
and hclk and can build their trees independently.

Resets
------

hresetn must be released on an hclk edge, as AHB defines. The block uses it
directly as the reset of its hclk logic, and it is timed as an AHB input.
dsp_rst_n is asynchronous and is synchronized inside the block. Either reset
can be asserted alone, with the outcomes given in the specification's Resets
section. The minimum lengths hold with both clocks running.

=========  ================
Reset      Minimum low time
=========  ================
dsp_rst_n  4 dsp_clk cycles
hresetn    8 hclk cycles
=========  ================

After each release of dsp_rst_n the block clears both tables for 256 dsp_clk
cycles (3.3 us). Samples and errors in that time are ignored, and AHB accesses
to dsp registers wait in wait states until the clear has ended.

Port budgets
------------

Each budget is the external delay that the top may use on a signal port,
measured against the mean arrival of the port's clock at the block's
registers. The minimum external delay is zero. Every signal port is assumed to
be driven by sky130_fd_sc_hd__buf_4 and to drive 20 fF.

======================  =========  =======  ==============
Ports                   Direction  Clock    External delay
======================  =========  =======  ==============
fb\_                    input      dsp_clk  5.8 ns
eq\_                    output     dsp_clk  5.1 ns
err\_                   input      dsp_clk  6.4 ns
tm\_                    output     dsp_clk  5.1 ns
AHB inputs and hresetn  input      hclk     10 ns
AHB outputs and irq     output     hclk     10 ns
======================  =========  =======  ==============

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

Power
-----

Horizontal met5 straps at the chip's strap pitch cross the block, macros
included, and are its power pins. They continue the chip's straps, and the top
must feed each strap at both ends on the block edge. The block routes signals
on met1 to met4 only.

The static IR drop limit of 3% per rail covers the block's grid and the chip's
grid together, because their drops add. The block's own share must be agreed
with the top. Until then the block is signed off at the full 3%, with 4 mW
assumed per SRAM, and its figure alone leaves no margin for the chip's grid.

Pins
----

The fb\_ pins are on the west edge, the eq\_, err\_ and tm\_ pins on the east
edge, and the AHB, irq, clock, reset and scan pins on the north edge. The
order and positions of the pins are listed in :doc:`floorplan`.

Scan
----

The block has full scan with eight chains. Chains 0 to 6 are clocked by dsp_clk
and chain 7 by hclk, so no chain crosses clocks. The chains shift at 20 MHz,
with both clocks at 50 ns. The SRAMs are not scanned.

=======  =======  =========
Mode     scan_en  scan_mode
=======  =======  =========
func     0        0
shift    1        1
capture  0        1
=======  =======  =========

Capture pulses use the functional clocks. With scan_mode high both resets come
straight from their ports. Sign-off times func and shift only, so capture with
scan_mode high, and with it the reset paths from the ports, is not timed as a
mode of its own. Capture at the functional periods rests on the func timing of
the same paths. The scan_in and scan_out ports have 10 ns each way
against the clock of their chain, and scan_en and scan_mode have 4 ns.
