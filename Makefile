# ----------------------------------------------------------------------------
# Makefile
# Implementation flow of csirx_port and csirx_top
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

PYTHON   ?= python3
OPENROAD ?= openroad -threads 8 -no_init -exit
YOSYS    ?= yosys
STAMP    := $(PYTHON) scripts/stamp.py
BUILD    := build

PORT_JSON ?= designs/csirx_port.json
TOP_JSON  ?= designs/csirx_top.json

KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*))
KIT_LEFS := $(sort $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_*.lef))
CELLS    := flow/cells/approved_cells.txt flow/cells/dont_use.txt flow/cells/approved_cells.rec
TOOLS    := $(shell $(YOSYS) -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

COMMON   := flow/lib/kit.tcl flow/lib/common.tcl

.PHONY: all cells synth-port floorplan-port scan-port global-port place-port abstract-port sdc-port \
        cts-port route-port eco-port final-port gds-port cts-top route-top eco-top fix-top fixroute-top fix2-top fixroute2-top fix3-top fixroute3-top modes-top final-top gds-top \
        synth-top floorplan-top scan-top global-top place-top abstract-top sdc-top views \
        check-floorplan check-floorplan-port check-floorplan-top audit-port audit-top ci-flow clean FORCE

all: cells place-port abstract-port check-floorplan-port audit-port place-top check-floorplan-top audit-top

# ============================================================================
# Approved cells
# ============================================================================

cells: $(CELLS)

$(BUILD)/cells.stamp: FORCE
	@$(STAMP) update $@ scripts/approved_cells.py $(KIT_LIBS) $(KIT_LEFS)

# The lists are committed; they are written again when the kit or the
# script changes, and kept when the script fails.
.PRECIOUS: $(CELLS)
$(CELLS) &: $(BUILD)/cells.stamp
	$(call run-stage,cells,$(BUILD)/logs/cells.log,$(PYTHON) scripts/approved_cells.py --out-dir flow/cells)

# ============================================================================
# Block stages
# ============================================================================

# run-stage: log, time and stop with the log's tail on failure
define run-stage
	@mkdir -p $(dir $(2))
	@echo "[$(1)] $(2)"
	@start=$$SECONDS; \
	( $(3) ) > $(2) 2>&1 || { tail -40 $(2); echo "[$(1)] failed, see $(2)"; exit 1; }; \
	echo "$(1) $$((SECONDS - start)) s" | tee -a $(dir $(2))times.txt
endef

# route-sessions: access file, command. The repair rounds' routing
# (flow/lib/route_fix_wires.tcl) ends a session with exit code 3 when the
# router stops on DRT-1231, after listing the stopping instances in the
# access file, and with exit code 4 when a held pass leaves another pass
# to the next session, in route_fixN_pass.odb and route_fixN_pass.txt
# beside the access file. The command runs again, up to twelve sessions,
# each clearing the wires of the instances listed so far. The access file
# and the pass files are deleted first.
define route-sessions
rm -f $(1) $(subst _access.txt,_pass.odb,$(1)) $(subst _access.txt,_pass.txt,$(1)); \
	for session in 1 2 3 4 5 6 7 8 9 10 11 12; do $(2); code=$$?; \
	if [ $$code -eq 4 ]; then echo "[route-sessions] session $$session left a held pass to the next"; continue; fi; \
	if [ $$code -ne 3 ]; then exit $$code; fi; \
	echo "[route-sessions] session $$session stopped on DRT-1231: $$(tr '\n' ' ' < $(1))"; done; \
	echo "[route-sessions] twelve sessions ended without a routed database"; exit 1
endef

# block-stages: name, short name, design JSON, extra floorplan inputs
define block-stages
$(1)_DIR   := $(BUILD)/$(1)
$(1)_FILES  = $$(shell $(STAMP) files $(3))
$(1)_ENV   := BLOCK=$(1) OUTPUT_DIR=$(BUILD)/$(1) FLOW_THREADS=$$($(1)_THREADS)
$(1)_SETUP := flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc flow/cells/dont_use.txt
# The top's stages time the partitions through their views, so each stage
# after the floorplan is redone when a view changes.
$(1)_STAGE := $$($(1)_SETUP) $(4)

$$($(1)_DIR)/synth.stamp: FORCE
	@$(STAMP) files $(3) > /dev/null
	@$(STAMP) update $$@ $$($(1)_FILES) flow/lib/synth.tcl flow/lib/kit.tcl $$($(1)_SETUP) \
	    --text "$(TOOLS)" --text "$$($(1)_FILES)"
$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.stamp
	$$(call run-stage,synth-$(2),$$($(1)_DIR)/logs/synth.log,\
	    $$($(1)_ENV) RTL_FILES="$$($(1)_FILES)" $(YOSYS) -c flow/lib/synth.tcl)

$$($(1)_DIR)/floorplan.stamp: $$($(1)_DIR)/synth.v $(4) FORCE
	@$(STAMP) update $$@ $$< $(4) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $(COMMON) $$($(1)_SETUP)
$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	$$(call run-stage,floorplan-$(2),$$($(1)_DIR)/logs/floorplan.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$$($(1)_DIR)/scan.stamp: $$($(1)_DIR)/floorplan.odb FORCE
	@$(STAMP) update $$@ $$< flow/lib/scan.tcl flow/lib/dft.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/scan.odb: $$($(1)_DIR)/scan.stamp
	$$(call run-stage,scan-$(2),$$($(1)_DIR)/logs/scan.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/scan.tcl)

$$($(1)_DIR)/global.stamp: $$($(1)_DIR)/scan.odb FORCE
	@$(STAMP) update $$@ $$< flow/lib/place.tcl flow/lib/dft.tcl flow/$(1)/clock.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/global.odb: $$($(1)_DIR)/global.stamp
	$$(call run-stage,global-$(2),$$($(1)_DIR)/logs/global.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/place.tcl)

$$($(1)_DIR)/placed.stamp: $$($(1)_DIR)/global.odb FORCE
	@$(STAMP) update $$@ $$< flow/lib/resize.tcl flow/lib/report.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl \
	    $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/placed.odb: $$($(1)_DIR)/placed.stamp
	$$(call run-stage,place-$(2),$$($(1)_DIR)/logs/placed.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/resize.tcl)

$$($(1)_DIR)/timing.stamp: $$($(1)_DIR)/placed.odb FORCE
	@$(STAMP) update $$@ $$< flow/lib/timing.tcl flow/lib/report.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/timing_%.rpt: $$($(1)_DIR)/timing.stamp
	$$(call run-stage,timing-$(2)-$$*,$$($(1)_DIR)/logs/timing_$$*.log,\
	    $$($(1)_ENV) MODE=$$* $(OPENROAD) flow/lib/timing.tcl)

$$($(1)_DIR)/cts.stamp: $$($(1)_DIR)/placed.odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/cts.tcl flow/lib/gate_clone.tcl $$($(1)_CTS_EXTRA) flow/$(1)/eco.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.stamp
	$$(call run-stage,cts-$(2),$$($(1)_DIR)/logs/cts.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/cts.tcl)

$$($(1)_DIR)/grouted.stamp: $$($(1)_DIR)/cts.odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/route.tcl flow/lib/report.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/grouted.odb: $$($(1)_DIR)/grouted.stamp
	$$(call run-stage,grt-$(2),$$($(1)_DIR)/logs/grouted.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/route.tcl)

$$($(1)_DIR)/routed.stamp: $$($(1)_DIR)/grouted.odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/detail.tcl flow/lib/route_check.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/routed.odb: $$($(1)_DIR)/routed.stamp
	$$(call run-stage,route-$(2),$$($(1)_DIR)/logs/routed.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/detail.tcl)

$$($(1)_DIR)/routed_eco.stamp: $$($(1)_DIR)/routed.odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/route_eco.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/routed_eco.odb: $$($(1)_DIR)/routed_eco.stamp
	$$(call run-stage,eco-$(2),$$($(1)_DIR)/logs/routed_eco.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/route_eco.tcl)

$$($(1)_DIR)/routed_fix_placed.stamp: $$($(1)_DIR)/routed_eco.odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/route_fix.tcl flow/lib/eco_nets.tcl flow/lib/slew_repeaters.tcl flow/lib/clock_balance.tcl flow/lib/trunk.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/routed_fix_placed.odb: $$($(1)_DIR)/routed_fix_placed.stamp
	$$(call run-stage,fix-$(2),$$($(1)_DIR)/logs/routed_fix_placed.log,\
	    $$($(1)_ENV) $(OPENROAD) flow/lib/route_fix.tcl)

$$($(1)_DIR)/routed_fix.stamp: $$($(1)_DIR)/routed_fix_placed.odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/route_fix_wires.tcl flow/lib/mesh.tcl flow/lib/route_check.tcl $$($(1)_FIXROUTE_EXTRA) $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/routed_fix.odb: $$($(1)_DIR)/routed_fix.stamp
	$$(call run-stage,fixroute-$(2),$$($(1)_DIR)/logs/routed_fix.log,\
	    $$(call route-sessions,$$($(1)_DIR)/route_fix_access.txt,$$($(1)_ENV) $(OPENROAD) flow/lib/route_fix_wires.tcl))

$$($(1)_DIR)/final.stamp: $$($(1)_DIR)/$$($(1)_FINAL_INPUT).odb FORCE
	@$$(STAMP) update $$@ $$< flow/lib/final.tcl flow/lib/report.tcl $(COMMON) $$($(1)_STAGE)
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.stamp
	$$(call run-stage,final-$(2),$$($(1)_DIR)/logs/final.log,\
	    $$($(1)_ENV) FINAL_INPUT=$$($(1)_FINAL_INPUT) $(OPENROAD) flow/lib/final.tcl)

$$($(1)_DIR)/gds.stamp: $$($(1)_DIR)/final.odb $(5) FORCE
	@$$(STAMP) update $$@ $$< $(5) flow/lib/gds.sh
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/gds.stamp
	$$(call run-stage,gds-$(2),$$($(1)_DIR)/logs/gds.log,\
	    BLOCK_LEFS="$(6)" flow/lib/gds.sh $(1) $$($(1)_DIR) $(5))

$$($(1)_DIR)/audit.stamp: $$($(1)_DIR)/placed.odb FORCE
	@$(STAMP) update $$@ $$< flow/cells/approved_cells.txt scripts/audit_cells.tcl
$$($(1)_DIR)/audit.rpt: $$($(1)_DIR)/audit.stamp
	$$(call run-stage,audit-$(2),$$($(1)_DIR)/logs/audit.log,\
	    DB=$$($(1)_DIR)/placed.odb REPORT=$$@.tmp $(OPENROAD) scripts/audit_cells.tcl && mv $$@.tmp $$@)

audit-final-$(2): $$($(1)_DIR)/final.odb
	@mkdir -p $$($(1)_DIR)/checks
	$$(call run-stage,audit-final-$(2),$$($(1)_DIR)/logs/audit_final.log,\
	    DB=$$< REPORT=$$($(1)_DIR)/checks/audit_routed.rpt $(OPENROAD) scripts/audit_cells.tcl && \
	    NETLIST=$$($(1)_DIR)/final.v TOP=$(1) EXTRA_LEFS="$(6)" REPORT=$$($(1)_DIR)/checks/audit_netlist.rpt \
	        $(OPENROAD) scripts/audit_cells.tcl)
	@grep -h "^audit_cells" $$($(1)_DIR)/logs/audit_final.log

check-routed-$(2): $$($(1)_DIR)/final.odb
	$$(call run-stage,check-routed-$(2),$$($(1)_DIR)/logs/check_routed.log,\
	    BLOCK=$(1) DB=$$< $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "^check_floorplan" $$($(1)_DIR)/logs/check_routed.log

check-floorplan-$(2): $$($(1)_DIR)/placed.odb
	$$(call run-stage,check-floorplan-$(2),$$($(1)_DIR)/logs/check_floorplan.log,\
	    BLOCK=$(1) DB=$$< $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "^check_floorplan" $$($(1)_DIR)/logs/check_floorplan.log

synth-$(2):     $$($(1)_DIR)/synth.v
floorplan-$(2): $$($(1)_DIR)/floorplan.odb
scan-$(2):      $$($(1)_DIR)/scan.odb
global-$(2):    $$($(1)_DIR)/global.odb
place-$(2):     $$($(1)_DIR)/placed.odb $$($(1)_DIR)/timing_shift.rpt
audit-$(2):     $$($(1)_DIR)/audit.rpt
cts-$(2):       $$($(1)_DIR)/cts.odb
grt-$(2):       $$($(1)_DIR)/grouted.odb
route-$(2):     $$($(1)_DIR)/routed.odb
eco-$(2):       $$($(1)_DIR)/routed_eco.odb
fix-$(2):       $$($(1)_DIR)/routed_fix_placed.odb
fixroute-$(2):  $$($(1)_DIR)/routed_fix.odb
final-$(2):     $$($(1)_DIR)/final.odb
gds-$(2):       $$($(1)_DIR)/final.gds
endef

# The database that the final stage reads: the partition's threshold-voltage
# swaps and one repair round after them, and at the top the slew round,
# after the second repair round, timed in the sign-off modes, and the first
# with its added mesh straps
# Threads of each block's OpenROAD stages, fixed so that a run repeats:
# the partition's signed-off run was made on 8; the top's detailed routing
# of the whole die is the longest stage of the flow, and it runs alone
csirx_port_THREADS := 8
csirx_top_THREADS  := 12
# The later repair rounds' routing: run top_fix2b made the second round's
# on 7 threads, beside another run; since run west_rows they run alone, on
# the top's 12
csirx_top_FIX2_THREADS := 12

csirx_port_FINAL_INPUT := routed_fix
csirx_top_FINAL_INPUT  := routed_fix3

# The top's own clock trunk (the partition's clock tree does not read it)
csirx_top_CTS_EXTRA := flow/lib/trunk.tcl
# The top's repair rounds route with the unchanged nets held
# (fix_route_hold in flow/csirx_top/setup.tcl); the partition's do not
csirx_top_FIXROUTE_EXTRA := flow/lib/route_hold.tcl

PORT_VIEWS := $(BUILD)/csirx_port/abstract/csirx_port.lef $(foreach c,SS TT FF,$(BUILD)/csirx_port/abstract/csirx_port_$(c).lib)

$(eval $(call block-stages,csirx_port,port,$(PORT_JSON),,,))
$(eval $(call block-stages,csirx_top,top,$(TOP_JSON),$(PORT_VIEWS),$(BUILD)/csirx_port/final.gds,$(BUILD)/csirx_port/abstract/csirx_port.lef))

# The top's second repair round (flow/lib/route_fix2.tcl), on the
# extraction of the first round's routed database, and its routing
$(csirx_top_DIR)/extract_fix.stamp: $(csirx_top_DIR)/routed_fix.odb FORCE
	@$(STAMP) update $@ $< flow/lib/extract.tcl $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/routed_fix.spef: $(csirx_top_DIR)/extract_fix.stamp
	$(call run-stage,extract-top,$(csirx_top_DIR)/logs/extract_fix.log,\
	    $(csirx_top_ENV) STAGE=routed_fix $(OPENROAD) flow/lib/extract.tcl)

$(csirx_top_DIR)/routed_fix2_placed.stamp: $(csirx_top_DIR)/routed_fix.odb $(csirx_top_DIR)/routed_fix.spef FORCE
	@$(STAMP) update $@ $(csirx_top_DIR)/routed_fix.odb $(csirx_top_DIR)/routed_fix.spef flow/lib/route_fix2.tcl \
	    flow/lib/eco_nets.tcl flow/lib/slew_repeaters.tcl flow/lib/useful_skew.tcl flow/lib/modes.tcl $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/routed_fix2_placed.odb: $(csirx_top_DIR)/routed_fix2_placed.stamp
	$(call run-stage,fix2-top,$(csirx_top_DIR)/logs/routed_fix2_placed.log,\
	    $(csirx_top_ENV) $(OPENROAD) flow/lib/route_fix2.tcl)

$(csirx_top_DIR)/routed_fix2.stamp: $(csirx_top_DIR)/routed_fix2_placed.odb FORCE
	@$(STAMP) update $@ $< flow/lib/route_fix_wires.tcl flow/lib/mesh.tcl flow/lib/route_check.tcl $(csirx_top_FIXROUTE_EXTRA) $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/routed_fix2.odb: $(csirx_top_DIR)/routed_fix2.stamp
	$(call run-stage,fixroute2-top,$(csirx_top_DIR)/logs/routed_fix2.log,\
	    $(call route-sessions,$(csirx_top_DIR)/route_fix2_access.txt,$(csirx_top_ENV) FLOW_THREADS=$(csirx_top_FIX2_THREADS) FIX_ROUND=2 $(OPENROAD) flow/lib/route_fix_wires.tcl))

fix2-top:      $(csirx_top_DIR)/routed_fix2_placed.odb
fixroute2-top: $(csirx_top_DIR)/routed_fix2.odb

# The top's slew round (flow/lib/route_fix3.tcl) on the second round's
# extracted routing, and its routing, on the second round's threads
$(csirx_top_DIR)/extract_fix2.stamp: $(csirx_top_DIR)/routed_fix2.odb FORCE
	@$(STAMP) update $@ $< flow/lib/extract.tcl $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/routed_fix2.spef: $(csirx_top_DIR)/extract_fix2.stamp
	$(call run-stage,extract2-top,$(csirx_top_DIR)/logs/extract_fix2.log,\
	    $(csirx_top_ENV) STAGE=routed_fix2 $(OPENROAD) flow/lib/extract.tcl)

$(csirx_top_DIR)/routed_fix3_placed.stamp: $(csirx_top_DIR)/routed_fix2.odb $(csirx_top_DIR)/routed_fix2.spef FORCE
	@$(STAMP) update $@ $(csirx_top_DIR)/routed_fix2.odb $(csirx_top_DIR)/routed_fix2.spef flow/lib/route_fix3.tcl \
	    flow/lib/eco_nets.tcl flow/lib/slew_repeaters.tcl flow/lib/modes.tcl $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/routed_fix3_placed.odb: $(csirx_top_DIR)/routed_fix3_placed.stamp
	$(call run-stage,fix3-top,$(csirx_top_DIR)/logs/routed_fix3_placed.log,\
	    $(csirx_top_ENV) $(OPENROAD) flow/lib/route_fix3.tcl)

$(csirx_top_DIR)/routed_fix3.stamp: $(csirx_top_DIR)/routed_fix3_placed.odb FORCE
	@$(STAMP) update $@ $< flow/lib/route_fix_wires.tcl flow/lib/mesh.tcl flow/lib/route_check.tcl $(csirx_top_FIXROUTE_EXTRA) $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/routed_fix3.odb: $(csirx_top_DIR)/routed_fix3.stamp
	$(call run-stage,fixroute3-top,$(csirx_top_DIR)/logs/routed_fix3.log,\
	    $(call route-sessions,$(csirx_top_DIR)/route_fix3_access.txt,$(csirx_top_ENV) FLOW_THREADS=$(csirx_top_FIX2_THREADS) FIX_ROUND=3 $(OPENROAD) flow/lib/route_fix_wires.tcl))

fix3-top:      $(csirx_top_DIR)/routed_fix3_placed.odb
fixroute3-top: $(csirx_top_DIR)/routed_fix3.odb

# The final top's timing in the sign-off modes (flow/lib/report_modes.tcl)
$(csirx_top_DIR)/modes.stamp: $(csirx_top_DIR)/final.odb FORCE
	@$(STAMP) update $@ $< flow/lib/report_modes.tcl flow/lib/report.tcl $(COMMON) $(csirx_top_STAGE)
$(csirx_top_DIR)/timing_signoff_func.summary: $(csirx_top_DIR)/modes.stamp
	$(call run-stage,modes-top,$(csirx_top_DIR)/logs/report_modes.log,\
	    $(csirx_top_ENV) $(OPENROAD) flow/lib/report_modes.tcl)
modes-top: $(csirx_top_DIR)/timing_signoff_func.summary

# ============================================================================
# Hand-off views
# ============================================================================

# block-views: name, short name, corners, extra inputs. The abstract LEF,
# one Liberty view a corner, each in a session of its own, and the SDC of
# each sign-off mode. Each SDC is then read by sta with only the netlist
# and Liberty, at SS and at FF (scripts/check_sdc.tcl).
MODES := func shift
STA   ?= sta -no_init -exit

define block-views
$$($(1)_DIR)/abstract.stamp: $$($(1)_DIR)/final.odb $(4) FORCE
	@$(STAMP) update $$@ $$< $$($(1)_DIR)/final.spef $(4) flow/lib/abstract.tcl $(COMMON) $$($(1)_STAGE)

$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_DIR)/abstract.stamp
	$$(call run-stage,abstract-$(2),$$($(1)_DIR)/logs/abstract_lef.log,\
	    $$($(1)_ENV) VIEW=lef $(OPENROAD) flow/lib/abstract.tcl)

$$($(1)_DIR)/abstract/$(1)_%.lib: $$($(1)_DIR)/abstract.stamp
	$$(call run-stage,abstract-$(2)-$$*,$$($(1)_DIR)/logs/abstract_$$*.log,\
	    $$($(1)_ENV) VIEW=$$* $(OPENROAD) flow/lib/abstract.tcl)

$$($(1)_DIR)/sdc.stamp: $$($(1)_DIR)/final.odb $(4) FORCE
	@$(STAMP) update $$@ $$< $$($(1)_DIR)/final.spef $$($(1)_DIR)/final.v $(4) flow/lib/abstract.tcl \
	    scripts/check_sdc.tcl /opt/signoff/sdc.tcl $(COMMON) $$($(1)_STAGE)

$$($(1)_DIR)/abstract/$(1)_%.sdc: $$($(1)_DIR)/sdc.stamp
	$$(call run-stage,sdc-$(2)-$$*,$$($(1)_DIR)/logs/sdc_$$*.log,\
	    $$($(1)_ENV) VIEW=$$* $(OPENROAD) flow/lib/abstract.tcl && \
	    for corner in SS FF; do \
	        BLOCK=$(1) CORNER=$$$$corner SDC=$$@ NETLIST=$$($(1)_DIR)/final.v \
	            REPORT=$$($(1)_DIR)/checks/sdc_$$*_$$$$corner.rpt $(STA) scripts/check_sdc.tcl || exit 1; \
	    done)

abstract-$(2): $$($(1)_DIR)/abstract/$(1).lef $(foreach corner,$(3),$$($(1)_DIR)/abstract/$(1)_$(corner).lib)
sdc-$(2):      $(foreach mode,$(MODES),$$($(1)_DIR)/abstract/$(1)_$(mode).sdc)
endef

$(eval $(call block-views,csirx_port,port,SS TT FF,))
$(eval $(call block-views,csirx_top,top,SS FF,$(PORT_VIEWS)))

views: abstract-port sdc-port abstract-top sdc-top

# ============================================================================
# Checks
# ============================================================================

check-floorplan: check-floorplan-port

# CI: the partition through placement, then the floorplan and cell checks
ci-flow: place-port check-floorplan-port audit-port

clean:
	rm -rf $(BUILD)/csirx_port $(BUILD)/csirx_top $(BUILD)/cells.stamp

FORCE:

# ============================================================================
# Tests
# ============================================================================

SIGNOFF ?= signoff
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_JOBS ?= 8
# --record writes a whole run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: test test-model test-bench test-early pictures

# The project's test command: model, bench with mutants and coverage at
# both levels, the partition through placement with its floorplan and
# cell checks, and the early sign-off of both levels.
test: test-model test-bench test-jitter ci-flow test-early

test-model:
	cd model && $(PYTHON) -m pytest -q

test-bench:
	$(SIGNOFF) run signoff/csirx_top.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/test_top
	$(SIGNOFF) run signoff/csirx_port.toml --only lock,design,bench,mutants \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/test_port

# The register handshake's reset order with every synchronizer taking two
# or three edges at random, one build for all seeds
.PHONY: test-jitter
JITTER_SEEDS ?= 1 2 3

test-jitter:
	JITTER=1 JITTER_SEEDS="$(JITTER_SEEDS)" tb/run_bench.sh ring_reset core_reset registers

test-early: $(BUILD)/csirx_port/placed.odb $(BUILD)/csirx_top/synth.v
	$(SIGNOFF) run signoff/csirx_port.toml --early $(BUILD)/csirx_port/placed.odb \
	    --out $(BUILD)/signoff/test_port_early
	$(SIGNOFF) run signoff/csirx_top.toml --early $(BUILD)/csirx_top/synth.v \
	    --out $(BUILD)/signoff/test_top_early

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the committed files to GDS, the whole sign-off of each
# and the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff signoff-port signoff-top checks

include flow/checks.mk

signoff: signoff-port signoff-top checks views

checks: $(BUILD)/csirx_top/final.gds
	$(MAKE) -k check-scan-port check-scan-top check-four-state-port check-four-state-top \
	    check-flat-timing audit-final-port audit-final-top check-routed-port check-routed-top modes-top

signoff-port: $(BUILD)/csirx_port/final.gds
	$(SIGNOFF) run signoff/csirx_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/csirx_port

signoff-top: $(BUILD)/csirx_top/final.gds
	$(SIGNOFF) run signoff/csirx_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/csirx_top

# The top's supply bump feed points for the IR analysis (committed)
.PHONY: bumps
bumps: $(BUILD)/csirx_top/floorplan.odb
	DB=$< OUT=signoff/csirx_top_bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# ============================================================================
# Layout pictures
# ============================================================================

PICTURE_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x128.lef

$(BUILD)/%/placed.def: $(BUILD)/%/placed.odb
	echo 'read_db $<; write_def $@' | openroad -no_init -exit > $@.log 2>&1

runs/csirx_port_placed.png: $(BUILD)/csirx_port/placed.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(PICTURE_LEFS)

runs/csirx_top_placed.png: $(BUILD)/csirx_top/placed.def $(BUILD)/csirx_port/abstract/csirx_port.lef
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(PICTURE_LEFS) $(BUILD)/csirx_port/abstract/csirx_port.lef

runs/csirx_top_routed.png: $(BUILD)/csirx_top/final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $< $@ 1600

pictures: runs/csirx_port_placed.png runs/csirx_top_placed.png runs/csirx_top_routed.png
