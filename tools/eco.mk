# a level's results of one flow variant: $(call variant_results,LEVEL,VARIANT)
variant_results = build/$(1)/results/asap7/$(1)/$(2)

# An ECO script on a level's signed-off final database as a variant of its
# own, then that variant's final report and GDS. SETTINGS are handed to the
# flow and so to the script: $(call eco_variant,LEVEL,VARIANT,SCRIPT,SETTINGS)
define eco_variant
	rm -f $(call variant_results,$(1),$(2))/5_route.odb $(call variant_results,$(1),$(2))/5_route.sdc
	$(call layout,$(1),run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=5_eco FLOW_VARIANT=$(2) $(4)) > /dev/null
	test -s $(call variant_results,$(1),$(2))/5_route.odb -a -s $(call variant_results,$(1),$(2))/5_route.sdc || \
		(tail -20 build/$(1)/logs/asap7/$(1)/$(2)/5_eco.log; false)
	$(call layout,$(1),FLOW_VARIANT=$(2) do-finish do-gds $(4))
endef

# timing views and abstract of a variant's final database, one corner a session: $(call variant_views,LEVEL,VARIANT,CORNER,SETTINGS)
define variant_views
	rm -f $(call variant_results,$(1),$(2))/$(1)_$(3).lib
	$(call layout,$(1),run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$(3) FLOW_VARIANT=$(2) CORNERS=$(3) $(4)) > /dev/null
	test $(call variant_results,$(1),$(2))/$(1)_$(3).lib -nt $(call variant_results,$(1),$(2))/6_final.odb || \
		(tail -20 build/$(1)/logs/asap7/$(1)/$(2)/views_$(3).log; false)
endef

# hand-off netlists of a database, plain and with supply pins: $(call handoff_netlists,LEVEL,ODB,OUT,SUPPLIES,LOG)
handoff_netlists = HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2) HANDOFF_OUT=$(3) HANDOFF_SUPPLIES="$(4)" \
	$(LAYOUT_TOOL) -no_splash -exit flow/handoff.tcl > $(5) 2>&1
