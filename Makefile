NUM_CORES ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export FLOW_DIR := flow
export TMPDIR := /tmp
export RTL_FILES ?= $(sort $(filter-out rtl/sim/%,$(shell find rtl -name '*.sv' 2>/dev/null)))

CHAN := build/mcs_channel
TOP := build/habanera_mcs
COMMON := flow/common/platform.tcl flow/common/open.tcl

.PHONY: synth floorplan place final handoff signoff clean FORCE
.PHONY: chan-synth chan-floorplan chan-global-place chan-place chan-cts chan-route chan-final chan-views
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-views
.PHONY: test model sram-model review-tests floorplan-check floorplan-check-top bump-map

synth: chan-synth top-synth
floorplan: chan-floorplan top-floorplan
place: chan-place top-place
final: chan-final top-final

chan-synth: $(CHAN)/1_synth.v
chan-floorplan: $(CHAN)/4_pdn.odb
chan-global-place: $(CHAN)/5_global_place.odb
chan-place: $(CHAN)/6_place.odb
chan-cts: $(CHAN)/7_cts.odb
chan-route: $(CHAN)/9_route.odb
chan-final: $(CHAN)/10_final.gds chan-views
chan-views: $(CHAN)/views/mcs_channel.lef $(CHAN)/views/mcs_channel_slow.lib $(CHAN)/views/mcs_channel_fast.lib $(CHAN)/views/mcs_channel_typical.lib
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/4_pdn.odb
top-place: $(TOP)/6_place.odb
top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/9_route.odb
top-final: $(TOP)/10_final.gds top-views
top-views: $(TOP)/views/habanera_mcs.lef $(TOP)/views/habanera_mcs_slow.lib $(TOP)/views/habanera_mcs_fast.lib $(TOP)/views/habanera_mcs_typical.lib

# STAGE COMMANDS
# A stage runs when the hash of its inputs changes. Each writes its log under logs/ and adds its
# run time to logs/times.txt.
stamp = @flow/common/stamp.sh $@ $(filter-out FORCE,$^)
run = @mkdir -p build/$(1)/logs build/$(1)/reports; start=$$(date +%s); \
	BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).func.sdc flock build/$(1)/.stage.lock env $(2) > build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -30 build/$(1)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/times.txt
yosys = $(call run,$(1),$(YOSYS) -c flow/$(1)/$(2).tcl,$(2))
openroad = $(call run,$(1),$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/$(1)/$(2).tcl,$(2))

# The final DEF streamed with the kit's layer map, each cell kept as an instance of its own layout.
# The SRAM has no layout.
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
KIT_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
stream = $(call run,$(1),$(PYTHON_EXE) flow/common/stream_gds.py build/$(1)/10_final.def build/$(1)/10_final.gds \
	--tech $(PLATFORM)/KLayout/asap7.lyt --top $(1) --lef $(KIT_LEFS) $(2) --gds $(KIT_GDS) $(3) \
	--allow-empty 'fakeregfile_.*',gds)

# PARTITION
$(CHAN)/1_synth.sha: $(RTL_FILES) flow/mcs_channel/1_synth.tcl flow/common/platform.tcl flow/common/abc_delay.script FORCE
	$(stamp)
$(CHAN)/1_synth.v: $(CHAN)/1_synth.sha
	$(call yosys,mcs_channel,1_synth)

$(CHAN)/2_floorplan.sha: $(CHAN)/1_synth.v flow/mcs_channel/2_floorplan.tcl flow/mcs_channel/settings.tcl flow/common/scan.tcl flow/common/pins.tcl $(COMMON) constraints/mcs_channel.func.sdc FORCE
	$(stamp)
$(CHAN)/2_floorplan.odb: $(CHAN)/2_floorplan.sha
	$(call openroad,mcs_channel,2_floorplan)

$(CHAN)/3_scan.sha: $(CHAN)/2_floorplan.odb flow/mcs_channel/3_scan.tcl flow/common/scan.tcl $(COMMON) FORCE
	$(stamp)
$(CHAN)/3_scan.odb: $(CHAN)/3_scan.sha
	$(call openroad,mcs_channel,3_scan)

$(CHAN)/4_pdn.sha: $(CHAN)/3_scan.odb flow/mcs_channel/4_pdn.tcl flow/mcs_channel/settings.tcl $(COMMON) FORCE
	$(stamp)
$(CHAN)/4_pdn.odb: $(CHAN)/4_pdn.sha
	$(call openroad,mcs_channel,4_pdn)

$(CHAN)/5_global_place.sha: $(CHAN)/4_pdn.odb flow/mcs_channel/5_global_place.tcl flow/common/gate.tcl flow/mcs_channel/settings.tcl flow/common/scan.tcl $(COMMON) FORCE
	$(stamp)
$(CHAN)/5_global_place.odb: $(CHAN)/5_global_place.sha
	$(call openroad,mcs_channel,5_global_place)
	@flow/common/log_gate.sh $(CHAN)/logs/5_global_place.log || { rm -f $@; exit 1; }

$(CHAN)/6_place.sha: $(CHAN)/5_global_place.odb flow/mcs_channel/6_place.tcl flow/mcs_channel/settings.tcl flow/common/report.tcl flow/common/repair.tcl flow/common/layout_png.py $(COMMON) FORCE
	$(stamp)
$(CHAN)/6_place.odb: $(CHAN)/6_place.sha
	$(call openroad,mcs_channel,6_place)

$(CHAN)/7_cts.sha: $(CHAN)/6_place.odb flow/mcs_channel/7_cts.tcl flow/common/scan.tcl flow/common/scan_order.tcl flow/mcs_channel/settings.tcl flow/common/report.tcl flow/common/repair.tcl $(COMMON) constraints/mcs_channel.func.sdc FORCE
	$(stamp)
$(CHAN)/7_cts.odb: $(CHAN)/7_cts.sha
	$(call openroad,mcs_channel,7_cts)

$(CHAN)/8_global_route.sha: $(CHAN)/7_cts.odb flow/mcs_channel/8_global_route.tcl flow/mcs_channel/settings.tcl flow/common/report.tcl flow/common/repair.tcl $(COMMON) FORCE
	$(stamp)
$(CHAN)/8_global_route.odb: $(CHAN)/8_global_route.sha
	$(call openroad,mcs_channel,8_global_route)

$(CHAN)/9_route.sha: $(CHAN)/8_global_route.odb flow/mcs_channel/9_route.tcl flow/mcs_channel/settings.tcl $(COMMON) FORCE
	$(stamp)
$(CHAN)/9_route.odb: $(CHAN)/9_route.sha
	$(call openroad,mcs_channel,9_route)

# Timing repair on the routed wires, with only the changed nets rerouted.
$(CHAN)/9_eco.sha: $(CHAN)/9_route.odb flow/mcs_channel/9_eco.tcl flow/common/eco.tcl flow/common/markers.tcl flow/mcs_channel/settings.tcl flow/common/report.tcl flow/common/repair.tcl $(COMMON) FORCE
	$(stamp)
$(CHAN)/9_eco.odb: $(CHAN)/9_eco.sha
	$(call openroad,mcs_channel,9_eco)

# The final stage writes the database, DEF, netlists and SPEF.
$(CHAN)/10_final.sha: $(CHAN)/9_eco.odb flow/mcs_channel/10_final.tcl flow/mcs_channel/settings.tcl flow/common/report.tcl flow/common/layout_png.py $(COMMON) FORCE
	$(stamp)
$(CHAN)/10_final.odb: $(CHAN)/10_final.sha
	$(call openroad,mcs_channel,10_final)

$(CHAN)/gds.sha: $(CHAN)/10_final.odb flow/common/stream_gds.py FORCE
	$(stamp)
$(CHAN)/10_final.gds: $(CHAN)/gds.sha
	$(call stream,mcs_channel)

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own.
$(CHAN)/views/views.sha: $(CHAN)/10_final.odb flow/mcs_channel/abstract.tcl flow/mcs_channel/timing_model.tcl flow/mcs_channel/settings.tcl constraints/mcs_channel.func.sdc $(COMMON) FORCE
	$(stamp)
$(CHAN)/views/mcs_channel.lef: $(CHAN)/views/views.sha
	$(call openroad,mcs_channel,abstract)
$(CHAN)/views/mcs_channel_%.lib: $(CHAN)/views/views.sha
	$(call run,mcs_channel,CORNER=$* $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/mcs_channel/timing_model.tcl,timing_model_$*)

# TOP
# The top reads the partition as a hardened block through its routed views.
CHAN_VIEWS := $(CHAN)/views/mcs_channel.lef $(CHAN)/views/mcs_channel_slow.lib
CHAN_CORNER_VIEWS := $(CHAN_VIEWS) $(CHAN)/views/mcs_channel_fast.lib

$(TOP)/1_synth.sha: $(RTL_FILES) flow/habanera_mcs/1_synth.tcl flow/common/platform.tcl flow/common/abc_delay.script FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	$(call yosys,habanera_mcs,1_synth)

$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(CHAN_VIEWS) flow/habanera_mcs/2_floorplan.tcl flow/habanera_mcs/settings.tcl flow/common/scan.tcl flow/common/pins.tcl $(COMMON) constraints/habanera_mcs.func.sdc FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(call openroad,habanera_mcs,2_floorplan)

$(TOP)/3_scan.sha: $(TOP)/2_floorplan.odb flow/habanera_mcs/3_scan.tcl flow/common/scan.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/3_scan.odb: $(TOP)/3_scan.sha
	$(call openroad,habanera_mcs,3_scan)

$(TOP)/4_pdn.sha: $(TOP)/3_scan.odb flow/habanera_mcs/4_pdn.tcl flow/habanera_mcs/settings.tcl flow/habanera_mcs/bumps.toml $(COMMON) FORCE
	$(stamp)
$(TOP)/4_pdn.odb: $(TOP)/4_pdn.sha
	$(call openroad,habanera_mcs,4_pdn)

$(TOP)/5_global_place.sha: $(TOP)/4_pdn.odb flow/habanera_mcs/5_global_place.tcl flow/common/gate.tcl flow/habanera_mcs/settings.tcl flow/habanera_mcs/rc.tcl flow/common/scan.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/5_global_place.odb: $(TOP)/5_global_place.sha
	$(call openroad,habanera_mcs,5_global_place)
	@flow/common/log_gate.sh $(TOP)/logs/5_global_place.log || { rm -f $@; exit 1; }

$(TOP)/6_place.sha: $(TOP)/5_global_place.odb flow/habanera_mcs/6_place.tcl flow/habanera_mcs/isolation.tcl flow/habanera_mcs/settings.tcl flow/habanera_mcs/rc.tcl flow/common/report.tcl flow/common/repair.tcl flow/common/layout_png.py $(COMMON) FORCE
	$(stamp)
$(TOP)/6_place.odb: $(TOP)/6_place.sha
	$(call openroad,habanera_mcs,6_place)

$(TOP)/7_cts.sha: $(TOP)/6_place.odb $(CHAN_CORNER_VIEWS) flow/habanera_mcs/7_cts.tcl flow/habanera_mcs/isolation.tcl flow/habanera_mcs/settings.tcl flow/habanera_mcs/rc.tcl flow/common/report.tcl flow/common/repair.tcl $(COMMON) constraints/habanera_mcs.func.sdc FORCE
	$(stamp)
$(TOP)/7_cts.odb: $(TOP)/7_cts.sha
	$(call openroad,habanera_mcs,7_cts)

$(TOP)/8_global_route.sha: $(TOP)/7_cts.odb flow/habanera_mcs/8_global_route.tcl flow/habanera_mcs/isolation.tcl flow/habanera_mcs/settings.tcl flow/habanera_mcs/rc.tcl flow/common/report.tcl flow/common/repair.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/8_global_route.odb: $(TOP)/8_global_route.sha
	$(call openroad,habanera_mcs,8_global_route)

$(TOP)/9_route.sha: $(TOP)/8_global_route.odb flow/habanera_mcs/9_route.tcl flow/habanera_mcs/settings.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/9_route.odb: $(TOP)/9_route.sha
	$(call openroad,habanera_mcs,9_route)

# Timing repair on the routed wires, with only the changed nets rerouted.
$(TOP)/9_eco.sha: $(TOP)/9_route.odb $(CHAN_CORNER_VIEWS) flow/habanera_mcs/9_eco.tcl flow/habanera_mcs/isolation.tcl flow/common/eco.tcl flow/common/markers.tcl flow/habanera_mcs/settings.tcl flow/habanera_mcs/rc.tcl flow/common/report.tcl flow/common/repair.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/9_eco.odb: $(TOP)/9_eco.sha
	$(call openroad,habanera_mcs,9_eco)

$(TOP)/10_final.sha: $(TOP)/9_eco.odb flow/habanera_mcs/10_final.tcl flow/habanera_mcs/settings.tcl flow/common/report.tcl flow/common/layout_png.py $(COMMON) FORCE
	$(stamp)
$(TOP)/10_final.odb: $(TOP)/10_final.sha
	$(call openroad,habanera_mcs,10_final)

# The partitions' own layout comes from their final GDS.
$(TOP)/gds.sha: $(TOP)/10_final.odb $(CHAN)/10_final.gds flow/common/stream_gds.py FORCE
	$(stamp)
$(TOP)/10_final.gds: $(TOP)/gds.sha
	$(call stream,habanera_mcs,$(CHAN)/views/mcs_channel.lef,$(CHAN)/10_final.gds)

# TOP VIEWS
$(TOP)/views/views.sha: $(TOP)/10_final.odb $(CHAN)/views/views.sha flow/habanera_mcs/abstract.tcl flow/habanera_mcs/timing_model.tcl flow/habanera_mcs/settings.tcl constraints/habanera_mcs.func.sdc $(COMMON) FORCE
	$(stamp)
$(TOP)/views/habanera_mcs.lef: $(TOP)/views/views.sha
	$(call openroad,habanera_mcs,abstract)
$(TOP)/views/habanera_mcs_%.lib: $(TOP)/views/views.sha $(CHAN)/views/mcs_channel_%.lib
	$(call run,habanera_mcs,CORNER=$* $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/habanera_mcs/timing_model.tcl,timing_model_$*)

# HAND-OFF
# Views of both levels copied from their final results, the constraints resolved for the
# integrator's timer, and the checks of views, constraints and power intent. The target starts no
# stage of the flow, so it fails when a final result is missing or older than its database.
# handoff-check repeats the checks alone, and CHECKS=views keeps it to the quick one.
HANDOFF := build/handoff
.PHONY: handoff-check
handoff:
	scripts/handoff/run.sh all

handoff-check:
	scripts/handoff/run.sh check

# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command at both levels, every project check on
# the same databases, and builds the hand-off views. Under make -j2 the partition's sign-off runs
# beside the top's flow, and the project checks beside the top's sign-off. The top's sign-off runs
# even when the partition's fails, so that one run shows the faults of both, and every step runs
# after a failure; the target fails if any did. SIGNOFF_ARGS passes options such as --record or
# --release.
PROJECT_CHECKS := floorplan-check floorplan-check-top scan-sim reset-xsim power-xsim reset-xsim-final \
	power-xsim-final flat-timing measures partition-tree pin-uncertainty
CHAN_SIGNOFF_JOBS ?= $(NUM_CORES)
TOP_SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_ARGS ?=
.PHONY: signoff-chan signoff-top signoff-checks

signoff-chan: chan-final
	@mkdir -p build/signoff; rm -f build/signoff/mcs_channel.status; \
	signoff run signoff/mcs_channel.toml -j $(CHAN_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/mcs_channel; \
	echo $$? > build/signoff/mcs_channel.status

signoff-top: top-final signoff-chan
	@mkdir -p build/signoff; rm -f build/signoff/habanera_mcs.status; \
	signoff run signoff/habanera_mcs.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/habanera_mcs; \
	echo $$? > build/signoff/habanera_mcs.status

signoff-checks: chan-final top-final
	@mkdir -p build/signoff; rm -f build/signoff/checks.status; failed=""; \
	for check in $(PROJECT_CHECKS) handoff; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "$$failed" > build/signoff/checks.status

signoff: signoff-chan signoff-top signoff-checks
	@failed=""; \
	for level in mcs_channel habanera_mcs; do \
		[ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	[ -f build/signoff/checks.status ] || failed="$$failed project-checks"; \
	failed="$$failed $$(cat build/signoff/checks.status 2>/dev/null)"; \
	failed=$$(echo $$failed); if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi

# The bump map is data that sign-off reads too, so it is kept in the flow's own folder. This target
# rewrites it after a change of outline, and the power grid stage fails on a feed point that
# misses its strap.
bump-map: $(TOP)/2_floorplan.odb
	$(call openroad,habanera_mcs,bump_map)

# IR DROP MAPS
# One picture of the static drop of each top-level rail, drawn from a finished sign-off run of the
# top, whose folder is only read. The map's worst drop must equal sign-off's figure for that rail.
# IR_SIGNOFF names another sign-off folder, IR_RUN the run for the titles and file names, and
# IR_EDIT (FILE=SCRIPT) takes a broken case in tests/cases.
IR_SIGNOFF ?= build/signoff/habanera_mcs
IR_OUT ?= build/ir_maps
.PHONY: ir-maps
ir-maps:
	$(PYTHON_EXE) scripts/ir_maps/draw.py --signoff $(IR_SIGNOFF) --out $(IR_OUT) \
		$(if $(IR_RUN),--run $(IR_RUN)) $(if $(IR_NETS),--nets $(IR_NETS)) $(foreach edit,$(IR_EDIT),--edit $(edit))

# CHECKS
# The test target is what CI runs. The Murphi models run outside CI.
test:
	scripts/test.sh $(NUM_CORES)

model:
	$(MAKE) -C model

sram-model:
	$(MAKE) -C tests/sram_model

# The bench tests of design review cases C1 to C8, D1 to D8 and E1 to E10, each held to its
# outcome in tests/review_expected.txt. EXPECTED_EDIT and RTL_EDIT take the broken cases in
# tests/cases.
review-tests:
	scripts/review/run.sh

floorplan-check: $(CHAN)/5_global_place.odb
	LEVEL=mcs_channel ODB=$(CHAN)/5_global_place.odb $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

floorplan-check-top: $(TOP)/6_place.odb
	LEVEL=habanera_mcs ODB=$(TOP)/6_place.odb $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(CHAN) $(TOP) $(HANDOFF) build/handoff_work

# NETLIST SIMULATIONS
# Scan shift runs on the partition's chains as stitched again after its clock tree and on the
# top's chains of global placement, the four-state runs on the synthesized netlists. CHAN_EDIT,
# TOP_EDIT and NETLIST_EDIT take the broken cases in tests/cases.
.PHONY: scan-sim reset-xsim power-xsim

scan-sim: $(CHAN)/7_cts.odb $(TOP)/5_global_place.odb
	scripts/scan_shift/run.sh mcs_channel
	scripts/scan_shift/run.sh habanera_mcs

reset-xsim: $(TOP)/1_synth.v $(CHAN)/1_synth.v
	scripts/xsim/run.sh reset

power-xsim: $(TOP)/1_synth.v $(CHAN)/1_synth.v
	scripts/xsim/run.sh power

# CHECKS ON THE FINAL DATABASES
# These read the databases, netlists, SPEF and views that chan-final and top-final write, and
# never start a stage of the flow. Each fails when an input is missing.
.PHONY: flat-timing measures size reset-xsim-final power-xsim-final

flat-timing:
	scripts/flat_timing/run.sh

measures:
	scripts/measures/run.sh

# Arrival of mclk at the top's spine registers, port registers and partition clock pins, from
# the final database (STAGE names another, EDIT a broken case).
.PHONY: clock-spread
clock-spread:
	FLOW_DIR=flow SDC_FILE=constraints/habanera_mcs.func.sdc BUILD_DIR=build/habanera_mcs \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/measures/clock_spread.tcl

# The clock uncertainty at the partitions' clock pins in both modes of the top's SDC, against the
# limits' least values for mclk, with the pins' clocks read from the top's final database (STAGE
# names another, SDC_EDIT a broken case). It stands in for the sign-off command's check of that
# uncertainty (signoff/pending).
.PHONY: pin-uncertainty
pin-uncertainty:
	scripts/pin_uncertainty/run.sh

# Arrival of mclk behind the partition's clock port at SS and FF, each corner in a session of its
# own, from the partition's final database (EDIT names a broken case).
.PHONY: partition-tree
partition-tree:
	@for corner in slow fast; do \
		out=$$(FLOW_DIR=flow SDC_FILE=constraints/mcs_channel.func.sdc BUILD_DIR=build/mcs_channel CORNER=$$corner \
			$(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/measures/partition_tree.tcl 2>&1); \
		status=$$?; echo "$$out" | grep '^partition_tree'; \
		[ $$status -eq 0 ] || { echo "partition_tree FAIL: $$corner exited with $$status"; exit 1; }; \
	done

# Cells by unit from a synthesis that keeps the unit boundaries, and cells by origin in the
# databases of every stage from global placement on. It writes the size tables of the
# specification.
size:
	scripts/measures/size.sh

reset-xsim-final:
	scripts/xsim/run.sh reset final

power-xsim-final:
	scripts/xsim/run.sh power final

# STUDIES
# Hold at FF on the top's global-route database against its routed database, endpoint by endpoint,
# with each change split into launching clock, data path and capturing clock. It reads the
# databases and prints figures; it judges nothing.
.PHONY: hold-correlation
hold-correlation:
	scripts/hold_correlation/run.sh

# The hold buffers that each repair stage of the partition added, each charged to the endpoint of
# the worst hold path through it (scan shift, register to register, SRAM, port or other), and the
# chain hops between two clock nets. It fails on a missing database, on a buffer that lies on no
# timed path and on a chain that does not reach its scan_out. HOLD_STAGES keeps it to some stages,
# HOLD_BUILD reads another build folder and HOLD_EDIT takes the broken case in tests/cases.
HOLD_STAGES ?= 7_cts 8_global_route 9_eco
.PHONY: hold-buffers
hold-buffers:
	$(if $(HOLD_BUILD),BUILD=$(HOLD_BUILD)) $(if $(HOLD_EDIT),EDIT=$(HOLD_EDIT)) scripts/hold_buffers/run.sh $(HOLD_STAGES)
