# The README's layout picture, drawn from the newest layout that exists
PICTURE_DEF = $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def) $(BUILD)/3_place.def)

.PHONY: readme-picture

readme-picture: $(INPUTS)
	@test -f $(PICTURE_DEF) || { echo "no layout to draw: $(PICTURE_DEF)"; exit 1; }
	@echo "readme-picture: doc/hcm_layout.png from $(PICTURE_DEF)"
	@STAGE_IN=$(PICTURE_DEF) PICTURE=doc/hcm_layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/readme_picture.log 2>&1 || { tail -25 $(LOGS)/readme_picture.log; exit 1; }

# The derivative's picture for the integration notes, from its routed layout
.PHONY: l3-picture-doc
l3-picture-doc:
	@test -f $(L3_BUILD)/final/$(DESIGN).def || { echo "no layout to draw: $(L3_BUILD)/final/$(DESIGN).def"; exit 1; }
	@mkdir -p $(L3_BUILD)/logs
	@echo "l3-picture-doc: doc/hcm_l3_layout.png from $(L3_BUILD)/final/$(DESIGN).def"
	@STAGE_IN=$(L3_BUILD)/final/$(DESIGN).def PICTURE=doc/hcm_l3_layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(L3_BUILD)/logs/picture_doc.log 2>&1 || { tail -25 $(L3_BUILD)/logs/picture_doc.log; exit 1; }
