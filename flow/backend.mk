# Clock tree, routing, finishing, views and sign-off targets

CORNER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(SRAM_DIR)/lib/$(SRAM)_$(2).lib
FAST_LIBS = $(call CORNER_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)
TYP_LIBS = $(call CORNER_LIBS,typ_1p20V_25C,typ_1p20V_25C)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

# The top times the partition by its own views
PARTITION = build/mrc_channel
PARTITION_VIEWS = $(foreach corner,slow typ fast,$(PARTITION)/mrc_channel_$(corner).lib)
LIBS_slow_mrc_channel = $(SLOW_LIBS)
LIBS_fast_mrc_channel = $(FAST_LIBS)
LIBS_slow_mrc_top = $(SLOW_LIBS) $(PARTITION)/mrc_channel_slow.lib
LIBS_fast_mrc_top = $(FAST_LIBS) $(PARTITION)/mrc_channel_fast.lib
BACKEND_INPUTS_mrc_channel =
BACKEND_INPUTS_mrc_top = $(PARTITION)/mrc_channel_slow.lib $(PARTITION)/mrc_channel_fast.lib $(PARTITION)/mrc_channel.lef

BACKEND_LIB = flow/lib/common.tcl flow/lib/backend_common.tcl
backend_env = $(call flow_env,$(1)) SLOW_LIBS="$(LIBS_slow_$(1))" FAST_LIBS="$(LIBS_fast_$(1))"

# GDS merge
GDS_SCRIPT = flow/lib/backend_gds.py
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
GDS_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_LEFS_mrc_channel = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
GDS_LEFS_mrc_top = $(GDS_LEFS_mrc_channel) $(PARTITION)/mrc_channel.lef
GDS_VIEWS_mrc_channel = $(CELL_GDS) $(SRAM_GDS)
GDS_VIEWS_mrc_top = $(PARTITION)/final.gds $(CELL_GDS) $(SRAM_GDS)

# $(call backend_stage,LEVEL,NAME,SCRIPT,INPUT,OUTPUT)
define backend_stage
build/$(1)/$(2).key: build/$(1)/$(4).odb FORCE
	$$(call content_key,$$@,build/$(1)/$(4).odb $$(BACKEND_LIB) flow/$(1)/setup.tcl flow/$(1)/$(3).tcl \
	    constraints/$(1).sdc $$(BACKEND_INPUTS_$(1)),$$(DONT_USE_CELLS))

build/$(1)/$(5).odb: build/$(1)/$(2).key
	$$(call backend_env,$(1)) $$(call pnr,flow/$(1)/$(3).tcl,build/$(1)/logs/$(5).log)
endef

define backend_rules
.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_2_route.odb
eco-$(1): build/$(1)/5_3_eco.odb
finish-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/final.gds

$(call backend_stage,$(1),cts,cts,3_place,4_cts)
$(call backend_stage,$(1),route,route,4_cts,5_2_route)
$(call backend_stage,$(1),eco,eco,5_2_route,5_3_eco)
$(call backend_stage,$(1),finish,finish,5_3_eco,6_final)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc: build/$(1)/6_final.odb

build/$(1)/gds.key: build/$(1)/6_final.odb FORCE
	$$(call content_key,$$@,build/$(1)/final.def $$(GDS_SCRIPT) $$(GDS_LEFS_$(1)) $$(GDS_VIEWS_$(1)))

build/$(1)/final.gds: build/$(1)/gds.key
	klayout -zz -rd lyt=$$(PLATFORM_DIR)/sg13g2.lyt -rd def_in=build/$(1)/final.def \
	    -rd lefs="$$(GDS_LEFS_$(1))" -rd gds_in="$$(GDS_VIEWS_$(1))" -rd top=$(1) \
	    -rd 'allow_empty_cells=$$(GDS_EMPTY_CELLS)' -rd out=$$@ -r $$(GDS_SCRIPT) 2>&1 | tee build/$(1)/logs/gds.log
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# Partition abstract and timing views, one session per corner
.PHONY: views-mrc_channel
views-mrc_channel: $(PARTITION_VIEWS) $(PARTITION)/mrc_channel.lef

# The placement stage writes an abstract of the same name, so the routed one
# is copied over it whenever their content differs
$(PARTITION)/mrc_channel.lef: $(PARTITION)/6_final.odb FORCE
	@cmp -s $(PARTITION)/6_final.lef $@ || { cp $(PARTITION)/6_final.lef $@; echo "flow: $@ is the routed abstract"; }

$(PARTITION)/views.key: $(PARTITION)/6_final.odb FORCE
	$(call content_key,$@,$(PARTITION)/6_final.odb $(PARTITION)/final.spef $(BACKEND_LIB) flow/lib/backend_views.tcl \
	    constraints/mrc_channel.sdc $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

$(PARTITION)/mrc_channel_%.lib: $(PARTITION)/views.key
	$(call flow_env,mrc_channel) MRC_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    $(call pnr,flow/lib/backend_views.tcl,$(PARTITION)/logs/views_$*.log)

# The top is placed from the routed partition's abstract
build/mrc_top/floorplan.key: $(PARTITION)/mrc_channel.lef
build/mrc_top/cts.key: $(PARTITION_VIEWS)
