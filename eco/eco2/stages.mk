# ECO 2 STAGES
# Read by the Makefile in place of the detailed route when ECO is set. The start is the grade's
# final database. The changed registers are found by proof against the patched RTL's netlist, and
# the recipe maps the change onto spare gates, proven equal before any pin moves.
ECO_START ?=
export ECO_START
export ECO_PATCH := $(FLOW_DIR)/spare_map.tcl
SPARE_TYPES = $(shell echo 'source grades/g13/settings.tcl; foreach {kind master count} $$spare_cells_of_cluster { puts -nonewline "--spare-type $$kind=$$master " }' | tclsh)

$(eval $(call inputs,start,$(ECO_START),))
$(FLOW_DIR)/start.odb: $(FLOW_DIR)/start.inputs
	cp $(ECO_START) $@

# The changed registers and their cones in the new netlist, by proof
$(eval $(call inputs,cones,scripts/eco_cones.py $(FLOW_DIR)/synth/synth.v $(ECO_START:.odb=.v) $(SETUP_DIR)/libs.tcl,))
$(FLOW_DIR)/cones.txt: $(FLOW_DIR)/cones.inputs
	@mkdir -p $(FLOW_DIR)/cones
	libs=$$(echo 'source $(SETUP_DIR)/libs.tcl; puts $$lib_slow' | tclsh); \
	python3 scripts/eco_cones.py --routed $(ECO_START:.odb=.v) --changed $(FLOW_DIR)/synth/synth.v \
	  --patch $(FLOW_DIR)/cones/patch.tcl --report $@.new --work $(FLOW_DIR)/cones --prefix eco2 \
	  --free 'scan_out*' --spares 'spare_*' $$libs > $(FLOW_DIR)/cones.log 2>&1 || { tail $(FLOW_DIR)/cones.log; exit 1; }
	mv $@.new $@
	@head -4 $@

# The change in spare gates, proven equal to the new netlist at every compare point
$(eval $(call inputs,spare_map,scripts/eco_spares.py scripts/eco_cones.py eco/eco2/spares.txt grades/g13/settings.tcl \
  $(FLOW_DIR)/cones.txt $(FLOW_DIR)/synth/synth.v $(ECO_START:.odb=.v) $(SETUP_DIR)/libs.tcl,))
$(FLOW_DIR)/spare_map.tcl: $(FLOW_DIR)/spare_map.inputs
	libs=$$(echo 'source $(SETUP_DIR)/libs.tcl; puts $$lib_slow' | tclsh); \
	python3 scripts/eco_spares.py --routed $(ECO_START:.odb=.v) --changed $(FLOW_DIR)/synth/synth.v \
	  --recipe eco/eco2/spares.txt $(SPARE_TYPES) --patch $@.new --report $(FLOW_DIR)/spare_map.txt \
	  --work $(FLOW_DIR)/spare_map --free 'scan_out*' --spares 'spare_*' $$libs > $(FLOW_DIR)/spare_map.log 2>&1 \
	  || { tail $(FLOW_DIR)/spare_map.log; exit 1; }
	mv $@.new $@
	@head -12 $(FLOW_DIR)/spare_map.txt

# Spare instances for the gates, by wire length, against the endpoints' slack
$(eval $(call stage,eco2_bind,$(FLOW_DIR)/start.odb $(FLOW_DIR)/spare_map.tcl $(FLOW_DIR)/cones.txt flow/corners.tcl flow/report.tcl \
  $(ECO_START:.odb=.v)))

# The routed database takes the detailed route's stage name, so that the final stage follows.
$(eval $(call inputs,eco2_route,flow/eco2_route.tcl flow/eco_hold.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco2_bind.odb,))
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/eco2_route.inputs
	$(RUN_PNR) flow/eco2_route.tcl > $(FLOW_DIR)/eco2_route.log 2>&1 || { tail -20 $(FLOW_DIR)/eco2_route.log; exit 1; }

# Timing and limits on the routed change; no repair cell may be added.
$(eval $(call inputs,eco,flow/eco2_check.tcl $(FLOW_COMMON) $(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/cones.txt $(TIMED),))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(RUN_PNR) flow/eco2_check.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
