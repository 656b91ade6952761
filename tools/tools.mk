# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# The versions join every stage's hash, so a new release of a tool redoes the stages that it runs.
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version)

# KIT LIBRARIES
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LVT comes first, so it sets the time unit (ps) and gives the flops. The macros' views are in ns and come last.
CELL_LIBS := $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
LIBERTY := $(CELL_LIBS) $(MACRO_LIBS)

# Cells without logic, left out of the netlists that are compared or simulated
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

# SYNTHESIS
SYNTH = rm -rf $(SYNTH_DIR)/stages; \
  SYNTH_DIR=$(SYNTH_DIR) LIBERTY="$(LIBERTY)" RTL_FILES="$(RTL)" SDC_FILE=$(FUNC_SDC) \
  CHANNELS=$(CHANNELS) THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl $(call log_to,$(SYNTH_DIR)/synth.log)

# LAYOUT
# A stage script takes its name from the target, reads its predecessor's database under BUILD and writes its own.
PNR_STAGE = BUILD=$(BUILD) OUTLINE=$(OUTLINE) NETLIST=$(START_NETLIST) SDC=$(FUNC_SDC) \
  $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit $(FLOW)/$(notdir $(basename $@)).tcl \
  $(call log_to,$(basename $@).log)

# A stage that the start netlist has done already goes on from its predecessor's database unchanged, with a DEF.
PNR_KEPT = printf '%s\n' 'read_db $(filter %.odb,$^)' 'write_db $@' 'write_def $(basename $@).def' \
  | $(LAYPNR) -no_init -no_splash -exit /dev/stdin $(call log_to,$(basename $@).log)

# Hand-off views of the final database: the abstract, and one timing model and SPEF a corner, each corner in a
# session of its own. The corner is the stem of the target (ss or ff).
PNR_ABSTRACT = BUILD=$(BUILD) OUTLINE=$(OUTLINE) \
  $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit $(FLOW)/13_abstract.tcl $(call log_to,$(basename $@).log)
PNR_TIMING = BUILD=$(BUILD) OUTLINE=$(OUTLINE) SDC=$(VIEW_SDC) CORNER=$* \
  $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit $(FLOW)/13_timing.tcl $(call log_to,$(basename $@).log)

# Both corners' timing models written in one session, which the views must avoid: the failing case of the view
# check's fast-against-slow rule. The models land in BUILD as two_corner_ss.lib and two_corner_ff.lib.
TWO_CORNER_MODELS = BUILD=$(BUILD) OUTLINE=$(OUTLINE) SDC=$(VIEW_SDC) \
  $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit tests/cases/two_corner_models.tcl \
  $(call log_to,$(SLOW_CASES_DIR)/two_corner_models.log)

# A stage's netlist for the equivalence check, without the physical-only cells
PNR_NETLIST = printf '%s\n' 'read_db $<' 'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $@' \
  | $(LAYPNR) -no_init -no_splash -exit /dev/stdin $(call log_to,$(basename $@).netlist.log)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder with
# its inputs in in/. Scan outputs are rewired by the stitch, so they leave the reference and a copy of the netlist.
EQ_BUDGET ?= 3600
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(LIBERTY))))
EQ_DROP_SCAN_OUT = s/(module\s+$(TOP)\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se; \
  s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;/wire $$1scan_out;/
EQUIVALENCE = rm -rf $(EQ_DIR); mkdir -p $(EQ_DIR)/in; \
  $(GATESYN) ref --top $(TOP) $(LIBERTY:%=--lib %) -G CHANNELS=$(CHANNELS) --remove-port scan_out \
    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL) $(call log_to,$(EQ_DIR)/ref.log); \
  perl -0777 -pe '$(EQ_DROP_SCAN_OUT)' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v; \
  cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; \
  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
    tools/equiv.job > $(EQ_DIR)/job.yaml; \
  (cd $$(realpath $(EQ_DIR)); $(EQCHECK) --config job.yaml $(call log_to,run.log)); \
  grep -o 'Verdict: .*' $(EQ_DIR)/run.log > $@

# SIMULATION
# One run of the bench; the plusargs of the run follow.
SIM = $(POPPY) sim $(SIM_FILES) --top $(BENCH_TOP) --seed 1

# GATE-LEVEL SIMULATION
# The routed netlist runs with zero-delay models written from the Liberty functions, since the kit's own models
# cover only RVT. The clock gate and the SRAMs keep the project's models.
GATE_DIR = build/gatesim/$(OUTLINE)
GATE_NETLIST ?= $(BUILD)/final.v
GATE_LIMIT_S ?= 300
GATE_FILES = $(GATE_DIR)/cells.v model/cells/ICGx1_ASAP7_75t_L.v $(MACROS:%=model/sram/%.v) $(GATE_NETLIST)
GATE_MODELS = mkdir -p $(GATE_DIR); \
  python3 scripts/cell_models.py --netlist $(GATE_NETLIST) $(CELL_LIBS:%=--lib %) --skip ICGx1_ASAP7_75t_L \
    --out $(GATE_DIR)/cells.v
GATE_SIM = timeout $(GATE_LIMIT_S) $(POPPY) sim $(GATE_FILES) -nospecify --seed 1 --threads $(THREADS)

SCAN_SIM = $(GATE_MODELS); \
  scripts/scan_shift_sim --chains $(BUILD)/scan_chains.txt --netlist $(GATE_NETLIST) > $(GATE_DIR)/scan.args; \
  $(GATE_SIM) tests/cases/scan_shift_tb.sv --top scan_shift_tb $$(cat $(GATE_DIR)/scan.args) \
    > $(GATE_DIR)/scan.log 2>&1 || { tail -n 20 $(GATE_DIR)/scan.log >&2; exit 1; }; \
  grep '^chain ' $(GATE_DIR)/scan.log; tail -n 1 $(GATE_DIR)/scan.log | grep -qx 'SCAN PASS'

X_SIM = $(GATE_MODELS); \
  $(GATE_SIM) tests/cases/reset_x_tb.sv --top reset_x_tb > $(GATE_DIR)/reset_x.log 2>&1 \
    || { tail -n 20 $(GATE_DIR)/reset_x.log >&2; exit 1; }; \
  grep -E '^(ready|cycle) ' $(GATE_DIR)/reset_x.log | head -n 20; tail -n 1 $(GATE_DIR)/reset_x.log | grep -qx 'RESET X PASS'
