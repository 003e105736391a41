Topaz-NLC specification
=======================

The notch and leakage canceller (NLC) sits between the analysis filter bank
and the equalizer of the HD-PLC modem. It takes one real subcarrier sample a
cycle, tracks the power of every subcarrier, drops the subcarriers that carry
amateur-radio interferers or that the static mask names, and removes from each
kept subcarrier the filter-bank leakage of its dropped neighbours. The leakage
coefficients adapt by LMS from the equalizer's decision error. Software reaches
the settings and both tables over a 32-bit AHB-Lite slave.

The block is one flat level, top module ``nlc``, implemented on sky130hd with
eight sky130_sram_1kbyte_1rw1r_32x256_8 macros. Ports, registers and access
rules are in :doc:`interface`. The floorplan is in :doc:`floorplan`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - dsp_clk
     - 12.8 ns (78.125 MHz)
     - stream, tables, detector, notch, canceller, adapter, dsp registers
   * - hclk
     - 20 ns (50 MHz)
     - AHB slave, interrupt enable and request, hclk side of the request channel

The clocks are asynchronous. Every signal that crosses between them passes a
two-flop synchronizer (``nlc_sync``), or is a held field that is stable while
a synchronized handshake signal qualifies it.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - dsp_clk 12.8 ns, hclk 20 ns
   * - shift
     - 1
     - 1
     - both 50 ns (20 MHz)
   * - capture
     - 0
     - 1
     - dsp_clk 12.8 ns, hclk 20 ns

Capture pulses the functional clocks with scan_mode high and is timed as a
mode of its own, at the functional periods, uncertainties and port budgets.
scan_mode passes dsp_rst_n past its synchronizer, so in capture the tester
drives dsp_rst_n as a control of dsp_clk, with the scan controls' budget of
4.0 ns, and its recovery and removal are timed at every register. The
crossings between dsp_clk and hclk are bounded in capture as in func, by one
period of the capturing clock and without a hold check. A capture pulses one
of the two clocks, since no path between them is checked for hold.

scan_en is timed in shift, where it is left free. Its fall before a capture
and its rise after it are timed from the port to every scan flip-flop and
every clock gate at the 50 ns test period, against its 4.0 ns budget. The
tester therefore changes scan_en within 4.0 ns of a shift clock edge, and
leaves one test period from that edge to the first capture pulse and from the
last capture pulse to the next shift edge. It holds dsp_rst_n high through
shift.

Setup is signed
off at ss_100C_1v60 and hold at ff_n40C_1v95, each with extracted parasitics,
5% on-chip variation and uncertainty of 3% of the period (setup) and 50 ps
(hold). The SRAM has a typical Liberty view only, so it carries a 10% derate
and every figure that rests on it is an estimate.

Sizing parameter
----------------

``TAPS`` sets the number of leakage taps per subcarrier, 6 to 8. Tap ``j``
(0 to TAPS-1) has the stream offset

.. math::

   o_j = j - \lceil TAPS/2 \rceil \quad (j < \lceil TAPS/2 \rceil), \qquad
   o_j = j - \lceil TAPS/2 \rceil + 1 \quad \text{otherwise},

which is -4, -3, -2, -1, +1, +2, +3, +4 at TAPS = 8. Coefficient ``c_j`` is a
signed 12-bit number with 11 fraction bits, held in bits ``12j+11:12j`` of the
96-bit coefficient entry. Bits above ``12*TAPS`` are zero. The block is built
at TAPS = 8, and the reference model follows the parameter.

Data path
---------

Stream and latency
~~~~~~~~~~~~~~~~~~

A symbol arrives as 512 valid samples, normally in ascending index order on
consecutive cycles, followed by 128 idle cycles. The clock is 5/4 of the
62.5 MHz sample rate, so the stream never stalls and carries no ready signal.

Sample ``p`` is on the fb\_ ports in cycle 0. Its cancelled sample leaves on
eq\_ in cycle 11, for every valid input and whatever the stream order, so the
throughput is one subcarrier a cycle. The tables are addressed by stream
position alone, and no gap, repeat or reordering stalls the stream or moves the
latency.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - fb\_ ports
   * - 1
     - input register; read of the profile and coefficient entries of p issued
   * - 2
     - macros read, data valid after the falling edge
   * - 3
     - entries captured beside the macros; drop(p) formed; notch decision
   * - 4
     - tm\_ message of p on the ports; coefficients at the canceller;
       new average of p enters the subband buffer
   * - 5, 6
     - sample p+4 at the input register, then at the canceller
   * - 7, 8
     - two multiplier stages (carry-save)
   * - 9
     - neighbour gating and carry-save tree
   * - 10
     - final adder, rounding and saturation
   * - 11
     - eq\_ ports
   * - 26
     - re-read of the coefficients of p issued
   * - 27
     - error of p on the err\_ ports
   * - 28
     - error register
   * - 29, 30
     - two multiplier stages
   * - 31
     - step, rounding, add and saturation
   * - 32
     - coefficient write of p issued to port 0

The latency from input to cancelled output is 11 cycles (limit 12). The latency
from the error on err\_ to the coefficient write is 5 cycles (limit 8).

Samples are accepted only while the dsp logic is out of reset and the table
clear has ended. A sample on fb\_ in any other cycle is ignored and gives no
output, and so is an error on err\_. With dsp_rst_n rising in cycle R, the
reset synchronizer releases the logic two edges later, the clear runs in
cycles R+2 to R+257, and the first sample accepted is the one on fb\_ in
cycle R+258. Under scan_mode the clear runs in cycles R to R+255 and the first
sample accepted is on fb\_ in cycle R+256.

Drop decision
~~~~~~~~~~~~~

In cycle 3 of a valid sample ``p`` with index ``k`` the notch controller forms

.. math::

   d(p) = (\mathit{flag}(k) \wedge \mathit{AUTO\_EN}) \vee \mathit{mask}(k)

where flag(k) is the flag bit of profile entry k as read in cycle 1 and mask(k)
is bit k of the static mask in cycle 3. The controller keeps a reported
state and a known bit for each subcarrier. If the known bit is clear or d(p)
differs from the reported state, it sends ``(k, d(p))`` on tm\_ in cycle 4,
stores d(p) as the reported state and sets the known bit. A reset of the dsp
logic clears the known bits, so after every dsp_rst_n the first sample of each
subcarrier reports its drop bit again, and a tone-map builder that was not
reset agrees with the block from then on.

The canceller uses the same bit d(p), so a change reaches the tone-map builder
in the symbol in which it takes effect. The static mask acts whether the
detector is on or off.

Leakage canceller
~~~~~~~~~~~~~~~~~

For a valid sample p with index k and sample x(p), tap j looks at stream
position p + o_j, which is the sample that was on fb\_ o_j cycles after p. The
neighbour term counts only if that position holds a valid sample with index
exactly k + o_j (no wrap) that is dropped:

.. math::

   n_j(p) = \mathit{valid}(p+o_j) \wedge \mathit{index}(p+o_j) = k + o_j
            \wedge d(p+o_j)

.. math::

   S(p) = \sum_j c_j(k)\, x(p+o_j)\, n_j(p)

.. math::

   y(p) = \mathrm{sat}_{14}\left( \left\lfloor
          \frac{2^{11} x(p) - S(p) + 2^{10}}{2^{11}} \right\rfloor \right)

that is, x(p) less the leakage estimate, rounded half up to the sample's
grid and saturated to -8192 to 8191. A dropped sample (d(p) = 1) gives
y(p) = 0, still valid. The coefficients ``c_j(k)`` are those read in cycle 1.

Each carry-propagate adder is a parallel-prefix adder. The multipliers stay in
carry-save form across their pipeline cut, and the terms of S, the rounding
constant and x(p) are reduced in one carry-save tree, so each stage holds at
most one carry-propagate adder.

Coefficient adapter
~~~~~~~~~~~~~~~~~~~

The equalizer returns the error of output p on err\_ 16 cycles after it, in
cycle 27 of p. The error is the cancelled output less the decision, in the
output's scale (``err_value = y - decision``), so that adding the step below
lowers the error. The update of p is decided with the settings active in its
cycle 26.

In cycle 26 the adapter issues a re-read of entry k through port 1 of bank
k[0], for a valid kept sample (d(p) = 0) while ADAPT_EN is active. The stream
fetch has priority on that port: if the sample at position p + 25 is valid and
in the same bank, the re-read is not issued. In a well-formed stream p + 25 is
in the other bank.

In cycle 27 the error is matched by time:

.. list-table::
   :header-rows: 1

   * - err_valid
     - Position p
     - Outcome
   * - 0
     - any
     - no update
   * - 1
     - valid, err_index = k, kept, re-read issued
     - update written in cycle 32
   * - 1
     - valid, err_index = k, kept, re-read not issued
     - no update, SKIP event, SKIP_COUNT incremented
   * - 1
     - valid, err_index = k, dropped
     - no update
   * - 1
     - not valid, or err_index differs from k
     - no update, ALIGN event

All of these apply only while ADAPT_EN is active for p. With ADAPT_EN
inactive the error ports are not looked at. The update is

.. math::

   t_j = e\, x(p+o_j)\, n_j(p), \qquad
   u_j = \left\lfloor \frac{t_j + r}{2^{s}} \right\rfloor, \quad
   r = 2^{s-1} \ (s > 0), \ r = 0 \ (s = 0)

.. math::

   c'_j(k) = \mathrm{sat}_{12}\left(c_j(k) + u_j\right)

with e = err_value, s = STEP_SHIFT and c_j(k) the value re-read in cycle 26.
All TAPS coefficients of entry k are written in cycle 32 through port 0 of the
three macros of bank k[0], unused bits as zero.

Carrier detector
~~~~~~~~~~~~~~~~

The detector runs while DET_EN is active. For a valid sample p with index k
and DET_EN active in its cycle 3 it computes the power and the new average:

.. math::

   P = \min(x(p)^2, 2^{26}-1), \qquad
   A' = A + \left\lfloor \frac{P - A}{2^{\mathit{AVG\_SHIFT}}} \right\rfloor

where A is the average of profile entry k as read in cycle 1. A' stays within
0 to 2^26 - 1. In cycle 4 the sample enters the filling subband buffer, in the
slot given by k[3:0], with A' and the hit count and flag as read. A slot that
is already full is overwritten.

The filling buffer holds one subband, k[8:4]. It closes in the cycle in which
a sample of another subband arrives at cycle 4, or in the 16th consecutive
cycle without an insertion while it holds at least one entry. On closing it
passes to the drain, and the arriving sample, if any, opens a new filling
buffer. The drain writes the subband back through port 0 of both profile
banks. The drain writes bit 31 as zero. With the close in cycle c, the
thresholds are formed in cycle c+1 and slots 2i and 2i+1 (banks 0 and 1, row
8 k[8:4] + i) are written in cycle c+2+i, for i from 0 to 7. A slot without an entry is not written. The drain is free
again from cycle c+10.

A complete subband (all 16 slots filled) takes a decision for every entry:

.. math::

   M = \left\lfloor \tfrac{1}{16} \sum A' \right\rfloor, \quad
   \mathit{over} = 4A' > M \cdot \mathit{ON\_RATIO}, \quad
   \mathit{under} = 4A' < M \cdot \mathit{OFF\_RATIO}

.. list-table::
   :header-rows: 1

   * - Old flag
     - New hit count
     - New flag
   * - 0
     - over ? min(hit + 1, 15) : 0
     - over and new hit count >= HIT_LIMIT
   * - 1
     - over ? min(hit + 1, 15) : 0
     - not under

A flag that rises raises the FLAG event when its entry is
written. An incomplete subband writes back its
entries with the new average and with hit count and flag unchanged. The ratios
are unsigned with two fraction bits. ON_RATIO, OFF_RATIO and HIT_LIMIT are
taken as active in cycle c+1.

If the filling buffer must close while the drain is still busy (a subband
shorter than ten cycles, only in a malformed stream), its entries are
discarded and the OVERRUN event is set. The arriving sample opens a new
filling buffer as usual.

A flag takes effect at the next read of its entry, which in a well-formed
stream is the next symbol.

Memories
--------

Both tables are banked on the index's least significant bit: bank = k[0],
row = k[8:1]. Each macro sits behind ``nlc_sram``.

.. list-table::
   :header-rows: 1

   * - Table
     - Entry
     - Macros
     - Port 1 (read)
     - Port 0 (read and write)
   * - profile
     - A [25:0], hit count [29:26], flag [30], zero [31]
     - one per bank
     - stream read (cycle 1), bus read
     - drain write, bus write, clear
   * - coefficient
     - c_j at [12j+11:12j], 96 bits as words 0, 1 and 2
     - three per bank
     - stream fetch (cycle 1), adapter re-read (cycle 26)
     - adapter write (cycle 32), bus read and write, clear

The macro registers its inputs on the rising edge, and its read data is valid
after the falling edge. It is captured in registers beside each macro on the
next rising edge. All macros run on dsp_clk.

Ordering on one entry
~~~~~~~~~~~~~~~~~~~~~

A read that is issued in the same cycle as a write to the same row of the same
macro returns the written data, because ``nlc_sram`` forwards it (the macro's
own read data is undefined then). In every other case a read returns the entry
as written by the writes issued in earlier cycles. Together with the cycles
above this fixes every outcome of repeated or reordered indices. For example a
subcarrier that returns 3 cycles after itself fetches coefficients that the
first sample's update (cycle 32) has not yet written, and its own update then
overwrites that of the first sample.

Port priorities:

.. list-table::
   :header-rows: 1

   * - Port
     - Order, first wins
   * - profile port 1
     - stream read, bus read (waits for a free cycle)
   * - profile port 0
     - clear, drain write, bus write (only with the detector idle)
   * - coefficient port 1
     - stream fetch, adapter re-read (skipped when taken)
   * - coefficient port 0
     - clear, adapter write, bus read (waits for a cycle in which port 0 of
       the entry's bank is free), bus write (only with the adapter idle)

A bus read of the profile waits for a cycle in which the stream issues no read
to that bank. In a well-formed stream that is at most one cycle away, and a
symbol's idle gap always frees it.

Table clear
~~~~~~~~~~~

After every release of dsp_rst_n both tables are cleared to zero: in cycle i
of the clear, row i of all eight macros is written through port 0, 256 cycles
in all. No sample or error is accepted and every bus access to the dsp side
waits until the clear has ended.

Settings
--------

The scalar settings (CONTROL, DETECT, ADAPT) are written by software into
programmed registers and copied into the active settings that the data path
uses. The copy is made in a cycle in which the input register holds a valid
sample with index 0 (the first sample of a symbol), or in which the input
register has held no valid sample for the last 40 cycles, this one included,
so that no sample is in flight. In a well-formed stream a symbol therefore
runs with one setting, and an idle block takes a new setting at once. The
copied values are active from the cycle after the copy. Each stage uses the
active setting of the cycle named below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Used in
   * - AUTO_EN
     - cycle 3 of each sample
   * - DET_EN, AVG_SHIFT
     - cycle 3 of each sample
   * - ON_RATIO, OFF_RATIO, HIT_LIMIT
     - cycle c+1 of each subband close
   * - ADAPT_EN, STEP_SHIFT
     - cycle 26 of each sample

The static mask is a table, not a setting. A bus write to MASK takes effect
from the dsp cycle after the one in which the register takes it.

The detector is idle when DET_EN is inactive, no sample is on its way into the
filling buffer, the filling buffer is empty and the drain is free. The adapter is idle when ADAPT_EN is inactive and no sample that issued a
re-read is between its cycles 26 and 32. Both are reported in STATUS. A bus write to a
table is accepted only while its updater is idle, and otherwise ends with an
ERROR response and writes nothing.

Control and clock crossings
---------------------------

``nlc_ahb`` decodes the AHB-Lite transfers on hclk and holds the interrupt
enable, the interrupt status image and the irq register itself. Every other
register, the static mask and the table commands are on dsp_clk and are
reached over one request channel (``nlc_bridge``).

The hclk side holds the address, write data and direction of a request, and
the dsp side holds the read data and the response. These held fields are never
reset and are loaded only when their side opens or answers a transfer. A
four-phase request and acknowledge pair, each through ``nlc_sync``, carries the
transfer. The dsp side also drives a busy level, high from taking a request
until its acknowledge falls. The hclk side opens a request only when the
synchronized acknowledge and busy both read low. Both of those synchronizers
reset to high, so after hresetn alone a new request never takes the
acknowledge of an older access. The dsp side's request synchronizer resets to
high as well, and the dsp side takes a request only on a rise of the
synchronized request, so after dsp_rst_n alone it never repeats an old
request.

The dsp side drives a not-ready level that is high while its reset is asserted
and while the table clear runs. The hclk side sees it through ``nlc_sync``
(reset value high). An access to the dsp side that meets not-ready waits in
wait states, up to 256 hclk cycles from its address phase. It is served
normally once not-ready falls, and ends with ERROR if it has not fallen by
then. The clear lasts 256 dsp_clk cycles (3.3 us), less than the wait
(5.12 us), so an access in the first cycle after the release of dsp_rst_n is
served.

The dsp side takes no request while not-ready is high. With the clock periods
and minimum reset lengths of this specification no request can rise at the
dsp side during the clear. The hclk side sees not-ready within two hclk cycles
(40 ns) of the assertion of dsp_rst_n and opens nothing after that, while the
dsp logic takes its first edge out of reset more than 76.8 ns after the
assertion behind the reset synchronizer, and more than 51.2 ns after it under
scan_mode. A request opened before then is already high at that edge, where
the request synchronizer and its previous value come out of reset high, so it
does not rise. The not-ready term of the take therefore acts only with shorter
resets or a slower hclk. ``make bridge-proof`` proves that without it the
bridge's outputs stay the same under the specified clocks and resets, for any
phase, clear length and bus traffic, and ``tests/formal/bridge_take_result.txt``
records the result.

The dsp events (FLAG, ALIGN, SKIP, OVERRUN) set sticky bits on dsp_clk, which
reach the hclk status image through one synchronizer each. FLAG is set in the
cycle after the write of the flagged entry, ALIGN and SKIP in cycle 30 of the
sample, and OVERRUN in the cycle after the close that discards a buffer. Each
sticky bit reads 1 from the cycle named, and an event in the cycle in which
dsp_rst_n falls may or may not reach the image. irq
follows an event within 12 hclk cycles. A read of IRQ_STATUS returns the hclk
image with no wait state, also while the dsp side is not ready. irq is the
registered OR of the image and the enable. A write to IRQ_STATUS clears the
sticky bits whose write data is 1 on the dsp side, where an event in the same
cycle wins over the clear. The write completes 3 hclk cycles after the
acknowledge has been seen, by which time the image and irq show every clear
that was not overtaken by a newer event. The write completes whatever other or
newer events are pending.

Resets
------

hresetn is released on an hclk edge, as AHB defines, so the hclk logic takes it
directly as its asynchronous reset, with its release timed against hclk.
dsp_rst_n is asynchronous and is released through ``nlc_reset_sync`` after
two dsp_clk edges. Under scan_mode both resets come straight from their ports.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - dsp_rst_n alone
     - dsp registers, mask, drop state and active settings return to their
       reset values and both tables are cleared. The stream pipeline is
       emptied, and samples and errors are ignored until the clear has ended.
       An access in flight ends with ERROR, or with OKAY and correct data if
       the dsp side had answered it. A new access waits for the clear (see
       above). A table write is done whole or not at all. eq\_ and tm\_ read
       zero from the assertion.
   * - hresetn alone
     - hclk registers (interrupt enable, image, irq, transfer state) return to
       their reset values. The dsp side finishes an access that it has taken,
       and the hclk side opens nothing until acknowledge and busy read low.
       An access that waits for them for 256 hclk cycles from its address
       phase ends with ERROR and is not done. An access cut by hresetn is done
       whole, with its write data, or not at all. The data path and the tables
       are not disturbed.
   * - both
     - every register returns to its reset value and both tables are cleared
   * - first cycle after either
     - an access in the first cycle after the release is served normally,
       after wait states where the dsp side is still clearing or finishing an
       access cut by hresetn, and with the ERROR above

Minimum lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - dsp_rst_n
     - 4 dsp_clk cycles
     - the reset synchronizer and every dsp register see it; the not-ready
       level that follows lasts the 256-cycle clear, long enough for the hclk
       side to see it
   * - hresetn
     - 8 hclk cycles
     - a request cut by the reset can still be taken by the dsp side: its
       request passes two dsp_clk synchronizer stages and one decision cycle
       (38.4 ns) and the busy level rises one cycle later, 51.2 ns in all, so
       busy is at the hclk synchronizer when the reset is released

Test
----

Full scan with eight chains. Chains 0 to 6 hold dsp_clk flops and chain 7
holds hclk flops, so no chain crosses clocks. No chain ends on a
synchronizer's first stage. Flops are swapped to scan flops after the
floorplan and stitched by location after the first global placement. Clock
gates are sky130_fd_sc_hd__sdlclkp with SCE on scan_en. The SRAMs are not
scanned. The scan ports stand in the RTL, with scan_out tied low until the
chains are stitched.

Clock gates stop the sample window when no valid sample is in flight, the
adapter and detector when they are idle, and register groups between their
writes.
