PD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef PNR_EXE
include $(PD_ROOT)/tools/pnr.mk
endif

# SETTINGS
PD_SYNTH_NETLIST ?= build/cie/synth/cie.v
PD_NETLIST ?= build/cie/reduced/cie.v
PD_SDC ?= constraints/cie_func.sdc
PD_WORK ?= build/cie/orfs
PD_PICTURE ?= runs/cie_placed.png
PD_ROUTED_PICTURE ?= runs/cie_routed.png
PD_FLOORPLAN_PICTURE ?= runs/cie_floorplan.png
PD_FINAL ?= build/cie/final
PD_THREADS ?= 4
OPENROAD ?= openroad

PD_RESULTS = $(PD_WORK)/results/asap7/cie/base
PD_REPORTS = $(PD_WORK)/reports/asap7/cie/base
PLACE_GLOBAL_DEF = $(PD_RESULTS)/3_3_place_gp.def
PLACE_GLOBAL_NETLIST = $(PD_RESULTS)/3_3_place_gp.v
PD_SUMS = $(PD_WORK)/sums
PD_CONFIG ?= $(PD_ROOT)/flow/config.mk
# Every file that PD_CONFIG reads, for the stage checksums
PD_CONFIG_FILES ?= $(PD_CONFIG)
# Scripts and files that a derived configuration adds to the floorplan
PD_FLOORPLAN_FILES ?=
PD_PLACE_FILES ?=
PD_CTS_FILES ?=
PD_ROUTE_FILES ?=

PD_FLOW_HOME = $(or $(FLOW_HOME),$(error FLOW_HOME must name the installed flow scripts))
PD_ORFS = $(MAKE) --no-print-directory -f $(PD_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PD_CONFIG) \
  WORK_HOME=$(abspath $(PD_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PD_THREADS) \
  CIE_NETLIST=$(abspath $(PD_NETLIST)) \
  CIE_SDC=$(abspath $(PD_SDC))

# GATES WITH INPUTS ON ONE NET
# Synthesis ties inputs of wide AND-OR gates together (an AO32 with A2 and
# A3 on one net), and the views' writer times such a gate slower than the
# sign-off timer does. Each one is rewritten as the smallest gate of its Vt
# flavour with the same function of its distinct nets. The equivalence
# check of the placed netlist covers the rewrite.
PD_REDUCE_LIB_DIR = $(PD_FLOW_HOME)/platforms/asap7/lib/NLDM
PD_REDUCE_LIBS = $(foreach vt,R L SL,$(addprefix $(PD_REDUCE_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
PD_REDUCE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

$(PD_SUMS)/reduce.sum: pd_always
	@[ -f $(PD_SYNTH_NETLIST) ] || { echo "reduce: no netlist $(PD_SYNTH_NETLIST) (make synth)"; exit 1; }
	$(call pd_checksum, sha256sum $(PD_SYNTH_NETLIST) $(PD_ROOT)/flow/reduce_inputs.py $(PD_REDUCE_LIBS); \
	  echo '$(PD_REDUCE_DONT_USE)')

build/cie/reduced/cie.v: $(PD_SUMS)/reduce.sum
	@mkdir -p $(@D)
	python3 $(PD_ROOT)/flow/reduce_inputs.py $(addprefix --lib ,$(PD_REDUCE_LIBS)) \
	  $(foreach pattern,$(PD_REDUCE_DONT_USE),--dont-use '$(pattern)') \
	  --in $(PD_SYNTH_NETLIST) --out $@.new --report $(@D)/reduce.rpt
	@mv -f $@.new $@

# INPUT CHECKSUMS
# A stage runs again only when the checksum of its inputs changes: its
# scripts, its own sections of flow/config.mk, the router's version and
# the results it starts from. The checksum file is rewritten only when its
# content differs, so its date moves only then.
pd_section = awk -v name='$(1)' 'FNR == 1 {keep = 0} /^\# [A-Z][A-Z ]*$$/ {keep = ($$0 == "\# " name)} keep' $(PD_CONFIG_FILES)
pd_common = echo '$(PNR_VERSION)'; $(call pd_section,DESIGN); \
  $(call pd_section,LIBRARIES AND CORNERS); $(call pd_section,ROUTING LAYERS)

define pd_checksum
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: pd_always
pd_always:

$(PD_SUMS)/floorplan.sum: $(PD_NETLIST) pd_always
	@[ -f $(PD_NETLIST) ] || { echo "floorplan: no netlist $(PD_NETLIST) (make synth)"; exit 1; }
	$(call pd_checksum, sha256sum $(PD_NETLIST) $(PD_SDC) \
	  $(addprefix $(PD_ROOT)/flow/,floorplan.tcl pins.tcl pin_order.csv scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl) $(PD_FLOORPLAN_FILES); \
	  $(pd_common); $(call pd_section,FLOORPLAN))

$(PD_SUMS)/place_global.sum: $(PD_RESULTS)/2_floorplan.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/2_floorplan.odb $(PD_RESULTS)/2_floorplan.sdc \
	  $(PD_ROOT)/flow/scan_stitch.tcl $(PD_ROOT)/flow/scan_release.tcl $(PD_PLACE_FILES); \
	  $(pd_common); $(call pd_section,GLOBAL PLACEMENT))

$(PD_SUMS)/place.sum: $(PLACE_GLOBAL_DEF) pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/3_3_place_gp.odb \
	  $(PD_ROOT)/flow/report_place.tcl; \
	  $(pd_common); $(call pd_section,DETAILED PLACEMENT))

$(PD_SUMS)/picture.sum: $(PD_RESULTS)/3_place.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/3_place.def $(PD_ROOT)/flow/picture.tcl)

# The clock step also reads the SDC on its own, after the tree.
$(PD_SUMS)/cts.sum: $(PD_RESULTS)/3_place.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/3_place.odb $(PD_RESULTS)/3_place.sdc $(PD_SDC) \
	  $(addprefix $(PD_ROOT)/flow/,cts.tcl post_cts.tcl report_stage.tcl) $(PD_CTS_FILES); \
	  $(pd_common); $(call pd_section,CLOCK TREE))

$(PD_SUMS)/global_route.sum: $(PD_RESULTS)/4_cts.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/4_cts.odb $(PD_RESULTS)/4_cts.sdc \
	  $(addprefix $(PD_ROOT)/flow/,global_route.tcl report_stage.tcl) $(PD_ROUTE_FILES); \
	  $(pd_common); $(call pd_section,CLOCK TREE); $(call pd_section,ROUTING))

$(PD_SUMS)/route.sum: $(PD_RESULTS)/5_1_grt.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/5_1_grt.odb $(PD_RESULTS)/5_1_grt.sdc; \
	  $(pd_common); $(call pd_section,ROUTING))

$(PD_SUMS)/final.sum: $(PD_RESULTS)/5_2_route.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/5_2_route.odb $(PD_RESULTS)/5_1_grt.sdc \
	  $(addprefix $(PD_ROOT)/flow/,layer_rc.tcl report_stage.tcl); \
	  $(pd_common); $(call pd_section,ROUTING); $(call pd_section,FINISHING))

$(PD_SUMS)/gds.sum: $(PD_RESULTS)/6_final.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/6_final.def; \
	  $(pd_common); $(call pd_section,FINISHING))

$(PD_SUMS)/floorplan_picture.sum: $(PD_RESULTS)/6_final.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/6_final.def $(PD_ROOT)/flow/picture_floorplan.py)

$(PD_SUMS)/routed_picture.sum: $(PD_RESULTS)/6_final.def pd_always
	$(call pd_checksum, sha256sum $(PD_RESULTS)/6_final.def $(PD_ROOT)/flow/picture_routed.tcl \
	  $(if $(PD_ROUTED_MARKS),$(PD_ROUTED_MARKS) $(PD_ROOT)/flow/picture_marks.py))

# STAGES
# Every stage keeps its database and a DEF of it; global placement also
# writes its netlist for the equivalence check.
pd_save_def = $(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/save_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
  CIE_DB=$(abspath $(PD_RESULTS))/$(1).odb CIE_DEF=$(abspath $(PD_RESULTS))/$(1).def $(2)

.PHONY: floorplan place_global place picture picture_routed picture_floorplan check_floorplan

floorplan: $(PD_RESULTS)/2_floorplan.def

$(PD_RESULTS)/2_floorplan.def: $(PD_SUMS)/floorplan.sum
	$(PD_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(call pd_save_def,2_floorplan)

place_global: $(PLACE_GLOBAL_DEF)

$(PLACE_GLOBAL_DEF): $(PD_SUMS)/place_global.sum
	$(PD_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call pd_save_def,3_3_place_gp,CIE_VERILOG=$(abspath $(PLACE_GLOBAL_NETLIST)))

place: $(PD_RESULTS)/3_place.def

$(PD_RESULTS)/3_place.def: $(PD_SUMS)/place.sum
	$(PD_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call pd_save_def,3_place)
	$(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# CLOCK TREE, ROUTING AND FINISHING
# Each stage's report reads its database at both corners: clock latencies,
# worst paths and limits (flow/report_stage.tcl). The final stage also
# copies the layout and the netlist to where sign-off reads them.
pd_report = $(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report \
  CIE_STAGE=$(1) CIE_PARASITICS=$(2)

.PHONY: cts global_route route final gds

cts: $(PD_RESULTS)/4_cts.def

$(PD_RESULTS)/4_cts.def: $(PD_SUMS)/cts.sum
	$(PD_ORFS) do-4_1_cts do-4_cts
	$(call pd_save_def,4_cts)
	$(call pd_report,4_cts,placement)

global_route: $(PD_RESULTS)/5_1_grt.def

# The router writes a congestion report only where there is congestion, so
# those of an earlier run are removed first.
$(PD_RESULTS)/5_1_grt.def: $(PD_SUMS)/global_route.sum
	rm -f $(PD_REPORTS)/congestion*.rpt
	$(PD_ORFS) do-5_1_grt
	$(call pd_save_def,5_1_grt)
	$(call pd_report,5_1_grt,global_route)

route: $(PD_RESULTS)/5_2_route.def

$(PD_RESULTS)/5_2_route.def: $(PD_SUMS)/route.sum
	$(PD_ORFS) do-5_2_route
	$(call pd_save_def,5_2_route)

final: $(PD_FINAL)/cie.def

$(PD_RESULTS)/6_final.def: $(PD_SUMS)/final.sum
	$(PD_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call pd_report,6_final,extracted)

$(PD_FINAL)/cie.def: $(PD_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(PD_RESULTS)/6_final.def $@
	cp $(PD_RESULTS)/6_final.v $(PD_FINAL)/cie.v
	cp $(PD_RESULTS)/6_final.spef $(PD_FINAL)/cie.spef

gds: $(PD_FINAL)/cie.gds

$(PD_RESULTS)/6_final.gds: $(PD_SUMS)/gds.sum
	$(PD_ORFS) do-gds

$(PD_FINAL)/cie.gds: $(PD_RESULTS)/6_final.gds $(PD_FINAL)/cie.def
	@mkdir -p $(@D)
	cp $< $@

# The router draws no pictures, so openroad reads the DEF.
picture: $(PD_PICTURE)

$(PD_PICTURE): $(PD_SUMS)/picture.sum
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PD_ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(PD_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  CIE_DEF=$(abspath $(PD_RESULTS))/3_place.def CIE_PICTURE=$(abspath $@)

# The floorplan as the README shows it: outline, notch, macros by name,
# cells and pins by interface, without wiring.
PD_LEF_DIR = $(PD_FLOW_HOME)/platforms/asap7/lef
PD_PICTURE_LEFS = $(addprefix $(PD_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)

picture_floorplan: $(PD_FLOORPLAN_PICTURE)

$(PD_FLOORPLAN_PICTURE): $(PD_SUMS)/floorplan_picture.sum
	@mkdir -p $(@D)
	python3 $(PD_ROOT)/flow/picture_floorplan.py --def $(PD_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(PD_PICTURE_LEFS)) --out $@

# PD_ROUTED_MARKS, if given, names a table of cells (the spare cells'
# table: name, group, ...) whose groups are boxed and named on the picture
# (flow/picture_routed.tcl, flow/picture_marks.py).
picture_routed: $(PD_ROUTED_PICTURE)

$(PD_ROUTED_PICTURE): $(PD_SUMS)/routed_picture.sum
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PD_ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(PD_ROOT)/flow/picture_routed.tcl RUN_LOG_NAME_STEM=picture_routed \
	  CIE_DEF=$(abspath $(PD_RESULTS))/6_final.def CIE_PICTURE=$(abspath $@) \
	  $(if $(PD_ROUTED_MARKS),CIE_MARKS=$(abspath $(PD_ROUTED_MARKS)))

# CHECKS
# Both read a DEF: the placed design unless PD_CHECK_DEF names another.
PD_CHECK_DEF ?= $(PD_RESULTS)/3_place.def

.PHONY: utilization
utilization: $(PD_CHECK_DEF)
	$(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization \
	  CIE_DEF=$(abspath $(PD_CHECK_DEF))

check_floorplan: $(PD_CHECK_DEF)
	$(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CIE_DEF=$(abspath $(PD_CHECK_DEF)) 'CIE_CONFIG=$(PD_CONFIG_FILES)'

# Setup at SS by path class, for one stage's database
CLASS_STAGE ?= 3_place
CLASS_PARASITICS ?= placement
CLASS_WINDOW_PS ?= 60

.PHONY: report_classes
report_classes:
	$(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_classes.tcl RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes \
	  CIE_STAGE=$(CLASS_STAGE) CIE_PARASITICS=$(CLASS_PARASITICS) CIE_CLASS_WINDOW=$(CLASS_WINDOW_PS)
	@cat $(PD_REPORTS)/$(CLASS_STAGE)_classes.rpt

# Setup slack of every cell output at SS, for the taps of a metal-only fix
# (CLASS_STAGE as above, extracted parasitics)
.PHONY: report_tap_slack
report_tap_slack:
	$(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_tap_slack.tcl RUN_LOG_NAME_STEM=$(CLASS_STAGE)_tap_slack \
	  CIE_STAGE=$(CLASS_STAGE)

# The SRAMs' and the registers' clock depth on the final database
.PHONY: report_clock_depth
report_clock_depth:
	$(PD_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_clock_depth.tcl RUN_LOG_NAME_STEM=6_final_clock_depth
	@cat $(PD_REPORTS)/6_final_clock_depth.rpt

# The congestion map of a global route, and its gcell usage by region.
# OpenROAD routes again and dumps its heat map; flow/picture_ir.py draws
# it on the outline with the macros named and a colour scale, titled
# PD_CONGESTION_TITLE if given.
PD_CONGESTION_PICTURE ?= $(PD_WORK)/congestion.png
.PHONY: picture_congestion
picture_congestion: $(PD_RESULTS)/5_1_grt.def
	@mkdir -p $(dir $(PD_CONGESTION_PICTURE))
	QT_QPA_PLATFORM=offscreen $(PD_ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(PD_ROOT)/flow/picture_congestion.tcl RUN_LOG_NAME_STEM=picture_congestion \
	  CIE_DEF=$(abspath $(PD_RESULTS))/5_1_grt.def \
	  CIE_CONGESTION_CSV=$(abspath $(PD_REPORTS))/congestion_map.csv \
	  CIE_CONGESTION_REPORT=$(abspath $(PD_REPORTS))/congestion_regions.rpt
	python3 $(PD_ROOT)/flow/picture_ir.py --congestion $(PD_REPORTS)/congestion_map.csv \
	  --def $(PD_RESULTS)/5_1_grt.def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  $(if $(PD_CONGESTION_TITLE),--title '$(PD_CONGESTION_TITLE)') --out $(PD_CONGESTION_PICTURE)
	@cat $(PD_REPORTS)/congestion_regions.rpt

# Where each unit's cells lie in the placed layout
.PHONY: report_units
report_units: $(PD_RESULTS)/3_place.def
	python3 $(PD_ROOT)/flow/report_units.py --def $(PD_RESULTS)/3_place.def | tee $(PD_REPORTS)/3_place_units.rpt
