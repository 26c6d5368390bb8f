# Floorplan pictures

.PHONY: floorplan-picture g1-floorplan-picture lp-floorplan-picture lanes4-floorplan-picture \
	order-floorplan-pictures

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

# Releases 1.7, 1.8 and 1.9
order-floorplan-pictures: scripts/floorplan_picture.py
	$(FLOORPLAN_PICTURE) --def $(ORDER_PNR)/final.def --lefs $(ORDER_PNR)/final_lefs.txt \
		--title "Lyndon-IRE release 1.7 floorplan, clk_core at 900 MHz" -o doc/layout_1.7.png
	$(FLOORPLAN_PICTURE) --def $(ORDER_1G_DIR)/pnr/final.def --lefs $(ORDER_1G_DIR)/pnr/final_lefs.txt \
		--title "Lyndon-IRE release 1.8 floorplan, low power, 1 GHz" -o doc/layout_1.8.png
	$(FLOORPLAN_PICTURE) --def $(ORDER_L4_DIR)/pnr/final.def --lefs $(ORDER_L4_DIR)/pnr/final_lefs.txt \
		--title "Lyndon-IRE release 1.9 floorplan, 4 lanes, 900 MHz" -o doc/layout_1.9.png
