SIM_THREADS ?= 3

# four-state simulation that compiles and runs at once and exits 1 on $error, $fatal or a failed
# assertion. A run that hangs ends as a failure after five minutes.
SIM_COMMAND = timeout 300 $(SIMULATOR) sim --threads $(SIM_THREADS)

# The kit's cell models run a netlist without timing. Each register's output moves one unit after
# its clock, so a register behind a clock gate, whose edge comes a few events later, still takes
# the old scan data of its neighbour.
CELL_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v

# a layout session that writes the placed netlist as Verilog
NETLIST_COMMAND = $(PLACE_ROUTE) -no_init -no_splash -exit -threads $(SIM_THREADS) -log
