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

**Status: release 1.0 is commit ec16126. `make signoff` from a clean
checkout of it (run S7) gives SIGNOFF OPEN: every check of the sign-off
command passes but two, which stand in `signoff/pending` with their figures,
and the project's own checks pass. The block is therefore not signed off.
Open are 46 pins over the slew limit at ss on nets that go round the east
macro column, and -0.040 ns of setup at ss on two notch state paths. The
outline is the specification's 48% one, with a die of 2,336,624 um2.**

## Targets

Figures name the run that made them; runs are listed in
[runs/](runs/README.rst). S7 is `make signoff` from a clean checkout of commit
ec16126, which rebuilt every stage, ran the whole sign-off and the project's
own checks ([runs/signoff_s7.rst](runs/signoff_s7.rst)). The release record is
[runs/release_1_0.rst](runs/release_1_0.rst).

| Item | Target | Measured | Run | Status |
|---|---|---|---|---|
| Setup at ss_100C_1v60, dsp_clk 78.125 MHz and hclk 50 MHz | slack >= 0 | -0.040 ns (func, 2 of 14,638 endpoints), +18.906 ns (shift) | S7 | open |
| Setup at tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +3.346 ns and +4.181 ns (func) | S7 | met |
| Hold at ff_n40C_1v95 (and ss, tt) | slack >= 0 | +0.082 ns (+0.458, +0.192), func and shift | S7 | met |
| Slew, capacitance and fanout | within limits | 46 pins over 0.5 ns slew at ss (worst 1.555 ns), 12 at tt, 3 at ff | S7 | open |
| Latency, input to cancelled output | <= 12 cycles | 11 | S7 bench, latency-check | met |
| Latency, error to coefficient write | <= 8 cycles | 5 | latency-check | met |
| Throughput | one subcarrier a cycle | 100% | S7 bench workload | met |
| Port budgets (fb_ 5.8, eq_ 5.1, err_ 6.4, tm_ 5.1, AHB 10 ns) | as written | sdc, constrained and port skew pass | S7 | met |
| Static IR drop, 4 mW per SRAM | <= 3% per rail | 0.162% vccd1, 0.132% vssd1 | S7 | met |
| Signal layers | met1 to met4 | met1 to met4 | S7 routing | met |
| Starting utilization | 48% | 47.86% (the core rounded up to sites and rows) | check-floorplan | met |
| Die area at RTL freeze | <= 2,337,000 um2 | 2,336,624 um2 (1,211.64 x 1,928.48 um) | S7 goals | met |
| Aspect ratio, height over width | 1.6 | 1.600 | check-floorplan | met |
| Cells (about 35,000, ceiling 70,000) | nearest 35,000 by TAPS | 35,137 placed at 48% with TAPS = 8 (P1); 42,473 routed with tree and repair (S7) | P1, S7 | met |
| 512x32 instances | none | none | check-floorplan, S7 macros | met |
| DRC, LVS, antenna | clean | clean | S7 | met |
| Clock-pin slew at tt | <= 150 ps | 127.6 ps | S7 clocks | met |
| Power, workload | reported | 88.5 mW, 56.1 mW of it in the SRAMs (an estimate) | S7 | |

The SRAM has a typical Liberty view only, so every figure through a macro
(its paths, its power and the IR drop) is an estimate.

## Closed and open

Closed: the specification and register map, the RTL at TAPS = 8, the reference
model and the twelve-run testbench (bench, 100% line and branch coverage,
mutants 29 of 30 and 18 of 20), gate-level simulation, the floorplan at the
specification's 48% outline (global route without overflow), placement, clock
tree, routing, the ECO stage, GDS, LVS, DRC, antennas, the power grid and IR
drop, crossings, equivalence of the placed and the routed netlist against the
RTL, setup in shift mode and at tt and ff, hold in both modes at every corner,
and the hand-off views with their check.

Open, each listed in `signoff/pending`:

- Slew: nets from the outer end of channel cd to that of channel bc, round
  coefficient bank 0 of word 2, find the east strip full and go round through
  the band, up to 2.9 mm long. Repair on the extracted routes in the ECO stage
  cut the pins over the limit from 81 to 47 on the router's extraction, and
  wider side strips overflowed the global route again
  ([runs/closure_48.rst](runs/closure_48.rst)).
- Setup at ss in func mode: -0.040 ns on two paths from the profile pipeline
  to the notch state table, which the router's extraction reads at +0.220 ns.
  These paths lead at every placement of the 48% outline.

Also not done: capture with scan_mode high is not timed as a mode of its own,
and the change of scan_en between shift and capture is not timed.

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

## Release 1.0

Release 1.0 is commit ec16126: the RTL of the freeze with commit 1e92a2c, the
48% floorplan and the views in `views/` built from its layout. It is handed
over with the two open items above, and `signoff run signoff/nlc.toml
--release` fails on them, as the release record says.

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
| `make views-commit VIEWS_RUN=S7` | copies the built LEF and Liberty models into `views/`, where sign-off holds them equal to the next build, and rewrites the layout's tables of the integration notes |
| `make eqcheck-final` | proves the routed netlist equal to the RTL, through the placed netlist |

`build/` is a work folder and is never committed. The documents are in
[doc/](doc/index.rst): the specification, the interface, the floorplan, the
integration notes and the design review.
