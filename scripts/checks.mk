# PROJECT CHECKS
CHECK_DIR := build/checks$(VARIANT_SUFFIX)
CHECK_RESULTS ?= build/flow/results/asap7/loddon_itr/$(VARIANT)
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
# CHECK_SPEF=estimate lets a trial on a placed database estimate its parasitics,
# and CHECK_IDEAL_CLOCKS=1 times it with ideal clocks before the clock tree.
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_IDEAL_CLOCKS ?= 0
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_LOGS ?= build/flow/logs/asap7/loddon_itr/$(VARIANT)
CHECK_CHAINS ?= $(CHECK_LOGS)/3_3_place_gp.log
CHECK_THREADS ?= 4
CHECK_LEF ?= $(VIEW_DIR)/loddon_itr.lef

CHECK_ENV = FLOW_RESULTS=$(CHECK_RESULTS) FLOW_LOGS=$(CHECK_LOGS) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) \
            CHECK_IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) CHECK_THREADS=$(CHECK_THREADS) LOOP_LANES=$(LANES)
OPENROAD_PYTHON = openroad -python -exit -no_splash
OPENROAD_TCL = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

.PHONY: checks check-tracks check-loops check-clocks check-vt check-scan check-keys check-ports check-utilization \
        check-holds check-arrivals \
        check-bad-inputs check-bad-tracks check-bad-loops check-bad-clocks check-bad-vt check-bad-scan \
        check-bad-keys check-bad-ports check-bad-utilization check-bad-views check-bad-holds check-bad-arrivals \
        check-bad-ci

checks: check-tracks check-loops check-clocks check-vt check-scan check-keys check-ports check-utilization \
        check-holds check-arrivals

check-tracks:
	$(OPENROAD_PYTHON) scripts/reserved_tracks.py $(CHECK_ODB) --lef $(CHECK_LEF) --report $(CHECK_DIR)/reserved_tracks.rpt

check-loops:
	$(CHECK_ENV) LOOP_REPORT=$(CHECK_DIR)/round_loop_slack.rpt $(OPENROAD_TCL) scripts/round_loop_slack.tcl

check-clocks:
	$(CHECK_ENV) CLOCK_REPORT=$(CHECK_DIR)/clock_report.rpt tclsh scripts/clock_report.tcl

check-vt:
	$(OPENROAD_PYTHON) scripts/vt_share.py $(CHECK_ODB) --report $(CHECK_DIR)/vt_share.rpt

# Utilization, outline, keep-outs, pins, chains and layers, as CI holds the
# placed database to them, on the final database.
check-utilization:
	mkdir -p $(CHECK_DIR)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_ODB) flow/config.mk --variant $(VARIANT) --final >$(CHECK_DIR)/floorplan_final.rpt 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECK_DIR)/floorplan_final.rpt; exit $$status

check-scan:
	$(CHECK_ENV) SCAN_WORK=$(CHECK_DIR)/scan SCAN_REPORT=$(CHECK_DIR)/scan_shift.rpt \
	  scripts/scan_shift_sim.sh $(CHECK_NETLIST) $(CHECK_CHAINS)

# Hold slack of every input port path, at least 10 ps at SS and FF in both modes
PORT_RUNS = func/SS func/FF shift/SS shift/FF

check-ports:
	status=0; for run in $(PORT_RUNS); do \
	  $(CHECK_ENV) PORT_MODE=$${run%/*} PORT_CORNER=$${run#*/} PORT_REPORT=$(CHECK_DIR)/port_hold_$${run%/*}_$${run#*/}.rpt \
	    $(OPENROAD_TCL) scripts/port_hold.tcl >/dev/null 2>&1 || status=1; \
	  grep '^result\|^ports judged' $(CHECK_DIR)/port_hold_$${run%/*}_$${run#*/}.rpt | tr '\n' ' ' | sed "s|^|$$run: |"; echo; \
	done; exit $$status

# Hold buffers by the paths they serve, placed cells and cell area
check-holds:
	mkdir -p $(CHECK_DIR)
	$(OPENROAD_PYTHON) scripts/hold_groups.py $(CHECK_ODB) --report $(CHECK_DIR)/hold_groups.rpt >/dev/null 2>&1; \
	  status=$$?; sed -n '/^group/,/^cell area/p' $(CHECK_DIR)/hold_groups.rpt; exit $$status

# Port registers' clock arrival against the mean, in func at each corner
# with the port drivers, and at SS and FF with an ideal edge at the ports
ARRIVAL_RUNS = SS/1 TT/1 FF/1 SS/0 FF/0

check-arrivals:
	status=0; for run in $(ARRIVAL_RUNS); do \
	  report=$(CHECK_DIR)/port_arrival_func_$${run%/*}$$( [ $${run#*/} = 0 ] && echo _ideal ).rpt; \
	  $(CHECK_ENV) ARRIVAL_CORNER=$${run%/*} ARRIVAL_DRIVERS=$${run#*/} ARRIVAL_REPORT=$$report \
	    $(OPENROAD_TCL) scripts/port_arrival.tcl >/dev/null 2>&1 || status=1; \
	  grep '^core_clk  input\|^core_clk  output\|^core_clk minus\|^result\|^FAIL' $$report | sed "s|^|$$run: |"; \
	done; exit $$status

check-keys:
	$(CHECK_ENV) KEYS_LANES=$(LANES) KEYS_WORK=$(CHECK_DIR)/keys KEYS_REPORT=$(CHECK_DIR)/key_clear.rpt \
	  scripts/key_clear_sim.sh $(CHECK_NETLIST) $(CHECK_CHAINS)

# BAD INPUTS
# Each target feeds one check an input that it must reject, and passes only
# when the check fails.
BAD_DIR := $(CHECK_DIR)/bad

check-bad-inputs: check-bad-tracks check-bad-loops check-bad-clocks check-bad-vt check-bad-scan check-bad-keys \
                  check-bad-ports check-bad-utilization check-bad-views check-bad-holds check-bad-arrivals \
                  check-bad-ci

# An M7 wire on the reserved track nearest the die centre, and the abstract as
# OpenROAD writes it, with nearby M7 shapes merged across reserved tracks
check-bad-tracks:
	mkdir -p $(BAD_DIR)
	$(OPENROAD_PYTHON) scripts/reserved_tracks.py $(CHECK_ODB) --plant-wire $(BAD_DIR)/planted_wire.odb
	! $(OPENROAD_PYTHON) scripts/reserved_tracks.py $(BAD_DIR)/planted_wire.odb --report $(BAD_DIR)/reserved_tracks.rpt
	! $(OPENROAD_PYTHON) scripts/reserved_tracks.py $(CHECK_ODB) --lef $(dir $(CHECK_LEF))work/abstract_merged.lef \
	  --report $(BAD_DIR)/reserved_tracks_merged_lef.rpt
	@echo "check-bad-tracks: the planted wire and the merged abstract failed the check, as they must"

# A multicycle path on lane 0's round loop, a slack floor above the period,
# and one lane more than the design has
check-bad-loops:
	mkdir -p $(BAD_DIR)
	echo 'set_multicycle_path 2 -setup -from [get_cells -hierarchical {*g_lane[0]*state_q*}] -to [get_cells -hierarchical {*g_lane[0]*state_q*}]' >$(BAD_DIR)/loop_exception.sdc
	! $(CHECK_ENV) CHECK_EXTRA_SDC=$(BAD_DIR)/loop_exception.sdc LOOP_REPORT=$(BAD_DIR)/round_loop_exception.rpt \
	  $(OPENROAD_TCL) scripts/round_loop_slack.tcl
	! $(CHECK_ENV) LOOP_MIN_SLACK_PS=1176 LOOP_REPORT=$(BAD_DIR)/round_loop_floor.rpt $(OPENROAD_TCL) scripts/round_loop_slack.tcl
	! $(CHECK_ENV) LOOP_LANES=$$(($(LANES) + 1)) LOOP_REPORT=$(BAD_DIR)/round_loop_lanes.rpt \
	  $(OPENROAD_TCL) scripts/round_loop_slack.tcl
	grep -q '^FAIL  state clock gates found for lanes' $(BAD_DIR)/round_loop_lanes.rpt
	@echo "check-bad-loops: the exception, the raised floor and the extra lane failed the check, as they must"

# cfg_clk moved 150 ps late, and a clock-path slew limit of 1 ps
check-bad-clocks:
	mkdir -p $(BAD_DIR)
	printf '%s\n' 'set_clock_latency -source 150 [get_clocks cfg_clk]' 'set_max_transition -clock_path 1 [all_clocks]' >$(BAD_DIR)/clock_skew.sdc
	! $(CHECK_ENV) CHECK_EXTRA_SDC=$(BAD_DIR)/clock_skew.sdc CLOCK_MODES=func CLOCK_CORNERS=SS \
	  CLOCK_REPORT=$(BAD_DIR)/clock_report.rpt tclsh scripts/clock_report.tcl
	@echo "check-bad-clocks: the late cfg_clk and the slew limit failed the check, as they must"

# One flop swapped to SLVT, and an SLVT limit of 0%
check-bad-vt:
	mkdir -p $(BAD_DIR)
	! $(OPENROAD_PYTHON) scripts/vt_share.py $(CHECK_ODB) --plant-slvt-flop --slvt-max-pct 0 --report $(BAD_DIR)/vt_share.rpt
	@echo "check-bad-vt: the SLVT flop and the 0% limit failed the check, as they must"

# Lane 0's state clock gate with its test enable tied low, so that its flops
# stop shifting while the chains stay whole
check-bad-scan:
	mkdir -p $(BAD_DIR)
	sed '/g_lane\[0\]\.u_lane\.u_state_gate\.u_icg/,/;/ s/\.SE([^)]*)/.SE(1'\''b0)/' $(CHECK_NETLIST) >$(BAD_DIR)/gate_closed.v
	! cmp -s $(CHECK_NETLIST) $(BAD_DIR)/gate_closed.v
	! $(CHECK_ENV) SCAN_WORK=$(BAD_DIR)/scan SCAN_REPORT=$(BAD_DIR)/scan_shift.rpt \
	  scripts/scan_shift_sim.sh $(BAD_DIR)/gate_closed.v $(CHECK_CHAINS)
	@echo "check-bad-scan: the closed clock gate failed the shift simulation, as it must"

# The KEY_CLEAR command register with its D input tied low, so that the clear
# never reaches the lanes, the held copies or the key register.
#
# The last lane's state clock gate ANDed with key_busy. The key load still
# builds the lane's held copy, and the lane then keeps the zeros that it loads
# in the key load's last cycle, so that it holds no node when the reference
# case cuts the job. Tying its state flops instead would empty the held copy
# too, because the key load builds it in the state. Only the reference case's
# check that every lane holds a node may fail here. At one lane this lane is
# every lane, and the case's total of lane state bits fails with it.
#
# One lane more than the design has.
BAD_KEY_LANE = $(shell expr $(LANES) - 1)
BAD_KEY_OTHER_LANES = $(shell seq 0 $$(($(LANES) - 2)))

check-bad-keys:
	mkdir -p $(BAD_DIR)
	sed '/u_job_ctrl\.hash_key_clear\$$/,/;/ s/\.D([^)]*)/.D(1'\''b0)/' $(CHECK_NETLIST) >$(BAD_DIR)/clear_disabled.v
	! cmp -s $(CHECK_NETLIST) $(BAD_DIR)/clear_disabled.v
	! $(CHECK_ENV) KEYS_LANES=$(LANES) KEYS_WORK=$(BAD_DIR)/keys KEYS_REPORT=$(BAD_DIR)/key_clear.rpt \
	  scripts/key_clear_sim.sh $(BAD_DIR)/clear_disabled.v $(CHECK_CHAINS)
	grep -q 'case KEY_CLEAR: flops judged .* result FAIL' $(BAD_DIR)/key_clear.rpt

	busy_n=$$(sed -n '/u_hash\.key_busy\$$/,/;/ s/.*\.QN(\([^)]*\)).*/\1/p' $(CHECK_NETLIST) | sed 's/[\\&/]/\\&/g') && \
	  test -n "$$busy_n" && \
	  sed "/g_lane\[$(BAD_KEY_LANE)\]\.u_lane\.u_state_gate\.u_icg /,/;/ s/^\(.*\)\.ENA(\([^)]*\))/ wire bad_key_busy;\n wire bad_state_enable;\n INVx1_ASAP7_75t_L bad_key_busy_inv (.A($$busy_n), .Y(bad_key_busy));\n AND2x2_ASAP7_75t_L bad_state_enable_and (.A(\2), .B(bad_key_busy), .Y(bad_state_enable));\n\1.ENA(bad_state_enable)/" \
	    $(CHECK_NETLIST) >$(BAD_DIR)/lane_empty.v
	! cmp -s $(CHECK_NETLIST) $(BAD_DIR)/lane_empty.v
	! $(CHECK_ENV) KEYS_LANES=$(LANES) KEYS_WORK=$(BAD_DIR)/keys KEYS_REPORT=$(BAD_DIR)/key_clear_lane_empty.rpt \
	  scripts/key_clear_sim.sh $(BAD_DIR)/lane_empty.v $(CHECK_CHAINS)
	grep -q 'case reference: lane $(BAD_KEY_LANE) state bits set 0 of 1600$$' $(BAD_DIR)/key_clear_lane_empty.rpt
	for lane in $(BAD_KEY_OTHER_LANES); do \
	  grep -q "case reference: lane $$lane state bits set [1-9][0-9]* of 1600$$" $(BAD_DIR)/key_clear_lane_empty.rpt || exit 1; \
	done
	grep -q 'case reference: held copy bits differing from the held state of the key 0$$' $(BAD_DIR)/key_clear_lane_empty.rpt
	! grep -q 'case reference: \(the job was not running\|[0-9]* bench model failures\)' $(BAD_DIR)/key_clear_lane_empty.rpt
	test $$(grep -c 'case \(KEY_CLEAR\|core reset\): flops judged .* result PASS' $(BAD_DIR)/key_clear_lane_empty.rpt) = 2

	! $(CHECK_ENV) KEYS_LANES=$$(($(LANES) + 1)) KEYS_WORK=$(BAD_DIR)/keys KEYS_REPORT=$(BAD_DIR)/key_clear_lanes.rpt \
	  scripts/key_clear_sim.sh $(CHECK_NETLIST) $(CHECK_CHAINS)
	grep -q '^FAIL  judged flops: lane $(LANES): 0 lane state flops, not 1600' $(BAD_DIR)/key_clear_lanes.rpt
	@echo "check-bad-keys: the disabled clear failed the KEY_CLEAR case, the empty lane $(BAD_KEY_LANE) the reference case alone and the extra lane the count, as they must"

# A hold floor of 200 ps, above what any port path has
check-bad-ports:
	mkdir -p $(BAD_DIR)
	! $(CHECK_ENV) PORT_MODE=func PORT_CORNER=FF PORT_HOLD_MIN_PS=200 PORT_REPORT=$(BAD_DIR)/port_hold.rpt \
	  $(OPENROAD_TCL) scripts/port_hold.tcl >/dev/null 2>&1
	grep -q '^result FAIL' $(BAD_DIR)/port_hold.rpt
	@echo "check-bad-ports: the 200 ps floor failed the check, as it must"

# A utilization ceiling of 10%
check-bad-utilization:
	mkdir -p $(BAD_DIR)
	! LODDON_UTILIZATION_MAX=0.10 $(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_ODB) flow/config.mk --variant $(VARIANT) --final >$(BAD_DIR)/floorplan_final.rpt 2>&1
	@echo "check-bad-utilization: the 10% ceiling failed the check, as it must"

# The port table with the AXI4 master's budget taken out of the constraints,
# and the manifest of a views folder with one view missing and a stray file
check-bad-views:
	rm -rf $(BAD_DIR)/views $(BAD_DIR)/constraints
	mkdir -p $(BAD_DIR)/constraints
	cp constraints/interfaces.tcl constraints/func.sdc $(BAD_DIR)/constraints/
	sed -i '/^budget .* m_axi_\*/d' $(BAD_DIR)/constraints/interfaces.tcl
	! $(PYTHON) scripts/port_models.py $(VIEW_DIR) --constraints $(BAD_DIR)/constraints --report $(BAD_DIR)/port_models.rpt
	cp -rs $(abspath $(VIEW_DIR)) $(BAD_DIR)/views
	rm -f $(BAD_DIR)/views/loddon_itr.lef $(BAD_DIR)/views/MANIFEST.txt
	echo stray >$(BAD_DIR)/views/stray.txt
	! $(PYTHON) scripts/views_manifest.py $(BAD_DIR)/views --run check-bad-views
	rm $(BAD_DIR)/views/stray.txt
	! $(PYTHON) scripts/views_manifest.py $(BAD_DIR)/views --run check-bad-views
	@echo "check-bad-views: the missing budget, the stray file and the missing view failed, as they must"

# The placed database, which has no hold buffer yet
check-bad-holds:
	mkdir -p $(BAD_DIR)
	! $(OPENROAD_PYTHON) scripts/hold_groups.py $(CHECK_RESULTS)/3_place.odb --report $(BAD_DIR)/hold_groups.rpt >/dev/null 2>&1
	grep -q '^FAIL  no cell named hold' $(BAD_DIR)/hold_groups.rpt
	@echo "check-bad-holds: the placed database failed the count, as it must"

# A missing parasitics file
check-bad-arrivals:
	mkdir -p $(BAD_DIR)
	! $(CHECK_ENV) CHECK_SPEF=$(BAD_DIR)/missing.spef ARRIVAL_REPORT=$(BAD_DIR)/port_arrival.rpt \
	  $(OPENROAD_TCL) scripts/port_arrival.tcl >/dev/null 2>&1
	grep -q '^FAIL  reading the design' $(BAD_DIR)/port_arrival.rpt
	@echo "check-bad-arrivals: the missing parasitics failed the report, as they must"

# The CI driver's count of steps, on stand-in steps: a failing early
# sign-off run, another failing step and a missing step must each fail it
# (scripts/ci_driver_test.sh).
check-bad-ci:
	scripts/ci_driver_test.sh $(BAD_DIR)/ci
