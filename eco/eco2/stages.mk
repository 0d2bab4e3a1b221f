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

# Timing and limits on the routed gates, on their extraction; no repair cell may be added. The
# checked database starts the hold margin.
$(eval $(call inputs,eco2_gates,flow/eco2_check.tcl eco/eco2/settings.tcl $(FLOW_COMMON) $(FLOW_DIR)/detail_route.odb \
  $(FLOW_DIR)/detail_route_rcx.spef $(FLOW_DIR)/cones.txt $(TIMED),))
$(FLOW_DIR)/eco2_gates.odb: $(FLOW_DIR)/eco2_gates.inputs
	ECO2_CHECK=gates $(RUN_PNR) flow/eco2_check.tcl > $(FLOW_DIR)/eco2_gates.log 2>&1 || { tail -20 $(FLOW_DIR)/eco2_gates.log; exit 1; }

# HOLD MARGIN
# Spare buffers and inverter pairs at the capture pins of the endpoints below the margin, bound on
# the extraction of the stage before and routed with every other net held. The second pass takes
# the endpoints that the first pass's new wires took below the margin.
define hold_pass
$(eval $(call inputs,eco2_hold$(1),flow/eco2_hold.tcl eco/eco2/settings.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(2).odb \
  $(FLOW_DIR)/$(2)_rcx.spef $(TIMED),$(ESTIMATE_MODEL)))
$(FLOW_DIR)/eco2_hold$(1).odb: $(FLOW_DIR)/eco2_hold$(1).inputs
	ECO2_HOLD_PASS=$(1) $(RUN_PNR) flow/eco2_hold.tcl > $(FLOW_DIR)/eco2_hold$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/eco2_hold$(1).log; exit 1; }
$(eval $(call inputs,eco2_hold$(1)_route,flow/eco2_hold_route.tcl flow/eco_hold.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco2_hold$(1).odb,))
$(FLOW_DIR)/eco2_hold$(1)_route.odb: $(FLOW_DIR)/eco2_hold$(1)_route.inputs
	ECO2_HOLD_PASS=$(1) $(RUN_PNR) flow/eco2_hold_route.tcl > $(FLOW_DIR)/eco2_hold$(1)_route.log 2>&1 || { tail -20 $(FLOW_DIR)/eco2_hold$(1)_route.log; exit 1; }
endef
$(eval $(call hold_pass,1,eco2_gates))
$(eval $(call hold_pass,2,eco2_hold1_route))

# The check at the margin saves the database that the final stage reads.
$(eval $(call inputs,eco,flow/eco2_check.tcl eco/eco2/settings.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco2_hold2_route.odb \
  $(FLOW_DIR)/eco2_hold2_route_rcx.spef $(TIMED),))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	ECO2_CHECK=hold ECO2_HOLD_PASS=2 $(RUN_PNR) flow/eco2_check.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
