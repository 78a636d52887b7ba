# SPARE GROUP PICTURE
# The routed die with every spare group framed and named. Markers and labels are drawn by the
# GUI only, so it is started offscreen. The marker file is left beside the picture.
.PHONY: spares_picture

$(BUILD)/spares_layout.png: $(BUILD)/10_eco.odb flow/spares_picture.tcl
	PICTURE_DEF=$(BUILD)/10_eco.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -gui -threads $(THREADS) flow/spares_picture.tcl > $(BUILD)/logs/spares_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/spares_picture.log; exit 1; }
spares_picture: $(BUILD)/spares_layout.png
