# Topaz-NLC

Topaz-NLC is the narrowband interferer notch and leakage canceller of a
wavelet-OFDM HD-PLC modem. It sits between the analysis filter bank and the
equalizer, takes one real subcarrier sample a cycle at 78.125 MHz, tracks the
power of all 512 subcarriers, drops those that carry amateur-radio
interferers or that a static mask names, streams each drop change to the
tone-map builder, and subtracts from every kept subcarrier the filter-bank
leakage of its dropped neighbours with eight LMS-adapted taps. Software
reaches the settings and both tables over a 32-bit AHB-Lite slave on its own
50 MHz clock.

The block is one flat level, `nlc`, on sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, and is handed to the chip's
top-level owner as a hardened partition. Because it is a single level, its
own timing is already flat.

<img src="doc/images/nlc_routed.png" width="240" alt="routed layout of nlc">
<img src="doc/images/nlc_routed_b18.png" width="240" alt="routed layout of run B18">
<img src="doc/images/nlc_clock_b18.png" width="240" alt="dsp_clk wires of run B18">

The first picture is the signed-off layout of run S9 (release 1.2) as `make
gds` draws it (`flow/picture_routed.tcl`), scaled to 450 x 692 pixels with
ImageMagick's `convert -resize 450x692 -colors 64`. The second is the routed
layout of run B18 (`make signoff` of commit f110b1f from a clean checkout),
drawn and scaled the same way (`convert -resize 50% -colors 64`). The third is
B18's `dsp_clk`
distribution as `scripts/picture_clock.py` draws it from the routed DEF at a
width of 450 pixels (`make clock-picture`): spine, pads and branches red, the
taps' nets orange, the gates' and drivers' nets to their leaves blue, the
leaves green, SRAM clock leaves purple and `hclk` grey.

**Status: release 1.2 (commit 8b10de9, run S9) and release 1.3 (commit
8e8c4f3, run S10) are signed off. Release 1.4's layout on main, run B18, passes
every sign-off check except two goals, clock power and total power, which stay
open; release 1.4 is therefore not signed off and not released.** On main,
ALIGN_COUNT is merged into the RTL, the `dsp_clk` tree is the designed
distribution of `doc/floorplan.rst`, three groups of registers have new clock
gates, and port 0 of each coefficient bank takes its own row, write strobe and
enable, so that a coefficient read waits only for an adapter write to its own
bank. B18 is `make signoff` from a clean checkout of commit f110b1f. With its
views committed (8950690) and its figures recorded (3de8ac1), sign-off on the
same build gives SIGNOFF OPEN: 29 checks pass, lock, rebuilt views, slack at
every corner and mode (setup +0.039 ns at ss, hold +0.031 ns at ff), slew,
clocks, DRC, LVS, antennas, IR, gate-level simulation and equivalence among
them, with an insertion delay of 3.409 ns against the goal of 3.6; open are
`clock_power_mw` (12.06 mW against 9.0) and `power_mw` (87.97 mW against
87.0). `signoff run signoff/nlc.toml --release` on that build fails on those two
goals only. The project's own checks all pass, the clock report and the scan
shift of the routed, ECO-edited netlist through all eight chains included. The
record is in [runs/coef_port0.rst](runs/coef_port0.rst); release 1.4's first
layout, B16, is in [runs/clock_1_4.rst](runs/clock_1_4.rst) and
[runs/release_1_4.rst](runs/release_1_4.rst). The figures in the Targets table
are release 1.2's.

## Targets

Figures name the run that made them; runs are listed in
[runs/](runs/README.rst). S9 is `make signoff` from a clean checkout of commit
8b10de9, which rebuilt every stage, ran the whole sign-off and the project's
own checks ([runs/signoff_s9.rst](runs/signoff_s9.rst)). The release record is
[runs/release_1_2.rst](runs/release_1_2.rst), and the work on the test modes is
in [runs/capture.rst](runs/capture.rst). The table gives release 1.2's
figures; release 1.3's (run E29, confirmed by the clean run S10 of commit
8e8c4f3) stand beside them under Releases.

| Item | Target | Measured | Run | Status |
|---|---|---|---|---|
| Setup at ss_100C_1v60, dsp_clk 78.125 MHz and hclk 50 MHz | slack >= 0 | +0.363 ns (func and capture), +19.765 ns (shift) | S9 | met |
| Setup at tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +1.611 ns and +1.896 ns (func and capture, on scan_out ports) | S9 | met |
| Hold at ff_n40C_1v95 (and ss, tt) | slack >= 0 | +0.079 ns (+0.436, +0.169), every mode | S9 | met |
| Recovery and removal, capture with scan_mode high | slack >= 0 | recovery +1.294 ns from dsp_rst_n at ss, removal +0.234 ns from hresetn at ff | S9 | met |
| scan_en to scan flip-flops and clock gates, shift at 50 ns | slack >= 0 | +35.644 ns setup at ss, +0.162 ns hold at ff (the router's extraction) | S9 layout report | met |
| Slew, capacitance and fanout | within limits | no pin over a limit at any corner, in any mode | S9 electrical | met |
| Latency, input to cancelled output | <= 12 cycles | 11 | S9 bench, latency-check | met |
| Latency, error to coefficient write | <= 8 cycles | 5 | latency-check | met |
| Throughput | one subcarrier a cycle | 100% | S9 bench workload | met |
| Port budgets (fb_ 5.8, eq_ 5.1, err_ 6.4, tm_ 5.1, AHB 10 ns) | as written, in func and capture | sdc, constrained and port skew pass | S9 | met |
| Static IR drop, 4 mW per SRAM, fed where the chip's straps join | <= 3% per rail | 0.184% vccd1, 0.133% vssd1, 76 feed points each | S9 | met |
| Signal layers | met1 to met4 | met1 to met4 | S9 routing | met |
| Starting utilization | 48% | 47.86% (the core rounded up to sites and rows) | check-floorplan | met |
| Die area at RTL freeze | <= 2,337,000 um2 | 2,336,624 um2 (1,211.64 x 1,928.48 um) | S9 goals | met |
| Aspect ratio, height over width | 1.6 | 1.600 | check-floorplan | met |
| Cells (about 35,000, ceiling 70,000) | nearest 35,000 by TAPS | 35,137 placed at 48% with TAPS = 8 (P1); 42,484 routed with tree and repair (S9) | P1, S9 | met |
| 512x32 instances | none | none | check-floorplan, S9 macros | met |
| DRC, LVS, antenna | clean | clean | S9 | met |
| Clock-pin slew at tt | <= 150 ps | 135.4 ps | S9 clocks | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (98 survives, proved to change no output within the specification; 100 in sign-off 1.6d's count) | S9 mutants, bridge-proof | met |
| Power, workload | reported | 89.2 mW, 56.1 mW of it in the SRAMs (an estimate) | S9 | |

The SRAM has a typical Liberty view only, so every figure through a macro
(its paths, its power and the IR drop) is an estimate.

## Closed and open

Closed: the specification and register map, the RTL at TAPS = 8, the reference
model and the twelve-run testbench (bench, 100% line and branch coverage,
mutants 30 of 30 and 19 of 20), gate-level simulation, the floorplan at the
specification's 48% outline (global route without overflow), placement, clock
tree, routing, the ECO stage, GDS, LVS, DRC, antennas, the power grid and IR
drop from the feed points that the chip can make, crossings, equivalence of
the placed and the routed netlist against the RTL with scan_mode low and high,
setup, hold, recovery and removal in func, shift and capture at every corner,
the change of scan_en between shift and capture, slew, load and fanout, and
the hand-off views with timing models of every mode at every corner and their
check, and release 1.3's ECO with its frozen figures, views and proofs, all
for releases 1.2 and 1.3. On main (release 1.4's layout, run B16, and run B18), every one
of these passes again with the RTL that holds ALIGN_COUNT and the new clock
gates, the designed `dsp_clk` distribution, the project's clock report at ss,
tt and ff, the committed views and the recorded figures; on run B18, with the
coefficient port-0 change, they pass again, and `make signoff` also shifts the
scan chains of the final routed netlist.

Open on main (release 1.4):

- The goals of clock power (B18 12.06 mW, best 11.61 mW in B3, against 9.0)
  and total power (B18 87.97 mW, the best so far, against 87.0) stand in
  `signoff/pending` with their cause. Sign-off of B18 is therefore SIGNOFF
  OPEN, not PASS, and the release run fails on them: release 1.4 is not
  signed off. The insertion goal (3.6 ns) is met (3.409 ns).
- B18's setup slack at ss is +0.039 ns, on the notch state gates' enable path
  from the profile memory, the longest path of the block (B16: +0.399 ns). The
  ECO stage reads +0.224 ns there on the router's extraction.
- The global route of the coefficient port-0 change needed new placement
  blockages at the north strip's band-side ends: without them it overflowed
  by 8, and with the write data split by bank by 15 (trials K1 to K8). The
  block routes with little to spare, so a small change of the netlist can
  need such work again.
- The coefficient port-0 write data stays one bus for both banks, since a bus
  write is issued only with the adapter idle, as the module asserts; the row,
  write strobe and enable are per bank.
- `make signoff` on main exits with a failure, since sign-off's verdict is not
  PASS while the goals are open; every other check and the project's own
  checks pass.
- The worst clock-pin slew at tt is 115 ps on the router's extraction against
  the clock report's 145 ps, and 121 ps in sign-off against 150 (B18); in trial
  Y2 a merged leaf reached 149 ps, so the margin rests on the ECO stage's slew
  fit.
- The ECO stage takes about 24 minutes at eight threads (7 before the routed
  balancing), most of it in the incremental routing of its balance, slew and
  hold rounds. Its edits in the full north and south strips depend on the
  routes of each run: B15 left three nets over the slew limit, trial Y1 a new
  one in the south strip, which the size steps of ce59c69 mended, and B17 two
  in full strip corners, which the footprint steps of f110b1f mended.

Capture is timed as a mode of its own (scan_en low, scan_mode high, the
functional clocks and budgets), and shift leaves scan_en free so that its
change is timed at the test period. The reset synchronizer's two registers
missed removal from dsp_rst_n in capture by 1.07 ns at ss on the layout of
release 1.1; the ECO stage now puts two delay cells in front of their reset
pins ([runs/capture.rst](runs/capture.rst)).

Still open, outside sign-off's checks:

- Release 1.3 (the ALIGN_COUNT ECO): the bench on the patched sources passes
  with coverage and mutants (30 of 30, 19 of 20). A count that lands one cycle
  late would still pass the bench, and the order of a count read against an
  event in the same cycle is free.
- The control mutant on the not-ready term of the bridge's take (98 in S9's
  count, 100 in sign-off 1.6d's) survives in sign-off's count. No bench run can catch it, since it acts only with dsp resets shorter
  than the specified minimum or an hclk slower than about 26 MHz; `make
  bridge-proof` proves that it changes no output of the bridge under the
  specified clocks and reset lengths, and the proof covers the bridge alone.
- 68 of 21,403 compare points of the rtl check rest on random runs.
- Every figure through an SRAM is an estimate, since the SRAM has a typical
  view only.
- The lowest vccd1 met5 strap (y = 25.50 um) ends inside the outline; it is fed
  through the block's own grid and left out of the feed points.
- In shift, dsp_rst_n's crossing is listed as scheme other on the test
  protocol (held high through shift), which sign-off takes on its reason.
- The layout scripts reach three of the router's own commands (extraction
  rules, repair on extracted routes, layers of given nets) through
  `tools/layout_hooks.tcl`, so another router needs its own hook file.

## RTL freeze

The RTL was frozen at commit 76fb6f1. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.
The one change since, commit 1e92a2c, gives the detector's flag arrays a
descending range, so that sign-off's rtl check pairs their flip-flops, and
leaves out two product bits that synthesis dropped. Synthesis gives the same
netlist as before. At freeze the standard-cell area after the scan swap is
357,021 um2. At the specification's 48% utilization and 1.6:1 portrait aspect
that gives the frozen outline: core 1,191.4 x 1,906.72 um, die 1,211.64 x
1,928.48 um.

The release 1.4 work first changed the RTL three times: commit 8903e46 merges
ALIGN_COUNT (release 1.3's functional change), commit 8e8e7b9 gates the SRAM
wrappers' forwarding and port-0 read registers, and commit d541dce gates the
detector's threshold registers and drain flags, the last two by the register
power table of the workload in [runs/clock_1_4.rst](runs/clock_1_4.rst).
Commits f8dfd80 and 39b439d give each coefficient bank its own port-0 row,
write strobe and enable, so that a coefficient read waits only for an adapter
write to its own bank; the testbench's test `coef_read` fails without them.

## Releases

Release 1.4 is not released: its layouts, runs B16 and B18, pass every sign-off check
but the two power goals, and `signoff run signoff/nlc.toml --release` fails on
them ([runs/release_1_4.rst](runs/release_1_4.rst),
[runs/coef_port0.rst](runs/coef_port0.rst)). Its work merges ALIGN_COUNT into the RTL (commit
8903e46, release 1.3's functional change), replaces the tree builder's
`dsp_clk` tree with the distribution of the floorplan document (spine, zones,
taps, clock gates copied per cluster, leaves by load), and gates the SRAM
wrappers' forwarding and port-0 read registers and the detector's threshold
registers, by the register power table of the workload
([runs/clock_1_4.rst](runs/clock_1_4.rst)). Run B0 is the merged RTL laid
out with release 1.3's flow unchanged, which fails sign-off too.

Before and after: release 1.3 (run S10, the clean-checkout build of commit
8e8c4f3) against release 1.4's layout, run B16 (`make signoff` of commit
ce59c69 from a clean checkout), and run B18 (`make signoff` of commit
f110b1f, the coefficient port-0 change, from a clean checkout;
[runs/coef_port0.rst](runs/coef_port0.rst)), both SIGNOFF OPEN on the two
power goals once their views and figures were committed. Figures are from each
run's sign-off report, the insertion and skew rows from the project's clock
report (mean, and latest less earliest register), and the buffer counts from
the routed database, on clock nets of both clocks.

| Figure | Release 1.3 (S10) | Release 1.4 layout (B16) | B18 |
|---|---|---|---|
| `clock_latency_ns` (goal <= 3.6) | 5.257 | 3.518 | 3.409 |
| dsp_clk insertion at ss / tt / ff (ns) | 5.077 / 2.875 / 1.969 | 3.396 / 1.931 / 1.329 | 3.274 / 1.862 / 1.278 |
| dsp_clk skew at ss / tt / ff (ns) | 0.506 / 0.320 / 0.243 | 0.668 / 0.361 / 0.255 | 0.656 / 0.352 / 0.250 |
| Worst register from the mean at ss / tt / ff (bound 0.384 ns) | 0.342 / 0.203 / 0.141 | 0.341 / 0.207 / 0.147 | 0.350 / 0.205 / 0.147 |
| Clock buffers clkbuf_16 / _8 / _4 | 422 / 505 / 452 | 311 / 346 / 737 | 282 / 400 / 527 |
| Clock gates | 125 (sdlclkp_1 54, _2 36, _4 35) | 398 (sdlclkp_4) | 360 (sdlclkp_4, counted from the clock ports; B16 432 so counted) |
| Clock power (goal <= 9.0 mW) | 11.99 | 13.47 (open) | 12.06 (open) |
| Sequential / combinational / SRAM power (mW) | 14.04 / 7.38 / 56.06 | 12.31 / 7.79 / 56.06 | 12.27 / 7.59 / 56.06 |
| Total power (goal <= 87.0 mW) | 89.48 | 89.63 (open) | 87.97 (open) |
| Setup at ss / tt / ff, func and capture (ns) | +0.343 / +1.605 / +1.893 | +0.399 / +1.572 / +1.872 | +0.039 / +1.457 / +1.823 |
| Hold at ss / tt / ff (ns) | +0.432 / +0.153 / +0.040 | +0.313 / +0.112 / +0.030 | +0.247 / +0.090 / +0.031 |
| Pins over the slew limit at ss | 0 | 0 | 0 |
| Placed / synthesized cells | 42,619 / 27,811 | 42,868 / 27,577 | 44,015 / 27,567 |

The runs of release 1.4 on the way:

| Figure (sign-off, func) | B0: release 1.3 flow | B3 | B4 | B12 | B13 | B14 | B15 | B16 | B18 |
|---|---|---|---| --- | --- | --- | --- | --- | --- |
| `clock_latency_ns` (goal <= 3.6) | 5.040 | 3.610 | 3.557 | 3.601 | 3.510 | 3.502 | 3.522 | 3.518 | 3.409 |
| dsp_clk insertion at ss / tt / ff, mean (clock report) | 4.914 / 2.796 / 1.913 | 3.475 / 1.976 / 1.356 | 3.438 / 1.958 / 1.345 | 3.454 / 1.966 / 1.348 | 3.373 / 1.919 / 1.318 | 3.366 / 1.916 / 1.316 | 3.403 / 1.935 / 1.331 | 3.396 / 1.931 / 1.329 | 3.274 / 1.862 / 1.278 |
| dsp_clk skew at ss / tt / ff | 0.470 / 0.282 / 0.204 | 1.310 / 0.724 / 0.499 | 0.986 / 0.523 / 0.345 | 0.941 / - / - | 1.150 / - / - | 1.143 / - / - | 0.769 / - / - | 0.764 / - / - | 0.747 / - / - |
| Clock power (goal <= 9.0 mW) | 12.07 | 11.61 | 12.33 | 12.30 | 12.35 | 12.47 | 13.48 | 13.47 | 12.06 |
| Sequential / combinational / SRAM power (mW) | 13.99 / 7.45 / 56.06 | 12.59 / 7.73 / 56.06 | 12.61 / 7.56 / 56.06 | 12.31 / 7.76 / 56.06 | 12.31 / 7.76 / 56.06 | 12.31 / 7.76 / 56.06 | 12.31 / 7.79 / 56.06 | 12.31 / 7.79 / 56.06 | 12.27 / 7.59 / 56.06 |
| Total power (goal <= 87.0 mW) | 89.57 | 87.98 | 88.55 | 88.42 | 88.48 | 88.59 | 89.64 | 89.63 | 87.97 |
| Setup at ss / tt / ff (ns) | -0.274 / +1.252 / +1.664 | +0.130 / +1.531 / +1.863 | -0.034 / +1.528 / +1.857 | +0.259 / +1.544 / +1.857 | +0.341 / +1.491 / +1.828 | +0.208 / +1.488 / +1.834 | +0.165 / +1.596 / +1.891 | +0.399 / +1.572 / +1.872 | +0.039 / +1.457 / +1.823 |
| Hold at ss / tt / ff (ns) | +0.436 / +0.200 / +0.103 | +0.345 / +0.168 / +0.090 | +0.276 / +0.159 / +0.095 | +0.366 / +0.174 / +0.091 | +0.342 / +0.122 / +0.048 | +0.336 / +0.114 / +0.043 | +0.305 / +0.107 / +0.026 | +0.313 / +0.112 / +0.030 | +0.247 / +0.090 / +0.031 |
| Pins over the slew limit at ss | 50 | 176 | 163 | 61 | 41 | 41 | 8 | 0 | 0 |
| Worst clock-pin slew at tt | 125.6 ps | 142.5 ps | 247.0 ps | 119.5 ps | 120.9 ps | 120.9 ps | 127.0 ps | 127.0 ps | 120.5 ps |
| Clock buffers, both clocks (clkbuf_16 / _8 / _4), and clock gates | 437 / 408 / 321, 118 | 273 / 300 / 570, 319 | 259 / 353 / 562, 386 | 305 / 346 / 554, 396 | 307 / 346 / 554, 396 | 307 / 346 / 579, 396 | 312 / 345 / 744, 398 | 311 / 346 / 737, 398 | 282 / 400 / 527, 360 (gates counted from the clock ports, B16 432 so) |

B0 is commit 1e6948c, B3 commit 5619202, B4 commit c3a76a1 with the ECO
upsizing of 667b5fd, B12 commit 32b65e9, B13 commit 1cf6490, B14 commit
db7646e, B15 commit 4509261 and B16 commit ce59c69 (B15 and B16 the whole
sign-off); each figure
is from sign-off's slack, clocks, electrical and power checks on that run's
routed layout, and the insertion means from the project's clock report. The
skew of B3 and B4 is the spread of every register, their worst outliers
being clusters whose gate drove too many leaves; in B12 and B13 it is the
registers of one notch word, whose tap waits behind two balance pads that the
routed wires did not need. Clock buffers are counted on clock nets only. The
skew at tt and ff of B12 to B14 was not taken from sign-off; the clock
report puts every register within 0.371 ns of the mean there. B14 takes
balance pads out of late taps and puts pads in front of early SRAM pins,
gates and drivers on the routed wires, which brings sign-off's clocks check
to a pass. B15 balances in three routed rounds and makes room for slow
drivers (`runs/clock_1_4.rst`); its skew at ss is sign-off's
`clock_skew_ns`. B16 routes detoured nets again, moves a slow repeater beside
its driver and hands a late light leaf to an earlier sibling, which brings the
slew limit and the clock report to a pass; its skew at ss is sign-off's
`clock_skew_ns`, and its clock report's spread is in the table above. B18 is
`make signoff` of commit f110b1f, the coefficient port-0 change with the north
strip's new placement blockages and the ECO stage's footprint steps
([runs/coef_port0.rst](runs/coef_port0.rst)); its skew at ss is sign-off's
`clock_skew_ns`.

Release 1.3 is commit 8e8c4f3: release 1.2 with ALIGN_COUNT made as a
functional ECO on release 1.2's routed database (run E29,
[runs/eco_align.rst](runs/eco_align.rst),
[runs/release_1_3.rst](runs/release_1_3.rst)). The ECO's patches, stage and
configuration have left main, since the change is now in the RTL; `make
signoff` in a checkout of commit 8e8c4f3 rebuilds release 1.2 and then
release 1.3, as run S10 did.

Release 1.2 is commit 8b10de9: release 1.1 with the capture mode and the
scan_en change timed, two delay cells in front of the reset synchronizer,
timing models of func, shift and capture at every corner, feed points only
where the chip's straps join, and the bench's new checks. `make signoff` from
a clean checkout of it (S9) gives SIGNOFF PASS, and `signoff run
signoff/nlc.toml --release` on that build passes
([runs/release_1_2.rst](runs/release_1_2.rst)).

Release 1.1 was commit 940f79c (S8, [runs/release_1_1.rst](runs/release_1_1.rst)).
It timed func and shift only, its models covered func only, and its IR figure
counted a feed at the ends of the short vccd1 strap.

Release 1.0 was commit ec16126. It was handed over with slew and setup open,
and `signoff run signoff/nlc.toml --release` failed on them
([runs/release_1_0.rst](runs/release_1_0.rst)).

## Use

The project needs the machine's `signoff` command and the tools named in
[tools/README.rst](tools/README.rst), with the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its gates and the floorplan check, equivalence of the placed netlist, sign-off's early run on the placed DEF, and the scan, four-state and latency checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, the clock distribution, routing, fill, the ECO stage, GDS and the clock picture into `build/flow/` |
| `make signoff` | everything from a clean build to GDS and the views, then the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC by mode) into `build/views/`, each read back and the Liberty models held to flat timing |
| `make clock-levels` | the `dsp_clk` tree by level at ss on extracted wires, with sign-off's instance power of the same layout |
| `make clock-picture` | the `dsp_clk` wires over the floorplan, by level of the distribution |
| `make route-measure` | the routing demand of the global routes by net class and by region, against track supply, with a picture of the overflow |
| `make views-commit VIEWS_RUN=S11` | copies the built LEF and Liberty models into `views/`, where sign-off holds them equal to the next build, and rewrites the layout's tables of the integration notes |
| `make eqcheck-final` | proves the routed netlist equal to the RTL, through the placed netlist, with scan_mode low and high |
| `make bridge-proof` | proves that sign-off's mutant 98 changes no output of the bridge under the specified clocks and resets |

`build/` is a work folder and is never committed. The documents are in
[doc/](doc/index.rst): the specification, the interface, the floorplan, the
integration notes and the design review.
