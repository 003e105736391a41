RTL check pairing and the scan_in setup path (run S6)
=====================================================

Up to run S5 the sign-off configuration listed two ``[[retimed]]`` entries in
the detector, although synthesis moves no register there. The rtl check then
let the next state of those registers and of all they feed rest on its random
runs. Run S6 removes both entries at their cause in the RTL, and takes the
setup check from the scan_in ports out of the func mode. Every check of S6
reads the routed DEF of run S5 (commit d9288a2), because the netlist and the
placed DEF that this commit builds are identical to those of S5, byte for byte.

Cause
-----

The check reads the one-bit array ``drain_flag [16]`` as a vector whose bit k
holds element 15-k, while synthesis names each flip-flop after its element, so
the check paired them crosswise. The two low bits of ``on_product`` are
computed but never decide anything, since only four times an average (two zero
low bits) is compared with the product. Synthesis drops them, and the check
finds no partner for them. Its report on commit ebad75e with both entries
removed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 65 s
           fail registers: 19 of 6959 registers' next states differ from the RTL: u_detector.drain_flag[0],
                u_detector.drain_flag[10], u_detector.drain_flag[11], u_detector.drain_flag[12],
                u_detector.drain_flag[13] and 14 more
           fail macros: 2 of 456 macro inputs differ from the RTL: u_profile_mem.u_bank1.u_macro/din0[30],
                u_profile_mem.u_bank0.u_macro/din0[30]
           note: 2 registers of the RTL have no partner: u_detector.on_product[1], u_detector.on_product[0]

The 19 registers are the 16 flags, bit 30 (the flag) of the forwarded write
data in both profile banks and the FLAG event bit, all fed by the crossed
pairs. The register record of synthesis gives the two product bits as removed:

.. code-block:: text

   u_detector.on_product[0]   removed   -   -   -   unused
   u_detector.on_product[1]   removed   -   -   -   unused

Fix
---

``fill_flag`` and ``drain_flag`` are declared with the range ``[15:0]``, so
element k is bit k of the vector, and the whole-array copy between them keeps
its order. ``on_product`` holds bits 33:2 of the product and is compared with
the average itself, which gives the same decision because 4A' > P exactly when
A' > floor(P/4). Declaring the flags as a packed vector instead also paired
them, but changed the mapping of the whole block (27,770 cells against
27,367), so the unpacked form was kept.

In the func mode the case analysis holds scan_en low, but the setup check of
the scan data pin has no condition in the cell library, so scan_in stayed
timed into the head of each chain. ``constraints/nlc_func_mode.sdc`` now cuts
that setup check and keeps hold. Each scan_in bit reaches only the SCD pin of
its chain's first register, through one or two buffers. ``make eqcheck``
proves the placed netlist equal to the RTL, which never reads scan_in, with
scan_en and scan_mode held at 0 and scan_in free, so no output or SRAM pin
depends on scan_in in func mode. The testbench fails any run in which scan_en is not low
at a dsp_clk edge and moves scan_in in every cycle. A copy of it that starts
with scan_en high ended in ``BENCH FAIL``, with that message in each of its
10,738 dsp_clk cycles.

Result
------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 122 s
           pass registers: 6891 of 6959 registers' next states proved equal to the RTL
           pass macros: 456 of 456 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 68 of 21403 compare points rest on 20000 random cycles
                 (u_detector.off_product[10], u_detector.off_product[11], u_detector.off_product[12] and 65 more)

   PASS  slack        48 of 48 items passed
           pass setup/func/ss_100C_1v60: 0.16667 ns (at least 0), u_profile_mem.s3_index[5]$_DFF_P_/Q
                to clone_1_u_notch_g_word_13__u_state_gate_u_cell/GATE

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (commit d9288a2)
     - S6 (commit 5b9d0bc)
   * - ``[[retimed]]`` entries
     - 2
     - 0
   * - Synthesized cells, registers
     - 27,367, 6,959
     - 27,367, 6,959
   * - Registers removed by synthesis in the detector
     - 6 (``drain_sum[3:0]``, ``on_product[1:0]``)
     - 4 (``drain_sum[3:0]``)
   * - rtl check, points left to random runs
     - 67
     - 68
   * - Setup at ss_100C_1v60, func
     - +0.009 ns (scan_in[6])
     - +0.167 ns (register to clock gate)
   * - Setup at ss_100C_1v60, shift
     - +18.367 ns
     - +18.367 ns
   * - Hold at ff_n40C_1v95
     - +0.087 ns
     - +0.087 ns
   * - Exceptions, excepted endpoints, timed endpoints
     - 10, 7,404, 33,495
     - 11, 7,412, 33,487

The 68 points left to random runs are bits of ``s3_power``, ``on_product``
and ``off_product``, the outputs of the three multipliers. Which of them the
proof settles in its time varies from run to run (``s3_power[23]`` was proved
in S5 and not in S6), and none of them differed in the random runs.

S6 consists of these checks of sign-off, each with its own output folder:
``rtl``, ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` (16 of
16 bench items, 100% of lines and branches, 29 of 30 and 18 of 20 mutants
caught, with the same three survivors as before), ``gatesim`` (24 of 24, with
scan_in moving in every run), and ``slack``, ``sdc``, ``constrained`` and
``exceptions``, whose figures were written to ``runs/signoff.csv``. The early
run on the placed DEF passed, and so did ``make eqcheck``,
``make eqcheck-selftest``, ``make ci-gate`` and ``make ci-gate-selftest`` in
both modes, and the scan, four-state and latency checks with their
self-tests. The lock check had no locked files to compare in this build.

Not run: the whole sign-off, the layout stages after placement, and the
checks that need them (power, IR drop, clocks, electrical, crossings,
structure, equiv, DRC and LVS), ``make eqcheck-final`` and the hand-off views.
The layout flow reads no mode constraints, so neither change moves a cell, but
the testbench now moves scan_in in the workload run, which adds a little
switching to the power estimate.
