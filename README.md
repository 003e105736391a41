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

**Status: not signed off.** The block is routed to GDS with no router or LVS
error, and meets setup and hold at both corners, but the whole sign-off run
still fails on the items listed under "Open" below, and the outline is at 38%
utilization against the specification's 48%.

## Targets

Figures name the run that made them. S1 is the first whole sign-off run of
the routed layout (commit d4dd8dc). Runs are listed in [runs/](runs/README.rst).

| Item | Target | Measured | Run | Status |
|---|---|---|---|---|
| dsp_clk setup, ss_100C_1v60, 12.8 ns | slack >= 0 | +0.160 ns | S1 | met |
| hold, ff_n40C_1v95 | slack >= 0 | +0.084 ns | S1 | met |
| shift mode (20 MHz) setup / hold | slack >= 0 | +20.22 / +0.084 ns | S1 | met |
| Latency, input to cancelled output | <= 12 cycles | 11 | bench, latency-check | met |
| Latency, error to coefficient write | <= 8 cycles | 5 | latency-check | met |
| Throughput | 1 subcarrier a cycle | 100% | bench workload | met |
| Port budgets (fb_ 5.8, eq_ 5.1, err_ 6.4, tm_ 5.1, AHB 10 ns) | as written | sdc check passes | S1 | met |
| Static IR drop, 4 mW per SRAM | <= 3% per rail | 0.10% vccd1, 0.10% vssd1 | S1 | met |
| Signal layers | met1 to met4 | met1 to met4 | S1 routing | met |
| Starting utilization | 48% | 37.87% | R33 | open |
| Aspect ratio, height over width | 1.6 | 1.601 | R33 | met |
| Cells (planned 35,000, ceiling 70,000) | nearest 35,000 by TAPS | 35,137 placed at 48% (P1), 42,349 routed with tree and repair (S1) | P1, S1 | met |
| 512x32 instances | none | none | floorplan check, S1 macros | met |
| DRC | clean | 11 npc.2 markers | S1 | open |
| LVS | clean | clean | S1 | met |
| Antenna | clean | 8 nets | S1 | open |
| Power, workload | reported | 88.9 mW (56.1 mW in the SRAMs, an estimate) | S1 | |

## Closed and open

Closed: the specification and register map, the RTL at TAPS = 8, the reference
model and the twelve-run testbench (bench, 100% line and branch coverage,
mutants 29 of 30 and 18 of 20), placement, clock tree, routing with zero
router violations, GDS, equivalence of the placed netlist against the RTL,
crossings, LVS, power grid and IR drop, and setup and hold in both modes at
both corners.

Open, with their figures in `signoff/pending` and [runs/](runs/README.rst):

- Utilization. At 48% the global route overflows by 4,306 to 4,745 after
  three structural attempts, because the macros leave a third of the core for
  all signal routing on met1 to met4. The outline is at 38%, the densest that
  routes.
- Antenna (8 nets), DRC (11 npc.2 markers next to tie cells), clock-pin slew
  (168.6 ps at tt against 150 ps, 22 pins; 0.61 ns at ss against 0.5 ns on the
  first tree level behind two clock gates), and 23 ports without a buffer.
- The rtl check of sign-off pairs the detector's threshold registers with
  the RTL only in part, because synthesis drops two unread bits. The placed
  netlist is proved equal to the RTL by the project's own equivalence step.
- Gate-level simulation has not yet been run by sign-off.

## RTL freeze

The RTL is frozen at commit 76fb6f1, the last change to `rtl/`. From there on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit message. At freeze the standard-cell area after the scan swap is
357,068 um2. At the specification's 48% utilization and 1.6:1 portrait aspect
that gives a core of 1,191 x 1,907 um (die 1,211.6 x 1,928.5 um), which does
not route. The frozen outline is the 38% one: core 1,241.54 x 1,988.32 um,
die 1,261.78 x 2,010.08 um.

## Use

The project needs the machine's `signoff` command and the tools named in
[tools/README.rst](tools/README.rst), with the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its gates and the floorplan check, equivalence of the placed netlist, sign-off's early run on the placed DEF, and the scan, four-state and latency checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS into `build/flow/` |
| `make signoff` | everything from a clean build to GDS, then the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views/` |

`build/` is a work folder and is never committed. The documents are in
[doc/](doc/index.rst): the specification, the interface, the floorplan, the
integration notes and the design review.
