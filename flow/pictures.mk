# Floorplan pictures

.PHONY: floorplan-picture g1-floorplan-picture lp-floorplan-picture lanes4-floorplan-picture

# Draw a routed layout as it stands. Its DEF is not a prerequisite, so that
# a picture never starts a layout run.
FLOORPLAN_PICTURE = $(PYTHON_EXE) scripts/floorplan_picture.py --width 800

floorplan-picture: scripts/floorplan_picture.py
	$(FLOORPLAN_PICTURE) --def $(ECO1_PNR)/final.def --lefs $(ECO1_PNR)/final_lefs.txt \
		--title "Lyndon-IRE release 1.1 floorplan, clk_core at 900 MHz" -o doc/layout_plan.png

g1-floorplan-picture: scripts/floorplan_picture.py
	$(FLOORPLAN_PICTURE) --def $(G1_PNR)/final.def --lefs $(G1_PNR)/final_lefs.txt \
		--title "Lyndon-IRE release 1.2 floorplan, clk_core at 1 GHz" -o doc/layout_1g.png

lp-floorplan-picture: scripts/floorplan_picture.py
	$(FLOORPLAN_PICTURE) --def $(LP_PNR)/final.def --lefs $(LP_PNR)/final_lefs.txt \
		--title "Lyndon-IRE release 1.5 floorplan, low power, 1 GHz" -o doc/layout_lp.png

lanes4-floorplan-picture: scripts/floorplan_picture.py
	$(FLOORPLAN_PICTURE) --def $(L4_PNR)/final.def --lefs $(L4_PNR)/final_lefs.txt \
		--title "Lyndon-IRE release 1.6 floorplan, 4 lanes, 900 MHz" -o doc/layout_lanes4.png
