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

The picture is the layout of run S8 as `make gds` draws it
(`flow/picture_routed.tcl`, `build/flow/reports/routed.png`), scaled to 450 x
692 pixels with ImageMagick's `convert -resize 450x692 -colors 64`.

**Status: signed off at the specification's 48% outline. `make signoff` from
a clean checkout of commit 940f79c (run S8) gives SIGNOFF PASS, with
`signoff/pending` empty, and every project's own check passes. Release 1.1 is
that commit; `signoff run signoff/nlc.toml --release` on its build passes too.
The die is 2,336,624 um2 (1,211.64 x 1,928.48 um). Release 1.0 (commit
ec16126, run S7) was handed over open on slew and setup.**

## Targets

Figures name the run that made them; runs are listed in
[runs/](runs/README.rst). S8 is `make signoff` from a clean checkout of commit
940f79c, which rebuilt every stage, ran the whole sign-off and the project's
own checks ([runs/signoff_s8.rst](runs/signoff_s8.rst)). The release record is
[runs/release_1_1.rst](runs/release_1_1.rst).

| Item | Target | Measured | Run | Status |
|---|---|---|---|---|
| Setup at ss_100C_1v60, dsp_clk 78.125 MHz and hclk 50 MHz | slack >= 0 | +0.367 ns (func), +19.765 ns (shift) | S8 | met |
| Setup at tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +1.610 ns and +1.896 ns (func, on scan_out ports) | S8 | met |
| Hold at ff_n40C_1v95 (and ss, tt) | slack >= 0 | +0.080 ns (+0.435, +0.170), func and shift | S8 | met |
| Slew, capacitance and fanout | within limits | no pin over a limit at any corner | S8 electrical | met |
| Latency, input to cancelled output | <= 12 cycles | 11 | S8 bench, latency-check | met |
| Latency, error to coefficient write | <= 8 cycles | 5 | latency-check | met |
| Throughput | one subcarrier a cycle | 100% | S8 bench workload | met |
| Port budgets (fb_ 5.8, eq_ 5.1, err_ 6.4, tm_ 5.1, AHB 10 ns) | as written | sdc, constrained and port skew pass | S8 | met |
| Static IR drop, 4 mW per SRAM | <= 3% per rail | 0.168% vccd1, 0.133% vssd1 | S8 | met |
| Signal layers | met1 to met4 | met1 to met4 | S8 routing | met |
| Starting utilization | 48% | 47.86% (the core rounded up to sites and rows) | check-floorplan | met |
| Die area at RTL freeze | <= 2,337,000 um2 | 2,336,624 um2 (1,211.64 x 1,928.48 um) | S8 goals | met |
| Aspect ratio, height over width | 1.6 | 1.600 | check-floorplan | met |
| Cells (about 35,000, ceiling 70,000) | nearest 35,000 by TAPS | 35,137 placed at 48% with TAPS = 8 (P1); 42,483 routed with tree and repair (S8) | P1, S8 | met |
| 512x32 instances | none | none | check-floorplan, S8 macros | met |
| DRC, LVS, antenna | clean | clean | S8 | met |
| Clock-pin slew at tt | <= 150 ps | 135.4 ps | S8 clocks | met |
| Power, workload | reported | 89.2 mW, 56.1 mW of it in the SRAMs (an estimate) | S8 | |

The SRAM has a typical Liberty view only, so every figure through a macro
(its paths, its power and the IR drop) is an estimate.

## Closed and open

Closed: the specification and register map, the RTL at TAPS = 8, the reference
model and the twelve-run testbench (bench, 100% line and branch coverage,
mutants 29 of 30 and 18 of 20), gate-level simulation, the floorplan at the
specification's 48% outline (global route without overflow), placement, clock
tree, routing, the ECO stage, GDS, LVS, DRC, antennas, the power grid and IR
drop, crossings, equivalence of the placed and the routed netlist against the
RTL, setup and hold in both modes at every corner, slew, load and fanout, and
the hand-off views with their check. Nothing stands in `signoff/pending`.

The slew misses and the setup miss of S7 had one cause: read data,
forwarding and bus reads of coefficient word 2 crossed macro row C beside a
full east strip and went round through the band and channel ab on met1 and
met2, up to 2.9 mm. Bank 0 of word 2 now reads into channel bc, the nets that
still cross a macro row keep to met3 and met4, and the ECO stage sizes the
tree builder's clock gate copies and shares a far leaf with a copy of its
buffer ([runs/closure_48.rst](runs/closure_48.rst), runs R65 to R72).

Still open, outside sign-off's checks:

- Capture with scan_mode high is not timed as a mode of its own, and the
  change of scan_en between shift and capture is not timed.
- Three mutants survive (6, 92 and 98) and need better tests; 68 of 21,403
  compare points of the rtl check rest on random runs.
- Every figure through an SRAM is an estimate, since the SRAM has a typical
  view only; the timing models cover func mode only.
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

Release 1.1 is commit 940f79c: the RTL of the freeze with commit 1e92a2c, the
48% floorplan with bank 0 of word 2 reading into channel bc, and the views in
`views/` built from its layout. `make signoff` from a clean checkout of it
(S8) gives SIGNOFF PASS, and `signoff run signoff/nlc.toml --release` on that
build passes ([runs/release_1_1.rst](runs/release_1_1.rst)).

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
| `make signoff` | everything from a clean build to GDS, then the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode) into `build/views/`, each read back and the Liberty models held to flat timing |
| `make route-measure` | the routing demand of the global routes by net class and by region, against track supply, with a picture of the overflow |
| `make views-commit VIEWS_RUN=S8` | copies the built LEF and Liberty models into `views/`, where sign-off holds them equal to the next build, and rewrites the layout's tables of the integration notes |
| `make eqcheck-final` | proves the routed netlist equal to the RTL, through the placed netlist |

`build/` is a work folder and is never committed. The documents are in
[doc/](doc/index.rst): the specification, the interface, the floorplan, the
integration notes and the design review.
