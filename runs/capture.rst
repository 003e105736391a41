Capture mode and the scan_en change
===================================

Release 1.1 timed func and shift only. Capture pulses the functional clocks
with scan_mode high, which passes dsp_rst_n past its synchronizer, and the
change of scan_en between shift and capture was timed in no mode. Both are now
timed by sign-off, in a third mode named ``capture``
(``constraints/nlc_capture_mode.sdc``) and in shift with scan_en left free.
The specification's Clocks and modes section gives the test protocol that the
constraints assume.

Runs
----

R73 ran sign-off's timing and crossings checks
(``signoff run signoff/nlc.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings``)
on the layout of S8 with the constraints of commit 83425cd. Three checks failed.

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 23 s
           fail unlisted/shift: 1969 crossings with no [[crossing]] entry: dsp_rst_n (asynchronous) to u_regs.table_write (dsp_clk).
   FAIL  slack        69 of 72 items passed, 84 s
           fail removal/capture/ss_100C_1v60: -1.0669 ns (at least 0), dsp_rst_n to u_dsp_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 2044 endpoints miss, by 2.134 ns in all
           fail removal/capture/tt_025C_1v80: -0.57347 ns (at least 0), dsp_rst_n to u_dsp_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 2044 endpoints miss, by 1.147 ns in all
           fail removal/capture/ff_n40C_1v95: -0.37594 ns (at least 0), dsp_rst_n to u_dsp_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 2044 endpoints miss, by 0.7518 ns in all
   FAIL  sdc          29 of 30 items passed, 183 s
           fail input_delay/capture: dsp_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns against the mean clock arrival at ss_100C_1v60)

- Removal. The two registers of the dsp_rst_n synchronizer still take the
  reset straight from the port buffer. They sit late on the tree (5.64 ns at
  ss against a mean of 4.99 ns) and their removal time is 0.66 ns, while the
  reset arrives 0.29 ns after the mean. Every other dsp register takes the
  reset through the bypass and the reset tree and met removal. The ECO stage now
  puts two sky130_fd_sc_hd__dlygate4sd3_1 in front of the two reset pins
  (commit 15fd731), about 1.9 ns at ss and 0.7 ns at ff.
- sdc. dsp_rst_n in capture has an entry of its own, with the scan controls'
  budget of 4.0 ns.
- crossings. With scan_en free in shift, the crossings check searches the
  functional paths there too, where scan_mode passes dsp_rst_n to every dsp
  register. The reset's own entry holds in func only, so shift has an entry of
  scheme other for dsp_rst_n, whose reason is the protocol: the tester holds
  dsp_rst_n high through shift.

R74 is ``make layout`` of commit 8560396 into a clean build. The stages up to
8_finish gave DEF files equal byte for byte to those of S8, and the ECO stage
added the two delay cells (7 cells moved, 391 nets routed again, no router
violation). The same sign-off checks then passed, 9 of 9.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 37 s
   PASS  slack        72 of 72 items passed, 136 s
   PASS  sdc          30 of 30 items passed, 261 s
   figures: period_ns=12.8 setup_slack_ns=0.3629 hold_slack_ns=0.079142

Sign-off slack of R74 by mode and corner, setup / hold in ns, and the worst
recovery and removal:

======== ============ ================ ================= ====================
Mode     Corner       Setup / hold     Recovery          Removal
======== ============ ================ ================= ====================
func     ss_100C_1v60 +0.363 / +0.436  +4.896            +0.632 (hresetn)
func     tt_025C_1v80 +1.611 / +0.169  +7.397            +0.333 (hresetn)
func     ff_n40C_1v95 +1.896 / +0.079  +8.064            +0.234 (hresetn)
shift    ss_100C_1v60 +19.765 / +0.436 +34.776           +0.632 (hresetn)
shift    tt_025C_1v80 +21.336 / +0.169 +36.497           +0.333 (hresetn)
shift    ff_n40C_1v95 +21.957 / +0.079 +37.164           +0.234 (hresetn)
capture  ss_100C_1v60 +0.363 / +0.436  +1.294 (dsp_rst_n) +0.632 (hresetn)
capture  tt_025C_1v80 +1.611 / +0.169  +4.565 (dsp_rst_n) +0.333 (hresetn)
capture  ff_n40C_1v95 +1.896 / +0.079  +5.897 (dsp_rst_n) +0.234 (hresetn)
======== ============ ================ ================= ====================

The layout report of R74 (``make layout-report``, the router's extraction)
gives the paths from the ports that the new timing covers:

.. code-block:: text

   timing shift scan_en setup ss slack 35.644 at u_ahb.hrdata[29]$_DFF_PN0_/SCE
   timing shift scan_en hold ff slack 0.162 at u_notch.g_word[14].reported_bits[15]$_DFFE_PP0P_/SCE
   timing capture dsp_rst_n setup ss slack 1.475 at u_canceller.eq_sample[8]$_DFF_PP0_/RESET_B
   timing capture dsp_rst_n hold ff slack 0.204 at u_notch.g_word[14].reported_bits[12]$_DFFE_PP0P_/RESET_B

The flow's own constraints leave scan_en and scan_mode free at the functional
periods, so placement, the tree and the repairs already worked on every
capture path but those from dsp_rst_n, whose bound the flow takes from func.
The capture setup and hold figures equal those of func, and the only repair
that capture needed is the one above.

The capture mode keeps func's cut of the setup check from scan_in. Its proof is
``make eqcheck-final``, which now proves the placed netlist equal to the RTL
and the routed netlist equal to the placed one with scan_en at 0 and scan_mode
at 1 as well as at 0. On R74 all four proofs passed (equivalent, exit 0).
