# Pictures of the top for the documents

OPENROAD ?= openroad
TOP_PICTURES := $(TOP_WORK)/pictures

# The highlights and labels exist only in the GUI, so openroad runs with -gui on Qt's
# offscreen platform, which needs no display.
TOP_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SYNTH_LEFS) $(abspath $(SLICE_LEF))" PICTURE_WIDTH=900 \
	$(OPENROAD) -gui -no_splash -exit

# The final DEF also holds the clock tree and the hold buffers; 3_place.def can stand in.
TOP_PLACED_PICTURE_DEF ?= $(TOP_RESULTS)/6_final.def

$(TOP_PICTURES)/cwe_top_placed.png: $(TOP_PLACED_PICTURE_DEF) $(SLICE_LEF) $(TOP_FLOW)/picture_placed.tcl $(TOP_FLOW)/picture_view.tcl
	@mkdir -p $(@D)
	@rm -f $@
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$@ $(TOP_PICTURE) $(TOP_FLOW)/picture_placed.tcl > $(@D)/placed.log 2>&1
	@test -s $@ || { echo "no picture written, see $(@D)/placed.log"; false; }

$(TOP_PICTURES)/cwe_top_routed.png: $(TOP_RESULTS)/6_final.def $(SLICE_LEF) $(TOP_FLOW)/picture_routed.tcl $(TOP_FLOW)/picture_view.tcl
	@mkdir -p $(@D)
	@rm -f $@
	PICTURE_DEF=$< PICTURE_PNG=$@ $(TOP_PICTURE) $(TOP_FLOW)/picture_routed.tcl > $(@D)/routed.log 2>&1
	@test -s $@ || { echo "no picture written, see $(@D)/routed.log"; false; }

.PHONY: picture-top-placed picture-top-routed
picture-top-placed: $(TOP_PICTURES)/cwe_top_placed.png
	cp $< doc/cwe_top_placed.png

picture-top-routed: $(TOP_PICTURES)/cwe_top_routed.png
	cp $< doc/cwe_top_routed.png
