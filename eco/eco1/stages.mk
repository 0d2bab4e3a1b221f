# ECO 1 STAGES
# Read by the Makefile in place of the block's detailed route when ECO is set. The start is the
# block's final database, and the netlists of both sides give the patch.
ECO_START ?=
export ECO_PATCH := $(FLOW_DIR)/patch.tcl
export ECO_PREFIX := eco1

$(eval $(call inputs,start,$(ECO_START),))
$(FLOW_DIR)/start.odb: $(FLOW_DIR)/start.inputs
	cp $(ECO_START) $@

$(eval $(call inputs,patch,scripts/eco_cones.py $(FLOW_DIR)/synth/synth.v $(ECO_START:.odb=.v) $(SETUP_DIR)/libs.tcl,))
$(FLOW_DIR)/patch.tcl: $(FLOW_DIR)/patch.inputs
	@mkdir -p $(FLOW_DIR)/cones
	libs=$$(echo 'source $(SETUP_DIR)/libs.tcl; puts $$lib_slow' | tclsh); \
	python3 scripts/eco_cones.py --routed $(ECO_START:.odb=.v) --changed $(FLOW_DIR)/synth/synth.v \
	  --patch $@.new --report $(FLOW_DIR)/cones.txt --work $(FLOW_DIR)/cones --prefix $(ECO_PREFIX) \
	  --free 'scan_out*' $$libs > $(FLOW_DIR)/cones.log 2>&1 || { tail $(FLOW_DIR)/cones.log; exit 1; }
	mv $@.new $@
	@cat $(FLOW_DIR)/cones.txt

$(eval $(call stage,eco1_insert,$(FLOW_DIR)/start.odb $(FLOW_DIR)/patch.tcl flow/scan.tcl))

# The routed database takes the block's stage name, so that the block's ECO and final stages follow.
$(eval $(call inputs,eco1_route,flow/eco1_route.tcl flow/eco_hold.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco1_insert.odb,))
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/eco1_route.inputs
	$(RUN_PNR) flow/eco1_route.tcl > $(FLOW_DIR)/eco1_route.log 2>&1 || { tail -20 $(FLOW_DIR)/eco1_route.log; exit 1; }

# The block's ECO stage, with the wiring of every net that it does not route again held.
$(eval $(call inputs,eco,flow/eco1_repair.tcl flow/eco.tcl flow/eco_hold.tcl flow/hold_margin.tcl $(FLOW_COMMON) $(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/detail_route_rcx.spef $(TIMED),$(HOLD_REPAIR_ARGS) $(ESTIMATE_MODEL)))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	NETLIST=$(FLOW_DIR)/synth/synth.v $(RUN_PNR) flow/eco1_repair.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
