# ----------------------------------------------------------------------------
# checks.mk
# Scan shift, four-state and flat timing checks
# ----------------------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

CHECK_PORT_NETLIST  ?= $(BUILD)/csirx_port/final.v
CHECK_TOP_NETLIST   ?= $(BUILD)/csirx_top/final.v
CHECK_PORT_SPEF     ?= $(BUILD)/csirx_port/final.spef
CHECK_TOP_SPEF      ?= $(BUILD)/csirx_top/final.spef
CHECK_CORNERS       ?= SS FF
CHECK_MODES         ?= func shift
CHECK_THREADS       ?= 4
CHECK_TIMEOUT       ?= 3600
CHECK_NO_PARASITICS ?= 0

.PHONY: check-scan-port check-scan-top check-four-state-port check-four-state-top check-flat-timing

# ============================================================================
# Scan shift
# ============================================================================

check-scan-port:
	TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py --block csirx_port --jobs $(CHECK_THREADS) \
	    --netlist $(CHECK_PORT_NETLIST) --out $(BUILD)/csirx_port/checks

check-scan-top:
	TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py --block csirx_top --jobs $(CHECK_THREADS) \
	    --netlist $(CHECK_TOP_NETLIST) --port-netlist $(CHECK_PORT_NETLIST) --out $(BUILD)/csirx_top/checks

# ============================================================================
# Four-state reset run
# ============================================================================

check-four-state-port:
	TMPDIR=/tmp NETLIST=$(CHECK_PORT_NETLIST) OUT=$(BUILD)/csirx_port/checks \
	    scripts/four_state.sh csirx_port

check-four-state-top:
	TMPDIR=/tmp NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) OUT=$(BUILD)/csirx_top/checks \
	    scripts/four_state.sh csirx_top

# ============================================================================
# Flat timing
# ============================================================================

# One sta run for each mode and corner. Every run is made and its figures
# kept, and the target fails unless each run ends in PASS.
check-flat-timing:
	@mkdir -p $(BUILD)/csirx_top/checks
	@summary=$(BUILD)/csirx_top/checks/flat_timing.rpt; \
	: > $$summary; \
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        report=$(BUILD)/csirx_top/checks/flat_timing_$${mode}_$$corner.rpt; \
	        rm -f $$report; \
	        start=$$(date +%s); \
	        CORNER=$$corner SIGNOFF_MODE=$$mode REPORT=$$report NO_PARASITICS=$(CHECK_NO_PARASITICS) \
	        TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
	        TOP_SPEF=$(subst CORNER,$$corner,$(CHECK_TOP_SPEF)) \
	        PORT_SPEF=$(subst CORNER,$$corner,$(CHECK_PORT_SPEF)) \
	            timeout $(CHECK_TIMEOUT) sta -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	            > $$report.log 2>&1; \
	        code=$$?; \
	        if [ -s $$report ]; then \
	            grep -h -e '^flat_timing: ' -e '^NO PARASITICS' -e '_ps ' -e '^clk_sinks' -e 'annotated' $$report \
	                | sed "s/^/$$mode $$corner  /" >> $$summary; \
	        fi; \
	        if [ $$code -ne 0 ] || ! grep -q '^flat_timing: PASS' $$report 2>/dev/null; then \
	            status=1; \
	            echo "$$mode $$corner  FAIL: sta exit code $$code, log $$report.log" >> $$summary; \
	        fi; \
	        echo "$$mode $$corner  run time $$(( $$(date +%s) - start )) s" >> $$summary; \
	    done; \
	done; \
	cat $$summary; \
	if [ $$status -ne 0 ]; then echo "check-flat-timing: FAIL (see $$summary)"; exit 1; fi; \
	echo "check-flat-timing: PASS"
