Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it by hand and reported only faults that
they could show with a failing case. The ordinary data-path timing (latencies,
error return, subband buffers and port slots) showed no fault. Rows D1 to D12
come from the first review. The fixed plan was reviewed again in the same way,
which gave rows R1 to R5. The fixes are part of the specification, the
floorplan and the constraints.

The floorplan redesign at the specification's outline (side strips without rows, the two banks of
each word facing each other across one read channel, met4 straps at a pitch of 165.6 um) was
reviewed in the same way and gave rows R6 to R9. Their figures come from global routes of the
redesign on the 48% outline with placement seeds 1 and 2 (runs R53 and R54). The fetch path, the
error-to-write bound, the port budgets at the mouths of channel bc, the bank conflicts and the power
grid were worked through the redesign without a fault.

The ``dsp_clk`` distribution of release 1.4 was reviewed in the same way before its first layout run,
from the requirements and the plan of ``doc/floorplan.rst`` alone, and gave rows C1 to C6. The
reviewed plan was a binary tree of taps over 18 regions, fed by a trunk from the pin. The structure
that the rows led to is the one that ``doc/floorplan.rst`` now describes, and its trials are listed in
``runs/clock_1_4.rst``.

The tests are runs of the top-level testbench, which all pass in the bench
check of sign-off. The physical runs are listed in ``runs/``. Sign-off run S1
is the first sign-off of the routed layout of commit d4dd8dc.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 14 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - With the detector off, as a profile write requires, software sets mask bit 227. The merge
       lived in the gated detector, so subcarrier 227 stayed live and no tm\_ message was sent.
     - serious
     - The drop decision is formed in the notch controller at sample arrival, with the reported
       drop state in flops. The profile keeps only average, hit count and flag.
     - mask
     - passes
   * - D2
     - The adapter is on and the stream stops. Software clears ADAPT_EN and writes coefficient 40,
       but settings loaded only at a symbol's first sample, so the write ended with ERROR for ever.
     - serious
     - Settings also load while no valid sample is in flight. STATUS reports DET_IDLE and
       ADAPT_IDLE.
     - tables
     - passes
   * - D3
     - The status bit was cleared on dsp_clk and acknowledged, but irq passed a synchronizer and an
       hclk register and fell one or two hclk cycles after OKAY, so the handler was entered again.
     - moderate
     - Interrupt enable, status image and irq are held on hclk. The clearing write waits for the
       clear to reach irq (refined by R1).
     - irq
     - passes
   * - D4
     - The master leaves reset at edge E0 and a two-flop reset synchronizer holds the slave until
       E2. A NONSEQ write in E1 or E2 ended OKAY and wrote nothing.
     - serious
     - hresetn resets the hclk logic directly, with its release timed against hclk.
     - bus_reset
     - passes
   * - D5
     - dsp_rst_n between the acknowledge and the hclk capture of read data gave OKAY with zero or
       mixed bits. hresetn could clear address and data a cycle before the dsp side used them.
     - serious
     - The held fields of the request channel are never reset and load only at their own handshake
       step. The outcome in each phase is specified.
     - dsp_reset, bus_reset
     - passes
   * - D6
     - A table command waits for the clear after dsp_rst_n. hresetn alone reset the acknowledge
       synchronizer to 0, and a new write took the old command's acknowledge and was lost.
     - serious
     - The dsp side drives a busy level. A request opens only when acknowledge and busy read low,
       and both synchronizers reset to high.
     - bus_reset
     - passes
   * - D7
     - With index 37 missing, slot 5 still held index 5 of an earlier subband and was averaged into
       row 37. A clear that ended inside a subband made the mean count zeros.
     - moderate
     - Each slot has a valid bit. Only a complete subband takes a decision, and an incomplete one
       writes back the new averages alone.
     - malformed
     - passes
   * - D8
     - At 48% the logic crowded one band to about 80% density before taps, tree and repair, where
       about 68% routes on met1 to met4. Scan area was left out of the core size.
     - serious
     - Utilization counts cells after the scan swap. Two macro columns leave a 220 um band and
       three 90 um channels. A port-1 re-read replaced about 2,600 coefficient carry flops.
     - trial placement run P1, routing runs R12 to R33 and R65 to R72, sign-off run S9
     - passes: at 47.86% utilization global route has no overflow (R70), and S9 routes it with
       no violation
   * - D9
     - 109 north pins sat above a 60 um channel that also carried write ports, bus read data and
       bridge wires, about 240 nets against 126 usable tracks.
     - serious
     - The outline is portrait with the north pins above the band, the bus and bridge logic sit in
       the band, and bus reads of the profile use the captured read data.
     - trial placement run P1, routed runs R33 and R70, sign-off run S9
     - passes: no overflow in the north strip or anywhere at 48% (R70), and S9 routes it with no
       violation
   * - D10
     - The SRAM's vccd1 stripes are met4 inside a met4 obstruction. Rotated macros turned them
       east-west, parallel to met5, and all eight vccd1 stayed unconnected.
     - serious
     - The macros stand unrotated. Horizontal met5 straps at the chip's pitch cross them and are
       the block's power pins. Signals stay on met1 to met4.
     - sign-off runs S1 and S9, grid, ir and lvs checks
     - passes: 0.184% drop on vccd1 and 0.133% on vssd1 in S9, fed only where the chip's straps
       join the block's
   * - D11
     - A buf_16 at the slow corner gives 0.046 ns of slew into one SRAM address pin against the
       macro's 0.04 ns limit, so 160 pins failed and repair stopped.
     - moderate
     - The address and mask pins are listed as macro-pin exceptions and held to the design's
       0.5 ns transition limit in place of the kit's, and address setup is marked as an estimate.
     - sign-off run S1, electrical check
     - address and mask pins pass
   * - D12
     - An 8-term sum that ends in a 29-bit ripple adder takes about 28 ns at the slow corner
       against 10.7 ns of logic budget.
     - moderate
     - Adders are parallel-prefix, sums stay in carry-save form with one carry-propagate adder a
       stage, and one spare latency cycle is kept.
     - sign-off run S1, slack check
     - passes: +0.160 ns setup at ss
   * - R1
     - A clearing write waited for irq to show the clear, which never came with an ALIGN every
       12.8 ns sampled every 20 ns, or a second enabled bit pending. The bus stalled for ever.
     - serious
     - The write completes 3 hclk cycles after the acknowledge is seen, whatever irq shows. An
       event in the same dsp cycle wins over the clear.
     - irq
     - passes
   * - R2
     - The sign of err_value was open. For x = 100, decision 80, neighbour 1000 and c = 0 the right
       c is +0.02, but err = decision - y drives c negative until it saturates.
     - serious
     - err_value is the cancelled output less the decision. The integration notes give the
       convention to the equalizer.
     - lms
     - passes
   * - R3
     - After dsp_rst_n alone the reported state reset to 0 matched a new decision of 0, so the
       tone-map builder got no message and kept the subcarrier dropped for ever.
     - serious
     - A known bit per subcarrier is cleared by the reset, so the first sample of each subcarrier
       after it always reports its drop bit.
     - dsp_reset
     - passes
   * - R4
     - One idle cycle inside a symbol closed the subband. Samples 0 to 15, 16, an idle cycle and 17
       then needed a third buffer.
     - moderate
     - A subband closes only on a change of index[8:4] or after 16 cycles without an insertion. A
       buffer that must close while the drain is busy is discarded and sets OVERRUN.
     - malformed
     - passes
   * - R5
     - The plan gave two outcomes for the first AHB access after dsp_rst_n, ERROR while the reset
       is seen and service in the first cycle.
     - moderate
     - An access that meets not-ready waits up to 256 hclk cycles, longer than the clear and the
       synchronizers, and is then served, or ends with ERROR if the dsp side is still not ready.
     - dsp_reset
     - passes
   * - R6
     - On the 48% outline the global route of the redesign ends with an overflow of 2 with
       placement seed 1 and of 12 with seed 2, so detailed routing, which starts only without
       overflow, is never reached. The overflow lies beside the east column, in the east strip at
       row C (seed 1) and at the band-side corners of channel cd and the north strip (seed 2).
     - serious
     - The outer macro edges stand just inside a gcell line (R55), and the profile banks write
       into channel cd (R57), which leaves no overflow with either seed. Setup at the global
       route still depends on the seed (+0.355 ns with seed 1, -0.430 ns with seed 2, R58).
     - R55, R57, R58
     - closed: overflow 0
   * - R7
     - The side strips carry more than the routes to the macros' outer pins. Every pair of banks
       writes from an edge strip (rows A and D) and from channel bc (rows B and C), 853 to 873 um
       apart, so its write data, its port-0 read data and the bus write data run past whole macro
       rows. With seed 1 the guides of 66 nets cross the middle of row B in the west strip, which
       holds 66 vertical tracks on met2 and met4 between the die edge and the macro. Of these nets,
       55 are write data of word 0, port-0 read data of its bank 0 (captured about 860 um from the
       pins) and bus write data. Both nets on the seed 1 overflow (bit 28 of the write data of
       word 2 and bit 24 of the bus write data) run from channel bc past row C.
     - moderate
     - None in the layout of S7. The case held on the east column: nets from channel cd to
       channel bc, round coefficient bank 0 of word 2, found the east strip full and went round
       through the band and channel ab, up to 2.9 mm long, and broke the slew limit (46 pins at
       ss in S7). Bank 0 of word 2 now reads into channel bc and writes from cd (slot C east
       mirrored), so its read data, forwarding and bus reads stay in one channel, and the nets
       that still cross a macro row keep to met3-met4.
     - R65 to R72, S8
     - closed: no pin over a limit in S8
   * - R8
     - The floorplan check of CI still holds the old slot map. On the placed redesign it fails
       macro_slots, for example because profile bank 1 stands flipped in row D west, where the
       check expects it unflipped in row C west.
     - moderate
     - The slot table of the check follows the new map, with an orientation for each slot.
     - check-floorplan and its selftest (CI)
     - closed
   * - R9
     - Channel ab is 57.9 um high, not the 63.3 um that its share gives and that the floorplan
       stage prints, because each macro's top edge is rounded to the nearest 6.9 um grid line and
       rows A and B move 5.4 um towards each other, which takes about 9% of the channel's
       horizontal tracks. Channel bc is 99.3 um, channel cd 78.6 um and the edge strips 34.0 and
       46.9 um.
     - minor
     - The rows stay on the grid, since the top edges route best there, and the floorplan stage
       prints the sizes as placed, which ``doc/floorplan.rst`` gives. The shares were chosen with
       the placed sizes in the runs that measured them.
     - floorplan stage log
     - closed
   * - C1
     - The binary tree's nodes each drive two legs, so a node with legs of 480 um reads 0.47 ns
       and 0.26 ns of slew at ss, not the one-leg 0.33 ns. Its root legs of 551 um need
       repeaters, and the taps are reached at 2.75 to 2.88 ns, which with the tap and the trees
       below it gives a mean insertion of 3.61 to 4.04 ns against the goal of 3.6 ns.
     - serious
     - The binary tree gave way to a spine down the band with a node at each space, padded zones
       and branch buffers (trial T2 onwards). The first trial of the reviewed plan read 4.63 ns on
       the placement's estimate (T1).
     - T1, T2, runs B3, B4, B12, B13, B14, B15, B16 and B18
     - closed: 3.518 ns in B16, release 1.4's layout, and 3.409 ns in B18, against the goal of 3.6 ns (3.502 ns in B14 and 3.522 ns in B15, whose layouts failed other checks)
   * - C2
     - Trees built separately are not balanced. In one band segment the ungated registers, a copy
       of a small gate and a copy of a large one reach their registers 0.35, 0.76 and 1.53 ns after
       the tap at ss, a spread of 1.18 ns against the 0.768 ns that the bound allows.
     - serious
     - Ungated registers sit behind a driver of their own, so that every register is one leaf
       below a gate or a driver, and every gate copy serves one cluster of at most 24 registers.
       After the tree, each tap is brought to the 80th percentile of the taps' mean arrivals by pad
       buffers, from the estimated arrivals.
     - T3, T5, T8, runs B3, B4, B12, B13, B14, B15, B16 and B18 (clock report)
     - closed: B16, where the ECO stage also hands a late light leaf with no room to grow to an earlier sibling, puts every register within 0.341 / 0.207 / 0.147 ns of the mean at ss / tt / ff (bound 0.384); B18 within 0.350 / 0.205 / 0.147 ns. Before: B3 and B4 spread 1.31 and 0.99 ns at ss, where one gate drove five or six leaves; in B12 and B13 one notch word's registers stand 0.61 and 0.69 ns after the mean at ss, behind balance pads that the routed wires did not need; B14, balanced once on the routed wires, leaves registers 0.492 ns from the mean at ss, and B15, balanced in three routed rounds, 0.395 ns (within the bound at tt and ff)
   * - C3
     - A gate with no region holding 8 of its registers gets no copy, so its registers have no
       nearest copy. Leftover registers may join a copy 620 um away in another region, and a copy
       that keeps a small gate's size (``sdlclkp_1``) reads 0.69 ns of slew at ss.
     - moderate
     - The gate itself always serves its largest cluster, registers of a region with fewer than
       four of them join the nearest cluster of their gate before the clusters are split so that
       each gate drives at most four leaves, and copies keep the synthesized gate
       (``sdlclkp_4``). Since commit b318baa a cluster is also halved until its span is at most
       250 um, so that a leftover register no longer stretches a copy across a macro row.
     - T7, runs B4, B8, B10 and B13
     - closed: no gate copy over 0.45 ns of slew at ss on B10's routed wires (B9: 0.47 to 0.74 ns), and no clock-pin slew over 121 ps at tt in B12 and B13
   * - C4
     - Halving 18 taps never gives a node with one child, so the rule that pads shallow branches
       never applies, and 4 taps sit one level deeper than the other 14 (0.387 ns at ss).
     - moderate
     - Balance is by delay, not depth. The zones are padded by the stage model and the taps by
       their estimated arrivals.
     - T2, T5, T8
     - closed: no binary tree in the final plan
   * - C5
     - The SRAM clock pins hang on the net above the nearest ungated leaf, which in the reviewed
       plan lies 0.34 to 1.0 ns before the register mean at ss. Eight of the pins stand at the outer
       corners of the macros, up to 430 um from the nearest ungated leaf.
     - serious
     - The net above an ungated leaf is now the output of a cluster driver, so the SRAM buffer is
       a leaf beside a register leaf. The clock report bounds every SRAM pin as it bounds the
       registers.
     - runs B4, B12, B13, B14, B15 and B16 (clock report)
     - closed: SRAM pins within 0.306 ns of the register mean at ss in B14, 0.184 ns in B15 and 0.179 ns in B16 (bound 0.384), after the ECO stage's pads on the routed wires; 0.460 and 0.559 ns in B12 and B13
   * - C6
     - The channels and strips were cut at the band's centre line, so they overlapped the band's
       segments, and a register at (560, 936) belonged to two regions.
     - minor
     - A sink inside the band belongs to its segment, and any other sink to the half of the space
       nearest to it.
     - flow/clock_distribution.tcl
     - closed
