# PHYSICAL FLOW
PHYSICAL_THREADS ?= 4
# THREADS_LEVEL, where set, gives one level its own thread count (say, the top more once the partitions are
# built); a stage's stamp takes in the count, since a run repeats exactly only at a fixed one.
OPENROAD ?= openroad
PARTITIONS := ltm_lane ltm_grid

NETLIST_ltm_lane ?= build/ltm_lane/synth.v
NETLIST_ltm_grid ?= build/ltm_grid/synth.v
NETLIST_ltm_top ?= build/ltm_top/synth.v

# The top's GDS takes in the partitions' own.
GDS_ltm_top := build/ltm_lane/final.gds build/ltm_grid/final.gds

PHYSICAL_LIB := flow/lib/kit.tcl flow/lib/report.tcl flow/lib/scan.tcl
CORNER_LIB := $(PHYSICAL_LIB) flow/lib/corners.tcl
VIEWS_ltm_top := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef \
  $(foreach corner,SS TT FF,build/$(level)/views/$(level)_$(corner).lib build/$(level)/views/$(level)_$(corner)_min.lib)) \
  flow/lib/views.tcl

# Every stage of the top reads the partitions' views (flow/lib/views.tcl), so each takes them as inputs.
# A constraint that matches nothing is only a warning in OpenSTA, so each stage's log is searched for those
# warnings and the stage fails on any. Arguments: level, stage, script, extra environment.
openroad_stage = $(2) LEVEL=$(1) NETLIST=$(NETLIST_$(1)) SDC=constraints/$(1).func.sdc THREADS=$(or $(THREADS_$(1)),$(PHYSICAL_THREADS)) \
  $(OPENROAD) -no_init -no_splash -exit -log build/$(1)/logs/$(3).log $(4); \
  if grep -E "STA-0(349|361|363|366|471)" build/$(1)/logs/$(3).log; then exit 1; fi

define physical_level
build/$(1)/1_floorplan.odb: $$(NETLIST_$(1)) $(PHYSICAL_LIB) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl \
  constraints/$(1).func.sdc $$(VIEWS_$(1))
	mkdir -p build/$(1)/logs
	$$(call stage,build/$(1)/1_floorplan.stamp,$$^,$$(call openroad_stage,$(1),,1_floorplan,flow/lib/floorplan.tcl))

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb $$(VIEWS_$(1)) $(PHYSICAL_LIB) flow/lib/pdn.tcl $(wildcard flow/$(1)/pdn.tcl) \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/2_pdn.stamp,$$^,$$(call openroad_stage,$(1),,2_pdn,flow/lib/pdn.tcl))

build/$(1)/3_scan.odb: build/$(1)/2_pdn.odb $$(VIEWS_$(1)) $(PHYSICAL_LIB) flow/lib/place.tcl $(wildcard flow/$(1)/place.tcl) \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/3_scan.stamp,$$^,$$(call openroad_stage,$(1),STAGE=3_scan,3_scan,flow/lib/place.tcl))

build/$(1)/4_place.odb: build/$(1)/3_scan.odb $$(VIEWS_$(1)) $(PHYSICAL_LIB) flow/lib/place.tcl $(wildcard flow/$(1)/place.tcl) \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/4_place.stamp,$$^,$$(call openroad_stage,$(1),STAGE=4_place,4_place,flow/lib/place.tcl))
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) $(OPENROAD) -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > build/$(1)/logs/picture.log 2>&1 < /dev/null
	test -s build/$(1)/reports/4_place.png

build/$(1)/5_cts.odb: build/$(1)/4_place.odb $$(VIEWS_$(1)) $(CORNER_LIB) flow/lib/cts.tcl flow/$(1)/clock.tcl \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/5_cts.stamp,$$^,$$(call openroad_stage,$(1),,5_cts,flow/lib/cts.tcl))

build/$(1)/6_grt.odb: build/$(1)/5_cts.odb $$(VIEWS_$(1)) $(CORNER_LIB) flow/lib/grt.tcl constraints/$(1).func.sdc
	$$(call stage,build/$(1)/6_grt.stamp,$$^,$$(call openroad_stage,$(1),,6_grt,flow/lib/grt.tcl))

build/$(1)/6_route.odb: build/$(1)/6_grt.odb $$(VIEWS_$(1)) $(CORNER_LIB) flow/lib/route.tcl flow/lib/fill_route.tcl \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/6_route.stamp,$$^,$$(call openroad_stage,$(1),,6_route,flow/lib/route.tcl))

# The ECO's later rounds run each in a session of its own, and only while slew misses remain (at the top, or
# hold misses and slow clock leaves): each round's re-route of every net can leave a few nets over the limit
# that its repair had judged on estimates, or move a hold path by a few ps. The lane and the top take up to
# five rounds and the grid three. A round with nothing left ends at once.
build/$(1)/6_eco.odb: build/$(1)/6_route.odb $$(VIEWS_$(1)) $(CORNER_LIB) flow/lib/eco.tcl flow/lib/spef_except.py flow/lib/fill_route.tcl \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/6_eco.stamp,$$^,$$(call openroad_stage,$(1),ECO_ROUND=1,6_eco,flow/lib/eco.tcl); \
	  $$(call openroad_stage,$(1),ECO_ROUND=2,6_eco_2,flow/lib/eco.tcl); \
	  $$(call openroad_stage,$(1),ECO_ROUND=3,6_eco_3,flow/lib/eco.tcl)$$(if $$(filter ltm_top ltm_lane,$(1)),; \
	  $$(call openroad_stage,$(1),ECO_ROUND=4,6_eco_4,flow/lib/eco.tcl); \
	  $$(call openroad_stage,$(1),ECO_ROUND=5,6_eco_5,flow/lib/eco.tcl)))

# The final stage, then a session that trims the clock leaves of late port registers (flow/lib/port_trim.tcl).
build/$(1)/final.odb: build/$(1)/6_eco.odb $$(VIEWS_$(1)) $(CORNER_LIB) flow/lib/final.tcl flow/lib/port_trim.tcl \
  constraints/$(1).func.sdc
	$$(call stage,build/$(1)/final.stamp,$$^,$$(call openroad_stage,$(1),,final,flow/lib/final.tcl); \
	  $$(call openroad_stage,$(1),,final_trim,flow/lib/port_trim.tcl))

build/$(1)/final.gds: build/$(1)/final.odb $$(GDS_$(1)) scripts/stream_gds.sh
	$$(call stage,build/$(1)/gds.stamp,$$^,LEVEL=$(1) scripts/stream_gds.sh $$(GDS_$(1)))

.PHONY: $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-check-floorplan $(1)-cts $(1)-grt $(1)-route $(1)-eco \
  $(1)-final
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/6_grt.odb
$(1)-route: build/$(1)/6_route.odb
$(1)-eco: build/$(1)/6_eco.odb
$(1)-final: build/$(1)/final.gds
$(1)-floorplan: build/$(1)/1_floorplan.odb
$(1)-pdn: build/$(1)/2_pdn.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-check-floorplan: build/$(1)/4_place.odb
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py $(1)
endef

$(foreach level,ltm_lane ltm_grid ltm_top,$(eval $(call physical_level,$(level))))

# VIEWS
# Abstract and timing views of a placed partition for the top, one corner per session, from the functional
# SDC less its driving cells, and a min library per corner for the top's flow.
# VIEW_SOURCE = 4_place or 6_grt gives views of a partition not yet routed, so that the top can start early.
VIEW_SOURCE ?= final

define partition_views
build/$(1)/views/$(1).lef $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner)_min.lib) &: \
  build/$(1)/$(VIEW_SOURCE).odb \
  $(PHYSICAL_LIB) flow/lib/write_views.tcl flow/lib/derated_arcs.tcl constraints/$(1).func.sdc
	mkdir -p build/$(1)/views
	$$(call openroad_stage,$(1),CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE),views_SS,flow/lib/write_views.tcl)
	$$(call openroad_stage,$(1),CORNER=TT VIEW_SOURCE=$(VIEW_SOURCE),views_TT,flow/lib/write_views.tcl)
	$$(call openroad_stage,$(1),CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE),views_FF,flow/lib/write_views.tcl)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

# HAND-OFF
# What chip integration takes of each level: layout, abstract, timing views by corner, netlist, parasitics
# and constraints by mode. The top's own views come from its routed database.
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check

build/ltm_top/views/ltm_top.lef $(foreach corner,SS TT FF,build/ltm_top/views/ltm_top_$(corner).lib \
  build/ltm_top/views/ltm_top_$(corner)_min.lib) &: build/ltm_top/final.odb $(PHYSICAL_LIB) flow/lib/write_views.tcl \
  flow/lib/derated_arcs.tcl constraints/ltm_top.func.sdc
	mkdir -p build/ltm_top/views
	$(call openroad_stage,ltm_top,CORNER=SS VIEW_SOURCE=final,views_SS,flow/lib/write_views.tcl)
	$(call openroad_stage,ltm_top,CORNER=TT VIEW_SOURCE=final,views_TT,flow/lib/write_views.tcl)
	$(call openroad_stage,ltm_top,CORNER=FF VIEW_SOURCE=final,views_FF,flow/lib/write_views.tcl)

# The final stage writes the netlist and parasitics beside the database.
build/%/final.v build/%/final.spef: build/%/final.odb
	test -s $@

# Each copied file as NAME:SOURCE. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
HANDOFF_FILES = $(1).gds:final.gds $(1).lef:views/$(1).lef $(1).v:final.v $(1).spef:final.spef \
  $(foreach corner,SS TT FF,$(1)_$(corner).lib:views/$(1)_$(corner).lib) \
  $(if $(filter ltm_top,$(1)),$(foreach corner,SS TT FF,$(1)_$(corner)_min.lib:views/$(1)_$(corner)_min.lib))
handoff_name = $(firstword $(subst :, ,$(1)))
handoff_source = build/$(2)/$(lastword $(subst :, ,$(1)))

# The SDCs are the project's, evaluated on the routed database and written out with every budget, latency
# and object named, so that they source nothing. A constraint that matches nothing fails, as in the flow.
define handoff_level
.PHONY: $(1)-handoff
$(1)-handoff: $(foreach file,$(call HANDOFF_FILES,$(1)),$(call handoff_source,$(file),$(1))) \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc scripts/handoff_sdc.tcl
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	$(foreach file,$(call HANDOFF_FILES,$(1)),cp $(call handoff_source,$(file),$(1)) $(HANDOFF_DIR)/$(1)/$(call handoff_name,$(file));)
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$$$$mode.sdc THREADS=$(PHYSICAL_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -log $(HANDOFF_DIR)/logs/$(1).$$$$mode.sdc.log scripts/handoff_sdc.tcl; \
	  if grep -E "STA-0(349|361|363|366|471)" $(HANDOFF_DIR)/logs/$(1).$$$$mode.sdc.log; then exit 1; fi; \
	done
	cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff handoff-check
handoff: $(addsuffix -handoff,$(LEVELS))

# Every view read back by the tool that takes it, and the top's model against flat timing of all levels
handoff-check: handoff
	scripts/handoff_check.sh --dir $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR) --jobs 3

.PHONY: physical-lane physical-all check-floorplan
physical-lane: ltm_lane-place
physical-all: ltm_lane-final ltm_grid-final ltm_top-final
check-floorplan: $(foreach level,ltm_lane ltm_grid ltm_top,$(level)-check-floorplan)
