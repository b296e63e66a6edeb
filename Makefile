NUM_THREADS ?= 4
SYNTH_VT ?= LVT RVT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON := python3
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
SIGNOFF := signoff run signoff/pincer_fft.toml -j $(NUM_THREADS)

SYNTH := build/synth
PNR := build/pnr
REPORTS := $(PNR)/reports
LOGS := $(PNR)/logs
STAMPS := build/stamps
SDC := constraints/pincer_fft.sdc

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SETUP := flow/settings.tcl flow/common.tcl
NETLIST := $(SYNTH)/pincer_fft.v
SCAN_EXCLUDE := $(SYNTH)/scan_exclude.txt

# STAGES
# A stage runs again when the hash of its inputs differs from the stamp that
# its last successful run left, or when one of its outputs is missing. Dates
# play no part. Each stage lists its scripts, the constraints it reads and the
# previous stage's output.
#
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND), with the stage's make settings in
# SETTINGS_NAME
define stage
@mkdir -p $(STAMPS) $(SYNTH) $(REPORTS) $(LOGS)
@hash=$$($(PYTHON) scripts/stage.py --text "$(1) $(SETTINGS_$(1))" $(2)) || exit 1; \
stamp=$$(cat $(STAMPS)/$(1) 2>/dev/null); \
for output in $(3); do [ -e $$output ] || stamp=; done; \
if [ "$$hash" = "$$stamp" ]; then \
  echo "$(1): up to date"; \
else \
  echo "$(1): running"; \
  rm -f $(STAMPS)/$(1); \
  $(4) && echo "$$hash" > $(STAMPS)/$(1); \
fi
endef

# Run an OpenROAD stage script from the repository root. OpenROAD reads the
# script as it goes, so it runs from a copy that an edit of the flow can't
# reach.
# $(call openroad,SCRIPT,IN,OUT)
openroad = cp flow/$(1).tcl $(LOGS)/$(1).tcl && IN=$(2) OUT=$(3) SDC=$(SDC) REPORTS=$(REPORTS) SCAN_EXCLUDE=$(SCAN_EXCLUDE) \
  $(OPENROAD) $(LOGS)/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

SETTINGS_synth := SYNTH_VT=$(SYNTH_VT)
SYNTH_INPUTS := flow/synth.tcl $(RTL)
SYNTH_OUTPUTS := $(NETLIST) $(SYNTH)/pincer_fft_hier.v $(SCAN_EXCLUDE) $(SYNTH)/cells.txt
SYNTH_COMMAND := SYNTH_DIR=$(SYNTH) NUM_THREADS=$(NUM_THREADS) SYNTH_VT="$(SYNTH_VT)" $(YOSYS) -q -l $(SYNTH)/synth.log -c flow/synth.tcl \
  && $(PYTHON) scripts/count_cells.py $(SYNTH)/pincer_fft_hier.v --flat $(NETLIST) > $(SYNTH)/cells.txt \
  && cat $(SYNTH)/cells.txt

FLOORPLAN_INPUTS := $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl $(CONSTRAINTS) $(NETLIST)
FLOORPLAN_COMMAND := $(call openroad,floorplan,$(NETLIST),$(PNR)/1_floorplan.odb)

SCAN_INPUTS := $(FLOW_SETUP) flow/scan_swap.tcl $(SCAN_EXCLUDE) $(PNR)/1_floorplan.odb
SCAN_COMMAND := $(call openroad,scan_swap,$(PNR)/1_floorplan.odb,$(PNR)/2_scan.odb)

PLACE_INPUTS := $(FLOW_SETUP) flow/place.tcl $(CONSTRAINTS) $(PNR)/2_scan.odb
PLACE_COMMAND := $(call openroad,place,$(PNR)/2_scan.odb,$(PNR)/3_place_gp.odb)

STITCH_INPUTS := $(FLOW_SETUP) flow/scan_stitch.tcl $(SCAN_EXCLUDE) $(PNR)/3_place_gp.odb
STITCH_COMMAND := $(call openroad,scan_stitch,$(PNR)/3_place_gp.odb,$(PNR)/3_place_scan.odb)

RESIZE_INPUTS := $(FLOW_SETUP) flow/route_settings.tcl flow/clock_tree.tcl flow/resize.tcl $(CONSTRAINTS) $(PNR)/3_place_scan.odb
RESIZE_COMMAND := $(call openroad,resize,$(PNR)/3_place_scan.odb,$(PNR)/4_resized.odb)

TIMING_INPUTS := $(FLOW_SETUP) flow/report.tcl $(CONSTRAINTS) $(PNR)/4_resized.odb
TIMING_COMMAND := $(call openroad,report,$(PNR)/4_resized.odb,)

CTS_SETUP := $(FLOW_SETUP) flow/route_settings.tcl flow/clock_tree.tcl
FINAL_ODB := $(PNR)/6_final.odb

# The tree stage reorders the scan chains by clock net and writes their new
# order beside its database.
SCAN_CHAINS_CTS := $(PNR)/scan_chains_cts.txt
CTS_INPUTS := $(CTS_SETUP) flow/cts.tcl flow/scan_reorder.tcl $(CONSTRAINTS) $(PNR)/4_resized.odb $(PNR)/scan_chains.txt
CTS_COMMAND := export SCAN_CHAINS=$(PNR)/scan_chains.txt SCAN_CHAINS_CTS=$(SCAN_CHAINS_CTS) \
  && $(call openroad,cts,$(PNR)/4_resized.odb,$(PNR)/5_cts.odb)

GROUTE_INPUTS := $(CTS_SETUP) flow/groute.tcl $(CONSTRAINTS) $(PNR)/5_cts.odb
GROUTE_COMMAND := $(call openroad,groute,$(PNR)/5_cts.odb,$(PNR)/5_groute.odb)

ROUTE_INPUTS := $(CTS_SETUP) flow/droute.tcl $(CONSTRAINTS) $(PNR)/5_groute.odb
# DROUTE_END_ITER, when given, stops the detailed router after that many
# passes; its violations are then left for sign-off to list.
DROUTE_END_ITER ?=
# ECO_DROUTE_END_ITER bounds the routers of the ECO rounds (rev A's ECO and
# rev B's rounds) in the same way; it defaults to DROUTE_END_ITER. Given
# apart, it lets a route stage saved after a pass cap be taken on by ECO
# rounds that route on until no violation is left, without routing the
# stage again.
ECO_DROUTE_END_ITER ?= $(DROUTE_END_ITER)
SETTINGS_route := DROUTE_END_ITER=$(DROUTE_END_ITER)
ROUTE_COMMAND := export DROUTE_END_ITER=$(DROUTE_END_ITER) && $(call openroad,droute,$(PNR)/5_groute.odb,$(PNR)/6_route.odb)

# The ECO reads the SPEF of the routed database from a session of its own,
# since extraction drops the router's patches from the database it reads.
# ECO_DROUTE_END_ITER bounds its detailed routing. Its functional round and
# the test round under the capture SDC, which reads the SPEF that the first
# round wrote, are stages of their own, so that a finished functional round
# is kept when the test round has to run again.
ECO_FUNC_INPUTS := $(CTS_SETUP) flow/extract.tcl flow/eco.tcl $(CONSTRAINTS) $(PNR)/6_route.odb
SETTINGS_eco_func := DROUTE_END_ITER=$(ECO_DROUTE_END_ITER)
ECO_FUNC_OUTPUTS := $(PNR)/6_eco_func.odb $(PNR)/6_eco_func.spef $(PNR)/6_route.spef
ECO_FUNC_COMMAND := cp flow/extract.tcl $(LOGS)/extract.tcl && IN=$(PNR)/6_route.odb SPEF=$(PNR)/6_route.spef \
  $(OPENROAD) $(LOGS)/extract.tcl 2>&1 | tee $(LOGS)/extract.log \
  && export DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) \
  && export SPEF=$(PNR)/6_route.spef ECO_MODE=func \
  && $(call openroad,eco,$(PNR)/6_route.odb,$(PNR)/6_eco_func.odb)

ECO_INPUTS := $(CTS_SETUP) flow/eco.tcl $(CONSTRAINTS) $(PNR)/6_eco_func.odb $(PNR)/6_eco_func.spef
SETTINGS_eco := DROUTE_END_ITER=$(ECO_DROUTE_END_ITER)
ECO_COMMAND := export DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) \
  && cp flow/eco.tcl $(LOGS)/eco_test.tcl \
  && IN=$(PNR)/6_eco_func.odb OUT=$(PNR)/6_eco.odb SDC=constraints/capture.sdc SPEF=$(PNR)/6_eco_func.spef \
  ECO_MODE=test REPORTS=$(REPORTS)/eco_test SCAN_EXCLUDE=$(SCAN_EXCLUDE) \
  $(OPENROAD) $(LOGS)/eco_test.tcl 2>&1 | tee $(LOGS)/eco_test.log

FINAL_INPUTS := $(CTS_SETUP) flow/finish.tcl scripts/stream_gds.py $(CONSTRAINTS) $(PNR)/6_eco.odb
FINAL_OUTPUTS := $(FINAL_ODB) $(PNR)/6_final.v $(PNR)/6_final_pg.v $(PNR)/6_final.def $(PNR)/6_final.gds
FINAL_COMMAND := $(call openroad,finish,$(PNR)/6_eco.odb,$(FINAL_ODB)) \
  && $(PYTHON) scripts/stream_gds.py --def $(PNR)/6_final.def --out $(PNR)/6_final.gds 2>&1 | tee $(LOGS)/stream_gds.log

.PHONY: synth floorplan place pnr timing model bench mutants proofs coverage place-check early ci clean FORCE
.PHONY: cts groute route eco-func eco final clock rc-fit signoff views

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/stitch
pnr: $(STAMPS)/resize
timing: $(STAMPS)/timing
cts: $(STAMPS)/cts
groute: $(STAMPS)/groute
route: $(STAMPS)/route
eco-func: $(STAMPS)/eco_func
eco: $(STAMPS)/eco
final: $(STAMPS)/final

$(STAMPS)/synth: FORCE
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_OUTPUTS),$(SYNTH_COMMAND))

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(PNR)/1_floorplan.odb,$(FLOORPLAN_COMMAND))

$(STAMPS)/scan: $(STAMPS)/floorplan FORCE
	$(call stage,scan,$(SCAN_INPUTS),$(PNR)/2_scan.odb,$(SCAN_COMMAND))

$(STAMPS)/place: $(STAMPS)/scan FORCE
	$(call stage,place,$(PLACE_INPUTS),$(PNR)/3_place_gp.odb,$(PLACE_COMMAND))

$(STAMPS)/stitch: $(STAMPS)/place FORCE
	$(call stage,stitch,$(STITCH_INPUTS),$(PNR)/3_place_scan.odb $(PNR)/scan_chains.txt,$(STITCH_COMMAND))

$(STAMPS)/resize: $(STAMPS)/stitch FORCE
	$(call stage,resize,$(RESIZE_INPUTS),$(PNR)/4_resized.odb,$(RESIZE_COMMAND))

$(STAMPS)/timing: $(STAMPS)/resize FORCE
	$(call stage,timing,$(TIMING_INPUTS),$(LOGS)/report.log,$(TIMING_COMMAND))

$(STAMPS)/cts: $(STAMPS)/resize FORCE
	$(call stage,cts,$(CTS_INPUTS),$(PNR)/5_cts.odb $(SCAN_CHAINS_CTS),$(CTS_COMMAND))

$(STAMPS)/groute: $(STAMPS)/cts FORCE
	$(call stage,groute,$(GROUTE_INPUTS),$(PNR)/5_groute.odb,$(GROUTE_COMMAND))

$(STAMPS)/route: $(STAMPS)/groute FORCE
	$(call stage,route,$(ROUTE_INPUTS),$(PNR)/6_route.odb,$(ROUTE_COMMAND))

$(STAMPS)/eco_func: $(STAMPS)/route FORCE
	$(call stage,eco_func,$(ECO_FUNC_INPUTS),$(ECO_FUNC_OUTPUTS),$(ECO_FUNC_COMMAND))

$(STAMPS)/eco: $(STAMPS)/eco_func FORCE
	$(call stage,eco,$(ECO_INPUTS),$(PNR)/6_eco.odb,$(ECO_COMMAND))

$(STAMPS)/final: $(STAMPS)/eco FORCE
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_OUTPUTS),$(FINAL_COMMAND))

# CHECKS
model:
	$(PYTHON) model/schedule.py
	$(PYTHON) model/bank_check.py
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# Proofs behind two of the surviving mutants' arguments (runs/34_mutants.rst)
proofs:
	@mkdir -p build/formal
	cd tb/formal && sby -f -d ../../build/formal/flush_prove flush.sby prove \
	  && sby -f -d ../../build/formal/flush_cover flush.sby cover \
	  && sby -f -d ../../build/formal/count count.sby

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# Placement and supply legality, the floorplan and scan targets, the scan
# shift through every chain on the database after global placement and scan
# stitching, and the four-state reset simulation
place-check: $(STAMPS)/stitch
	IN=$(PNR)/3_place_scan.odb SDC=$(SDC) REPORTS=$(REPORTS) $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check.log
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR)/1_floorplan.odb --placed $(PNR)/3_place_scan.odb \
	  --chains $(PNR)/scan_chains.txt --settings flow/settings.tcl | tee $(LOGS)/check_floorplan.log
	$(PYTHON) scripts/scan_shift.py --odb $(PNR)/3_place_scan.odb --chains $(PNR)/scan_chains.txt | tee $(LOGS)/scan_shift.log
	$(PYTHON) scripts/reset_xcheck.py | tee $(LOGS)/reset_xcheck.log

# Constraints and taps on the placed database, in every mode and corner
early: $(STAMPS)/stitch
	$(SIGNOFF) --early $(PNR)/3_place_scan.odb --out build/signoff/early

ci: model bench mutants coverage place-check early

# Insertion delay, register skew, SRAM lead and clock transition at SS and FF,
# on the database after the clock tree
clock: $(STAMPS)/cts
	$(PYTHON) scripts/clock_report.py --odb $(PNR)/5_cts.odb --out $(REPORTS)/clock.txt

# WIRE PARASITICS
# Per-layer capacitance and resistance fitted to the extraction of the routed
# database, against the figures in flow/route_settings.tcl
RC := $(REPORTS)/rc
rc-fit: $(STAMPS)/eco
	@mkdir -p $(RC)
	IN=$(PNR)/6_route.odb SPEF=$(PNR)/6_route.spef SDC=$(SDC) OUT=$(RC) REPORTS=$(RC) \
	  $(OPENROAD) flow/rc_correlation.tcl 2>&1 | tee $(LOGS)/rc_correlation.log
	openroad -python -exit scripts/rc_fit.py --odb $(PNR)/6_route.odb --spef $(PNR)/6_route.spef \
	  --caps $(RC)/caps_spef.tsv --out $(RC)/fit.tsv 2>&1 | tee $(LOGS)/rc_fit.log

# SIGN-OFF
# Our own checks run on the final database first, then signoff records its
# figures in runs/signoff.csv; rev B is then built from the final database and
# judged by its own configuration. A check that fails stops the target unless
# signoff/pending lists its key.
# $(call own_check,KEY,COMMAND)
define own_check
@echo "== $(1)"; \
if $(2) 2>&1 | tee $(LOGS)/$(1).log; then \
  echo "$(1): pass"; \
elif grep -q "^$(1)[[:space:]]" signoff/pending; then \
  echo "$(1): open, listed in signoff/pending"; \
else \
  echo "$(1): FAIL"; exit 1; \
fi
endef

# The floorplan check reads the placement before resize, which still has the
# middle band's density cap.
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py --floorplan $(PNR)/1_floorplan.odb \
  --placed $(PNR)/3_place_scan.odb --chains $(PNR)/scan_chains.txt --settings flow/settings.tcl
SCAN_CHECK := $(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS_CTS)
CLOCK_CHECK := $(PYTHON) scripts/clock_report.py --odb $(FINAL_ODB) --out $(REPORTS)/clock.txt
FINAL_CHECK := $(PYTHON) scripts/check_final.py --odb $(FINAL_ODB) --out $(REPORTS)/final.txt --revb $(REPORTS)/revb.txt

signoff: $(STAMPS)/final
	$(call own_check,check_floorplan,$(FLOORPLAN_CHECK))
	$(call own_check,scan_shift,$(SCAN_CHECK))
	$(call own_check,reset_xcheck,$(PYTHON) scripts/reset_xcheck.py)
	$(call own_check,clock_report,$(CLOCK_CHECK))
	$(call own_check,check_final,$(FINAL_CHECK))
	$(SIGNOFF) --out build/signoff/full --record 2>&1 | tee $(LOGS)/signoff.log
	$(MAKE) revb
	$(call own_check,check_revb,$(PYTHON) scripts/check_revb.py --start $(PNR)/6_final.def \
	  --final $(PNR)/revb/7_revb.def --out $(PNR)/revb/check_revb.txt)
	signoff run signoff/pincer_fft_revb.toml -j $(NUM_THREADS) --out build/signoff/revb --record 2>&1 \
	  | tee $(LOGS)/signoff_revb.log

include flow/views.mk

include eco/revb.mk

clean:
	rm -rf $(SYNTH) $(PNR) $(STAMPS) build/signoff

FORCE:
