# clock arrival by group on a level's routed layout, one corner a run (CLOCK_CORNER=ss or ff)
clock-insertion: ; env CLOCK_CORNER=$(CLOCK_CORNER) $(LAYOUT_TOOL) scripts/clock_insertion.tcl
