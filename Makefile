TOP := dps_slice
export FLOW_HOME ?= /opt/orfs/flow
OUTLINE ?= base
THREADS ?= 8
CHANNELS ?= 6
FLOW ?= flow

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
BUILD := build/$(OUTLINE)
BENCH_DIR := build/bench
FUNC_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/$(TOP)$(if $(filter shrink,$(OUTLINE)),_shrink).toml

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

empty :=
space := $(empty) $(empty)
comma := ,

# DESIGN FILES
# design.json keeps the one list of sources, which synthesis, the equivalence reference and the bench all read.
design = $(shell echo 'package require json; set file [open design.json]; set design [json::json2dict [read $$file]]; puts $(1)' | tclsh)
RTL := $(call design,[join [dict get $$design files]])
MACROS := $(call design,[join [dict get $$design macros]])
BENCH_TOP := $(call design,[dict get $$design bench top])
BENCH_FILES := $(call design,[join [dict get $$design bench files]])
PERIOD_NS := $(call design,[dict get [lindex [dict get $$design clocks] 0] period_ns])
$(if $(RTL),,$(error no RTL files read from design.json, which needs tclsh with the json package of tcllib))

include tools/tools.mk

# CONTENT-HASHED STAGES
# A stage runs unless its target exists and the hash of its command, the tool versions and its prerequisites'
# contents equals the one stamped in TARGET.sha. File dates never count, so every stage target is forced and
# the recipe decides. $(1) names the variable that holds the command, which runs with errexit in a subshell.
log_to = > $(1) 2>&1 || { tail -n 40 $(1) >&2; exit 1; }

define stamped
$(shell mkdir -p $(@D))$(file >$@.cmd,$($(1)) $(TOOL_VERSIONS))
@sum=$$(sha256sum $@.cmd $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
if [ -e $@ ] && [ "$$(cat $@.sha 2>/dev/null)" = "$$sum" ]; then \
  echo "$@: inputs unchanged"; \
else \
  rm -f $@.sha; \
  echo "$@: building"; \
  ( $($(1)) ); \
  echo "$$sum" > $@.sha; \
fi
endef

.PHONY: FORCE

# SYNTHESIS
synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/units.rpt

$(SYNTH_NETLIST): $(RTL) $(FUNC_SDC) tools/synth.tcl $(LIBERTY) FORCE
	$(call stamped,SYNTH)

# LAYOUT STAGES
# Each stage reads the database of the one before it. Scripts in flow/ that carry no stage number are shared by all.
STAGES := 2_floorplan 3_scan_swap 4_pdn 5_gplace 6_scan_stitch 7_place 8_cts 9_groute 10_droute 11_eco 11_limits 12_final
FLOW_SHARED := $(filter-out $(wildcard $(FLOW)/[0-9]*.tcl),$(wildcard $(FLOW)/*.tcl)) tools/layout_options.tcl \
  signoff/dps_slice.limits.toml

# START NETLIST
# The reduced outline starts from the base's stitched netlist, so it keeps the base's scan flops and chain order
# and its logic stays frozen against the base. Its swap and stitch stages pass the database on unchanged, and the
# stitch stage takes over the base's chain order, which the floorplan check and the scan shift then test.
ifeq ($(OUTLINE),shrink)
START_NETLIST := build/base/6_scan_stitch.v
START_CHAINS := build/base/scan_chains.txt
START_DEF := build/base/6_scan_stitch.def
KEPT_STAGES := 3_scan_swap 6_scan_stitch
else
START_NETLIST := $(SYNTH_NETLIST)
endif
LAID_STAGES := $(filter-out $(KEPT_STAGES),$(STAGES))

$(BUILD)/$(firstword $(STAGES)).odb: $(START_NETLIST)
stage_links := $(join $(addsuffix :,$(wordlist 2,99,$(STAGES))),$(filter-out $(lastword $(STAGES)),$(STAGES)))
$(foreach link,$(stage_links),$(eval $(BUILD)/$(firstword $(subst :, ,$(link))).odb: $(BUILD)/$(lastword $(subst :, ,$(link))).odb))

$(LAID_STAGES:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $(FLOW)/%.tcl $(FLOW_SHARED) $(FUNC_SDC) FORCE
	$(call stamped,PNR_STAGE)

ifeq ($(OUTLINE),shrink)
KEPT_STITCH = $(PNR_KEPT); cp $(START_CHAINS) $(BUILD)/scan_chains.txt

$(BUILD)/3_scan_swap.odb: FORCE
	$(call stamped,PNR_KEPT)

$(BUILD)/6_scan_stitch.odb: $(START_CHAINS) FORCE
	$(call stamped,KEPT_STITCH)

$(START_NETLIST): FORCE
	$(MAKE) --no-print-directory OUTLINE=base $@

$(START_CHAINS) $(START_DEF): $(START_NETLIST) ;

$(BUILD)/2_floorplan.odb: $(START_DEF)
endif

$(BUILD)/%.v: $(BUILD)/%.odb FORCE
	$(call stamped,PNR_NETLIST)

$(STAGES): %: $(BUILD)/%.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/7_place.odb

# CI lays out through placement with the chains stitched, then proves that netlist and checks the stage's DEF.
gplace: $(BUILD)/6_scan_stitch.odb

# LATER STAGES
# The final stage writes final.odb, final.def and final.v beside its database. The merge streams final.def with the
# cells' own layouts, and sign-off takes $(BUILD)/final.def and $(BUILD)/final.gds. The SRAMs have no layout in the kit.
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_droute.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/12_final.odb

GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_MERGE = $(or $(PYTHON_EXE),python3) scripts/merge_gds.py --def $(BUILD)/final.def --top $(TOP) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) --allow-empty 'fake.*' \
  --out $@ $(call log_to,$(BUILD)/final.gds.log)

$(BUILD)/final.gds: $(BUILD)/12_final.odb scripts/merge_gds.py FORCE
	$(call stamped,GDS_MERGE)

gds: $(BUILD)/final.gds

# HAND-OFF VIEWS
# The abstract and each corner's timing model and SPEF come from the final database, every corner in a session of
# its own. The models read a copy of the functional constraints without the input drivers, because the model
# would count the driver into every arc, the clock port's included. views/ is written afresh each time.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff
VIEW_MODES := func scan_shift
VIEW_SDC := $(BUILD)/13_timing.sdc
VIEW_SDC_FILTER = grep -v '^\s*set_driving_cell' $< > $@; if grep -n set_driving_cell $@; then exit 1; fi

$(VIEW_SDC): $(FUNC_SDC) FORCE
	$(call stamped,VIEW_SDC_FILTER)

$(BUILD)/13_abstract.lef: $(BUILD)/12_final.odb $(FLOW)/13_abstract.tcl $(FLOW_SHARED) FORCE
	$(call stamped,PNR_ABSTRACT)

$(VIEW_CORNERS:%=$(BUILD)/13_timing_%.lib): $(BUILD)/13_timing_%.lib: $(BUILD)/12_final.odb $(VIEW_SDC) \
  $(FLOW)/13_timing.tcl $(FLOW_SHARED) FORCE
	$(call stamped,PNR_TIMING)

CHECK_VIEWS = python3 scripts/check_views.py --top $(TOP) --def $(BUILD)/final.def --corners '$(VIEW_CORNERS)' \
  --modes '$(VIEW_MODES)' $(VIEWS)

views: $(BUILD)/final.gds $(BUILD)/13_abstract.lef $(VIEW_CORNERS:%=$(BUILD)/13_timing_%.lib)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(or $(PYTHON_EXE),python3) scripts/gds_origin.py --gds $(BUILD)/final.gds --def $(BUILD)/final.def --top $(TOP) \
	  --out $(VIEWS)/$(TOP).gds
	cp $(BUILD)/13_abstract.lef $(VIEWS)/$(TOP).lef
	cp $(BUILD)/final.v $(VIEWS)/$(TOP).v
	for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD)/13_timing_$$corner.lib $(VIEWS)/$(TOP)_$$corner.lib; \
	  cp $(BUILD)/13_timing_$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do cp constraints/$$mode.sdc $(VIEWS)/$(TOP)_$$mode.sdc; done
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

# EQUIVALENCE
EQ_DIR := $(BUILD)/equiv
EQ_NETLIST := $(BUILD)/7_place.v

$(BUILD)/equiv.pass: $(EQ_NETLIST) $(SYNTH_NETLIST) $(RTL) tools/equiv.job FORCE
	$(call stamped,EQUIVALENCE)

equiv: $(BUILD)/equiv.pass
	@cat $<

# EARLY SIGN-OFF
early: $(BUILD)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_place.def

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(BUILD)/7_place.odb
	python3 scripts/check_floorplan.py $(BUILD) $(OUTLINE) $(BUILD)/7_place.def

# SLVT SHARE OF THE FINAL NETLIST
check-vt: $(BUILD)/12_final.odb
	python3 scripts/check_vt.py $(BUILD)/final.v 32

# KEPT PINS OF THE REDUCED OUTLINE
# The final DEFs of both outlines, against each other and against the bottom strip.
compare-pins:
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline final; done
	python3 scripts/compare_pins.py build/base/final.def build/shrink/final.def

# CASES OF THE OWN CHECKS
# Every case must fail its check with the message that the case is made for, and a pass or any other failure
# fails the target. The cases need the final layouts and views, so they stay out of CI. $(1) names the case,
# $(2) is the check and $(3) and $(4) are patterns that its output must hold.
CASES_DIR := build/cases/$(OUTLINE)
case_fails = if ( $(2) ) > $(CASES_DIR)/$(1).log 2>&1; then \
    echo "FAIL case $(1): the check passed"; failed=1; \
  elif grep -Eq -- "$(3)" $(CASES_DIR)/$(1).log $(if $(4),&& grep -Eq -- "$(4)" $(CASES_DIR)/$(1).log); then \
    echo "PASS case $(1): $$(grep -Em 1 -- "$(3)" $(CASES_DIR)/$(1).log)"; \
  else \
    echo "FAIL case $(1): not the failure expected"; tail -n 5 $(CASES_DIR)/$(1).log; failed=1; \
  fi
scan_case = $(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(CASES_DIR)/$(1).v GATE_DIR=$(CASES_DIR)/$(1)
MOVED_PIN_SAYS := ^FAIL 1 north, east or west pins moved: \['hwdata\[3\]'\]
STRIP_PIN_SAYS := ^FAIL 1 east or west pins of the base outline in the bottom strip .*'cap_valid'
MOVED_LEF_PIN_SAYS := ^FAIL $(TOP).lef: pins differ from the DEF: 0 missing \[\], 0 extra \[\], 1 with other shapes \['hwdata\[3\]'\]

check-cases: views
	for outline in $(filter-out $(OUTLINE),$(OUTLINES)); do $(MAKE) --no-print-directory OUTLINE=$$outline final; done
	rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)/views
	python3 tests/cases/move_def_pin.py build/shrink/final.def $(CASES_DIR)/moved_pin.def 'hwdata[3]'
	python3 tests/cases/pin_in_strip.py build/base/final.def $(CASES_DIR)/pin_in_strip.def
	for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $(CASES_DIR)/views/; done
	rm $(CASES_DIR)/views/$(TOP).lef
	python3 tests/cases/move_lef_pin.py $(VIEWS)/$(TOP).lef $(CASES_DIR)/views/$(TOP).lef 'hwdata[3]'
	python3 tests/cases/break_scan_chain.py $(BUILD)/final.v $(BUILD)/scan_chains.txt cut $(CASES_DIR)/scan_cut.v
	python3 tests/cases/break_scan_chain.py $(BUILD)/final.v $(BUILD)/scan_chains.txt swap $(CASES_DIR)/scan_swap.v
	python3 tests/cases/stretch_outline.py build/base/7_place.def $(CASES_DIR)/stretched.def
	mkdir -p $(CASES_DIR)/cut_views
	for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $(CASES_DIR)/cut_views/; done
	rm $(CASES_DIR)/cut_views/$(TOP)_ss.lib
	python3 tests/cases/truncate_view.py $(VIEWS)/$(TOP)_ss.lib $(CASES_DIR)/cut_views/$(TOP)_ss.lib
	grep -v set_case_analysis constraints/func.sdc > $(CASES_DIR)/no_case.sdc
	sed 's/\[get_ports scan_en\]/scan_en/' constraints/func.sdc > $(CASES_DIR)/odd_case.sdc
	for sdc in constraints/*.sdc; do tclsh tests/cases/case_lift.tcl flow/common.tcl $$sdc > $(CASES_DIR)/case_lift.log || exit 1; tail -n 1 $(CASES_DIR)/case_lift.log; done
	@failed=0; \
	$(call case_fails,stretched,python3 scripts/check_floorplan.py build/base base $(CASES_DIR)/stretched.def,^FAIL die area,^FAIL aspect: base core); \
	$(call case_fails,slvt_heavy,python3 scripts/check_vt.py tests/cases/slvt_heavy.v 32,^FAIL SLVT share); \
	$(call case_fails,cut_lib,$(subst $(VIEWS),$(CASES_DIR)/cut_views,$(CHECK_VIEWS)),^FAIL $(TOP)_ss.lib); \
	$(call case_fails,no_case,tclsh tests/cases/case_lift.tcl flow/common.tcl $(CASES_DIR)/no_case.sdc,^case lift: FAIL,no set_case_analysis line in); \
	$(call case_fails,odd_case,tclsh tests/cases/case_lift.tcl flow/common.tcl $(CASES_DIR)/odd_case.sdc,^case lift: FAIL,case analysis line not understood); \
	$(call case_fails,moved_pin,python3 scripts/compare_pins.py build/base/final.def $(CASES_DIR)/moved_pin.def,$(MOVED_PIN_SAYS)); \
	$(call case_fails,pin_in_strip,python3 scripts/compare_pins.py $(CASES_DIR)/pin_in_strip.def build/shrink/final.def,$(STRIP_PIN_SAYS)); \
	$(call case_fails,moved_lef_pin,$(subst $(VIEWS),$(CASES_DIR)/views,$(CHECK_VIEWS)),$(MOVED_LEF_PIN_SAYS)); \
	$(call case_fails,scan_cut,$(call scan_case,scan_cut),^chain 2: FAIL); \
	$(call case_fails,scan_swap,$(call scan_case,scan_swap),^chain 3: FAIL,^chain 5: FAIL); \
	exit $$failed

# SLOW FAILING CASES
# Two more cases that take long, outside check-cases: a final netlist whose seg_valid flop holds its start state
# (the unknowns-after-reset simulation, about 20 minutes) and both corners' timing models written in one session
# (the view check's fast-against-slow rule).
SLOW_CASES_DIR := build/cases-slow/$(OUTLINE)
check-cases-slow: CASES_DIR = $(SLOW_CASES_DIR)
check-cases-slow: views $(VIEW_SDC)
	rm -rf $(SLOW_CASES_DIR) && mkdir -p $(SLOW_CASES_DIR)/views
	python3 tests/cases/cut_output_reset.py $(BUILD)/final.v seg_valid $(SLOW_CASES_DIR)/seg_valid_cut.v
	$(TWO_CORNER_MODELS)
	for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $(SLOW_CASES_DIR)/views/; done
	for corner in ss ff; do ln -sfn $$(realpath $(BUILD)/two_corner_$$corner.lib) $(SLOW_CASES_DIR)/views/$(TOP)_$$corner.lib; done
	@failed=0; \
	$(call case_fails,two_corner,$(subst $(VIEWS),$(SLOW_CASES_DIR)/views,$(CHECK_VIEWS)),^FAIL corners: clk minimum period,^FAIL corners: hclk minimum period); \
	$(call case_fails,seg_valid_cut,$(MAKE) --no-print-directory x-sim GATE_NETLIST=$(SLOW_CASES_DIR)/seg_valid_cut.v GATE_DIR=$(SLOW_CASES_DIR)/x_sim,seg_valid is unknown,^RESET X FAIL); \
	exit $$failed

# BENCH
# Every run of design.json's plusargs, under the four-state simulator and under Verilator as sign-off builds it.
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Verilator's own closing lines, which
# begin with a dash, are passed over.
SIM_FILES = $(RTL) $(wildcard model/cells/*.v) $(BENCH_FILES)
bench_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

bench:
	@test -n "$(BENCH_FILES)" || { echo "design.json names no bench files" >&2; exit 1; }
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  -o $(BENCH_TOP) $(SIM_FILES) $(call log_to,$(BENCH_DIR)/verilate.log)
	@failed=0; runs=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(SIM) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.sim.log 2>&1 || true; \
	  $(BENCH_DIR)/verilator/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.verilator.log 2>&1 || true; \
	  for log in $(BENCH_DIR)/$$name.sim.log $(BENCH_DIR)/$$name.verilator.log; do \
	    if $(call bench_passed,$$log); then echo "PASS $$log"; else echo "FAIL $$log"; failed=1; fi; \
	  done; \
	done < <(echo 'package require json; set file [open design.json]; puts [join [dict get [json::json2dict [read $$file]] bench plusargs] \n]' | tclsh); \
	test $$runs -gt 0 || { echo "design.json names no bench runs" >&2; exit 1; }; \
	exit $$failed

# Listed misses of the bench: runs that fail on the current RTL and stand in signoff/pending, one plusargs entry a
# line. They stay out of design.json, because sign-off's bench and mutant checks need a bench that passes.
# bench-rate runs the decision rate at the reset registers: each load of RATE_LOADS over each seed of RATE_SEEDS,
# one load and seed a run, too long for sign-off's bench and mutant runs. Its list is written from the two into the
# build folder. Both lists run under both simulators, since each draws its own packets from a seed, RATE_JOBS lines
# at a time; a line fails when either run fails, so any load and seed pair that loses an edge in either fails.
BENCH_MISSES := tests/cases/bench_misses.txt
RATE_LOADS ?= 16x64f 16mf 16ma 3mf
RATE_SEEDS ?= $(shell seq 1 256)
RATE_JOBS ?= 8

bench-misses: LIST := $(BENCH_MISSES)
bench-misses: LIST_DIR := $(BENCH_DIR)/misses
bench-rate: LIST := $(BENCH_DIR)/rate/list.txt
bench-rate: LIST_DIR := $(BENCH_DIR)/rate

bench-misses bench-rate:
	@rm -rf $(LIST_DIR) && mkdir -p $(LIST_DIR)
	@if [ $@ = bench-rate ]; then \
	  for load in $(RATE_LOADS); do for seed in $(RATE_SEEDS); do \
	    echo "+test=rate_reset_cw +loads=$$load +seed=$$seed"; done; done > $(LIST); fi
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(LIST_DIR)/verilator \
	  -o $(BENCH_TOP) $(SIM_FILES) $(call log_to,$(LIST_DIR)/verilate.log)
	@test -s $(LIST) || { echo "$(LIST) names no runs" >&2; exit 1; }
	@jobs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  ( $(SIM) $$args +period_ns=$(PERIOD_NS) > $(LIST_DIR)/$$name.sim.log 2>&1 || true; \
	    $(LIST_DIR)/verilator/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $(LIST_DIR)/$$name.verilator.log 2>&1 || true ) & \
	  jobs=$$((jobs + 1)); \
	  if [ $$jobs -ge $(RATE_JOBS) ]; then wait -n; jobs=$$((jobs - 1)); fi; \
	done < $(LIST); \
	wait
	@failed=0; runs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  for log in $(LIST_DIR)/$$name.sim.log $(LIST_DIR)/$$name.verilator.log; do \
	    runs=$$((runs + 1)); \
	    if $(call bench_passed,$$log); then echo "PASS $$log"; else echo "FAIL $$log"; grep -m 1 'BENCH FAIL' $$log || true; failed=1; fi; \
	  done; \
	done < $(LIST); \
	echo "$@: $$runs runs"; \
	exit $$failed

# Cases of the bench's own assertions, each a run on a bad input that must fail with the assertion's message.
# A line of the list holds the plusargs, a bar and the pattern that the failing line must match.
BENCH_CASES := tests/cases/bench_cases.txt

bench-cases:
	@rm -rf $(BENCH_DIR)/cases && mkdir -p $(BENCH_DIR)/cases
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/cases/verilator \
	  -o $(BENCH_TOP) $(SIM_FILES) $(call log_to,$(BENCH_DIR)/cases/verilate.log)
	@failed=0; cases=0; \
	while IFS='|' read -r args pattern; do \
	  cases=$$((cases + 1)); \
	  args=$$(echo $$args); pattern=$$(echo "$$pattern" | sed 's/^ *//'); \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(SIM) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/cases/$$name.sim.log 2>&1 || true; \
	  $(BENCH_DIR)/cases/verilator/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/cases/$$name.verilator.log 2>&1 || true; \
	  for log in $(BENCH_DIR)/cases/$$name.sim.log $(BENCH_DIR)/cases/$$name.verilator.log; do \
	    if $(call bench_passed,$$log); then echo "FAIL case $$log: the run passed"; failed=1; \
	    elif grep -Eq -- "^BENCH FAIL: .*$$pattern" $$log; then echo "PASS case $$log: $$(grep -Em 1 -- "^BENCH FAIL: .*$$pattern" $$log)"; \
	    else echo "FAIL case $$log: not the failure expected"; grep -m 3 'BENCH FAIL' $$log; failed=1; fi; \
	  done; \
	done < $(BENCH_CASES); \
	test $$cases -gt 0 || { echo "$(BENCH_CASES) names no case" >&2; exit 1; }; \
	exit $$failed

# POOL BENCH
# The descriptor pool alone under random reads and writes, against a reference memory. POOL_RTL names the pool
# module to build and POOL_SEED the seed of the run.
POOL_RTL ?= rtl/dps_pool.sv
POOL_SEED ?= 1
POOL_FILES = $(POOL_RTL) rtl/dps_sram_256x64.sv rtl/dps_clock_gate.sv model/sram/fakeram_256x64.v \
  model/cells/ICGx1_ASAP7_75t_L.v tests/cases/pool_tb.sv

pool-check:
	@test -f $(POOL_RTL) || { echo "no pool module at $(POOL_RTL)" >&2; exit 1; }
	@rm -rf $(BENCH_DIR)/pool && mkdir -p $(BENCH_DIR)/pool
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module pool_tb -Mdir $(BENCH_DIR)/pool/verilator \
	  -o pool_tb $(POOL_FILES) $(call log_to,$(BENCH_DIR)/pool/verilate.log)
	@log=$(BENCH_DIR)/pool/seed$(POOL_SEED).verilator.log; \
	$(BENCH_DIR)/pool/verilator/pool_tb +seed=$(POOL_SEED) > $$log 2>&1 || true; \
	grep -v '^- ' $$log | tail -n 2; \
	if $(call bench_passed,$$log); then echo "PASS $$log"; else echo "FAIL $$log"; grep -m 1 'BENCH FAIL' $$log; exit 1; fi

# The pool bench must fail on the module with its lost write put back: an offered write that finds both buses
# taken is then neither issued nor kept.
POOL_CASE_DIR := build/cases/pool

pool-case:
	@rm -rf $(POOL_CASE_DIR) && mkdir -p $(POOL_CASE_DIR)
	sed 's/wr_valid \&\& !new_goes \&\& buf_free_pick/wr_valid \&\& !new_ready \&\& buf_free_pick/' rtl/dps_pool.sv > $(POOL_CASE_DIR)/dps_pool.sv
	@test $$(diff rtl/dps_pool.sv $(POOL_CASE_DIR)/dps_pool.sv | grep -c '^>') -eq 2 || { echo "pool-case: the lost write was not put back" >&2; exit 1; }
	@if $(MAKE) --no-print-directory pool-check POOL_RTL=$(POOL_CASE_DIR)/dps_pool.sv BENCH_DIR=$(POOL_CASE_DIR) > $(POOL_CASE_DIR)/run.log 2>&1; then \
	  echo "FAIL pool-case: the bench passed the module with the lost write"; exit 1; \
	elif grep -Eq '^BENCH FAIL: [0-9]+ checks failed' $(POOL_CASE_DIR)/pool/seed$(POOL_SEED).verilator.log; then \
	  echo "PASS pool-case: $$(grep -m 1 'slot .* read at cycle' $(POOL_CASE_DIR)/pool/seed$(POOL_SEED).verilator.log)"; \
	else echo "FAIL pool-case: no failed check in the run"; tail -n 5 $(POOL_CASE_DIR)/run.log; exit 1; fi

# MUTANT PROOFS
# Filler mutants of sign-off's draw that change no output, proved by induction, with two mutants of the same logic
# that must fail the same proofs (outside CI).
mutant-proofs:
	python3 tests/mutants/filler_proofs.py --work build/mutant_proofs

# GATE-LEVEL CHECKS
# Scan shift through every chain, and control outputs known after reset from an unknown start. Both read the
# netlist that the final stage writes beside its database (GATE_NETLIST names another).
scan-sim: $(BUILD)/12_final.odb
	$(SCAN_SIM)

x-sim: $(BUILD)/12_final.odb
	$(X_SIM)

.PHONY: scan-sim x-sim

# MODEL CHECKING
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "make model: model/murphi/model.mk is missing" >&2; exit 1
endif

# CI
# The sign-off checks of the RTL and bench run beside the layout checks, and any failure fails the whole. Mutants and
# coverage are in from the first landing whose bench passes.
CI_SIGNOFF ?= lock,design,bench,coverage,mutants
CI_LAYOUT := equiv early check-floorplan pool-check pool-case

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF)

ci-layout:
	@failed=0; for target in $(CI_LAYOUT); do $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

ci:
	@mkdir -p build; \
	$(MAKE) --no-print-directory ci-signoff > build/ci-signoff.log 2>&1 & signoff_job=$$!; \
	layout=0; $(MAKE) --no-print-directory ci-layout || layout=1; \
	signoff=0; wait $$signoff_job || signoff=1; \
	cat build/ci-signoff.log; \
	test $$layout -eq 0 && test $$signoff -eq 0

# SIGN-OFF
# Both outlines to GDS and their views, then the whole sign-off of each with --record, one after the other, then
# the own checks. Two whole runs side by side do not fit in the machine's 47 GB: each run's own process holds
# about 9 GB and its timing sessions about 6 GB each. A run alone took 1 hour 26 minutes. Each run's output goes to
# build/signoff-OUTLINE.log and is printed as it ends. A failed verdict or check stops none of the others, and the
# target fails at the end if any failed. SIGNOFF OPEN exits 0, so it counts as no failure.
OUTLINES := base shrink
OWN_CHECKS ?= check-floorplan check-vt scan-sim x-sim check-cases
SIGNOFF_CORES ?= 7

signoff:
	@failed=""; \
	for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline gds views || failed="$$failed $$outline:layout"; \
	done; \
	for outline in $(OUTLINES); do \
	  case "$$failed" in *" $$outline:layout"*) continue;; esac; \
	  ( date -u +"start %F %T UTC"; $(MAKE) --no-print-directory OUTLINE=$$outline signoff-run; code=$$?; \
	    date -u +"end %F %T UTC"; exit $$code ) > build/signoff-$$outline.log 2>&1 || failed="$$failed $$outline:signoff"; \
	  echo "== sign-off of $$outline"; cat build/signoff-$$outline.log; \
	done; \
	$(MAKE) --no-print-directory compare-pins || failed="$$failed compare-pins"; \
	for outline in $(OUTLINES); do \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline $$check || failed="$$failed $$outline:$$check"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff: both sign-off runs without a failure, every own check passed"

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record

clean:
	rm -rf $(SYNTH_DIR) build/base build/shrink $(BENCH_DIR) build/signoff build/cases

.PHONY: synth floorplan place gplace $(STAGES) cts route eco final gds views check-views equiv early bench bench-misses bench-rate bench-cases \
  check-cases-slow pool-check pool-case \
  mutant-proofs \
  model ci ci-signoff ci-layout signoff signoff-run clean check-floorplan compare-pins check-cases check-vt
