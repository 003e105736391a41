THREADS ?= 8

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = SYNTH_THREADS=$(THREADS) SIGNOFF_SDC_DIR=/opt/signoff $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# laypnr's own commands, which the layout scripts reach through the procedures of this file
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# one laypnr session a stage, logged beside its results
LAYOUT_COMMAND = $(PLACE_ROUTE) -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_LOG = -log

# pictures and the density map come from OpenROAD itself, which reads DEF but not laypnr's database
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# the GDS merge runs in KLayout's Python module
GDS_COMMAND = $(PYTHON_EXE)

# a proof under stated clock periods and reset lengths, which an eqcheck job cannot state
PROOF_COMMAND = sby -f

# tools of the machine image, which no registry serves
TOOLS_NEEDED := $(SYNTHESIS) $(PLACE_ROUTE) $(SIMULATOR) $(EQUIVALENCE) openroad verilator signoff sby

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	    command -v $$tool > /dev/null 2>&1 || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

# equivalence of a layout database against the RTL, with the job of eqcheck_job.yaml
EQUIVALENCE_WALL = 600
EQUIVALENCE_COMMAND = sh tools/eqcheck.sh --threads $(THREADS) --wall $(EQUIVALENCE_WALL)

# a layout netlist against the placed one, register by register, with the tree builder's copies of clock gates
EQUIVALENCE_LAYOUT_COMMAND = $(EQUIVALENCE_COMMAND) --job tools/eqcheck_job_layout.yaml
