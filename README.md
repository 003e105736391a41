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

**Status: the sign-off command gives SIGNOFF PASS (run S5, `make signoff`
from a clean build of commit d9288a2), and the project's own checks pass,
but the block is not signed off against every target of the specification:
its outline is at 38% utilization against the specification's 48%, the
densest that routes on met1 to met4. That miss stays open in
`signoff/pending`.**

## Targets

Figures name the run that made them; runs are listed in
[runs/](runs/README.rst). S5 is `make signoff` on commit d9288a2, which
rebuilt every stage from a clean folder, ran the whole sign-off and the
project's own checks ([runs/signoff_s5.rst](runs/signoff_s5.rst)). S6 ran
the rtl, function, gate-level and timing checks of sign-off again on the
layout of S5, after commits 1e92a2c and 5b9d0bc, whose netlist and placement
are the same as those of S5 ([runs/rtl_retimed.rst](runs/rtl_retimed.rst)).
The whole sign-off has not been run on those commits.

| Item | Target | Measured | Run | Status |
|---|---|---|---|---|
| Setup at ss_100C_1v60, dsp_clk 78.125 MHz and hclk 50 MHz | slack >= 0 | +0.167 ns (func), +18.37 ns (shift) | S6 | met |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.087 ns (func and shift) | S5 | met |
| Latency, input to cancelled output | <= 12 cycles | 11 | S5 bench, latency-check | met |
| Latency, error to coefficient write | <= 8 cycles | 5 | latency-check | met |
| Throughput | one subcarrier a cycle | 100% | S5 bench workload | met |
| Port budgets (fb_ 5.8, eq_ 5.1, err_ 6.4, tm_ 5.1, AHB 10 ns) | as written | sdc and slack pass | S5 | met |
| Static IR drop, 4 mW per SRAM | <= 3% per rail | 0.10% vccd1, 0.10% vssd1 | S5 | met |
| Signal layers | met1 to met4 | met1 to met4 | S5 routing | met |
| Starting utilization | 48% | 37.87% | R33, check-floorplan | open |
| Aspect ratio, height over width | 1.6 | 1.601 | check-floorplan | met |
| Cells (about 35,000, ceiling 70,000) | nearest 35,000 by TAPS | 35,137 placed at 48% with TAPS = 8 (P1); 43,639 routed with tree and repair (S5) | P1, S5 | met |
| 512x32 instances | none | none | check-floorplan, S5 macros | met |
| DRC, LVS, antenna | clean | clean | S5 | met |
| Power, workload | reported | 90.4 mW, 56.1 mW of it in the SRAMs (an estimate) | S5 | |

The SRAM has a typical Liberty view only, so every figure through a macro
(its paths, its power and the IR drop) is an estimate.

## Closed and open

Closed: the specification and register map, the RTL at TAPS = 8, the reference
model and the twelve-run testbench (bench, 100% line and branch coverage,
mutants 29 of 30 and 18 of 20), gate-level simulation, placement, clock tree,
routing, the ECO stage, GDS, LVS, DRC, antennas, the power grid and IR drop,
crossings, equivalence of the placed and the routed netlist against the RTL
(the project's own proof), setup and hold in both modes at every corner, and
the hand-off views.

Open:

- Utilization, listed in `signoff/pending`. At 48% the global route overflows
  by 4,306 to 4,745 after three structural attempts, because the macros leave
  a third of the core for all signal routing on met1 to met4
  ([runs/route_48.rst](runs/route_48.rst)).
- Capture with scan_mode high is not timed as a mode of its own.

## RTL freeze

The RTL was frozen at commit 76fb6f1. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.
The one change since, commit 1e92a2c, gives the detector's flag arrays a
descending range, so that sign-off's rtl check pairs their flip-flops, and
leaves out two product bits that synthesis dropped. Synthesis gives the same
netlist as before. At freeze the standard-cell area after the scan swap is
357,021 um2. At the specification's 48% utilization and 1.6:1 portrait aspect
that gives a core of 1,191 x 1,907 um (die 1,211.6 x 1,928.5 um), which does
not route. The frozen outline is the 38% one: core 1,241.54 x 1,988.32 um,
die 1,261.78 x 2,010.08 um.

## Use

The project needs the machine's `signoff` command and the tools named in
[tools/README.rst](tools/README.rst), with the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its gates and the floorplan check, equivalence of the placed netlist, sign-off's early run on the placed DEF, and the scan, four-state and latency checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill, the ECO stage and GDS into `build/flow/` |
| `make signoff` | everything from a clean build to GDS, then the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode) into `build/views/`, each read back and the Liberty models held to flat timing |
| `make views-commit VIEWS_RUN=S6` | copies the built LEF and Liberty models into `views/`, where sign-off holds them equal to the next build, and rewrites the layout's tables of the integration notes |
| `make eqcheck-final` | proves the routed netlist equal to the RTL, through the placed netlist |

`build/` is a work folder and is never committed. The documents are in
[doc/](doc/index.rst): the specification, the interface, the floorplan, the
integration notes and the design review.
