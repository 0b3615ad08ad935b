FLOW_HOME ?= /opt/orfs/flow
# the revision, base or final, and its build folder. The final revision is the
# same sources with UMBER_FINAL defined, given here so that the base's flow
# settings, and the digests kept of them, stay as they are.
VARIANT ?= base
ifeq ($(VARIANT),final)
BUILD ?= $(CURDIR)/build/final
endif
BUILD ?= $(CURDIR)/build
# every stage of both levels runs at this thread count, so that a run repeats
# exactly
NUM_CORES := 8

RTL ?= $(CURDIR)/rtl
SLICE_SDC ?= $(CURDIR)/flow/constraints/umber_slice.sdc
TOP_SDC ?= $(CURDIR)/flow/constraints/umber_rrs.sdc

# the platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and the clock gates and scan flops stay usable so
# that the flow can size them.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# $(1) is the level. ORFS runs one step at a time: under a parallel make it
# asks for 2_1_floorplan.sdc before the step that writes it.
orfs = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  UMBER_RTL=$(RTL) \
  $(if $(filter final,$(VARIANT)),$(call final_settings,$(1)))

# The final revision takes its pins from the base revision's placed database,
# so that the two cannot differ, and the base must be placed first.
BASE_BUILD = $(CURDIR)/build
base_pins = $(BASE_BUILD)/$(1)/results/3_place.odb
final_settings = VERILOG_DEFINES='-D UMBER_FINAL' \
  PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/scripts/base_pins.tcl UMBER_BASE_PINS=$(call base_pins,$(1))

slice_flow = $(call orfs,umber_slice) SDC_FILE=$(SLICE_SDC)
top_flow = $(call orfs,umber_rrs) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(top_views)

# cells, area, Vt share and slack of a stage's database
REPORT_STAGE ?= 3_3_place_gp
REPORT_SDC ?= 2_floorplan.sdc
report = RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl REPORT_DB=$(REPORT_STAGE).odb \
  REPORT_SDC=$(REPORT_SDC) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) run

# stage whose layout picture is written
LAYOUT_STAGE ?= 3_place

# the top reads the slice from abstracts of this stage
SLICE_ABSTRACT_STAGE ?= 6_final

.PHONY: all synth floorplan place model ci
all: place

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place

model:
	$(MAKE) -C model

# ORFS tracks its results by date and not its settings, so each level keeps a
# digest of the settings and scripts of its placement and of its back end, and
# a change of their content clears the stages that read them
place_hooks = $(addprefix flow/scripts/,floorplan_util.tcl scan_replace.tcl scan_common.tcl connect_supplies.tcl)
route_hooks = $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl gate_balance.tcl scan_reorder.tcl layer_rc.tcl)
place_settings = flow/$(1)/config.mk $(filter-out %/clock_trunk.tcl %/clock_balance.tcl %/global_route.tcl %/detail_route.tcl,$(wildcard flow/$(1)/*.tcl)) $(place_hooks) \
  $(if $(filter final,$(VARIANT)),flow/scripts/base_pins.tcl $(call base_pins,$(1)))
route_settings = flow/$(1)/route.mk $(wildcard flow/$(1)/clock_trunk.tcl flow/$(1)/clock_balance.tcl flow/$(1)/global_route.tcl flow/$(1)/detail_route.tcl) $(route_hooks)
place_stages = clean_floorplan clean_place clean_cts clean_route clean_finish
route_stages = clean_cts clean_route clean_finish

# $(1) digest file, $(2) files, $(3) what they are, $(4) command run when their
# content differs from the digest's
define on_content_change
	@for file in $(2); do \
	  [ -f $$file ] || { echo "missing $$file"; exit 1; }; \
	done; \
	digest=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$digest" ]; then \
	  echo "$(3) changed"; \
	  rm -f $(1); \
	  $(4) && mkdir -p $$(dirname $(1)) && echo $$digest > $(1); \
	fi
endef

# $(1) level, $(2) part, $(3) files, $(4) stages to clear, $(5) flow command
define check_settings
	@digest=$$(cat $(3) | sha1sum | cut -c1-40); \
	stamp=$(BUILD)/$(1)/results/$(2).digest; \
	if [ "$$(cat $$stamp 2>/dev/null)" != "$$digest" ]; then \
	  echo "$(1): $(2) settings changed, clearing $(4)"; \
	  $(5) $(4) && mkdir -p $$(dirname $$stamp) && echo $$digest > $$stamp; \
	fi
endef

# slice
.PHONY: slice-place-settings slice-route-settings slice-synth slice-floorplan slice-place slice-grt slice-route slice-abstract slice-image slice-report slice-clean
slice_results = $(BUILD)/umber_slice/results
# the repaired database, which the views, the top and sign-off take
slice_final = $(BUILD)/umber_slice_eco/results

slice-place-settings:
	$(call check_settings,umber_slice,place,$(call place_settings,umber_slice),$(place_stages),$(slice_flow))

slice-route-settings:
	$(call check_settings,umber_slice,route,$(call route_settings,umber_slice),$(route_stages),$(slice_flow))

slice-synth:
	$(slice_flow) synth

slice-floorplan: slice-place-settings
	$(slice_flow) floorplan

slice-place: slice-place-settings
	$(slice_flow) place
	$(MAKE) slice-image

# one corner a session, so that each view carries its own corner's arcs
slice_abstract = $(slice_flow) $(call eco_folders,$(BUILD)/umber_slice_eco) RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
  ABSTRACT_SOURCE=$(SLICE_ABSTRACT_STAGE) RUN_LOG_NAME_STEM=abstract_$(1) CORNERS=$(1) run

# clock tree and global route, where a change is judged before detailed routing
slice-grt: slice-place slice-route-settings
	$(slice_flow) grt

# clock tree, routing, fill and GDS
slice-route: slice-place slice-route-settings
	$(slice_flow) finish
	$(MAKE) slice-image LAYOUT_STAGE=6_final

# The views are written again only when the database, its constraints or
# parasitics, or the script change in content. The old views are removed first
# and each must be back, so that no view is left from an earlier database.
slice_views = $(addprefix $(slice_final)/,umber_slice.lef umber_slice_slow.lib umber_slice_typical.lib umber_slice_fast.lib)
slice_abstract_sources = $(addprefix $(slice_final)/$(SLICE_ABSTRACT_STAGE),.odb .sdc) \
  $(wildcard $(slice_final)/$(SLICE_ABSTRACT_STAGE).spef) flow/scripts/abstract.tcl
write_slice_views = rm -f $(slice_views) && \
  $(call slice_abstract,slow) && $(call slice_abstract,typical) && $(call slice_abstract,fast) && \
  ls $(slice_views) > /dev/null

slice-abstract: slice-eco
	$(call on_content_change,$(slice_final)/abstract.digest,$(slice_abstract_sources),umber_slice: $(SLICE_ABSTRACT_STAGE) database,$(write_slice_views))

slice-image:
	$(slice_flow) RUN_SCRIPT=$(CURDIR)/flow/scripts/save_layout.tcl \
	  LAYOUT_DB=$(LAYOUT_STAGE).odb RUN_LOG_NAME_STEM=layout_image_$(LAYOUT_STAGE) run

slice-report:
	$(slice_flow) $(report)

slice-clean:
	rm -rf $(BUILD)/umber_slice

# top
.PHONY: top-link-paths top-place-settings top-slice-views top-route-settings top-synth top-floorplan top-place top-grt top-route top-image top-report top-congestion top-clean
top_results = $(BUILD)/umber_rrs/results
top_final = $(BUILD)/umber_rrs_eco/results

top-place-settings:
	$(call check_settings,umber_rrs,place,$(call place_settings,umber_rrs),$(place_stages),$(top_flow))

# The top reads its own copy of the slice's views, taken only when they change
# in content, because the flow compares dates and would start the top again
# from synthesis after a view was written unchanged. New views clear the top
# from the floorplan on, and a new slice GDS clears the top's final stage.
top_views = $(BUILD)/umber_rrs/slice_views
copy_slice_views = $(top_flow) $(place_stages) && mkdir -p $(top_views) && cp $(slice_views) $(top_views)/
copy_slice_layout = $(top_flow) clean_finish && mkdir -p $(top_views) && cp $(slice_final)/6_final.gds $(top_views)/

top-slice-views: slice-abstract top-place-settings
	$(call on_content_change,$(top_views)/views.digest,$(slice_views),umber_rrs: slice views,$(copy_slice_views))
	$(call on_content_change,$(top_views)/layout.digest,$(slice_final)/6_final.gds,umber_rrs: slice GDS,$(copy_slice_layout))

top-route-settings:
	$(call check_settings,umber_rrs,route,$(call route_settings,umber_rrs),$(route_stages),$(top_flow))

# the netlist alone, since linking it needs the slice's abstract
top-synth:
	$(top_flow) $(top_results)/1_2_yosys.v

top-floorplan: top-slice-views top-place-settings
	$(top_flow) floorplan

top-place: top-floorplan top-place-settings
	$(top_flow) place
	$(MAKE) top-image

top-grt: top-place top-route-settings
	$(top_flow) grt

# clock tree, routing, fill and GDS
top-route: top-place top-route-settings
	$(top_flow) finish
	$(MAKE) top-image LAYOUT_STAGE=6_final

top-image:
	$(top_flow) RUN_SCRIPT=$(CURDIR)/flow/scripts/save_layout.tcl \
	  LAYOUT_DB=$(LAYOUT_STAGE).odb RUN_LOG_NAME_STEM=layout_image_$(LAYOUT_STAGE) run

top-report:
	$(top_flow) $(report)

# global route of the placed top for a few rounds, to read the band's congestion
top-congestion:
	$(top_flow) RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl CONGESTION_DB=3_place.odb \
	  REPORT_SDC=3_place.sdc RUN_LOG_NAME_STEM=congestion_probe run

# grant and link paths of slices 0 and 3 (design review finding 1)
top-link-paths:
	$(top_flow) $(call final_folders,umber_rrs,$(REPORT_STAGE)) RUN_SCRIPT=$(CURDIR)/flow/scripts/link_paths.tcl REPORT_DB=$(REPORT_STAGE).odb \
	  REPORT_SDC=$(REPORT_SDC) RUN_LOG_NAME_STEM=link_paths_$(REPORT_STAGE) run

top-clean:
	rm -rf $(BUILD)/umber_rrs

# Timing repair on a level's routed database, in folders of its own. A repair
# session whose route stops on pins without access point runs again, at most
# three times, and takes up their nets before its route. The
# parasitics are extracted in one session and the repair, routing and fill run
# in the next, then the flow's final report, the GDS and a last extraction. A
# second round repairs what the first left, with the extracted parasitics of
# the nets and clock buffers that the first routed. The rounds run again only
# when the routed database or the scripts change in content.
# $(1) the level's flow command, $(2) folder, $(3) database it starts from,
# $(4) settings of the repair before the route, $(5) commands run on the
# routed database ahead of the fill
eco_folders = WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects
# A round whose folder holds a result and the key of its start database, its
# scripts and constraints and its settings is kept, so that a stage that was
# stopped goes on from the first round that did not finish.
# $(1) the start database, $(2) the settings, $(3) the commands after the route
eco_round_key = { sha1sum $(1).odb $(1).sdc $(addprefix $(CURDIR)/flow/scripts/,eco.tcl eco_vt.tcl parasitics.tcl) \
  $(SLICE_SDC) $(TOP_SDC) | cut -d' ' -f1; echo "$(2) $(if $(3),vt) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_COPY_HOLD_EXTRA)"; } | sha1sum | cut -c1-40
eco_round = key=$$($(call eco_round_key,$(3),$(4),$(5))) && \
  if [ -f $(2)/round.key ] && [ "$$(cat $(2)/round.key)" = "$$key" ] && [ -f $(2)/results/6_final.odb ]; then \
    echo "$(2): kept, its start and settings are unchanged"; else \
  rm -rf $(2) && mkdir -p $(2)/results && \
  cp $(3).odb $(2)/results/5_route.odb && cp $(3).sdc $(2)/results/5_route.sdc && \
  { [ ! -f $(dir $(3))../reports/5_route_drc.rpt ] || cp $(dir $(3))../reports/5_route_drc.rpt $(2)/results/input_drc.rpt; } && \
  $(1) $(call eco_folders,$(2)) PARASITICS_STAGE=5_route \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/parasitics.tcl RUN_LOG_NAME_STEM=5_4_parasitics run && \
  for attempt in 1 2 3; do \
    $(1) $(call eco_folders,$(2)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
      ECO_COPY_HOLD_EXTRA=$(ECO_COPY_HOLD_EXTRA) $(4) \
      RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_$$attempt run && break; \
    [ $$attempt -lt 3 ] && [ -s $(2)/results/eco_access_pins.txt ] || exit 1; \
  done && $(5) \
  $(1) $(call eco_folders,$(2)) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
  $(1) $(call eco_folders,$(2)) PARASITICS_STAGE=6_final \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/parasitics.tcl RUN_LOG_NAME_STEM=6_parasitics run && \
  ls $(2)/results/6_final.odb $(2)/results/6_final.gds > /dev/null && \
  echo $$key > $(2)/round.key; fi
eco_sources = $(addprefix $(1)/5_route,.odb .sdc) flow/scripts/eco.tcl flow/scripts/parasitics.tcl

# Setup repair by threshold voltage alone on a routed database, judged on its
# own extraction, since a swap keeps every wire
eco_vt_pass = $(1) $(call eco_folders,$(2)) PARASITICS_STAGE=6_1_fill \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/parasitics.tcl RUN_LOG_NAME_STEM=5_6_parasitics run && \
  $(1) $(call eco_folders,$(2)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_7_eco_vt run &&

# margins in ps over the flow's extracted timing, which read within 2 ps of
# sign-off's on the slice of run r3
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
# more hold margin in ps on registers moved to a copied clock buffer, whose
# clock arrives by placement estimate until the route (eco.tcl)
ECO_COPY_HOLD_EXTRA ?= 30

.PHONY: slice-eco top-eco
# The slice's second round ends with the threshold voltage pass on its own
# extraction, because its route took the final slice's clock gate enables from
# +5.4 ps by the repair's estimate to -20.7 ps at sign-off (run r13).
slice-eco: slice-route
	$(call on_content_change,$(BUILD)/umber_slice_eco.digest,$(call eco_sources,$(slice_results)) flow/scripts/eco_vt.tcl,umber_slice: routed database,\
	  $(call eco_round,$(slice_flow),$(BUILD)/umber_slice_eco1,$(slice_results)/5_route) && \
	  $(call eco_round,$(slice_flow),$(BUILD)/umber_slice_eco,$(BUILD)/umber_slice_eco1/results/6_final,,$(call eco_vt_pass,$(slice_flow),$(BUILD)/umber_slice_eco)))
	$(slice_flow) $(call eco_folders,$(BUILD)/umber_slice_eco) RUN_SCRIPT=$(CURDIR)/flow/scripts/save_layout.tcl \
	  LAYOUT_DB=6_final.odb RUN_LOG_NAME_STEM=layout_image_6_final run

# On the top each round's route moved the slice links' loop (dsp_tag to
# dsp_ready) by 77 to 170 ps from the repair's estimate (run r8), since a
# resized driver on a link 100 to 170 um long has its net routed again and the
# repair had judged it by a placement estimate. A slew round therefore
# repairs only hold and slew before its route (a setup margin of minus one
# period), and setup after it by threshold voltage. Its slew repair upsizes
# the drivers of pins over the limit by the extraction, which the estimate
# read at half their slew, and buffers the wires that stay over or that are
# long. The top's constraints are among its sources, since they set the slew
# limit at the slices' pins. Each slew round after the first works on the
# routed result of the one before, since the buffers' own wires were judged by
# placement estimates before the route (run r9: 26 pins over the limit on the
# final top after its first slew round).
# The last round counts a pin over 80% of the limit, since the routes of its
# neighbours moved a net of the final top of r9 from under 288 ps to 326.6 ps.
# The rounds' routes keep 25 iterations, where the top's first route stops at
# 12: the final top's last round of r9 reached 0 only in its twentieth, and
# a round left with a violation is not clean.
top_eco_route = DETAILED_ROUTE_END_ITERATION=25 ECO_HOLD_EXTRA='$(TOP_HOLD_EXTRA)'
top_slew_round = $(top_eco_route) ECO_SETUP_MARGIN=-1176 ECO_SLEW_RESIZE=1 ECO_SLEW_STEP=70
top_last_slew_round = $(top_slew_round) ECO_SLEW_FRACTION=0.8
#
# A top round takes about two hours, most of it in its route, and four rounds
# with the route before them do not fit in one working day of the machine. A
# round whose result is clean by its own extraction and route (eco_judge.tcl)
# therefore ends the stage: its folder becomes the stage's, and the rounds
# after it are left out. The first round is a slew round, with setup left
# to the threshold voltage pass after its route: the routed tops of run r7 read
# -50.5 ps setup, and that pass took the third rounds of r9 from -54.1 and
# -10.5 ps to +5.1 and +7.9 ps without moving a wire, while the setup repair
# before a route had moved dsp_ready by up to 170 ps. The round that repairs
# setup before its route is the third. Both first rounds of run r11 met setup
# after the threshold voltage pass (final +7.7 ps, base +20.3 ps) and missed
# slew (4 and 11 pins), hold (-52.2 ps on the base top, behind a clock buffer
# that the round had copied) or one route violation, so the second round is a
# slew round too. The fourth round is the last slew round, and a fifth of the
# same kind on its result follows it unless it is clean, since the fourth
# round of the base top of r14 left hold at -2.3 ps and 2 pins over the slew
# limit. The fifth is the stage's result unless a sixth of the same kind on
# its result is clean, since the fifth round of the base top of r16 left one
# net that its own route had moved to 346.6 ps. A sixth round that is not
# clean leaves the fifth as the stage's result, and sign-off decides.
top_eco_sources = $(call eco_sources,$(top_results)) flow/scripts/eco_vt.tcl flow/scripts/eco_judge.tcl $(TOP_SDC)
# $(1) the level's flow command, $(2) the round's folder
eco_judge = $(1) $(call eco_folders,$(2)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_judge.tcl RUN_LOG_NAME_STEM=6_eco_judge run
# $(1) a judged round's folder, $(2) the stage's folder, $(3) the rounds after
eco_unless_clean = if [ -f $(1)/results/eco_clean.txt ]; then rm -rf $(2) && mv $(1) $(2); else $(3); fi
top_sixth_round = $(BUILD)/umber_rrs_eco6
top_sixth = if [ ! -f $(BUILD)/umber_rrs_eco/results/eco_clean.txt ]; then \
  $(call eco_round,$(top_flow),$(top_sixth_round),$(BUILD)/umber_rrs_eco/results/6_final,$(top_last_slew_round),$(call eco_vt_pass,$(top_flow),$(top_sixth_round))) && \
  $(call eco_judge,$(top_flow),$(top_sixth_round)) && \
  if [ -f $(top_sixth_round)/results/eco_clean.txt ]; then rm -rf $(BUILD)/umber_rrs_eco && mv $(top_sixth_round) $(BUILD)/umber_rrs_eco; \
  else echo "umber_rrs: the sixth ECO round is not clean, the fifth round's result stays"; fi; fi
# the judge of one round's folder, for a record or its own bad case (the
# slice's first round, which leaves misses for the second)
ECO_JUDGE_FOLDER ?= $(BUILD)/umber_slice_eco
.PHONY: slice-eco-judge top-eco-judge
slice-eco-judge:
	$(call eco_judge,$(slice_flow),$(ECO_JUDGE_FOLDER))
top-eco-judge:
	$(call eco_judge,$(top_flow),$(ECO_JUDGE_FOLDER))

top-eco: top-route
	$(call on_content_change,$(BUILD)/umber_rrs_eco.digest,$(top_eco_sources),umber_rrs: routed database,\
	  $(call eco_round,$(top_flow),$(BUILD)/umber_rrs_eco1,$(top_results)/5_route,$(top_slew_round),$(call eco_vt_pass,$(top_flow),$(BUILD)/umber_rrs_eco1)) && \
	  $(call eco_judge,$(top_flow),$(BUILD)/umber_rrs_eco1) && \
	  $(call eco_unless_clean,$(BUILD)/umber_rrs_eco1,$(BUILD)/umber_rrs_eco,\
	    $(call eco_round,$(top_flow),$(BUILD)/umber_rrs_eco2,$(BUILD)/umber_rrs_eco1/results/6_final,$(top_slew_round),$(call eco_vt_pass,$(top_flow),$(BUILD)/umber_rrs_eco2)) && \
	    $(call eco_judge,$(top_flow),$(BUILD)/umber_rrs_eco2) && \
	    $(call eco_unless_clean,$(BUILD)/umber_rrs_eco2,$(BUILD)/umber_rrs_eco,\
	      $(call eco_round,$(top_flow),$(BUILD)/umber_rrs_eco3,$(BUILD)/umber_rrs_eco2/results/6_final,$(top_eco_route)) && \
	      $(call eco_judge,$(top_flow),$(BUILD)/umber_rrs_eco3) && \
	      $(call eco_unless_clean,$(BUILD)/umber_rrs_eco3,$(BUILD)/umber_rrs_eco,\
	        $(call eco_round,$(top_flow),$(BUILD)/umber_rrs_eco4,$(BUILD)/umber_rrs_eco3/results/6_final,$(top_last_slew_round),$(call eco_vt_pass,$(top_flow),$(BUILD)/umber_rrs_eco4)) && \
	        $(call eco_judge,$(top_flow),$(BUILD)/umber_rrs_eco4) && \
	        $(call eco_unless_clean,$(BUILD)/umber_rrs_eco4,$(BUILD)/umber_rrs_eco,\
	          $(call eco_round,$(top_flow),$(BUILD)/umber_rrs_eco,$(BUILD)/umber_rrs_eco4/results/6_final,$(top_last_slew_round),$(call eco_vt_pass,$(top_flow),$(BUILD)/umber_rrs_eco)) && \
	          $(call eco_judge,$(top_flow),$(BUILD)/umber_rrs_eco) && \
	          $(top_sixth))))))
	$(top_flow) $(call eco_folders,$(BUILD)/umber_rrs_eco) RUN_SCRIPT=$(CURDIR)/flow/scripts/save_layout.tcl \
	  LAYOUT_DB=6_final.odb RUN_LOG_NAME_STEM=layout_image_6_final run

# Endpoints that flat timing across both levels reads below the ECO stage's
# own extraction with the slice's views get more hold margin in every top
# round. On the final top of run r13 flat timing read the rebuild engine's
# rbm_row registers, captured from slice 3 through a slow leaf of the east
# arm, 23.2 ps below that extraction (-5.5 ps against +17.7 ps), so they are
# repaired with 25 ps more.
TOP_HOLD_EXTRA ?= u_rebuild.rbm_row*/CLK 25
#
# A hold round on the stage's result, for a top routed before the margin
# above was in every round (the final top of r13). It leaves setup to the
# threshold voltage pass after its route, and replaces the stage's result only
# when the judge finds it clean; the result before it is kept in
# build/umber_rrs_eco_before_hold. Sign-off and flat timing then run again.
top_hold_round = $(top_eco_route) ECO_SETUP_MARGIN=-1176
top_hold = $(BUILD)/umber_rrs_eco_hold
# the hold round's folder, judged clean, becomes the stage's
take_hold_round = rm -rf $(BUILD)/umber_rrs_eco_before_hold && mv $(BUILD)/umber_rrs_eco $(BUILD)/umber_rrs_eco_before_hold && \
  mv $(1) $(BUILD)/umber_rrs_eco
.PHONY: top-eco-hold top-eco-hold-slew
top-eco-hold:
	$(call eco_round,$(top_flow),$(top_hold),$(top_final)/6_final,$(top_hold_round),$(call eco_vt_pass,$(top_flow),$(top_hold))) && \
	$(call eco_judge,$(top_flow),$(top_hold))
	if [ -f $(top_hold)/results/eco_clean.txt ]; then $(call take_hold_round,$(top_hold)); \
	else $(MAKE) top-eco-hold-slew; fi
	$(top_flow) $(call eco_folders,$(BUILD)/umber_rrs_eco) RUN_SCRIPT=$(CURDIR)/flow/scripts/save_layout.tcl \
	  LAYOUT_DB=6_final.odb RUN_LOG_NAME_STEM=layout_image_6_final run

# The final top's hold round of r13 left one pin over the slew limit (348.5
# ps) and two M3 spacing violations against slice 2's ring after its route,
# so a hold round that is not clean is followed by the last slew round of
# make top-eco on its result, and the stage's result stays if that one is not
# clean either.
top-eco-hold-slew:
	$(call eco_round,$(top_flow),$(top_hold)2,$(top_hold)/results/6_final,$(top_last_slew_round),$(call eco_vt_pass,$(top_flow),$(top_hold)2)) && \
	$(call eco_judge,$(top_flow),$(top_hold)2)
	if [ -f $(top_hold)2/results/eco_clean.txt ]; then $(call take_hold_round,$(top_hold)2); \
	else echo "umber_rrs: the hold rounds are not clean, the ECO stage's result stays"; exit 1; fi

# checks of every landing, in two branches side by side: the function checks
# at 6 threads, and the slice through global placement at NUM_CORES with the
# early sign-off runs and the floorplan check
ci_slice_db = $(slice_results)/3_3_place_gp.odb
CI_OUT = $(BUILD)/ci

.PHONY: ci ci-function ci-flow reset-sim scan-sim scan-sim-top scan-sim-bad
ci:
	flow/check/recipes.sh
	tests/eco/run.sh
	$(MAKE) liberty-clocks-bad
	$(MAKE) -j2 ci-function ci-flow

# every recipe of both revisions, parsed by the shell and not run, and the
# check's own bad case, a recipe with one parenthesis too many
.PHONY: recipe-check recipe-check-bad
recipe-check:
	flow/check/recipes.sh
recipe-check-bad:
	mkdir -p $(BUILD)
	! flow/check/recipes.sh tests/cases/recipe_stray_paren.mk > $(BUILD)/recipe_check_bad.log 2>&1
	grep "^recipes:" $(BUILD)/recipe_check_bad.log
	grep -q "recipe_stray_paren.mk:[0-9]*: recipe-check-stray-paren\] Error" $(BUILD)/recipe_check_bad.log
	[ $$(grep -c "Error" $(BUILD)/recipe_check_bad.log) -eq 2 ]

# the top's ECO stage with a stand-in flow command, which runs no tool
# (tests/eco/run.sh), and the check's own bad case, the stage with its judge's
# test turned round, which must take the first round as clean
.PHONY: eco-stage-check eco-stage-check-bad
eco-stage-check:
	tests/eco/run.sh
	$(MAKE) liberty-clocks-bad
eco-stage-check-bad:
	mkdir -p $(BUILD)
	sed 's|if \[ -f $$(1)/results/eco_clean.txt \]|if [ ! -f $$(1)/results/eco_clean.txt ]|' Makefile > $(BUILD)/eco_stage_bad.mk
	! cmp -s Makefile $(BUILD)/eco_stage_bad.mk
	! tests/eco/run.sh $(BUILD)/eco_stage_bad.mk > $(BUILD)/eco_stage_bad.log 2>&1
	grep "^eco stage: FAIL" $(BUILD)/eco_stage_bad.log
	grep -q "^eco stage: FAIL, no clean round: judged: 'umber_rrs_eco1', expected" $(BUILD)/eco_stage_bad.log

ci-function:
	signoff run signoff/umber_rrs.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/umber_rrs-function -j 6
	signoff run signoff/umber_slice.toml --only lock,design,bench --out $(CI_OUT)/umber_slice-function -j 6

ci-flow: slice-place-settings
	$(slice_flow) $(ci_slice_db)
	CHECK_DB=$(ci_slice_db) CHECK_SETTINGS=flow/umber_slice/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 2 flow/check/floorplan.tcl
	signoff run signoff/umber_slice.toml --early $(ci_slice_db) --out $(CI_OUT)/umber_slice-early
	$(MAKE) top-synth
	signoff run signoff/umber_rrs.toml --early $(top_results)/1_2_yosys.v --out $(CI_OUT)/umber_rrs-early

# project checks of the routed levels: insertion delay and skew by group of
# sinks, and setup and hold across both levels in each mode from the final
# netlists and parasitics that the sign-off runs wrote
CLOCK_STAGE ?= 6_final
SLICE_SIGNOFF ?= $(BASE_BUILD)/signoff/umber_slice-$(VARIANT)
TOP_SIGNOFF ?= $(BASE_BUILD)/signoff/umber_rrs-$(VARIANT)
clock_report = RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl REPORT_DB=$(CLOCK_STAGE).odb \
  REPORT_SDC=$(CLOCK_STAGE).sdc RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE) run

.PHONY: slice-clocks top-clocks flat-timing flat-timing-bad signoff
# the final stage is the repaired one
final_folders = $(if $(filter 6_final,$(2)),$(call eco_folders,$(BUILD)/$(1)_eco))

slice-clocks:
	$(slice_flow) $(call final_folders,umber_slice,$(CLOCK_STAGE)) $(clock_report)

top-clocks:
	$(top_flow) $(call final_folders,umber_rrs,$(CLOCK_STAGE)) $(clock_report)

# $(1) mode, $(2) corner, $(3) the top's sign-off run
flat_timing = UMBER_MODE=$(1) UMBER_CORNER=$(2) TOP_SIGNOFF=$(3) SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
  TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  sta -no_splash -exit flow/scripts/flat_timing.tcl

flat-timing:
	mkdir -p $(BUILD)/flat_timing
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(BUILD)/flat_timing/$$mode-$$corner.log; \
	    $(call flat_timing,$$mode,$$corner,$(TOP_SIGNOFF)) > $$log 2>&1 || status=1; \
	    grep "^flat timing\|^parasitics\|^worst" $$log; \
	    grep -q "^flat timing: PASS" $$log || status=1; \
	    grep -q "^flat timing: \(PASS\|FAIL\)" $$log || echo "flat timing: FAIL, $$mode $$corner stopped, see $$log"; \
	  done; \
	done; \
	exit $$status

# the check's own bad case: the top's slow parasitics without the net of the
# grant register grant_q[0], which must fail on that driver alone
flat_bad = $(BUILD)/flat_timing_bad
flat-timing-bad:
	rm -rf $(flat_bad) && mkdir -p $(flat_bad)/parasitics
	ln -s $(abspath $(TOP_SIGNOFF))/layout $(flat_bad)/layout
	awk -v net='grant_q[0]' -f tests/cases/spef_without_net.awk $(TOP_SIGNOFF)/parasitics/SS.spef \
	  > $(flat_bad)/parasitics/SS.spef
	! $(call flat_timing,func,slow,$(flat_bad)) > $(flat_bad)/func-slow.log 2>&1
	grep "^flat timing\|^parasitics\|^worst" $(flat_bad)/func-slow.log
	grep -q "^flat timing: FAIL, drivers without parasitics: 1\($$\|,\)" $(flat_bad)/func-slow.log

# every level from its sources to GDS, then the sign-off command and the
# project's own checks; a failing check does not stop the ones after it, but
# a failing top ECO stage leaves no top to judge, so the top's sign-off run
# and the checks after it are then not run and the target fails. The
# slice's sign-off run goes beside the top's flow once the slice's views are
# written, at half the threads. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) slice-abstract
	mkdir -p $(BUILD)/signoff_logs
	status=0; eco=0; \
	signoff run signoff/umber_slice.toml -D variant=$(VARIANT) -j 4 $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_logs/umber_slice.log 2>&1 & slice_run=$$!; \
	$(MAKE) top-eco || eco=1; \
	wait $$slice_run || status=1; \
	tail -n 2 $(BUILD)/signoff_logs/umber_slice.log; \
	if [ $$eco -ne 0 ]; then \
	  echo "umber_rrs-$(VARIANT): make top-eco failed, so the top's sign-off run and the checks after it did not run"; \
	  exit 1; \
	fi; \
	signoff run signoff/umber_rrs.toml -D variant=$(VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) slice-clocks top-clocks || status=1; \
	$(MAKE) scan-sim scan-sim-top SCAN_STAGE=6_final || status=1; \
	$(MAKE) reset-sim || status=1; \
	exit $$status

# base-to-final comparison of outline, pins and macro placement at both
# levels, from the repaired routed databases of each revision
FINAL_BUILD = $(CURDIR)/build/final
compare_out = $(BASE_BUILD)/compare_revisions
compare_revisions = BASE_DB=$(1) FINAL_DB=$(2) openroad -exit -no_splash -threads 2 flow/check/compare_revisions.tcl

.PHONY: compare-revisions compare-revisions-bad
compare-revisions:
	mkdir -p $(compare_out)
	status=0; \
	for level in umber_slice umber_rrs; do \
	  log=$(compare_out)/$$level.log; \
	  $(call compare_revisions,$(BASE_BUILD)/$${level}_eco/results/6_final.odb,$(FINAL_BUILD)/$${level}_eco/results/6_final.odb) \
	    > $$log 2>&1 || status=1; \
	  sed "s/^/$$level: /" $$log | grep -v "^$$level: \(\[\|OpenROAD\|Features\|This program\|license\)"; \
	  grep -q "^compare_revisions: PASS" $$log || status=1; \
	done; \
	exit $$status

# the check's own bad case: the base slice against a copy with pin
# ch_valid[0] one track east, which must fail on that pin alone
compare_bad = $(BASE_BUILD)/compare_revisions_bad
compare-revisions-bad:
	rm -rf $(compare_bad) && mkdir -p $(compare_bad)
	GOOD_DB=$(BASE_BUILD)/umber_slice_eco/results/6_final.odb BAD_DB=$(compare_bad)/6_final.odb \
	  openroad -exit -no_splash -threads 2 tests/cases/compare_moved_pin.tcl
	! $(call compare_revisions,$(BASE_BUILD)/umber_slice_eco/results/6_final.odb,$(compare_bad)/6_final.odb) \
	  > $(compare_bad)/compare.log 2>&1
	grep "^pin \|^compare_revisions" $(compare_bad)/compare.log
	grep -q "^compare_revisions: FAIL, 1 difference$$" $(compare_bad)/compare.log
	grep -q '^pin ch_valid\[0\]: base shape M5 (.*), final shape M5 (.*)$$' $(compare_bad)/compare.log

# both revisions from their sources, the comparison of the two and the
# hand-off views, for a release
.PHONY: release
release:
	status=0; \
	$(MAKE) signoff VARIANT=base || status=1; \
	$(MAKE) signoff VARIANT=final || status=1; \
	$(MAKE) compare-revisions || status=1; \
	$(MAKE) handoff VARIANT=base || status=1; \
	$(MAKE) handoff VARIANT=final || status=1; \
	exit $$status

# project simulations
reset-sim:
	FLOW_HOME=$(FLOW_HOME) UMBER_VARIANT=$(VARIANT) tests/reset/run.sh

SCAN_STAGE ?= 3_place
scan_results = $(if $(filter 6_final,$(SCAN_STAGE)),$(2),$(1))
slice_scan_sim = python3 tests/scan/scan_sim.py --design $(call scan_results,$(slice_results),$(slice_final))/$(SCAN_STAGE).odb \
  --chains $(BUILD)/umber_slice/reports/scan_chains.rpt --work $(BUILD)/scan_sim/umber_slice

scan-sim:
	FLOW_HOME=$(FLOW_HOME) $(slice_scan_sim)

scan-sim-top:
	FLOW_HOME=$(FLOW_HOME) python3 tests/scan/scan_sim.py --design $(call scan_results,$(top_results),$(top_final))/$(SCAN_STAGE).odb \
	  --chains $(BUILD)/umber_rrs/reports/scan_chains.rpt --slice $(call scan_results,$(slice_results),$(slice_final))/$(SCAN_STAGE).odb \
	  --slice-chains $(BUILD)/umber_slice/reports/scan_chains.rpt --work $(BUILD)/scan_sim/umber_rrs

# the check's own bad case: one chain cut, which must fail
scan-sim-bad:
	! FLOW_HOME=$(FLOW_HOME) $(slice_scan_sim) --break-chain 3

# hand-off views
include flow/handoff.mk
