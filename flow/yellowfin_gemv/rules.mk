# ----------------------------------------------------------------------------
# rules.mk
# Top-level flow targets, from synthesis to GDS and views
# ----------------------------------------------------------------------------

TOP_BUILD    := build/yellowfin_gemv
TOP_CORES    := 6
TOP_SDC      ?= constraints/yellowfin_gemv.func.sdc
TOP_GRADE    ?= build/grade/asap7_grade.tcl
TOP_KEY      := scripts/content_key.sh
# The top's stages run with address-space randomization off: the global
# placement of the same database gave different placements from one run to
# the next, on 1 thread too, and the same placement every time with it off,
# on 1 and on 4 threads (clean-checkout sign-off record, section 5). The
# partition's flow repeated byte for byte with it on, and is left as it is.
TOP_OPENROAD := setarch -R openroad -no_init -no_splash -exit -threads $(TOP_CORES)

# The partition's early views (from its clock tree database) once its flow
# has written them, else a placeholder of its size and ports. Placement, the
# tree and the route use them. The ECO and final stages, and the GDS, take
# the partition's final views, which have the same abstract.
TOP_VIEWS       ?= $(firstword $(foreach views,build/gemv_partition/views_cts build/gemv_partition/views,\
                     $(if $(wildcard $(views)/gemv_partition.lef),$(views))) $(TOP_BUILD)/placeholder)
TOP_FINAL_VIEWS ?= build/gemv_partition/views

# The final stage takes the ECO's database. TOP_FINAL_SOURCE=routed takes the
# detailed route's instead, for a sign-off run of the route before its ECO;
# a run so made names it in its record.
TOP_FINAL_SOURCE ?= eco

# The ECO takes the detailed route's database, which keeps the violations
# that its four iterations leave, since the ECO routes the whole top again.
# TOP_ECO_SOURCE names another database of the build folder to start from;
# a run so made names it in its record.
TOP_ECO_SOURCE ?= routed

# The SDC reads the grade file, which takes its derates from the corner named
# here
TOP_ENV := LEVEL=yellowfin_gemv BUILD=$(TOP_BUILD) SDC=$(TOP_SDC) PROJECT_ROOT=$(CURDIR) \
  GRADE_CORNER=slow PARTITION_VIEWS=$(TOP_VIEWS) FINAL_SOURCE=$(TOP_FINAL_SOURCE) \
  ECO_SOURCE=$(TOP_ECO_SOURCE)


.PHONY: FORCE top-placeholder top-synth top-floorplan top-place top-report top-picture top-bumps \
        top-stitch top-cts top-grt top-route top-eco top-eco-route top-route-clean top-eco-clean top-final top-gds top-views top-clock-layers \
        top-routed-picture
FORCE:

# ----------------------------------------------------------------------------
# Partition placeholder
# ----------------------------------------------------------------------------
TOP_VIEW_CORNERS := slow typical fast

$(TOP_BUILD)/placeholder/gemv_partition.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/placeholder/gemv_partition_$(corner).lib) &: flow/yellowfin_gemv/placeholder.tcl
	tclsh flow/yellowfin_gemv/placeholder.tcl $(TOP_BUILD)/placeholder

top-placeholder: $(TOP_BUILD)/placeholder/gemv_partition.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
top_view_files = $(1)/gemv_partition.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(1)/gemv_partition_$(corner).lib)
TOP_VIEW_FILES := $(call top_view_files,$(TOP_VIEWS))

# Only the placeholder is built from here. The partition's own views are
# read as they stand, so they are never prerequisites: the partition's rules
# would otherwise rebuild that level from the top's targets.
TOP_VIEW_DEPS  := $(if $(findstring placeholder,$(TOP_VIEWS)),$(TOP_VIEW_FILES))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line
TOP_DONT_USE := $(shell sed -n 's/^set dont_use_cells *{\(.*\)}/\1/p' flow/yellowfin_gemv/settings.tcl)

TOP_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/yellowfin_gemv/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  PARTITION_VIEWS=$(CURDIR)/$(TOP_VIEWS) \
  NUM_CORES=$(TOP_CORES)

$(TOP_BUILD)/synth.key: $(TOP_VIEW_DEPS) FORCE
	@mkdir -p $(TOP_BUILD)
	@$(TOP_KEY) $@ flow/yellowfin_gemv/config.mk flow/yellowfin_gemv/settings.tcl \
	  $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_RTL)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key $(TOP_GRADE)
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_ENV) $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" synth
	cp $(TOP_BUILD)/orfs/results/asap7/yellowfin_gemv/base/1_2_yosys.v $@

top-synth: $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
TOP_READER := flow/yellowfin_gemv/constraints.tcl

# stage script, input, output, further inputs, partition views if not the early ones
define top_stage
$(TOP_BUILD)/$(3).key: $(TOP_BUILD)/$(2) FORCE
	@$(TOP_KEY) $$@ $(TOP_BUILD)/$(2) flow/stages/kit.tcl flow/stages/leaf_clocks.tcl $(1) \
	  flow/yellowfin_gemv/settings.tcl $(call top_view_files,$(or $(5),$(TOP_VIEWS))) $(4)

$(TOP_BUILD)/$(3): $(TOP_BUILD)/$(3).key
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) PARTITION_VIEWS=$(or $(5),$(TOP_VIEWS)) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(basename $(3)).log $(1)
endef

$(eval $(call top_stage,flow/yellowfin_gemv/floorplan.tcl,synth.v,floorplan.odb))
$(eval $(call top_stage,flow/stages/scan.tcl,floorplan.odb,scan.odb))
$(eval $(call top_stage,flow/stages/macros.tcl,scan.odb,macros.odb,flow/yellowfin_gemv/macros.tcl))
$(eval $(call top_stage,flow/stages/pins.tcl,macros.odb,pins.odb,flow/yellowfin_gemv/pins.tcl))
$(eval $(call top_stage,flow/stages/power.tcl,pins.odb,power.odb,flow/yellowfin_gemv/power.tcl))
$(eval $(call top_stage,flow/stages/taps.tcl,power.odb,taps.odb))
$(eval $(call top_stage,flow/yellowfin_gemv/place.tcl,taps.odb,placed.odb,$(TOP_SDC) $(TOP_GRADE) $(TOP_READER)))
$(eval $(call top_stage,flow/stages/report.tcl,placed.odb,place_report.txt,$(TOP_SDC) $(TOP_GRADE)))
$(eval $(call top_stage,flow/yellowfin_gemv/bumps.tcl,placed.odb,bumps.toml))

$(eval $(call top_stage,flow/yellowfin_gemv/stitch.tcl,placed.odb,stitched.odb,$(TOP_SDC) $(TOP_GRADE) $(TOP_READER)))
$(eval $(call top_stage,flow/yellowfin_gemv/cts.tcl,stitched.odb,cts.odb,$(TOP_SDC) $(TOP_GRADE) $(TOP_READER)))
$(eval $(call top_stage,flow/yellowfin_gemv/grt.tcl,cts.odb,grt.odb,$(TOP_SDC) $(TOP_GRADE) $(TOP_READER) flow/yellowfin_gemv/grt_capacity.tcl flow/yellowfin_gemv/planning_blockages.tcl))
$(eval $(call top_stage,flow/yellowfin_gemv/drt.tcl,grt.odb,routed.odb))
# TOP_ECO_ROUTE_ITERATIONS sets the last iteration of the ECO's route and of
# its restart (15 unless given). Its value is written to a file that both
# stages' keys read, so that a new value routes again.
TOP_ECO_ROUTE_ITERATIONS ?= 15
$(TOP_BUILD)/eco_route_iterations.txt: FORCE
	@mkdir -p $(TOP_BUILD)
	@echo $(TOP_ECO_ROUTE_ITERATIONS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(eval $(call top_stage,flow/yellowfin_gemv/eco.tcl,$(TOP_ECO_SOURCE).odb,eco.odb,$(TOP_SDC) $(TOP_GRADE) $(TOP_READER) flow/yellowfin_gemv/grt_capacity.tcl flow/yellowfin_gemv/planning_blockages.tcl flow/yellowfin_gemv/result_clock.tcl flow/yellowfin_gemv/eco_route_known_pins.txt $(TOP_BUILD)/$(TOP_ECO_SOURCE).slow.spef $(TOP_BUILD)/eco_route_iterations.txt,$(TOP_FINAL_VIEWS)))
$(TOP_BUILD)/eco.odb.key: $(TOP_BUILD)/$(TOP_ECO_SOURCE).slow.spef $(TOP_BUILD)/eco_route_iterations.txt

# A restart of the ECO's route from the database that the ECO writes before
# its route, for a route that stopped on a pin without access point
# (DRT-1231). TOP_FINAL_SOURCE=eco_routed takes its database.
# A restart that stops on another such pin has its pins appended to
# eco_route_blocked.txt from its finished log, which the next restart reads:
# read by the script itself, the log did not yet hold the router's message
# (top run record 23).
TOP_ECO_ROUTE_SCRIPT := flow/yellowfin_gemv/eco_route.tcl
$(TOP_BUILD)/eco_routed.odb.key: $(TOP_BUILD)/eco_repaired.odb FORCE
	@$(TOP_KEY) $@ $(TOP_BUILD)/eco_repaired.odb flow/stages/kit.tcl flow/stages/leaf_clocks.tcl $(TOP_ECO_ROUTE_SCRIPT) \
	  flow/yellowfin_gemv/settings.tcl $(TOP_VIEW_FILES) $(TOP_BUILD)/logs/eco.log $(TOP_BUILD)/eco_route_iterations.txt \
	  flow/yellowfin_gemv/eco_route_known_pins.txt

$(TOP_BUILD)/eco_routed.odb: $(TOP_BUILD)/eco_routed.odb.key
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) PARTITION_VIEWS=$(TOP_VIEWS) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_routed.log $(TOP_ECO_ROUTE_SCRIPT) || \
	  { grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(TOP_BUILD)/logs/eco_routed.log \
	      | sed 's/^/[ERROR /' >> $(TOP_BUILD)/eco_route_blocked.txt; exit 1; }
$(TOP_BUILD)/eco_routed.odb.key: $(TOP_BUILD)/eco_route_iterations.txt
top-eco-route: $(TOP_BUILD)/eco_routed.odb

# The last violations of an ECO route that ended its last iteration with
# some left: the nets that its report names are routed again on that
# database (route_clean.tcl). TOP_FINAL_SOURCE=clean_routed takes the result.
$(eval $(call top_stage,flow/yellowfin_gemv/route_clean.tcl,eco_route_violations.odb,clean_routed.odb,$(TOP_BUILD)/logs/eco_route_violations.rpt))
top-route-clean: $(TOP_BUILD)/clean_routed.odb

# The same clean-up for the ECO's own route, when it ends its last iteration
# with violations left and stops on no pin without access point (top run
# record 25). TOP_FINAL_SOURCE=eco_cleaned takes the result.
$(TOP_BUILD)/eco_cleaned.odb.key: $(TOP_BUILD)/eco_violations.odb FORCE
	@$(TOP_KEY) $@ $(TOP_BUILD)/eco_violations.odb flow/stages/kit.tcl flow/stages/leaf_clocks.tcl \
	  flow/yellowfin_gemv/route_clean.tcl flow/yellowfin_gemv/settings.tcl $(TOP_VIEW_FILES) \
	  $(TOP_BUILD)/logs/eco_violations.rpt

$(TOP_BUILD)/eco_cleaned.odb: $(TOP_BUILD)/eco_cleaned.odb.key
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) CLEAN_SOURCE=eco_violations CLEAN_TARGET=eco_cleaned $(TOP_OPENROAD) \
	  -log $(TOP_BUILD)/logs/eco_cleaned.log flow/yellowfin_gemv/route_clean.tcl
top-eco-clean: $(TOP_BUILD)/eco_cleaned.odb
$(eval $(call top_stage,flow/yellowfin_gemv/final.tcl,$(TOP_FINAL_SOURCE).odb,final.odb,$(TOP_SDC) $(TOP_GRADE) $(TOP_READER),$(TOP_FINAL_VIEWS)))

top-floorplan: $(TOP_BUILD)/taps.odb
top-place: $(TOP_BUILD)/placed.odb
top-report: $(TOP_BUILD)/place_report.txt $(TOP_BUILD)/bumps.toml $(TOP_BUILD)/layout.png
top-bumps: signoff/yellowfin_gemv.bumps.toml

# The committed bump plan is a copy of the built one, which sign-off
# compares with a fresh build
signoff/yellowfin_gemv.bumps.toml: $(TOP_BUILD)/bumps.toml
	cp $< $@
top-stitch: $(TOP_BUILD)/stitched.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one session writes all corners
$(TOP_BUILD)/%.slow.spef: $(TOP_BUILD)/%.odb flow/stages/extract.tcl
	$(TOP_ENV) EXTRACT_SOURCE=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/extract_$*.log flow/stages/extract.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit ships no layout for the buffer SRAM, and the placeholder has none,
# so their cells stay empty in the GDS and sign-off reads them as black
# boxes. The partition's own GDS is merged once its flow has written it.
TOP_KIT      := $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(TOP_KIT)/lef/fakeram_256x128.lef $(CURDIR)/$(TOP_FINAL_VIEWS)/gemv_partition.lef
TOP_PARTITION_GDS := $(if $(TOP_VIEW_DEPS),,$(firstword $(wildcard $(TOP_FINAL_VIEWS)/gemv_partition.gds \
                                                                build/gemv_partition/final.gds)))
TOP_GDS_IN   := $(foreach flavour,L R,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
                $(TOP_PARTITION_GDS)
# The empty cells, as one pattern: the buffer SRAM, the partition's own
# SRAM, which its GDS leaves empty too, and the placeholder partition
TOP_EMPTY    := fakeram_256x128|fakeregfile_128x64$(if $(TOP_PARTITION_GDS),,|gemv_partition)

# The technology file names its LEFs relative to the DEF's folder, so both
# are given by their real path: the build folder is a link.
TOP_BUILD_PATH = $(realpath $(TOP_BUILD))

$(TOP_BUILD)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(TOP_VIEW_DEPS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_KIT_LEFS) --reference-dir $(TOP_BUILD_PATH)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(TOP_EMPTY)' klayout -zz -rd design_name=yellowfin_gemv \
	  -rd in_def=$(TOP_BUILD_PATH)/final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }

top-gds: $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The final stage writes the netlist, and the flat checks read the SPEF of
# each corner beside the final database.
top-views: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.slow.spef

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------
$(TOP_BUILD)/clock_layers.txt: $(TOP_BUILD)/final.odb scripts/clock_layers.tcl flow/stages/leaf_clocks.tcl
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/clock_layers.log scripts/clock_layers.tcl

top-clock-layers: $(TOP_BUILD)/clock_layers.txt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(TOP_BUILD)/layout.png: $(TOP_BUILD)/placed.odb flow/yellowfin_gemv/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen BUILD=$(TOP_BUILD) openroad -gui -no_init -no_splash -exit \
	  -log $(TOP_BUILD)/logs/picture.log flow/yellowfin_gemv/picture.tcl
	@test -s $@

top-picture: $(TOP_BUILD)/layout.png

# Picture of the routed top, which the run records keep
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(TOP_BUILD) PICTURE_SOURCE=final PICTURE_FILE=$@ openroad -gui \
	  -no_init -no_splash -exit -log $(TOP_BUILD)/logs/routed_picture.log scripts/layout_picture.tcl

top-routed-picture: $(TOP_BUILD)/routed.png
