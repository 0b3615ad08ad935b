# The recipe check's own bad case (make recipe-check-bad): a target built
# from the ECO stage's own macros whose last call closes one parenthesis too
# many. Make hands the extra ')' to the shell, so flow/check/recipes.sh must
# fail on this target, in both revisions, and on nothing else.
recipe-check-stray-paren:
	$(call eco_unless_clean,$(BUILD)/umber_rrs_eco4,$(BUILD)/umber_rrs_eco,\
	  $(call eco_judge,$(top_flow),$(BUILD)/umber_rrs_eco)))
