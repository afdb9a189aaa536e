# -----------------------------------------------------------------------------
# flow.mk
# Make rules of the layout flow, for every level
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes. Each output has a
# stamp beside it (OUTPUT.md5) holding the md5 of its input files and of the
# words of its command; the stamp is rewritten only when that sum changes, so
# dates alone never start a run.

include tools/tools.mk

BUILD_ROOT  ?= build
SIGNOFF_DIR ?= /opt/signoff
FLOW_HOME   ?= /opt/orfs/flow

.DELETE_ON_ERROR:

FORCE:

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

export TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(KIT_LEF)/fakeram7_64x256.lef
export CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
export RC_FILE   := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SRAM_LIB := $(KIT_LIB)/fakeram7_64x256.lib

# Libraries of a corner (SS, TT, FF): LVT flops and buffers first, then LVT
# logic, SLVT logic where the level allows it, the RVT buffer that drives the
# ports in the constraints, and the SRAM's typical view last.
lvt_libs  = $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
            $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz
slvt_libs = $(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz
port_libs = $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
corner_libs = $(call lvt_libs,$(1)) $(if $(filter 1,$(2)),$(call slvt_libs,$(1))) \
              $(call port_libs,$(1)) $(SRAM_LIB)

# Cells kept out of mapping and repair: weak cells, flops without a scan
# twin of the same polarity, scan flops and clock gates (placed by the RTL
# or the scan swap only), larger latches, and the RVT port driver.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQx* \
                   DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3* DFFASRHQN* \
                   DHLx2* DHLx3* DLLx2* DLLx3* *_ASAP7_75t_R
export TAP_CELL   := TAPCELL_ASAP7_75t_L
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
                     FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export TIE_CELLS  := TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
export SIGNOFF_DIR

KIT_WORDS = $(PLATFORM_DIR) | $(CELL_LEFS) | $(MACRO_LEFS) | $(DONT_USE) | $(TAP_CELL) | $(FILL_CELLS)

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
# $(call stamp,WORDS): md5 of the prerequisites and of WORDS into the target,
# written only when it changes.
define stamp
	@mkdir -p $(@D)
	@tmp=$@.tmp.$$$$$$$$ ; { md5sum $(sort $(filter-out FORCE,$^)) ; echo '$(1)' | md5sum ; } > $$tmp ; \
	  if cmp -s $$tmp $@ ; then rm -f $$tmp ; else mv -f $$tmp $@ ; fi
endef

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
LEVELS := quadrant cluster
level_quadrant := lfc_quadrant
level_cluster  := lfc_cluster

# A level's settings.mk may set LEVEL_THREADS, LEVEL_PNR_SLVT (1 lets repair
# take SLVT cells), LEVEL_BLACKBOXES (modules that synthesis keeps as boxes),
# LEVEL_LEFS, LEVEL_BLOCK_GDS and LEVEL_LIBS_SS, _TT, _FF (views and layouts
# of hardened blocks), with the level's name (lfc_quadrant) in place of LEVEL.
-include $(wildcard flow/*/settings.mk)

# $(call level_rules,SHORT,LEVEL)
define level_rules

$(1)_build    := $(BUILD_ROOT)/$(2)
$(1)_threads  := $$(or $$($(2)_THREADS),8)
$(1)_slvt     := $$(or $$($(2)_PNR_SLVT),0)
$(1)_rtl      := $$(or $$(RTL_FILES),$$(shell python3 flow/rtl_files.py $(2) 2>/dev/null))
$(1)_sdc      := $$(wildcard constraints/$(2).sdc)
$(1)_settings := $$(wildcard flow/$(2)/*.tcl flow/$(2)/settings.mk)
$(1)_scripts  := flow/common.tcl flow/reports.tcl $$(PNR_HOOKS) $$($(1)_settings) $$($(1)_sdc)
$(1)_abstract_from := $$(or $$(ABSTRACT_FROM),7_finish)
$(1)_env = LEVEL=$(2) BUILD_DIR=$$($(1)_build) LEVEL_DIR=flow/$(2) \
           SDC_FILE=$$($(1)_sdc) THREADS=$$($(1)_threads)
$(1)_libs = $$(call corner_libs,$$(1),$$($(1)_slvt)) $$($(2)_LIBS_$$(1))
$(1)_pnr = $$($(1)_env) MACRO_LEFS="$$(MACRO_LEFS) $$($(2)_LEFS)" \
           LIB_FILES="$$(call $(1)_libs,SS)" LIB_FILES_FAST="$$(call $(1)_libs,FF)" $$(pnr_command)
$(1)_words = $$(TOOL_WORDS) | $$(KIT_WORDS) | $$($(1)_env) | $$($(1)_slvt) | $$($(2)_BLACKBOXES) \
              | $$($(2)_LEFS) | $$(call $(1)_libs,SS) | $$(call $(1)_libs,FF)

$$($(1)_build)/%: THREADS = $$($(1)_threads)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) \
        eco-$(1) finish-$(1) abstract-$(1)

synth-$(1):     $$($(1)_build)/synth.v
floorplan-$(1): $$($(1)_build)/2_floorplan.odb
place-$(1):     $$($(1)_build)/3_place.odb
cts-$(1):       $$($(1)_build)/4_cts.odb
groute-$(1):    $$($(1)_build)/5_groute.odb
route-$(1):     $$($(1)_build)/6_route.odb
eco-$(1):       $$($(1)_build)/6_eco.odb
finish-$(1):    $$($(1)_build)/7_finish.odb
abstract-$(1):  $$($(1)_build)/abstract/$(2).lef

# Synthesis
$$($(1)_build)/synth.v.md5: $$($(1)_rtl) $$(SYNTH_SCRIPT) $$($(1)_sdc) flow/rtl_files.py FORCE
	$$(call stamp,$$($(1)_words) | $$(call corner_libs,SS,0)$$(if $$($(2)_LIBS_SS), $$($(2)_LIBS_SS)) | $$($(1)_rtl))

$$($(1)_build)/synth.v: $$($(1)_build)/synth.v.md5
	@mkdir -p $$($(1)_build)/logs $$($(1)_build)/reports
	@printf '%s\n' $$($(1)_rtl) > $$($(1)_build)/rtl_files.txt
	@echo "synth-$(1): synthesis of $(2)"
	@$$($(1)_env) TOP=$(2) NETLIST=$$@ RTL_LIST=$$($(1)_build)/rtl_files.txt \
	  REPORT_DIR=$$($(1)_build)/reports STAGES_DIR=$$($(1)_build)/synth_stages \
	  SIGNOFF_MODE=func SYNTH_LIBS="$$(call corner_libs,SS,0) $$($(2)_LIBS_SS)" \
	  SYNTH_BLACKBOXES="$$($(2)_BLACKBOXES)" \
	  $$(synth_command) > $$($(1)_build)/logs/1_synth.log 2>&1 \
	  || { tail -40 $$($(1)_build)/logs/1_synth.log ; exit 1 ; }

# Floorplan, pins, grid, taps and scan swap
$$($(1)_build)/2_floorplan.odb.md5: $$($(1)_build)/synth.v flow/floorplan.tcl \
  flow/scan_swap.tcl $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/2_floorplan.odb: $$($(1)_build)/2_floorplan.odb.md5
	$$(call pnr_stage,$(1),floorplan,2_floorplan)

# Placement, scan stitching and repair
$$($(1)_build)/3_place.odb.md5: $$($(1)_build)/2_floorplan.odb flow/place.tcl \
  flow/scan_stitch.tcl flow/report.tcl flow/layout.py $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/3_place.odb: $$($(1)_build)/3_place.odb.md5
	$$(call pnr_stage,$(1),place,3_place)
	$$(call pnr_reports,$(1),3_place)
	$$(call picture,$(1),3_place)

# Clock tree and its repair
$$($(1)_build)/4_cts.odb.md5: $$($(1)_build)/3_place.odb flow/cts.tcl flow/clock_ports.tcl flow/report.tcl \
  $$(PNR_HOOKS) $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/4_cts.odb: $$($(1)_build)/4_cts.odb.md5
	$$(call pnr_stage,$(1),cts,4_cts)
	$$(call pnr_reports,$(1),4_cts)

# Global route
$$($(1)_build)/5_groute.odb.md5: $$($(1)_build)/4_cts.odb flow/groute.tcl flow/report.tcl $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/5_groute.odb: $$($(1)_build)/5_groute.odb.md5
	$$(call pnr_stage,$(1),groute,5_groute)
	$$(call pnr_reports,$(1),5_groute)

# Detailed route
$$($(1)_build)/6_route.odb.md5: $$($(1)_build)/5_groute.odb flow/route.tcl flow/report.tcl \
  $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/6_route.odb: $$($(1)_build)/6_route.odb.md5
	$$(call pnr_stage,$(1),route,6_route)
	$$(call pnr_reports,$(1),6_route)

# ECO on the routed database: extraction, threshold recovery, clock moves,
# repair and incremental route
$$($(1)_build)/6_eco.odb.md5: $$($(1)_build)/6_route.odb flow/eco.tcl flow/clock_ports.tcl flow/report.tcl \
  $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/6_eco.odb: $$($(1)_build)/6_eco.odb.md5
	$$(call pnr_stage,$(1),eco,6_eco)
	$$(call pnr_reports,$(1),6_eco)

# Fill, final database, DEF, netlist and GDS
$$($(1)_build)/7_finish.odb.md5: $$($(1)_build)/6_eco.odb flow/finish.tcl flow/layout.py \
  flow/merge_blocks.py flow/report.tcl $$($(1)_scripts) $$($(2)_BLOCK_GDS) FORCE
	$$(call stamp,$$($(1)_words))

$$($(1)_build)/7_finish.odb: $$($(1)_build)/7_finish.odb.md5
	$$(call pnr_stage,$(1),finish,7_finish)
	$$(call pnr_reports,$(1),7_finish)
	$$(call picture,$(1),7_finish)
	@MACRO_LEFS="$$(MACRO_LEFS) $$($(2)_LEFS)" \
	  $$(klayout_command) -r flow/layout.py -rd def_file=$$($(1)_build)/final.def \
	  -rd gds=$$($(1)_build)/final.gds > $$($(1)_build)/logs/7_gds.log 2>&1 \
	  || { tail -20 $$($(1)_build)/logs/7_gds.log ; exit 1 ; }
	$$(if $$($(2)_BLOCK_GDS),@BLOCK_GDS="$$($(2)_BLOCK_GDS)" \
	  $$(klayout_command) -r flow/merge_blocks.py -rd gds=$$($(1)_build)/final.gds \
	  >> $$($(1)_build)/logs/7_gds.log 2>&1 || { tail -20 $$($(1)_build)/logs/7_gds.log ; exit 1 ; })

# Abstract for the level above: LEF and one timing view a corner, each
# corner in a session of its own
$$($(1)_build)/abstract/$(2).lef.md5: $$($(1)_build)/$$($(1)_abstract_from).odb \
  flow/abstract.tcl $$($(1)_scripts) FORCE
	$$(call stamp,$$($(1)_words) | $$($(1)_abstract_from))

$$($(1)_build)/abstract/$(2).lef: $$($(1)_build)/abstract/$(2).lef.md5
	@mkdir -p $$(@D)
	@for corner in SS TT FF ; do \
	  libs="$$(call $(1)_libs,SS)" ; \
	  case $$$$corner in \
	    TT) libs="$$(call $(1)_libs,TT)" ;; \
	    FF) libs="$$(call $(1)_libs,FF)" ;; \
	  esac ; \
	  echo "abstract-$(1): $$$$corner view from $$($(1)_abstract_from)" ; \
	  $$($(1)_env) MACRO_LEFS="$$(MACRO_LEFS) $$($(2)_LEFS)" LIB_FILES="$$$$libs" \
	    CORNER=$$$$corner STAGE=$$($(1)_abstract_from) \
	    $$(pnr_command) flow/abstract.tcl > $$($(1)_build)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -30 $$($(1)_build)/logs/abstract_$$$$corner.log ; exit 1 ; } ; \
	done

endef

# $(call pnr_stage,SHORT,SCRIPT,OUTPUT)
define pnr_stage
	@mkdir -p $($(1)_build)/logs $($(1)_build)/reports
	@echo "$(2)-$(1): $(3)"
	@SDC_SCAN_FREE=1 $($(1)_pnr) flow/$(2).tcl > $($(1)_build)/logs/$(3).log 2>&1 \
	  || { tail -40 $($(1)_build)/logs/$(3).log ; exit 1 ; }
endef

# $(call pnr_reports,SHORT,STAGE): timing of a saved stage in both modes at
# the slow and fast corners, each mode in a session of its own
define pnr_reports
	@for mode in func shift ; do \
	  STAGE=$(2) SIGNOFF_MODE=$$mode $($(1)_pnr) flow/report.tcl \
	    > $($(1)_build)/logs/$(2)_$$mode.log 2>&1 \
	    || { tail -30 $($(1)_build)/logs/$(2)_$$mode.log ; exit 1 ; } ; \
	  grep "^$(2) $$mode:" $($(1)_build)/logs/$(2)_$$mode.log ; \
	done
endef

# $(call picture,SHORT,STAGE): PNG of a stage's DEF
define picture
	@$(klayout_command) -r flow/layout.py -rd def_file=$($(1)_build)/$(2).def \
	  -rd png=$($(1)_build)/$(2).png > $($(1)_build)/logs/$(2)_picture.log 2>&1 \
	  || { tail -20 $($(1)_build)/logs/$(2)_picture.log ; exit 1 ; }
endef

$(foreach short,$(LEVELS),$(eval $(call level_rules,$(short),$(level_$(short)))))
