# Tool commands of the flow

FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS FLOW_HOME

# Synthesis
SYNTH = timeout 1800 gatesyn tools/synth.tcl
SYNTH_REF_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Layout, one script a stage
PNR = timeout 1800 laypnr -threads $(FLOW_THREADS) -exit

# Stop a stage whose log shows a constraint that matched nothing
LOG_CHECK = tools/check_log.sh

# Equivalence against the RTL
EQUIV = tools/eqcheck/run.sh

# Pictures and sign-off
PICTURE = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -threads $(FLOW_THREADS) -exit
SIGNOFF = timeout 10800 signoff

# GDS merge with KLayout's Python
GDS_MERGE = timeout 1200 $(PYTHON_EXE) scripts/merge_gds.py

# Stop at once if a command of the flow or the checks is missing
FLOW_COMMANDS = gatesyn laypnr poppy eqcheck openroad verilator klayout signoff timeout sha256sum python3
.PHONY: tools-present
tools-present:
	@for command in $(FLOW_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: $(FLOW_COMMANDS) found"
