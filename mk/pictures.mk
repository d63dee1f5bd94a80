# Layout pictures for the README (doc/images), made from the saved databases

.PHONY: pictures pictures-lane-routed

PICTURE_STAGE_tlsrx_lane ?= pnr/8_dplace

pictures:
	@mkdir -p build/pictures
	LEVEL=tlsrx_lane STAGE=$(PICTURE_STAGE_tlsrx_lane) PICTURE=build/pictures/tlsrx_lane.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/scripts/layout_picture.tcl > build/pictures/tlsrx_lane.log 2>&1
	convert build/pictures/tlsrx_lane.png -resize 900x -colors 16 doc/images/tlsrx_lane_placed.png

# The routed lane with its wires
pictures-lane-routed: build/tlsrx_lane/eco/final.odb
	@mkdir -p build/pictures
	LEVEL=tlsrx_lane STAGE=eco/final WIRES=1 PICTURE=build/pictures/tlsrx_lane_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/scripts/layout_picture.tcl > build/pictures/tlsrx_lane_routed.log 2>&1
	convert build/pictures/tlsrx_lane_routed.png -resize 900x -colors 64 doc/images/tlsrx_lane_routed.png

# The routed top from its merged GDS, so that the lanes' own layout shows
PYTHON_EXE ?= python3
.PHONY: pictures-top-gds

pictures-top-gds: build/tlsrx_top/pnr/final.gds
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/gds_picture.py $< build/pictures/tlsrx_top_gds.png 2400 \
	  > build/pictures/tlsrx_top_gds.log 2>&1 || { cat build/pictures/tlsrx_top_gds.log; exit 1; }
	convert build/pictures/tlsrx_top_gds.png -resize 1200x -colors 32 doc/images/tlsrx_top_gds.png
