# Picture of the top's clock trunk alone over its floorplan

TRUNK_PICTURE ?= runs/ingress_packer_trunk_only.png
TRUNK_PICTURE_WIDTH ?= 1200

.PHONY: picture-trunk-ingress_packer
picture-trunk-ingress_packer: $(TRUNK_PICTURE)

# Highlights and labels need the viewer's window, which is drawn offscreen.
$(TRUNK_PICTURE): $(IP)/final/done flow/common/trunk_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ip_post_flow) run OPENROAD_EXE=$(LAYOUT_VIEWER) OR_ARGS=-gui \
		RUN_SCRIPT=$(CURDIR)/flow/common/trunk_picture.tcl RUN_LOG_NAME_STEM=trunk_picture \
		PICTURE_DEF=$(abspath $(IP))/final.def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(TRUNK_PICTURE_WIDTH)
	@test -s $@
