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

The picture is the layout of run S9 as `make gds` draws it
(`flow/picture_routed.tcl`, `build/flow/reports/routed.png`), scaled to 450 x
692 pixels with ImageMagick's `convert -resize 450x692 -colors 64`.

**Status: signed off at the specification's 48% outline in three modes, func,
shift and capture. `make signoff` from a clean checkout of commit 8b10de9 (run
S9) gives SIGNOFF PASS, with `signoff/pending` empty, and every project's own
check passes. Release 1.2 is that commit; `signoff run signoff/nlc.toml
--release` on its build passes too. The die is 2,336,624 um2 (1,211.64 x
1,928.48 um). Release 1.1 (commit 940f79c, run S8) timed func and shift only.
Release 1.3, release 1.2 with the ALIGN_COUNT register made as a functional
ECO on its routed database, is commit 8e8c4f3: `make signoff` from a clean
checkout of it (run S10) gives SIGNOFF PASS for release 1.2 and for the ECO,
every own check passes, and `signoff run signoff/nlc_eco.toml --release`
passes.**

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
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (98 survives, proved to change no output within the specification) | S9 mutants, bridge-proof | met |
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
check, and release 1.3's ECO with its frozen figures, views and proofs.
Nothing stands in `signoff/pending`.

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
- Mutant 98 (the not-ready term of the bridge's take) survives in sign-off's
  count. No bench run can catch it, since it acts only with dsp resets shorter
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

## Releases

Release 1.3 is commit 8e8c4f3: release 1.2 with the ALIGN_COUNT register at
0x034 (see the interface's register table), made as a functional ECO on
release 1.2's routed database. The RTL and bench changes are patches in
`eco/`, `make eco-layout` builds the ECO stage (`flow/eco_align.tcl`) into
`build/eco/`, and `signoff/nlc_eco.toml` is its sign-off configuration with a
`[frozen]` table against release 1.2's routed DEF. Its layout is run E29
([runs/eco_align.rst](runs/eco_align.rst)), its release record
[runs/release_1_3.rst](runs/release_1_3.rst). Each changed read-data net takes
one patch gate of its old net, two of release 1.2's address decodes and the
new register's bit, in place of a copy of the new read cone.

| Figure (sign-off) | Release 1.2 (S9) | Release 1.3 (E29, S10) |
|---|---|---|
| Setup func and capture, ss / tt / ff (ns) | +0.363 / +1.611 / +1.896 | +0.343 / +1.605 / +1.893 |
| Setup shift, ss / tt / ff (ns) | +19.765 / +21.336 / +21.957 | +19.764 / +21.336 / +21.936 |
| Hold, every mode, ss / tt / ff (ns) | +0.436 / +0.169 / +0.079 | +0.432 / +0.153 / +0.040 |
| Slew, capacitance, fanout | no pin over | no pin over |
| Clock-pin slew at tt | 135.4 ps | 135.4 ps |
| IR drop vccd1 / vssd1, power | 0.184% / 0.133%, 89.2 mW | 0.184% / 0.133%, 89.5 mW |
| Cells added / removed / resized / moved | | 149 (bound 707) / 15 / 0 / 0 |
| Nets routed again | | 1,401 |
| Cell area | 473,123 um2 | 475,118 um2 |

The routed netlist is proved equal to the patched synthesized netlist, and
that to the patched RTL, with scan_mode low and high. No cell of release 1.2
moved, and the pins, the outline and the power grid are unchanged. The ECO's
LEF and timing models are in `views/` (`make eco-views-commit`), release
1.2's in `views/release_1_2/`. The frozen design is unchanged, so `make` still
builds release 1.2 as before.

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
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill, the ECO stage and GDS into `build/flow/` |
| `make signoff` | everything from a clean build to GDS, then the whole sign-off run and the project's own checks, for release 1.2 and then for the ECO of release 1.3 |
| `make eco-layout` | the patched sources, their synthesis, the list of changed registers, the patch and the ECO stage on release 1.2's routed database, into `build/eco/` |
| `make eco-views-commit` | the ECO's views built and checked, and its LEF and Liberty models copied into `views/` |
| `make eco-checks` | the project's own checks on the ECO: scan shift, four-state, latency, the bridge proof, the views' self-test and the four equivalence proofs with their self-test |
| `make views` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC by mode) into `build/views/`, each read back and the Liberty models held to flat timing |
| `make route-measure` | the routing demand of the global routes by net class and by region, against track supply, with a picture of the overflow |
| `make views-commit VIEWS_RUN=S9` | copies the built LEF and Liberty models into `views/`, where sign-off holds them equal to the next build, and rewrites the layout's tables of the integration notes |
| `make eqcheck-final` | proves the routed netlist equal to the RTL, through the placed netlist, with scan_mode low and high |
| `make bridge-proof` | proves that sign-off's mutant 98 changes no output of the bridge under the specified clocks and resets |

`build/` is a work folder and is never committed. The documents are in
[doc/](doc/index.rst): the specification, the interface, the floorplan, the
integration notes and the design review.
