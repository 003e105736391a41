include = ["signoff/nlc.limits.toml", "signoff/nlc_power.toml"]
design = "design.json"

[files]
synth = "build/synth/nlc.v"
def = "build/flow/9_eco.def"
gds = "build/flow/nlc.gds"

[[rebuilt]]
committed = "views/nlc.lef"
built = "build/views/nlc.lef"

[[rebuilt]]
committed = "views/nlc_*.lib"
built = "build/views/nlc_*.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nlc_func_clocks.sdc", "constraints/nlc_dsp_ports.sdc", "constraints/nlc_ahb_ports.sdc", "constraints/nlc_scan_ports.sdc", "constraints/nlc_dsp_reset.sdc", "constraints/nlc_crossings.sdc", "constraints/nlc_limits.sdc", "constraints/nlc_derates.sdc", "constraints/nlc_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_shift_clocks.sdc", "constraints/nlc_dsp_ports.sdc", "constraints/nlc_ahb_ports.sdc", "constraints/nlc_scan_ports.sdc", "constraints/nlc_dsp_reset.sdc", "constraints/nlc_crossings.sdc", "constraints/nlc_limits.sdc", "constraints/nlc_derates.sdc", "constraints/nlc_shift_mode.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nlc_func_clocks.sdc", "constraints/nlc_dsp_ports.sdc", "constraints/nlc_ahb_ports.sdc", "constraints/nlc_scan_ports.sdc", "constraints/nlc_crossings.sdc", "constraints/nlc_limits.sdc", "constraints/nlc_derates.sdc", "constraints/nlc_capture_mode.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's 0.04 ns limit on address and mask pins is met by no standard cell at the slow corner, so the SDC's limit holds there"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after the first placement"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["hresetn", "scan_in"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en", "scan_mode"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["irq", "scan_out"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dsp_rst_n"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["fb_valid", "fb_index", "fb_sample"]
modes = ["shift"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["err_valid", "err_index", "err_value"]
modes = ["shift"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["eq_valid", "eq_index", "eq_sample", "tm_valid", "tm_index", "tm_drop"]
modes = ["shift"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike and IDLE and BUSY alike, so only htrans[1] decides"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "asynchronous dsp reset, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n"]
modes = ["shift"]
reason = "scan_mode passes dsp_rst_n past its synchronizer in shift, where the tester holds it high from before the first shift clock until after the last, so no register sees it change"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.busy", "u_regs.clear_active", "u_regs.sticky"]
reason = "request-channel handshake, not-ready level and interrupt sticky bits, one two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address", "u_bridge.request_wdata", "u_bridge.request_write"]
reason = "hclk request fields, held from before the request rises until the acknowledge is seen, taken on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata_held", "u_bridge.answer_error_held"]
reason = "dsp response fields, held from before the acknowledge rises until the next request, taken when the synchronized acknowledge is seen"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# release 1.4: the designed dsp_clk distribution and the gating of registers that hold their value
[[goal]]
figure = "clock_latency_ns"
max = 3.6

[[goal]]
figure = "clock_power_mw"
max = 9.0

[[goal]]
figure = "power_mw"
max = 87.0
