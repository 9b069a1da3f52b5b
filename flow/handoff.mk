# Hand-off of both levels, frozen and after the kit update

.PHONY: handoff handoff-ccm_group handoff-ccm handoff-ccm_group_eco handoff-ccm_eco handoff-cases

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
GROUP_BUILD ?= build/ccm_group
TOP_BUILD ?= build/ccm
GROUP_ECO_BUILD ?= $(or $(ECO_BUILD),build/ccm_group_eco)
TOP_ECO_BUILD ?= build/ccm_eco
GROUP_VIEWS ?= $(GROUP_BUILD)/views
TOP_VIEWS ?= $(TOP_BUILD)/views
GROUP_ECO_VIEWS ?= $(GROUP_ECO_BUILD)/views
TOP_ECO_VIEWS ?= $(TOP_ECO_BUILD)/views
GROUP_GDS ?= $(GROUP_BUILD)/6_final.gds
TOP_GDS ?= $(TOP_BUILD)/6_final.gds
GROUP_ECO_GDS ?= $(GROUP_ECO_BUILD)/6_final.gds
TOP_ECO_GDS ?= $(TOP_ECO_BUILD)/6_final.gds
KIT_UPDATE ?= build/kit_update

handoff: handoff-ccm_group handoff-ccm handoff-ccm_group_eco handoff-ccm_eco

# Stop on missing or empty inputs, naming every one
# The hand-off reads each level's final files as they stand and never reruns a stage, so its rules hash
# their inputs without naming them as prerequisites.
define require
	@missing=0; \
	for file in $(1); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	[ $$missing = 0 ]
endef

# Stop on views written from another database than the one handed off
define require_current
	@[ -s $(1)/views.stamp ] || { echo "handoff: missing $(1)/views.stamp, so the source of $(1) is unknown"; exit 1; }
	@hash=$$(sha256sum < $(2) | cut -c1-64); grep -q "^$$hash " $(1)/views.stamp \
	  || { echo "handoff: $(1) was not written from $(2)"; exit 1; }
endef

# Views of the top, one openroad session for each corner
# $(1) views folder, $(2) the top's final database, $(3) the partition's views
early_files = $(foreach corner,SS TT FF,$(1)/ccm_group_$(corner).early)
top_view_files = $(1)/ccm.lef $(1)/ccm_SS.lib $(1)/ccm_TT.lib $(1)/ccm_FF.lib $(1)/ccm_SS.early $(1)/ccm_TT.early \
  $(1)/ccm_FF.early

define top_view_rules
$(1)/views.stamp: FORCE
	$$(call require,$(2) $$(basename $(2)).spef $$(call view_files,$(3)) $$(call early_files,$(3)))
	$$(call stamp,$(2) $$(basename $(2)).spef $$(call view_files,$(3)) $$(call early_files,$(3)) flow/common/kit.tcl \
	  flow/common/view_early.tcl flow/ccm/views.tcl)

$$(call top_view_files,$(1)) &: $(1)/views.stamp
	@rm -f $$(call top_view_files,$(1))
	@for corner in SS TT FF; do \
	  CORNER=$$$$corner VIEW_SOURCE=$$(abspath $(2)) VIEW_DIR=$$(abspath $(1)) THREADS=$$(HANDOFF_THREADS) \
	  GROUP_LEF=$$(abspath $(3))/ccm_group.lef GROUP_LIB=$$(abspath $(3))/ccm_group_$$$$corner.lib \
	    openroad -exit -no_init -threads $$(HANDOFF_THREADS) flow/ccm/views.tcl > $(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(1)/logs/views_$$$$corner.log; exit 1; }; \
	  grep "^views:" $(1)/logs/views_$$$$corner.log; \
	done
	@test -s $(1)/ccm.lef
endef
$(eval $(call top_view_rules,$(TOP_VIEWS),$(TOP_BUILD)/6_final.odb,$(GROUP_VIEWS)))
$(eval $(call top_view_rules,$(TOP_ECO_VIEWS),$(TOP_ECO_BUILD)/6_final.odb,$(GROUP_ECO_VIEWS)))

# Files of one level, each as name=source
# $(1) cell, $(2) build folder, $(3) views folder, $(4) GDS
handoff_files = $(1).gds=$(4) $(1).lef=$(3)/$(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
  $(foreach corner,SS TT FF,$(1)_$(corner).early=$(3)/$(1)_$(corner).early) \
  $(1).v=$(2)/6_final.v $(foreach corner,SS TT FF,$(1)_$(corner).spef=$(2)/6_final.spef) \
  $(foreach mode,func shift,$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)
handoff_sources = $(sort $(foreach pair,$(call handoff_files,$(1),$(2),$(3),$(4)),$(lastword $(subst =, ,$(pair)))))

# Copy one level into its folder and list the sources in its manifest
# The folder takes its name only once every file is in, so a stopped copy never looks complete.
# $(1) folder, $(2) cell, $(3) build folder, $(4) views folder, $(5) GDS, $(6) extraction rules, $(7) view script,
# $(8) the partition's views that a top's views were written with
define handoff_copy
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(1).partial && mkdir -p $(HANDOFF_DIR)/$(1).partial
	@manifest=$(HANDOFF_DIR)/$(1).partial/MANIFEST; \
	{ echo "$(2) hand-off ($(1))"; echo; printf "%-20s %-64s  %s\n" file sha256 source; } > $$manifest; \
	for pair in $(call handoff_files,$(2),$(3),$(4),$(5)); do \
	  name=$${pair%%=*}; source=$${pair#*=}; \
	  cp $$source $(HANDOFF_DIR)/$(1).partial/$$name; \
	  printf "%-20s %s  %s\n" $$name $$(sha256sum < $$source | cut -c1-64) $$source >> $$manifest; \
	done; \
	{ echo; \
	  echo "The three SPEF files are one extraction of $(3)/6_final.odb, copied once for each corner,"; \
	  echo "because the kit has one set of extraction rules for every corner ($(6))."; \
	  echo "The LEF and Liberty views were written by $(7) from that database and its SPEF,"; \
	  echo "one openroad session for each corner, each with the early ratio of the model's clocked outputs"; \
	  echo "(the earliest arrival over the latest, worst over every output and edge) in $(2)_CORNER.early."; \
	  $(if $(8),echo "They were written with the partition's views in $(8).";) \
	} >> $$manifest
	@mv $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/$(1)
	@echo "handoff: $(HANDOFF_DIR)/$(1), $$(ls $(HANDOFF_DIR)/$(1) | wc -l) files"
endef

# Partition, frozen and after the kit update
handoff-ccm_group:
	$(call require,$(GROUP_BUILD)/6_final.odb $(call handoff_sources,ccm_group,$(GROUP_BUILD),$(GROUP_VIEWS),$(GROUP_GDS)))
	$(call require_current,$(GROUP_VIEWS),$(GROUP_BUILD)/6_final.odb)
	$(call handoff_copy,ccm_group,ccm_group,$(GROUP_BUILD),$(GROUP_VIEWS),$(GROUP_GDS),$(KIT_DIR)/rcx_patterns.rules,flow/ccm_group/views.tcl)

handoff-ccm_group_eco:
	$(call require,$(GROUP_ECO_BUILD)/6_final.odb \
	  $(call handoff_sources,ccm_group,$(GROUP_ECO_BUILD),$(GROUP_ECO_VIEWS),$(GROUP_ECO_GDS)))
	$(call require_current,$(GROUP_ECO_VIEWS),$(GROUP_ECO_BUILD)/6_final.odb)
	$(call handoff_copy,ccm_group_eco,ccm_group,$(GROUP_ECO_BUILD),$(GROUP_ECO_VIEWS),$(GROUP_ECO_GDS),$(KIT_UPDATE)/rcx_patterns.rules,flow/ccm_group/views.tcl)

# Top, frozen and after the kit update, each with views of its own
# Every input is checked before the views are written, which takes a few minutes.
handoff-ccm:
	$(call require,$(TOP_BUILD)/6_final.odb $(call view_files,$(GROUP_VIEWS)) \
	  $(filter-out $(TOP_VIEWS)/%,$(call handoff_sources,ccm,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_GDS))))
	@$(MAKE) -s --no-print-directory $(call top_view_files,$(TOP_VIEWS))
	$(call handoff_copy,ccm,ccm,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_GDS),$(KIT_DIR)/rcx_patterns.rules,flow/ccm/views.tcl,$(GROUP_VIEWS))

handoff-ccm_eco:
	$(call require,$(TOP_ECO_BUILD)/6_final.odb $(call view_files,$(GROUP_ECO_VIEWS)) \
	  $(filter-out $(TOP_ECO_VIEWS)/%,$(call handoff_sources,ccm,$(TOP_ECO_BUILD),$(TOP_ECO_VIEWS),$(TOP_ECO_GDS))))
	@$(MAKE) -s --no-print-directory $(call top_view_files,$(TOP_ECO_VIEWS))
	$(call handoff_copy,ccm_eco,ccm,$(TOP_ECO_BUILD),$(TOP_ECO_VIEWS),$(TOP_ECO_GDS),$(KIT_UPDATE)/rcx_patterns.rules,flow/ccm/views.tcl,$(GROUP_ECO_VIEWS))

# Break one input in a scratch copy of a level for each case, and expect the hand-off to stop on it
# A case names the level, a file to drop or a sed expression to edit one, and the message expected. The copy
# holds links to the level's final files in build/ and to the partition's views in views/, and an edited
# file replaces its link, so the builds themselves are only read.
HANDOFF_CASES ?= build/handoff_cases

handoff-cases:
	@for case in tests/cases/handoff/*.case; do \
	  name=$$(basename $$case .case); dir=$(HANDOFF_CASES)/$$name; \
	  level=$$(awk '$$1 == "level" {print $$2}' $$case); \
	  drop=$$(awk '$$1 == "drop" {print $$2}' $$case); \
	  edit=$$(awk '$$1 == "edit" {print $$2}' $$case); \
	  expression=$$(sed -n 's/^edit [^ ]* //p' $$case); \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  if [ -z "$$level" ] || [ -z "$$drop$$edit" ] || [ -z "$$expect" ]; then \
	    echo "handoff-cases: FAIL, $$case needs level, drop or edit, and expect lines"; exit 1; \
	  fi; \
	  echo "handoff-cases: $$name, handoff-$$level with $${drop:-$$edit} broken"; \
	  rm -rf $$dir && mkdir -p $$dir/build $$dir/views; \
	  if [ $$level = ccm ]; then \
	    build=$(TOP_BUILD); gds=$(TOP_GDS); \
	    copy="TOP_BUILD=$$dir/build TOP_GDS=$$dir/build/6_final.gds TOP_VIEWS=$$dir/top_views GROUP_VIEWS=$$dir/views"; \
	  else \
	    build=$(GROUP_BUILD); gds=$(GROUP_GDS); \
	    copy="GROUP_BUILD=$$dir/build GROUP_GDS=$$dir/build/6_final.gds GROUP_VIEWS=$$dir/views"; \
	  fi; \
	  for file in $$build/6_final.odb $$build/6_final.v $$build/6_final.spef; do \
	    [ ! -e $$file ] || ln -s $$(realpath $$file) $$dir/build/; \
	  done; \
	  [ ! -e $$gds ] || ln -s $$(realpath $$gds) $$dir/build/6_final.gds; \
	  for file in $(GROUP_VIEWS)/*; do [ ! -f $$file ] || ln -s $$(realpath $$file) $$dir/views/; done; \
	  if [ -n "$$drop" ]; then \
	    [ -e $$dir/$$drop ] || { echo "handoff-cases: FAIL, $$name drops $$drop, which the copy lacks"; exit 1; }; \
	    rm $$dir/$$drop; \
	  else \
	    sed "$$expression" $$dir/$$edit > $$dir/$$edit.new; \
	    if cmp -s $$dir/$$edit $$dir/$$edit.new; then echo "handoff-cases: FAIL, $$name leaves $$edit unchanged"; exit 1; fi; \
	    mv $$dir/$$edit.new $$dir/$$edit; \
	  fi; \
	  if $(MAKE) --no-print-directory handoff-$$level HANDOFF_DIR=$$dir/out HANDOFF_THREADS=$(HANDOFF_THREADS) $$copy \
	      > $$dir/handoff.log 2>&1; then \
	    echo "handoff-cases: FAIL, $$name passed"; exit 1; \
	  fi; \
	  grep -E "$$expect" $$dir/handoff.log \
	    || { echo "handoff-cases: FAIL, $$name stopped without the message: $$expect"; tail -5 $$dir/handoff.log; exit 1; }; \
	done
	@echo "handoff-cases: PASS, every case stops the hand-off"
