# ==============================================================================
# flow_settings.mk      settings of a part's flow config, as make reads them
# ==============================================================================

# A part's config includes the 768-entry part's after its own, and some of
# those lines are conditional, so the files are read by make itself rather
# than parsed. Later files of FLOW_CONFIG override earlier ones.
include $(FLOW_CONFIG)

$(foreach name,$(SETTINGS),$(info $(name)=$($(name))))

.PHONY: settings
settings:
	@:
