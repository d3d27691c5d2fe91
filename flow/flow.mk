# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/loddon_itr/$(VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/loddon_itr/$(VARIANT)

# DFFHQx4 has no scan twin, SLVT flops and latches are kept out so that
# sequential cells stay LVT, and the platform's own list is repeated.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* \
                DFF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL

# Mapping takes LVT only. SLVT enters through timing repair, which keeps its
# share far below the limit of 35%.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# The platform sets MAKE_TRACKS and DONT_USE_CELLS unconditionally, so only
# the command line overrides them.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=8 \
       MAKE_TRACKS=$(CURDIR)/flow/tracks.tcl

.PHONY: synth floorplan place cts route final check-floorplan flow-clean flow-stamp

# ORFS redoes a stage when an input is newer than its results, so a fresh
# checkout reruns everything and a change to a file that ORFS does not track
# (hook scripts, sourced constraints) goes unseen. Each stage is stamped
# instead with a hash of the files it reads and of the previous stamp
# (flow/stamp.py), and ORFS runs only where the stamp differs, after that
# stage's results and all later ones are removed.
FLOW_STAMP = $(PYTHON) flow/stamp.py
FLOW_SYNTH = $(ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)'
FLOW_STAGE = $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

synth:
	$(FLOW_STAMP) run synth -- $(FLOW_SYNTH) synth

floorplan: synth
	$(FLOW_STAMP) run floorplan -- $(FLOW_STAGE) floorplan

place: floorplan
	$(FLOW_STAMP) run place -- $(FLOW_STAGE) place
	$(MAKE) --no-print-directory check-floorplan

cts: place
	$(FLOW_STAMP) run cts -- $(FLOW_STAGE) cts

route: cts
	$(FLOW_STAMP) run route -- $(FLOW_STAGE) route

final: route
	$(FLOW_STAMP) run final -- $(FLOW_STAGE) finish

# Results copied from another run carry no stamps. make flow-stamp takes
# them as made from the present inputs, without running anything.
flow-stamp:
	$(FLOW_STAMP) adopt synth -- $(FLOW_SYNTH) synth
	$(FLOW_STAMP) adopt floorplan -- $(FLOW_STAGE) floorplan
	$(FLOW_STAMP) adopt place -- $(FLOW_STAGE) place
	$(FLOW_STAMP) adopt cts -- $(FLOW_STAGE) cts
	$(FLOW_STAMP) adopt route -- $(FLOW_STAGE) route
	$(FLOW_STAMP) adopt final -- $(FLOW_STAGE) finish

check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py \
	  $(FLOW_RESULTS)/3_place.odb flow/config.mk --variant $(VARIANT)

# Restart from a stage: make flow-clean STAGE=place removes it and all after it.
flow-clean:
	$(ORFS) clean_$(STAGE)

# HAND-OFF VIEWS
# GDS, netlist and SPEF as the flow wrote them; the constraints of both
# modes as sign-off reads them; a Liberty timing model
# for each corner, each written in a session of its own; and the LEF
# abstract, whose M7 obstructions are the routed shapes themselves so that
# the reserved tracks stay open (flow/abstract_m7.py).
VIEW_DIR := build/views$(VARIANT_SUFFIX)
VIEW_CORNER_LIBS = $(shell $(ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') \
                   $(shell $(ORFS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')
VIEW_RUN = VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_DIR=$(VIEW_DIR) \
           openroad -exit -no_init -no_splash -threads 4 flow/views.tcl

# The run that the manifest names: the make goal and its start.
VIEW_RUN_NAME := make $(or $(MAKECMDGOALS),all) VARIANT=$(VARIANT), started $(shell date -u +%Y-%m-%dT%H:%MZ)

.PHONY: views
views: final
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow VIEW_LIBS="$(call VIEW_CORNER_LIBS,WC)" VIEW_LEF=1 $(VIEW_RUN) >$(VIEW_DIR)/slow.log 2>&1
	VIEW_CORNER=typical VIEW_LIBS="$(call VIEW_CORNER_LIBS,TC)" $(VIEW_RUN) >$(VIEW_DIR)/typical.log 2>&1
	VIEW_CORNER=fast VIEW_LIBS="$(call VIEW_CORNER_LIBS,BC)" $(VIEW_RUN) >$(VIEW_DIR)/fast.log 2>&1
	mkdir -p $(VIEW_DIR)/work
	mv $(VIEW_DIR)/loddon_itr.lef $(VIEW_DIR)/work/abstract_merged.lef
	openroad -python -exit -no_splash flow/abstract_m7.py $(FLOW_RESULTS)/6_final.odb \
	  $(VIEW_DIR)/work/abstract_merged.lef $(VIEW_DIR)/loddon_itr.lef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/loddon_itr.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/loddon_itr.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEW_DIR)/loddon_itr.spef
	mkdir -p $(VIEW_DIR)/constraints
	cp constraints/func.sdc constraints/shift.sdc constraints/interfaces.tcl $(VIEW_DIR)/constraints/
	mv $(VIEW_DIR)/*.log $(VIEW_DIR)/work/
	$(OPENROAD_PYTHON) scripts/reserved_tracks.py $(FLOW_RESULTS)/6_final.odb --lef $(VIEW_DIR)/loddon_itr.lef \
	  --report $(VIEW_DIR)/reports/reserved_tracks.rpt >$(VIEW_DIR)/work/reserved_tracks.log 2>&1
	$(CHECK_ENV) LOOP_REPORT=$(VIEW_DIR)/reports/round_loop_slack.rpt \
	  $(OPENROAD_TCL) scripts/round_loop_slack.tcl >$(VIEW_DIR)/work/round_loop_slack.log 2>&1
	$(PYTHON) scripts/port_models.py $(VIEW_DIR) --constraints constraints --report $(VIEW_DIR)/reports/port_models.rpt \
	  --lef $(VIEW_DIR)/loddon_itr.lef --rst $(VIEW_DIR)/work/port_models.rst --run "$(VIEW_RUN_NAME)"
	$(PYTHON) scripts/views_manifest.py $(VIEW_DIR) --run "$(VIEW_RUN_NAME)"
