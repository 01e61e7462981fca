# Unit pictures

PICTURES_DIR ?= $(CURDIR)/build/pictures/$(REVISION)
UNIT_STAGE_ODB ?= $(STAGE_RESULTS)/6_final.odb
UNIT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
UNIT_SIZE ?= 1000

# Dump a routed database's cells, nets and named wires, then draw them.
# Arguments: database, picture name, net patterns whose wires are drawn.
define unit_image
	@test -f $(1) || { echo "FAIL: unit-images, no routed database $(1)"; exit 1; }
	@mkdir -p $(PICTURES_DIR)
	@echo "unit-images: $(2) from $(1)"
	UNIT_ODB=$(1) UNIT_DUMP=$(PICTURES_DIR)/$(2).units.txt UNIT_WIRES='$(3)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/unit_image.tcl
	klayout -zz -r scripts/unit_image.py -rd dump=$(PICTURES_DIR)/$(2).units.txt \
	  -rd png=$(PICTURES_DIR)/$(2)_units.png -rd size=$(UNIT_SIZE)
endef

.PHONY: unit-images unit-image-stage unit-image-top

unit-images: unit-image-stage unit-image-top
	mkdir -p runs
	cp $(PICTURES_DIR)/hht_stage_units.png $(PICTURES_DIR)/hht_units.png runs/
	@echo "unit-images: runs/hht_stage_units.png and runs/hht_units.png from revision $(REVISION)"

unit-image-stage:
	$(call unit_image,$(UNIT_STAGE_ODB),hht_stage)

# The top draws its partition clock trunk and the strips' clock roots.
unit-image-top:
	$(call unit_image,$(UNIT_TOP_ODB),hht,stage_clock_* strip_clock_*)
