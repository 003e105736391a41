THREADS ?= 8

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = SYNTH_THREADS=$(THREADS) SIGNOFF_SDC_DIR=/opt/signoff $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# one laypnr session a stage, logged beside its results
LAYOUT_COMMAND = $(PLACE_ROUTE) -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_LOG = -log

# pictures and the density map come from OpenROAD itself, which reads DEF but not laypnr's database
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# the GDS merge runs in KLayout's Python module
GDS_COMMAND = $(PYTHON_EXE)
