# Pictures of the final layouts, headed by the commit that they were built from.
# Included by the Makefile after tools/tools.mk, whose kit, macro and tool lists it reads.

.PHONY: final-pictures release-pictures

# The layouts are read from PICTURE_BUILD/LEVEL/final.def, and the top's partitions from
# PICTURE_BUILD/PARTITION/views, so an older release's folder can be drawn as it stands.
PICTURE_BUILD ?= build
PICTURE_DIR ?= runs
PICTURE_WORK ?= build/pictures
ifndef PICTURE_COMMIT
PICTURE_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
endif
PICTURE_RELEASE ?=
PICTURE_PIXELS ?= 640
PICTURE_LEVELS := emt_bank emt_frontend emt_top

# ECO cells of a level, one instance name a line: PICTURE_ECO_emt_bank and so on
PICTURE_ECO_emt_bank ?=
PICTURE_ECO_emt_frontend ?=
PICTURE_ECO_emt_top ?=

PICTURE_SCRIPTS := flow/common/final_picture.tcl flow/common/final_picture.py
picture_lefs = $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
               $(foreach p,$($(1)_BLACKBOXES),$(PICTURE_BUILD)/$(p)/views/$(p).lef)
picture_inputs = $(PICTURE_BUILD)/$(1)/final.def $(call picture_lefs,$(1)) $(PICTURE_ECO_$(1)) $(PICTURE_SCRIPTS)

# $(call draw_picture,LEVEL), the recipe of one picture, with its work files at picture_stem
picture_stem = $(PICTURE_WORK)/$(notdir $(basename $@))
define draw_picture
	mkdir -p $(PICTURE_WORK) $(@D)
	rm -f $(picture_stem)_cells.png $(picture_stem)_marks.png
	DEF_FILE=$(PICTURE_BUILD)/$(1)/final.def ECO_CELLS="$(PICTURE_ECO_$(1))" \
	COMMIT="$(PICTURE_COMMIT)" RELEASE="$(PICTURE_RELEASE)" PICTURE_PIXELS=$(PICTURE_PIXELS) \
	CELLS_IMAGE=$(picture_stem)_cells.png MARKS_IMAGE=$(picture_stem)_marks.png \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(call picture_lefs,$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -exit flow/common/final_picture.tcl \
	  > $(picture_stem).log 2>&1 || (tail -30 $(picture_stem).log; false)
	$(KLAYOUT_PYTHON) flow/common/final_picture.py --cells $(picture_stem)_cells.png \
	  --marks $(picture_stem)_marks.png --out $@
endef

# PICTURE_DIR/LEVEL_final.png
final-pictures: $(foreach level,$(PICTURE_LEVELS),$(PICTURE_DIR)/$(level)_final.png)

$(PICTURE_DIR)/%_final.png: $$(call picture_inputs,$$*)
	$(call draw_picture,$*)

# PICTURE_DIR/release_VERSION_LEVEL.png, for example
#   make release-pictures PICTURE_VERSION=1.1 PICTURE_COMMIT=5bfe768 PICTURE_BUILD=FOLDER
ifdef PICTURE_VERSION
PICTURE_RELEASE := release $(PICTURE_VERSION)

release-pictures: $(foreach level,$(PICTURE_LEVELS),$(PICTURE_DIR)/release_$(PICTURE_VERSION)_$(level).png)

$(PICTURE_DIR)/release_$(PICTURE_VERSION)_%.png: $$(call picture_inputs,$$*)
	$(call draw_picture,$*)
else
release-pictures:
	@echo "release-pictures needs PICTURE_VERSION, for example PICTURE_VERSION=1.1"; false
endif
