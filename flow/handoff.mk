# hand-off views, and the sign-off runs whose parasitics they take, which
# sign-off keeps for both revisions in one folder
HANDOFF ?= $(BUILD)/handoff
SIGNOFF_RUNS ?= $(BASE_BUILD)/signoff

.PHONY: handoff handoff-slice handoff-top top-abstract
handoff: handoff-slice handoff-top

# The top's views are written one corner a session, as the slice's are. Its
# settings read no typical corner, so the libraries of that corner are named
# here and expanded inside the flow.
top_abstract = $(top_flow) $(call eco_folders,$(BUILD)/umber_rrs_eco) RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
  ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(1) CORNERS=$(1) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(top_views)/umber_slice_typical.lib' run
top_abstract_views = $(addprefix $(top_final)/,umber_rrs.lef umber_rrs_slow.lib umber_rrs_typical.lib umber_rrs_fast.lib)
top_abstract_sources = $(addprefix $(top_final)/6_final,.odb .sdc .spef) \
  $(addprefix $(top_views)/umber_slice_,slow.lib typical.lib fast.lib) flow/scripts/abstract.tcl
write_top_views = rm -f $(top_abstract_views) && \
  $(call top_abstract,slow) && $(call top_abstract,typical) && $(call top_abstract,fast) && \
  ls $(top_abstract_views) > /dev/null

top-abstract:
	$(call on_content_change,$(top_final)/abstract.digest,$(top_abstract_sources),umber_rrs: 6_final database,$(write_top_views))

# $(1) level
handoff_inputs = $(addprefix $(BUILD)/$(1)_eco/results/6_final,.odb .gds .spef) \
  $(addprefix $(SIGNOFF_RUNS)/$(1)-$(VARIANT)/parasitics/,SS.spef TT.spef FF.spef) flow/scripts/pin_order.tcl
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib \
  .v .pg.v _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc .pins)

# $(1) level, $(2) its flow command. The folder is emptied first, so that no
# view can be left from an earlier run.
define write_handoff
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)

	cp $(BUILD)/$(1)_eco/results/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(addprefix $(BUILD)/$(1)_eco/results/$(1),.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF)/$(1)/

	cp $(SIGNOFF_RUNS)/$(1)-$(VARIANT)/parasitics/SS.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(SIGNOFF_RUNS)/$(1)-$(VARIANT)/parasitics/TT.spef $(HANDOFF)/$(1)/$(1)_typical.spef
	cp $(SIGNOFF_RUNS)/$(1)-$(VARIANT)/parasitics/FF.spef $(HANDOFF)/$(1)/$(1)_fast.spef

	$(2) $(call eco_folders,$(BUILD)/$(1)_eco) HANDOFF_DIR=$(HANDOFF)/$(1) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist run

	$(2) $(call eco_folders,$(BUILD)/$(1)_eco) HANDOFF_DIR=$(HANDOFF)/$(1) UMBER_MODE=func \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_func run
	$(2) $(call eco_folders,$(BUILD)/$(1)_eco) HANDOFF_DIR=$(HANDOFF)/$(1) UMBER_MODE=shift \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_shift run

	PIN_ORDER_DB=$(BUILD)/$(1)_eco/results/6_final.odb PIN_ORDER_FILE=$(HANDOFF)/$(1)/$(1).pins \
	  openroad -exit -no_splash flow/scripts/pin_order.tcl

	@for file in $(call handoff_files,$(1)); do \
	  [ -s $$file ] || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF)/$(1)
endef

# the slice's views are those that make slice-abstract wrote and the top was
# signed off with, so they must still match the database
handoff-slice: $(call handoff_inputs,umber_slice) $(slice_views)
	@digest=$$(cat $(slice_abstract_sources) | sha1sum | cut -c1-40); \
	[ "$$(cat $(slice_final)/abstract.digest)" = "$$digest" ] || \
	  { echo "umber_slice: the views are not those of the database, see make slice-abstract"; exit 1; }
	$(call write_handoff,umber_slice,$(slice_flow))

# the top's views time the AHB-Lite pins on hclk at every corner
liberty_clocks = awk -v prefix=ahb_ -v clock=hclk -f flow/check/liberty_clocks.awk

handoff-top: $(call handoff_inputs,umber_rrs) top-abstract
	$(call write_handoff,umber_rrs,$(top_flow))
	for corner in slow typical fast; do \
	  $(liberty_clocks) $(HANDOFF)/umber_rrs/umber_rrs_$$corner.lib || exit 1; \
	done

# the check's own bad case: one ahb_* check on core_clk
.PHONY: liberty-clocks-bad
liberty-clocks-bad:
	mkdir -p $(BUILD)
	! $(liberty_clocks) tests/cases/liberty_ahb_on_core_clk.lib > $(BUILD)/liberty_clocks_bad.log
	cat $(BUILD)/liberty_clocks_bad.log
	grep -q "^liberty_clocks: FAIL, 1 timing groups of ahb_\* pins on another clock" $(BUILD)/liberty_clocks_bad.log
