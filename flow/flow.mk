FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT ?= base
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/salida_vdsp/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/salida_vdsp/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/salida_vdsp/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_OUTLINE = $(FLOW_WORK)/outline/$(FLOW_VARIANT).mk
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_SRAM_LEF = $(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SRAM_LIB = $(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

VERILOG_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))
# Standard-cell area for the outline, in um2; empty takes it from synthesis.
OUTLINE_CELL_AREA ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    VERILOG_FILES="$(VERILOG_FILES)" NUM_CORES=8
# Detailed routing is most of the run; it gets twelve threads, fixed so that runs repeat.
ORFS_ROUTE = $(subst NUM_CORES=8,NUM_CORES=12,$(ORFS))

FLOW_COMMON = $(FLOW_ROOT)/flow/session.tcl $(FLOW_ROOT)/constraints/salida_vdsp_func.sdc \
    $(FLOW_SRAM_LEF) $(FLOW_SRAM_LIB)
SYNTH_INPUTS = $(VERILOG_FILES) $(FLOW_COMMON)
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_OUTLINE) $(FLOW_COMMON) \
    $(addprefix $(FLOW_ROOT)/flow/,footprint.tcl macros.tcl tapcell.tcl pdn.tcl scan_replace.tcl)
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,padding.tcl scan_stitch.tcl)
PLACE_INPUTS = $(FLOW_STAMPS)/global_place $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,padding.tcl fences.tcl place_repair.tcl)

# A stage runs again when the content of its inputs, or the tools, change; dates are not read.
# Stages up to detailed placement read config.mk without its clock tree and routing settings.
# $(1) stage, $(2) input files, $(3) output that must exist, $(4) command
LATE_STAGES = cts grt route eco eco_clock eco_route eco_diodes eco_repair eco_fix eco_close final
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (sha256sum $(2); \
	    $(if $(filter $(1),$(LATE_STAGES)),cat $(FLOW_ROOT)/flow/config.mk,sed '/^# CLOCK TREE AND ROUTING/,$$d' $(FLOW_ROOT)/flow/config.mk); \
	    echo "$(FLOW_VARIANT) $(OUTLINE_CELL_AREA)"; openroad -version; yosys -V) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ -f $(FLOW_STAMPS)/$(1) ] && [ "$$(cat $(FLOW_STAMPS)/$(1))" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1) && $(4) && echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: flow-views synth floorplan global-place place cts grt route eco eco-clock eco-route eco-diodes eco-repair eco-fix eco-close final ci-flow check-floorplan

flow-views:
	$(call flow_stage,views,$(FLOW_ROOT)/flow/sram_views.py,$(FLOW_SRAM_LIB),python3 $(FLOW_ROOT)/flow/sram_views.py --pdk-root $(PDK_ROOT) --out $(FLOW_VIEWS))

synth: flow-views
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

$(FLOW_OUTLINE): synth
	python3 $(FLOW_ROOT)/flow/floorplan.py --lef $(FLOW_SRAM_LEF) --out $@ \
	    $(if $(OUTLINE_CELL_AREA),--cell-area $(OUTLINE_CELL_AREA),--stat $(FLOW_REPORTS)/synth_stat.txt)

floorplan: $(FLOW_OUTLINE)
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

global-place: floorplan
	$(call flow_stage,global_place,$(GLOBAL_PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,pre_cts.tcl padding.tcl clock_root.tcl clock_trunk.tcl clock_balance.tcl scan_port_delay.tcl useful_skew.tcl post_cts.tcl)
GRT_INPUTS = $(FLOW_STAMPS)/cts $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,padding.tcl global_route.tcl antenna_repair.tcl)
ROUTE_INPUTS = $(FLOW_STAMPS)/grt $(FLOW_COMMON)
ECO_INPUTS = $(FLOW_STAMPS)/route $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,padding.tcl global_route.tcl eco_extract.tcl eco_session.tcl eco_common.tcl eco.tcl clock_guides.tcl clock_rebalance.tcl)
ECO_ROUTE_COMMON = $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,padding.tcl global_route.tcl eco_session.tcl eco_common.tcl eco_route_procs.tcl clock_guides.tcl clock_route.tcl)
ECO_CLOCK_INPUTS = $(FLOW_STAMPS)/eco $(ECO_ROUTE_COMMON) $(FLOW_ROOT)/flow/eco_clock.tcl
ECO_REPAIR_COMMON = $(ECO_ROUTE_COMMON) $(addprefix $(FLOW_ROOT)/flow/,clock_repair.tcl eco_clock_repair.tcl)
ECO_ROUTE_INPUTS = $(FLOW_STAMPS)/eco_clock $(ECO_ROUTE_COMMON) $(FLOW_ROOT)/flow/eco_route.tcl
ECO_DIODES_INPUTS = $(FLOW_STAMPS)/eco_route $(ECO_ROUTE_COMMON) $(FLOW_ROOT)/flow/eco_diodes.tcl
ECO_REPAIR_INPUTS = $(FLOW_STAMPS)/eco_diodes $(ECO_REPAIR_COMMON)
ECO_FIX_INPUTS = $(FLOW_STAMPS)/eco_repair $(ECO_REPAIR_COMMON) $(addprefix $(FLOW_ROOT)/flow/,eco_extract.tcl eco_fix.tcl)
ECO_CLOSE_INPUTS = $(FLOW_STAMPS)/eco_fix $(ECO_REPAIR_COMMON) $(addprefix $(FLOW_ROOT)/flow/,eco_extract.tcl eco_close.tcl eco_fill.tcl)
FINAL_INPUTS = $(FLOW_STAMPS)/eco_close $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,final_names.tcl eco_extract.tcl)

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(ORFS) do-4_1_cts do-4_cts)

grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS) do-5_1_grt)

# The router's database is kept as 5_2_detail.odb; the ECO stages read it, and the ECO fix
# stage writes the 5_2_route.odb that the synchronizer stage takes.
route: grt
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_2_detail.odb,$(ORFS_ROUTE) do-5_2_route && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_detail.odb)

# One ECO round: extraction at both corners in a session of its own, then repair and reroute.
# $(1) is the database read, $(2) the round's name, $(3) the database written, $(4) the script.
eco_round = $(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract ECO_INPUT=$(1) ECO_STEM=$(2) && \
	$(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(4) RUN_LOG_NAME_STEM=$(2) ECO_INPUT=$(1) ECO_STEM=$(2) ECO_OUTPUT=$(3) $(if $(5),ECO_ROUND=$(5))

# The ECO's repair and global route on the routed wires' parasitics (eco.tcl) write
# 5_2_eco_guides.odb; its detailed route follows in the stages below.
eco: route
	$(call flow_stage,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_2_eco_guides.odb,rm -f $(FLOW_RESULTS)/5_2_eco_guides.odb && \
	    $(call eco_round,5_2_detail.odb,5_2_eco,5_2_eco_guides.odb,eco.tcl))

# The non-leaf clock nets are routed first and alone, a session per round (eco_clock.tcl,
# clock_route.tcl), and stay FIXED for the route of every other net.
# $(1) round, $(2) database read, $(3) database written, $(4) script
eco_clock_session = $(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(or $(4),eco_clock.tcl) RUN_LOG_NAME_STEM=$(basename $(3)) \
	ECO_INPUT=$(2) ECO_STEM=$(basename $(3)) ECO_OUTPUT=$(3) CLOCK_ROUND=$(1)
eco-clock: eco
	$(call flow_stage,eco_clock,$(ECO_CLOCK_INPUTS),$(FLOW_RESULTS)/5_2_eco_clock3.odb,rm -f $(FLOW_RESULTS)/5_2_eco_clock3.odb && \
	    $(call eco_clock_session,1,5_2_eco_guides.odb,5_2_eco_clock1.odb) && \
	    $(call eco_clock_session,2,5_2_eco_clock1.odb,5_2_eco_clock2.odb) && \
	    $(call eco_clock_session,3,5_2_eco_clock2.odb,5_2_eco_clock3.odb))

# Every other net is routed around the FIXED clock nets (eco_route.tcl).
eco-route: eco-clock
	$(call flow_stage,eco_route,$(ECO_ROUTE_INPUTS),$(FLOW_RESULTS)/5_2_eco_routed.odb,rm -f $(FLOW_RESULTS)/5_2_eco_routed.odb && \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_routed \
	        ECO_INPUT=5_2_eco_clock3.odb ECO_STEM=5_2_eco_routed ECO_OUTPUT=5_2_eco_routed.odb)

# In a session of its own the clock nets are ROUTED again, and the route's markers and the
# antenna diodes follow (eco_diodes.tcl).
eco-diodes: eco-route
	$(call flow_stage,eco_diodes,$(ECO_DIODES_INPUTS),$(FLOW_RESULTS)/5_2_eco_diodes.odb,rm -f $(FLOW_RESULTS)/5_2_eco_diodes.odb && \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_diodes.tcl RUN_LOG_NAME_STEM=5_2_eco_diodes \
	        ECO_INPUT=5_2_eco_routed.odb ECO_STEM=5_2_eco_diodes ECO_OUTPUT=5_2_eco_diodes.odb ECO_PREVIOUS_STEM=5_2_eco_routed)

# The clock repair rounds route again, every other net FIXED, the non-leaf clock nets that have
# wire below met3 or no wire (eco_clock_repair.tcl, clock_repair.tcl).
# $(1) stem of the databases, $(2) database read, $(3) database written
eco_clock_repair = $(call eco_clock_session,1,$(2),$(1)_repair1.odb,eco_clock_repair.tcl) && \
	$(call eco_clock_session,2,$(1)_repair1.odb,$(1)_repair2.odb,eco_clock_repair.tcl) && \
	$(call eco_clock_session,3,$(1)_repair2.odb,$(1)_repair3.odb,eco_clock_repair.tcl) && \
	cp $(FLOW_RESULTS)/$(1)_repair3.odb $(FLOW_RESULTS)/$(3)
eco-repair: eco-diodes
	$(call flow_stage,eco_repair,$(ECO_REPAIR_INPUTS),$(FLOW_RESULTS)/5_2_eco.odb,rm -f $(FLOW_RESULTS)/5_2_eco.odb && \
	    $(call eco_clock_repair,5_2_eco,5_2_eco_diodes.odb,5_2_eco.odb))

# The post-route fixes on the ECO's routed database (eco_fix.tcl, round fix), the clock trim on
# their routed result, extracted (the same script, round trim), and the clock repair rounds on the
# clock nets that both route again write the 5_2_route.odb that the ECO close stage takes.
eco-fix: eco-repair
	$(call flow_stage,eco_fix,$(ECO_FIX_INPUTS),$(FLOW_RESULTS)/5_2_route.odb,rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_route.odb && \
	    $(call eco_round,5_2_eco.odb,5_2_fix,5_2_fixed.odb,eco_fix.tcl,fix) && \
	    $(call eco_round,5_2_fixed.odb,5_2_trim,5_2_trimmed.odb,eco_fix.tcl,trim) && \
	    $(call eco_clock_repair,5_2_trim,5_2_trimmed.odb,5_2_route.odb))

# The last setup repair on the ECO fix stage's routed result (eco_close.tcl): five rounds, each on
# a fresh extraction of the one before, where a round with nothing to change passes its input
# through; the clock repair rounds for the clock nets that they touched; a check round on the
# extraction of that result, which edits nothing; and fill (eco_fill.tcl).
eco-close: eco-fix
	$(call flow_stage,eco_close,$(ECO_CLOSE_INPUTS),$(FLOW_RESULTS)/5_route.odb,rm -f $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb && \
	    $(call eco_round,5_2_route.odb,5_2_close,5_2_closed.odb,eco_close.tcl,1) && \
	    $(call eco_round,5_2_closed.odb,5_2_close2,5_2_closed2.odb,eco_close.tcl,2) && \
	    $(call eco_round,5_2_closed2.odb,5_2_close3,5_2_closed3.odb,eco_close.tcl,3) && \
	    $(call eco_round,5_2_closed3.odb,5_2_close4,5_2_closed4.odb,eco_close.tcl,4) && \
	    $(call eco_round,5_2_closed4.odb,5_2_close5,5_2_closed5.odb,eco_close.tcl,5) && \
	    $(call eco_clock_repair,5_2_close,5_2_closed5.odb,5_2_close_route.odb) && \
	    $(call eco_round,5_2_close_route.odb,5_2_close_check,none,eco_close.tcl,check) && \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell ECO_INPUT=5_2_close_route.odb ECO_OUTPUT=5_3_fillcell.odb && \
	    $(ORFS) do-5_route do-5_route.sdc)

# The final layout is also extracted as the ECO rounds and sign-off extract it (the kit's
# maximum and minimum RC, and its cut resistances): the project's clock checks read these, since
# the final report's SPEF (the platform's rcx_patterns.rules, no cut resistance) put run P6's latest
# clock pin 0.23 ns earlier than the ECO's own extraction did.
final: eco-close
	$(call flow_stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final_slow.spef,rm -f $(FLOW_RESULTS)/6_final_slow.spef && \
	    $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_final_extract ECO_INPUT=6_final.odb ECO_STEM=6_final)

ci-flow: global-place
	CI_DB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -threads 8 -exit $(FLOW_ROOT)/flow/ci_check.tcl

check-floorplan: place
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb --config $(FLOW_ROOT)/flow/config.mk

FLOW_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_SRAM_LEF)
FLOW_PICTURE = klayout -zz -r $(FLOW_ROOT)/flow/layout_picture.py -rd lefs="$(FLOW_LEFS)" -rd source=$(FLOW_REPORTS)/3_place.def

.PHONY: route-pictures
route-pictures:
	ROUTED_DB=$(FLOW_RESULTS)/5_1_grt.odb CONGESTION_PICTURE=$(FLOW_REPORTS)/5_1_grt_congestion.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads 8 -exit $(FLOW_ROOT)/flow/congestion_picture.tcl > $(FLOW_LOGS)/5_1_grt_congestion.log 2>&1
	test -s $(FLOW_REPORTS)/5_1_grt_congestion.png

.PHONY: place-pictures
place-pictures: place
	rm -f $(FLOW_REPORTS)/3_congestion.rpt $(FLOW_REPORTS)/3_congestion.png
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb PLACED_DEF=$(FLOW_REPORTS)/3_place.def CONGESTION_REPORT=$(FLOW_REPORTS)/3_congestion.rpt \
	    openroad -no_init -threads 8 -log $(FLOW_LOGS)/3_congestion.log -exit $(FLOW_ROOT)/flow/congestion.tcl
	$(FLOW_PICTURE) -rd png=$(FLOW_REPORTS)/3_place.png
	@# The router writes no report where nothing overflows.
	if [ -f $(FLOW_REPORTS)/3_congestion.rpt ]; then \
	    $(FLOW_PICTURE) -rd png=$(FLOW_REPORTS)/3_congestion.png -rd markers=$(FLOW_REPORTS)/3_congestion.rpt; \
	else echo "place-pictures: no global-route overflow, no congestion markers"; fi
