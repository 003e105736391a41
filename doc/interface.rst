Interface
=========

Every port and register of ``nlc`` is listed here, with the outcome wherever
two requests meet on one address or resource. The data-path functions and the
cycle table are in :doc:`specification`.

Ports
-----

The ports are listed by interface, in the order that the pins of the LEF
abstract follow. Buses are listed most significant bit first. The stream ports
use neither a ready signal nor back pressure.

Filter bank
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - fb_valid
     - in
     - 1
     - dsp_clk
     - sample valid
   * - fb_index[8:0]
     - in
     - 9
     - dsp_clk
     - subcarrier index
   * - fb_sample[13:0]
     - in
     - 14
     - dsp_clk
     - signed sample

Equalizer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - eq_valid
     - out
     - 1
     - dsp_clk
     - cancelled sample valid, 11 cycles after fb_valid
   * - eq_index[8:0]
     - out
     - 9
     - dsp_clk
     - subcarrier index, zero when eq_valid is low
   * - eq_sample[13:0]
     - out
     - 14
     - dsp_clk
     - signed cancelled sample, zero when eq_valid is low

Equalizer error
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - err_valid
     - in
     - 1
     - dsp_clk
     - decision error valid, 16 cycles after the output
   * - err_index[8:0]
     - in
     - 9
     - dsp_clk
     - subcarrier of the error
   * - err_value[13:0]
     - in
     - 14
     - dsp_clk
     - signed error, cancelled output less decision

Mask stream
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - tm_valid
     - out
     - 1
     - dsp_clk
     - drop change message valid
   * - tm_index[8:0]
     - out
     - 9
     - dsp_clk
     - subcarrier, zero when tm_valid is low
   * - tm_drop
     - out
     - 1
     - dsp_clk
     - 1 dropped, 0 kept, zero when tm_valid is low

AHB
~~~

The slave follows AHB-Lite. hburst, hprot and hmastlock are not ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - hsel
     - in
     - 1
     - hclk
     - slave select
   * - haddr[11:0]
     - in
     - 12
     - hclk
     - byte address
   * - htrans[1:0]
     - in
     - 2
     - hclk
     - transfer type
   * - hwrite
     - in
     - 1
     - hclk
     - write transfer
   * - hsize[2:0]
     - in
     - 3
     - hclk
     - transfer size
   * - hready
     - in
     - 1
     - hclk
     - the previous transfer has ended
   * - hwdata[31:0]
     - in
     - 32
     - hclk
     - write data
   * - hreadyout
     - out
     - 1
     - hclk
     - the transfer has ended
   * - hresp
     - out
     - 1
     - hclk
     - transfer response, 1 for ERROR
   * - hrdata[31:0]
     - out
     - 32
     - hclk
     - read data, zero except in the last cycle of a
       read that ends OKAY

Interrupt
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - irq
     - out
     - 1
     - hclk
     - interrupt, registered

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - dsp_clk
     - in
     - 1
     -
     - data-path clock, 12.8 ns
   * - hclk
     - in
     - 1
     -
     - AHB clock, 20 ns

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - dsp_rst_n
     - in
     - 1
     - async
     - dsp reset, active low
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, released on an hclk edge

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - scan_mode
     - in
     - 1
     -
     - scan mode, resets from the ports, 0 in func
   * - scan_in[7:0]
     - in
     - 8
     -
     - chain inputs
   * - scan_out[7:0]
     - out
     - 8
     -
     - chain outputs, low until the chains are stitched

Bus transfers
-------------

A transfer starts in an address phase with hsel, hready and htrans[1] high.
Only word transfers are served: hsize must be 2 and haddr[1:0] must be 0.
IDLE and BUSY transfers get a zero-wait OKAY. Every other error (size,
alignment, an unmapped address, a write to a read-only register, a refused
table write, an access that finds the dsp side not ready for 256 hclk cycles,
an access after hresetn that finds the channel busy for 256 hclk cycles) gets
the two-cycle ERROR response. hclk registers answer with no wait state.
dsp registers answer after the request channel has carried the access, which
takes several cycles of each clock.

Registers
---------

Addresses are byte addresses. The reset value applies after the reset of the
register's clock domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - hclk
     - RO
     - 0x4E4C4308
     - [31:8] 0x4E4C43, [7:0] TAPS
   * - 0x004
     - IRQ_STATUS
     - dsp (image on hclk)
     - R, W1C
     - 0
     - [0] FLAG, [1] ALIGN, [2] SKIP, [3] OVERRUN
   * - 0x008
     - IRQ_ENABLE
     - hclk
     - RW
     - 0
     - [3:0] enable of each IRQ_STATUS bit
   * - 0x00C
     - HSTATUS
     - hclk
     - RO
     - 1
     - [0] DSP_NOT_READY (synchronized)
   * - 0x010
     - CONTROL
     - dsp
     - RW
     - 0
     - [0] DET_EN, [1] AUTO_EN, [2] ADAPT_EN
   * - 0x014
     - STATUS
     - dsp
     - RO
     - 0x3 once out of reset
     - [0] DET_IDLE, [1] ADAPT_IDLE
   * - 0x018
     - DETECT
     - dsp
     - RW
     - 0x00310284
     - [3:0] AVG_SHIFT, [11:4] ON_RATIO, [19:12] OFF_RATIO, [23:20] HIT_LIMIT
   * - 0x01C
     - ADAPT
     - dsp
     - RW
     - 0x14
     - [4:0] STEP_SHIFT
   * - 0x020
     - TABLE_CMD
     - dsp
     - RW
     - 0
     - [8:0] INDEX, [12] TABLE (0 profile, 1 coefficient), [16] WRITE
   * - 0x024
     - TABLE_DATA0
     - dsp
     - RW
     - 0
     - profile entry, or coefficient bits 31:0
   * - 0x028
     - TABLE_DATA1
     - dsp
     - RW
     - 0
     - coefficient bits 63:32
   * - 0x02C
     - TABLE_DATA2
     - dsp
     - RW
     - 0
     - coefficient bits 95:64
   * - 0x030
     - SKIP_COUNT
     - dsp
     - RO
     - 0
     - [15:0] skipped updates, saturating
   * - 0x034
     - ALIGN_COUNT
     - dsp
     - RO
     - 0
     - [15:0] ALIGN events, saturating (release 1.3)
   * - 0x040 to 0x07C
     - MASK0 to MASK15
     - dsp
     - RW
     - 0
     - bit i of MASKw is the static mask of subcarrier 32w + i
   * - 0x080 to 0x0BC
     - DROP0 to DROP15
     - dsp
     - RO
     - 0
     - reported drop state, bit i of DROPw for subcarrier 32w + i

ALIGN_COUNT is present from release 1.3 on. It counts every ALIGN event, in the
cycle in which the event sets IRQ_STATUS.ALIGN, and stops at 0xFFFF. Like
SKIP_COUNT it is cleared only by the dsp reset, a write to it gets ERROR, and
a read is carried over the request channel. In release 1.2 and earlier the
address is unmapped and gets ERROR.

Unused bits read as zero and are ignored on writes. A refused table write
leaves TABLE_CMD as it was. The reset of DETECT gives
AVG_SHIFT 4, ON_RATIO 10.0, OFF_RATIO 4.0 and HIT_LIMIT 3. The reset of ADAPT
gives STEP_SHIFT 20. CONTROL, DETECT and ADAPT read back the programmed
values. The active copies follow the rule in the specification's Settings
section.

Table access
~~~~~~~~~~~~

The bus sees each table as one 512-entry array. A write to TABLE_CMD starts a
command on entry INDEX of the table that TABLE selects, and the AHB write
completes when the command is done.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - profile read
     - TABLE_DATA0 takes the entry, TABLE_DATA1 and TABLE_DATA2 take zero
   * - coefficient read
     - TABLE_DATA0 to TABLE_DATA2 take the entry
   * - profile write
     - the entry takes TABLE_DATA0 (all 32 bits as given), if the detector is
       idle, else ERROR
   * - coefficient write
     - the entry takes TABLE_DATA0 to TABLE_DATA2 (bits above 12 TAPS as
       zero), if the adapter is idle, else ERROR

TABLE_DATA0 to TABLE_DATA2 read back all 32 bits as written. Only the entry
takes zeros above 12 TAPS.

A read returns the entry as it stood in the cycle in which the read was
issued to the macro, which lies between the start and the end of the AHB
transfer. A write is seen by every stream read issued in or after its cycle.
Table commands and register accesses are carried one at a time, in the order
of the AHB transfers.

A profile read command ends after at most 10 wait states while the dsp side
is ready, no reset intervenes and the stream never reads the entry's bank in
two consecutive cycles, as in every well-formed stream. Five of them carry the
request and its acknowledge over the channel, two more can pass while the
channel returns from a dsp access that ended just before, and three cover the
read with the one cycle in which its bank may be busy. Every other dsp access,
the coefficient read command included, ends within the same 10 wait states
under the same conditions.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - profile port 1
     - stream read and bus read
     - stream first, bus read waits for a free cycle
   * - profile port 0
     - drain write and bus write
     - cannot meet, a bus write needs the detector idle
   * - profile port 0
     - clear and anything
     - clear only, the bus waits for its end and the stream is not accepted
   * - coefficient port 1
     - stream fetch and adapter re-read
     - stream first, the update is skipped and counted
   * - coefficient port 0
     - adapter write and bus read
     - adapter first, bus read waits for a cycle in which port 0 of the
       entry's bank is free
   * - coefficient port 0
     - adapter write and bus write
     - cannot meet, a bus write needs the adapter idle
   * - one row of one macro
     - read and write in one cycle
     - the read returns the written data
   * - one entry
     - bus write and an updater
     - the write ends with ERROR while the updater is not idle
   * - settings
     - bus write while samples are in flight
     - the programmed value is taken at the next symbol start or idle
       period, the running symbol keeps the old value
   * - static mask bit
     - bus write and a stream read of that bit
     - the stream sees the new value from the dsp cycle after the write
   * - IRQ_STATUS bit
     - clearing write and a new event in one dsp cycle
     - the event wins and the bit stays set
   * - SKIP_COUNT, ALIGN_COUNT
     - bus read and an event near the dsp cycle that takes the read
     - the order is free, so the read returns the count before or after
       that event
   * - request channel
     - access in flight and dsp_rst_n
     - ERROR, or OKAY with correct data if the dsp side had answered
   * - request channel
     - access in flight and hresetn
     - the dsp side finishes what it has taken, the hclk side waits for
       acknowledge and busy low before its next request, up to 256 hclk
       cycles, then ERROR
   * - request channel
     - access and dsp not ready
     - wait states up to 256 hclk cycles, then served or ERROR
